// One register stage from the merge threshold port to all lanes.
module vse_threshold_relay
  import vse_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [SCORE_W-1:0] in_score,
  input  logic [SLOT_W-1:0]  in_slot,
  output logic               out_valid,
  output logic [SCORE_W-1:0] out_score,
  output logic [SLOT_W-1:0]  out_slot
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_score <= SCORE_MIN;
      out_slot  <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_score <= in_score;
        out_slot  <= in_slot;
      end
    end
  end

  // ASSERTIONS
  relay_one_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(in_valid)
    || (out_valid && out_score == $past(in_score) && out_slot == $past(in_slot)));

endmodule
