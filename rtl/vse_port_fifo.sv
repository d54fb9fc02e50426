// FIFO from a partition's throttled output to a registered top-level valid/ready output.
module vse_port_fifo
  import vse_pkg::*;
#(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             up,            // reset pipeline released
  input  logic             write_valid,   // from the input register at the partition pin
  input  logic [WIDTH-1:0] write_data,
  output logic             room,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  // One transfer may be at the pin unseen and PORT_SKID more may follow the fall of room,
  // so room needs PORT_SKID + 2 free entries beyond the input register.
  localparam int ROOM_LIMIT = DEPTH - PORT_SKID - 2;

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W:0]     occupancy;
  logic                 out_load;
  logic                 pop;

  assign out_load  = !out_valid || out_ready;
  assign pop       = out_load && count != '0;
  assign occupancy = (COUNT_W + 1)'(count) + (COUNT_W + 1)'(write_valid);

  // ENTRIES
  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry[write_pointer] <= write_data;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      room          <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(write_valid) - COUNT_W'(pop);
      room  <= up && occupancy <= (COUNT_W + 1)'(ROOM_LIMIT);
      if (out_load) begin
        out_valid <= count != '0;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= entry[read_pointer];
    end
  end

  // ASSERTIONS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid && !pop && count == COUNT_W'(DEPTH)));

endmodule
