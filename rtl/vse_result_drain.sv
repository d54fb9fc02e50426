// Result drain that attaches the slot's tag to merge records on their way to the host.
module vse_result_drain
  import vse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        up,

  input  logic                        res_valid,
  output logic                        res_ready,
  input  logic [SCORE_W-1:0]          res_score,
  input  logic [ID_W-1:0]             res_id,
  input  logic [SLOT_W-1:0]           res_slot,
  input  logic                        res_last,

  input  logic [SLOTS-1:0][TAG_W-1:0] slot_tag,

  output logic                        host_res_valid,
  input  logic                        host_res_ready,
  output logic [63:0]                 host_res_data
);

  logic               res_valid_q;
  logic [SCORE_W-1:0] res_score_q;
  logic [ID_W-1:0]    res_id_q;
  logic [SLOT_W-1:0]  res_slot_q;
  logic               res_last_q;
  logic [63:0]        record;
  logic [63:0]        fifo_data;

  // PARTITION PIN INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_score_q <= res_score;
    res_id_q    <= res_id;
    res_slot_q  <= res_slot;
    res_last_q  <= res_last;
  end

  // The tag is attached on entry, because the slot may be loaded again before the
  // host takes its records.
  assign record = {res_last_q, slot_tag[res_slot_q], res_id_q, res_score_q};

  // RECORD FIFO
  // One entry beyond the skid keeps room high while records flow at one per cycle.
  vse_port_fifo #(
    .WIDTH (64),
    .DEPTH (PORT_SKID + 3)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .up          (up),
    .write_valid (res_valid_q),
    .write_data  (record),
    .room        (res_ready),
    .out_valid   (host_res_valid),
    .out_ready   (host_res_ready),
    .out_data    (fifo_data)
  );

  // The FIFO's output register has no reset, so last is held low while no record is valid.
  assign host_res_data = {fifo_data[63] && host_res_valid, fifo_data[62:0]};

endmodule
