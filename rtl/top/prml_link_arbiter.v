// Round-robin choice between two partition links for one deskew buffer.
module prml_link_arbiter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,

    input  wire        even_valid,
    input  wire [37:0] even_head,
    output wire        even_pop,
    input  wire        odd_valid,
    input  wire [37:0] odd_head,
    output wire        odd_pop,

    output reg         word_valid,
    output reg  [2:0]  word_track,
    output reg  [31:0] word_data,
    output reg  [3:0]  word_erasure
);

    reg         odd_first;
    wire        pick_odd;
    wire [37:0] picked;

    assign pick_odd = odd_valid & (odd_first | ~even_valid);
    assign even_pop = even_valid & ~pick_odd & ~clear;
    assign odd_pop = pick_odd & ~clear;
    assign picked = pick_odd ? odd_head : even_head;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_first <= 1'b0;
            word_valid <= 1'b0;
        end else if (clear) begin
            odd_first <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            if (even_pop | odd_pop) begin
                odd_first <= ~pick_odd;
            end
            word_valid <= even_pop | odd_pop;
        end
    end

    // Local track is 2 * channel + (partition mod 2).
    always @(posedge clk) begin
        word_track <= {picked[37:36], pick_odd};
        word_data <= picked[31:0];
        word_erasure <= picked[35:32];
    end

endmodule
