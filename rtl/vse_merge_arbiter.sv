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

  localparam int LANE_W = $clog2(LANES);

  logic [LANES-1:0]   blocked;
  logic [LANES-1:0]   eligible;
  logic [LANES-1:0]   grant;
  logic [LANE_W-1:0]  grant_lane;
  logic [LANE_W-1:0]  last_lane;
  logic               any_grant;
  logic [SCORE_W-1:0] pick_score;
  logic [ID_W-1:0]    pick_id;
  logic [SLOT_W-1:0]  pick_slot;
  logic               pick_end;

  // A lane whose end marker was taken waits for the drain, so that candidates of the
  // next slot stay in its FIFO.
  assign eligible = head_valid & ~blocked;

  // ROUND ROBIN
  always_comb begin
    grant      = '0;
    grant_lane = last_lane;
    any_grant  = 1'b0;
    for (int offset = 1; offset <= LANES; offset++) begin
      logic [LANE_W-1:0] lane;
      lane = last_lane + LANE_W'(offset);
      if (!any_grant && eligible[lane]) begin
        grant[lane] = 1'b1;
        grant_lane  = lane;
        any_grant   = 1'b1;
      end
    end
  end

  assign pop = grant;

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
      last_lane    <= '0;
      list_slot    <= '0;
    end else begin
      insert_valid <= any_grant && !pick_end;
      if (release_lanes) begin
        blocked <= '0;
      end else begin
        blocked <= blocked | (grant & head_end);
      end
      if (any_grant) begin
        last_lane <= grant_lane;
        list_slot <= pick_slot;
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

endmodule
