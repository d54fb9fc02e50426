// K-th score threshold of the global list, sent on every change once the list is full.
module vse_merge_threshold
  import vse_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               list_full,
  input  logic [SCORE_W-1:0] list_last_score,
  input  logic [SLOT_W-1:0]  list_slot,
  output logic               thr_valid,
  output logic [SCORE_W-1:0] thr_score,
  output logic [SLOT_W-1:0]  thr_slot
);

  logic               seen_full;
  logic [SCORE_W-1:0] seen_score;
  logic               change;

  assign change = list_full && (!seen_full || list_last_score != seen_score);

  // LAST SEEN K-TH SCORE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_full <= 1'b0;
    end else begin
      seen_full <= list_full;
    end
  end

  always_ff @(posedge clk) begin
    seen_score <= list_last_score;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thr_valid <= 1'b0;
      thr_score <= SCORE_MIN;
      thr_slot  <= '0;
    end else begin
      thr_valid <= change;
      if (change) begin
        thr_score <= list_last_score;
        thr_slot  <= list_slot;
      end
    end
  end

endmodule
