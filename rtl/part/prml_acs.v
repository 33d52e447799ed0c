// Add-compare-select array of one channel with 12-bit modulo path metrics.
module prml_acs (
  input  wire         clk,
  input  wire         reset,
  input  wire         active,         // the metrics belong to a detected sample
  input  wire [127:0] metrics,
  output wire [95:0]  path_metrics,   // pm(s) at [12s+11:12s]
  output wire [7:0]   decisions
);

  genvar state;
  generate
    for (state = 0; state < 8; state = state + 1) begin : add_compare_select
      localparam integer BASE = 2 * (state % 4);
      reg  [11:0] metric;
      reg         decision;
      wire [11:0] cost0 = path_metrics[12*BASE +: 12] + {4'd0, metrics[16*state +: 8]};
      wire [11:0] cost1 = path_metrics[12*(BASE+1) +: 12] + {4'd0, metrics[16*state+8 +: 8]};
      wire [11:0] difference = cost0 - cost1;
      wire        choose = !difference[11] && (difference != 12'd0);

      // Metrics stay at zero until the first detected sample.
      always @(posedge clk) begin
        if (reset || !active)
          metric <= 12'd0;
        else if (choose)
          metric <= cost1;
        else
          metric <= cost0;
        decision <= choose;
      end

      assign path_metrics[12*state +: 12] = metric;
      assign decisions[state] = decision;
    end
  endgenerate

endmodule
