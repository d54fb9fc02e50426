// Lane partition that scans one shard and sends the lines entering its best K as candidates.
module vse_lane
  import vse_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               scan_in,
  output logic               scan_out,

  input  logic               hdr_valid,
  output logic               hdr_ready,
  input  logic [127:0]       hdr_data,

  output logic               vreq_valid,
  input  logic               vreq_ready,
  output logic [ID_W-1:0]    vreq_addr,

  input  logic               vbeat_valid,
  output logic               vbeat_ready,
  input  logic [127:0]       vbeat_data,

  input  logic               qbus_valid,
  input  logic [1:0]         qbus_op,
  input  logic [5:0]         qbus_addr,
  input  logic [255:0]       qbus_data,

  input  logic               thr_valid,
  input  logic [SCORE_W-1:0] thr_score,
  input  logic [SLOT_W-1:0]  thr_slot,

  output logic               cand_valid,
  input  logic               cand_ready,
  output logic [SCORE_W-1:0] cand_score,
  output logic [ID_W-1:0]    cand_id,
  output logic [SLOT_W-1:0]  cand_slot,
  output logic               cand_end,

  output logic               done_valid,
  output logic [SLOT_W-1:0]  done_slot
);

  logic               reset_n;

  logic               hdr_valid_q;
  logic [121:0]       hdr_data_q;
  logic               vreq_ready_q;
  logic               vbeat_valid_q;
  logic [127:0]       vbeat_data_q;
  logic               qbus_valid_q;
  logic [1:0]         qbus_op_q;
  logic [5:0]         qbus_addr_q;
  logic [255:0]       qbus_data_q;
  logic               thr_valid_q;
  logic [SCORE_W-1:0] thr_score_q;
  logic [SLOT_W-1:0]  thr_slot_q;
  logic               cand_ready_q;

  logic               start;
  logic               query_write;
  logic               predicate_write;
  logic               take;
  logic [SLOT_W-1:0]  slot;
  logic               end_request;
  logic               end_pushed;
  logic               end_sent;

  logic               last_taken;
  logic               header_valid;
  logic [ID_W-1:0]    header_id;
  logic [63:0]        header_attributes;
  logic [SCORE_W-1:0] header_bound;
  logic               header_no_line;
  logic               pass;
  logic               stall;
  logic               push;
  logic [ID_W-1:0]    push_id;
  logic               check_busy;
  logic [SCORE_W-1:0] merge_threshold;

  logic               queue_full;
  logic               queue_empty;
  logic               request_pending;
  logic [ID_W-1:0]    request_id;
  logic               request_taken;
  logic [ID_W-1:0]    score_id;

  logic               beats_allowed;
  logic               beat_read;
  logic [2:0]         read_beat;
  logic [127:0]       vector_beat;
  logic [127:0]       query_half;

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [11:0] product_low [16];
  logic signed [11:0] product_high [16];
  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic signed [15:0] sum_low;
  logic signed [15:0] sum_high;
  logic               score_valid;
  logic [SCORE_W-1:0] score;

  logic               own_full;
  logic [SCORE_W-1:0] own_last_score;

  assign scan_out = 1'b0;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hdr_valid_q   <= 1'b0;
      vreq_ready_q  <= 1'b0;
      vbeat_valid_q <= 1'b0;
      qbus_valid_q  <= 1'b0;
      thr_valid_q   <= 1'b0;
      cand_ready_q  <= 1'b0;
      vbeat_ready   <= 1'b0;
    end else begin
      hdr_valid_q   <= hdr_valid;
      vreq_ready_q  <= vreq_ready;
      vbeat_valid_q <= vbeat_valid;
      qbus_valid_q  <= qbus_valid;
      thr_valid_q   <= thr_valid;
      cand_ready_q  <= cand_ready;
      vbeat_ready   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    hdr_data_q   <= hdr_data[121:0];
    vbeat_data_q <= vbeat_data;
    qbus_op_q    <= qbus_op;
    qbus_addr_q  <= qbus_addr;
    qbus_data_q  <= qbus_data;
    thr_score_q  <= thr_score;
    thr_slot_q   <= thr_slot;
  end

  // QUERY BUS DECODE
  assign query_write     = qbus_valid_q && qbus_op_q == QBUS_QWRITE;
  assign predicate_write = qbus_valid_q && qbus_op_q == QBUS_PRED;
  assign start           = qbus_valid_q && qbus_op_q == QBUS_START;

  // CONTROL
  vse_lane_ctrl control (
    .clk          (clk),
    .reset_n      (reset_n),
    .start        (start),
    .start_slot   (qbus_addr_q[SLOT_W-1:0]),
    .last_taken   (last_taken),
    .headers_busy (header_valid || check_busy),
    .queue_empty  (queue_empty),
    .end_pushed   (end_pushed),
    .end_sent     (end_sent),
    .take         (take),
    .slot         (slot),
    .end_request  (end_request),
    .done_valid   (done_valid),
    .done_slot    (done_slot)
  );

  // HEADER PIPELINE
  vse_hdr_intake intake (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (scan_en),
    .in_valid          (hdr_valid_q),
    .in_data           (hdr_data_q),
    .ready             (hdr_ready),
    .take              (take),
    .stall             (stall),
    .last_taken        (last_taken),
    .header_valid      (header_valid),
    .header_id         (header_id),
    .header_attributes (header_attributes),
    .header_bound      (header_bound),
    .header_no_line    (header_no_line)
  );

  vse_predicate predicate (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .write       (predicate_write),
    .write_part  (qbus_addr_q[1:0]),
    .write_data  (qbus_data_q),
    .advance     (!stall),
    .attributes  (header_attributes),
    .pass        (pass)
  );

  vse_bound_check bound_check (
    .clk             (clk),
    .reset_n         (reset_n),
    .start           (start),
    .slot            (slot),
    .threshold_valid (thr_valid_q),
    .threshold_score (thr_score_q),
    .threshold_slot  (thr_slot_q),
    .own_full        (own_full),
    .own_last_score  (own_last_score),
    .header_valid    (header_valid),
    .header_id       (header_id),
    .header_bound    (header_bound),
    .header_no_line  (header_no_line),
    .pass            (pass),
    .queue_full      (queue_full),
    .stall           (stall),
    .push            (push),
    .push_id         (push_id),
    .busy            (check_busy),
    .merge_threshold (merge_threshold)
  );

  // SURVIVORS AND FETCH
  vse_id_queue id_queue (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_enable     (scan_en),
    .push            (push),
    .push_id         (push_id),
    .full            (queue_full),
    .empty           (queue_empty),
    .request_pending (request_pending),
    .request_id      (request_id),
    .request_taken   (request_taken),
    .score_id        (score_id),
    .score_taken     (score_valid)
  );

  vse_vector_fetch vector_fetch (
    .clk             (clk),
    .reset_n         (reset_n),
    .request_pending (request_pending),
    .request_id      (request_id),
    .request_taken   (request_taken),
    .port_ready      (vreq_ready_q),
    .beat_read       (beat_read),
    .vreq_valid      (vreq_valid),
    .vreq_addr       (vreq_addr)
  );

  vse_beat_fifo beat_fifo (
    .clk          (clk),
    .reset_n      (reset_n),
    .write        (vbeat_valid_q),
    .write_data   (vbeat_data_q),
    .read_allowed (beats_allowed),
    .read         (beat_read),
    .read_beat    (read_beat),
    .read_data    (vector_beat)
  );

  // SCORING
  vse_query_store query_store (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable   (scan_en),
    .write         (query_write),
    .write_address (qbus_addr_q),
    .write_data    (qbus_data_q),
    .start         (start),
    .slot          (slot),
    .beat_read     (beat_read),
    .read_beat     (read_beat),
    .query_half    (query_half)
  );

  vse_mac_array mac_array (
    .clk           (clk),
    .reset_n       (reset_n),
    .beat_read     (beat_read),
    .read_beat     (read_beat),
    .vector_beat   (vector_beat),
    .query_half    (query_half),
    .product_valid (product_valid),
    .product_first (product_first),
    .product_last  (product_last),
    .product_low   (product_low),
    .product_high  (product_high)
  );

  vse_adder_tree adder_tree (
    .clk           (clk),
    .reset_n       (reset_n),
    .product_valid (product_valid),
    .product_first (product_first),
    .product_last  (product_last),
    .product_low   (product_low),
    .product_high  (product_high),
    .sum_valid     (sum_valid),
    .sum_first     (sum_first),
    .sum_last      (sum_last),
    .sum_low       (sum_low),
    .sum_high      (sum_high)
  );

  vse_accumulator accumulator (
    .clk         (clk),
    .reset_n     (reset_n),
    .sum_valid   (sum_valid),
    .sum_first   (sum_first),
    .sum_last    (sum_last),
    .sum_low     (sum_low),
    .sum_high    (sum_high),
    .score_valid (score_valid),
    .score       (score)
  );

  // LANE LIST AND CANDIDATES
  vse_cand_output cand_output (
    .clk            (clk),
    .reset_n        (reset_n),
    .clear          (start),
    .slot           (slot),
    .score_valid    (score_valid),
    .score          (score),
    .score_id       (score_id),
    .own_full       (own_full),
    .own_last_score (own_last_score),
    .beats_allowed  (beats_allowed),
    .end_request    (end_request),
    .end_pushed     (end_pushed),
    .end_sent       (end_sent),
    .port_ready     (cand_ready_q),
    .cand_valid     (cand_valid),
    .cand_score     (cand_score),
    .cand_id        (cand_id),
    .cand_slot      (cand_slot),
    .cand_end       (cand_end)
  );

  // THRESHOLD LATENCY
  // An update at the pin for the current slot is in the bound check's
  // threshold register two cycles later.
  assert property (@(posedge clk) disable iff (!reset_n)
    $past(thr_valid, 2) && $past(reset_n) && $past(thr_slot_q == slot && !start)
    |-> merge_threshold == $past(thr_score, 2));

endmodule
