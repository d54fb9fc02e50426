// Vector beat FIFO of 128 beats in two register file macros, with the read-side beat count.
module vse_beat_fifo
  import vse_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         write,
  input  logic [127:0] write_data,
  input  logic         read_allowed,
  output logic         read,
  output logic [2:0]   read_beat,
  output logic [127:0] read_data
);

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;

  assign read = read_allowed && (write_pointer != read_pointer);

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_beat     <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
        read_beat    <= read_beat + 3'd1;
      end
    end
  end

  // MEMORY
  vse_vfifo_ram low_half (
    .clk           (clk),
    .write         (write),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data[63:0]),
    .read          (read),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_data[63:0])
  );

  vse_vfifo_ram high_half (
    .clk           (clk),
    .write         (write),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data[127:64]),
    .read          (read),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_data[127:64])
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(write && (write_pointer - read_pointer) == 8'd128));
    end
  end

endmodule
