// Branch metrics of one channel from the taps in use and the input sample.
module prml_branch_metrics (
  input  wire         clk,
  input  wire [31:0]  taps,          // in use for the sample now at the pins
  input  wire [5:0]   sample,        // input register, one cycle later
  output reg  [127:0] metrics        // bm(j) at [8j+7:8j]
);

  // EXPECTED VALUES
  // Only the eight branches with b(n) = 1 are kept, since e(15 - j) = -e(j).
  wire signed [9:0] tap0 = {{2{taps[7]}}, taps[7:0]};
  wire signed [9:0] tap1 = {{2{taps[15]}}, taps[15:8]};
  wire signed [9:0] tap2 = {{2{taps[23]}}, taps[23:16]};
  wire signed [9:0] tap3 = {{2{taps[31]}}, taps[31:24]};
  wire signed [9:0] head_plus = tap0 + tap1;
  wire signed [9:0] head_minus = tap0 - tap1;
  wire signed [9:0] tail_plus = tap2 + tap3;
  wire signed [9:0] tail_minus = tap2 - tap3;

  reg [79:0] expected;               // e(8 + k) at [10k+9:10k]

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : expected_value
      localparam integer LEVEL1 = (k / 4) % 2;
      localparam integer LEVEL2 = (k / 2) % 2;
      localparam integer LEVEL3 = k % 2;
      wire signed [9:0] head = (LEVEL1 == 1) ? head_plus : head_minus;
      wire signed [9:0] tail = (LEVEL2 == LEVEL3) ? tail_plus : tail_minus;
      wire signed [9:0] value = (LEVEL2 == 1) ? head + tail : head - tail;

      always @(posedge clk)
        expected[10*k +: 10] <= value;
    end
  endgenerate

  // ERRORS AND MAGNITUDES
  wire signed [10:0] scaled = {{3{sample[5]}}, sample, 2'b00};
  reg  [111:0] magnitudes;           // m(j) at [7j+6:7j]

  genvar j;
  generate
    for (j = 0; j < 16; j = j + 1) begin : branch_error
      localparam integer SOURCE = (j >= 8) ? j - 8 : 7 - j;
      wire signed [10:0] value = {expected[10*SOURCE + 9], expected[10*SOURCE +: 10]};
      wire signed [10:0] error = (j >= 8) ? scaled - value : scaled + value;
      wire        [10:0] absolute = error[10] ? -error : error;
      wire        [6:0]  magnitude = (absolute > 11'd127) ? 7'd127 : absolute[6:0];

      always @(posedge clk)
        magnitudes[7*j +: 7] <= magnitude;
    end
  endgenerate

  // SQUARED METRICS
  genvar m;
  generate
    for (m = 0; m < 16; m = m + 1) begin : branch_metric
      wire [7:0] metric;

      prml_square square (
        .value  (magnitudes[7*m +: 7]),
        .metric (metric)
      );

      always @(posedge clk)
        metrics[8*m +: 8] <= metric;
    end
  endgenerate

endmodule
