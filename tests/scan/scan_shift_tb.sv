`timescale 1ns/1ps

module scan_shift_tb;
  parameter int CHAINS = 1;
  parameter int CYCLES = 16;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;

  scan_shift_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // SHIFT
  // Each line printed is scan_out just before the rising edge that takes the next
  // scan_in bit, so line t holds what the chains gave after t edges.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $display("SCAN ERROR no +pattern file");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #10.0;
    for (int t = 0; t < CYCLES; t++) begin
      $display("SCAN %b", scan_out);
      scan_in = pattern[t];
      #5.0;
      clk = 1'b1;
      #5.0;
      clk = 1'b0;
    end
    $display("SCAN END");
    $finish;
  end

endmodule
