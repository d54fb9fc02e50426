// Query store of 16 slots, its write buffer, and the hold register that gives each beat its query half.
module vse_query_store
  import vse_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_enable,
  input  logic              write,
  input  logic [5:0]        write_address,
  input  logic [255:0]      write_data,
  input  logic              start,
  input  logic [SLOT_W-1:0] slot,
  input  logic              beat_read,
  input  logic [2:0]        read_beat,
  output logic [127:0]      query_half
);

  logic         buffer_valid;
  logic [5:0]   buffer_address;
  logic [255:0] buffer_data;
  logic         buffer_clk;

  logic         start_read;
  logic         read_now;
  logic [1:0]   read_word;
  logic         read_returning;
  logic [255:0] read_data;
  logic [255:0] hold;
  logic         hold_clk;
  logic         upper_half;

  // WRITE BUFFER
  vse_clock_gate buffer_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_address <= write_address;
    buffer_data    <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_valid <= 1'b0;
    end else if (write) begin
      buffer_valid <= 1'b1;
    end else if (!read_now) begin
      buffer_valid <= 1'b0;
    end
  end

  // READ SCHEDULE
  // Word 0 is read at the start of a query, and the next word whenever an
  // odd beat is read, so reads are at least two cycles apart and a buffered
  // write waits at most one cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_read     <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      start_read     <= start;
      read_returning <= read_now;
    end
  end

  assign read_now  = start_read || (beat_read && read_beat[0]);
  assign read_word = start_read ? 2'd0 : read_beat[2:1] + 2'd1;

  vse_qstore_ram memory (
    .clk        (clk),
    .enable     (read_now || buffer_valid),
    .write      (!read_now),
    .address    (read_now ? {slot, read_word} : buffer_address),
    .write_data (buffer_data),
    .read_data  (read_data)
  );

  // HOLD REGISTER
  vse_clock_gate hold_gate (
    .clk         (clk),
    .enable      (read_returning),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= read_data;
  end

  always_ff @(posedge clk) begin
    upper_half <= read_beat[0];
  end

  assign query_half = upper_half ? hold[255:128] : hold[127:0];

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(write && buffer_valid && read_now));
    end
  end

endmodule
