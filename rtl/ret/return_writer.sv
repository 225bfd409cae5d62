// Return buffer write side: received words in, segment words and descriptors out.
module return_writer
  import hnic_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  port_valid,       // from the port stages
  input  logic [7:0]  port_open,
  input  logic [7:0]  port_done,
  input  logic [77:0] port_word [NPORTS],
  output logic [7:0]  port_grant,       // to the port stages, one-hot
  output logic [7:0]  port_pop,

  input  logic [7:0]  region_full,      // 128 words held
  input  logic [7:0]  slots_full,       // 8 segments begun and not yet taken

  output logic        ram_we,
  output logic [9:0]  ram_addr,
  output logic [71:0] ram_data,

  output logic        close_valid,      // to return_finish
  output logic [55:0] close_entry,

  output logic [2:0]  count_port,       // port of the two counts below
  output logic        word_added,
  output logic        segment_begun,

  output logic [7:0]  ev_overrun,
  output logic [7:0]  ev_cut
);

  localparam int SEG_WORDS = 28;
  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  localparam logic [1:0] M_IDLE = 2'd0;
  localparam logic [1:0] M_OPEN = 2'd1;
  localparam logic [1:0] M_DROP = 2'd2;

  typedef struct packed {
    logic [1:0]  mode;
    logic        held;                  // open segment full, waiting for the next word
    logic        nearly;                // open segment one word short of full
    logic [4:0]  words;                 // in the open segment, 1 to 28
    logic [31:0] crc;                   // raw register after the last word
    logic [6:0]  wr_ptr;
    logic [2:0]  next_slot;
  } port_state_t;

  // CRC CONSTANTS
  // Bit 0 of a word goes in first, the reflected order of the Ethernet FCS.
  function automatic logic [31:0] crc_word(input logic [31:0] state, input logic [71:0] data);
    logic [31:0] s;
    s = state;
    for (int i = 0; i < 72; i++) s = (s >> 1) ^ ((s[0] ^ data[i]) ? CRC_POLY : 32'h0);
    return s;
  endfunction

  logic [31:0] state_mask [32];
  logic [71:0] data_mask  [32];

  for (genvar j = 0; j < 32; j++) begin : g_state_column
    localparam logic [31:0] COLUMN = crc_word(32'(1) << j, 72'h0);
    for (genvar i = 0; i < 32; i++) begin : g_bit
      assign state_mask[i][j] = COLUMN[i];
    end
  end

  for (genvar j = 0; j < 72; j++) begin : g_data_column
    localparam logic [31:0] COLUMN = crc_word(32'h0, 72'(1) << j);
    for (genvar i = 0; i < 32; i++) begin : g_bit
      assign data_mask[i][j] = COLUMN[i];
    end
  end

  localparam logic [31:0] CRC_START = crc_word(CRC_INIT, 72'h0);

  // STATE CLEAR
  // The port states sit in LUT RAM, which has no reset, so every entry is
  // written once after a reset before any word is taken.
  logic       cleared;
  logic [2:0] clear_port;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cleared    <= 1'b0;
      clear_port <= '0;
    end else if (!cleared) begin
      clear_port <= clear_port + 1'b1;
      cleared    <= clear_port == 3'd7;
    end

  // REQUESTS
  // The port flags come from the port stages and are several cycles old. A
  // granted port is held off until its done bit, which the stage toggles
  // once the grant has reached the FIFO, comes back with the flags that
  // show the FIFO after the pop. The next word of the port is then the one
  // the writer sees, and every earlier word of the port has passed stage 2
  // and the region and slot counts before the port can be granted again.
  logic [7:0] expect_done;              // done bit the writer waits for, by port
  logic [7:0] held_off;
  logic [7:0] open_q;
  logic [7:0] cut_pending;              // FIFO closed, cut not yet granted
  logic [7:0] request;
  logic [7:0] grant;
  logic [7:0] grant_q;                  // word taken in this cycle
  logic [7:0] cut_grant;
  logic       grant_cut;

  assign held_off  = port_done ^ expect_done;
  assign cut_grant = grant & cut_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      expect_done <= '0;
      open_q      <= '0;
      cut_pending <= '0;
      request     <= '0;
      grant_q     <= '0;
      grant_cut   <= 1'b0;
    end else begin
      expect_done <= expect_done ^ grant;
      open_q      <= port_open;
      cut_pending <= (cut_pending & ~grant) | (open_q & ~port_open);
      request     <= ((port_valid & port_open) | cut_pending) & ~held_off & ~grant & {8{cleared}};
      grant_q     <= grant;
      grant_cut   <= |cut_grant;
    end

  return_arbiter u_arbiter (.clk, .rst, .request, .grant);

  assign port_grant = grant_q;
  assign port_pop   = grant_q & port_valid & ~{8{grant_cut}};

  // STAGE 1, WORD, PORT STATE AND DECISION
  // The word, the port state and the region flags are taken in the cycle
  // after the grant. The word is still at the head of its FIFO then,
  // because the pop reaches the FIFO only later.
  logic        s1_valid;
  logic        s1_cut;
  logic [2:0]  s1_port;
  logic [77:0] s1_word;
  port_state_t s1_state;
  logic        s1_full;
  logic        s1_slots_full;
  logic [2:0]  pop_port;
  logic [77:0] picked_word;

  port_state_t state_ram [NPORTS];
  logic        state_we;
  logic [2:0]  state_wa;
  port_state_t state_wd;

  always_ff @(posedge clk)
    if (state_we) state_ram[state_wa] <= state_wd;

  assign pop_port = {|(grant_q & 8'hF0), |(grant_q & 8'hCC), |(grant_q & 8'hAA)};

  always_comb begin
    picked_word = '0;
    for (int n = 0; n < NPORTS; n++) if (grant_q[n]) picked_word = picked_word | port_word[n];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) s1_valid <= 1'b0;
    else     s1_valid <= grant_cut ? |grant_q : |(grant_q & port_valid);

  always_ff @(posedge clk) begin
    s1_cut        <= grant_cut;
    s1_port       <= pop_port;
    s1_word       <= picked_word;
    s1_state      <= state_ram[pop_port];
    s1_full       <= |(grant_q & region_full);
    s1_slots_full <= |(grant_q & slots_full);
  end

  logic [31:0] s1_term;                 // share of the word in the next CRC

  always_comb
    for (int i = 0; i < 32; i++) s1_term[i] = ^(s1_word[71:0] & data_mask[i]);

  // A segment is closed by writing its descriptor. A full segment gets a
  // descriptor that is not yet counted as ready. The next word of the frame
  // confirms it, while an overrun or a cut rewrites it as the last segment.
  // Closes and confirmations both go through return_finish.
  localparam logic [1:0] WORDS_KEEP = 2'd0;
  localparam logic [1:0] WORDS_ONE  = 2'd1;
  localparam logic [1:0] WORDS_PLUS = 2'd2;

  logic       s1_end;
  logic       write_word;
  logic       begin_segment;
  logic       close;
  logic       close_stored;             // the segment ends before this word
  logic [1:0] close_words;
  logic       close_own;                // count and bad from this word
  logic       close_last;
  logic [1:0] ready_add;
  logic       overrun;
  logic       cut;
  logic [1:0] mode_next;
  logic [1:0] words_from;

  assign s1_end = s1_word[76];

  always_comb begin
    write_word    = 1'b0;
    begin_segment = 1'b0;
    close         = 1'b0;
    close_stored  = 1'b1;
    close_words   = WORDS_KEEP;
    close_own     = 1'b0;
    close_last    = 1'b1;
    ready_add     = 2'd0;
    overrun       = 1'b0;
    cut           = 1'b0;
    mode_next     = s1_state.mode;
    words_from    = WORDS_KEEP;

    if (s1_cut) begin
      if (s1_state.mode == M_OPEN) begin
        close     = 1'b1;
        ready_add = 2'd1;
        cut       = 1'b1;
      end
      mode_next = M_IDLE;
    end else if (s1_state.mode == M_DROP) begin
      if (s1_end) mode_next = M_IDLE;
    end else if (s1_state.mode == M_IDLE || s1_state.held) begin
      if (!s1_full && !s1_slots_full) begin
        write_word    = 1'b1;
        begin_segment = 1'b1;
        ready_add     = {1'b0, s1_state.held};
        mode_next     = M_OPEN;
        words_from    = WORDS_ONE;
        if (s1_end) begin
          close        = 1'b1;
          close_stored = 1'b0;
          close_words  = WORDS_ONE;
          close_own    = 1'b1;
          ready_add    = s1_state.held ? 2'd2 : 2'd1;
          mode_next    = M_IDLE;
        end
      end else begin
        overrun   = 1'b1;
        close     = s1_state.held;
        ready_add = {1'b0, s1_state.held};
        mode_next = s1_end ? M_IDLE : M_DROP;
      end
    end else if (!s1_full) begin
      write_word = 1'b1;
      words_from = WORDS_PLUS;
      if (s1_end) begin
        close        = 1'b1;
        close_stored = 1'b0;
        close_words  = WORDS_PLUS;
        close_own    = 1'b1;
        ready_add    = 2'd1;
        mode_next    = M_IDLE;
      end else if (s1_state.nearly) begin
        close        = 1'b1;
        close_stored = 1'b0;
        close_words  = WORDS_PLUS;
        close_last   = 1'b0;
      end
    end else begin
      overrun   = 1'b1;
      close     = 1'b1;
      ready_add = 2'd1;
      mode_next = s1_end ? M_IDLE : M_DROP;
    end
  end

  // STAGE 2, WRITES
  logic        s2_valid;
  logic [2:0]  s2_port;
  logic        s2_bad;
  logic [3:0]  s2_count;
  logic [71:0] s2_data;
  logic [31:0] s2_crc;
  logic [31:0] s2_term;
  logic [4:0]  s2_words;
  logic [6:0]  s2_wr_ptr;
  logic [2:0]  s2_slot;                 // descriptor slot of a close
  logic [2:0]  s2_next_slot;
  logic        s2_write_word;
  logic        s2_begin;
  logic        s2_close;
  logic        s2_close_stored;
  logic [1:0]  s2_close_words;
  logic        s2_close_own;
  logic        s2_close_last;
  logic [1:0]  s2_ready_add;
  logic        s2_overrun;
  logic        s2_cut;
  logic [1:0]  s2_mode;
  logic [1:0]  s2_words_from;

  always_ff @(posedge clk or posedge rst)
    if (rst) s2_valid <= 1'b0;
    else     s2_valid <= s1_valid;

  always_ff @(posedge clk) begin
    s2_port         <= s1_port;
    s2_bad          <= s1_word[77];
    s2_count        <= s1_word[75:72];
    s2_data         <= s1_word[71:0];
    s2_crc          <= s1_state.crc;
    s2_term         <= s1_term;
    s2_words        <= s1_state.words;
    s2_wr_ptr       <= s1_state.wr_ptr;
    s2_slot         <= begin_segment ? s1_state.next_slot : s1_state.next_slot - 1'b1;
    s2_next_slot    <= begin_segment ? s1_state.next_slot + 1'b1 : s1_state.next_slot;
    s2_write_word   <= write_word;
    s2_begin        <= begin_segment;
    s2_close        <= close;
    s2_close_stored <= close_stored;
    s2_close_words  <= close_words;
    s2_close_own    <= close_own;
    s2_close_last   <= close_last;
    s2_ready_add    <= ready_add;
    s2_overrun      <= overrun;
    s2_cut          <= cut;
    s2_mode         <= mode_next;
    s2_words_from   <= words_from;
  end

  // CRC after this word, of the open segment or of a new one. The state
  // takes it even when no word is written, which does no harm because the
  // port then leaves the open mode.
  logic [31:0] crc_word_in;

  always_comb
    for (int i = 0; i < 32; i++)
      crc_word_in[i] = ^(s2_crc & state_mask[i] & {32{!s2_begin}}) ^ s2_term[i] ^ (s2_begin && CRC_START[i]);

  function automatic logic [4:0] pick_words(input logic [1:0] from, input logic [4:0] words);
    case (from)
      WORDS_ONE:  return 5'd1;
      WORDS_PLUS: return words + 1'b1;
      default:    return words;
    endcase
  endfunction

  // OUTPUTS
  port_state_t state_next;

  always_comb begin
    state_next.mode      = s2_mode;
    state_next.words     = pick_words(s2_words_from, s2_words);
    state_next.held      = s2_mode == M_OPEN && state_next.words == 5'(SEG_WORDS);
    state_next.nearly    = s2_mode == M_OPEN && state_next.words == 5'(SEG_WORDS - 1);
    state_next.crc       = crc_word_in;
    state_next.wr_ptr    = s2_wr_ptr + 7'(s2_write_word);
    state_next.next_slot = s2_next_slot;
  end

  assign state_we = !cleared || s2_valid;
  assign state_wa = cleared ? s2_port : clear_port;
  assign state_wd = cleared ? state_next : '0;

  assign ram_we   = s2_valid && s2_write_word;
  assign ram_addr = {s2_port, s2_wr_ptr};
  assign ram_data = s2_data;

  // A close ending in a word of count bytes has run the CRC over 9 - count
  // zero bytes, which return_finish takes back out.
  assign close_valid = s2_valid && (s2_close || s2_ready_add != '0);
  assign close_entry = {s2_port, s2_slot, s2_close, s2_close_stored ? s2_crc : crc_word_in,
                        s2_close_own ? 4'd9 - s2_count : 4'd0, s2_close_own ? s2_count : 4'd9,
                        pick_words(s2_close_words, s2_words), s2_close_last,
                        s2_close_own ? s2_bad : s2_close_last, s2_ready_add};

  assign count_port    = s2_port;
  assign word_added    = s2_valid && s2_write_word;
  assign segment_begun = s2_valid && s2_begin;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ev_overrun <= '0;
      ev_cut     <= '0;
    end else begin
      ev_overrun <= (s2_valid && s2_overrun) ? 8'(1) << s2_port : '0;
      ev_cut     <= (s2_valid && s2_cut) ? 8'(1) << s2_port : '0;
    end

`ifndef SYNTHESIS
  // The limits and the port state are read in stage 1 and updated after
  // stage 2, so a port must not be granted while an earlier word of it is
  // still on its way. The hold-off makes sure of it.
  always @(posedge clk)
    if (cleared && |(grant & (grant_q | (8'(s1_valid) << s1_port) | (8'(s2_valid) << s2_port))))
      $error("return_writer: port granted with an earlier word in the pipeline");
`endif

endmodule
