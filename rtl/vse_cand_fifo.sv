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

  localparam int DEPTH     = CAND_FIFO_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);
  localparam int ENTRY_W   = 1 + SLOT_W + ID_W + SCORE_W;

  // One transfer may be at the pin unseen and PORT_SKID more may follow the fall of ready,
  // so ready needs PORT_SKID + 2 free entries beyond the input register.
  localparam int READY_LIMIT = DEPTH - PORT_SKID - 2;

  logic [ENTRY_W-1:0]   entry [DEPTH];
  logic [DEPTH-1:0]     entry_clk;
  logic [ENTRY_W-1:0]   write_data;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W:0]     occupancy;

  assign write_data = {write_end, write_slot, write_id, write_score};

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    vse_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_pointer == POINTER_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_W-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= write_data;
    end

    assign entry[i] = data;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(write_valid) - COUNT_W'(pop);
    end
  end

  // READY
  assign occupancy = (COUNT_W + 1)'(count) + (COUNT_W + 1)'(write_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= up && occupancy <= (COUNT_W + 1)'(READY_LIMIT);
    end
  end

  // HEAD
  assign head_valid = count != '0;
  assign {head_end, head_slot, head_id, head_score} = entry[read_pointer];

  // ASSERTIONS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid && !pop && count == COUNT_W'(DEPTH)));

  no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && !head_valid));

endmodule
