// TX FIFO of one MAC, one EBR written 36 bits wide and read 9 bits wide.
// verilator lint_off PROCASSINIT
module gmac_tx_fifo
  import hnic_pkg::*;
(
  // WRITE SIDE, core_clk
  input  logic        wr_clk,
  input  logic        wr_rst,
  output logic        wr_open,        // handshake done, writes allowed
  output logic        wr_ready,       // room for one 36-bit write
  input  logic        wr_valid,
  input  logic [35:0] wr_data,

  // READ SIDE, tx_clk
  input  logic        rd_clk,
  input  logic        rd_rst,         // synchronous, already in rd_clk
  output logic        rd_open,
  output logic        rd_valid,
  output logic [8:0]  rd_entry,
  output logic [11:0] rd_pos,         // entry position of rd_entry if it is a start
  output logic [2:0]  rd_kind,        // rd_entry is a start, good end, bad end
  input  logic        rd_pop,
  output logic [11:0] rd_written,     // entries written, as seen by the read side
  input  logic        peek_req,       // held until peek_valid
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] peek_pos,       // entry position, bit 11 unused
  // verilator lint_on UNUSEDSIGNAL
  output logic        peek_valid,
  output logic        peek_good       // the peeked entry is a good end
);

  localparam int SKID_DEPTH = 5;

  function automatic logic [9:0] gray10(input logic [9:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [11:0] gray12(input logic [11:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [9:0] binary10(input logic [9:0] g);
    logic [9:0] b;
    b[9] = g[9];
    for (int i = 8; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  function automatic logic [11:0] binary12(input logic [11:0] g);
    logic [11:0] b;
    b[11] = g[11];
    for (int i = 10; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // POINTERS
  // The pointers have no reset. A reset only stops their increment, so the
  // peer never samples a pointer that was not really held, and each pointer
  // is cleared in the handshake while the peer ignores it.
  logic [9:0]  wr_word = '0;          // 36-bit words written
  logic [9:0]  wr_gray = '0;
  logic [11:0] rd_ptr = '0;           // 9-bit entries read from the EBR
  logic [11:0] rd_gray = '0;

  (* async_reg = "true" *) logic [11:0] rd_gray_w1 = '0, rd_gray_w2 = '0;
  (* async_reg = "true" *) logic [9:0]  wr_gray_r1 = '0, wr_gray_r2 = '0;
  (* async_reg = "true" *) logic [1:0]  ack_w = '0, down_w = '0;
  (* async_reg = "true" *) logic [1:0]  req_r = '0;

  // WRITE SIDE HANDSHAKE
  typedef enum logic [1:0] {W_CLOSED, W_REQUEST, W_OPEN} wr_state_t;
  wr_state_t   wr_state;
  logic        request;
  logic        rd_down = 1'b1;
  logic [9:0]  rd_word_w = '0;        // words fully read, write side copy
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] rd_entry_w;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]  used;
  logic        wr_push;

  always_ff @(posedge wr_clk) begin
    rd_gray_w1 <= rd_gray;
    rd_gray_w2 <= rd_gray_w1;
    ack_w      <= {ack_w[0], rd_open};
    down_w     <= {down_w[0], rd_down};
    rd_word_w  <= rd_entry_w[11:2];
  end

  assign rd_entry_w = binary12(rd_gray_w2);

  wr_state_t wr_next;

  always_comb begin
    wr_next = wr_state;
    case (wr_state)
      W_CLOSED:  if (!ack_w[1] && !down_w[1]) wr_next = W_REQUEST;
      W_REQUEST: if (down_w[1]) wr_next = W_CLOSED;
                 else if (ack_w[1] && rd_gray_w2 == '0 && rd_word_w == '0) wr_next = W_OPEN;
      W_OPEN:    if (!ack_w[1] || down_w[1]) wr_next = W_CLOSED;
      default:   wr_next = W_CLOSED;
    endcase
  end

  // The request crosses to the read side, so it is a flop of its own and
  // never a decode of the state, which could glitch between two states.
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_state <= W_CLOSED;
      request  <= 1'b0;
    end else begin
      wr_state <= wr_next;
      request  <= wr_next != W_CLOSED;
    end

  // The room flag is registered and allows for a write in the cycle it is
  // computed, so the FIFO holds at most 511 words.
  logic room;

  assign wr_open  = wr_state == W_OPEN;
  assign used     = wr_word - rd_word_w;
  assign wr_ready = wr_open && room;
  assign wr_push  = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) room <= used < 10'd511;

  always_ff @(posedge wr_clk)
    if (wr_state == W_CLOSED && !ack_w[1]) begin
      wr_word <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_word <= wr_word + 1'b1;
      wr_gray <= gray10(wr_word + 1'b1);
    end

  // READ SIDE HANDSHAKE
  logic [9:0] wr_word_r = '0;
  logic       rd_open_q = 1'b0;

  always_ff @(posedge rd_clk) begin
    wr_gray_r1 <= wr_gray;
    wr_gray_r2 <= wr_gray_r1;
    req_r      <= {req_r[0], request};
    wr_word_r  <= binary10(wr_gray_r2);
  end

  assign rd_written = {wr_word_r, 2'b00};

  always_ff @(posedge rd_clk)
    if (rd_rst) rd_down <= 1'b1;
    else if (!req_r[1]) rd_down <= 1'b0;

  always_ff @(posedge rd_clk)
    if (rd_rst || rd_down || !req_r[1]) rd_open_q <= 1'b0;
    else if (wr_gray_r2 == '0 && wr_word_r == '0 && rd_gray == '0) rd_open_q <= 1'b1;

  assign rd_open = rd_open_q;

  // MEMORY
  logic        ram_rd_en;
  logic [10:0] ram_rd_addr;
  logic [8:0]  ram_rd_data;

  gmac_tx_ram u_ram (
    .wr_clk  (wr_clk),
    .wr_en   (wr_push),
    .wr_row  (wr_word[8:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data)
  );

  // PREFETCH
  // Reads run ahead of the start gate into a small skid buffer, and pad
  // entries are dropped on the way in. A peek reads one entry out of order
  // for the end check of a frame and does not move the read pointer.
  logic [11:0] available;
  logic        more_one, more_two;     // entries left to read, one cycle old
  logic        issued;                 // a prefetch read went out last cycle
  logic        unread;
  logic [2:0]  reserved;               // skid entries held or on their way
  logic        skid_room;
  logic        issue;
  logic        peek_issue;
  logic        peek_wait;
  logic        s1_valid, s1_peek;
  logic [9:0]  s1_word;
  logic        s2_valid, s2_peek;
  logic [9:0]  s2_word;
  logic        s3_valid;
  logic        s3_pad;
  logic [8:0]  s3_entry;
  logic [9:0]  s3_word;
  logic [2:0]  s3_kind;

  // The level is compared a cycle late, so a read issued in that cycle is
  // allowed for by asking for two entries instead of one. The write pointer
  // only grows while the FIFO is open, so the old level never overstates.
  assign available = rd_written - rd_ptr;

  always_ff @(posedge rd_clk) begin
    more_one <= available != '0;
    more_two <= available > 12'd1;
    issued   <= issue;
  end

  assign unread      = issued ? more_two : more_one;
  assign skid_room   = reserved < 3'(SKID_DEPTH);
  assign peek_issue  = rd_open && peek_req && !peek_wait;
  assign issue       = rd_open && !peek_issue && unread && skid_room;
  assign ram_rd_en   = issue || peek_issue;
  assign ram_rd_addr = peek_issue ? peek_pos[10:0] : rd_ptr[10:0];

  always_ff @(posedge rd_clk)
    if (!rd_open && !req_r[1]) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else if (issue) begin
      rd_ptr  <= rd_ptr + 1'b1;
      rd_gray <= gray12(rd_ptr + 1'b1);
    end

  // The EBR output register holds the entry in the second cycle after the
  // read, which is stage s2.
  always_ff @(posedge rd_clk)
    if (!rd_open) begin
      s1_valid   <= 1'b0;
      s2_valid   <= 1'b0;
      peek_wait  <= 1'b0;
      peek_valid <= 1'b0;
    end else begin
      s1_valid   <= ram_rd_en;
      s1_peek    <= peek_issue;
      s1_word    <= rd_ptr[11:2];
      s2_valid   <= s1_valid;
      s2_peek    <= s1_peek;
      s2_word    <= s1_word;
      peek_valid <= s2_valid && s2_peek;
      peek_good  <= ram_rd_data == {1'b1, TXF_END_GOOD};
      if (peek_issue) peek_wait <= 1'b1;
      else if (!peek_req) peek_wait <= 1'b0;
    end

  // ENTRY DECODE
  // Pads are dropped and entry kinds decoded at s2, straight from the EBR
  // output register, and both results are registered at s3 before the skid
  // buffer. A pad gives back its skid slot from s3. Length entries are never
  // taken for a pad, start or end.
  logic [2:0]  s2_kind;
  logic        pad;

  // The two length entries after a start can equal the pad or start code (a
  // length of 2,047 bytes has 0xFF in its low byte, one of 688 has 0x02 in
  // its high byte), so they are passed on whatever they hold.
  logic [1:0] length_entries;

  always_ff @(posedge rd_clk)
    if (!rd_open) length_entries <= '0;
    else if (s2_valid && !s2_peek)
      length_entries <= length_entries != '0 ? length_entries - 1'b1
                      : ram_rd_data == {1'b1, TXF_START} ? 2'd2 : 2'd0;

  assign pad     = ram_rd_data == {1'b1, TXF_PAD} && length_entries == '0;
  assign s2_kind = {ram_rd_data == {1'b1, TXF_START} && length_entries == '0,
                    ram_rd_data == {1'b1, TXF_END_GOOD} && length_entries == '0,
                    ram_rd_data == {1'b1, TXF_END_BAD} && length_entries == '0};

  always_ff @(posedge rd_clk) begin
    s3_valid <= rd_open && s2_valid && !s2_peek && !pad;
    s3_pad   <= rd_open && s2_valid && !s2_peek && pad;
    s3_entry <= ram_rd_data;
    s3_word  <= s2_word;
    s3_kind  <= s2_kind;
  end

  // SKID BUFFER
  // A shift register with its occupancy as a thermometer, so the head entry
  // and its valid flag are flops and the gate sees no read multiplexer. The
  // slots count the reads on their way (s1 to s3), and three in flight plus
  // one at the head take five slots for one entry per cycle. Only the word
  // of an entry is kept, because the gate needs the position of a start
  // alone, and a start is always entry 0 of its word.
  logic [8:0]  skid_entry [SKID_DEPTH];
  logic [9:0]  skid_word [SKID_DEPTH];
  logic [2:0]  skid_kind [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] skid_full;
  logic [SKID_DEPTH-1:0] skid_load;
  logic        skid_push;
  logic        skid_pop;

  assign skid_push = s3_valid;
  assign skid_pop  = rd_pop && skid_full[0];

  always_ff @(posedge rd_clk)
    if (!rd_open) reserved <= '0;
    else reserved <= reserved + 3'(issue) - 3'(skid_pop) - 3'(s3_pad);

  always_comb
    for (int i = 0; i < SKID_DEPTH; i++) begin
      logic above, below;
      above = i < SKID_DEPTH - 1 ? skid_full[i+1] : 1'b0;
      below = i > 0 ? skid_full[i-1] : 1'b1;
      skid_load[i] = skid_push && (skid_pop ? skid_full[i] && !above : !skid_full[i] && below);
    end

  always_ff @(posedge rd_clk)
    if (!rd_open) skid_full <= '0;
    else if (skid_push && !skid_pop) skid_full <= {skid_full[SKID_DEPTH-2:0], 1'b1};
    else if (skid_pop && !skid_push) skid_full <= {1'b0, skid_full[SKID_DEPTH-1:1]};

  always_ff @(posedge rd_clk)
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (skid_load[i]) begin
        skid_entry[i] <= s3_entry;
        skid_word[i]  <= s3_word;
        skid_kind[i]  <= s3_kind;
      end else if (skid_pop && i < SKID_DEPTH - 1) begin
        skid_entry[i] <= skid_entry[i+1];
        skid_word[i]  <= skid_word[i+1];
        skid_kind[i]  <= skid_kind[i+1];
      end
    end

  assign rd_valid = skid_full[0];
  assign rd_entry = skid_entry[0];
  assign rd_pos   = {skid_word[0], 2'b00};
  assign rd_kind  = skid_kind[0];

`ifndef SYNTHESIS
  always_ff @(posedge rd_clk)
    if (rd_open && skid_push && skid_full[SKID_DEPTH-1] && !skid_pop)
      $error("gmac_tx_fifo: entry pushed into a full skid buffer");
`endif

endmodule
