// Query bus driver that sends query store writes first and predicate parts and starts in the gaps.
module vse_qbus_driver
  import vse_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              qwrite_valid,
  input  logic [SLOT_W+1:0] qwrite_addr,
  input  logic [255:0]      qwrite_data,

  input  logic              piece_valid,
  input  logic [1:0]        piece_part,
  input  logic [255:0]      piece_data,

  input  logic              start_request,
  input  logic [SLOT_W-1:0] start_slot,
  output logic              op_sent,

  output logic              qbus_valid,
  output logic [1:0]        qbus_op,
  output logic [SLOT_W+1:0] qbus_addr,
  output logic [255:0]      qbus_data
);

  logic              pred_pending;
  logic [1:0]        pred_part;
  logic              start_pending;
  logic [SLOT_W-1:0] start_slot_q;
  logic              send_pred;
  logic              send_start;
  logic              data_clk;

  // The loader spaces its writes two cycles apart and they pass with a fixed latency,
  // so the spacing holds on the bus.
  assign send_pred  = pred_pending && !qwrite_valid;
  assign send_start = start_pending && !pred_pending && !qwrite_valid;

  // PENDING OPERATIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_pending  <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      pred_pending  <= piece_valid || (pred_pending && !send_pred);
      start_pending <= start_request || (start_pending && !send_start);
    end
  end

  always_ff @(posedge clk) begin
    if (piece_valid) begin
      pred_part <= piece_part;
    end
    if (start_request) begin
      start_slot_q <= start_slot;
    end
  end

  // BUS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qbus_valid <= 1'b0;
      qbus_op    <= QBUS_QWRITE;
      qbus_addr  <= '0;
      op_sent    <= 1'b0;
    end else begin
      qbus_valid <= qwrite_valid || send_pred || send_start;
      op_sent    <= send_pred || send_start;
      if (qwrite_valid) begin
        qbus_op   <= QBUS_QWRITE;
        qbus_addr <= qwrite_addr;
      end else if (send_pred) begin
        qbus_op   <= QBUS_PRED;
        qbus_addr <= (SLOT_W + 2)'(pred_part);
      end else if (send_start) begin
        qbus_op   <= QBUS_START;
        qbus_addr <= (SLOT_W + 2)'(start_slot_q);
      end
    end
  end

  vse_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (qwrite_valid || send_pred),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    qbus_data <= qwrite_valid ? qwrite_data : piece_data;
  end

endmodule
