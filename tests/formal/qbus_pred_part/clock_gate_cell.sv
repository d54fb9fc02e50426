// Behavioural model of the kit's integrated clock gate cell, for the formal checks.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;  // open while CLK is low

  always_latch begin
    if (!CLK) begin
      enable_held <= ENA || SE;
    end
  end

  assign GCLK = CLK && enable_held;

endmodule
