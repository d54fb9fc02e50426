// Merge partition with candidate FIFOs, global sorted list, threshold and drain.
module vse_merge
  import vse_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic               scan_in,      // chain stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic               scan_out,

  input  logic               cand0_valid,
  output logic               cand0_ready,
  input  logic [SCORE_W-1:0] cand0_score,
  input  logic [ID_W-1:0]    cand0_id,
  input  logic [SLOT_W-1:0]  cand0_slot,
  input  logic               cand0_end,

  input  logic               cand1_valid,
  output logic               cand1_ready,
  input  logic [SCORE_W-1:0] cand1_score,
  input  logic [ID_W-1:0]    cand1_id,
  input  logic [SLOT_W-1:0]  cand1_slot,
  input  logic               cand1_end,

  input  logic               cand2_valid,
  output logic               cand2_ready,
  input  logic [SCORE_W-1:0] cand2_score,
  input  logic [ID_W-1:0]    cand2_id,
  input  logic [SLOT_W-1:0]  cand2_slot,
  input  logic               cand2_end,

  input  logic               cand3_valid,
  output logic               cand3_ready,
  input  logic [SCORE_W-1:0] cand3_score,
  input  logic [ID_W-1:0]    cand3_id,
  input  logic [SLOT_W-1:0]  cand3_slot,
  input  logic               cand3_end,

  output logic               thr_valid,
  output logic [SCORE_W-1:0] thr_score,
  output logic [SLOT_W-1:0]  thr_slot,

  output logic               res_valid,
  input  logic               res_ready,
  output logic [SCORE_W-1:0] res_score,
  output logic [ID_W-1:0]    res_id,
  output logic [SLOT_W-1:0]  res_slot,
  output logic               res_last,

  output logic               drained_valid,
  output logic [SLOT_W-1:0]  drained_slot
);

  logic                          rst_q;
  logic                          up;
  logic [LANES-1:0]              cand_valid_q;
  logic [LANES-1:0][SCORE_W-1:0] cand_score_q;
  logic [LANES-1:0][ID_W-1:0]    cand_id_q;
  logic [LANES-1:0][SLOT_W-1:0]  cand_slot_q;
  logic [LANES-1:0]              cand_end_q;
  logic                          res_ready_q;

  logic [LANES-1:0]              fifo_ready;
  logic [LANES-1:0]              head_valid;
  logic [LANES-1:0][SCORE_W-1:0] head_score;
  logic [LANES-1:0][ID_W-1:0]    head_id;
  logic [LANES-1:0][SLOT_W-1:0]  head_slot;
  logic [LANES-1:0]              head_end;
  logic [LANES-1:0]              pop;

  logic                          insert_valid;
  logic [SCORE_W-1:0]            insert_score;
  logic [ID_W-1:0]               insert_id;
  logic                          insert_enters;
  logic [SLOT_W-1:0]             list_slot;
  logic                          ends_taken;
  logic                          list_pop;
  logic                          list_clear;
  logic [SCORE_W-1:0]            list_head_score;
  logic [ID_W-1:0]               list_head_id;
  logic [SCORE_W-1:0]            list_last_score;
  logic                          list_full;
  logic                          list_empty;

  assign scan_out = 1'b0;

  // RESET REGISTER
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // The ready registers also look at the pin, so that they fall in the same cycle as rst_q.
  assign up = rst_n && rst_q;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cand_valid_q <= '0;
      res_ready_q  <= 1'b0;
    end else begin
      cand_valid_q <= {cand3_valid, cand2_valid, cand1_valid, cand0_valid};
      res_ready_q  <= res_ready;
    end
  end

  always_ff @(posedge clk) begin
    cand_score_q <= {cand3_score, cand2_score, cand1_score, cand0_score};
    cand_id_q    <= {cand3_id, cand2_id, cand1_id, cand0_id};
    cand_slot_q  <= {cand3_slot, cand2_slot, cand1_slot, cand0_slot};
    cand_end_q   <= {cand3_end, cand2_end, cand1_end, cand0_end};
  end

  // CANDIDATE FIFOS
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    vse_cand_fifo u_fifo (
      .clk         (clk),
      .rst_n       (rst_q),
      .scan_en     (scan_en),
      .up          (up),
      .write_valid (cand_valid_q[n]),
      .write_score (cand_score_q[n]),
      .write_id    (cand_id_q[n]),
      .write_slot  (cand_slot_q[n]),
      .write_end   (cand_end_q[n]),
      .ready       (fifo_ready[n]),
      .head_valid  (head_valid[n]),
      .head_score  (head_score[n]),
      .head_id     (head_id[n]),
      .head_slot   (head_slot[n]),
      .head_end    (head_end[n]),
      .pop         (pop[n])
    );
  end

  assign cand0_ready = fifo_ready[0];
  assign cand1_ready = fifo_ready[1];
  assign cand2_ready = fifo_ready[2];
  assign cand3_ready = fifo_ready[3];

  // ARBITER
  vse_merge_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_q),
    .head_valid    (head_valid),
    .head_score    (head_score),
    .head_id       (head_id),
    .head_slot     (head_slot),
    .head_end      (head_end),
    .pop           (pop),
    .release_lanes (list_clear),
    .insert_valid  (insert_valid),
    .insert_score  (insert_score),
    .insert_id     (insert_id),
    .list_slot     (list_slot),
    .ends_taken    (ends_taken)
  );

  // GLOBAL LIST
  // verilator lint_off PINCONNECTEMPTY
  vse_sorted_list #(
    .DEPTH (K)
  ) u_list (
    .clk           (clk),
    .rst_n         (rst_q),
    .clear         (list_clear),
    .insert_valid  (insert_valid),
    .insert_score  (insert_score),
    .insert_id     (insert_id),
    .insert_enters (insert_enters),
    .pop           (list_pop),
    .head_score    (list_head_score),
    .head_id       (list_head_id),
    .last_score    (list_last_score),
    .last_id       (),
    .full          (list_full),
    .empty         (list_empty),
    .count         ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // THRESHOLD
  vse_merge_threshold u_threshold (
    .clk             (clk),
    .rst_n           (rst_q),
    .list_full       (list_full),
    .list_last_score (list_last_score),
    .list_slot       (list_slot),
    .thr_valid       (thr_valid),
    .thr_score       (thr_score),
    .thr_slot        (thr_slot)
  );

  // DRAIN
  vse_merge_drain u_drain (
    .clk            (clk),
    .rst_n          (rst_q),
    .ends_taken     (ends_taken),
    .insert_pending (insert_valid),
    .list_empty     (list_empty),
    .head_score     (list_head_score),
    .head_id        (list_head_id),
    .list_slot      (list_slot),
    .pop            (list_pop),
    .clear          (list_clear),
    .res_ready      (res_ready_q),
    .res_valid      (res_valid),
    .res_score      (res_score),
    .res_id         (res_id),
    .res_slot       (res_slot),
    .res_last       (res_last),
    .drained_valid  (drained_valid),
    .drained_slot   (drained_slot)
  );

  // ASSERTIONS
  // An insert taken in cycle 0 that changes the K-th score of the full list in cycle 1
  // shows on the threshold port in cycle 2.
  threshold_latency: assert property (@(posedge clk) disable iff (!rst_q)
    !($past(insert_valid && insert_enters, 2) && $past(list_full)
      && (!$past(list_full, 2) || $past(list_last_score) != $past(list_last_score, 2)))
    || (thr_valid && thr_score == $past(list_last_score) && thr_slot == $past(list_slot)));

  no_insert_during_drain: assert property (@(posedge clk) disable iff (!rst_q)
    !(insert_valid && list_pop));

endmodule
