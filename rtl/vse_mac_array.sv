// Sixteen signed int8 multipliers, each giving two nibble products whose sums are combined after the adder tree.
module vse_mac_array (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               beat_read,
  input  logic [2:0]         read_beat,
  input  logic [127:0]       vector_beat,
  input  logic [127:0]       query_half,
  output logic               product_valid,
  output logic               product_first,
  output logic               product_last,
  output logic signed [11:0] product_low [16],
  output logic signed [11:0] product_high [16]
);

  logic               data_valid;
  logic [2:0]         data_beat;

  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic signed [7:0]  vector_operand [16];
  logic signed [7:0]  query_operand [16];

  // READ DATA TIMING
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= beat_read;
    end
  end

  always_ff @(posedge clk) begin
    data_beat <= read_beat;
  end

  // OPERAND REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= data_beat == 3'd0;
    operand_last  <= data_beat == 3'd7;
    for (int i = 0; i < 16; i++) begin
      vector_operand[i] <= vector_beat[8*i +: 8];
      query_operand[i]  <= query_half[8*i +: 8];
    end
  end

  // NIBBLE PRODUCTS
  // The low nibble of the query byte is unsigned and the high nibble signed,
  // so the byte product is product_low + 16 * product_high.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= operand_first;
    product_last  <= operand_last;
    for (int i = 0; i < 16; i++) begin
      product_low[i]  <= 12'(vector_operand[i]) * $signed({1'b0, query_operand[i][3:0]});
      product_high[i] <= 12'(vector_operand[i]) * $signed(query_operand[i][7:4]);
    end
  end

endmodule
