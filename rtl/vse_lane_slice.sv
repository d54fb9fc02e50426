// Register slices between one lane and its memory channels.
module vse_lane_slice
  import vse_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            up,

  input  logic            mem_hdr_valid,
  output logic            mem_hdr_ready,
  input  logic [127:0]    mem_hdr_data,
  output logic            mem_vreq_valid,
  input  logic            mem_vreq_ready,
  output logic [ID_W-1:0] mem_vreq_addr,
  input  logic            mem_vbeat_valid,
  output logic            mem_vbeat_ready,
  input  logic [127:0]    mem_vbeat_data,

  output logic            lane_hdr_valid,
  input  logic            lane_hdr_ready,
  output logic [127:0]    lane_hdr_data,
  input  logic            lane_vreq_valid,
  output logic            lane_vreq_ready,
  input  logic [ID_W-1:0] lane_vreq_addr,
  output logic            lane_vbeat_valid,
  input  logic            lane_vbeat_ready,
  output logic [127:0]    lane_vbeat_data
);

  logic            started;
  logic            hdr_accept;
  logic            hdr_clk;
  logic            vbeat_accept;
  logic            vbeat_clk;
  logic            lane_vreq_valid_q;
  logic [ID_W-1:0] lane_vreq_addr_q;

  // READY
  // The memory-side ready is the lane's ready registered once, so a transfer reaches the
  // lane at most one cycle after its ready fell, well within PORT_SKID. The lane leaves
  // reset empty in the same cycle as the slice but shows its reset ready for one more
  // cycle, so that cycle counts the lane as ready and both readies rise at the first
  // normal update.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started           <= 1'b0;
      mem_hdr_ready     <= 1'b0;
      mem_vbeat_ready   <= 1'b0;
      lane_vreq_valid_q <= 1'b0;
    end else begin
      started           <= 1'b1;
      mem_hdr_ready     <= up && (lane_hdr_ready || !started);
      mem_vbeat_ready   <= up && (lane_vbeat_ready || !started);
      lane_vreq_valid_q <= lane_vreq_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_vreq_addr_q <= lane_vreq_addr;
  end

  // HEADER
  assign hdr_accept = mem_hdr_valid && mem_hdr_ready;

  vse_clock_gate u_hdr_gate (
    .clk         (clk),
    .enable      (hdr_accept),
    .test_enable (scan_en),
    .gated_clk   (hdr_clk)
  );

  always_ff @(posedge hdr_clk) begin
    lane_hdr_data <= mem_hdr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_hdr_valid <= 1'b0;
    end else begin
      lane_hdr_valid <= hdr_accept;
    end
  end

  // VECTOR BEAT
  assign vbeat_accept = mem_vbeat_valid && mem_vbeat_ready;

  vse_clock_gate u_vbeat_gate (
    .clk         (clk),
    .enable      (vbeat_accept),
    .test_enable (scan_en),
    .gated_clk   (vbeat_clk)
  );

  always_ff @(posedge vbeat_clk) begin
    lane_vbeat_data <= mem_vbeat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_vbeat_valid <= 1'b0;
    end else begin
      lane_vbeat_valid <= vbeat_accept;
    end
  end

  // VECTOR REQUEST
  vse_port_fifo #(
    .WIDTH (ID_W),
    .DEPTH (PORT_SKID + 2)
  ) u_vreq_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .up          (up),
    .write_valid (lane_vreq_valid_q),
    .write_data  (lane_vreq_addr_q),
    .room        (lane_vreq_ready),
    .out_valid   (mem_vreq_valid),
    .out_ready   (mem_vreq_ready),
    .out_data    (mem_vreq_addr)
  );

endmodule
