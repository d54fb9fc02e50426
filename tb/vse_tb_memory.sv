`timescale 1ns/1ps

module vse_tb_memory #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [127:0] hdr_data,
  input  logic         vreq_valid,
  output logic         vreq_ready,
  input  logic [31:0]  vreq_addr,
  output logic         vbeat_valid,
  input  logic         vbeat_ready,
  output logic [127:0] vbeat_data
);
  import vse_tb_pkg::*;

  typedef struct packed {
    logic [31:0] id;
    logic [15:0] job;
    logic [63:0] due;
  } request_t;

  header_item_t offered;
  bit           offering;
  header_item_t accepted [$];
  request_t     requests [$];
  int           beat;

  initial begin
    hdr_valid = 1'b0;
    hdr_data = '0;
    vreq_ready = 1'b0;
    vbeat_valid = 1'b0;
    vbeat_data = '0;
    offered = '0;
    offering = 1'b0;
    beat = 0;
  end

  function automatic bit held(header_item_t item);
    return hdr_pause[LANE] || (int'(item.job) == hold_job[LANE] && item.header[120]);
  endfunction

  // HEADER TAKEN
  function automatic void header_taken(header_item_t item);
    int job;
    job = int'(item.job);
    item.cycle = 64'(cycle);
    accepted.push_back(item);
    if (header_count[LANE][job] == 0) begin
      first_header_cycle[LANE][job] = cycle;
    end
    last_header_cycle[LANE][job] = cycle;
    header_count[LANE][job]++;
  endfunction

  // HEADER SKIPPED
  // The lane checked the header before it issued the request that follows it, so its threshold
  // then was at most the K-th best score of the lines delivered so far.
  function automatic void header_skipped(header_item_t item);
    int job;
    logic signed [23:0] bound;
    job = int'(item.job);
    bound = item.header[119:96];
    if (item.info[32] && item.info[33]) begin
      skips_checked++;
      if (bound >= highest_threshold(job, cycle)) begin
        fail($sformatf("lane %0d query %0d: line %h passes with bound %0d, at or above any threshold so far (%0d over %0d lines), and was skipped",
                       LANE, job, item.header[31:0], bound, highest_threshold(job, cycle), delivered_cycle[job].size()));
      end
    end
    if (threshold_check && bound < established_threshold(job, longint'(item.cycle) - threshold_margin)) begin
      threshold_checked++;
    end
  endfunction

  // QUERY FINISHED
  // Once the records of a query are in, the lane has requested every line of it that it
  // will, so the headers left are skips.
  function automatic void job_finished(int job);
    while (accepted.size() > 0 && int'(accepted[0].job) == job) begin
      if (!accepted[0].info[34]) begin
        header_skipped(accepted[0]);
      end
      void'(accepted.pop_front());
    end
  endfunction

  // VECTOR REQUEST TAKEN
  // Requests follow the header order, so every header before the requested one was skipped.
  function automatic void request_taken(logic [31:0] id);
    header_item_t item;
    bit found;
    int job;
    logic signed [23:0] bound;
    logic signed [23:0] threshold;
    found = 1'b0;
    while (accepted.size() > 0 && !found) begin
      item = accepted.pop_front();
      found = !item.info[34] && item.header[31:0] == id;
      if (!found && !item.info[34]) begin
        header_skipped(item);
      end
    end
    if (!found) begin
      fail($sformatf("lane %0d: vector request for line %h, which is not a later header of the stream",
                     LANE, id));
      return;
    end
    job = int'(item.job);
    request_count[LANE][job]++;
    if (!item.info[32] && !item.info[33]) begin
      fail($sformatf("lane %0d query %0d: vector request for line %h, which fails the predicate",
                     LANE, job, id));
    end
    if (threshold_check) begin
      bound = item.header[119:96];
      threshold = established_threshold(job, longint'(item.cycle) - threshold_margin);
      if (bound < threshold) begin
        fail($sformatf("lane %0d query %0d: line %h with bound %0d requested, threshold %0d was established before its header",
                       LANE, job, id, bound, threshold));
      end
    end
    requests.push_back('{id: id, job: item.job, due: 64'(cycle + latency[LANE])});
  endfunction

  // LINE DELIVERED
  // A lane scores at most one line per 8 cycles once its beats are in, so the estimate of when
  // a score is known advances by 10 cycles a line at least, with room to spare.
  function automatic void line_delivered(request_t request);
    int job;
    longint estimate;
    job = int'(request.job);
    if (line_count[LANE][job] == 0) begin
      first_line_cycle[LANE][job] = cycle;
    end
    last_line_cycle[LANE][job] = cycle;
    line_count[LANE][job]++;
    estimate = score_estimate[LANE] + 10;
    if (estimate < cycle) begin
      estimate = cycle;
    end
    score_estimate[LANE] = estimate;
    scored_cycle[job].push_back(estimate);
    delivered_cycle[job].push_back(cycle);
    scored_value[job].push_back(line_score(job, request.id));
  endfunction

  function automatic logic [23:0] line_score(int job, logic [31:0] id);
    for (int i = 0; i < job_lane_count[job][LANE]; i++) begin
      if (header_word(job, LANE, i)[31:0] == id && !header_info(job, LANE, i)[34]) begin
        return header_info(job, LANE, i)[23:0];
      end
    end
    return SCORE_MIN;
  endfunction

  // CHANNELS
  always @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      vreq_ready <= 1'b0;
      vbeat_valid <= 1'b0;
      offering = 1'b0;
      accepted.delete();
      requests.delete();
      beat = 0;
      score_estimate[LANE] = 0;
    end else begin
      if (hdr_valid && hdr_ready) begin
        header_taken(offered);
        offering = 1'b0;
      end
      if (!offering && header_queue[LANE].size() > 0) begin
        offered = header_queue[LANE].pop_front();
        offering = 1'b1;
      end
      if (offering && !held(offered) && !stall(hdr_stall[LANE])) begin
        hdr_valid <= 1'b1;
        hdr_data <= offered.header;
      end else begin
        hdr_valid <= 1'b0;
        if (hdr_stall[LANE] > 0) begin
          hdr_data <= junk();
        end
      end

      if (vreq_valid && vreq_ready) begin
        request_taken(vreq_addr);
      end
      vreq_ready <= !vreq_hold[LANE] && !stall(vreq_stall[LANE]);

      if (vbeat_valid && vbeat_ready) begin
        beat++;
        if (beat == BEATS) begin
          line_delivered(requests.pop_front());
          beat = 0;
        end
      end
      if (requests.size() > 0 && longint'(requests[0].due) <= cycle + 1 && !stall(vbeat_stall[LANE])) begin
        vbeat_valid <= 1'b1;
        vbeat_data <= vector_beat(requests[0].id, beat);
      end else begin
        vbeat_valid <= 1'b0;
        if (vbeat_stall[LANE] > 0) begin
          vbeat_data <= junk();
        end
      end
    end
  end

endmodule
