// Return buffer read side: complete segments to the link transmitter, ports in turn.
module return_reader
  import hnic_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  ready_any,        // a complete segment is waiting
  output logic [7:0]  picked,           // one-hot, segment counted out of ready
  output logic [7:0]  taken,            // one-hot, descriptor read, slot free
  output logic [7:0]  word_read,        // one-hot, word freed

  output logic [5:0]  desc_addr,
  input  logic [42:0] desc_data,        // {crc, count, words, last, bad}, crc final

  output logic        ram_re,
  output logic [9:0]  ram_addr,
  input  logic [71:0] ram_data,         // two cycles after ram_re

  output logic        seg_valid,
  input  logic        seg_ready,
  output logic [71:0] seg_word
);

  localparam int FIFO_DEPTH  = 16;
  localparam int ISSUE_BELOW = FIFO_DEPTH - 2;  // two reads can be in the RAM
  localparam int PREFETCH    = 4;

  // PER-PORT READ STATE
  logic [6:0] rd_ptr    [NPORTS];
  logic [2:0] read_slot [NPORTS];
  logic [5:0] seg_index [NPORTS];       // segments of the open frame already taken

  // STAGE P0, PICK
  // The next port is chosen round robin a cycle ahead and picked while
  // stage P1 is empty and stage P2 or the stage E register is empty, so
  // picks are at least two cycles apart. A choice a cycle old is still
  // good, because only a pick lowers a count, and ready_any drops the
  // picked port for the cycle in which its count is still the old one.
  // Stage E spends a cycle more than the segment's word count on it, and
  // at least two, so a segment of one word takes two cycles, as on the
  // link.
  logic       p1_valid;
  logic [2:0] p1_port;
  logic       p2_valid;
  logic [2:0] p2_port;
  logic       p2_move;
  logic       st_valid;
  logic [7:0] upper;                    // ports after the last pick
  logic [7:0] masked;
  logic [7:0] masked_below;
  logic [7:0] ready_below;
  logic       any_masked;
  logic [7:0] choice;
  logic [7:0] choice_q;
  logic [7:0] upper_after_q;            // upper once choice_q is picked

  // The prefix ORs are built from pairs and quads kept as nets of their
  // own. Mapped freely in the whole design they became a chain of nine LUT
  // levels from ready_any, because area recovery may deepen any cone that
  // is shorter than the longest one elsewhere.
  (* keep *) logic [3:0] masked_pair;   // ports 2i and 2i + 1
  (* keep *) logic [1:0] masked_quad;   // ports 4i to 4i + 3
  (* keep *) logic [2:0] ready_pair;
  (* keep *) logic       ready_quad;    // ports 0 to 3

  // OR of the bits below each one, from bits 0, 2, 4 and 6, pairs 0 and 2
  // and quad 0
  function automatic logic [7:0] below_of(input logic [3:0] even, input logic [1:0] pair,
                                          input logic quad);
    return {quad | pair[1] | even[3], quad | pair[1], quad | even[2], quad,
            pair[0] | even[1], pair[0], even[0], 1'b0};
  endfunction

  always_comb begin
    masked = ready_any & upper;
    for (int i = 0; i < 4; i++) masked_pair[i] = masked[2*i] | masked[2*i+1];
    for (int i = 0; i < 3; i++) ready_pair[i] = ready_any[2*i] | ready_any[2*i+1];
    for (int i = 0; i < 2; i++) masked_quad[i] = masked_pair[2*i] | masked_pair[2*i+1];
    ready_quad = ready_pair[0] | ready_pair[1];
    masked_below = below_of({masked[6], masked[4], masked[2], masked[0]},
                            {masked_pair[2], masked_pair[0]}, masked_quad[0]);
    ready_below  = below_of({ready_any[6], ready_any[4], ready_any[2], ready_any[0]},
                            {ready_pair[2], ready_pair[0]}, ready_quad);
    any_masked   = masked_quad != '0;
    choice       = any_masked ? masked & ~masked_below : ready_any & ~ready_below;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      choice_q      <= '0;
      upper_after_q <= '1;
      upper         <= '1;
    end else begin
      choice_q      <= choice;
      upper_after_q <= any_masked ? masked_below : ready_below;
      if (|picked) upper <= upper_after_q;
    end

  // P2 is free for a pick's descriptor two cycles on if it is empty now or
  // moves on now, which it does whenever stage E's register is empty.
  assign picked = choice_q & {8{!p1_valid && !(p2_valid && st_valid)}};

  always_ff @(posedge clk or posedge rst)
    if (rst) p1_valid <= 1'b0;
    else     p1_valid <= |picked;

  always_ff @(posedge clk)
    if (|picked) p1_port <= {|(choice_q & 8'hF0), |(choice_q & 8'hCC), |(choice_q & 8'hAA)};

  // STAGE P1, DESCRIPTOR ADDRESS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      p2_valid <= 1'b0;
      for (int n = 0; n < NPORTS; n++) read_slot[n] <= '0;
    end else if (p1_valid) begin
      p2_valid           <= 1'b1;
      read_slot[p1_port] <= read_slot[p1_port] + 1'b1;
    end else if (p2_move) begin
      p2_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (p1_valid) begin
      p2_port   <= p1_port;
      desc_addr <= {p1_port, read_slot[p1_port]};
    end

  // STAGE P2, DESCRIPTOR
  logic [2:0]  st_port;
  logic [4:0]  st_words;
  logic [3:0]  st_count;
  logic [31:0] st_crc;
  logic        st_last;
  logic        st_bad;
  logic        e_take;

  assign p2_move = p2_valid && (!st_valid || e_take);
  assign taken   = p2_move ? 8'(1) << p2_port : '0;

  always_ff @(posedge clk or posedge rst)
    if (rst)          st_valid <= 1'b0;
    else if (p2_move) st_valid <= 1'b1;
    else if (e_take)  st_valid <= 1'b0;

  always_ff @(posedge clk)
    if (p2_move) begin
      st_port <= p2_port;
      {st_crc, st_count, st_words, st_last, st_bad} <= desc_data;
    end

  // STAGE E, WORD READS AND HEADER
  logic        e_busy;
  logic [2:0]  e_port;
  logic [6:0]  e_addr;
  logic [4:0]  e_left;                  // words still to read
  logic        e_empty;                 // e_left == 0
  logic [31:0] e_crc;
  logic        e_pushed;
  logic [5:0]  e_index;                 // segments of the frame before this one
  logic        e_last;
  logic        e_bad;
  logic [7:0]  e_len_m1;
  logic [13:0] e_base;                  // bytes in the earlier segments of the frame
  logic [4:0]  e_words;
  logic        e_fresh;                 // first cycle after the load
  logic [4:0]  e_target;                // reads issued once the header may be offered
  logic [4:0]  issued;                  // reads issued since reset, modulo 32
  logic        issue;
  logic        header_push;
  logic [4:0]  pay_count;
  logic [4:0]  hdr_count;

  // The next segment is loaded in the cycle in which the header of the
  // last one is pushed, once all its reads are issued.
  assign e_take      = st_valid && (!e_busy || (e_empty && (e_pushed || header_push)));
  assign issue       = e_busy && !e_empty && pay_count < 5'(ISSUE_BELOW);
  assign header_push = e_busy && !e_fresh && !e_pushed && !hdr_count[4];

  // The read pointer and segment index of a port move when its segment
  // enters stage E, where segments are taken one at a time in order.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int n = 0; n < NPORTS; n++) begin
        rd_ptr[n]    <= '0;
        seg_index[n] <= '0;
      end
    end else begin
      for (int n = 0; n < NPORTS; n++)
        if (e_take && st_port == 3'(n)) begin
          rd_ptr[n]    <= rd_ptr[n] + 7'(st_words);
          seg_index[n] <= st_last ? 6'd0 : seg_index[n] + 1'b1;
        end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      e_busy   <= 1'b0;
      e_pushed <= 1'b0;
      e_left   <= '0;
      e_empty  <= 1'b1;
      e_fresh  <= 1'b0;
      issued   <= '0;
    end else begin
      e_fresh <= e_take;
      if (issue) issued <= issued + 1'b1;
      if (e_take) begin
        e_busy   <= 1'b1;
        e_pushed <= 1'b0;
        e_left   <= st_words;
        e_empty  <= st_words == '0;
      end else if (e_busy && e_empty && e_pushed) begin
        e_busy <= 1'b0;
      end else begin
        if (issue) begin
          e_left  <= e_left - 1'b1;
          e_empty <= e_left == 5'd1;
        end
        if (header_push) e_pushed <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (e_take) begin
      e_port   <= st_port;
      e_addr   <= rd_ptr[st_port];
      e_crc    <= st_crc;
      e_target <= issued + (st_words < 5'(PREFETCH) ? st_words : 5'(PREFETCH));
      e_index  <= seg_index[st_port];
      e_last   <= st_last;
      e_bad    <= st_bad;
      e_len_m1 <= 8'({st_words - 1'b1, 3'b000}) + 8'(st_words - 1'b1) + 8'(st_count - 1'b1);
      e_words  <= st_words;
    end else if (issue) begin
      e_addr <= e_addr + 1'b1;
    end

  // The frame length base is ready a cycle after the load, well before the
  // header can be pushed.
  always_ff @(posedge clk) e_base <= {e_index, 8'h00} - {6'h00, e_index, 2'b00};

  assign ram_re    = issue;
  assign ram_addr  = {e_port, e_addr};
  assign word_read = issue ? 8'(1) << e_port : '0;

  logic [13:0] frame_len;
  logic [63:0] header;

  assign frame_len = e_last ? e_base + 14'(e_len_m1) + 1'b1 : '0;
  assign header    = {WT_SEG, e_port, e_index == '0, e_last, e_len_m1, frame_len, e_last && e_bad, e_crc};

  // OUTPUT FIFOS
  // Payload words and headers wait in two LUT RAM FIFOs in segment order.
  // A header is offered once the payload FIFO has taken as many words as
  // its target, which is its first PREFETCH payload words, or all of them.
  // The reads behind them then keep pace with the link, which takes one
  // payload word in every cycle after the header. Targets and the count of
  // words taken run modulo 32, and a target is never more than 15 behind
  // or 6 ahead of that count.
  logic [1:0]  in_ram;                  // reads on their way out of the EBR
  logic [71:0] pay_ram [FIFO_DEPTH];
  logic [4:0]  pay_wr;                  // words taken, modulo 32
  logic [3:0]  pay_rd;
  logic        pay_push;
  logic        pay_pop;
  logic [73:0] hdr_ram [FIFO_DEPTH];    // {target, payload words, header}
  logic [3:0]  hdr_wr, hdr_rd;
  logic        hdr_empty;               // hdr_count == 0
  logic        hdr_pop;
  logic        header_ok;
  logic        target_missed;
  logic        missed_new;              // by the target being pushed
  logic        missed_head;             // by the target at the head
  logic        sending;                 // payload words of a taken header
  logic [4:0]  send_left;               // payload words still to send
  logic [73:0] hdr_head;

  assign pay_push      = in_ram[1];
  assign pay_pop       = sending;
  assign hdr_head      = hdr_ram[hdr_rd];
  assign hdr_pop       = !sending && header_ok && seg_ready;
  // Both targets are compared and the result selected afterwards, so the
  // header LUT RAM read is not in series with the empty test.
  assign missed_new    = 5'(pay_wr - e_target) >= 5'd16;
  assign missed_head   = 5'(pay_wr - hdr_head[73:69]) >= 5'd16;
  assign target_missed = hdr_empty ? missed_new : missed_head;

  always_ff @(posedge clk) begin
    if (pay_push)    pay_ram[pay_wr[3:0]] <= ram_data;
    if (header_push) hdr_ram[hdr_wr] <= {e_target, e_words, header};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_ram    <= '0;
      pay_wr    <= '0;
      pay_rd    <= '0;
      pay_count <= '0;
      hdr_wr    <= '0;
      hdr_rd    <= '0;
      hdr_count <= '0;
      hdr_empty <= 1'b1;
      sending   <= 1'b0;
      send_left <= '0;
      header_ok <= 1'b0;
    end else begin
      in_ram    <= {in_ram[0], issue};
      pay_count <= pay_count + 5'(pay_push) - 5'(pay_pop);
      if (header_push && !hdr_pop) begin
        hdr_count <= hdr_count + 1'b1;
        hdr_empty <= 1'b0;
      end else if (!header_push && hdr_pop) begin
        hdr_count <= hdr_count - 1'b1;
        hdr_empty <= hdr_count == 5'd1;
      end
      if (pay_push)    pay_wr <= pay_wr + 1'b1;
      if (pay_pop)     pay_rd <= pay_rd + 1'b1;
      if (header_push) hdr_wr <= hdr_wr + 1'b1;
      if (hdr_pop)     hdr_rd <= hdr_rd + 1'b1;

      if (hdr_pop) begin
        sending   <= 1'b1;
        send_left <= hdr_head[68:64];
      end else if (sending) begin
        send_left <= send_left - 1'b1;
        if (send_left == 5'd1) sending <= 1'b0;
      end

      // Only used when no header is taken in this cycle. It ignores this
      // cycle's push, which can delay an offer by a cycle.
      header_ok <= (!hdr_empty || header_push) && !target_missed;
    end

  assign seg_valid = sending || header_ok;

  // OUTPUT WORD
  // seg_word is a register loaded with the word due in the next cycle, so
  // that the payload count link_tx_core derives from a header starts at a
  // flop. A payload word must therefore be in the FIFO a cycle before it
  // is sent, which the prefetch covers. A header pushed into an empty FIFO
  // is taken from the push, because the LUT RAM write lands at the edge.
  logic       next_payload;
  logic [3:0] pay_next_rd;

  assign next_payload = hdr_pop || (sending && send_left != 5'd1);
  assign pay_next_rd  = sending ? pay_rd + 1'b1 : pay_rd;

  always_ff @(posedge clk or posedge rst)
    if (rst)                  seg_word <= '0;
    else if (next_payload)    seg_word <= pay_ram[pay_next_rd];
    else if (hdr_empty)       seg_word <= {8'h00, header};
    else                      seg_word <= {8'h00, hdr_head[63:0]};

`ifndef SYNTHESIS
  always @(posedge clk)
    if (next_payload && pay_count <= 5'(sending))
      $error("return_reader: payload word not in the FIFO a cycle before it is due");
`endif

endmodule
