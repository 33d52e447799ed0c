// Register stage beside one partition for its samples and servo reports.
module prml_sample_stage #(
    parameter CHANNELS = 3
) (
    input  wire                  clk,
    input  wire [6*CHANNELS-1:0] sample_in,
    input  wire [CHANNELS-1:0]   dropout_in,
    input  wire [5:0]            bin_in,
    input  wire                  valid_in,
    output reg  [6*CHANNELS-1:0] sample,
    output reg  [CHANNELS-1:0]   dropout,
    output reg  [5:0]            bin,
    output reg                   valid
);

    always @(posedge clk) begin
        sample <= sample_in;
        dropout <= dropout_in;
        bin <= bin_in;
        valid <= valid_in;
    end

endmodule
