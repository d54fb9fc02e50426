// Lane control from START through the last header to the end marker and the done pulse.
module vse_lane_ctrl
  import vse_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              start,
  input  logic [SLOT_W-1:0] start_slot,
  input  logic              last_taken,
  input  logic              headers_busy,
  input  logic              queue_empty,
  input  logic              end_pushed,
  input  logic              end_sent,
  output logic              take,
  output logic [SLOT_W-1:0] slot,
  output logic              end_request,
  output logic              done_valid,
  output logic [SLOT_W-1:0] done_slot
);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISH,
    ENDING
  } state_t;

  state_t state;

  // STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (last_taken) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!headers_busy && queue_empty) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (end_pushed) begin
            state <= ENDING;
          end
        end
        ENDING: begin
          if (end_sent) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign take        = state == RUN;
  assign end_request = state == FINISH;

  // SLOT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot <= '0;
    end else if (start) begin
      slot <= start_slot;
    end
  end

  // DONE PORT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= end_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (end_sent) begin
      done_slot <= slot;
    end
  end

endmodule
