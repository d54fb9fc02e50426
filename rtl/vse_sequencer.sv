// Slot ring that starts loaded queries on all lanes in load order and frees drained slots.
module vse_sequencer
  import vse_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic                                       loaded_valid,
  input  logic [SLOTS-1:0][$clog2(PRED_ENTRIES)-1:0] slot_entry,

  input  logic [LANES-1:0]                           done_valid,
  input  logic [LANES-1:0][SLOT_W-1:0]               done_slot,
  input  logic                                       drained_valid,
  input  logic [SLOT_W-1:0]                          drained_slot,

  output logic                                       piece_request,
  output logic [$clog2(PRED_ENTRIES)-1:0]            piece_entry,
  output logic [1:0]                                 piece_part,
  output logic                                       start_request,
  output logic [SLOT_W-1:0]                          start_slot,
  input  logic                                       op_sent,

  output logic [SLOT_W:0]                            free_slots,
  output logic [SLOT_W:0]                            waiting_slots,
  output logic                                       busy,
  output logic                                       release_valid,
  output logic [$clog2(PRED_ENTRIES)-1:0]            release_entry
);

  typedef enum logic [1:0] {
    IDLE,
    SEND_PRED,
    SEND_START
  } state_t;

  state_t                 state;
  logic [LANES-1:0]       done_valid_q;
  logic [LANES-1:0][SLOT_W-1:0] done_slot_q;
  logic                   drained_valid_q;
  logic [SLOT_W-1:0]      drained_slot_q;
  logic [LANES-1:0]       lanes_done;
  logic [SLOT_W-1:0]      start_pointer;
  logic [SLOT_W-1:0]      drain_pointer;
  logic [SLOT_W-1:0]      running_slot;
  logic [SLOT_W:0]        used_slots;
  logic [SLOT_W:0]        used_next;
  logic                   begin_start;
  logic                   started;

  // PARTITION PIN INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q    <= '0;
      drained_valid_q <= 1'b0;
    end else begin
      done_valid_q    <= done_valid;
      drained_valid_q <= drained_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_slot_q    <= done_slot;
    drained_slot_q <= drained_slot;
  end

  // START SEQUENCE
  assign begin_start = state == IDLE && waiting_slots != '0 && &lanes_done;
  assign started     = state == SEND_START && op_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      piece_request <= 1'b0;
      piece_part    <= '0;
      start_request <= 1'b0;
      lanes_done    <= '1;
      start_pointer <= '0;
      running_slot  <= '0;
    end else begin
      piece_request <= 1'b0;
      start_request <= 1'b0;
      case (state)
        IDLE: begin
          if (begin_start) begin
            piece_request <= 1'b1;
            piece_part    <= 2'd0;
            state         <= SEND_PRED;
          end
        end
        SEND_PRED: begin
          if (op_sent && piece_part == 2'd2) begin
            start_request <= 1'b1;
            state         <= SEND_START;
          end else if (op_sent) begin
            piece_request <= 1'b1;
            piece_part    <= piece_part + 1'b1;
          end
        end
        SEND_START: begin
          if (op_sent) begin
            state         <= IDLE;
            running_slot  <= start_pointer;
            start_pointer <= start_pointer + 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (started) begin
        lanes_done <= '0;
      end else begin
        lanes_done <= lanes_done | done_valid_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_start) begin
      piece_entry <= slot_entry[start_pointer];
      start_slot  <= start_pointer;
    end
  end

  // SLOT COUNTS
  assign used_next = used_slots + (SLOT_W + 1)'(loaded_valid) - (SLOT_W + 1)'(drained_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pointer <= '0;
      used_slots    <= '0;
      waiting_slots <= '0;
      free_slots    <= (SLOT_W + 1)'(SLOTS);
      busy          <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      used_slots    <= used_next;
      waiting_slots <= waiting_slots + (SLOT_W + 1)'(loaded_valid) - (SLOT_W + 1)'(started);
      free_slots    <= (SLOT_W + 1)'(SLOTS) - used_next;
      busy          <= used_next != '0;
      release_valid <= drained_valid_q;
      if (drained_valid_q) begin
        drain_pointer <= drain_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drained_valid_q) begin
      release_entry <= slot_entry[drain_pointer];
    end
  end

  // ASSERTIONS
  drain_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    !drained_valid_q || drained_slot_q == drain_pointer);

  done_of_running_slot: assert property (@(posedge clk) disable iff (!rst_n)
    done_valid_q == '0
    || (done_slot_q[0] == running_slot || !done_valid_q[0])
    && (done_slot_q[1] == running_slot || !done_valid_q[1])
    && (done_slot_q[2] == running_slot || !done_valid_q[2])
    && (done_slot_q[3] == running_slot || !done_valid_q[3]));

endmodule
