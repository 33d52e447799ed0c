// Sample-side register file, error counters and table access for the AHB slave.
module prml_registers #(
    parameter TRACKS = 12
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_enable,

    input  wire                 request,
    input  wire [13:0]          request_address,
    input  wire                 request_write,
    input  wire [3:0]           request_mask,
    input  wire [31:0]          request_data,
    output reg                  acknowledge,
    output reg                  reject,
    output reg  [31:0]          response_data,
    output reg                  sample_up,

    output reg                  detect_enable,
    output reg                  lms_enable,
    output reg  [3:0]           lms_step,
    output wire [11*TRACKS-1:0] delays,

    input  wire                 running,
    input  wire                 bist_run,
    input  wire                 bist_done,
    input  wire                 bist_fail,
    input  wire                 servo_drop,
    input  wire                 overrun,
    input  wire [3:0]           link_lost,

    output reg  [3:0]           table_request,
    output wire                 table_write,
    output wire [7:0]           table_address,
    output wire [31:0]          table_wdata,
    input  wire [3:0]           table_ack,
    input  wire [31:0]          table_rdata
);

    localparam [10:0] DMAX = 11'd1951;

    localparam IDLE    = 2'd0;
    localparam DECODE  = 2'd1;
    localparam TABLE   = 2'd2;
    localparam RESPOND = 2'd3;

    reg  [1:0]  state;
    reg         abandoned;

    // CROSSINGS
    // The request synchronizer has no reset, so a request left from before
    // a reset is seen and waited out rather than taken as a new one. The
    // request's fields are copied once the synchronized request is seen,
    // so the crossing paths end in plain registers.
    wire        request_seen;
    reg  [13:0] address;
    reg         write;
    reg  [3:0]  mask;
    reg  [31:0] data;

    prml_sync u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request),
        .q     (request_seen)
    );

    wire copy_clk;

    prml_clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (((state == IDLE) & request_seen) | scan_enable),
        .gated_clk (copy_clk)
    );

    always @(posedge copy_clk) begin
        address <= request_address;
        write <= request_write;
        mask <= request_mask;
        data <= request_data;
    end

    // The copies stay unchanged until the access is answered, so they also
    // drive the partitions' table ports.
    assign table_write = write;
    assign table_address = address[7:0];
    assign table_wdata = data;

    // The fabric side sees this flag low while the domain is in reset, and
    // after the reset until its last request has been withdrawn.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_up <= 1'b0;
        end else if (!request_seen) begin
            sample_up <= 1'b1;
        end
    end

    // DECODE
    wire        is_ctrl;
    wire        is_status;
    wire        is_servo_drops;
    wire        is_overruns;
    wire        is_link_losses;
    wire        is_delay;
    wire        is_table;
    wire [3:0]  delay_track;
    wire [1:0]  table_partition;
    wire [31:0] bit_mask;
    wire [31:0] ctrl_word;
    wire [31:0] ctrl_merged;
    wire [10:0] delay_old;
    wire [31:0] delay_merged;
    wire [10:0] delay_new;

    assign is_ctrl = (address == 14'd1);
    assign is_status = (address == 14'd2);
    assign is_servo_drops = (address == 14'd3);
    assign is_overruns = (address == 14'd4);
    assign is_link_losses = (address == 14'd5);
    assign is_delay = (address[13:4] == 10'd1);
    assign is_table = (address[13:10] == 4'd1);
    assign delay_track = address[3:0];
    assign table_partition = address[9:8];

    assign bit_mask = {{8{mask[3]}}, {8{mask[2]}}, {8{mask[1]}}, {8{mask[0]}}};
    assign ctrl_word = {20'd0, lms_step, 6'd0, lms_enable, detect_enable};
    assign ctrl_merged = (ctrl_word & ~bit_mask) | (data & bit_mask);
    assign delay_old = delays[11*delay_track +: 11];
    assign delay_merged = ({21'd0, delay_old} & ~bit_mask) | (data & bit_mask);
    assign delay_new = (delay_merged[10:0] > DMAX) ? DMAX : delay_merged[10:0];

    // COUNTERS
    reg  [15:0] servo_drops;
    reg  [15:0] overruns;
    reg  [15:0] link_losses;
    wire        accept;
    wire        clear_servo_drops;
    wire        clear_overruns;
    wire        clear_link_losses;
    wire [2:0]  lost_words;
    wire [16:0] servo_drops_sum;
    wire [16:0] overruns_sum;
    wire [16:0] link_losses_sum;

    assign accept = (state == DECODE) & request_seen;
    assign clear_servo_drops = accept & write & is_servo_drops;
    assign clear_overruns = accept & write & is_overruns;
    assign clear_link_losses = accept & write & is_link_losses;
    assign lost_words = {2'd0, link_lost[0]} + {2'd0, link_lost[1]} + {2'd0, link_lost[2]} + {2'd0, link_lost[3]};

    // A clear and an event in the same cycle leave a count of that event.
    assign servo_drops_sum = {1'b0, clear_servo_drops ? 16'd0 : servo_drops} + {16'd0, servo_drop};
    assign overruns_sum = {1'b0, clear_overruns ? 16'd0 : overruns} + {16'd0, overrun};
    assign link_losses_sum = {1'b0, clear_link_losses ? 16'd0 : link_losses} + {14'd0, lost_words};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            servo_drops <= 16'd0;
            overruns <= 16'd0;
            link_losses <= 16'd0;
        end else begin
            servo_drops <= servo_drops_sum[16] ? 16'hFFFF : servo_drops_sum[15:0];
            overruns <= overruns_sum[16] ? 16'hFFFF : overruns_sum[15:0];
            link_losses <= link_losses_sum[16] ? 16'hFFFF : link_losses_sum[15:0];
        end
    end

    // READ DATA
    reg  [31:0] register_data;

    always @* begin
        register_data = 32'd0;
        if (is_ctrl) begin
            register_data = ctrl_word;
        end
        if (is_status) begin
            register_data = {28'd0, bist_run, bist_fail, bist_done, running};
        end
        if (is_servo_drops) begin
            register_data = {16'd0, servo_drops};
        end
        if (is_overruns) begin
            register_data = {16'd0, overruns};
        end
        if (is_link_losses) begin
            register_data = {16'd0, link_losses};
        end
        if (is_delay) begin
            register_data = {21'd0, delay_old};
        end
    end

    // SETTINGS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detect_enable <= 1'b0;
            lms_enable <= 1'b0;
            lms_step <= 4'd0;
        end else if (accept && write && is_ctrl) begin
            detect_enable <= ctrl_merged[0];
            lms_enable <= ctrl_merged[1];
            lms_step <= ctrl_merged[11:8];
        end
    end

    // Each delay register has its own clock gate in place of hold
    // multiplexers.
    genvar t;
    generate
        for (t = 0; t < TRACKS; t = t + 1) begin : delay
            wire       delay_clk;
            reg [10:0] value;

            prml_clock_gate u_gate (
                .clk       (clk),
                .enable    ((accept & write & is_delay & (delay_track == t)) | scan_enable),
                .gated_clk (delay_clk)
            );

            always @(posedge delay_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 11'd0;
                end else begin
                    value <= delay_new;
                end
            end

            assign delays[11*t +: 11] = value;
        end
    endgenerate

    // HANDSHAKE
    // A request withdrawn by a fabric reset while its table access is in
    // the partition is marked abandoned and finished without acknowledge.
    wire        table_done;

    assign table_done = |(table_ack & table_request);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            abandoned <= 1'b0;
            acknowledge <= 1'b0;
            reject <= 1'b0;
            table_request <= 4'd0;
        end else begin
            case (state)
                IDLE: begin
                    abandoned <= 1'b0;
                    if (sample_up && request_seen) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (!request_seen) begin
                        state <= IDLE;
                    end else if (!is_table) begin
                        acknowledge <= 1'b1;
                        state <= RESPOND;
                    end else if (bist_run) begin
                        reject <= 1'b1;
                        state <= RESPOND;
                    end else begin
                        table_request <= 4'b0001 << table_partition;
                        state <= TABLE;
                    end
                end
                TABLE: begin
                    if (!request_seen) begin
                        abandoned <= 1'b1;
                    end
                    if (bist_run || table_done) begin
                        table_request <= 4'd0;
                        if (abandoned || !request_seen) begin
                            state <= IDLE;
                        end else begin
                            acknowledge <= ~bist_run;
                            reject <= bist_run;
                            state <= RESPOND;
                        end
                    end
                end
                default: begin
                    if (!request_seen) begin
                        acknowledge <= 1'b0;
                        reject <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // The response data is not reset, so an answer that the fabric side is
    // about to take stays valid through a reset of this domain.
    always @(posedge clk) begin
        if (accept) begin
            response_data <= register_data;
        end
        if (state == TABLE && table_done) begin
            response_data <= table_rdata;
        end
    end

endmodule
