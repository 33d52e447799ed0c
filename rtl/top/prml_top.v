// Top level of Dandelion-PRML around its four detector partitions.
module prml_top #(
    localparam CHANNELS = 3,                     // the prml_part default, at which the partition is hardened
    localparam TRACKS = 4 * CHANNELS
) (
    input  wire                clk_sample,
    input  wire                rst_sample_n,
    input  wire [6*TRACKS-1:0] fe_sample,
    input  wire [TRACKS-1:0]   fe_dropout,
    output wire [31:0]         fmt_data,
    output wire [3:0]          fmt_erasure,
    output wire [3:0]          fmt_channel,
    output wire                fmt_valid,
    input  wire                fmt_ready,
    input  wire                clk_fabric,
    input  wire                rst_fabric_n,
    input  wire                hsel,
    input  wire [15:0]         haddr,
    input  wire [1:0]          htrans,
    input  wire                hwrite,
    input  wire [2:0]          hsize,
    input  wire [2:0]          hburst,
    input  wire [3:0]          hprot,
    input  wire                hmastlock,
    input  wire                hready,
    input  wire [31:0]         hwdata,
    output wire                hreadyout,
    output wire                hresp,
    output wire [31:0]         hrdata,
    input  wire [5:0]          servo_bin,
    input  wire                servo_valid,
    input  wire                clk_scan,
    input  wire                test_mode,
    input  wire                scan_en,
    input  wire [3:0]          scan_bypass,
    input  wire [3:0]          scan_in,
    output wire [3:0]          scan_out,
    output wire                scan_phase,
    input  wire                bist_mode,
    output reg                 bist_done,
    output reg                 bist_fail
);

    // SCAN CLOCKS
    wire       scan_top;
    wire [3:0] scan_part;
    wire       scan_enable;

    prml_scan_clock u_scan_clock (
        .clk_scan    (clk_scan),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_top    (scan_top),
        .scan_part   (scan_part),
        .scan_enable (scan_enable),
        .scan_phase  (scan_phase)
    );

    // CLOCK SELECTION
    wire       clk_top_sample;
    wire       clk_top_fabric;
    wire [3:0] clk_part;

    prml_clock_mux u_sample_clock_mux (
        .clk0   (clk_sample),
        .clk1   (scan_top),
        .select (test_mode),
        .clk    (clk_top_sample)
    );

    prml_clock_mux u_fabric_clock_mux (
        .clk0   (clk_fabric),
        .clk1   (scan_top),
        .select (test_mode),
        .clk    (clk_top_fabric)
    );

    genvar p;
    genvar c;
    generate
        for (p = 0; p < 4; p = p + 1) begin : part_clock
            prml_clock_mux u_mux (
                .clk0   (clk_sample),
                .clk1   (scan_part[p]),
                .select (test_mode),
                .clk    (clk_part[p])
            );
        end
    endgenerate

    // RESETS
    // The AHB slave takes rst_fabric_n directly, because the fabric
    // releases it synchronously and a synchronizer would lose the first
    // transfer after it.
    wire       rst_top_n;
    wire [3:0] rst_part_n;
    wire       rst_fabric_active_n;

    prml_reset_tree u_reset_tree (
        .clk          (clk_top_sample),
        .rst_sample_n (rst_sample_n),
        .test_mode    (test_mode),
        .rst_top_n    (rst_top_n),
        .rst_part_n   (rst_part_n)
    );

    assign rst_fabric_active_n = rst_fabric_n | test_mode;

    // SAMPLE AND SERVO PINS
    reg  [6*TRACKS-1:0] fe_sample_q;
    reg  [TRACKS-1:0]   fe_dropout_q;
    reg  [5:0]          servo_bin_q;
    reg                 servo_valid_q;

    always @(posedge clk_top_sample) begin
        fe_sample_q <= fe_sample;
        fe_dropout_q <= fe_dropout;
        servo_bin_q <= servo_bin;
        servo_valid_q <= servo_valid;
    end

    // BIST CONTROL
    wire bist_seen;
    reg  bist_run;

    prml_sync u_bist_sync (
        .clk   (clk_top_sample),
        .rst_n (rst_top_n),
        .d     (bist_mode),
        .q     (bist_seen)
    );

    always @(posedge clk_top_sample or negedge rst_top_n) begin
        if (!rst_top_n) begin
            bist_run <= 1'b0;
        end else begin
            bist_run <= bist_seen;
        end
    end

    // SETTINGS AND TABLE REQUESTS
    wire                 detect_enable;
    wire                 lms_enable;
    wire [3:0]           lms_step;
    wire [11*TRACKS-1:0] delays;
    wire [3:0]           table_request;
    wire                 table_write;
    wire [7:0]           table_address;
    wire [31:0]          table_wdata;

    // PARTITIONS
    wire [3:0]   srv_drop;
    wire [3:0]   tbl_ack;
    wire [127:0] tbl_rdata;
    wire [127:0] dec_data;
    wire [15:0]  dec_erasure;
    wire [7:0]   dec_channel;
    wire [3:0]   dec_valid;
    wire [3:0]   dec_credit;
    wire [3:0]   dec_lost;
    wire [3:0]   run;
    wire [3:0]   part_bist_done;
    wire [3:0]   part_bist_fail;
    wire [15:0]  part_scan_out;
    wire [19:0]  chain;

    reg  [3:0]   srv_drop_q;
    reg  [3:0]   tbl_ack_q;
    reg  [31:0]  tbl_rdata_q;
    reg  [3:0]   dec_lost_q;
    reg  [3:0]   run_q;
    reg  [3:0]   part_bist_done_q;
    reg  [3:0]   part_bist_fail_q;

    assign chain[3:0] = scan_in;

    generate
        for (p = 0; p < 4; p = p + 1) begin : part
            wire [6*CHANNELS-1:0] sample_in;
            wire [CHANNELS-1:0]   dropout_in;
            wire [6*CHANNELS-1:0] sample;
            wire [CHANNELS-1:0]   dropout;
            wire [5:0]            bin;
            wire                  valid;
            reg  [3:0]            bypass;

            // Track t goes to partition t mod 4 as channel t div 4.
            for (c = 0; c < CHANNELS; c = c + 1) begin : channel
                assign sample_in[6*c +: 6] = fe_sample_q[6*(4*c+p) +: 6];
                assign dropout_in[c] = fe_dropout_q[4*c+p];
            end

            prml_sample_stage #(
                .CHANNELS (CHANNELS)
            ) u_stage (
                .clk        (clk_top_sample),
                .sample_in  (sample_in),
                .dropout_in (dropout_in),
                .bin_in     (servo_bin_q),
                .valid_in   (servo_valid_q),
                .sample     (sample),
                .dropout    (dropout),
                .bin        (bin),
                .valid      (valid)
            );

            prml_part u_part (
                .clk            (clk_part[p]),
                .rst_n          (rst_part_n[p]),
                .smp_sample     (sample),
                .smp_dropout    (dropout),
                .srv_bin        (bin),
                .srv_valid      (valid),
                .srv_drop       (srv_drop[p]),
                .tbl_req        (table_request[p]),
                .tbl_write      (table_write),
                .tbl_addr       (table_address),
                .tbl_wdata      (table_wdata),
                .tbl_ack        (tbl_ack[p]),
                .tbl_rdata      (tbl_rdata[32*p +: 32]),
                .cfg_enable     (detect_enable),
                .cfg_lms_enable (lms_enable),
                .cfg_lms_step   (lms_step),
                .dec_data       (dec_data[32*p +: 32]),
                .dec_erasure    (dec_erasure[4*p +: 4]),
                .dec_channel    (dec_channel[2*p +: 2]),
                .dec_valid      (dec_valid[p]),
                .dec_credit     (dec_credit[p]),
                .dec_lost       (dec_lost[p]),
                .run            (run[p]),
                .bist_run       (bist_run),
                .bist_done      (part_bist_done[p]),
                .bist_fail      (part_bist_fail[p]),
                .scan_in        (chain[4*p +: 4]),
                .scan_out       (part_scan_out[4*p +: 4]),
                .scan_en        (scan_enable),
                .test_mode      (test_mode)
            );

            always @(posedge clk_top_sample or negedge rst_top_n) begin
                if (!rst_top_n) begin
                    srv_drop_q[p] <= 1'b0;
                    tbl_ack_q[p] <= 1'b0;
                    dec_lost_q[p] <= 1'b0;
                    run_q[p] <= 1'b0;
                    part_bist_done_q[p] <= 1'b0;
                    part_bist_fail_q[p] <= 1'b0;
                end else begin
                    srv_drop_q[p] <= srv_drop[p];
                    tbl_ack_q[p] <= tbl_ack[p];
                    dec_lost_q[p] <= dec_lost[p];
                    run_q[p] <= run[p];
                    part_bist_done_q[p] <= part_bist_done[p];
                    part_bist_fail_q[p] <= part_bist_fail[p];
                end
            end

            // SCAN BYPASS
            // The bypass register shifts only with the scan enable, like the
            // scan flops it replaces, so a capture frame leaves it unchanged.
            always @(posedge clk_part[p] or negedge rst_part_n[p]) begin
                if (!rst_part_n[p]) begin
                    bypass <= 4'd0;
                end else if (scan_enable) begin
                    bypass <= chain[4*p +: 4];
                end
            end

            assign chain[4*p+4 +: 4] = scan_bypass[p] ? bypass : part_scan_out[4*p +: 4];
        end
    endgenerate

    // Only the partition with the open request answers, so its read data is
    // selected before the register.
    reg [31:0] tbl_rdata_selected;
    integer    q;

    always @* begin
        tbl_rdata_selected = 32'd0;
        for (q = 0; q < 4; q = q + 1) begin
            tbl_rdata_selected = tbl_rdata_selected | ({32{table_request[q]}} & tbl_rdata[32*q +: 32]);
        end
    end

    always @(posedge clk_top_sample) begin
        tbl_rdata_q <= tbl_rdata_selected;
    end

    // The top's own chain segments are inserted here by the flow.
    assign scan_out = chain[19:16];

    // DESKEW AND OUTPUT
    wire overrun;
    wire deskew_bist_done;
    wire deskew_bist_fail;

    prml_deskew #(
        .CHANNELS (CHANNELS)
    ) u_deskew (
        .clk           (clk_top_sample),
        .rst_n         (rst_top_n),
        .detect_enable (detect_enable),
        .bist_run      (bist_run),
        .scan_enable   (scan_enable),
        .delays        (delays),
        .dec_valid     (dec_valid),
        .dec_data      (dec_data),
        .dec_erasure   (dec_erasure),
        .dec_channel   (dec_channel),
        .dec_credit    (dec_credit),
        .fmt_data      (fmt_data),
        .fmt_erasure   (fmt_erasure),
        .fmt_channel   (fmt_channel),
        .fmt_valid     (fmt_valid),
        .fmt_ready     (fmt_ready),
        .overrun       (overrun),
        .bist_done     (deskew_bist_done),
        .bist_fail     (deskew_bist_fail)
    );

    // BIST RESULT
    wire all_done;

    assign all_done = bist_run & deskew_bist_done & (&part_bist_done_q);

    always @(posedge clk_top_sample or negedge rst_top_n) begin
        if (!rst_top_n) begin
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
        end else begin
            bist_done <= all_done;
            bist_fail <= all_done & (deskew_bist_fail | (|part_bist_fail_q));
        end
    end

    // AHB-LITE
    // hburst, hprot and hmastlock are ignored: bursts are served as single
    // transfers.
    wire        sample_up;
    wire        request;
    wire [13:0] request_address;
    wire        request_write;
    wire [3:0]  request_mask;
    wire [31:0] request_data;
    wire        acknowledge;
    wire        reject;
    wire [31:0] response_data;

    prml_ahb_slave #(
        .TRACKS (TRACKS)
    ) u_ahb (
        .clk             (clk_top_fabric),
        .rst_n           (rst_fabric_active_n),
        .scan_enable     (scan_enable),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hready          (hready),
        .hwdata          (hwdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .hrdata          (hrdata),
        .sample_up       (sample_up),
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_mask    (request_mask),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .reject          (reject),
        .response_data   (response_data)
    );

    prml_registers #(
        .TRACKS (TRACKS)
    ) u_registers (
        .clk             (clk_top_sample),
        .rst_n           (rst_top_n),
        .scan_enable     (scan_enable),
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_mask    (request_mask),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .reject          (reject),
        .response_data   (response_data),
        .sample_up       (sample_up),
        .detect_enable   (detect_enable),
        .lms_enable      (lms_enable),
        .lms_step        (lms_step),
        .delays          (delays),
        .running         (|run_q),
        .bist_run        (bist_run),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .servo_drop      (|srv_drop_q),
        .overrun         (overrun),
        .link_lost       (dec_lost_q),
        .table_request   (table_request),
        .table_write     (table_write),
        .table_address   (table_address),
        .table_wdata     (table_wdata),
        .table_ack       (tbl_ack_q),
        .table_rdata     (tbl_rdata_q)
    );

endmodule
