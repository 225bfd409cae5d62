// Word framing of the forward link: header check, segments, payload CRC and frame lengths.
module link_rx_frame
  import hnic_pkg::*;
#(
  parameter int FALLBACK_CYCLES = 30000  // unlocked cycles before the return link trains
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,      // receiver locked
  input  logic [71:0] in_word,
  input  logic        in_hcheck_ok,
  input  logic        in_train,
  input  logic        in_marker,
  input  logic [5:0]  in_fold,       // header length folded modulo 9
  output logic        lost,          // pulse, a header was expected and failed

  output logic        seg_valid,
  input  logic        seg_ready,
  output seg_entry_t  seg_entry,
  output logic        ctrl_valid,
  input  logic        ctrl_ready,
  output logic [63:0] ctrl_word,
  output logic        peer_seen,     // an IDLE word was decoded since the lock
  output logic        peer_locked,   // lock bit of the last IDLE word decoded
  output logic        fallback,      // unlocked for FALLBACK_CYCLES

  output logic        ev_hcheck,
  output logic        ev_crc,
  output logic        ev_len,
  output logic        ev_overflow
);

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;

  typedef enum logic [1:0] {
    K_NONE,
    K_HEADER,
    K_PAYLOAD,
    K_LOST
  } kind_t;

  typedef enum logic [1:0] {
    F_IDLE,
    F_OPEN,
    F_DEAD
  } frame_t;

  // CRC CONSTANTS
  // Both are used only to build constant masks and start values.
  function automatic logic [31:0] crc_step(input logic [31:0] state, input logic [71:0] block);
    logic [31:0] s;
    s = state;
    for (int i = 0; i < 72; i++) s = (s >> 1) ^ ((s[0] ^ block[i]) ? CRC_POLY : 32'h0);
    return s;
  endfunction

  // Start value that gives 0xFFFFFFFF after the given number of zero bytes.
  function automatic logic [31:0] crc_rewind(input int bytes);
    logic [31:0] s;
    s = 32'hFFFF_FFFF;
    for (int i = 0; i < 8 * bytes; i++) s = s[31] ? (((s ^ CRC_POLY) << 1) | 32'h1) : (s << 1);
    return s;
  endfunction

  // Zero bytes ahead of the CRC blocks, 8 - (length_m1 mod 9), from the top
  // octal digit of the length and the fold of the two lower ones.
  function automatic logic [255:0] pad_table();
    for (int i = 0; i < 64; i++) pad_table[4*i +: 4] = 4'(8 - (i % 16 + i / 16) % 9);
  endfunction

  localparam logic [255:0] PAD = pad_table();

  link_rx_fallback #(
    .CYCLES (FALLBACK_CYCLES)
  ) u_fallback (
    .clk      (clk),
    .rst      (rst),
    .locked   (in_valid),
    .fallback (fallback)
  );

  // STAGE B, PARSE
  logic        halted;
  logic        in_payload;
  logic [8:0]  bytes_left;             // payload bytes after this word
  logic        final_word;             // this payload word ends the segment
  logic        half;                   // first word of an entry is held
  logic        first_entry;
  logic [71:0] held;
  logic [71:0] previous;
  logic [3:0]  pad;                    // zero bytes ahead of the first CRC block
  logic [8:0]  keep;                   // byte enables of this payload word
  logic [3:0]  last_count;             // bytes in this payload word
  logic [3:0]  word_type;
  logic        type_known;
  logic [71:0] masked;
  logic [71:0] joined;
  logic [3:0]  header_pad;

  assign word_type  = in_word[63:60];
  assign type_known = word_type == WT_IDLE || word_type == WT_SEG || word_type == WT_CTRL;
  assign joined     = 72'({in_word, previous} >> (8 * (9 - pad)));
  assign header_pad = PAD[4*in_fold +: 4];

  // Byte enables of the final word, 9 - pad bytes, by pad
  function automatic logic [143:0] tail_table();
    for (int p = 0; p < 16; p++)
      for (int j = 0; j < 9; j++) tail_table[9*p + j] = j < 9 - p;
  endfunction

  localparam logic [143:0] TAIL = tail_table();

  always_comb
    for (int j = 0; j < 9; j++) masked[8*j +: 8] = keep[j] ? in_word[8*j +: 8] : 8'h00;

  logic [14:0] remaining [NPORTS];     // declared length minus bytes so far
  logic [14:0] c_base;
  logic [14:0] d_remaining;
  logic [14:0] e_remaining;
  logic        forward_from_d;
  logic        forward_from_e;

  kind_t        c_kind;
  logic [2:0]   c_port;
  logic         c_first;
  logic         c_last;
  logic [8:0]   c_length;
  flen_t        c_frame_len;
  logic [31:0]  c_crc;
  logic [3:0]   c_pad;
  logic [71:0]  c_block;
  logic         c_entry;
  logic         c_sos;
  logic         c_eos;
  logic [4:0]   c_count;
  logic [143:0] c_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      halted      <= 1'b0;
      in_payload  <= 1'b0;
      c_kind      <= K_NONE;
      c_entry     <= 1'b0;
      lost        <= 1'b0;
      ev_hcheck   <= 1'b0;
      ctrl_valid  <= 1'b0;
      peer_seen   <= 1'b0;
      peer_locked <= 1'b0;
    end else begin
      lost      <= 1'b0;
      ev_hcheck <= 1'b0;
      c_kind    <= K_NONE;
      c_entry   <= 1'b0;
      if (ctrl_ready) ctrl_valid <= 1'b0;

      // peer_locked keeps its value through a loss of lock. It is read
      // only while peer_seen is set.
      if (!in_valid) begin
        halted     <= 1'b0;
        in_payload <= 1'b0;
        peer_seen  <= 1'b0;
      end else if (halted) begin
        in_payload <= 1'b0;
      end else if (in_payload) begin
        c_kind <= K_PAYLOAD;
        if (final_word) in_payload <= 1'b0;
        c_entry <= half || final_word;
      end else if (in_train || in_marker) begin
        // training blocks go on until the host sees the lock
      end else if (!in_hcheck_ok || !type_known) begin
        lost      <= 1'b1;
        ev_hcheck <= 1'b1;
        halted    <= 1'b1;
        c_kind    <= K_LOST;
      end else if (word_type == WT_IDLE) begin
        peer_seen   <= 1'b1;
        peer_locked <= in_word[59];
      end else if (word_type == WT_CTRL) begin
        // A request that finds the previous one still waiting is dropped.
        // The host repeats a request that gets no response.
        if (!ctrl_valid || ctrl_ready) ctrl_valid <= 1'b1;
      end else begin
        in_payload <= 1'b1;
        c_kind     <= K_HEADER;
      end
    end
  end

  // Data registers load every cycle and are qualified by the kinds above.
  // The byte enables and the byte count of the next payload word are
  // registered with final_word, so the entry data takes one mask.
  always_ff @(posedge clk) begin
    if (!in_payload) begin
      keep        <= in_word[54:47] < 8'd9 ? TAIL[9*header_pad +: 9] : 9'h1FF;
      last_count  <= in_word[54:47] < 8'd9 ? 4'd9 - header_pad : 4'd9;
    end else begin
      keep        <= bytes_left <= 9'd9 ? TAIL[9*pad +: 9] : 9'h1FF;
      last_count  <= bytes_left <= 9'd9 ? 4'd9 - pad : 4'd9;
    end
    if (!in_payload) begin
      bytes_left  <= 9'(in_word[54:47]) + 9'd1 - 9'd9;
      final_word  <= in_word[54:47] < 8'd9;
      half        <= 1'b0;
      first_entry <= 1'b1;
      previous    <= '0;
      pad         <= header_pad;
    end else begin
      bytes_left  <= bytes_left - 9'd9;
      final_word  <= bytes_left <= 9'd9;
      half        <= !half && !final_word;
      first_entry <= first_entry && !half && !final_word;
      previous    <= in_word;
      held        <= in_word;
    end
    if (!in_payload && word_type == WT_CTRL && (!ctrl_valid || ctrl_ready)) ctrl_word <= in_word[63:0];

    c_port      <= in_word[59:57];
    c_first     <= in_word[56];
    c_last      <= in_word[55];
    c_length    <= 9'(in_word[54:47]) + 9'd1;
    c_frame_len <= in_word[46:33];
    c_crc       <= in_word[31:0];
    c_base      <= forward_from_d ? d_remaining : forward_from_e ? e_remaining : remaining[in_word[59:57]];
    c_pad       <= header_pad;
    c_block     <= joined;
    c_sos       <= first_entry;
    c_eos       <= final_word;
    c_count     <= 5'(last_count) + (half ? 5'd9 : 5'd0);
    c_data      <= half ? {masked, held} : {72'h0, masked};
  end

  // STAGES C AND D, PAYLOAD CRC
  // The payload is checked in 9-byte blocks aligned to its end. The first
  // block is led by pad zero bytes and the start value is wound back over
  // them, so a short last word needs no byte-wise CRC. Stage C reduces the
  // block to its share of the next CRC, and stage D adds the share of the
  // previous CRC, so neither holds the whole XOR tree.
  logic [31:0] crc_state;
  logic [31:0] crc_next;
  logic [31:0] c_term;
  logic [31:0] crc_start [9];
  logic [31:0] state_mask [32];
  logic [71:0] block_mask [32];

  for (genvar p = 0; p < 9; p++) begin : g_start
    localparam logic [31:0] START = crc_rewind(p);
    assign crc_start[p] = START;
  end

  for (genvar j = 0; j < 32; j++) begin : g_state_column
    localparam logic [31:0] COLUMN = crc_step(32'(1) << j, 72'h0);
    for (genvar i = 0; i < 32; i++) begin : g_bit
      assign state_mask[i][j] = COLUMN[i];
    end
  end

  for (genvar j = 0; j < 72; j++) begin : g_block_column
    localparam logic [31:0] COLUMN = crc_step(32'h0, 72'(1) << j);
    for (genvar i = 0; i < 32; i++) begin : g_bit
      assign block_mask[i][j] = COLUMN[i];
    end
  end

  // Header lengths are worked out in stage C from the value that stage B
  // read, see c_base.
  logic [14:0] c_remaining;
  logic        c_range_error;

  always_comb begin
    c_remaining   = (c_first ? 15'(c_frame_len) : c_base) - 15'(c_length);
    c_range_error = c_frame_len < 14'(FRAME_MIN) || c_frame_len > 14'(FRAME_MAX);
    for (int i = 0; i < 32; i++) c_term[i] = ^(c_block & block_mask[i]);
  end

  kind_t        d_kind;
  logic         d_range_error;
  logic [2:0]   d_port;
  logic         d_first;
  logic         d_last;
  flen_t        d_frame_len;
  logic [31:0]  d_crc;
  logic [3:0]   d_pad;
  logic [31:0]  d_term;
  logic         d_entry;
  logic         d_sos;
  logic         d_eos;
  logic [4:0]   d_count;
  logic [143:0] d_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      d_kind  <= K_NONE;
      d_entry <= 1'b0;
    end else begin
      d_kind  <= c_kind;
      d_entry <= c_kind == K_PAYLOAD && c_entry;
    end
  end

  always_ff @(posedge clk) begin
    d_remaining   <= c_remaining;
    d_range_error <= c_range_error;
    d_port        <= c_port;
    d_first       <= c_first;
    d_last        <= c_last;
    d_frame_len   <= c_frame_len;
    d_crc         <= c_crc;
    d_pad         <= c_pad;
    d_term        <= c_term;
    d_sos         <= c_sos;
    d_eos         <= c_eos;
    d_count       <= c_count;
    d_data        <= c_data;
  end

  for (genvar i = 0; i < 32; i++) begin : g_crc
    assign crc_next[i] = ^(crc_state & state_mask[i]) ^ d_term[i];
  end

  logic [31:0] crc_expect;              // inverted CRC field of the header

  always_ff @(posedge clk) begin
    if (d_kind == K_HEADER) begin
      crc_state  <= crc_start[d_pad];
      crc_expect <= ~d_crc;
    end else if (d_kind == K_PAYLOAD) begin
      crc_state <= crc_next;
    end
  end

  // STAGE E, CRC COMPARE AND LENGTH CHECK
  // The compare and the length checks are registered here, so the frame
  // decision of stage F starts from flops.
  kind_t        e_kind;
  logic         e_range_error;
  logic [2:0]   e_port;
  logic         e_first;
  logic         e_last;
  flen_t        e_frame_len;
  logic         e_entry;
  logic         e_sos;
  logic         e_eos;
  logic [4:0]   e_count;
  logic [143:0] e_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      e_kind  <= K_NONE;
      e_entry <= 1'b0;
    end else begin
      e_kind  <= d_kind;
      e_entry <= d_entry;
    end
  end

  always_ff @(posedge clk) begin
    e_remaining   <= d_remaining;
    e_range_error <= d_range_error;
    e_port        <= d_port;
    e_first       <= d_first;
    e_last        <= d_last;
    e_frame_len   <= d_frame_len;
    e_sos         <= d_sos;
    e_eos         <= d_eos;
    e_count       <= d_count;
    e_data        <= d_data;
  end

  kind_t        f_kind;
  logic [2:0]   f_port;
  logic         f_first;
  logic         f_last;
  flen_t        f_frame_len;
  logic         f_length_error;
  logic         f_crc_error;
  logic         f_entry;
  logic         f_sos;
  logic         f_eos;
  logic [4:0]   f_count;
  logic [143:0] f_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      f_kind  <= K_NONE;
      f_entry <= 1'b0;
    end else begin
      f_kind  <= e_kind;
      f_entry <= e_entry;
    end
  end

  // The CRC register holds a segment's result only while its eos entry is
  // in stage E, because the next header in stage D reloads it.
  always_ff @(posedge clk) begin
    f_port         <= e_port;
    f_first        <= e_first;
    f_last         <= e_last;
    f_frame_len    <= e_frame_len;
    f_length_error <= (e_first && e_range_error) || e_remaining[14]
                      || (e_last && e_remaining != 15'd0);
    f_crc_error    <= crc_state != crc_expect;
    f_sos          <= e_sos;
    f_eos          <= e_eos;
    f_count        <= e_count;
    f_data         <= e_data;
  end

  // STAGE F, FRAME TRACKING AND OUTPUT
  frame_t      frame_state [NPORTS];
  logic [7:0]  owed;                   // ports that still need an abort, all after reset
  logic [7:0]  owed_next;
  logic        owed_link;              // the owed abort is a link loss, every port owed
  logic        owed_link_next;
  logic        seg_owed;               // owed[seg_port], registered
  logic        owed_at_port;
  logic        seg_owed_next;
  frame_t      f_state;                // frame_state[f_port], registered
  frame_t      eos_state;
  logic        eos_update;
  logic [2:0]  seg_port;
  logic        seg_first;
  logic        seg_last;
  flen_t       seg_frame_len;
  logic        seg_pass;               // segment goes to the packer
  logic        seg_len_error;
  logic        seg_lost;               // an entry with sos or eos was not written
  logic        seg_overflow;           // a middle entry was not written
  logic        segment_open;           // sos written, eos not yet offered
  logic        running;                // low in the cycle reset ends
  logic        drop_data;              // an entry was dropped in the last cycle
  logic        drop_abort;             // an abort was dropped in the last cycle
  logic [7:0]  drop_mask;
  logic [7:0]  drop_owed;

  frame_t      header_state;
  logic        header_pass;
  logic        header_abort;
  logic        crc_error;
  logic        entry_live;
  logic        offer_abort;
  logic        offer_data;
  logic [7:0]  abort_mask;
  logic [1:0]  abort_cause;
  logic [1:0]  eos_status;

  always_comb begin
    header_state     = f_state;
    header_pass      = f_first || header_state == F_OPEN;
    header_abort     = f_first && header_state == F_OPEN;
    crc_error        = f_crc_error;
    entry_live       = f_entry && seg_pass && !seg_lost && !(seg_overflow && !f_eos);

    if (seg_overflow)       eos_status = SEG_OVERFLOW;
    else if (crc_error)     eos_status = SEG_CRC_ERR;
    else if (seg_len_error) eos_status = SEG_LEN_ERR;
    else                    eos_status = SEG_OK;

    // An entry of a port that is owed an abort gives its slot to the abort.
    // A length abort carries its own port only, and an owed link abort,
    // which covers every port, takes its slot.
    offer_data  = entry_live && !seg_owed;
    offer_abort = 1'b0;
    abort_mask  = owed;
    abort_cause = owed_link ? ABORT_LINK : ABORT_OVERFLOW;
    if (f_kind == K_LOST) begin
      offer_abort = 1'b1;
      abort_mask  = 8'hFF;
      abort_cause = ABORT_LINK;
    end else if (f_kind == K_HEADER && header_abort) begin
      offer_abort = 1'b1;
      if (!owed_link) begin
        abort_mask  = 8'h01 << f_port;
        abort_cause = ABORT_LEN;
      end
    end else if (!offer_data && owed != 8'h00 && !segment_open) begin
      offer_abort = 1'b1;
    end

    // The data field is not cleared in an abort, to keep the 144-bit mux
    // off the output. Abort entries carry no meaning there.
    seg_valid      = running && (offer_data || offer_abort);
    seg_entry      = '0;
    seg_entry.data = f_data;
    if (offer_abort) begin
      seg_entry.kind        = ENTRY_ABORT;
      seg_entry.abort_mask  = abort_mask;
      seg_entry.abort_cause = abort_cause;
    end else begin
      seg_entry.kind      = ENTRY_DATA;
      seg_entry.port      = seg_port;
      seg_entry.sos       = f_sos;
      seg_entry.eos       = f_eos;
      seg_entry.first     = seg_first;
      seg_entry.last      = seg_last;
      seg_entry.frame_len = f_sos && seg_first ? seg_frame_len : '0;
      seg_entry.count     = f_count;
      seg_entry.status    = f_eos ? eos_status : SEG_OK;
    end

    owed_next      = owed;
    owed_link_next = owed_link;
    if (offer_abort && running) begin
      owed_next = seg_ready ? owed & ~abort_mask : owed | abort_mask;
      if (abort_cause == ABORT_LINK) owed_link_next = !seg_ready;
    end
    if (offer_data && !seg_ready && (f_sos || f_eos)) owed_next[seg_port] = 1'b1;

    // owed_next of the segment's port, written out so that only a header
    // needs the port mux
    owed_at_port = owed[f_port];
    if (f_kind == K_HEADER) begin
      seg_owed_next = offer_abort && running ? !seg_ready && (owed_at_port || header_abort) : owed_at_port;
    end else begin
      seg_owed_next = offer_abort && running ? !seg_ready && (f_kind == K_LOST || seg_owed) : seg_owed;
      if (offer_data && !seg_ready && (f_sos || f_eos)) seg_owed_next = 1'b1;
    end

    eos_update = f_kind == K_PAYLOAD && f_entry && seg_pass && f_eos;
    if (seg_last)
      eos_state = F_IDLE;
    else if (seg_lost || seg_overflow || (entry_live && seg_owed) || (offer_data && !seg_ready)
             || crc_error || seg_len_error)
      eos_state = F_DEAD;
    else
      eos_state = F_OPEN;
  end

  // The state of a header's port is read in stage E. Stage F can only be
  // ending a segment or dropping the lock at that moment, because two
  // headers are at least two cycles apart.
  always_ff @(posedge clk) begin
    if (f_kind == K_LOST) f_state <= F_IDLE;
    else if (eos_update && seg_port == e_port) f_state <= eos_state;
    else f_state <= frame_state[e_port];
  end

  // remaining[] is written at every header in stage E, and two headers are
  // at least two cycles apart. Stage B therefore takes the value of a
  // header of the same port that is in stage D or E at that moment.
  assign forward_from_d = d_kind == K_HEADER && d_port == in_word[59:57];
  assign forward_from_e = e_kind == K_HEADER && e_port == in_word[59:57];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int p = 0; p < NPORTS; p++) remaining[p] <= '0;
    end else if (e_kind == K_HEADER) begin
      remaining[e_port] <= e_remaining;
    end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running       <= 1'b0;
      owed          <= 8'hFF;
      owed_link     <= 1'b1;
      seg_owed      <= 1'b1;
      seg_pass      <= 1'b0;
      seg_lost      <= 1'b0;
      seg_overflow  <= 1'b0;
      seg_len_error <= 1'b0;
      segment_open  <= 1'b0;
      ev_crc        <= 1'b0;
      ev_len        <= 1'b0;
      ev_overflow   <= 1'b0;
      drop_data     <= 1'b0;
      drop_abort    <= 1'b0;
      drop_mask     <= '0;
      drop_owed     <= '0;
      for (int p = 0; p < NPORTS; p++) frame_state[p] <= F_IDLE;
    end else begin
      running     <= 1'b1;
      ev_crc      <= 1'b0;
      ev_len      <= 1'b0;

      // The overflow pulse is decided a cycle after the drop, from
      // registers, to keep it off the output decision.
      drop_data   <= !seg_ready && running && offer_data;
      drop_abort  <= !seg_ready && running && offer_abort;
      drop_mask   <= abort_mask;
      drop_owed   <= owed;
      ev_overflow <= drop_data || (drop_abort && (drop_mask & ~drop_owed) != 8'h00);

      // Owed aborts
      owed      <= owed_next;
      owed_link <= owed_link_next;
      seg_owed  <= seg_owed_next;

      case (f_kind)
        K_LOST: begin
          seg_pass     <= 1'b0;
          segment_open <= 1'b0;
          for (int p = 0; p < NPORTS; p++) frame_state[p] <= F_IDLE;
        end

        K_HEADER: begin
          seg_port      <= f_port;
          seg_first     <= f_first;
          seg_last      <= f_last;
          seg_frame_len <= f_frame_len;
          seg_pass      <= header_pass;
          seg_len_error <= f_length_error;
          seg_lost      <= 1'b0;
          seg_overflow  <= 1'b0;
          segment_open  <= 1'b0;
          if (header_abort) ev_len <= 1'b1;
          if (header_pass) begin
            frame_state[f_port] <= F_OPEN;
          end else begin
            if (header_state == F_IDLE) ev_len <= 1'b1;
            if (f_last) frame_state[f_port] <= F_IDLE;
          end
        end

        K_PAYLOAD: begin
          if (f_entry && seg_pass) begin
            if (entry_live && seg_owed) begin
              seg_lost <= 1'b1;
            end else if (offer_data && !seg_ready) begin
              if (f_sos || f_eos) seg_lost <= 1'b1;
              else seg_overflow <= 1'b1;
            end
            if (offer_data && seg_ready && f_sos && !f_eos) segment_open <= 1'b1;
            if (f_eos) begin
              segment_open          <= 1'b0;
              frame_state[seg_port] <= eos_state;
              if (offer_data && seg_ready && !seg_overflow) begin
                ev_crc <= crc_error;
                ev_len <= !crc_error && seg_len_error;
              end
            end
          end
        end

        default: ;
      endcase
    end
  end

endmodule
