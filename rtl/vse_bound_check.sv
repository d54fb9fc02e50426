// Threshold select and strict bound compare, and the survivor decision of the header pipeline.
module vse_bound_check
  import vse_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               start,
  input  logic [SLOT_W-1:0]  slot,
  input  logic               threshold_valid,
  input  logic [SCORE_W-1:0] threshold_score,
  input  logic [SLOT_W-1:0]  threshold_slot,
  input  logic               own_full,
  input  logic [SCORE_W-1:0] own_last_score,
  input  logic               header_valid,
  input  logic [ID_W-1:0]    header_id,
  input  logic [SCORE_W-1:0] header_bound,
  input  logic               header_no_line,
  input  logic               pass,
  input  logic               queue_full,
  output logic               stall,
  output logic               push,
  output logic [ID_W-1:0]    push_id,
  output logic               busy,
  output logic [SCORE_W-1:0] merge_threshold
);

  logic [SCORE_W-1:0] own_threshold;
  logic               below_threshold;

  logic               compare_valid;
  logic [ID_W-1:0]    compare_id;
  logic               compare_no_line;
  logic               compare_below;

  logic               decide_valid;
  logic               decide_survivor;
  logic [ID_W-1:0]    decide_id;

  // THRESHOLDS
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      merge_threshold <= SCORE_MIN;
    end else if (threshold_valid && threshold_slot == slot) begin
      merge_threshold <= threshold_score;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start || !own_full) begin
      own_threshold <= SCORE_MIN;
    end else begin
      own_threshold <= own_last_score;
    end
  end

  // BOUND COMPARE
  // Both thresholds are compared side by side; skipping below either one is
  // the same as skipping below the larger.
  assign below_threshold = ($signed(header_bound) < $signed(merge_threshold))
                        || ($signed(header_bound) < $signed(own_threshold));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
    end else if (!stall) begin
      compare_valid <= header_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      compare_id      <= header_id;
      compare_no_line <= header_no_line;
      compare_below   <= below_threshold;
    end
  end

  // SURVIVOR DECISION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_valid <= 1'b0;
    end else if (!stall) begin
      decide_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      decide_survivor <= !compare_no_line && pass && !compare_below;
      decide_id       <= compare_id;
    end
  end

  assign stall     = decide_valid && decide_survivor && queue_full;
  assign push      = decide_valid && decide_survivor && !queue_full;
  assign push_id   = decide_id;
  assign busy      = compare_valid || decide_valid;

endmodule
