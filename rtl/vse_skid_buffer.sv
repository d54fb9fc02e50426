// Two-entry input buffer with a registered ready for a top-level valid/ready channel.
module vse_skid_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             up,          // reset pipeline released
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic             accept;
  logic [2:0]       room_check;

  assign accept = in_valid && in_ready;

  // ENTRIES
  always_ff @(posedge clk) begin
    if (accept && !write_pointer) begin
      entry0 <= in_data;
    end
    if (accept && write_pointer) begin
      entry1 <= in_data;
    end
  end

  // Ready for the next cycle assumes a transfer in this one, so it never looks at the pin.
  assign room_check = 3'(count) + 3'(in_ready) - 3'(out_pop);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
      in_ready      <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (out_pop) begin
        read_pointer <= !read_pointer;
      end
      count    <= count + 2'(accept) - 2'(out_pop);
      in_ready <= up && room_check <= 3'd1;
    end
  end

  assign out_valid = count != '0;
  assign out_data  = read_pointer ? entry1 : entry0;

  // ASSERTIONS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && !out_pop && count == 2'd2));

endmodule
