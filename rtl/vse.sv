// Top of the vector scan engine with four lanes, the merge partition and the top's own units.
module vse
  import vse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         mem_l0_hdr_valid,
  output logic         mem_l0_hdr_ready,
  input  logic [127:0] mem_l0_hdr_data,
  output logic         mem_l0_vreq_valid,
  input  logic         mem_l0_vreq_ready,
  output logic [31:0]  mem_l0_vreq_addr,
  input  logic         mem_l0_vbeat_valid,
  output logic         mem_l0_vbeat_ready,
  input  logic [127:0] mem_l0_vbeat_data,

  input  logic         mem_l1_hdr_valid,
  output logic         mem_l1_hdr_ready,
  input  logic [127:0] mem_l1_hdr_data,
  output logic         mem_l1_vreq_valid,
  input  logic         mem_l1_vreq_ready,
  output logic [31:0]  mem_l1_vreq_addr,
  input  logic         mem_l1_vbeat_valid,
  output logic         mem_l1_vbeat_ready,
  input  logic [127:0] mem_l1_vbeat_data,

  input  logic         mem_l2_hdr_valid,
  output logic         mem_l2_hdr_ready,
  input  logic [127:0] mem_l2_hdr_data,
  output logic         mem_l2_vreq_valid,
  input  logic         mem_l2_vreq_ready,
  output logic [31:0]  mem_l2_vreq_addr,
  input  logic         mem_l2_vbeat_valid,
  output logic         mem_l2_vbeat_ready,
  input  logic [127:0] mem_l2_vbeat_data,

  input  logic         mem_l3_hdr_valid,
  output logic         mem_l3_hdr_ready,
  input  logic [127:0] mem_l3_hdr_data,
  output logic         mem_l3_vreq_valid,
  input  logic         mem_l3_vreq_ready,
  output logic [31:0]  mem_l3_vreq_addr,
  input  logic         mem_l3_vbeat_valid,
  output logic         mem_l3_vbeat_ready,
  input  logic [127:0] mem_l3_vbeat_data,

  input  logic         host_qry_valid,
  output logic         host_qry_ready,
  input  logic [127:0] host_qry_data,
  input  logic         host_qry_first,

  output logic         host_res_valid,
  input  logic         host_res_ready,
  output logic [63:0]  host_res_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,       // chains 5 to 7 stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  localparam int ENTRY_W = $clog2(PRED_ENTRIES);

  // RESET PIPELINES
  // Every unit leaves reset six core cycles after the release of rst_n: two synchronizer
  // flops, two plain flops, one top stage and one stage inside each partition, which the
  // top's own logic mirrors with core_rst_n.
  logic                       core_rst_sync_n;
  logic [1:0]                 core_rst_pipe_n;
  logic [LANES-1:0]           lane_rst_n;
  logic                       merge_rst_n;
  logic                       top_rst_stage_n;
  logic                       core_rst_n;
  logic                       core_up;
  logic                       reg_rst_sync_n;
  logic [1:0]                 reg_rst_pipe_n;
  logic                       reg_rst_stage_n;
  logic                       reg_rst_core_n;
  logic                       reg_up;

  vse_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_pipe_n <= {core_rst_pipe_n[0], core_rst_sync_n};
    lane_rst_n      <= {LANES{core_rst_pipe_n[1]}};
    merge_rst_n     <= core_rst_pipe_n[1];
    top_rst_stage_n <= core_rst_pipe_n[1];
    core_rst_n      <= top_rst_stage_n;
  end

  assign core_up = &core_rst_pipe_n && top_rst_stage_n && core_rst_n;

  vse_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .rst_sync_n (reg_rst_sync_n)
  );

  always_ff @(posedge reg_clk) begin
    reg_rst_pipe_n  <= {reg_rst_pipe_n[0], reg_rst_sync_n};
    reg_rst_stage_n <= reg_rst_pipe_n[1];
    reg_rst_core_n  <= reg_rst_stage_n;
  end

  assign reg_up = &reg_rst_pipe_n && reg_rst_stage_n && reg_rst_core_n;

  // LANE SIGNALS
  logic [LANES-1:0]               mem_hdr_valid;
  logic [LANES-1:0]               mem_hdr_ready;
  logic [LANES-1:0][127:0]        mem_hdr_data;
  logic [LANES-1:0]               mem_vreq_valid;
  logic [LANES-1:0]               mem_vreq_ready;
  logic [LANES-1:0][ID_W-1:0]     mem_vreq_addr;
  logic [LANES-1:0]               mem_vbeat_valid;
  logic [LANES-1:0]               mem_vbeat_ready;
  logic [LANES-1:0][127:0]        mem_vbeat_data;

  logic [LANES-1:0]               hdr_valid;
  logic [LANES-1:0]               hdr_ready;
  logic [LANES-1:0][127:0]        hdr_data;
  logic [LANES-1:0]               vreq_valid;
  logic [LANES-1:0]               vreq_ready;
  logic [LANES-1:0][ID_W-1:0]     vreq_addr;
  logic [LANES-1:0]               vbeat_valid;
  logic [LANES-1:0]               vbeat_ready;
  logic [LANES-1:0][127:0]        vbeat_data;
  logic [LANES-1:0]               cand_valid;
  logic [LANES-1:0]               cand_ready;
  logic [LANES-1:0][SCORE_W-1:0]  cand_score;
  logic [LANES-1:0][ID_W-1:0]     cand_id;
  logic [LANES-1:0][SLOT_W-1:0]   cand_slot;
  logic [LANES-1:0]               cand_end;
  logic [LANES-1:0]               done_valid;
  logic [LANES-1:0][SLOT_W-1:0]   done_slot;

  logic                           qbus_valid;
  logic [1:0]                     qbus_op;
  logic [SLOT_W+1:0]              qbus_addr;
  logic [255:0]                   qbus_data;
  logic                           lane_thr_valid;
  logic [SCORE_W-1:0]             lane_thr_score;
  logic [SLOT_W-1:0]              lane_thr_slot;

  assign mem_hdr_valid   = {mem_l3_hdr_valid, mem_l2_hdr_valid, mem_l1_hdr_valid, mem_l0_hdr_valid};
  assign mem_hdr_data    = {mem_l3_hdr_data, mem_l2_hdr_data, mem_l1_hdr_data, mem_l0_hdr_data};
  assign mem_vreq_ready  = {mem_l3_vreq_ready, mem_l2_vreq_ready, mem_l1_vreq_ready, mem_l0_vreq_ready};
  assign mem_vbeat_valid = {mem_l3_vbeat_valid, mem_l2_vbeat_valid, mem_l1_vbeat_valid, mem_l0_vbeat_valid};
  assign mem_vbeat_data  = {mem_l3_vbeat_data, mem_l2_vbeat_data, mem_l1_vbeat_data, mem_l0_vbeat_data};

  assign {mem_l3_hdr_ready, mem_l2_hdr_ready, mem_l1_hdr_ready, mem_l0_hdr_ready}         = mem_hdr_ready;
  assign {mem_l3_vreq_valid, mem_l2_vreq_valid, mem_l1_vreq_valid, mem_l0_vreq_valid}     = mem_vreq_valid;
  assign {mem_l3_vreq_addr, mem_l2_vreq_addr, mem_l1_vreq_addr, mem_l0_vreq_addr}         = mem_vreq_addr;
  assign {mem_l3_vbeat_ready, mem_l2_vbeat_ready, mem_l1_vbeat_ready, mem_l0_vbeat_ready} = mem_vbeat_ready;

  // LANES
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    vse_lane_slice u_slice (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .up               (core_up),
      .mem_hdr_valid    (mem_hdr_valid[n]),
      .mem_hdr_ready    (mem_hdr_ready[n]),
      .mem_hdr_data     (mem_hdr_data[n]),
      .mem_vreq_valid   (mem_vreq_valid[n]),
      .mem_vreq_ready   (mem_vreq_ready[n]),
      .mem_vreq_addr    (mem_vreq_addr[n]),
      .mem_vbeat_valid  (mem_vbeat_valid[n]),
      .mem_vbeat_ready  (mem_vbeat_ready[n]),
      .mem_vbeat_data   (mem_vbeat_data[n]),
      .lane_hdr_valid   (hdr_valid[n]),
      .lane_hdr_ready   (hdr_ready[n]),
      .lane_hdr_data    (hdr_data[n]),
      .lane_vreq_valid  (vreq_valid[n]),
      .lane_vreq_ready  (vreq_ready[n]),
      .lane_vreq_addr   (vreq_addr[n]),
      .lane_vbeat_valid (vbeat_valid[n]),
      .lane_vbeat_ready (vbeat_ready[n]),
      .lane_vbeat_data  (vbeat_data[n])
    );
  end

  vse_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0]),
    .scan_out    (scan_out[0]),
    .hdr_valid   (hdr_valid[0]),
    .hdr_ready   (hdr_ready[0]),
    .hdr_data    (hdr_data[0]),
    .vreq_valid  (vreq_valid[0]),
    .vreq_ready  (vreq_ready[0]),
    .vreq_addr   (vreq_addr[0]),
    .vbeat_valid (vbeat_valid[0]),
    .vbeat_ready (vbeat_ready[0]),
    .vbeat_data  (vbeat_data[0]),
    .qbus_valid  (qbus_valid),
    .qbus_op     (qbus_op),
    .qbus_addr   (qbus_addr),
    .qbus_data   (qbus_data),
    .thr_valid   (lane_thr_valid),
    .thr_score   (lane_thr_score),
    .thr_slot    (lane_thr_slot),
    .cand_valid  (cand_valid[0]),
    .cand_ready  (cand_ready[0]),
    .cand_score  (cand_score[0]),
    .cand_id     (cand_id[0]),
    .cand_slot   (cand_slot[0]),
    .cand_end    (cand_end[0]),
    .done_valid  (done_valid[0]),
    .done_slot   (done_slot[0])
  );

  vse_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1]),
    .scan_out    (scan_out[1]),
    .hdr_valid   (hdr_valid[1]),
    .hdr_ready   (hdr_ready[1]),
    .hdr_data    (hdr_data[1]),
    .vreq_valid  (vreq_valid[1]),
    .vreq_ready  (vreq_ready[1]),
    .vreq_addr   (vreq_addr[1]),
    .vbeat_valid (vbeat_valid[1]),
    .vbeat_ready (vbeat_ready[1]),
    .vbeat_data  (vbeat_data[1]),
    .qbus_valid  (qbus_valid),
    .qbus_op     (qbus_op),
    .qbus_addr   (qbus_addr),
    .qbus_data   (qbus_data),
    .thr_valid   (lane_thr_valid),
    .thr_score   (lane_thr_score),
    .thr_slot    (lane_thr_slot),
    .cand_valid  (cand_valid[1]),
    .cand_ready  (cand_ready[1]),
    .cand_score  (cand_score[1]),
    .cand_id     (cand_id[1]),
    .cand_slot   (cand_slot[1]),
    .cand_end    (cand_end[1]),
    .done_valid  (done_valid[1]),
    .done_slot   (done_slot[1])
  );

  vse_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2]),
    .scan_out    (scan_out[2]),
    .hdr_valid   (hdr_valid[2]),
    .hdr_ready   (hdr_ready[2]),
    .hdr_data    (hdr_data[2]),
    .vreq_valid  (vreq_valid[2]),
    .vreq_ready  (vreq_ready[2]),
    .vreq_addr   (vreq_addr[2]),
    .vbeat_valid (vbeat_valid[2]),
    .vbeat_ready (vbeat_ready[2]),
    .vbeat_data  (vbeat_data[2]),
    .qbus_valid  (qbus_valid),
    .qbus_op     (qbus_op),
    .qbus_addr   (qbus_addr),
    .qbus_data   (qbus_data),
    .thr_valid   (lane_thr_valid),
    .thr_score   (lane_thr_score),
    .thr_slot    (lane_thr_slot),
    .cand_valid  (cand_valid[2]),
    .cand_ready  (cand_ready[2]),
    .cand_score  (cand_score[2]),
    .cand_id     (cand_id[2]),
    .cand_slot   (cand_slot[2]),
    .cand_end    (cand_end[2]),
    .done_valid  (done_valid[2]),
    .done_slot   (done_slot[2])
  );

  vse_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3]),
    .scan_out    (scan_out[3]),
    .hdr_valid   (hdr_valid[3]),
    .hdr_ready   (hdr_ready[3]),
    .hdr_data    (hdr_data[3]),
    .vreq_valid  (vreq_valid[3]),
    .vreq_ready  (vreq_ready[3]),
    .vreq_addr   (vreq_addr[3]),
    .vbeat_valid (vbeat_valid[3]),
    .vbeat_ready (vbeat_ready[3]),
    .vbeat_data  (vbeat_data[3]),
    .qbus_valid  (qbus_valid),
    .qbus_op     (qbus_op),
    .qbus_addr   (qbus_addr),
    .qbus_data   (qbus_data),
    .thr_valid   (lane_thr_valid),
    .thr_score   (lane_thr_score),
    .thr_slot    (lane_thr_slot),
    .cand_valid  (cand_valid[3]),
    .cand_ready  (cand_ready[3]),
    .cand_score  (cand_score[3]),
    .cand_id     (cand_id[3]),
    .cand_slot   (cand_slot[3]),
    .cand_end    (cand_end[3]),
    .done_valid  (done_valid[3]),
    .done_slot   (done_slot[3])
  );

  // MERGE
  logic               merge_thr_valid;
  logic [SCORE_W-1:0] merge_thr_score;
  logic [SLOT_W-1:0]  merge_thr_slot;
  logic               res_valid;
  logic               res_ready;
  logic [SCORE_W-1:0] res_score;
  logic [ID_W-1:0]    res_id;
  logic [SLOT_W-1:0]  res_slot;
  logic               res_last;
  logic               drained_valid;
  logic [SLOT_W-1:0]  drained_slot;

  vse_merge u_merge (
    .clk           (clk),
    .rst_n         (merge_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4]),
    .scan_out      (scan_out[4]),
    .cand0_valid   (cand_valid[0]),
    .cand0_ready   (cand_ready[0]),
    .cand0_score   (cand_score[0]),
    .cand0_id      (cand_id[0]),
    .cand0_slot    (cand_slot[0]),
    .cand0_end     (cand_end[0]),
    .cand1_valid   (cand_valid[1]),
    .cand1_ready   (cand_ready[1]),
    .cand1_score   (cand_score[1]),
    .cand1_id      (cand_id[1]),
    .cand1_slot    (cand_slot[1]),
    .cand1_end     (cand_end[1]),
    .cand2_valid   (cand_valid[2]),
    .cand2_ready   (cand_ready[2]),
    .cand2_score   (cand_score[2]),
    .cand2_id      (cand_id[2]),
    .cand2_slot    (cand_slot[2]),
    .cand2_end     (cand_end[2]),
    .cand3_valid   (cand_valid[3]),
    .cand3_ready   (cand_ready[3]),
    .cand3_score   (cand_score[3]),
    .cand3_id      (cand_id[3]),
    .cand3_slot    (cand_slot[3]),
    .cand3_end     (cand_end[3]),
    .thr_valid     (merge_thr_valid),
    .thr_score     (merge_thr_score),
    .thr_slot      (merge_thr_slot),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_score     (res_score),
    .res_id        (res_id),
    .res_slot      (res_slot),
    .res_last      (res_last),
    .drained_valid (drained_valid),
    .drained_slot  (drained_slot)
  );

  // Scan chains 5 and 6 (top core) and 7 (register port) are stitched by the flow.
  assign scan_out[7:5] = '0;

  // THRESHOLD RELAY
  vse_threshold_relay u_relay (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (merge_thr_valid),
    .in_score  (merge_thr_score),
    .in_slot   (merge_thr_slot),
    .out_valid (lane_thr_valid),
    .out_score (lane_thr_score),
    .out_slot  (lane_thr_slot)
  );

  // QUERY LOADER AND SEQUENCER
  logic                             qwrite_valid;
  logic [SLOT_W+1:0]                qwrite_addr;
  logic [255:0]                     qwrite_data;
  logic                             loaded_valid;
  logic [ENTRY_W-1:0]               loaded_entry;
  logic [SLOTS-1:0][TAG_W-1:0]      slot_tag;
  logic [SLOTS-1:0][ENTRY_W-1:0]    slot_entry;
  logic [SLOT_W:0]                  free_slots;
  logic [SLOT_W:0]                  waiting_slots;
  logic                             busy;
  logic                             release_valid;
  logic [ENTRY_W-1:0]               release_entry;
  logic                             piece_request;
  logic [ENTRY_W-1:0]               piece_entry;
  logic [1:0]                       piece_part;
  logic                             piece_valid;
  logic [1:0]                       piece_part_out;
  logic [255:0]                     piece_data;
  logic                             start_request;
  logic [SLOT_W-1:0]                start_slot;
  logic                             op_sent;

  vse_query_loader u_loader (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .up             (core_up),
    .host_qry_valid (host_qry_valid),
    .host_qry_ready (host_qry_ready),
    .host_qry_data  (host_qry_data),
    .host_qry_first (host_qry_first),
    .free_slots     (free_slots),
    .qwrite_valid   (qwrite_valid),
    .qwrite_addr    (qwrite_addr),
    .qwrite_data    (qwrite_data),
    .loaded_valid   (loaded_valid),
    .loaded_entry   (loaded_entry),
    .slot_tag       (slot_tag),
    .slot_entry     (slot_entry)
  );

  vse_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .loaded_valid  (loaded_valid),
    .slot_entry    (slot_entry),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .drained_valid (drained_valid),
    .drained_slot  (drained_slot),
    .piece_request (piece_request),
    .piece_entry   (piece_entry),
    .piece_part    (piece_part),
    .start_request (start_request),
    .start_slot    (start_slot),
    .op_sent       (op_sent),
    .free_slots    (free_slots),
    .waiting_slots (waiting_slots),
    .busy          (busy),
    .release_valid (release_valid),
    .release_entry (release_entry)
  );

  vse_qbus_driver u_qbus_driver (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .qwrite_valid  (qwrite_valid),
    .qwrite_addr   (qwrite_addr),
    .qwrite_data   (qwrite_data),
    .piece_valid   (piece_valid),
    .piece_part    (piece_part_out),
    .piece_data    (piece_data),
    .start_request (start_request),
    .start_slot    (start_slot),
    .op_sent       (op_sent),
    .qbus_valid    (qbus_valid),
    .qbus_op       (qbus_op),
    .qbus_addr     (qbus_addr),
    .qbus_data     (qbus_data)
  );

  // RESULT DRAIN
  vse_result_drain u_result_drain (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .up             (core_up),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_score      (res_score),
    .res_id         (res_id),
    .res_slot       (res_slot),
    .res_last       (res_last),
    .slot_tag       (slot_tag),
    .host_res_valid (host_res_valid),
    .host_res_ready (host_res_ready),
    .host_res_data  (host_res_data)
  );

  // REGISTER PORT
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  vse_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_core_n),
    .reg_up       (reg_up),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  vse_reg_file u_reg_file (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .free_slots     (free_slots),
    .waiting_slots  (waiting_slots),
    .busy           (busy),
    .use_add_valid  (loaded_valid),
    .use_add_entry  (loaded_entry),
    .use_drop_valid (release_valid),
    .use_drop_entry (release_entry),
    .piece_request  (piece_request),
    .piece_entry    (piece_entry),
    .piece_part     (piece_part),
    .piece_valid    (piece_valid),
    .piece_part_out (piece_part_out),
    .piece_data     (piece_data)
  );

endmodule
