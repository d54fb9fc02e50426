// FIFO from a partition's throttled output to a registered top-level valid/ready output.
module vse_port_fifo
  import vse_pkg::*;
#(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             up,            // reset pipeline released
  input  logic             write_valid,   // from the input register at the partition pin
  input  logic [WIDTH-1:0] write_data,
  output logic             room,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // Room looks at the count of the next cycle, which may pass the limit by one when room
  // falls. One transfer may then be at the pin unseen and PORT_SKID more may follow, so
  // room needs PORT_SKID + 2 free entries.
  localparam int ROOM_LIMIT = DEPTH - PORT_SKID - 2;

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [DEPTH-1:0]     write_pointer;   // one-hot
  logic [DEPTH-1:0]     read_pointer;    // one-hot
  logic [WIDTH-1:0]     head;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_next;
  logic                 out_load;
  logic                 pop;
  logic                 out_clk;
  logic [WIDTH-1:0]     out_data_n;

  assign out_load  = !out_valid || out_ready;
  assign pop       = out_load && count != '0;
  assign count_next = count + COUNT_W'(write_valid) - COUNT_W'(pop);

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    vse_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_pointer[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry[i] = data;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer  <= DEPTH'(1);
      count         <= '0;
      room          <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count_next;
      room  <= up && count_next <= COUNT_W'(ROOM_LIMIT);
      if (out_load) begin
        out_valid <= count != '0;
      end
    end
  end

  // OUTPUT REGISTER
  // Held inverted, since the kit's flops have only an inverted output.
  vse_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {WIDTH{read_pointer[i]}});
    end
  end

  always_ff @(posedge out_clk) begin
    out_data_n <= ~head;
  end

  assign out_data = ~out_data_n;

  // ASSERTIONS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid && !pop && count == COUNT_W'(DEPTH)));

endmodule
