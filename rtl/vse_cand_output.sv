// Lane list of the best K scored lines, and the candidate stream of lines that enter it.
module vse_cand_output
  import vse_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               clear,
  input  logic [SLOT_W-1:0]  slot,
  input  logic               score_valid,
  input  logic [SCORE_W-1:0] score,
  input  logic [ID_W-1:0]    score_id,
  output logic               own_full,
  output logic [SCORE_W-1:0] own_last_score,
  output logic               beats_allowed,
  input  logic               end_request,
  output logic               end_pushed,
  output logic               end_sent,
  input  logic               port_ready,
  output logic               cand_valid,
  output logic [SCORE_W-1:0] cand_score,
  output logic [ID_W-1:0]    cand_id,
  output logic [SLOT_W-1:0]  cand_slot,
  output logic               cand_end
);

  localparam int DEPTH   = 4;
  localparam int ENTRY_W = 1 + SCORE_W + ID_W;

  logic               insert_enters;
  logic               entered_valid;
  logic [SCORE_W-1:0] entered_score;
  logic [ID_W-1:0]    entered_id;

  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         count;
  logic               push;
  logic [ENTRY_W-1:0] push_entry;
  logic               pop;
  logic [ENTRY_W-1:0] head;

  // LANE LIST
  vse_sorted_list #(
    .DEPTH (K)
  ) lane_list (
    .clk           (clk),
    .rst_n         (reset_n),
    .clear         (clear),
    .insert_valid  (score_valid),
    .insert_score  (score),
    .insert_id     (score_id),
    .insert_enters (insert_enters),
    .pop           (1'b0),
    .head_score    (),
    .head_id       (),
    .last_score    (own_last_score),
    .last_id       (),
    .full          (own_full),
    .empty         (),
    .count         ()
  );

  // ENTERED LINE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entered_valid <= 1'b0;
    end else begin
      entered_valid <= score_valid && insert_enters;
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid) begin
      entered_score <= score;
      entered_id    <= score_id;
    end
  end

  // CANDIDATE FIFO
  // The end marker goes in only behind every entered line, so it leaves last.
  assign end_pushed = end_request && !entered_valid && count != 3'(DEPTH);
  assign push       = entered_valid || end_pushed;
  assign push_entry = entered_valid ? {1'b0, entered_score, entered_id} : {1'b1, {SCORE_W{1'b0}}, {ID_W{1'b0}}};
  assign head       = entry[read_pointer];
  assign pop        = (count != 3'd0) && port_ready;
  assign end_sent   = pop && head[ENTRY_W-1];

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      beats_allowed <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count         <= count + 3'(push) - 3'(pop);
      beats_allowed <= (count + 3'(entered_valid)) <= 3'd1;
    end
  end

  // CANDIDATE PORT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      cand_end   <= head[ENTRY_W-1];
      cand_score <= head[ID_W +: SCORE_W];
      cand_id    <= head[ID_W-1:0];
      cand_slot  <= slot;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(push && !pop && count == 3'(DEPTH)));
    end
  end

endmodule
