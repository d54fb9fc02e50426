// Queue of survivor line IDs, each held from its header until its score is taken.
module vse_id_queue
  import vse_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic            test_enable,
  input  logic            push,
  input  logic [ID_W-1:0] push_id,
  output logic            full,
  output logic            empty,
  output logic            request_pending,
  output logic [ID_W-1:0] request_id,
  input  logic            request_taken,
  output logic [ID_W-1:0] score_id,
  input  logic            score_taken
);

  localparam int POINTER_W = $clog2(IDQ_DEPTH);

  logic [ID_W-1:0]      entry [IDQ_DEPTH];
  logic [IDQ_DEPTH-1:0] entry_clk;
  logic [POINTER_W:0]   write_pointer;
  logic [POINTER_W:0]   request_pointer;
  logic [POINTER_W:0]   score_pointer;
  logic [POINTER_W:0]   count;

  // ENTRIES
  for (genvar i = 0; i < IDQ_DEPTH; i++) begin : g_entry
    logic [ID_W-1:0] line_id;

    vse_clock_gate entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer[POINTER_W-1:0] == POINTER_W'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      line_id <= push_id;
    end

    assign entry[i] = line_id;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer   <= '0;
      request_pointer <= '0;
      score_pointer   <= '0;
      count           <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (request_taken) begin
        request_pointer <= request_pointer + 1'b1;
      end
      if (score_taken) begin
        score_pointer <= score_pointer + 1'b1;
      end
      count <= count + (POINTER_W+1)'(push) - (POINTER_W+1)'(score_taken);
    end
  end

  // An entry whose score is taken can be written again in the same cycle.
  assign full            = count[POINTER_W] && !score_taken;
  assign empty           = count == '0;
  assign request_pending = request_pointer != write_pointer;
  assign request_id      = entry[request_pointer[POINTER_W-1:0]];

  // SCORE SIDE
  always_ff @(posedge clk) begin
    score_id <= entry[score_pointer[POINTER_W-1:0]];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(push && full));
      assert (!(score_taken && empty));
    end
  end

endmodule
