// Unit testbench of the return buffer with the link transmitter word logic behind it.
`timescale 1ps/1ps
module tb_return_buffer;
  import hnic_pkg::*;

  localparam int HALF_CLK     = 4167;   // ps, ltx_clk
  localparam int BYTE_PS      = 7999;   // RGMII byte time at 125 MHz + 100 ppm
  localparam int SEG_BYTES    = 252;
  localparam int FIFO_ENTRIES = 16;
  localparam int REGION_WORDS = 128;

  class frame_c;
    int           id;
    int           len;
    bit           bad;
    byte unsigned data [];
    int           words_taken;          // words the buffer accepted
    bit           ended;                // end word accepted
    bit           closed;               // its FIFO closed before the end word
    bit           head_at_close;        // a word of it was at the head as its FIFO closed
  endclass

  // DUT
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [7:0]  in_valid = '0;
  logic [7:0]  in_ready;
  logic [77:0] in_word [NPORTS];
  logic [7:0]  in_open = '0;
  logic        seg_valid;
  logic        seg_ready;
  logic [71:0] seg_word;
  logic [7:0]  ev_overrun;
  logic [7:0]  ev_cut;

  credit_t     credit_limit [NPORTS];
  credit_t     accepted     [NPORTS];
  logic        fwd_locked = 1'b1;
  logic        peer_locked = 1'b1;
  logic        resp_valid = 1'b0;
  logic        resp_ready;
  logic [63:0] resp_word = '0;
  logic [71:0] link_word;

  return_buffer dut (
    .clk, .rst, .in_valid, .in_ready, .in_word, .in_open,
    .seg_valid, .seg_ready, .seg_word, .ev_overrun, .ev_cut
  );

  link_tx_core u_core (
    .clk, .rst, .credit_limit, .accepted, .epoch(4'd3), .generation(4'd7),
    .fwd_locked, .peer_seen(1'b1), .peer_locked, .fallback(1'b0), .resp_valid, .resp_ready, .resp_word,
    .seg_valid, .seg_ready, .seg_word, .word(link_word)
  );

  always #(HALF_CLK) clk = !clk;

  initial
    for (int n = 0; n < NPORTS; n++) begin
      credit_limit[n] = credit_t'(28160 + n);
      accepted[n]     = credit_t'(n * 1000);
      in_word[n]      = '0;
    end

  // RESULTS
  int passed = 0;
  int failed = 0;
  int errors = 0;
  int shown  = 0;                       // errors printed in this test
  int fault  = 0;

  function automatic void error(string text);
    errors++;
    shown++;
    if (shown <= 10) $display("ERROR %0t ps: %s", $time, text);
  endfunction

  task automatic finish_test(string name, int errors_at_start);
    shown = 0;
    if (errors == errors_at_start) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_at_start);
      // A run with a planted fault stops at the first test that catches it
      if (fault != 0) begin
        $display("planted fault %0d", fault);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    end
  endtask

  // REFERENCE CHECKS
  // The IEEE 802.3 CRC-32 and the CRC-8 header check, written byte by byte
  // from the link section.
  function automatic logic [31:0] crc32(byte unsigned bytes [$]);
    logic [31:0] c = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      c ^= 32'(bytes[i]);
      for (int b = 0; b < 8; b++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
    end
    return ~c;
  endfunction

  function automatic logic [7:0] crc8(logic [63:0] w);
    logic [7:0] c = 8'h00;
    for (int i = 63; i >= 0; i--) c = (c[7] ^ w[i]) ? (c << 1) ^ 8'h07 : c << 1;
    return c ^ 8'hA5;
  endfunction

  // SOURCES
  // Each port is a MAC at line rate feeding a 16-entry FIFO. Word j of a
  // frame is complete after the preamble, 9(j+1) data bytes and the five
  // bytes by which the end tag trails the data.
  frame_c      pending    [NPORTS][$];  // frames the MAC has not started
  frame_c      current    [NPORTS];
  int          next_word  [NPORTS];
  longint      frame_start[NPORTS];
  longint      next_start [NPORTS];
  int          gap_max    [NPORTS];     // extra idle bytes after a frame, random up to
  bit          backlog    [NPORTS];     // filled by the test itself, without pacing
  logic [77:0] fifo_word  [NPORTS][$];
  frame_c      fifo_frame [NPORTS][$];
  int          next_id    [NPORTS];
  int          fifo_peak = 0;

  function automatic frame_c make_frame(int port, int len, bit bad);
    frame_c f = new;
    f.id  = next_id[port]++;
    f.len = len;
    f.bad = bad;
    f.data = new[len];
    foreach (f.data[i]) f.data[i] = 8'($urandom);
    f.data[0] = 8'(f.id);
    if (len > 1) f.data[1] = 8'(f.id >> 8);
    return f;
  endfunction

  function automatic void queue_frame(int port, int len, bit bad);
    pending[port].push_back(make_frame(port, len, bad));
  endfunction

  function automatic logic [77:0] frame_word(frame_c f, int j);
    logic [71:0] data = '0;
    int count = 0;
    bit last;
    for (int k = 9 * j; k < 9 * j + 9 && k < f.len; k++) begin
      data[8 * (k - 9 * j) +: 8] = f.data[k];
      count++;
    end
    last = 9 * j + 9 >= f.len;
    return {last && f.bad, last, 4'(count), data};
  endfunction

  function automatic longint word_time(int port, int j);
    frame_c f = current[port];
    int bytes = 9 * (j + 1) < f.len ? 9 * (j + 1) : f.len;
    return frame_start[port] + longint'(8 + bytes + 5) * BYTE_PS;
  endfunction

  function automatic void advance_sources(longint now);
    for (int n = 0; n < NPORTS; n++) begin
      if (!in_open[n] || backlog[n]) continue;
      forever begin
        frame_c f;
        if (current[n] == null) begin
          if (pending[n].size() == 0 || now < next_start[n]) break;
          current[n] = pending[n].pop_front();
          next_word[n] = 0;
          frame_start[n] = now > next_start[n] ? now : next_start[n];
        end
        f = current[n];
        if (now < word_time(n, next_word[n])) break;
        fifo_word[n].push_back(frame_word(f, next_word[n]));
        fifo_frame[n].push_back(f);
        if (fifo_word[n].size() > fifo_peak) fifo_peak = fifo_word[n].size();
        if (fifo_word[n].size() > FIFO_ENTRIES)
          error($sformatf("port %0d: receive FIFO over %0d entries at line rate", n, FIFO_ENTRIES));
        next_word[n]++;
        if (9 * next_word[n] >= f.len) begin
          int wire_bytes = f.len + 4 + 20;
          next_start[n] = frame_start[n] + longint'(wire_bytes + $urandom_range(gap_max[n])) * BYTE_PS;
          current[n] = null;
        end
      end
    end
  endfunction

  // The FIFO closes: its words are discarded and the MAC drops the frame it
  // is receiving.
  function automatic void close_fifo(int n, longint now);
    fifo_word[n].delete();
    fifo_frame[n].delete();
    current[n] = null;
    next_start[n] = now;
  endfunction

  function automatic bit sources_idle();
    for (int n = 0; n < NPORTS; n++)
      if (pending[n].size() != 0 || current[n] != null || fifo_word[n].size() != 0) return 0;
    return 1;
  endfunction

  // ACCOUNTING PER PORT
  frame_c sent [NPORTS][$];             // frames with a word accepted, not yet resolved
  int     count_clean    [NPORTS];
  int     count_bad      [NPORTS];
  int     count_cut      [NPORTS];
  int     count_dropped  [NPORTS];
  int     count_overrun  [NPORTS];      // ev_overrun pulses
  int     count_ev_cut   [NPORTS];      // ev_cut pulses
  int     interrupted    [NPORTS];      // frames open in the buffer when in_open fell
  int     interrupted_maybe [NPORTS];   // frames a close may or may not cut

  function automatic void clear_counts();
    for (int n = 0; n < NPORTS; n++) begin
      count_clean[n]   = 0;
      count_bad[n]     = 0;
      count_cut[n]     = 0;
      count_dropped[n] = 0;
      count_overrun[n] = 0;
      count_ev_cut[n]  = 0;
      interrupted[n]   = 0;
      interrupted_maybe[n] = 0;
    end
  endfunction

  // A frame whose first word was at the head as its FIFO closed, and was
  // not written, was never accepted.
  function automatic bit never_taken(frame_c f);
    return f.words_taken == 0 && f.head_at_close;
  endfunction

  // A received frame is matched to the oldest sent frame with its id. Sent
  // frames ahead of it were dropped whole. A clean frame must equal what was
  // sent. A bad frame is either a bad frame as sent, or a cut one: shorter,
  // whole words, and a prefix of what was sent.
  function automatic void deliver(int p, byte unsigned bytes [$], bit bad);
    int index = -1;
    frame_c f;
    for (int i = 0; i < sent[p].size() && index < 0; i++) begin
      frame_c s = sent[p][i];
      if (bytes[0] == s.data[0] && (bytes.size() < 2 || s.len < 2 || bytes[1] == s.data[1])) index = i;
    end
    if (index < 0) begin
      error($sformatf("port %0d: received frame of %0d bytes matches no sent frame", p, bytes.size()));
      return;
    end
    for (int i = 0; i < index; i++) begin
      f = sent[p].pop_front();
      if (!never_taken(f)) count_dropped[p]++;
    end
    f = sent[p].pop_front();

    for (int i = 0; i < bytes.size() && i < f.len; i++)
      if (bytes[i] != f.data[i]) begin
        error($sformatf("port %0d frame %0d: byte %0d is %02x, sent %02x", p, f.id, i, bytes[i], f.data[i]));
        break;
      end
    if (!bad) begin
      if (bytes.size() != f.len || f.bad)
        error($sformatf("port %0d frame %0d: seen clean with %0d bytes, sent %0d bytes%s", p, f.id,
                        bytes.size(), f.len, f.bad ? " bad" : ""));
      count_clean[p]++;
    end else if (bytes.size() == f.len && f.bad) begin
      count_bad[p]++;
    end else begin
      if (bytes.size() >= f.len || bytes.size() % 9 != 0 || bytes.size() > 9 * (f.words_taken + f.head_at_close))
        error($sformatf("port %0d frame %0d: cut at %0d bytes, sent %0d, %0d words accepted", p, f.id,
                        bytes.size(), f.len, f.words_taken));
      count_cut[p]++;
    end
  endfunction

  // HOST
  // The return link is read word by word as the host's receiver does.
  int           host_left = 0;          // payload words still due
  int           host_port;
  int           host_len;
  bit           host_first, host_last, host_bad;
  int           host_frame_len;
  logic [31:0]  host_crc;
  byte unsigned host_segment [$];
  bit           host_open [NPORTS];
  byte unsigned host_frame  [NPORTS][$];
  longint       link_words = 0;
  longint       segment_words = 0;

  function automatic void host_forget();
    host_left = 0;
    host_segment.delete();
    for (int n = 0; n < NPORTS; n++) begin
      host_open[n] = 0;
      host_frame[n].delete();
    end
  endfunction

  function automatic void end_segment();
    int p = host_port;
    if (crc32(host_segment) != host_crc)
      error($sformatf("port %0d: segment CRC %08x, payload gives %08x", p, host_crc, crc32(host_segment)));
    if (host_first == host_open[p])
      error($sformatf("port %0d: first flag %0d with a frame %s", p, host_first, host_open[p] ? "open" : "closed"));
    if (host_first) host_frame[p].delete();
    if (!host_last) begin
      if (host_len != SEG_BYTES || host_frame_len != 0 || host_bad)
        error($sformatf("port %0d: segment before the last has %0d bytes, length %0d, bad %0d", p,
                        host_len, host_frame_len, host_bad));
    end
    foreach (host_segment[i]) host_frame[p].push_back(host_segment[i]);
    host_open[p] = !host_last;
    if (host_last) begin
      if (host_frame_len != host_frame[p].size())
        error($sformatf("port %0d: length field %0d, frame has %0d bytes", p, host_frame_len, host_frame[p].size()));
      deliver(p, host_frame[p], host_bad);
      host_frame[p].delete();
    end
  endfunction

  function automatic void host_word(logic [71:0] w);
    link_words++;
    if (host_left > 0) begin
      segment_words++;
      for (int k = 0; k < 9; k++) begin
        if (host_segment.size() < host_len) host_segment.push_back(w[8 * k +: 8]);
        else if (w[8 * k +: 8] != 8'h00) error("unused byte of a last payload word is not zero");
      end
      host_left--;
      if (host_left == 0) end_segment();
      return;
    end
    if (w == TRAIN_WORD || w == MARKER_WORD) return;
    if (w[71:64] != crc8(w[63:0])) begin
      error($sformatf("header check %02x of %016x, expected %02x", w[71:64], w[63:0], crc8(w[63:0])));
      return;
    end
    if (w[63:60] == WT_SEG) begin
      segment_words++;
      host_port      = w[59:57];
      host_first     = w[56];
      host_last      = w[55];
      host_len       = int'(w[54:47]) + 1;
      host_frame_len = w[46:33];
      host_bad       = w[32];
      host_crc       = w[31:0];
      host_left      = (host_len + 8) / 9;
      host_segment.delete();
      if (host_len > SEG_BYTES) error($sformatf("segment of %0d bytes", host_len));
    end else if (w[63:60] != WT_IDLE && w[63:60] != WT_STATUS && w[63:60] != WT_RESP) begin
      error($sformatf("word type %0d", w[63:60]));
    end
  endfunction

  // CYCLE
  int  drop_after [NPORTS];             // close the FIFO after this many words of a frame
  bit  drop_now   [NPORTS];
  int  resp_percent = 0;
  int  drop_percent = 0;                // random FIFO closes per 100,000 cycles

  always @(posedge clk) begin
    if (rst && in_ready != '0) error("in_ready during reset");
    for (int n = 0; n < NPORTS; n++) begin
      if (in_valid[n] && in_ready[n]) begin
        frame_c f;
        logic [77:0] w;
        f = fifo_frame[n].pop_front();
        w = fifo_word[n].pop_front();
        if (f.words_taken == 0) sent[n].push_back(f);
        f.words_taken++;
        if (w[76]) f.ended = 1;
        if (drop_after[n] > 0 && f.words_taken == drop_after[n]) drop_now[n] = 1;
      end
      if (ev_overrun[n]) count_overrun[n]++;
      if (ev_cut[n])     count_ev_cut[n]++;
    end
    if (!rst) host_word(link_word);
    if (!rst && u_core.payload_left != '0 && !seg_valid) error("payload word not offered after its header");
    if (resp_valid && resp_ready) resp_valid <= 1'b0;
    else if (!resp_valid && $urandom_range(99) < resp_percent) begin
      resp_valid <= 1'b1;
      resp_word  <= {WT_RESP, 28'h0, $urandom};
    end
  end

  // Closing a FIFO with a frame open in the buffer must cut that frame
  // The writer takes a word from its port stage before the pop reaches the
  // FIFO, so the word at the head as the FIFO closes may still be written.
  // A frame whose end word is at the head can then end clean, and the first
  // word of a frame can come out as a cut frame of one word.
  function automatic void drop_open(int n);
    frame_c head = null;
    frame_c last = null;
    bit     head_ends = 0;
    if (fifo_word[n].size() != 0) begin
      head = fifo_frame[n][0];
      head_ends = fifo_word[n][0][76];
    end
    if (sent[n].size() != 0) last = sent[n][$];
    if (last != null && !last.ended && !last.closed) begin
      last.closed = 1;
      if (head == last && head_ends) interrupted_maybe[n]++;
      else interrupted[n]++;
    end
    if (head != null) begin
      head.head_at_close = 1;
      if (head.words_taken == 0) begin
        head.closed = 1;
        sent[n].push_back(head);
        interrupted_maybe[n]++;
      end
    end
    in_open[n] = 1'b0;
    close_fifo(n, $time);
  endfunction

  int closed_for [NPORTS];

  always @(negedge clk) begin
    for (int n = 0; n < NPORTS; n++) begin
      if (drop_now[n] || (in_open[n] && !rst && $urandom_range(99999) < drop_percent)) begin
        drop_now[n] = 0;
        drop_open(n);
        closed_for[n] = $urandom_range(40, 6);
      end else if (!in_open[n] && closed_for[n] > 0) begin
        closed_for[n]--;
        if (closed_for[n] == 0) in_open[n] = 1'b1;
      end
    end
    advance_sources($time);
    for (int n = 0; n < NPORTS; n++) begin
      in_valid[n] = in_open[n] && fifo_word[n].size() != 0;
      in_word[n]  = fifo_word[n].size() != 0 ? fifo_word[n][0] : '0;
    end
  end

  // TEST STEPS
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Keeps the FIFOs of the backlog ports full until their frames are queued
  task automatic fill_backlog();
    frame_c f;
    bit left;
    do begin
      @(negedge clk);
      left = 0;
      for (int n = 0; n < NPORTS; n++) begin
        if (!backlog[n]) continue;
        while (fifo_word[n].size() < FIFO_ENTRIES && pending[n].size() != 0) begin
          f = pending[n].pop_front();
          for (int j = 0; 9 * j < f.len; j++) begin
            fifo_word[n].push_back(frame_word(f, j));
            fifo_frame[n].push_back(f);
          end
        end
        if (pending[n].size() != 0) left = 1;
      end
    end while (left);
  endtask

  function automatic bit buffer_idle();
    for (int n = 0; n < NPORTS; n++)
      if (dut.used[n] != 0 || dut.slots[n] != 0 || dut.ready[n] != 0) return 0;
    return !dut.u_reader.p1_valid && !dut.u_reader.st_valid && !dut.u_reader.e_busy
           && dut.u_reader.hdr_count == 0 && !dut.u_reader.sending && u_core.payload_left == 0
           && host_left == 0;
  endfunction

  // Every frame with a word accepted is resolved once the buffer is empty.
  // Those never seen were dropped whole, and each cut or dropped frame must
  // have given exactly one event.
  task automatic drain(string name);
    int cycles = 0;
    while (!(sources_idle() && buffer_idle()) && cycles < 400000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 400000) error($sformatf("%s: buffer did not drain", name));
    wait_cycles(50);
    for (int n = 0; n < NPORTS; n++) begin
      foreach (sent[n][i]) if (!never_taken(sent[n][i])) count_dropped[n]++;
      sent[n].delete();
      if (host_open[n]) error($sformatf("port %0d: frame left open at the host", n));
      if (count_overrun[n] + count_ev_cut[n] != count_cut[n] + count_dropped[n])
        error($sformatf("port %0d: %0d overrun and %0d cut events for %0d cut and %0d dropped frames", n,
                        count_overrun[n], count_ev_cut[n], count_cut[n], count_dropped[n]));
    end
  endtask

  function automatic void expect_clean(string name, bit allow_overrun [NPORTS], bit allow_cut);
    for (int n = 0; n < NPORTS; n++) begin
      if (!allow_overrun[n] && count_overrun[n] != 0)
        error($sformatf("%s: port %0d overran %0d times", name, n, count_overrun[n]));
      if (!allow_cut && count_ev_cut[n] != 0)
        error($sformatf("%s: port %0d cut %0d frames", name, n, count_ev_cut[n]));
    end
  endfunction

  function automatic void report(string name);
    int clean = 0, bad = 0, cut = 0, dropped = 0;
    string peaks = "";
    for (int n = 0; n < NPORTS; n++) begin
      clean += count_clean[n];
      bad += count_bad[n];
      cut += count_cut[n];
      dropped += count_dropped[n];
      peaks = {peaks, $sformatf(" %0d", dut.high_water[n])};
    end
    $display("%s: %0d clean, %0d bad as sent, %0d cut, %0d dropped, high-water marks%s", name, clean, bad,
             cut, dropped, peaks);
  endfunction

  function automatic int random_length();
    int choice = $urandom_range(9);
    int len;
    if (choice < 3)      len = $urandom_range(300, 1);
    else if (choice < 6) len = SEG_BYTES * $urandom_range(36, 1) + $urandom_range(12) - 4;
    else                 len = $urandom_range(FRAME_MAX, 1);
    if (len < 1) len = 1;
    if (len > FRAME_MAX) len = FRAME_MAX;
    return len;
  endfunction

  function automatic void set_gaps(int gap);
    for (int n = 0; n < NPORTS; n++) gap_max[n] = gap;
  endfunction

  // The FIFOs open 30 cycles before the release, so words wait at it
  task automatic reset_dut(int cycles);
    @(negedge clk);
    rst = 1'b1;
    for (int n = 0; n < NPORTS; n++) begin
      in_open[n] = 1'b0;
      closed_for[n] = 0;
      close_fifo(n, $time);
      sent[n].delete();
    end
    host_forget();
    repeat (cycles) @(negedge clk);
    for (int n = 0; n < NPORTS; n++) in_open[n] = 1'b1;
    repeat (30) @(negedge clk);
    rst = 1'b0;
  endtask

  int directed [] = '{1, 2, 8, 9, 10, 17, 18, 19, 59, 60, 61, 62, 63, 64, 250, 251, 252, 253, 254, 255,
                      256, 260, 261, 503, 504, 505, 512, 515, 516, 517, 756, 757, 1028, 1518, 2016,
                      2017, 4095, 9071, 9072, 9073, 9207, 9208, 9212};

  logic [42:0] planted;                 // descriptor forced by a planted fault
  logic [55:0] planted_close;           // close entry forced by a planted fault

  // TESTS
  initial begin
    int first_error;
    bit none [NPORTS];
    bit only [NPORTS];
    longint words_before, segment_before;

    if (!$value$plusargs("fault=%d", fault)) fault = 0;
    foreach (none[n]) none[n] = 0;
    set_gaps(0);

    // No transfer is accepted in reset or in the first cycles after it,
    // and a word waiting in the first cycle after reset gets through.
    first_error = errors;
    clear_counts();
    for (int n = 0; n < NPORTS; n++) queue_frame(n, 100 + n, 0);
    repeat (4) @(negedge clk);
    for (int n = 0; n < NPORTS; n++) in_open[n] = 1'b1;
    repeat (30) @(negedge clk);
    if (fifo_word[0].size() == 0) error("no word waiting at the reset release");
    rst = 1'b0;
    drain("reset release");
    expect_clean("reset release", none, 0);
    for (int n = 0; n < NPORTS; n++)
      if (count_clean[n] != 1) error($sformatf("port %0d: %0d frames after reset release", n, count_clean[n]));
    finish_test("word waiting at reset release", first_error);

    // Directed lengths on every port
    first_error = errors;
    clear_counts();
    for (int n = 0; n < NPORTS; n++) begin
      for (int i = 0; i < directed.size(); i++)
        queue_frame(n, directed[(i + 5 * n) % directed.size()], (i + n) % 7 == 3);
      queue_frame(n, 1518, 1);
      queue_frame(n, 260, 1);
    end
    drain("directed lengths");
    expect_clean("directed lengths", none, 0);
    report("directed lengths");
    for (int n = 0; n < NPORTS; n++)
      if (count_clean[n] + count_bad[n] != directed.size() + 2)
        error($sformatf("port %0d: %0d of %0d frames", n, count_clean[n] + count_bad[n], directed.size() + 2));
    finish_test("directed lengths, good and bad", first_error);

    // Random frames with responses competing for the link
    first_error = errors;
    clear_counts();
    set_gaps(200);
    resp_percent = 3;
    if (fault == 1) fork
      begin
        wait_cycles(20000);
        @(negedge clk iff dut.desc_we);
        planted = dut.desc_wdata ^ 43'(1 << 20);
        force dut.desc_wdata = planted;
        @(negedge clk);
        release dut.desc_wdata;
      end
    join_none
    for (int n = 0; n < NPORTS; n++)
      for (int i = 0; i < 40; i++) queue_frame(n, random_length(), $urandom_range(6) == 0);
    drain("random");
    expect_clean("random", none, 0);
    report("random");
    resp_percent = 0;
    finish_test("random frames, eight ports", first_error);

    // One port with its FIFO always full
    first_error = errors;
    clear_counts();
    set_gaps(0);
    for (int i = 0; i < 60; i++) queue_frame(2, random_length() % 2000 + 1, $urandom_range(5) == 0);
    backlog[2] = 1;
    fill_backlog();
    drain("one port at full speed");
    backlog[2] = 0;
    expect_clean("one port at full speed", none, 0);
    finish_test("one port without pacing", first_error);

    // Fragments of one and two data bytes on every port at the closest
    // spacing of the PHY pins, 25 and 26 byte times with a full preamble and
    // gap. Each is a segment of one word, and none may be lost.
    first_error = errors;
    clear_counts();
    set_gaps(0);
    for (int n = 0; n < NPORTS; n++)
      for (int i = 0; i < 300; i++) queue_frame(n, $urandom_range(2, 1), $urandom_range(5) == 0);
    drain("fragments");
    expect_clean("fragments", none, 0);
    report("fragments");
    finish_test("fragments at line rate, no overrun", first_error);

    // The same without pacing. Overruns may happen and must be counted.
    first_error = errors;
    clear_counts();
    for (int n = 0; n < NPORTS; n++) begin
      backlog[n] = 1;
      for (int i = 0; i < 300; i++) queue_frame(n, $urandom_range(2, 1), $urandom_range(5) == 0);
    end
    fill_backlog();
    drain("tiny frames");
    for (int n = 0; n < NPORTS; n++) backlog[n] = 0;
    foreach (only[n]) only[n] = 1;
    expect_clean("tiny frames", only, 0);
    report("tiny frames");
    finish_test("tiny frames without pacing", first_error);

    // Full load: the worst frame lengths for reads and writes, then 60 bytes
    first_error = errors;
    clear_counts();
    fifo_peak = 0;
    for (int n = 0; n < NPORTS; n++) begin
      for (int i = 0; i < 3; i++) queue_frame(n, 9073, 0);
      for (int i = 0; i < 3; i++) queue_frame(n, 9208, 0);
    end
    wait_cycles(8000);
    words_before = link_words;
    segment_before = segment_words;
    wait_cycles(40000);
    $display("full load: segments take %.1f %% of the return link", 100.0 * real'(segment_words - segment_before)
             / real'(link_words - words_before));
    // 253 bytes (a full segment and one byte) and 64 bytes (a last word of
    // one byte) load the reader most
    for (int n = 0; n < NPORTS; n++) begin
      for (int i = 0; i < 200; i++) queue_frame(n, 60, 0);
      for (int i = 0; i < 150; i++) queue_frame(n, 253, 0);
      for (int i = 0; i < 150; i++) queue_frame(n, 64, 0);
    end
    drain("full load");
    expect_clean("full load", none, 0);
    report("full load");
    for (int n = 0; n < NPORTS; n++)
      if (dut.high_water[n] >= REGION_WORDS) error($sformatf("port %0d region full at line rate", n));
    $display("full load: deepest receive FIFO %0d entries", fifo_peak);
    finish_test("eight ports at line rate, no overrun", first_error);

    // One port held back by the reader until its region overflows
    first_error = errors;
    clear_counts();
    set_gaps(20);
    if (fault == 2) fork
      begin
        @(negedge clk iff (dut.close_valid && dut.u_writer.s2_overrun && dut.close_entry[2]));
        planted_close = dut.close_entry & ~56'h4;
        force dut.close_entry = planted_close;
        @(negedge clk);
        release dut.close_entry;
      end
    join_none
    for (int n = 0; n < NPORTS; n++)
      for (int i = 0; i < 30; i++) queue_frame(n, random_length() % 3000 + 1, $urandom_range(6) == 0);
    wait_cycles(2000);
    force dut.ready_any[5] = 1'b0;
    wait_cycles(20000);
    release dut.ready_any[5];
    drain("held port");
    foreach (only[n]) only[n] = n == 5;
    expect_clean("held port", only, 0);
    if (count_overrun[5] == 0) error("held port never overran");
    report("held port");
    finish_test("held port overruns, the others run clean", first_error);

    // Return link training for 100 us, every region overflows
    first_error = errors;
    clear_counts();
    set_gaps(0);
    for (int n = 0; n < NPORTS; n++)
      for (int i = 0; i < 25; i++) queue_frame(n, random_length() % 2500 + 1, $urandom_range(6) == 0);
    wait_cycles(3000);
    peer_locked = 1'b0;
    wait_cycles(12000);
    peer_locked = 1'b1;
    drain("link down");
    foreach (only[n]) only[n] = 1;
    expect_clean("link down", only, 0);
    for (int n = 0; n < NPORTS; n++) if (count_overrun[n] == 0) error($sformatf("port %0d never overran", n));
    report("link down");
    finish_test("return link training, all regions overrun", first_error);

    // FIFO closed after given word counts: inside a segment, at its last
    // word, in the held full segment and just after it.
    first_error = errors;
    clear_counts();
    set_gaps(30);
    if (fault == 3) fork
      forever begin
        @(negedge clk iff (dut.close_valid && dut.close_entry[49] && !dut.close_entry[3]));
        planted_close = {dut.close_entry[55:2], 2'd1};
        force dut.close_entry = planted_close;
        @(negedge clk);
        release dut.close_entry;
      end
    join_none
    begin
      int after [] = '{1, 2, 27, 28, 29, 55, 56, 57, 84, 66};
      for (int i = 0; i < after.size(); i++) begin
        for (int n = 0; n < NPORTS; n++) begin
          queue_frame(n, 600, 0);
          queue_frame(n, 300, 0);
          drop_after[n] = after[(i + n) % after.size()];
        end
        drain("FIFO closed");
      end
      for (int n = 0; n < NPORTS; n++) drop_after[n] = 0;
    end
    for (int n = 0; n < NPORTS; n++) begin
      if (count_ev_cut[n] < interrupted[n] || count_ev_cut[n] > interrupted[n] + interrupted_maybe[n])
        error($sformatf("port %0d: %0d cut events for %0d interrupted frames and %0d that may be", n,
                        count_ev_cut[n], interrupted[n], interrupted_maybe[n]));
      if (count_clean[n] + count_cut[n] != 20)
        error($sformatf("port %0d: %0d clean and %0d cut of 20 frames", n, count_clean[n], count_cut[n]));
    end
    expect_clean("FIFO closed", none, 1);
    report("FIFO closed");
    finish_test("FIFO closed mid-frame", first_error);

    // Random closes in random traffic
    first_error = errors;
    clear_counts();
    set_gaps(100);
    drop_percent = 8;
    for (int n = 0; n < NPORTS; n++)
      for (int i = 0; i < 30; i++) queue_frame(n, random_length(), $urandom_range(6) == 0);
    drain("random closes");
    drop_percent = 0;
    wait_cycles(100);
    for (int n = 0; n < NPORTS; n++) begin
      if (count_ev_cut[n] < interrupted[n] || count_ev_cut[n] > interrupted[n] + interrupted_maybe[n])
        error($sformatf("port %0d: %0d cut events for %0d interrupted frames and %0d that may be", n,
                        count_ev_cut[n], interrupted[n], interrupted_maybe[n]));
      in_open[n] = 1'b1;
      closed_for[n] = 0;
    end
    expect_clean("random closes", none, 1);
    report("random closes");
    finish_test("random FIFO closes", first_error);

    // Reset in mid-traffic. The frames that follow are clean, the first of
    // port 0 waiting at the release.
    first_error = errors;
    clear_counts();
    set_gaps(50);
    for (int n = 0; n < NPORTS; n++)
      for (int i = 0; i < 10; i++) queue_frame(n, random_length(), 0);
    wait_cycles(30000);
    for (int n = 0; n < NPORTS; n++) begin
      pending[n].delete();
      for (int i = 0; i < 12; i++) queue_frame(n, random_length(), $urandom_range(6) == 0);
    end
    reset_dut(3);
    clear_counts();
    if (fifo_word[0].size() == 0) error("no word waiting at the reset release");
    drain("after reset");
    expect_clean("after reset", none, 0);
    for (int n = 0; n < NPORTS; n++)
      if (count_clean[n] + count_bad[n] != 12)
        error($sformatf("port %0d: %0d of 12 frames after reset", n, count_clean[n] + count_bad[n]));
    report("after reset");
    finish_test("reset in mid-traffic", first_error);

    if (dut.g_ram[0].u_ram.u_ram.collisions + dut.g_ram[1].u_ram.u_ram.collisions
        + dut.g_ram[2].u_ram.u_ram.collisions + dut.g_ram[3].u_ram.u_ram.collisions != 0)
      error("EBR read and write met on one address");
    if (fault != 0) $display("planted fault %0d", fault);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
