// Square of a 7-bit magnitude, truncated by six bits, from folded partial products.
module prml_square (
  input  wire [6:0] value,
  output wire [7:0] metric
);

  // Row i adds value[i] * (4^i + 2^(i+1) * value[6:i+1]), so each cross
  // product is summed once instead of twice.
  wire [13:0] row0 = ({13'd0, value[0]} | {6'd0, value[6:1], 2'd0}) & {14{value[0]}};
  wire [13:0] row1 = ({11'd0, value[1], 2'd0} | {5'd0, value[6:2], 4'd0}) & {14{value[1]}};
  wire [13:0] row2 = ({9'd0, value[2], 4'd0} | {4'd0, value[6:3], 6'd0}) & {14{value[2]}};
  wire [13:0] row3 = ({7'd0, value[3], 6'd0} | {3'd0, value[6:4], 8'd0}) & {14{value[3]}};
  wire [13:0] row4 = ({5'd0, value[4], 8'd0} | {2'd0, value[6:5], 10'd0}) & {14{value[4]}};
  wire [13:0] row5 = ({3'd0, value[5], 10'd0} | {1'd0, value[6], 12'd0}) & {14{value[5]}};
  wire [13:0] row6 = {1'd0, value[6], 12'd0};
  wire [13:0] product = row0 + row1 + row2 + row3 + row4 + row5 + row6;

  assign metric = product[13:6];

endmodule
