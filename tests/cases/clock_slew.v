module clock_slew_case (clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input d;
  output q;
  wire clk_root;
  wire clk_inverted;
  wire gated_clk;
  wire q0;
  wire q1;

  BUFx4_ASAP7_75t_R root (.A(clk), .Y(clk_root));
  INVx8_ASAP7_75t_R invert (.A(clk_root), .Y(clk_inverted));
  ICGx1_ASAP7_75t_R gate (.CLK(clk_root), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R flop0 (.CLK(gated_clk), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_R flop1 (.CLK(clk_inverted), .D(q0), .QN(q1));
  DFFHQNx1_ASAP7_75t_R flop2 (.CLK(clk_root), .D(q1), .QN(q));
  fakeram7_64x256 sram (.clk(clk_inverted));
endmodule
