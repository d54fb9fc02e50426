// Formal comparison of the query bus driver with a copy whose pred_part load condition is changed.
//
// Both drivers take their predicate parts and starts from the real vse_sequencer and
// vse_reg_file, wired as in vse. Every other input of those three modules is free. Inputs
// change only with the rising edge of clk. rst_n is low at the first three rising edges and
// free afterwards, like the rest. From then on qbus_valid, qbus_op, qbus_addr and op_sent of
// the two drivers must agree in every cycle. The clock gates are read as the latch model in
// clock_gate_cell.sv.
//
// The prove task runs on the copy with the condition inverted and must pass for all time.
// It holds because piece_part_out is loaded one cycle before piece_valid rises and is kept
// until op_sent lets the sequencer request the next part. The bmc task runs on the copy with
// the condition stuck at 0 and must find a counterexample, which shows that the comparison
// sees a wrong pred_part. The result holds for the sequencer and register file as they stand.
// It says nothing about qbus_data, which pred_part does not reach, nor about the lanes or the
// synthesized netlist.
module pred_part_equiv (
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         loaded_valid,
  input  logic [1:0]   loaded_entry,
  input  logic [31:0]  slot_entry,     // SLOTS x 2
  input  logic [3:0]   done_valid,
  input  logic [15:0]  done_slot,      // LANES x SLOT_W
  input  logic         drained_valid,
  input  logic [3:0]   drained_slot,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [15:0]  access_addr,
  input  logic [31:0]  access_wdata,
  input  logic         qwrite_valid,
  input  logic [5:0]   qwrite_addr,
  input  logic [255:0] qwrite_data
);

  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // SEQUENCER AND REGISTER FILE
  logic         piece_request;
  logic [1:0]   piece_entry;
  logic [1:0]   piece_part;
  logic         start_request;
  logic [3:0]   start_slot;
  logic [4:0]   free_slots;
  logic [4:0]   waiting_slots;
  logic         busy;
  logic         release_valid;
  logic [1:0]   release_entry;
  logic [31:0]  access_rdata;
  logic         piece_valid;
  logic [1:0]   piece_part_out;
  logic [255:0] piece_data;
  logic         op_sent;

  vse_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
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

  vse_reg_file u_reg_file (
    .clk            (clk),
    .rst_n          (rst_n),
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

  // DRIVER AND CHANGED COPY
  // Only the driver's op_sent goes back to the sequencer, so both copies see the same
  // inputs in every cycle.
  logic         qbus_valid;
  logic [1:0]   qbus_op;
  logic [5:0]   qbus_addr;
  logic [255:0] qbus_data;
  logic         copy_op_sent;
  logic         copy_qbus_valid;
  logic [1:0]   copy_qbus_op;
  logic [5:0]   copy_qbus_addr;
  logic [255:0] copy_qbus_data;

  vse_qbus_driver u_driver (
    .clk           (clk),
    .rst_n         (rst_n),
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

  vse_qbus_driver_mutant u_copy (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .qwrite_valid  (qwrite_valid),
    .qwrite_addr   (qwrite_addr),
    .qwrite_data   (qwrite_data),
    .piece_valid   (piece_valid),
    .piece_part    (piece_part_out),
    .piece_data    (piece_data),
    .start_request (start_request),
    .start_slot    (start_slot),
    .op_sent       (copy_op_sent),
    .qbus_valid    (copy_qbus_valid),
    .qbus_op       (copy_qbus_op),
    .qbus_addr     (copy_qbus_addr),
    .qbus_data     (copy_qbus_data)
  );

  // INPUTS CHANGE WITH THE RISING EDGE
  always @($global_clock) begin
    if (!$rose(clk)) begin
      assume ($stable(rst_n));
      assume ($stable(scan_en));
      assume ($stable(loaded_valid));
      assume ($stable(loaded_entry));
      assume ($stable(slot_entry));
      assume ($stable(done_valid));
      assume ($stable(done_slot));
      assume ($stable(drained_valid));
      assume ($stable(drained_slot));
      assume ($stable(access_valid));
      assume ($stable(access_write));
      assume ($stable(access_addr));
      assume ($stable(access_wdata));
      assume ($stable(qwrite_valid));
      assume ($stable(qwrite_addr));
      assume ($stable(qwrite_data));
    end
  end

  // RESET
  // Steps count half periods of clk. The rising edges at steps 1, 3 and 5 take the
  // values of steps 0, 2 and 4, so both copies leave reset together at step 5.
  logic [3:0] steps = 4'd0;

  always @($global_clock) begin
    if (steps != 4'd15) begin
      steps <= steps + 4'd1;
    end
  end

  always @* begin
    if (steps < 4'd5) begin
      assume (!rst_n);
    end
  end

  // COMPARISON
  always @* begin
    if (steps >= 4'd6) begin
      assert (qbus_valid == copy_qbus_valid);
      assert (qbus_op == copy_qbus_op);
      assert (qbus_addr == copy_qbus_addr);
      assert (op_sent == copy_op_sent);
    end
  end

endmodule
