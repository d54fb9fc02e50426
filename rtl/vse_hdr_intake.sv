// Header FIFO of the lane and decode of the header fields into the first pipeline stage.
module vse_hdr_intake
  import vse_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_enable,
  input  logic              in_valid,
  input  logic [121:0]      in_data,
  output logic              ready,
  input  logic              take,
  input  logic              stall,
  output logic              last_taken,
  output logic              header_valid,
  output logic [ID_W-1:0]   header_id,
  output logic [63:0]       header_attributes,
  output logic [23:0]       header_bound,
  output logic              header_no_line
);

  // Ready stays high while the FIFO keeps room for PORT_SKID transfers plus the
  // two already on their way through the pin registers.
  localparam int DEPTH      = 8;
  localparam int READY_MARK = DEPTH - PORT_SKID - 2;

  logic [121:0] entry [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic [121:0] head;
  logic         pop;

  assign head = entry[read_pointer];
  assign pop  = take && (count != 4'd0) && !stall;

  assign last_taken = pop && head[120];

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [121:0] header;

    vse_clock_gate entry_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == 3'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      header <= in_data;
    end

    assign entry[i] = header;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      ready         <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(in_valid) - 4'(pop);
      ready <= (5'(count) + 5'(in_valid)) <= 5'(READY_MARK);
    end
  end

  // FIELD DECODE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_valid <= 1'b0;
    end else if (!stall) begin
      header_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      header_id         <= head[31:0];
      header_attributes <= head[95:32];
      header_bound      <= head[119:96];
      header_no_line    <= head[121];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(in_valid && !pop && count == 4'(DEPTH)));
    end
  end

endmodule
