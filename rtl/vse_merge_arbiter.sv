// Round robin over the four candidate FIFO heads, one candidate per cycle into the global list.
module vse_merge_arbiter
  import vse_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [LANES-1:0]               head_valid,
  input  logic [LANES-1:0][SCORE_W-1:0]  head_score,
  input  logic [LANES-1:0][ID_W-1:0]     head_id,
  input  logic [LANES-1:0][SLOT_W-1:0]   head_slot,
  input  logic [LANES-1:0]               head_end,
  output logic [LANES-1:0]               pop,
  input  logic                           release_lanes,
  output logic                           insert_valid,
  output logic [SCORE_W-1:0]             insert_score,
  output logic [ID_W-1:0]                insert_id,
  output logic [SLOT_W-1:0]              list_slot,
  output logic                           ends_taken
);

  logic [LANES-1:0]   blocked;
  logic [LANES-1:0]   eligible;
  logic [LANES-1:0]   grant;
  logic [LANES-1:0]   last_grant;   // lane served most recently, one-hot
  logic               any_grant;
  logic [SCORE_W-1:0] pick_score;
  logic [ID_W-1:0]    pick_id;
  logic [SLOT_W-1:0]  pick_slot;
  logic               pick_end;

  // Lanes that come before a lane in the order that starts after the last one served.
  function automatic logic [LANES-1:0] lanes_ahead(input int last, input int lane);
    int distance;
    lanes_ahead = '0;
    distance    = (lane - last + LANES) % LANES;
    if (distance == 0) begin
      distance = LANES;
    end
    for (int offset = 1; offset < LANES; offset++) begin
      if (offset < distance) begin
        lanes_ahead[(last + offset) % LANES] = 1'b1;
      end
    end
  endfunction

  // A lane whose end marker was taken waits for the drain, so that candidates of the
  // next slot stay in its FIFO.
  assign eligible = head_valid & ~blocked;

  // ROUND ROBIN
  // With the last grant one-hot, each grant is a two-level function of the eligible lanes,
  // which keeps the path from the FIFO head flags to the pops short.
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      logic in_turn;
      in_turn = 1'b0;
      for (int last = 0; last < LANES; last++) begin
        in_turn = in_turn || (last_grant[last] && (eligible & lanes_ahead(last, n)) == '0);
      end
      grant[n] = eligible[n] && in_turn;
    end
  end

  assign any_grant = grant != '0;
  assign pop       = grant;

  // SELECT
  always_comb begin
    pick_score = '0;
    pick_id    = '0;
    pick_slot  = '0;
    pick_end   = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      pick_score = pick_score | (head_score[n] & {SCORE_W{grant[n]}});
      pick_id    = pick_id | (head_id[n] & {ID_W{grant[n]}});
      pick_slot  = pick_slot | (head_slot[n] & {SLOT_W{grant[n]}});
      pick_end   = pick_end | (head_end[n] & grant[n]);
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      blocked      <= '0;
      last_grant   <= LANES'(1);
      list_slot    <= '0;
    end else begin
      insert_valid <= any_grant && !pick_end;
      if (release_lanes) begin
        blocked <= '0;
      end else begin
        blocked <= blocked | (grant & head_end);
      end
      if (any_grant) begin
        last_grant <= grant;
        list_slot  <= pick_slot;
      end
    end
  end

  // INSERT DATA
  always_ff @(posedge clk) begin
    if (any_grant && !pick_end) begin
      insert_score <= pick_score;
      insert_id    <= pick_id;
    end
  end

  assign ends_taken = &blocked;

  // ASSERTIONS
  one_grant: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(grant));

  no_grant_after_end: assert property (@(posedge clk) disable iff (!rst_n)
    (grant & blocked) == '0);

endmodule
