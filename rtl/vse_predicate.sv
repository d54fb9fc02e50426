// Predicate of the current query, four mask-and-match terms ORed, evaluated over two stages.
module vse_predicate
  import vse_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         write,
  input  logic [1:0]   write_part,
  input  logic [255:0] write_data,
  input  logic         advance,
  input  logic [63:0]  attributes,
  output logic         pass
);

  logic [255:0] low_terms;
  logic [255:0] high_terms;
  logic [63:0]  mask [PRED_TERMS];
  logic [63:0]  match [PRED_TERMS];
  logic [PRED_TERMS-1:0] term_enable;

  logic       low_terms_clk;
  logic       high_terms_clk;

  logic [7:0] chunk_equal [PRED_TERMS];
  logic [PRED_TERMS-1:0] term_hit;

  // TERM REGISTERS
  vse_clock_gate low_terms_gate (
    .clk         (clk),
    .enable      (write && write_part == 2'd0),
    .test_enable (test_enable),
    .gated_clk   (low_terms_clk)
  );

  vse_clock_gate high_terms_gate (
    .clk         (clk),
    .enable      (write && write_part == 2'd1),
    .test_enable (test_enable),
    .gated_clk   (high_terms_clk)
  );

  always_ff @(posedge low_terms_clk) begin
    low_terms <= write_data;
  end

  always_ff @(posedge high_terms_clk) begin
    high_terms <= write_data;
  end

  assign mask[0]  = low_terms[63:0];
  assign match[0] = low_terms[127:64];
  assign mask[1]  = low_terms[191:128];
  assign match[1] = low_terms[255:192];
  assign mask[2]  = high_terms[63:0];
  assign match[2] = high_terms[127:64];
  assign mask[3]  = high_terms[191:128];
  assign match[3] = high_terms[255:192];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      term_enable <= '0;
    end else if (write && write_part == 2'd2) begin
      term_enable <= write_data[PRED_TERMS-1:0];
    end
  end

  // CHUNK COMPARE
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int t = 0; t < PRED_TERMS; t++) begin
        for (int c = 0; c < 8; c++) begin
          chunk_equal[t][c] <= (attributes[8*c +: 8] & mask[t][8*c +: 8]) == match[t][8*c +: 8];
        end
      end
    end
  end

  // TERM COMBINE
  always_comb begin
    for (int t = 0; t < PRED_TERMS; t++) begin
      term_hit[t] = &chunk_equal[t];
    end
  end

  assign pass = (term_enable == '0) || |(term_hit & term_enable);

endmodule
