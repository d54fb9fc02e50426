// Drain of the global list, K records best first, then clear.
module vse_merge_drain
  import vse_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ends_taken,
  input  logic               insert_pending,
  input  logic               list_empty,
  input  logic [SCORE_W-1:0] head_score,
  input  logic [ID_W-1:0]    head_id,
  input  logic [SLOT_W-1:0]  list_slot,
  output logic               pop,
  output logic               clear,
  input  logic               res_ready,
  output logic               res_valid,
  output logic [SCORE_W-1:0] res_score,
  output logic [ID_W-1:0]    res_id,
  output logic [SLOT_W-1:0]  res_slot,
  output logic               res_last,
  output logic               drained_valid,
  output logic [SLOT_W-1:0]  drained_slot
);

  localparam int INDEX_W = $clog2(K);

  logic               active;
  logic [INDEX_W-1:0] index;
  logic               launch;
  logic               final_record;

  assign launch       = active && res_ready;
  assign final_record = index == INDEX_W'(K - 1);
  assign pop          = launch && !list_empty;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      index         <= '0;
      clear         <= 1'b0;
      res_valid     <= 1'b0;
      res_last      <= 1'b0;
      drained_valid <= 1'b0;
      drained_slot  <= '0;
    end else begin
      if (launch && final_record) begin
        active <= 1'b0;
      end else if (ends_taken && !insert_pending && !clear) begin
        active <= 1'b1;
      end
      if (launch) begin
        index <= final_record ? '0 : index + 1'b1;
      end
      clear         <= launch && final_record;
      res_valid     <= launch;
      res_last      <= launch && final_record;
      drained_valid <= clear;
      if (clear) begin
        drained_slot <= list_slot;
      end
    end
  end

  // RECORD
  always_ff @(posedge clk) begin
    if (launch) begin
      res_score <= list_empty ? SCORE_MIN : head_score;
      res_id    <= list_empty ? NULL_ID : head_id;
      res_slot  <= list_slot;
    end
  end

endmodule
