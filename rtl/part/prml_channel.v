// One detector channel: taps, branch metrics, add-compare-select and LMS.
module prml_channel (
  input  wire        clk,
  input  wire        reset,
  input  wire        enable,         // DETECT_ENABLE, clears the stage flags when low
  input  wire        lms_enable,
  input  wire [3:0]  lms_step,
  input  wire        lms_hold,
  input  wire [5:0]  sample,         // input register
  input  wire        dropout,        // input register
  input  wire        detect,         // the sample in the input register is detected
  input  wire        load,
  input  wire [31:0] load_taps,
  output wire [31:0] taps,
  output wire [7:0]  decisions,
  output reg         decisions_valid,
  output wire [2:0]  best_state
);

  // STAGE FLAGS
  // Updates are held while a dropout lies in the window n-3 to n.
  reg  [2:0] dropout_history;
  reg        metric_valid;
  reg        branch_valid;
  reg  [4:0] update_line;

  always @(posedge clk)
    dropout_history <= {dropout_history[1:0], dropout};

  wire dropout_window = dropout || (dropout_history != 3'd0);
  wire update_wanted = detect && enable && lms_enable && !dropout_window;

  always @(posedge clk) begin
    if (reset) begin
      metric_valid <= 1'b0;
      branch_valid <= 1'b0;
      decisions_valid <= 1'b0;
      update_line <= 5'd0;
    end else begin
      metric_valid <= detect && enable;
      branch_valid <= metric_valid && enable;
      decisions_valid <= branch_valid && enable;
      update_line <= {update_line[3:0], update_wanted} & {5{enable}};
    end
  end

  // DATAPATH
  wire [127:0] metrics;
  wire [95:0]  path_metrics;
  wire         best_decision;

  prml_branch_metrics branch_metrics (
    .clk     (clk),
    .taps    (taps),
    .sample  (sample),
    .metrics (metrics)
  );

  prml_acs acs (
    .clk          (clk),
    .reset        (reset),
    .active       (branch_valid),
    .metrics      (metrics),
    .path_metrics (path_metrics),
    .decisions    (decisions)
  );

  prml_best_state best (
    .clk           (clk),
    .path_metrics  (path_metrics),
    .decisions     (decisions),
    .best_state    (best_state),
    .best_decision (best_decision)
  );

  prml_lms lms (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable),
    .sample       (sample),
    .best_branch  ({best_state, best_decision}),
    .update_valid (update_line[4]),
    .hold         (lms_hold),
    .step         (lms_step),
    .load         (load),
    .load_taps    (load_taps),
    .taps         (taps)
  );

endmodule
