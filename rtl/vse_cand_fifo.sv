// Candidate FIFO of one lane in the merge partition.
module vse_cand_fifo
  import vse_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               up,           // reset pipeline released
  input  logic               write_valid,
  input  logic [SCORE_W-1:0] write_score,
  input  logic [ID_W-1:0]    write_id,
  input  logic [SLOT_W-1:0]  write_slot,
  input  logic               write_end,
  output logic               ready,
  output logic               head_valid,
  output logic [SCORE_W-1:0] head_score,
  output logic [ID_W-1:0]    head_id,
  output logic [SLOT_W-1:0]  head_slot,
  output logic               head_end,
  input  logic               pop
);

  localparam int DEPTH   = CAND_FIFO_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int ENTRY_W = 1 + SLOT_W + ID_W + SCORE_W;

  // One transfer may be at the pin unseen and PORT_SKID more may follow the fall of ready,
  // so ready needs PORT_SKID + 2 free entries beyond the input register.
  localparam int READY_LIMIT = DEPTH - PORT_SKID - 2;

  logic [ENTRY_W-1:0]   entry [DEPTH];
  logic [DEPTH-1:0]     entry_clk;
  logic [ENTRY_W-1:0]   write_data;
  logic [DEPTH-1:0]     write_pointer;   // one-hot
  logic [DEPTH-1:0]     read_pointer;    // one-hot
  logic [ENTRY_W-1:0]   head;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W:0]     occupancy;   // entries after this cycle's write, before its pop

  assign write_data = {write_end, write_slot, write_id, write_score};

  // ENTRIES
  // Entries are held inverted, since the kit's flops have only an inverted output, so the
  // head multiplexer needs no inverter per bit.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    vse_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_pointer[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_W-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= ~write_data;
    end

    assign entry[i] = ~data;
  end

  // POINTERS
  // The pop comes from the arbiter late in the cycle, so it only selects between counts and
  // head flags prepared without it. The head flag is a register, which keeps the count
  // compare out of the arbiter's path.
  assign occupancy = (COUNT_W + 1)'(count) + (COUNT_W + 1)'(write_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer  <= DEPTH'(1);
      count         <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count      <= pop ? COUNT_W'(occupancy - 1'b1) : COUNT_W'(occupancy);
      head_valid <= pop ? occupancy > (COUNT_W + 1)'(1) : occupancy != '0;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= up && occupancy <= (COUNT_W + 1)'(READY_LIMIT);
    end
  end

  // HEAD
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {ENTRY_W{read_pointer[i]}});
    end
  end

  assign {head_end, head_slot, head_id, head_score} = head;

  // ASSERTIONS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid && !pop && count == COUNT_W'(DEPTH)));

  head_flag: assert property (@(posedge clk) disable iff (!rst_n)
    head_valid == (count != '0));

  no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && !head_valid));

endmodule
