// Sorted list of the best DEPTH (score, line ID) keys with one insert per cycle.
module vse_sorted_list #(
  parameter int DEPTH = vse_pkg::K
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         insert_valid,
  input  logic [23:0]                  insert_score,
  input  logic [31:0]                  insert_id,
  output logic                         insert_enters,
  input  logic                         pop,
  output logic [23:0]                  head_score,
  output logic [31:0]                  head_id,
  output logic [23:0]                  last_score,
  output logic [31:0]                  last_id,
  output logic                         full,
  output logic                         empty,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] entry_valid;
  logic [23:0]      entry_score [DEPTH];
  logic [31:0]      entry_id [DEPTH];

  logic [55:0]      insert_key;
  logic [DEPTH-1:0] ranks_above;

  // KEY COMPARE
  // A key is the score with its sign bit inverted followed by the inverted ID,
  // so a better entry has the larger unsigned key. The compare is written as a
  // balanced tree of 4-bit groups to keep the one-cycle insert shallow.
  function automatic logic key_at_least(input logic [55:0] left, input logic [55:0] right);
    logic [13:0] group_greater;
    logic [13:0] group_equal;
    logic [6:0]  pair_greater;
    logic [6:0]  pair_equal;
    logic [3:0]  quad_greater;
    logic [3:0]  quad_equal;
    logic [1:0]  half_greater;
    logic [1:0]  half_equal;
    logic        greater;
    logic        equal;
    for (int g = 0; g < 14; g++) begin
      group_greater[g] = left[4*g +: 4] > right[4*g +: 4];
      group_equal[g]   = left[4*g +: 4] == right[4*g +: 4];
    end
    for (int p = 0; p < 7; p++) begin
      pair_greater[p] = group_greater[2*p+1] || (group_equal[2*p+1] && group_greater[2*p]);
      pair_equal[p]   = group_equal[2*p+1] && group_equal[2*p];
    end
    for (int q = 0; q < 3; q++) begin
      quad_greater[q] = pair_greater[2*q+1] || (pair_equal[2*q+1] && pair_greater[2*q]);
      quad_equal[q]   = pair_equal[2*q+1] && pair_equal[2*q];
    end
    quad_greater[3] = pair_greater[6];
    quad_equal[3]   = pair_equal[6];
    for (int h = 0; h < 2; h++) begin
      half_greater[h] = quad_greater[2*h+1] || (quad_equal[2*h+1] && quad_greater[2*h]);
      half_equal[h]   = quad_equal[2*h+1] && quad_equal[2*h];
    end
    greater = half_greater[1] || (half_equal[1] && half_greater[0]);
    equal   = half_equal[1] && half_equal[0];
    return greater || equal;
  endfunction

  assign insert_key = {~insert_score[23], insert_score[22:0], ~insert_id};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ranks_above[i] = !entry_valid[i]
                    || key_at_least(insert_key, {~entry_score[i][23], entry_score[i][22:0], ~entry_id[i]});
    end
  end

  assign insert_enters = ranks_above[DEPTH-1];

  // ENTRIES
  always_ff @(posedge clk) begin
    if (pop) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        entry_score[i] <= entry_score[i+1];
        entry_id[i]    <= entry_id[i+1];
      end
    end else if (insert_valid) begin
      if (ranks_above[0]) begin
        entry_score[0] <= insert_score;
        entry_id[0]    <= insert_id;
      end
      for (int i = 1; i < DEPTH; i++) begin
        if (ranks_above[i-1]) begin
          entry_score[i] <= entry_score[i-1];
          entry_id[i]    <= entry_id[i-1];
        end else if (ranks_above[i]) begin
          entry_score[i] <= insert_score;
          entry_id[i]    <= insert_id;
        end
      end
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
      count       <= '0;
    end else if (pop) begin
      entry_valid <= {1'b0, entry_valid[DEPTH-1:1]};
      if (entry_valid[0]) begin
        count <= count - COUNT_W'(1);
      end
    end else if (insert_valid && insert_enters) begin
      entry_valid <= {entry_valid[DEPTH-2:0], 1'b1};
      if (!entry_valid[DEPTH-1]) begin
        count <= count + COUNT_W'(1);
      end
    end
  end

  // OUTPUTS
  assign head_score = entry_score[0];
  assign head_id    = entry_id[0];
  assign last_score = entry_score[DEPTH-1];
  assign last_id    = entry_id[DEPTH-1];
  assign full       = entry_valid[DEPTH-1];
  assign empty      = !entry_valid[0];

endmodule
