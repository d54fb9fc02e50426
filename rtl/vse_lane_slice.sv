// Register slices between one lane and its memory channels.
module vse_lane_slice
  import vse_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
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

  logic            lane_hdr_ready_q;
  logic            lane_vbeat_ready_q;
  logic            lane_vreq_valid_q;
  logic [ID_W-1:0] lane_vreq_addr_q;
  logic            hdr_valid;
  logic [127:0]    hdr_data;
  logic            hdr_launch;
  logic            vbeat_valid;
  logic [127:0]    vbeat_data;
  logic            vbeat_launch;

  // LANE PIN INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_hdr_ready_q   <= 1'b0;
      lane_vbeat_ready_q <= 1'b0;
      lane_vreq_valid_q  <= 1'b0;
    end else begin
      lane_hdr_ready_q   <= lane_hdr_ready;
      lane_vbeat_ready_q <= lane_vbeat_ready;
      lane_vreq_valid_q  <= lane_vreq_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_vreq_addr_q <= lane_vreq_addr;
  end

  // HEADER
  vse_skid_buffer #(
    .WIDTH (128)
  ) u_hdr_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .up        (up),
    .in_valid  (mem_hdr_valid),
    .in_ready  (mem_hdr_ready),
    .in_data   (mem_hdr_data),
    .out_valid (hdr_valid),
    .out_data  (hdr_data),
    .out_pop   (hdr_launch)
  );

  assign hdr_launch = hdr_valid && lane_hdr_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_hdr_valid <= 1'b0;
    end else begin
      lane_hdr_valid <= hdr_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_launch) begin
      lane_hdr_data <= hdr_data;
    end
  end

  // VECTOR BEAT
  vse_skid_buffer #(
    .WIDTH (128)
  ) u_vbeat_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .up        (up),
    .in_valid  (mem_vbeat_valid),
    .in_ready  (mem_vbeat_ready),
    .in_data   (mem_vbeat_data),
    .out_valid (vbeat_valid),
    .out_data  (vbeat_data),
    .out_pop   (vbeat_launch)
  );

  assign vbeat_launch = vbeat_valid && lane_vbeat_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_vbeat_valid <= 1'b0;
    end else begin
      lane_vbeat_valid <= vbeat_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (vbeat_launch) begin
      lane_vbeat_data <= vbeat_data;
    end
  end

  // VECTOR REQUEST
  vse_port_fifo #(
    .WIDTH (ID_W),
    .DEPTH (PORT_SKID + 4)
  ) u_vreq_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .up          (up),
    .write_valid (lane_vreq_valid_q),
    .write_data  (lane_vreq_addr_q),
    .room        (lane_vreq_ready),
    .out_valid   (mem_vreq_valid),
    .out_ready   (mem_vreq_ready),
    .out_data    (mem_vreq_addr)
  );

endmodule
