// AHB-Lite slave in the fabric clock with its side of the register handshake.
module prml_ahb_slave #(
    parameter TRACKS = 12
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,

    input  wire        hsel,
    input  wire [15:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire        hready,
    input  wire [31:0] hwdata,
    output reg         hreadyout,
    output reg         hresp,
    output reg  [31:0] hrdata,

    input  wire        sample_up,
    output reg         request,
    output reg  [13:0] request_address,
    output reg         request_write,
    output reg  [3:0]  request_mask,
    output reg  [31:0] request_data,
    input  wire        acknowledge,
    input  wire        reject,
    input  wire [31:0] response_data
);

    localparam [31:0] ID = 32'h5052_4D4C;

    // CROSSINGS
    // The synchronizers have no reset. They must show the sample side's
    // true state as soon as this reset ends. The sample side answers OKAY
    // on acknowledge and ERROR on reject, and its read data is taken only
    // once the acknowledge has been seen.
    wire        up_seen;
    wire        acknowledge_seen;
    wire        reject_seen;
    wire        answered;

    prml_sync u_up_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (sample_up),
        .q     (up_seen)
    );

    prml_sync u_acknowledge_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    prml_sync u_reject_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (reject),
        .q     (reject_seen)
    );

    assign answered = acknowledge_seen | reject_seen;

    // DECODE
    wire        access;
    wire [13:0] word;
    wire        is_id;
    wire        mapped;
    reg  [3:0]  mask;

    assign access = hsel & hready & htrans[1];
    assign word = haddr[15:2];
    assign is_id = (word == 14'd0);
    assign mapped = (word <= 14'd5) | ((word[13:4] == 10'd1) & (word[3:0] < TRACKS)) | (word[13:10] == 4'd1);

    always @* begin
        case (hsize)
            3'd0: mask = 4'b0001 << haddr[1:0];
            3'd1: mask = haddr[1] ? 4'b1100 : 4'b0011;
            default: mask = 4'b1111;
        endcase
    end

    // SETTLING AFTER RESET
    // After this reset a request of the abandoned transfer may still be in
    // the sample side's synchronizer, and its acknowledge may still come.
    // The request stays low for 7 cycles, which covers both round trips.
    reg  [2:0]  settle;
    wire        settled;

    assign settled = (settle == 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 3'd7;
        end else if (!settled) begin
            settle <= settle - 3'd1;
        end
    end

    // TRANSFER
    // hreadyout and hresp are registered and also hold the state: low
    // hreadyout with OKAY is a wait for the sample side, with ERROR the
    // first cycle of the two-cycle error response.
    reg  [13:0] address_q;
    reg         write_q;
    reg  [3:0]  mask_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= 32'd0;
            request <= 1'b0;
            address_q <= 14'd0;
            write_q <= 1'b0;
            mask_q <= 4'd0;
        end else if (!hreadyout && hresp) begin
            hreadyout <= 1'b1;
        end else if (!hreadyout) begin
            if (!up_seen) begin
                request <= 1'b0;
                hresp <= 1'b1;
            end else if (request && answered) begin
                request <= 1'b0;
                if (reject_seen) begin
                    hresp <= 1'b1;
                end else begin
                    hreadyout <= 1'b1;
                    hrdata <= response_data;
                end
            end else if (!request && !answered && settled) begin
                request <= 1'b1;
            end
        end else if (access) begin
            if (is_id) begin
                hresp <= 1'b0;
                hrdata <= ID;
            end else if (!mapped || !up_seen) begin
                hreadyout <= 1'b0;
                hresp <= 1'b1;
            end else begin
                hreadyout <= 1'b0;
                hresp <= 1'b0;
                address_q <= word;
                write_q <= hwrite;
                mask_q <= mask;
            end
        end else begin
            hresp <= 1'b0;
        end
    end

    // Held from the rise of the request until its answer, with no reset,
    // so that this reset cannot change them under the sample side.
    wire request_clk;

    prml_clock_gate u_request_gate (
        .clk       (clk),
        .enable    ((~hreadyout & ~hresp & up_seen & ~request & ~answered & settled) | scan_enable),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        request_address <= address_q;
        request_write <= write_q;
        request_mask <= mask_q;
        request_data <= hwdata;
    end

endmodule
