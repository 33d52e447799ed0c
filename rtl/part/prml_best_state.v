// Minimum-metric state of one channel by a two-stage tree of modulo compares.
module prml_best_state (
  input  wire        clk,
  input  wire [95:0] path_metrics,
  input  wire [7:0]  decisions,
  output reg  [2:0]  best_state,
  output reg         best_decision
);

  // The second candidate wins only when its metric is smaller.
  function second_wins;
    input [11:0] first;
    input [11:0] second;
    reg   [11:0] difference;
    begin
      difference = first - second;
      second_wins = !difference[11] && (difference != 12'd0);
    end
  endfunction

  // FIRST STAGE
  wire [11:0] metric0 = path_metrics[11:0];
  wire [11:0] metric1 = path_metrics[23:12];
  wire [11:0] metric2 = path_metrics[35:24];
  wire [11:0] metric3 = path_metrics[47:36];
  wire [11:0] metric4 = path_metrics[59:48];
  wire [11:0] metric5 = path_metrics[71:60];
  wire [11:0] metric6 = path_metrics[83:72];
  wire [11:0] metric7 = path_metrics[95:84];

  wire        pick01 = second_wins(metric0, metric1);
  wire        pick23 = second_wins(metric2, metric3);
  wire        pick45 = second_wins(metric4, metric5);
  wire        pick67 = second_wins(metric6, metric7);
  wire [11:0] metric01 = pick01 ? metric1 : metric0;
  wire [11:0] metric23 = pick23 ? metric3 : metric2;
  wire [11:0] metric45 = pick45 ? metric5 : metric4;
  wire [11:0] metric67 = pick67 ? metric7 : metric6;
  wire        pick_low = second_wins(metric01, metric23);
  wire        pick_high = second_wins(metric45, metric67);

  reg  [11:0] low_metric;
  reg  [1:0]  low_state;
  reg  [11:0] high_metric;
  reg  [1:0]  high_state;
  reg  [7:0]  column;

  always @(posedge clk) begin
    low_metric <= pick_low ? metric23 : metric01;
    low_state <= pick_low ? {1'b1, pick23} : {1'b0, pick01};
    high_metric <= pick_high ? metric67 : metric45;
    high_state <= pick_high ? {1'b1, pick67} : {1'b0, pick45};
    column <= decisions;
  end

  // SECOND STAGE
  wire       pick_final = second_wins(low_metric, high_metric);
  wire [2:0] winner = pick_final ? {1'b1, high_state} : {1'b0, low_state};

  always @(posedge clk) begin
    best_state <= winner;
    best_decision <= column[winner];
  end

endmodule
