`timescale 1ns/1ps

module vse_tb;
  import vse_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // MEMORY CHANNELS
  logic         hdr_valid   [LANES];
  logic         hdr_ready   [LANES];
  logic [127:0] hdr_data    [LANES];
  logic         vreq_valid  [LANES];
  logic         vreq_ready  [LANES];
  logic [31:0]  vreq_addr   [LANES];
  logic         vbeat_valid [LANES];
  logic         vbeat_ready [LANES];
  logic [127:0] vbeat_data  [LANES];

  // HOST AND REGISTER PORT
  logic         host_qry_valid;
  logic         host_qry_ready;
  logic [127:0] host_qry_data;
  logic         host_qry_first;
  logic         host_res_valid;
  logic         host_res_ready;
  logic [63:0]  host_res_data;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  vse dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .mem_l0_hdr_valid    (hdr_valid[0]),
    .mem_l0_hdr_ready    (hdr_ready[0]),
    .mem_l0_hdr_data     (hdr_data[0]),
    .mem_l0_vreq_valid   (vreq_valid[0]),
    .mem_l0_vreq_ready   (vreq_ready[0]),
    .mem_l0_vreq_addr    (vreq_addr[0]),
    .mem_l0_vbeat_valid  (vbeat_valid[0]),
    .mem_l0_vbeat_ready  (vbeat_ready[0]),
    .mem_l0_vbeat_data   (vbeat_data[0]),
    .mem_l1_hdr_valid    (hdr_valid[1]),
    .mem_l1_hdr_ready    (hdr_ready[1]),
    .mem_l1_hdr_data     (hdr_data[1]),
    .mem_l1_vreq_valid   (vreq_valid[1]),
    .mem_l1_vreq_ready   (vreq_ready[1]),
    .mem_l1_vreq_addr    (vreq_addr[1]),
    .mem_l1_vbeat_valid  (vbeat_valid[1]),
    .mem_l1_vbeat_ready  (vbeat_ready[1]),
    .mem_l1_vbeat_data   (vbeat_data[1]),
    .mem_l2_hdr_valid    (hdr_valid[2]),
    .mem_l2_hdr_ready    (hdr_ready[2]),
    .mem_l2_hdr_data     (hdr_data[2]),
    .mem_l2_vreq_valid   (vreq_valid[2]),
    .mem_l2_vreq_ready   (vreq_ready[2]),
    .mem_l2_vreq_addr    (vreq_addr[2]),
    .mem_l2_vbeat_valid  (vbeat_valid[2]),
    .mem_l2_vbeat_ready  (vbeat_ready[2]),
    .mem_l2_vbeat_data   (vbeat_data[2]),
    .mem_l3_hdr_valid    (hdr_valid[3]),
    .mem_l3_hdr_ready    (hdr_ready[3]),
    .mem_l3_hdr_data     (hdr_data[3]),
    .mem_l3_vreq_valid   (vreq_valid[3]),
    .mem_l3_vreq_ready   (vreq_ready[3]),
    .mem_l3_vreq_addr    (vreq_addr[3]),
    .mem_l3_vbeat_valid  (vbeat_valid[3]),
    .mem_l3_vbeat_ready  (vbeat_ready[3]),
    .mem_l3_vbeat_data   (vbeat_data[3]),
    .host_qry_valid      (host_qry_valid),
    .host_qry_ready      (host_qry_ready),
    .host_qry_data       (host_qry_data),
    .host_qry_first      (host_qry_first),
    .host_res_valid      (host_res_valid),
    .host_res_ready      (host_res_ready),
    .host_res_data       (host_res_data),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    vse_tb_memory #(.LANE(n)) u_memory (
      .clk         (clk),
      .rst_n       (rst_n),
      .hdr_valid   (hdr_valid[n]),
      .hdr_ready   (hdr_ready[n]),
      .hdr_data    (hdr_data[n]),
      .vreq_valid  (vreq_valid[n]),
      .vreq_ready  (vreq_ready[n]),
      .vreq_addr   (vreq_addr[n]),
      .vbeat_valid (vbeat_valid[n]),
      .vbeat_ready (vbeat_ready[n]),
      .vbeat_data  (vbeat_data[n])
    );
  end

  initial begin
    period_ns = 0.937;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // A test can delay reg_clk against clk by reg_clk_slip picoseconds. The slip is taken at
  // most 50 ps a half period, so that every reg_clk period stays within 0.5% of 20 ns.
  longint reg_clk_slip;

  initial begin
    longint step;
    reg_clk = 1'b0;
    reg_clk_slip = 0;
    forever begin
      step = reg_clk_slip < 50 ? reg_clk_slip : 50;
      reg_clk_slip -= step;
      #(10.0 + real'(step) / 1000.0);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // clk edge times
  longint clk_edge_ps;
  longint clk_period_ps;

  // The time is copied before the cast, because the simulator truncates a cast of $realtime
  // to whole nanoseconds.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge clk) begin
    clk_period_ps = now_ps() - clk_edge_ps;
    clk_edge_ps = now_ps();
  end

  // HOST QUERY LOADER
  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic [15:0]  job;
    logic         loads;     // the query is loaded once this beat is taken
  } query_beat_t;

  query_beat_t query_queue [$];
  query_beat_t query_offered;
  bit          query_offering;
  int          qry_stall;
  int          beats_taken;
  longint      query_start_cycle [MAX_JOBS];
  int          result_jobs [$];
  int          loaded_count;

  always @(posedge clk) begin
    if (host_qry_valid && host_qry_ready) begin
      beats_taken++;
      if (query_offered.first) begin
        query_start_cycle[int'(query_offered.job)] = cycle;
      end
      if (query_offered.loads) begin
        result_jobs.push_back(int'(query_offered.job));
        loaded_count++;
      end
      query_offering = 1'b0;
    end
    if (!query_offering && query_queue.size() > 0) begin
      query_offered = query_queue.pop_front();
      query_offering = 1'b1;
    end
    if (query_offering && !stall(qry_stall)) begin
      host_qry_valid <= 1'b1;
      host_qry_data <= query_offered.data;
      host_qry_first <= query_offered.first;
    end else begin
      host_qry_valid <= 1'b0;
      if (qry_stall > 0) begin
        host_qry_data <= junk();
        host_qry_first <= 1'($urandom);
      end
    end
  end

  // LAST QUERY BEAT
  // Beats taken since the last beat 0, and the cycles that beat 8 waited at the port
  int beats_of_query;
  int last_beat_wait;
  int last_beat_wait_max;

  always @(posedge clk) begin
    if (!rst_n) begin
      beats_of_query = 0;
      last_beat_wait = 0;
    end else begin
      if (host_qry_valid && !host_qry_first && beats_of_query == 8) begin
        if (host_qry_ready) begin
          if (last_beat_wait > last_beat_wait_max) begin
            last_beat_wait_max = last_beat_wait;
          end
          last_beat_wait = 0;
        end else begin
          last_beat_wait++;
        end
      end
      if (host_qry_valid && host_qry_ready) begin
        beats_of_query = host_qry_first ? 1 : beats_of_query + 1;
      end
    end
  end

  // RESULT SINK
  bit          res_hold;
  int          res_stall;
  bit          res_always_ready;
  int          result_index;
  int          done_count;
  int          records_taken;
  longint      previous_record_cycle;
  longint      first_record_cycle [MAX_JOBS];
  longint      last_record_cycle [MAX_JOBS];
  logic [63:0] previous_record;
  bit          null_seen;
  bit          all_pass;
  bit          all_pass_alternative;
  int          real_records;

  function automatic bit ranks_before(logic [63:0] first, logic [63:0] second);
    logic signed [23:0] first_score;
    logic signed [23:0] second_score;
    first_score = first[23:0];
    second_score = second[23:0];
    return first_score > second_score || (first_score == second_score && first[55:24] < second[55:24]);
  endfunction

  // Checks a record of a query whose entry was rewritten while it was in use: the records must
  // be ranked lines of the query that all pass the old words or all pass the new ones.
  function automatic void weak_record(int job, int index, logic [63:0] record);
    bit found;
    logic [63:0] info;
    int passing;
    int passing_alternative;
    if (record[62:56] != job_tag(job) || record[63] != (index == k - 1)) begin
      fail($sformatf("query %0d record %0d: %h has a wrong tag or last bit", job, index, record));
    end
    if (index == 0) begin
      null_seen = 1'b0;
      all_pass = 1'b1;
      all_pass_alternative = 1'b1;
      real_records = 0;
    end
    if (record[23:0] == SCORE_MIN && record[55:24] == NULL_ID) begin
      null_seen = 1'b1;
    end else begin
      found = 1'b0;
      info = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < job_lane_count[job][lane]; i++) begin
          if (!header_info(job, lane, i)[34] && header_word(job, lane, i)[31:0] == record[55:24]) begin
            found = 1'b1;
            info = header_info(job, lane, i);
          end
        end
      end
      if (!found || null_seen || info[23:0] != record[23:0]) begin
        fail($sformatf("query %0d record %0d: %h is not a line of the query with its score, or follows a null record",
                       job, index, record));
      end
      if (index > 0 && !ranks_before(previous_record, record)) begin
        fail($sformatf("query %0d record %0d: %h does not rank below %h", job, index, record, previous_record));
      end
      all_pass &= info[32];
      all_pass_alternative &= info[33];
      real_records++;
    end
    previous_record = record;
    if (index == k - 1) begin
      passing = 0;
      passing_alternative = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < job_lane_count[job][lane]; i++) begin
          info = header_info(job, lane, i);
          passing += int'(info[32] && !info[34]);
          passing_alternative += int'(info[33] && !info[34]);
        end
      end
      if (all_pass && real_records == (passing < k ? passing : k)) begin
        $display("query %0d: records are lines that pass the old words", job);
      end else if (all_pass_alternative && real_records == (passing_alternative < k ? passing_alternative : k)) begin
        $display("query %0d: records are lines that pass the new words", job);
      end else begin
        fail($sformatf("query %0d: %0d records are not the lines of one predicate (%0d and %0d pass)",
                       job, real_records, passing, passing_alternative));
      end
    end
  endfunction

  // Checks a record of a query whose entry was rewritten while the query waited in the host
  // fabric: the records must be exactly those of the new words or exactly those of the old ones.
  bit either_new;
  bit either_old;

  function automatic void either_record(int job, int index, logic [63:0] record);
    if (index == 0) begin
      either_new = 1'b1;
      either_old = 1'b1;
    end
    if ((either_new || either_old) && record !== expected_record(job, index)
        && record !== alternative_record(job, index)) begin
      fail($sformatf("query %0d record %0d: expected %h (new words) or %h (old words), seen %h", job, index,
                     expected_record(job, index), alternative_record(job, index), record));
    end
    either_new &= record === expected_record(job, index);
    either_old &= record === alternative_record(job, index);
    if (index == k - 1 && (either_new || either_old)) begin
      $display("query %0d: records are those of the %s words", job, either_new ? "new" : "old");
    end
  endfunction

  function automatic void record_taken(logic [63:0] record);
    int job;
    records_taken++;
    if (result_jobs.size() == 0) begin
      fail($sformatf("result record %h while no query is loaded", record));
      return;
    end
    job = result_jobs[0];
    if (result_index == 0) begin
      first_record_cycle[job] = cycle;
    end else if (res_always_ready && cycle != previous_record_cycle + 1) begin
      fail($sformatf("query %0d record %0d: %0d cycles after the one before, with the host always ready",
                     job, result_index, cycle - previous_record_cycle));
    end
    previous_record_cycle = cycle;
    if (job_weak(job)) begin
      weak_record(job, result_index, record);
    end else if (job_either(job)) begin
      either_record(job, result_index, record);
    end else if (record !== expected_record(job, result_index)) begin
      fail($sformatf("query %0d record %0d: expected %h, seen %h", job, result_index,
                     expected_record(job, result_index), record));
    end
    result_index++;
    if (result_index == k) begin
      g_lane[0].u_memory.job_finished(job);
      g_lane[1].u_memory.job_finished(job);
      g_lane[2].u_memory.job_finished(job);
      g_lane[3].u_memory.job_finished(job);
      last_record_cycle[job] = cycle;
      void'(result_jobs.pop_front());
      result_index = 0;
      done_count++;
    end
  endfunction

  // The sink stays off until the power-on reset has acted on every output
  bit sink_on;

  always @(posedge clk) begin
    if (host_res_valid && host_res_ready) begin
      record_taken(host_res_data);
    end
    host_res_ready <= sink_on && !res_hold && !stall(res_stall);
  end

  // CORE PORT RULES
  // Edge 1 is the first clk edge that samples rst_n at its new level. Outputs are low from
  // edge 5 after the fall, so from the sample at edge 6, and the first normal update is at
  // edge 7 after the rise, so a ready may be seen high from edge 8.
  localparam int CORE_ENTRY_EDGE = 5;
  localparam int CORE_EXIT_EDGE  = 7;

  int     core_low_edges;
  int     core_high_edges;
  bit     core_was_low;
  bit     checks_on;
  bit     core_in_reset;
  bit     normal_previous;
  bit     res_pending;
  logic [63:0] res_pending_data;
  bit     vreq_pending [LANES];
  logic [31:0] vreq_pending_addr [LANES];
  bit     first_armed [LANES + 1];
  int     first_taken [LANES + 1];

  always @(posedge clk) begin
    bit forbidden;
    bit normal;
    bit ready_now;
    bit valid_now;
    if (!rst_n) begin
      if (!core_was_low) begin
        core_low_edges = 0;
      end
      core_low_edges++;
      core_high_edges = 0;
      core_was_low = 1'b1;
    end else begin
      core_was_low = 1'b0;
      core_high_edges++;
    end
    forbidden = (!rst_n && core_low_edges > CORE_ENTRY_EDGE)
                || (rst_n && checks_on && core_high_edges <= CORE_EXIT_EDGE);
    if (forbidden) begin
      checks_on = 1'b1;
    end
    core_in_reset = (!rst_n && core_low_edges >= CORE_ENTRY_EDGE)
                    || (rst_n && checks_on && core_high_edges < CORE_EXIT_EDGE);
    normal = rst_n && checks_on && core_high_edges > CORE_EXIT_EDGE;

    // ready and valid low in reset
    if (forbidden) begin
      for (int n = 0; n < LANES; n++) begin
        if (hdr_ready[n] || vbeat_ready[n] || vreq_valid[n]) begin
          fail($sformatf("lane %0d: hdr_ready %0b, vbeat_ready %0b, vreq_valid %0b while the core is in reset",
                         n, hdr_ready[n], vbeat_ready[n], vreq_valid[n]));
        end
      end
      if (host_qry_ready || host_res_valid) begin
        fail($sformatf("host_qry_ready %0b, host_res_valid %0b while the core is in reset",
                       host_qry_ready, host_res_valid));
      end
    end
    if (normal) begin
      for (int n = 0; n < LANES; n++) begin
        if (!vbeat_ready[n]) begin
          fail($sformatf("lane %0d: vbeat_ready low out of reset", n));
        end
      end
    end

    // valid held with its data until the transfer
    if (normal && normal_previous) begin
      if (res_pending && (!host_res_valid || host_res_data != res_pending_data)) begin
        fail($sformatf("host_res dropped or changed before its transfer: %h then %0b %h",
                       res_pending_data, host_res_valid, host_res_data));
      end
      for (int n = 0; n < LANES; n++) begin
        if (vreq_pending[n] && (!vreq_valid[n] || vreq_addr[n] != vreq_pending_addr[n])) begin
          fail($sformatf("lane %0d: vector request %h dropped or changed before its transfer", n,
                         vreq_pending_addr[n]));
        end
      end
    end
    res_pending = host_res_valid && !host_res_ready;
    res_pending_data = host_res_data;
    for (int n = 0; n < LANES; n++) begin
      vreq_pending[n] = vreq_valid[n] && !vreq_ready[n];
      vreq_pending_addr[n] = vreq_addr[n];
    end
    normal_previous = normal;

    // first cycle after a reset: ports 0 to 3 are the header channels, 4 the query channel
    for (int port = 0; port <= LANES; port++) begin
      if (rst_n && checks_on && core_high_edges == 1) begin
        first_armed[port] = 1'b1;
      end
      ready_now = port < LANES ? hdr_ready[port] : host_qry_ready;
      valid_now = port < LANES ? hdr_valid[port] : host_qry_valid;
      if (first_armed[port] && rst_n && ready_now) begin
        first_armed[port] = 1'b0;
        if (valid_now) begin
          first_taken[port]++;
        end
      end
      if (first_armed[port] && rst_n && core_high_edges == CORE_EXIT_EDGE + 2) begin
        first_armed[port] = 1'b0;
        fail($sformatf("port %0d: ready still low %0d edges after the core reset was released", port,
                       CORE_EXIT_EDGE + 2));
      end
    end
  end

  // REGISTER PORT RULES
  // reg_ack is low from edge 3 after reg_rst_n falls, and requests are sampled again from edge 5
  // after it rises. With both domains out of reset, reg_ack follows reg_req within 6 cycles.
  localparam int REG_ENTRY_EDGE = 3;
  localparam int REG_EXIT_EDGE  = 5;
  localparam int REG_ACK_CYCLES = 6;

  int     reg_low_edges;
  int     reg_high_edges;
  bit     reg_was_low;
  bit     reg_checks_on;
  bit     reg_normal_previous;
  bit     req_previous;
  bit     ack_previous;
  bit     we_previous;
  logic [31:0] rdata_previous;
  int     ack_wait;
  int     release_wait;

  always @(posedge reg_clk) begin
    bit forbidden;
    bit normal;
    if (!reg_rst_n) begin
      if (!reg_was_low) begin
        reg_low_edges = 0;
      end
      reg_low_edges++;
      reg_high_edges = 0;
      reg_was_low = 1'b1;
    end else begin
      reg_was_low = 1'b0;
      reg_high_edges++;
    end
    forbidden = (!reg_rst_n && reg_low_edges > REG_ENTRY_EDGE)
                || (reg_rst_n && reg_checks_on && reg_high_edges <= REG_EXIT_EDGE);
    if (forbidden) begin
      reg_checks_on = 1'b1;
    end
    if (forbidden && reg_ack) begin
      fail("reg_ack high while the register port is in reset");
    end
    normal = reg_rst_n && reg_checks_on && reg_high_edges > REG_EXIT_EDGE;
    if (normal && reg_normal_previous) begin
      if (reg_ack && !ack_previous && !req_previous) begin
        fail("reg_ack rose without a request");
      end
      if (reg_ack && !ack_previous && core_in_reset) begin
        fail("reg_ack rose while the core is in reset");
      end
      if (!reg_ack && ack_previous && req_previous) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (reg_ack && ack_previous && !we_previous && reg_rdata != rdata_previous) begin
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_previous, reg_rdata));
      end
      ack_wait = (reg_req && !reg_ack && !core_in_reset) ? ack_wait + 1 : 0;
      release_wait = (!reg_req && reg_ack && !core_in_reset) ? release_wait + 1 : 0;
      if (ack_wait > REG_ACK_CYCLES + 1 || release_wait > REG_ACK_CYCLES + 1) begin
        fail($sformatf("reg_ack took more than %0d reg_clk cycles to follow reg_req", REG_ACK_CYCLES));
        ack_wait = 0;
        release_wait = 0;
      end
    end else begin
      ack_wait = 0;
      release_wait = 0;
    end
    reg_normal_previous = normal;
    req_previous = reg_req;
    ack_previous = reg_ack;
    we_previous = reg_we;
    rdata_previous = reg_rdata;
  end

  // WATCHDOG
  longint watchdog_cycles;

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      fail("watchdog: the run did not finish in time");
      end_run();
    end
  end

  task automatic end_run();
    $display("%0d queries loaded, %0d returned, %0d records, %0d skipped lines checked, %0d cycles",
             loaded_count, done_count, records_taken, skips_checked, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_done(int count, int limit);
    int waited;
    waited = 0;
    while (done_count < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (done_count < count) begin
      fail($sformatf("%0d of %0d queries returned their results within %0d cycles", done_count, count, limit));
      end_run();
    end
  endtask

  task automatic wait_loaded(int count, int limit);
    int waited;
    waited = 0;
    while (loaded_count < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (loaded_count < count) begin
      fail($sformatf("%0d of %0d queries loaded within %0d cycles", loaded_count, count, limit));
      end_run();
    end
  endtask

  task automatic wait_records(int count, int limit);
    int waited;
    waited = 0;
    while (records_taken < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (records_taken < count) begin
      fail($sformatf("%0d of %0d records within %0d cycles", records_taken, count, limit));
      end_run();
    end
  endtask

  // QUERIES AND SHARDS
  task automatic push_headers(int job);
    header_item_t item;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < job_lane_count[job][lane]; i++) begin
        item.header = header_word(job, lane, i);
        item.info = header_info(job, lane, i);
        item.job = 16'(job);
        item.cycle = '0;
        header_queue[lane].push_back(item);
      end
    end
  endtask

  task automatic push_beats(int job, int first_beat, int count, bit loads);
    query_beat_t beat;
    for (int b = first_beat; b < first_beat + count; b++) begin
      beat.data = query_beat(job, b);
      beat.first = b == 0;
      beat.job = 16'(job);
      beat.loads = loads && b == 8;
      query_queue.push_back(beat);
    end
  endtask

  task automatic send_query(int job);
    push_beats(job, 0, 9, 1'b1);
    push_headers(job);
  endtask

  // One beat at a time, 1 to 3 idle cycles after each of beats 0 to 6 and the pause after beat 7
  task automatic send_gapped(int job, int pause);
    int taken;
    int waited;
    push_headers(job);
    for (int b = 0; b < 9; b++) begin
      taken = beats_taken;
      push_beats(job, b, 1, b == 8);
      waited = 0;
      while (beats_taken == taken && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (beats_taken == taken) begin
        fail($sformatf("query %0d: beat %0d not taken within %0d cycles", job, b, waited));
        end_run();
      end
      wait_cycles(b < 7 ? 1 + b % 3 : b == 7 ? pause : 0);
    end
  endtask

  // RESETS
  logic [31:0] table_image [4][17];   // predicate table as written

  function automatic void clear_table_image();
    for (int e = 0; e < 4; e++) begin
      for (int i = 0; i < 17; i++) begin
        table_image[e][i] = '0;
      end
    end
  endfunction

  task automatic flush_channels();
    for (int lane = 0; lane < LANES; lane++) begin
      header_queue[lane].delete();
    end
    query_queue.delete();
    query_offering = 1'b0;
  endtask

  // The host fabric and the memory controller reset their channels with rst_n, as the
  // specification requires. Records taken before edge 5 still belong to the old stream.
  task automatic assert_core_reset();
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    flush_channels();
    repeat (6) @(posedge clk);
    result_jobs.delete();
    result_index = 0;
    clear_table_image();
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    while (!(rst_n && core_high_edges > CORE_EXIT_EDGE)) begin
      @(posedge clk);
    end
  endtask

  // REGISTER PORT
  // Four-phase access. Returns without completing when the register port is reset meanwhile.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 1'b0;
    read_data = '0;
    @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    while (!completed && reg_rst_n && waited < 200) begin
      @(posedge reg_clk);
      if (reg_ack && reg_rst_n) begin
        read_data = reg_rdata;
        completed = 1'b1;
      end
      waited++;
    end
    reg_req <= 1'b0;
    if (!completed) begin
      if (reg_rst_n) begin
        fail($sformatf("no reg_ack for the access to %h", address));
      end
      return;
    end
    waited = 0;
    while (reg_ack && reg_rst_n && waited < 200) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    reg_access(1'b1, address, data, ignored, completed);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, '0, data, completed);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] value);
    logic [31:0] data;
    bit completed;
    reg_access(1'b0, address, '0, data, completed);
    if (completed && data != value) begin
      fail($sformatf("register %h: expected %h, read %h", address, value, data));
    end
  endtask

  // READ ACROSS A SHORT CORE RESET
  // The host raises a table read after reg_clk edge r0, and r5 raises reg_ack on the core's
  // first acknowledge. A core reset of 4 edges is released 9 clk edges before r5. A read
  // carried out again would reload the read data at edge 10 after the release, which is
  // placed offset_ps before r5. The reg_clk phase is set 17 cycles ahead, so that the slip
  // is done before the request.
  localparam longint REG_PERIOD_PS = 20000;

  task automatic read_across_reset(input logic [15:0] address, input longint offset_ps,
                                   output logic [31:0] data, output bit completed);
    longint ack_edge_ps;
    longint reload_edge_ps;
    longint phase;
    int waited;

    // reg_clk phase
    @(posedge reg_clk);
    ack_edge_ps = now_ps() + 17 * REG_PERIOD_PS;
    phase = (ack_edge_ps - clk_edge_ps) % clk_period_ps;
    reg_clk_slip = ((offset_ps - phase) % clk_period_ps + clk_period_ps) % clk_period_ps;
    ack_edge_ps += reg_clk_slip;
    repeat (12) @(posedge reg_clk);
    if (reg_clk_slip != 0 || (ack_edge_ps - clk_edge_ps - offset_ps) % clk_period_ps != 0) begin
      fail("read across a core reset: reg_clk phase not set");
    end
    reload_edge_ps = ack_edge_ps - offset_ps;

    // The request is raised between edges, so that r1 samples it whatever the event order.
    fork
      begin
        #5.0;
        reg_we = 1'b0;
        reg_addr = address;
        reg_req = 1'b1;
        completed = 1'b0;
        waited = 0;
        while (!completed && waited < 20) begin
          @(posedge reg_clk);
          completed = reg_ack;
          data = reg_rdata;
          waited++;
        end
        reg_req <= 1'b0;
        while (reg_ack && waited < 40) begin
          @(posedge reg_clk);
          waited++;
        end
      end
      begin
        // 4 edges low, released 10 edges before the reload edge
        #(real'(reload_edge_ps - 14 * clk_period_ps + 200 - now_ps()) / 1000.0);
        rst_n = 1'b0;
        #(real'(reload_edge_ps - 10 * clk_period_ps + 100 - now_ps()) / 1000.0);
        rst_n = 1'b1;
        clear_table_image();
      end
    join
    wait_core_out_of_reset();
  endtask

  function automatic logic [15:0] entry_address(int entry, int index);
    if (index == 16) begin
      return 16'h0140 + 16'(entry * 16'h80);
    end
    return 16'h0100 + 16'(entry * 16'h80) + 16'((index / 4) * 16'h10) + 16'((index % 4) * 4);
  endfunction

  // Writes the words of an entry that differ from the table, the enables last
  task automatic write_entry(int entry, int pred);
    logic [31:0] value;
    for (int i = 0; i <= 16; i++) begin
      value = pred_register(pred, i);
      if (value != table_image[entry][i]) begin
        reg_write(entry_address(entry, i), value);
        table_image[entry][i] = value;
      end
    end
  endtask

  task automatic expect_in_use(int first, int second, int third, int fourth);
    reg_expect(16'h0010, 32'(first));
    reg_expect(16'h0014, 32'(second));
    reg_expect(16'h0018, 32'(third));
    reg_expect(16'h001C, 32'(fourth));
  endtask

  function automatic logic [31:0] status_word(int free, int waiting, bit busy);
    return {15'd0, busy, 3'd0, 5'(waiting), 3'd0, 5'(free)};
  endfunction

  // SETTINGS
  task automatic set_memory(int header_stall, int request_stall, int beat_stall, int delay);
    for (int lane = 0; lane < LANES; lane++) begin
      hdr_stall[lane] = header_stall;
      vreq_stall[lane] = request_stall;
      vbeat_stall[lane] = beat_stall;
      latency[lane] = delay;
    end
  endtask

  // RUN: WORKLOAD
  // Three throughput figures, then all four lanes busy for the power estimate. A score is not
  // visible at the ports, so a line counts as scored when its last beat is taken: beyond the
  // first 16 lines, the beat FIFO frees room for a line's beats only when a line before it has
  // been scored, so the spacing of last beats is the scoring rate and never less than 8.
  task automatic run_workload();
    real per_header;
    real per_line;
    real per_result;
    real busy_from;
    real busy_to;
    set_memory(0, 0, 0, 100);
    res_always_ready = 1'b1;
    write_entry(0, 0);

    push_beats(0, 0, 9, 1'b1);
    wait_loaded(1, 2000);
    wait_cycles(40);
    push_headers(0);
    wait_done(1, 4000);
    if (header_count[0][0] != job_lane_count[0][0] || request_count[0][0] != 0) begin
      fail($sformatf("header run: %0d headers taken, %0d requests", header_count[0][0], request_count[0][0]));
    end
    per_header = real'(last_header_cycle[0][0] - first_header_cycle[0][0]) / real'(header_count[0][0] - 1);

    push_beats(1, 0, 9, 1'b1);
    wait_loaded(2, 2000);
    wait_cycles(40);
    push_headers(1);
    wait_done(2, 8000);
    if (line_count[0][1] != job_lane_count[1][0]) begin
      fail($sformatf("scoring run: %0d of %0d lines fetched", line_count[0][1], job_lane_count[1][0]));
    end
    per_line = real'(last_line_cycle[0][1] - first_line_cycle[0][1]) / real'(line_count[0][1] - 1);
    per_result = real'(last_record_cycle[1] - first_record_cycle[1]) / real'(k - 1);

    write_entry(2, 2);
    busy_from = $realtime;
    for (int job = 2; job < job_count; job++) begin
      send_query(job);
    end
    wait_done(job_count, 20000);
    busy_to = $realtime;

    $display("FIGURE cycles_per_header %0.3f", per_header);
    $display("FIGURE cycles_per_scored_line %0.3f", per_line);
    $display("FIGURE cycles_per_result %0.3f", per_result);
    $display("all four lanes busy from %0.1f ns to %0.1f ns", busy_from, busy_to);
    if (per_header > 1.0 || per_line > 8.0 || per_result > 1.0) begin
      fail("a throughput figure misses its bar");
    end
  endtask

  // RUN: RANDOM TRAFFIC
  task automatic run_random();
    set_memory(25, 25, 25, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      latency[lane] = 4 + $urandom_range(56);
    end
    qry_stall = 25;
    res_stall = 25;
    for (int entry = 0; entry < 4; entry++) begin
      write_entry(entry, entry);
    end
    for (int job = 0; job < job_count; job++) begin
      send_query(job);
      if (job == job_count / 2) begin
        wait_cycles(200 + $urandom_range(400));
      end
    end
    wait_done(job_count, 40000);
  endtask

  // RUN: SLOT REUSE AND THRESHOLDS AFTER RESET
  // Queries 16 and 32 use slot 0 again after query 16 left a high threshold there. Query 0
  // runs right after reset and query 34 right after a core reset, both with negative bounds.
  task automatic run_slot_reuse();
    set_memory(0, 0, 0, 30);
    res_always_ready = 1'b1;
    for (int job = 0; job <= 32; job++) begin
      send_query(job);
    end
    wait_done(33, 30000);
    send_query(33);
    wait_done(34, 4000);
    assert_core_reset();
    wait_cycles(4);
    release_core_reset();
    wait_core_out_of_reset();
    send_query(34);
    send_query(35);
    wait_done(36, 6000);
  endtask

  // RUN: PREDICATE REWRITES AND IN-USE COUNTS
  // Holding the last header of a query on lane 0 keeps that query and every later one from
  // ending their drains, which makes the counts exact when read.
  task automatic run_predicate();
    int fill;
    int rewritten;
    set_memory(0, 0, 0, 40);
    write_entry(1, 0);
    write_entry(2, 1);
    write_entry(3, 3);
    expect_in_use(0, 0, 0, 0);
    reg_expect(16'h0008, status_word(16, 0, 1'b0));

    hold_job[0] = 0;
    send_query(0);
    send_query(1);
    send_query(2);
    wait_loaded(3, 2000);
    wait_cycles(20);
    expect_in_use(0, 2, 1, 0);
    reg_expect(16'h0008, status_word(13, 2, 1'b1));

    hold_job[0] = 1;
    wait_done(1, 6000);
    expect_in_use(0, 1, 1, 0);
    reg_expect(16'h0008, status_word(14, 1, 1'b1));

    // entry 0 at count zero while entries 1 and 2 are in use
    write_entry(0, 2);
    send_query(3);
    send_query(4);
    send_query(5);
    wait_loaded(6, 2000);
    wait_cycles(20);
    expect_in_use(1, 1, 1, 2);

    // entry 3 at a non-zero count, query 4 running and query 5 waiting
    hold_job[0] = 4;
    wait_done(4, 10000);
    write_entry(3, 4);
    hold_job[0] = -1;
    send_query(6);
    send_query(7);
    wait_done(8, 10000);
    expect_in_use(0, 0, 0, 0);
    reg_expect(16'h0008, status_word(16, 0, 1'b0));
    reg_expect(entry_address(0, 1), table_image[0][1]);
    reg_expect(entry_address(3, 2), table_image[3][2]);

    // one term at a time, each entry rewritten at count zero
    for (int job = 8; job < job_count - 17; job++) begin
      write_entry(int'(job_entry(job)), job_pred(job));
      send_query(job);
      wait_done(job + 1, 6000);
    end

    // entry 0 rewritten against the rule while its query waits in the host fabric behind 16
    // queries of entry 1 that fill every slot. The old and new words differ in one register
    // word, so the old words, the new ones or a mix is one of two exact results.
    fill = job_count - 17;
    rewritten = job_count - 1;
    write_entry(1, job_pred(fill));
    write_entry(0, job_alternative(rewritten));
    hold_job[0] = fill;
    for (int job = fill; job < rewritten; job++) begin
      send_query(job);
    end
    wait_loaded(rewritten, 4000);
    send_query(rewritten);
    wait_cycles(100);
    expect_in_use(0, 16, 0, 0);
    write_entry(0, job_pred(rewritten));
    if (query_start_cycle[rewritten] != 0 || loaded_count != rewritten) begin
      fail("the query of entry 0 was taken while every slot was in use");
    end
    hold_job[0] = -1;
    wait_done(job_count, 20000);
  endtask

  // RUN: CORE RESET ALONE
  task automatic run_core_reset();
    logic [31:0] data;
    logic [31:0] across [2];
    bit completed;
    int beats;
    set_memory(0, 0, 0, 100);
    reg_expect(16'h0000, 32'h5653_4531);
    reg_expect(16'h0004, {8'd0, 4'd4, 4'd4, 8'd16, 8'(k)});
    write_entry(1, 0);
    send_query(0);
    wait_loaded(1, 2000);
    wait_cycles(200);

    // mid-query-load, with a register write pending through the reset
    beats = beats_taken;
    push_beats(1, 0, 5, 1'b0);
    while (beats_taken < beats + 5) begin
      @(posedge clk);
    end
    fork
      begin
        wait_cycles(10);
        reg_write(entry_address(2, 0), 32'h6);
      end
      begin
        assert_core_reset();
        push_beats(1, 5, 4, 1'b0);
        send_query(2);
        wait_cycles(100);
        release_core_reset();
      end
    join
    table_image[2][0] = 32'h6;
    reg_expect(entry_address(1, 0), 32'h0);
    reg_expect(entry_address(1, 16), 32'h0);
    reg_expect(entry_address(2, 0), 32'h6);
    write_entry(2, 1);
    wait_done(1, 6000);
    if (first_taken[LANES] == 0) begin
      fail("the first query beat after the reset was not offered when ready rose");
    end

    // mid-drain, then an access on every port in the first cycle after the reset
    send_query(3);
    res_stall = 70;
    wait_records(records_taken + 10, 8000);
    assert_core_reset();
    res_stall = 0;
    send_query(4);
    wait_cycles(10);
    for (int port = 0; port <= LANES; port++) begin
      first_taken[port] = 0;
    end
    release_core_reset();
    fork
      begin
        while (!(core_high_edges >= CORE_EXIT_EDGE)) begin
          @(posedge clk);
        end
        reg_access(1'b0, entry_address(2, 0), '0, data, completed);
        if (!completed || data != 32'h0) begin
          fail($sformatf("read in the first cycle after the core reset: %h, expected the reset value", data));
        end
      end
      wait_done(2, 6000);
    join
    for (int port = 0; port <= LANES; port++) begin
      if (first_taken[port] != 1) begin
        fail($sformatf("port %0d: no transfer in the first cycle after the core reset", port));
      end
    end
    send_query(5);
    wait_done(3, 6000);

    // a 10-beat query loads its first 9 beats, a 7-beat query is dropped
    send_query(6);
    push_beats(5, 3, 1, 1'b0);
    push_beats(7, 0, 7, 1'b0);
    send_query(8);
    wait_done(5, 8000);
    expect_in_use(0, 0, 0, 0);
    reg_expect(16'h0008, status_word(16, 0, 1'b0));

    // table read across a short core reset, reg_clk 1 ps early then late
    // The core acknowledges the read before the reset reaches it, so both passes return the word
    // from before the reset.
    for (int pass = 0; pass < 2; pass++) begin
      reg_write(entry_address(2, 6), 32'hA5C3_F00F);
      read_across_reset(entry_address(2, 6), pass == 0 ? -1 : 1, across[pass], completed);
      if (!completed) begin
        fail("read across a core reset not completed");
      end
    end
    $display("read across a core reset: %h with reg_clk 1 ps before clk, %h 1 ps after", across[0], across[1]);
    if (across[0] != across[1] || across[0] != 32'hA5C3_F00F) begin
      fail($sformatf("read across a core reset: %h and %h, expected %h twice", across[0], across[1],
                     32'hA5C3_F00F));
    end
    reg_expect(entry_address(2, 6), 32'h0);
  endtask

  // RUN: REGISTER PORT RESET ALONE
  task automatic run_reg_reset();
    logic [31:0] data;
    bit completed;
    set_memory(10, 10, 10, 50);
    qry_stall = 10;
    res_stall = 10;
    write_entry(0, 0);
    write_entry(1, 1);
    for (int job = 0; job < job_count / 2; job++) begin
      send_query(job);
    end
    reg_expect(16'h0000, 32'h5653_4531);
    reg_write(entry_address(3, 0), 32'h1234);
    reg_expect(entry_address(3, 0), 32'h1234);

    // read-only and unmapped addresses
    reg_write(16'h0000, 32'hFFFF_FFFF);
    reg_write(16'h0010, 32'h1F);
    reg_write(16'h0144, 32'hFFFF_FFFF);
    reg_write(16'hFFFC, 32'hFFFF_FFFF);
    reg_expect(16'h0000, 32'h5653_4531);
    reg_expect(16'h0144, 32'h0);
    reg_expect(16'hFFFC, 32'h0);
    reg_expect(16'h000C, 32'h0);
    reg_expect(16'h0020, 32'h0);

    // reset while a write waits for its ack
    fork
      reg_access(1'b1, entry_address(3, 1), 32'hABCD, data, completed);
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        #1.0;
        reg_rst_n = 1'b0;
        for (int job = job_count / 2; job < job_count; job++) begin
          send_query(job);
        end
      end
    join
    if (completed) begin
      fail("a write completed through a register port reset");
    end
    repeat (6) @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    reg_access(1'b0, entry_address(3, 1), '0, data, completed);
    if (!completed || (data != 32'h0 && data != 32'hABCD)) begin
      fail($sformatf("first read after the register port reset: %h", data));
    end
    reg_write(entry_address(3, 1), 32'hABCD);
    reg_expect(entry_address(3, 1), 32'hABCD);

    // reset while reg_ack is high
    fork
      reg_access(1'b0, 16'h0004, '0, data, completed);
      begin
        while (!reg_ack) begin
          @(posedge reg_clk);
        end
        #1.0;
        reg_rst_n = 1'b0;
      end
    join
    repeat (5) @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    reg_access(1'b1, entry_address(3, 2), 32'h55AA, data, completed);
    reg_expect(entry_address(3, 2), 32'h55AA);
    reg_expect(16'h0004, {8'd0, 4'd4, 4'd4, 8'd16, 8'(k)});
    wait_done(job_count, 20000);
  endtask

  // RUN: TIES, FEW PASSING LINES, EMPTY SHARDS, LIST KEYS
  task automatic run_ties();
    set_memory(0, 0, 0, 20);
    res_always_ready = 1'b1;
    write_entry(1, 1);
    for (int job = 0; job < job_count; job++) begin
      send_query(job);
    end
    wait_done(job_count, 60000);
  endtask

  // RUN: ALL SLOTS IN USE
  // Lane 0 holds the last header of query 0, so no drain can end and all 16 slots stay taken.
  // While beat 8 of the query in the last free slot is awaited, ready is high every other cycle
  localparam int LAST_BEAT_WAIT = 1;

  task automatic run_full_slots();
    logic [31:0] status;
    int pauses [4] = '{3, 4, 7, 8};
    set_memory(0, 0, 0, 20);
    hold_job[0] = 0;
    for (int job = 0; job < 16; job++) begin
      send_query(job);
    end
    wait_loaded(16, 4000);
    send_query(16);
    wait_cycles(300);
    if (query_start_cycle[16] != 0 || loaded_count != 16) begin
      fail("a 17th query was taken while all 16 slots were in use");
    end
    reg_read(16'h0008, status);
    if (status[4:0] != 5'd0 || !status[16]) begin
      fail($sformatf("STATUS %h with all slots in use", status));
    end
    hold_job[0] = -1;
    wait_loaded(17, 4000);
    if (query_start_cycle[16] <= first_record_cycle[0]) begin
      fail("the 17th query was taken before the drain of the first one could end");
    end
    send_query(17);
    wait_done(18, 10000);

    // the last free slot taken by a query whose beats come with gaps: lane 0 holds the first
    // of the 15 queries in use, and releases one at a time
    hold_job[0] = 18;
    for (int job = 18; job < 33; job++) begin
      send_query(job);
    end
    wait_loaded(33, 4000);
    for (int index = 0; index < 4; index++) begin
      reg_read(16'h0008, status);
      if (status[4:0] != 5'd1) begin
        fail($sformatf("STATUS %h with 15 slots in use", status));
      end
      last_beat_wait_max = 0;
      send_gapped(33 + index, pauses[index]);
      wait_loaded(34 + index, 200);
      $display("query %0d: beat 8 waited %0d cycles at the port after a pause of %0d", 33 + index,
               last_beat_wait_max, pauses[index]);
      if (last_beat_wait_max > LAST_BEAT_WAIT) begin
        fail($sformatf("query %0d: beat 8 waited %0d cycles at the port after a pause of %0d", 33 + index,
                       last_beat_wait_max, pauses[index]));
      end
      hold_job[0] = 19 + index;
      wait_done(19 + index, 6000);
    end
    hold_job[0] = -1;
    wait_done(37, 10000);
  endtask

  // RUN: LONG RESULT STALL
  task automatic run_result_stall();
    set_memory(0, 0, 0, 40);
    write_entry(1, 1);
    res_hold = 1'b1;
    for (int job = 0; job < job_count; job++) begin
      send_query(job);
    end
    wait_cycles(800);
    if (records_taken != 0) begin
      fail("records taken while the host held host_res_ready low");
    end
    res_hold = 1'b0;
    wait_records(2 * k + 10, 6000);
    res_hold = 1'b1;
    wait_cycles(400);
    res_hold = 1'b0;
    wait_done(job_count, 20000);
  endtask

  // RUN: THRESHOLD
  // The update latency inside the engine is not visible at the ports. Its consequence is: a
  // header taken well after K better lines were scored, with a bound below the K-th of them,
  // never causes a vector request. The margin covers scoring, the candidate path and the
  // broadcast with room to spare.
  task automatic run_threshold();
    set_memory(0, 0, 0, 30);
    res_always_ready = 1'b1;
    threshold_check = 1'b1;
    threshold_margin = 60;
    send_query(0);
    wait_done(1, 10000);
    for (int lane = 1; lane < LANES; lane++) begin
      hdr_pause[lane] = 1'b1;
    end
    send_query(1);
    while (line_count[0][1] < 40) begin
      @(posedge clk);
    end
    wait_cycles(100);
    for (int lane = 1; lane < LANES; lane++) begin
      hdr_pause[lane] = 1'b0;
    end
    wait_done(2, 10000);

    // exact thresholds: the held lane starts once the other lanes' lines are all in
    for (int job = 2; job < job_count; job++) begin
      int held;
      int others;
      int waited;
      held = job_held(job);
      others = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        others += lane == held ? 0 : job_lane_count[job][lane];
      end
      hdr_pause[held] = 1'b1;
      send_query(job);
      waited = 0;
      while (delivered_cycle[job].size() < others && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(200);
      hdr_pause[held] = 1'b0;
      wait_done(job + 1, 6000);
    end
    $display("threshold: %0d headers taken below an established threshold were skipped", threshold_checked);
    if (threshold_checked < 40) begin
      fail($sformatf("only %0d headers checked against an established threshold", threshold_checked));
    end
  endtask

  // RUN: BACKPRESSURE ON EVERY CHANNEL
  task automatic run_backpressure();
    int job;
    int waited;
    set_memory(60, 60, 60, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      latency[lane] = 4 + $urandom_range(36);
    end
    qry_stall = 60;
    res_stall = 60;
    write_entry(0, 0);
    for (int job = 0; job < job_count - 1; job++) begin
      send_query(job);
    end
    wait_done(job_count - 1, 40000);

    // lane 0 with 48 survivors: requests held for 400 cycles, then ready one cycle in four.
    // Every line has the largest bound, so each must be requested exactly once.
    set_memory(0, 0, 0, 20);
    qry_stall = 0;
    res_stall = 0;
    job = job_count - 1;
    write_entry(1, 1);
    vreq_hold[0] = 1'b1;
    send_query(job);
    waited = 0;
    while (header_count[0][job] < 16 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(400);
    $display("lane 0: %0d headers taken while vreq_ready was held low", header_count[0][job]);
    if (request_count[0][job] != 0 || !vreq_valid[0]) begin
      fail($sformatf("lane 0: %0d requests taken, vreq_valid %0b while vreq_ready was held low",
                     request_count[0][job], vreq_valid[0]));
    end
    for (int i = 0; i < 60; i++) begin
      vreq_hold[0] = 1'b0;
      wait_cycles(1);
      vreq_hold[0] = 1'b1;
      wait_cycles(3);
    end
    vreq_hold[0] = 1'b0;
    wait_done(job_count, 10000);
    if (request_count[0][job] != job_lane_count[job][0]) begin
      fail($sformatf("lane 0: %0d vector requests for %0d survivors", request_count[0][job],
                     job_lane_count[job][0]));
    end
  endtask

  // RUN: LANE LIST ORDER
  // Every lane's last header of a query is held until the lines before it have been delivered,
  // and for 100 cycles more, so that the last line meets a full lane list.
  task automatic run_list_order();
    int earlier_lines;
    int waited;
    set_memory(0, 0, 0, 20);
    qry_stall = 0;
    res_stall = 0;
    res_always_ready = 1'b1;
    write_entry(0, 0);
    for (int job = 0; job < job_count; job++) begin
      earlier_lines = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < job_lane_count[job][lane] - 1; i++) begin
          earlier_lines += int'(!header_info(job, lane, i)[34]);
        end
        hold_job[lane] = job;
      end
      send_query(job);
      waited = 0;
      while (delivered_cycle[job].size() < earlier_lines && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      if (delivered_cycle[job].size() < earlier_lines) begin
        fail($sformatf("query %0d: %0d of %0d lines delivered before the last headers", job,
                       delivered_cycle[job].size(), earlier_lines));
      end
      wait_cycles(100);
      for (int lane = 0; lane < LANES; lane++) begin
        hold_job[lane] = -1;
      end
      wait_done(job + 1, 4000);
    end
  endtask

  // CASES
  task automatic clear_case_records();
    loaded_count = 0;
    done_count = 0;
    records_taken = 0;
    result_index = 0;
    for (int job = 0; job < MAX_JOBS; job++) begin
      query_start_cycle[job] = 0;
      first_record_cycle[job] = 0;
      last_record_cycle[job] = 0;
      scored_cycle[job].delete();
      delivered_cycle[job].delete();
      scored_value[job].delete();
      for (int lane = 0; lane < LANES; lane++) begin
        first_header_cycle[lane][job] = 0;
        last_header_cycle[lane][job] = 0;
        header_count[lane][job] = 0;
        first_line_cycle[lane][job] = 0;
        last_line_cycle[lane][job] = 0;
        line_count[lane][job] = 0;
        request_count[lane][job] = 0;
      end
    end
  endtask

  task automatic run_case(string name);
    case (name)
      "workload":     run_workload();
      "random":       run_random();
      "slot_reuse":   run_slot_reuse();
      "predicate":    run_predicate();
      "core_reset":   run_core_reset();
      "reg_reset":    run_reg_reset();
      "ties":         run_ties();
      "full_slots":   run_full_slots();
      "result_stall": run_result_stall();
      "threshold":    run_threshold();
      "backpressure": run_backpressure();
      "list_order":   run_list_order();
      default:        fail({"unknown test ", name});
    endcase

    wait_cycles(50);
    if (result_jobs.size() != 0 || result_index != 0 || query_queue.size() != 0) begin
      fail($sformatf("run ended with %0d queries awaiting results, %0d beats unsent",
                     result_jobs.size(), query_queue.size()));
    end
  endtask

  // MAIN
  initial begin
    string test;
    string next_test;
    int seed;
    // Gate-level runs start from random register states, and the RTL's assertions see the
    // internal resets only once the port resets have passed their synchronizers: they are
    // off until both resets have been low for six reg_clk cycles.
    $assertoff;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    host_qry_valid = 1'b0;
    host_qry_data = '0;
    host_qry_first = 1'b0;
    host_res_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    cycle = 0;
    errors = 0;
    threshold_check = 1'b0;
    threshold_margin = 0;
    threshold_checked = 0;
    skips_checked = 0;
    query_offering = 1'b0;
    query_offered = '0;
    qry_stall = 0;
    beats_taken = 0;
    sink_on = 1'b0;
    res_hold = 1'b0;
    res_stall = 0;
    res_always_ready = 1'b0;
    previous_record_cycle = 0;
    previous_record = '0;
    null_seen = 1'b0;
    all_pass = 1'b0;
    all_pass_alternative = 1'b0;
    real_records = 0;
    either_new = 1'b0;
    either_old = 1'b0;
    beats_of_query = 0;
    last_beat_wait = 0;
    last_beat_wait_max = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_was_low = 1'b0;
    checks_on = 1'b0;
    core_in_reset = 1'b1;
    normal_previous = 1'b0;
    res_pending = 1'b0;
    res_pending_data = '0;
    reg_low_edges = 0;
    reg_high_edges = 0;
    reg_was_low = 1'b0;
    reg_checks_on = 1'b0;
    reg_normal_previous = 1'b0;
    req_previous = 1'b0;
    ack_previous = 1'b0;
    we_previous = 1'b0;
    rdata_previous = '0;
    ack_wait = 0;
    release_wait = 0;
    watchdog_cycles = 100000;
    for (int e = 0; e < 4; e++) begin
      for (int i = 0; i < 17; i++) begin
        table_image[e][i] = '0;
      end
    end
    for (int port = 0; port <= LANES; port++) begin
      first_armed[port] = 1'b0;
      first_taken[port] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      vreq_pending[lane] = 1'b0;
      vreq_pending_addr[lane] = '0;
      hdr_pause[lane] = 1'b0;
      vreq_hold[lane] = 1'b0;
      hold_job[lane] = -1;
      score_estimate[lane] = 0;
      header_queue[lane].delete();
    end
    clear_case_records();
    set_memory(0, 0, 0, 100);

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    load_case(test);
    if (errors != 0) begin
      end_run();
    end

    // power-on reset of both domains
    repeat (6) @(posedge reg_clk);
    $asserton;
    #1.0;
    reg_rst_n = 1'b1;
    release_core_reset();
    wait_core_out_of_reset();
    sink_on = 1'b1;
    repeat (6) @(posedge reg_clk);

    run_case(test);

    // A second case may follow on the engine as the first one left it
    if ($value$plusargs("then=%s", next_test)) begin
      $display("%s: %0d queries loaded, %0d returned, %0d records", test, loaded_count, done_count,
               records_taken);
      load_case(next_test);
      if (errors != 0) begin
        end_run();
      end
      clear_case_records();
      run_case(next_test);
    end
    end_run();
  end

endmodule
