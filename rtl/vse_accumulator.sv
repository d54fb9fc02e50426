// Accumulator of the eight beat sums of a line into its 24-bit score.
module vse_accumulator
  import vse_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               sum_valid,
  input  logic               sum_first,
  input  logic               sum_last,
  input  logic signed [15:0] sum_low,
  input  logic signed [15:0] sum_high,
  output logic               score_valid,
  output logic [SCORE_W-1:0] score
);

  logic [SCORE_W-1:0] base;

  assign base = sum_first ? '0 : score;

  // ACCUMULATE
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      score <= base + SCORE_W'(sum_low) + (SCORE_W'(sum_high) << 4);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= sum_valid && sum_last;
    end
  end

endmodule
