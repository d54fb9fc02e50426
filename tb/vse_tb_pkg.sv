`timescale 1ns/1ps

package vse_tb_pkg;

  // SIZES
  localparam int LANES     = 4;
  localparam int BEATS     = 8;
  localparam int MAX_K     = 32;
  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_JOBS  = 64;
  localparam int MAX_PREDS = 16;

  localparam logic [23:0] SCORE_MIN = 24'h800000;
  localparam logic [31:0] NULL_ID   = 32'hFFFF_FFFF;

  // CASE FILE KINDS
  localparam logic [7:0] KIND_CASE   = 8'h01;
  localparam logic [7:0] KIND_LINE   = 8'h02;
  localparam logic [7:0] KIND_PRED   = 8'h03;
  localparam logic [7:0] KIND_JOB    = 8'h04;
  localparam logic [7:0] KIND_LANE   = 8'h05;
  localparam logic [7:0] KIND_EXPECT = 8'h06;
  localparam logic [7:0] KIND_END    = 8'hFF;

  // A header as the memory controller holds it
  typedef struct packed {
    logic [127:0] header;
    logic [63:0]  info;     // score [23:0], passes [32], passes the alternative [33], no line [34]
    logic [15:0]  job;
    logic [63:0]  cycle;    // cycle of its transfer
  } header_item_t;

  // CASE DATA
  logic [127:0] case_words [MAX_WORDS];
  int k;
  int job_count;
  int pred_count;
  int line_at [bit [31:0]];
  int pred_at [MAX_PREDS];
  int job_at [MAX_JOBS];
  int job_lane_at [MAX_JOBS][LANES];
  int job_lane_count [MAX_JOBS][LANES];
  int job_expect_at [MAX_JOBS];

  // RUN STATE
  longint cycle;
  int errors;

  // MEMORY CONTROLLER SETTINGS
  int hdr_stall [LANES];
  int vreq_stall [LANES];
  int vbeat_stall [LANES];
  int latency [LANES];
  bit hdr_pause [LANES];
  bit vreq_hold [LANES];
  int hold_job [LANES];
  header_item_t header_queue [LANES][$];

  // MEMORY CONTROLLER RECORDS
  longint first_header_cycle [LANES][MAX_JOBS];
  longint last_header_cycle [LANES][MAX_JOBS];
  int header_count [LANES][MAX_JOBS];
  longint first_line_cycle [LANES][MAX_JOBS];
  longint last_line_cycle [LANES][MAX_JOBS];
  int line_count [LANES][MAX_JOBS];
  int request_count [LANES][MAX_JOBS];

  // THRESHOLD CONSEQUENCE CHECK
  bit threshold_check;
  int threshold_margin;
  int threshold_checked;
  longint scored_cycle [MAX_JOBS][$];
  longint delivered_cycle [MAX_JOBS][$];
  logic [23:0] scored_value [MAX_JOBS][$];
  int skips_checked;
  longint score_estimate [LANES];

  function automatic bit stall(int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  function automatic logic [127:0] junk();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s (time %0.3f ns, cycle %0d)", text, $realtime, cycle);
    if (errors == 20) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // CASE LOADING
  function automatic void load_case(string name);
    int at;
    logic [7:0] kind;
    int job;
    int lanes_seen;
    for (int i = 0; i < MAX_WORDS; i++) begin
      case_words[i] = '0;
    end
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    if (case_words[0][127:120] != KIND_CASE) begin
      fail({"case file tests/cases/", name, ".hex is missing or unreadable"});
      return;
    end
    k = int'(case_words[0][7:0]);
    job_count = int'(case_words[0][31:16]);
    pred_count = int'(case_words[0][47:32]);
    line_at.delete();
    at = 1;
    job = -1;
    lanes_seen = 0;
    while (at < MAX_WORDS) begin
      kind = case_words[at][127:120];
      if (kind == KIND_END) begin
        break;
      end
      case (kind)
        KIND_LINE: begin
          line_at[case_words[at][31:0]] = at;
          at += 1 + BEATS;
        end
        KIND_PRED: begin
          pred_at[int'(case_words[at][7:0])] = at;
          at += 6;
        end
        KIND_JOB: begin
          job = int'(case_words[at][15:0]);
          job_at[job] = at;
          lanes_seen = 0;
          at += 1 + 9;
        end
        KIND_LANE: begin
          job_lane_at[job][lanes_seen] = at + 1;
          job_lane_count[job][lanes_seen] = int'(case_words[at][47:32]);
          at += 1 + 2 * job_lane_count[job][lanes_seen];
          lanes_seen++;
        end
        KIND_EXPECT: begin
          job_expect_at[job] = at + 1;
          at += 1 + int'(case_words[at][15:0]);
        end
        default: begin
          fail($sformatf("case word %0d has unknown kind %h", at, kind));
          return;
        end
      endcase
    end
    if (k < 1 || k > MAX_K || job_count > MAX_JOBS || job + 1 != job_count) begin
      fail($sformatf("case %s: K %0d, %0d queries, last query %0d", name, k, job_count, job));
    end
  endfunction

  // CASE ACCESSORS
  function automatic logic [6:0] job_tag(int job);
    return case_words[job_at[job]][22:16];
  endfunction

  function automatic logic [1:0] job_entry(int job);
    return case_words[job_at[job]][25:24];
  endfunction

  function automatic int job_pred(int job);
    return int'(case_words[job_at[job]][39:32]);
  endfunction

  function automatic int job_alternative(int job);
    return int'(case_words[job_at[job]][47:40]);
  endfunction

  function automatic bit job_weak(int job);
    return case_words[job_at[job]][48];
  endfunction

  // Records must be exactly those of the predicate or exactly those of the alternative
  function automatic bit job_either(int job);
    return case_words[job_at[job]][49];
  endfunction

  // Lane whose headers the run holds back, or -1
  function automatic int job_held(int job);
    return int'(case_words[job_at[job]][55:52]) - 1;
  endfunction

  function automatic logic [127:0] query_beat(int job, int beat);
    return case_words[job_at[job] + 1 + beat];
  endfunction

  function automatic logic [63:0] expected_record(int job, int index);
    return case_words[job_expect_at[job] + index][63:0];
  endfunction

  function automatic logic [63:0] alternative_record(int job, int index);
    return case_words[job_expect_at[job] + k + index][63:0];
  endfunction

  function automatic logic [127:0] header_word(int job, int lane, int index);
    return case_words[job_lane_at[job][lane] + 2 * index];
  endfunction

  function automatic logic [63:0] header_info(int job, int lane, int index);
    return case_words[job_lane_at[job][lane] + 2 * index + 1][63:0];
  endfunction

  function automatic logic [127:0] vector_beat(logic [31:0] id, int beat);
    if (!line_at.exists(id)) begin
      return '0;
    end
    return case_words[line_at[id] + 1 + beat];
  endfunction

  function automatic logic [63:0] pred_term(int pred, int term);
    return term < 4 ? case_words[pred_at[pred] + 1 + term][63:0] : '0;
  endfunction

  // Register image of a predicate entry: MASK_LO, MASK_HI, MATCH_LO, MATCH_HI per term, then ENABLE
  function automatic logic [31:0] pred_register(int pred, int index);
    logic [127:0] word;
    if (index == 16) begin
      return {28'd0, case_words[pred_at[pred] + 5][3:0]};
    end
    word = case_words[pred_at[pred] + 1 + index / 4];
    case (index % 4)
      0: return word[31:0];
      1: return word[63:32];
      2: return word[95:64];
      default: return word[127:96];
    endcase
  endfunction

  // THRESHOLD BOUNDS
  // K-th best score among the lines of a query whose score has surely reached the lanes by the
  // given cycle, or the most negative score while fewer than K lines qualify. No lane threshold
  // is above the same figure taken over the lines delivered by then.
  function automatic logic signed [23:0] established_threshold(int job, longint by_cycle);
    return kth_score(job, by_cycle, 1'b1);
  endfunction

  function automatic logic signed [23:0] highest_threshold(int job, longint by_cycle);
    return kth_score(job, by_cycle, 1'b0);
  endfunction

  function automatic logic signed [23:0] kth_score(int job, longint by_cycle, bit estimated);
    logic signed [23:0] best [MAX_K];
    int filled;
    logic signed [23:0] value;
    filled = 0;
    for (int i = 0; i < scored_cycle[job].size(); i++) begin
      if ((estimated ? scored_cycle[job][i] : delivered_cycle[job][i]) <= by_cycle) begin
        value = scored_value[job][i];
        if (filled < k) begin
          best[filled] = value;
          filled++;
        end else begin
          int lowest;
          lowest = 0;
          for (int j = 1; j < k; j++) begin
            if (best[j] < best[lowest]) begin
              lowest = j;
            end
          end
          if (value > best[lowest]) begin
            best[lowest] = value;
          end
        end
      end
    end
    if (filled < k) begin
      return SCORE_MIN;
    end
    value = best[0];
    for (int j = 1; j < k; j++) begin
      if (best[j] < value) begin
        value = best[j];
      end
    end
    return value;
  endfunction

endpackage
