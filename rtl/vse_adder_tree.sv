// Adder tree of the sixteen low and sixteen high nibble products of one beat, over two stages.
module vse_adder_tree (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               product_valid,
  input  logic               product_first,
  input  logic               product_last,
  input  logic signed [11:0] product_low [16],
  input  logic signed [11:0] product_high [16],
  output logic               sum_valid,
  output logic               sum_first,
  output logic               sum_last,
  output logic signed [15:0] sum_low,
  output logic signed [15:0] sum_high
);

  logic               group_valid;
  logic               group_first;
  logic               group_last;
  logic signed [13:0] group_low [4];
  logic signed [13:0] group_high [4];

  // GROUPS OF FOUR
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_first <= product_first;
    group_last  <= product_last;
    for (int g = 0; g < 4; g++) begin
      group_low[g]  <= 14'(product_low[4*g]) + 14'(product_low[4*g+1])
                     + 14'(product_low[4*g+2]) + 14'(product_low[4*g+3]);
      group_high[g] <= 14'(product_high[4*g]) + 14'(product_high[4*g+1])
                     + 14'(product_high[4*g+2]) + 14'(product_high[4*g+3]);
    end
  end

  // BEAT SUMS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= group_first;
    sum_last  <= group_last;
    sum_low   <= 16'(group_low[0]) + 16'(group_low[1]) + 16'(group_low[2]) + 16'(group_low[3]);
    sum_high  <= 16'(group_high[0]) + 16'(group_high[1]) + 16'(group_high[2]) + 16'(group_high[3]);
  end

endmodule
