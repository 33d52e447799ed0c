// Tap accumulators of one channel and their LMS update from the tentative branch.
module prml_lms (
  input  wire        clk,
  input  wire        reset,
  input  wire        enable,         // DETECT_ENABLE, drops pending updates when low
  input  wire [5:0]  sample,         // input register
  input  wire [3:0]  best_branch,    // jb(n), five cycles after sample n left the input register
  input  wire        update_valid,   // the update of sample n is not held
  input  wire        hold,           // switch window
  input  wire [3:0]  step,
  input  wire        load,
  input  wire [31:0] load_taps,
  output wire [31:0] taps
);

  // ACCUMULATORS
  reg [15:0] accumulator0;
  reg [15:0] accumulator1;
  reg [15:0] accumulator2;
  reg [15:0] accumulator3;

  assign taps = {accumulator3[15:8], accumulator2[15:8], accumulator1[15:8], accumulator0[15:8]};

  // TAP AND SAMPLE HISTORY
  // The error of the tentative branch needs the taps that detected the
  // sample, which have moved on by the time the branch is known.
  reg [191:0] tap_history;
  reg [29:0]  sample_history;

  always @(posedge clk) begin
    tap_history <= {tap_history[159:0], taps};
    sample_history <= {sample_history[23:0], sample};
  end

  wire [31:0] old_taps = tap_history[191:160];
  wire [5:0]  old_sample = sample_history[29:24];

  // ERROR OF THE TENTATIVE BRANCH
  wire signed [10:0] term0 = {{3{old_taps[7]}}, old_taps[7:0]};
  wire signed [10:0] term1 = {{3{old_taps[15]}}, old_taps[15:8]};
  wire signed [10:0] term2 = {{3{old_taps[23]}}, old_taps[23:16]};
  wire signed [10:0] term3 = {{3{old_taps[31]}}, old_taps[31:24]};
  wire signed [10:0] signed0 = best_branch[3] ? term0 : -term0;
  wire signed [10:0] signed1 = best_branch[2] ? term1 : -term1;
  wire signed [10:0] signed2 = best_branch[1] ? term2 : -term2;
  wire signed [10:0] signed3 = best_branch[0] ? term3 : -term3;
  wire signed [10:0] expected = signed0 + signed1 + signed2 + signed3;
  wire signed [11:0] scaled = {{4{old_sample[5]}}, old_sample, 2'b00};
  wire signed [11:0] error = scaled - {expected[10], expected};
  wire        [7:0]  clipped = (error > 12'sd127) ? 8'h7f : (error < -12'sd128) ? 8'h80 : error[7:0];

  // UPDATE DELAY
  // Three spare stages and the shift stage bring the update latency to
  // exactly twelve samples.
  reg [51:0] error_line;             // {valid, levels, error} per stage

  always @(posedge clk) begin
    if (reset || !enable)
      error_line <= 52'd0;
    else
      error_line <= {error_line[38:0], update_valid, best_branch, clipped};
  end

  wire       due = error_line[51];
  wire [3:0] due_levels = error_line[50:47];
  wire [7:0] due_error = error_line[46:39];

  // SHIFT
  // Both signs are shifted once and shared by the four taps, because the
  // floor of the shift makes them differ by more than a sign.
  wire signed [8:0] positive = {due_error[7], due_error};
  wire signed [8:0] negative = -positive;

  reg               apply_ready;
  reg        [3:0]  apply_levels;
  reg signed [16:0] increment_positive;
  reg signed [16:0] increment_negative;

  always @(posedge clk) begin
    if (reset || !enable)
      apply_ready <= 1'b0;
    else
      apply_ready <= due;
    apply_levels <= due_levels;
    increment_positive <= $signed({positive, 8'd0}) >>> step;
    increment_negative <= $signed({negative, 8'd0}) >>> step;
  end

  // UPDATE
  wire               apply = apply_ready && !hold;
  wire signed [16:0] increment0 = apply_levels[3] ? increment_positive : increment_negative;
  wire signed [16:0] increment1 = apply_levels[2] ? increment_positive : increment_negative;
  wire signed [16:0] increment2 = apply_levels[1] ? increment_positive : increment_negative;
  wire signed [16:0] increment3 = apply_levels[0] ? increment_positive : increment_negative;

  function [15:0] saturate;
    input signed [17:0] total;
    begin
      if (total > 18'sd32767)
        saturate = 16'h7fff;
      else if (total < -18'sd32768)
        saturate = 16'h8000;
      else
        saturate = total[15:0];
    end
  endfunction

  wire signed [17:0] total0 = $signed({{2{accumulator0[15]}}, accumulator0}) + $signed({increment0[16], increment0});
  wire signed [17:0] total1 = $signed({{2{accumulator1[15]}}, accumulator1}) + $signed({increment1[16], increment1});
  wire signed [17:0] total2 = $signed({{2{accumulator2[15]}}, accumulator2}) + $signed({increment2[16], increment2});
  wire signed [17:0] total3 = $signed({{2{accumulator3[15]}}, accumulator3}) + $signed({increment3[16], increment3});

  // A load clears the fraction bits and wins over an update in the same cycle.
  always @(posedge clk) begin
    if (load) begin
      accumulator0 <= {load_taps[7:0], 8'd0};
      accumulator1 <= {load_taps[15:8], 8'd0};
      accumulator2 <= {load_taps[23:16], 8'd0};
      accumulator3 <= {load_taps[31:24], 8'd0};
    end else if (apply) begin
      accumulator0 <= saturate(total0);
      accumulator1 <= saturate(total1);
      accumulator2 <= saturate(total2);
      accumulator3 <= saturate(total3);
    end
  end

endmodule
