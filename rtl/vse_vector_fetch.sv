// Vector request issue, one request per survivor once the beat FIFO has room reserved for its beats.
module vse_vector_fetch
  import vse_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic            request_pending,
  input  logic [ID_W-1:0] request_id,
  output logic            request_taken,
  input  logic            port_ready,
  input  logic            beat_read,
  output logic            vreq_valid,
  output logic [ID_W-1:0] vreq_addr
);

  localparam int FIFO_BEATS = 128;

  logic [7:0] credits;
  logic       room;

  assign room          = credits >= 8'(BEATS);
  assign request_taken = request_pending && port_ready && room;

  // BEAT CREDITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 8'(FIFO_BEATS);
    end else begin
      credits <= credits - (request_taken ? 8'(BEATS) : 8'd0) + 8'(beat_read);
    end
  end

  // REQUEST PORT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vreq_valid <= 1'b0;
    end else begin
      vreq_valid <= request_taken;
    end
  end

  always_ff @(posedge clk) begin
    vreq_addr <= request_id;
  end

endmodule
