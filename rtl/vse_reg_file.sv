// Core domain register file with identification, status, in-use counts and the predicate table.
module vse_reg_file
  import vse_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                access_valid,
  input  logic                                access_write,
  input  logic [15:0]                         access_addr,
  input  logic [31:0]                         access_wdata,
  output logic [31:0]                         access_rdata,

  input  logic [SLOT_W:0]                     free_slots,
  input  logic [SLOT_W:0]                     waiting_slots,
  input  logic                                busy,
  input  logic                                use_add_valid,
  input  logic [$clog2(PRED_ENTRIES)-1:0]     use_add_entry,
  input  logic                                use_drop_valid,
  input  logic [$clog2(PRED_ENTRIES)-1:0]     use_drop_entry,

  input  logic                                piece_request,
  input  logic [$clog2(PRED_ENTRIES)-1:0]     piece_entry,
  input  logic [1:0]                          piece_part,
  output logic                                piece_valid,
  output logic [1:0]                          piece_part_out,
  output logic [255:0]                        piece_data
);

  localparam int ENTRY_W = $clog2(PRED_ENTRIES);
  localparam logic [31:0] ID_VALUE = 32'h5653_4531;

  // Word order within a term: mask low, mask high, match low, match high.
  logic [31:0]           term_word [PRED_ENTRIES][PRED_TERMS][4];
  logic [PRED_TERMS-1:0] term_enable [PRED_ENTRIES];
  logic [SLOT_W:0]       in_use [PRED_ENTRIES];

  logic [SLOT_W:0]      free_slots_q;
  logic [SLOT_W:0]      waiting_slots_q;
  logic                 busy_q;
  logic                 use_add_valid_q;
  logic [ENTRY_W-1:0]   use_add_entry_q;
  logic                 use_drop_valid_q;
  logic [ENTRY_W-1:0]   use_drop_entry_q;

  logic [8:0]           table_offset;
  logic                 table_hit;
  logic                 term_hit;
  logic                 enable_hit;
  logic [ENTRY_W-1:0]   hit_entry;
  logic [1:0]           hit_term;
  logic [1:0]           hit_word;
  logic                 table_write;
  logic [31:0]          table_data;
  logic [1:0]           read_part;
  logic                 read_access;
  logic                 piece_access;
  logic                 piece_waiting;
  logic                 read_stage;
  logic                 piece_stage;
  logic [2:0]           part_select [PRED_ENTRIES];     // terms 0 and 1, terms 2 and 3, enables
  logic [2:0]           part_select_q [PRED_ENTRIES];
  logic [255:0]         table_part;
  logic                 select_clk;
  logic                 read_id_q;
  logic                 read_params_q;
  logic                 read_status_q;
  logic                 read_count_q;
  logic [ENTRY_W-1:0]   read_entry_q;
  logic [7:0]           read_word_q;                    // one-hot word of the part
  logic [31:0]          read_data;
  logic [31:0]          table_word;
  logic                 word_stage;
  logic                 read_word_clk;
  logic [31:0]          read_word;
  logic                 read_clk;
  logic                 piece_clk;
  logic [255:0]         piece_data_n;

  // DECODE
  assign table_offset = access_addr[8:0] - 9'h100;
  assign table_hit    = access_addr[15:10] == '0 && (access_addr[9:8] == 2'b01 || access_addr[9:8] == 2'b10);
  assign term_hit     = table_hit && !table_offset[6] && table_offset[1:0] == '0;
  assign enable_hit   = table_hit && table_offset[6:0] == 7'h40;
  assign hit_entry    = table_offset[7 +: ENTRY_W];
  assign hit_term     = table_offset[5:4];
  assign hit_word     = table_offset[3:2];
  assign table_write  = access_valid && access_write;
  assign table_data   = rst_n ? access_wdata : '0;

  // PREDICATE TABLE
  // Each word has its own clock gate. A core reset opens every gate and clears the table.
  // Words are held inverted, since the kit's flops have only an inverted output, so the
  // read multiplexer needs no inverter per bit.
  for (genvar e = 0; e < PRED_ENTRIES; e++) begin : g_entry
    for (genvar t = 0; t < PRED_TERMS; t++) begin : g_term
      for (genvar w = 0; w < 4; w++) begin : g_word
        logic        word_clk;
        logic        word_load;
        logic [31:0] word;

        assign word_load = !rst_n || (table_write && term_hit && hit_entry == ENTRY_W'(e)
                                      && hit_term == 2'(t) && hit_word == 2'(w));

        vse_clock_gate u_gate (
          .clk         (clk),
          .enable      (word_load),
          .test_enable (scan_en),
          .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word <= ~table_data;
        end

        assign term_word[e][t][w] = ~word;
      end
    end

    logic [PRED_TERMS-1:0] enable;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= '0;
      end else if (table_write && enable_hit && hit_entry == ENTRY_W'(e)) begin
        enable <= access_wdata[PRED_TERMS-1:0];
      end
    end

    assign term_enable[e] = enable;
  end

  // STATUS INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots_q     <= (SLOT_W + 1)'(SLOTS);
      waiting_slots_q  <= '0;
      busy_q           <= 1'b0;
      use_add_valid_q  <= 1'b0;
      use_drop_valid_q <= 1'b0;
    end else begin
      free_slots_q     <= free_slots;
      waiting_slots_q  <= waiting_slots;
      busy_q           <= busy;
      use_add_valid_q  <= use_add_valid;
      use_drop_valid_q <= use_drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    use_add_entry_q  <= use_add_entry;
    use_drop_entry_q <= use_drop_entry;
  end

  // IN-USE COUNTS
  for (genvar e = 0; e < PRED_ENTRIES; e++) begin : g_count
    logic            add;
    logic            drop;
    logic [SLOT_W:0] count;

    assign add  = use_add_valid_q && use_add_entry_q == ENTRY_W'(e);
    assign drop = use_drop_valid_q && use_drop_entry_q == ENTRY_W'(e);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + (SLOT_W + 1)'(add) - (SLOT_W + 1)'(drop);
      end
    end

    assign in_use[e] = count;
  end

  // TABLE PART SELECT
  // One selector serves the predicate parts and the register reads of the table. A read
  // takes it in the cycle after its access, and a part request that meets it waits one
  // cycle. The selects are registered one-hot lines, so each bit of the part is an AND-OR
  // of 8 words behind a flop.
  assign read_access  = access_valid && !access_write;
  assign piece_access = (piece_request || piece_waiting) && !read_access;
  assign read_part    = table_offset[6] ? 2'd2 : {1'b0, hit_term[1]};

  always_comb begin
    for (int e = 0; e < PRED_ENTRIES; e++) begin
      for (int p = 0; p < 3; p++) begin
        if (read_access) begin
          part_select[e][p] = (term_hit || enable_hit) && hit_entry == ENTRY_W'(e) && read_part == 2'(p);
        end else begin
          part_select[e][p] = piece_entry == ENTRY_W'(e) && piece_part == 2'(p);
        end
      end
    end
  end

  vse_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read_access || piece_access),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int e = 0; e < PRED_ENTRIES; e++) begin
      part_select_q[e] <= part_select[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_waiting <= 1'b0;
      read_stage    <= 1'b0;
      word_stage    <= 1'b0;
      piece_stage   <= 1'b0;
    end else begin
      piece_waiting <= (piece_request || piece_waiting) && read_access;
      read_stage    <= read_access;
      word_stage    <= read_stage;
      piece_stage   <= piece_access;
    end
  end

  always_comb begin
    table_part = '0;
    for (int e = 0; e < PRED_ENTRIES; e++) begin
      for (int t = 0; t < 2; t++) begin
        for (int w = 0; w < 4; w++) begin
          table_part[128 * t + 32 * w +: 32] = table_part[128 * t + 32 * w +: 32]
                                             | ({32{part_select_q[e][0]}} & term_word[e][t][w])
                                             | ({32{part_select_q[e][1]}} & term_word[e][t + 2][w]);
        end
      end
      table_part[PRED_TERMS-1:0] = table_part[PRED_TERMS-1:0]
                                 | ({PRED_TERMS{part_select_q[e][2]}} & term_enable[e]);
    end
  end

  // READ DECODE
  always_ff @(posedge select_clk) begin
    if (read_access) begin
      read_id_q     <= access_addr == 16'h0000;
      read_params_q <= access_addr == 16'h0004;
      read_status_q <= access_addr == 16'h0008;
      read_count_q  <= access_addr[15:4] == 12'h001 && access_addr[1:0] == 2'b00;
      read_entry_q  <= access_addr[2 +: ENTRY_W];
      read_word_q   <= term_hit ? 8'(1) << {hit_term[0], hit_word} : 8'(1);
    end
  end

  // READ
  // The table word is zero unless the read hit the table, since its selects are then all
  // low. It is registered on its own and the other registers join it a cycle later, so
  // that the path through the table ends at read_word.
  always_comb begin
    table_word = '0;
    for (int w = 0; w < 8; w++) begin
      table_word = table_word | ({32{read_word_q[w]}} & table_part[32 * w +: 32]);
    end
  end

  vse_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_stage),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always_ff @(posedge read_word_clk) begin
    read_word <= table_word;
  end

  always_comb begin
    read_data = read_word;
    if (read_id_q) begin
      read_data = ID_VALUE;
    end else if (read_params_q) begin
      read_data = {8'd0, 4'(PRED_ENTRIES), 4'(LANES), 8'(SLOTS), 8'(K)};
    end else if (read_status_q) begin
      read_data = {15'd0, busy_q, 3'd0, waiting_slots_q, 3'd0, free_slots_q};
    end else if (read_count_q) begin
      read_data = 32'(in_use[read_entry_q]);
    end
  end

  vse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (word_stage),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_rdata <= read_data;
  end

  // PREDICATE PARTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_valid <= 1'b0;
    end else begin
      piece_valid <= piece_stage;
    end
  end

  vse_clock_gate u_piece_gate (
    .clk         (clk),
    .enable      (piece_stage),
    .test_enable (scan_en),
    .gated_clk   (piece_clk)
  );

  // Held inverted, like the table words.
  always_ff @(posedge piece_clk) begin
    piece_data_n <= ~table_part;
  end

  assign piece_data = ~piece_data_n;

  always_ff @(posedge select_clk) begin
    if (piece_access) begin
      piece_part_out <= piece_part;
    end
  end

endmodule
