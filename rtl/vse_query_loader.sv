// Query loader that frames host query beats and writes them into the query stores.
module vse_query_loader
  import vse_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     up,

  input  logic                                     host_qry_valid,
  output logic                                     host_qry_ready,
  input  logic [127:0]                             host_qry_data,
  input  logic                                     host_qry_first,

  input  logic [SLOT_W:0]                          free_slots,

  output logic                                     qwrite_valid,
  output logic [SLOT_W+1:0]                        qwrite_addr,
  output logic [255:0]                             qwrite_data,

  output logic                                     loaded_valid,
  output logic [$clog2(PRED_ENTRIES)-1:0]          loaded_entry,
  output logic [SLOTS-1:0][TAG_W-1:0]              slot_tag,
  output logic [SLOTS-1:0][$clog2(PRED_ENTRIES)-1:0] slot_entry
);

  localparam int ENTRY_W = $clog2(PRED_ENTRIES);

  logic               head_valid;
  logic               head_first;
  logic [127:0]       head_data;
  logic               slot_ready;
  logic               take;
  logic               start;
  logic               use_beat;
  logic               in_query;
  logic [3:0]         beat;
  logic [SLOT_W-1:0]  load_slot;
  logic [TAG_W-1:0]   tag_hold;
  logic [ENTRY_W-1:0] entry_hold;
  logic [127:0]       low_half;
  logic               pin_accept;
  logic               pin_first;
  logic               pin_open;
  logic               pin_open_next;
  logic [3:0]         pin_beats;
  logic [3:0]         pin_beats_next;
  logic [SLOT_W:0]    reserved;
  logic [SLOT_W:0]    reserved_next;
  logic               loaded_valid_q;
  logic               maybe_new;
  logic               pin_slot_ready;

  // SLOT RESERVATION AT THE PIN
  // Ready is registered, so a beat 0 can arrive one cycle after the last free slot was taken.
  // A slot is therefore reserved when beat 0 passes the pin. The pin is seen through a
  // register to keep the 515 ps input budget, so the beat of the current cycle is unknown
  // and is counted as a new beat 0 whenever it could be one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_accept <= 1'b0;
    end else begin
      pin_accept <= host_qry_valid && host_qry_ready;
    end
    pin_first <= host_qry_first;
  end

  assign pin_open_next  = pin_accept ? (pin_first || (pin_open && pin_beats != 4'd7)) : pin_open;
  assign pin_beats_next = pin_accept && pin_first ? '0
                        : pin_accept && pin_open  ? pin_beats + 1'b1
                        : pin_beats;
  assign reserved_next  = reserved + (SLOT_W + 1)'(pin_accept && pin_first && !pin_open)
                                   - (SLOT_W + 1)'(loaded_valid_q);
  assign maybe_new      = host_qry_ready && !pin_open_next;
  // With ready low in this cycle no beat arrives, so an open query's state is exact.
  assign pin_slot_ready = (pin_open_next && (pin_beats_next < 4'd7 || !host_qry_ready))
                       || free_slots > reserved_next + (SLOT_W + 1)'(loaded_valid) + (SLOT_W + 1)'(maybe_new);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_open       <= 1'b0;
      pin_beats      <= '0;
      reserved       <= '0;
      loaded_valid_q <= 1'b0;
    end else begin
      pin_open       <= pin_open_next;
      pin_beats      <= pin_beats_next;
      reserved       <= reserved_next;
      loaded_valid_q <= loaded_valid;
    end
  end

  // INPUT BUFFER
  vse_skid_buffer #(
    .WIDTH (129)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .up        (up && pin_slot_ready),
    .in_valid  (host_qry_valid),
    .in_ready  (host_qry_ready),
    .in_data   ({host_qry_first, host_qry_data}),
    .out_valid (head_valid),
    .out_data  ({head_first, head_data}),
    .out_pop   (take)
  );

  // FRAMING
  // The free count lags a completed load by one cycle, so the load just finished is
  // subtracted here.
  assign slot_ready = free_slots > (SLOT_W + 1)'(loaded_valid);
  assign take       = head_valid && (!head_first || slot_ready);
  assign start      = take && head_first;
  assign use_beat   = take && !head_first && in_query;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_query     <= 1'b0;
      beat         <= '0;
      load_slot    <= '0;
      loaded_valid <= 1'b0;
    end else begin
      loaded_valid <= use_beat && beat == 4'd8;
      if (start) begin
        in_query <= 1'b1;
        beat     <= 4'd1;
      end else if (use_beat) begin
        beat <= beat + 1'b1;
        if (beat == 4'd8) begin
          in_query  <= 1'b0;
          load_slot <= load_slot + 1'b1;
        end
      end
    end
  end

  // QUERY FIELDS
  always_ff @(posedge clk) begin
    if (start) begin
      tag_hold   <= head_data[TAG_W-1:0];
      entry_hold <= head_data[TAG_W +: ENTRY_W];
    end
    if (use_beat && beat[0]) begin
      low_half <= head_data;
    end
    if (use_beat && beat == 4'd8) begin
      loaded_entry          <= entry_hold;
      slot_tag[load_slot]   <= tag_hold;
      slot_entry[load_slot] <= entry_hold;
    end
  end

  // QUERY STORE WRITE
  // Odd beats fill the low half and even beats complete a word, so writes are two cycles apart.
  assign qwrite_valid = use_beat && !beat[0];
  assign qwrite_addr  = {load_slot, 2'(beat[3:1] - 3'd1)};
  assign qwrite_data  = {head_data, low_half};

endmodule
