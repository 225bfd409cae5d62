// Return buffer testbench that drives and reads its ports only and checks every returned frame byte for byte.
`timescale 1ps/1ps
module tb_return_holdoff;
  import hnic_pkg::*;

  localparam int HALF_CLK     = 4167;   // ps, ltx_clk
  localparam int BYTE_PS      = 7999;   // RGMII byte at 125 MHz + 100 ppm
  localparam int SEG_BYTES    = 252;
  localparam int FIFO_ENTRIES = 16;
  localparam int REGION_WORDS = 128;
  localparam int READER_WORDS = 16;     // payload FIFO of the reader
  localparam int QUIET_CYCLES = 1000;
  localparam int DRAIN_LIMIT  = 2000000;
  localparam real CLK_MHZ     = 120.0;
  localparam real NEEDED_MHZ  = 111.0;  // eight ports of 9,217-byte frames
  localparam real PORT_MHZ    = 13.9;   // one port at line rate

  class frame_c;
    int           port;
    int           id;
    int           len;
    int           wire_bytes;           // byte times on the wire, FCS included
    bit           bad;
    byte unsigned data [];
    int           words_taken;          // popped from its FIFO
    bit           ended;                // end word popped
    bit           closed;               // FIFO closed with the frame open
    bit           head_at_close;        // a word of it at the head as its FIFO closed
  endclass

  // DUT
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [7:0]  in_valid = '0;
  logic [7:0]  in_ready;
  logic [77:0] in_word [NPORTS];
  logic [7:0]  in_open = '0;
  logic        seg_valid;
  logic        seg_ready = 1'b0;
  logic [71:0] seg_word;
  logic [7:0]  ev_overrun;
  logic [7:0]  ev_cut;

  return_buffer dut (
    .clk, .rst, .in_valid, .in_ready, .in_word, .in_open,
    .seg_valid, .seg_ready, .seg_word, .ev_overrun, .ev_cut
  );

  always #(HALF_CLK) clk = !clk;

  initial
    for (int n = 0; n < NPORTS; n++) in_word[n] = '0;

  // RANDOM NUMBERS
  // A xorshift generator of our own, so a seed gives the same run on any
  // simulator.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // RESULTS
  int passed = 0;
  int failed = 0;
  int errors = 0;
  int shown  = 0;
  int tamper = 0;
  string selection = "";

  function automatic void error(string text);
    errors++;
    shown++;
    if (shown <= 10) $display("ERROR %0t ps: %s", $time, text);
  endfunction

  function automatic bit selected(string name);
    string list = {",", selection, ","};
    string key = {",", name, ","};
    if (selection == "") return 1;
    for (int i = 0; i + key.len() <= list.len(); i++)
      if (list.substr(i, i + key.len() - 1) == key) return 1;
    return 0;
  endfunction

  task automatic finish_test(string name, int errors_at_start);
    shown = 0;
    if (errors == errors_at_start) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_at_start);
    end
  endtask

  // CRC-32 OF THE LINK SECTION
  function automatic logic [31:0] crc32(byte unsigned bytes [$]);
    logic [31:0] c = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      c ^= 32'(bytes[i]);
      for (int b = 0; b < 8; b++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
    end
    return ~c;
  endfunction

  // SOURCES
  // A port is a MAC at line rate in front of a 16-entry show-ahead FIFO.
  // Word j of a frame is in the FIFO after the preamble, 9(j+1) data bytes
  // and the five bytes by which the end tag trails the data. A backlog port
  // skips the pacing and keeps its FIFO full.
  frame_c      pending     [NPORTS][$];
  frame_c      current     [NPORTS];
  int          next_word   [NPORTS];
  longint      frame_start [NPORTS];
  longint      next_start  [NPORTS];
  int          gap_max     [NPORTS];    // extra idle bytes after a frame, up to
  bit          backlog     [NPORTS];
  logic [77:0] fifo_word   [NPORTS][$];
  frame_c      fifo_frame  [NPORTS][$];
  int          next_id     [NPORTS];

  // The first three bytes name the frame, so a returned frame can be
  // matched to what was sent.
  function automatic void queue_frame(int port, int len, bit bad, int wire_bytes = 0);
    frame_c f = new;
    f.port = port;
    f.id   = next_id[port]++;
    f.len  = len;
    f.wire_bytes = wire_bytes != 0 ? wire_bytes : len + 4 > 64 ? len + 4 : 64;
    f.bad  = bad;
    f.data = new[len];
    foreach (f.data[i]) f.data[i] = 8'(random32());
    f.data[0] = 8'(f.id);
    f.data[1] = 8'(f.id >> 8);
    f.data[2] = 8'(port);
    pending[port].push_back(f);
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

  function automatic longint word_time(int n, int j);
    int bytes = 9 * (j + 1) < current[n].len ? 9 * (j + 1) : current[n].len;
    return frame_start[n] + longint'(8 + bytes + 5) * BYTE_PS;
  endfunction

  function automatic void push_word(int n);
    frame_c f = current[n];
    fifo_word[n].push_back(frame_word(f, next_word[n]));
    fifo_frame[n].push_back(f);
    next_word[n]++;
    if (9 * next_word[n] >= f.len) begin
      next_start[n] = frame_start[n] + longint'(f.wire_bytes + 20 + random_range(0, gap_max[n])) * BYTE_PS;
      current[n] = null;
    end
  endfunction

  function automatic void advance_sources(longint now);
    for (int n = 0; n < NPORTS; n++) begin
      if (!in_open[n]) continue;
      if (backlog[n]) begin
        while (fifo_word[n].size() < FIFO_ENTRIES && (current[n] != null || pending[n].size() != 0)) begin
          if (current[n] == null) begin
            current[n] = pending[n].pop_front();
            next_word[n] = 0;
            frame_start[n] = now;
          end
          push_word(n);
        end
        continue;
      end
      forever begin
        if (current[n] == null) begin
          if (pending[n].size() == 0 || now < next_start[n]) break;
          current[n] = pending[n].pop_front();
          next_word[n] = 0;
          frame_start[n] = now > next_start[n] ? now : next_start[n];
        end
        if (now < word_time(n, next_word[n])) break;
        push_word(n);
        if (fifo_word[n].size() > FIFO_ENTRIES)
          error($sformatf("port %0d: receive FIFO over %0d entries at line rate", n, FIFO_ENTRIES));
      end
    end
  endfunction

  function automatic bit sources_idle();
    for (int n = 0; n < NPORTS; n++)
      if (pending[n].size() != 0 || current[n] != null || fifo_word[n].size() != 0) return 0;
    return 1;
  endfunction

  // ACCOUNTING
  frame_c sent        [NPORTS][$];      // frames with a word popped, not yet seen
  frame_c last_taken  [NPORTS];         // frame of the last word popped
  frame_c open_frame  [NPORTS];         // frame whose segments are arriving
  int     open_bytes  [NPORTS];
  int     as_sent     [NPORTS];         // returned whole, good or bad as sent
  int     cut         [NPORTS];
  int     dropped     [NPORTS];         // never returned
  int     overruns    [NPORTS];         // ev_overrun pulses
  int     cuts        [NPORTS];         // ev_cut pulses
  int     interrupted [NPORTS];         // frames open when their FIFO closed
  int     in_doubt    [NPORTS];         // closes that may or may not cut a frame
  int     head_kept   [NPORTS];         // head words written although their FIFO closed
  int     words_out   [NPORTS];
  int     segments_out[NPORTS];

  function automatic void clear_counts();
    for (int n = 0; n < NPORTS; n++) begin
      as_sent[n]      = 0;
      cut[n]          = 0;
      dropped[n]      = 0;
      overruns[n]     = 0;
      cuts[n]         = 0;
      interrupted[n]  = 0;
      in_doubt[n]     = 0;
      head_kept[n]    = 0;
      words_out[n]    = 0;
      segments_out[n] = 0;
      fifo_peak[n]    = 0;
    end
  endfunction

  function automatic int total(int counts [NPORTS]);
    int sum = 0;
    foreach (counts[n]) sum += counts[n];
    return sum;
  endfunction

  // The writer takes a word from its port stage before the pop reaches the
  // FIFO, so the word at the head as the FIFO closes may be written although
  // it is never popped. A frame whose end word is at the head can then
  // return whole, and a first word at the head can return as a frame cut
  // after one word. A frame whose first word never reached the writer was
  // never accepted and is not counted as dropped.
  function automatic int frame_words(frame_c f);
    return (f.len + 8) / 9;
  endfunction

  function automatic bit end_at_head(frame_c f);
    return f.head_at_close && f.words_taken + 1 == frame_words(f);
  endfunction

  function automatic bit never_taken(frame_c f);
    return f.head_at_close && f.words_taken == 0;
  endfunction

  // SEGMENT CHECKER
  // Every segment is compared with the frame it belongs to, at its place in
  // the frame. A first segment is matched to the oldest frame sent on its
  // port with the same name, and frames passed over were dropped whole.
  function automatic void check_segment(int p, bit first, bit last, int len, int frame_len, bit bad,
                                        logic [31:0] crc, byte unsigned bytes [$]);
    frame_c f;
    int index = -1;
    int offset;

    segments_out[p]++;
    if (crc32(bytes) != crc)
      error($sformatf("port %0d: segment CRC %08x, payload gives %08x", p, crc, crc32(bytes)));

    if (first) begin
      if (open_frame[p] != null)
        error($sformatf("port %0d: first segment while frame %0d is open", p, open_frame[p].id));
      open_frame[p] = null;
      for (int i = 0; i < sent[p].size() && index < 0; i++)
        if (bytes.size() >= 3 && bytes[0] == sent[p][i].data[0] && bytes[1] == sent[p][i].data[1]
            && bytes[2] == sent[p][i].data[2])
          index = i;
      if (index < 0) begin
        error($sformatf("port %0d: returned frame of %0d bytes or more matches no frame sent", p, len));
        return;
      end
      for (int i = 0; i < index; i++)
        if (!never_taken(sent[p].pop_front())) dropped[p]++;
      open_frame[p] = sent[p].pop_front();
      open_bytes[p] = 0;
    end else if (open_frame[p] == null) begin
      error($sformatf("port %0d: segment of %0d bytes with no frame open", p, len));
      return;
    end

    f = open_frame[p];
    offset = open_bytes[p];
    foreach (bytes[i])
      if (offset + i >= f.len) begin
        error($sformatf("port %0d frame %0d: segment runs past the %0d bytes sent", p, f.id, f.len));
        break;
      end else if (bytes[i] != f.data[offset + i]) begin
        error($sformatf("port %0d frame %0d: byte %0d is %02x, sent %02x", p, f.id, offset + i, bytes[i],
                        f.data[offset + i]));
        break;
      end
    open_bytes[p] += len;

    if (!last) begin
      if (len != SEG_BYTES || frame_len != 0 || bad)
        error($sformatf("port %0d frame %0d: segment before the last has %0d bytes, length %0d, bad %0d", p,
                        f.id, len, frame_len, bad));
      return;
    end

    open_frame[p] = null;
    if (frame_len != open_bytes[p])
      error($sformatf("port %0d frame %0d: length field %0d, segments carry %0d bytes", p, f.id, frame_len,
                      open_bytes[p]));
    if (open_bytes[p] == f.len) begin
      if (bad != f.bad)
        error($sformatf("port %0d frame %0d: bad flag %0d, sent %0d", p, f.id, bad, f.bad));
      if (!f.ended && !end_at_head(f))
        error($sformatf("port %0d frame %0d: returned whole before its end word", p, f.id));
      if (!f.ended) head_kept[p]++;
      as_sent[p]++;
      return;
    end

    // A cut frame is bad and carries the words taken before the cut, all
    // of them after a FIFO close, and fewer after an overrun because the
    // word that found the region full is dropped. After a close the head
    // word may be one more.
    cut[p]++;
    if (!bad) error($sformatf("port %0d frame %0d: cut at %0d of %0d bytes but not bad", p, f.id,
                              open_bytes[p], f.len));
    if (open_bytes[p] % 9 != 0)
      error($sformatf("port %0d frame %0d: cut at %0d bytes, not whole words", p, f.id, open_bytes[p]));
    if (f.closed ? open_bytes[p] != 9 * f.words_taken && !(f.head_at_close && open_bytes[p] == 9 * (f.words_taken + 1))
                 : open_bytes[p] >= 9 * f.words_taken)
      error($sformatf("port %0d frame %0d: cut at %0d bytes with %0d words taken%s", p, f.id, open_bytes[p],
                      f.words_taken, f.closed ? (f.head_at_close ? " and one at the head as the FIFO closed"
                                                                 : " before the FIFO closed") : ""));
    if (f.closed && open_bytes[p] == 9 * (f.words_taken + 1)) head_kept[p]++;
  endfunction

  // LINK SIDE
  // Headers are taken while the gate is open or has credit. Once a header
  // is taken, its payload words are taken one a cycle, as the link does.
  bit           gate_open   = 1'b1;
  int           gate_credit = 0;
  int           link_left   = 0;
  int           link_port;
  int           link_len;
  bit           link_first, link_last, link_bad;
  int           link_frame_len;
  logic [31:0]  link_crc;
  byte unsigned link_bytes [$];
  longint       payload_words = 0;

  function automatic void link_word(logic [71:0] w);
    if (link_left > 0) begin
      if (!seg_valid) begin
        error("payload word not offered in the cycle after the last one");
        return;
      end
      payload_words++;
      if (tamper != 0 && payload_words == 500) w[3] = !w[3];
      words_out[link_port]++;
      for (int k = 0; k < 9; k++)
        if (link_bytes.size() < link_len) link_bytes.push_back(w[8 * k +: 8]);
        else if (w[8 * k +: 8] != 8'h00) error($sformatf("port %0d: unused payload byte %0d is not zero", link_port, k));
      link_left--;
      if (link_left == 0)
        check_segment(link_port, link_first, link_last, link_len, link_frame_len, link_bad, link_crc, link_bytes);
      return;
    end
    if (!(seg_valid && seg_ready)) return;
    if (!gate_open) gate_credit--;
    if (w[63:60] != WT_SEG) begin
      error($sformatf("segment header of type %0d", w[63:60]));
      return;
    end
    link_port      = w[59:57];
    link_first     = w[56];
    link_last      = w[55];
    link_len       = int'(w[54:47]) + 1;
    link_frame_len = w[46:33];
    link_bad       = w[32];
    link_crc       = w[31:0];
    link_left      = (link_len + 8) / 9;
    link_bytes.delete();
    if (link_len > SEG_BYTES) error($sformatf("port %0d: segment of %0d bytes", link_port, link_len));
  endfunction

  // WRITE RATE
  // Words popped while every measured port still has words to come. No
  // test that measures a rate drops a word, so every pop is a write.
  bit     measuring = 1'b0;
  longint rate_cycles;
  longint rate_words;
  int     fifo_peak [NPORTS];

  function automatic bit ports_busy(logic [7:0] ports);
    for (int n = 0; n < NPORTS; n++)
      if (ports[n] && pending[n].size() == 0 && current[n] == null && fifo_word[n].size() == 0) return 0;
    return 1;
  endfunction

  task automatic measure_rate(logic [7:0] ports, int warmup);
    rate_cycles = 0;
    rate_words  = 0;
    wait_cycles(warmup);
    measuring = 1'b1;
    while (ports_busy(ports)) @(posedge clk);
    measuring = 1'b0;
  endtask

  function automatic real rate_found();
    return rate_cycles == 0 ? 0.0 : real'(rate_words) / real'(rate_cycles);
  endfunction

  function automatic void report_rate(string name);
    int peak = 0;
    foreach (fifo_peak[n]) if (fifo_peak[n] > peak) peak = fifo_peak[n];
    $display("%s: %0d words in %0d cycles, %.4f writes a cycle (%.1f M/s), FIFO peak %0d words", name,
             rate_words, rate_cycles, rate_found(), rate_found() * CLK_MHZ, peak);
    if (rate_cycles < 1000) error($sformatf("%s: rate measured over only %0d cycles", name, rate_cycles));
  endfunction

  // CYCLE
  int close_after [NPORTS];             // close once a frame reaches this many words
  bit close_now   [NPORTS];
  int closed_for  [NPORTS];

  always @(posedge clk) begin
    if (rst && in_ready != '0) error($sformatf("in_ready %02x during reset", in_ready));
    if (measuring) begin
      rate_cycles++;
      rate_words += $countones(in_valid & in_ready);
    end
    for (int n = 0; n < NPORTS; n++) begin
      if (!rst && in_open[n] && in_ready[n] && !in_valid[n])
        error($sformatf("port %0d: pop of an open FIFO with no word at its head", n));
      if (in_valid[n] && in_ready[n]) begin
        frame_c f;
        logic [77:0] w;
        f = fifo_frame[n].pop_front();
        w = fifo_word[n].pop_front();
        if (f.words_taken == 0) sent[n].push_back(f);
        f.words_taken++;
        if (w[76]) f.ended = 1'b1;
        last_taken[n] = f;
        if (close_after[n] > 0 && f.words_taken == close_after[n]) begin
          close_now[n] = 1'b1;
          close_after[n] = 0;
        end
      end
      if (!rst && ev_overrun[n]) overruns[n]++;
      if (!rst && ev_cut[n]) cuts[n]++;
    end
    if (rst) link_left = 0;
    else link_word(seg_word);
  end

  // A close discards the FIFO, and the MAC drops the frame it is receiving.
  // The frame open in the buffer, if any, must come back cut, unless its
  // end word is at the head.
  function automatic void close_port(int n, int cycles);
    frame_c f = last_taken[n];
    frame_c head = fifo_frame[n].size() != 0 ? fifo_frame[n][0] : null;
    if (head != null) head.head_at_close = 1'b1;
    if (f != null && !f.ended && !f.closed) begin
      f.closed = 1'b1;
      if (head == f && end_at_head(f)) in_doubt[n]++;
      else interrupted[n]++;
    end
    if (head != null && head.words_taken == 0) begin
      head.closed = 1'b1;
      sent[n].push_back(head);
      in_doubt[n]++;
    end
    in_open[n] = 1'b0;
    fifo_word[n].delete();
    fifo_frame[n].delete();
    current[n] = null;
    next_start[n] = $time;
    closed_for[n] = cycles;
  endfunction

  always @(negedge clk) begin
    for (int n = 0; n < NPORTS; n++) begin
      if (close_now[n]) begin
        close_now[n] = 1'b0;
        close_port(n, random_range(6, 40));
      end else if (!in_open[n] && closed_for[n] > 0) begin
        closed_for[n]--;
        if (closed_for[n] == 0) in_open[n] = 1'b1;
      end
    end
    advance_sources($time);
    for (int n = 0; n < NPORTS; n++) begin
      if (fifo_word[n].size() > fifo_peak[n]) fifo_peak[n] = fifo_word[n].size();
      in_valid[n] = in_open[n] && fifo_word[n].size() != 0;
      in_word[n]  = fifo_word[n].size() != 0 ? fifo_word[n][0] : '0;
    end
    seg_ready = link_left != 0 || gate_open || gate_credit > 0;
  end

  // TEST STEPS
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_sources(string name);
    int cycles = 0;
    while (!sources_idle() && cycles < DRAIN_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= DRAIN_LIMIT) error($sformatf("%s: sources never emptied", name));
  endtask

  // The buffer has drained once the sources are empty and no segment has
  // been offered for a while. Frames never returned were dropped whole.
  task automatic drain(string name);
    int cycles = 0;
    int quiet = 0;
    gate_open = 1'b1;
    while (quiet < QUIET_CYCLES && cycles < DRAIN_LIMIT) begin
      @(posedge clk);
      cycles++;
      if (sources_idle() && !seg_valid && link_left == 0) quiet++;
      else quiet = 0;
    end
    if (cycles >= DRAIN_LIMIT) error($sformatf("%s: buffer did not drain", name));
    for (int n = 0; n < NPORTS; n++) begin
      if (open_frame[n] != null) begin
        error($sformatf("%s: port %0d frame %0d left open", name, n, open_frame[n].id));
        open_frame[n] = null;
      end
      foreach (sent[n][i]) if (!never_taken(sent[n][i])) dropped[n]++;
      sent[n].delete();
    end
  endtask

  // Each cut or dropped frame gives exactly one event, ev_cut for a FIFO
  // close and ev_overrun otherwise.
  function automatic void check_events(string name, bit overrun_allowed [NPORTS]);
    for (int n = 0; n < NPORTS; n++) begin
      if (overruns[n] + cuts[n] != cut[n] + dropped[n])
        error($sformatf("%s: port %0d gave %0d overrun and %0d cut events for %0d cut and %0d dropped frames",
                        name, n, overruns[n], cuts[n], cut[n], dropped[n]));
      if (cuts[n] < interrupted[n] || cuts[n] > interrupted[n] + in_doubt[n])
        error($sformatf("%s: port %0d gave %0d cut events for %0d frames open at a close and %0d in doubt", name,
                        n, cuts[n], interrupted[n], in_doubt[n]));
      if (!overrun_allowed[n] && overruns[n] != 0)
        error($sformatf("%s: port %0d overran %0d times", name, n, overruns[n]));
      if (!overrun_allowed[n] && (dropped[n] != 0 || cut[n] < interrupted[n] || cut[n] > interrupted[n] + in_doubt[n]))
        error($sformatf("%s: port %0d dropped %0d and cut %0d frames with %0d closes and %0d in doubt", name, n,
                        dropped[n], cut[n], interrupted[n], in_doubt[n]));
    end
  endfunction

  function automatic void expect_returned(string name, int port, int frames);
    if (as_sent[port] != frames)
      error($sformatf("%s: port %0d returned %0d of %0d frames as sent", name, port, as_sent[port], frames));
  endfunction

  function automatic void report(string name);
    $display("%s: %0d frames as sent, %0d cut, %0d dropped, %0d overrun and %0d cut events, %0d payload words%s",
             name, total(as_sent), total(cut), total(dropped), total(overruns), total(cuts), total(words_out),
             total(head_kept) != 0 ? $sformatf(", %0d head words kept at a close", total(head_kept)) : "");
  endfunction

  function automatic int mixed_length();
    int choice = random_range(0, 2);
    int len;
    if (choice == 0)      len = random_range(FRAME_MIN, 300);
    else if (choice == 1) len = SEG_BYTES * random_range(1, 36) + random_range(-4, 4);
    else                  len = random_range(FRAME_MIN, FRAME_MAX);
    if (len < FRAME_MIN) len = FRAME_MIN;
    if (len > FRAME_MAX) len = FRAME_MAX;
    return len;
  endfunction

  function automatic void set_gaps(int gap);
    for (int n = 0; n < NPORTS; n++) gap_max[n] = gap;
  endfunction

  // TESTS
  initial begin
    int seed;
    int first_error;
    bit none [NPORTS];
    bit allowed [NPORTS];

    if ($value$plusargs("seed=%d", seed)) rng_state ^= longint'(seed) * 64'hD134_2543_DE82_EF95;
    if (!$value$plusargs("tamper=%d", tamper)) tamper = 0;
    if (!$value$plusargs("test=%s", selection)) selection = "";
    foreach (none[n]) none[n] = 1'b0;
    set_gaps(0);
    clear_counts();

    // The FIFOs open while the buffer is still in reset
    repeat (10) @(negedge clk);
    in_open = '1;
    repeat (30) @(negedge clk);
    rst = 1'b0;

    // One port, 64-byte frames at line rate, so its FIFO holds one word
    // at a time and every word is a chance for a second grant.
    if (selected("one_port_64")) begin
      first_error = errors;
      clear_counts();
      for (int i = 0; i < 300; i++) queue_frame(3, 60, i % 10 == 7);
      drain("one_port_64");
      check_events("one_port_64", none);
      expect_returned("one_port_64", 3, 300);
      report("one_port_64");
      finish_test("one_port_64", first_error);
    end

    // One port with its FIFO never empty, so only the hold-off stops the
    // writer from taking a word it has already taken.
    if (selected("one_port_burst")) begin
      first_error = errors;
      clear_counts();
      for (int i = 0; i < 45; i++)
        queue_frame(5, i % 3 == 0 ? random_range(FRAME_MIN, 130) : mixed_length(), i % 7 == 4);
      backlog[5] = 1'b1;
      fork
        measure_rate(8'h20, 100);
      join_none
      drain("one_port_burst");
      backlog[5] = 1'b0;
      check_events("one_port_burst", none);
      expect_returned("one_port_burst", 5, 45);
      report("one_port_burst");
      report_rate("one_port_burst");
      if (rate_found() * CLK_MHZ < PORT_MHZ)
        error($sformatf("one_port_burst: one port gets %.1f M words/s, below its %.1f M", rate_found() * CLK_MHZ,
                        PORT_MHZ));
      finish_test("one_port_burst", first_error);
    end

    // Regions at their limits with the link taking no header. Port 1 runs
    // without pacing and fills its 128 words, port 6 fills its eight slots
    // with 64-byte frames. Nothing leaves before the release, so what
    // leaves after it is what the region held plus the reader's payload
    // FIFO.
    if (selected("region_limit")) begin
      first_error = errors;
      clear_counts();
      foreach (allowed[n]) allowed[n] = n == 1 || n == 6;
      gate_open = 1'b0;
      gate_credit = 0;
      for (int i = 0; i < 12; i++) queue_frame(1, random_range(1500, 3000), 1'b0);
      for (int i = 0; i < 30; i++) queue_frame(6, 60, 1'b0);
      backlog[1] = 1'b1;
      wait_sources("region_limit, held");
      backlog[1] = 1'b0;
      wait_cycles(200);
      if (words_out[1] != 0 || words_out[6] != 0) error("region_limit: segments left while the link was held");
      if (overruns[1] == 0) error("region_limit: port 1 never overran while held");
      if (overruns[6] == 0) error("region_limit: port 6 never overran while held");
      drain("region_limit, held");
      $display("region_limit: after the hold port 1 returned %0d words, port 6 %0d segments of %0d words",
               words_out[1], segments_out[6], words_out[6]);
      if (words_out[1] < REGION_WORDS || words_out[1] > REGION_WORDS + READER_WORDS)
        error($sformatf("region_limit: port 1 held %0d words, region %0d plus reader %0d", words_out[1],
                        REGION_WORDS, READER_WORDS));
      if (segments_out[6] < 8 || words_out[6] > REGION_WORDS + READER_WORDS)
        error($sformatf("region_limit: port 6 held %0d segments of %0d words", segments_out[6], words_out[6]));
      check_events("region_limit, held", allowed);
      report("region_limit, held");

      // One header every 600 cycles against line-rate traffic
      clear_counts();
      gate_open = 1'b0;
      fork
        while (!gate_open) begin
          wait_cycles(600);
          if (gate_credit == 0) gate_credit = 1;
        end
      join_none
      for (int i = 0; i < 40; i++) queue_frame(1, random_range(200, 1500), i % 9 == 2);
      for (int i = 0; i < 80; i++) queue_frame(6, 60, 1'b0);
      wait_sources("region_limit, pulsed");
      drain("region_limit, pulsed");
      gate_credit = 0;
      if (overruns[1] == 0) error("region_limit: port 1 never overran with the link pulsed");
      check_events("region_limit, pulsed", allowed);
      report("region_limit, pulsed");

      // Released, the same ports run clean
      clear_counts();
      for (int i = 0; i < 20; i++) queue_frame(1, mixed_length(), i % 6 == 1);
      for (int i = 0; i < 20; i++) queue_frame(6, 60, 1'b0);
      drain("region_limit, released");
      check_events("region_limit, released", none);
      expect_returned("region_limit, released", 1, 20);
      expect_returned("region_limit, released", 6, 20);
      report("region_limit, released");
      finish_test("region_limit", first_error);
    end

    // Eight ports at line rate, starting together. The longest frames are
    // 9,217 bytes on the wire, which the MAC cuts to 9,212 data bytes and
    // marks bad. The writer must keep every receive FIFO within its depth.
    if (selected("all_ports")) begin
      first_error = errors;
      clear_counts();
      for (int n = 0; n < NPORTS; n++)
        for (int i = 0; i < 150; i++) queue_frame(n, 60, random_range(0, 7) == 0);
      fork
        measure_rate(8'hFF, 100);
      join_none
      drain("all_ports, 64 bytes");
      check_events("all_ports, 64 bytes", none);
      for (int n = 0; n < NPORTS; n++) expect_returned("all_ports, 64 bytes", n, 150);
      report("all_ports, 64 bytes");
      report_rate("all_ports, 64 bytes");

      clear_counts();
      for (int n = 0; n < NPORTS; n++)
        for (int i = 0; i < 5; i++) queue_frame(n, FRAME_MAX, 1'b1, 9217);
      fork
        measure_rate(8'hFF, 100);
      join_none
      drain("all_ports, 9,217 bytes");
      check_events("all_ports, 9,217 bytes", none);
      for (int n = 0; n < NPORTS; n++) expect_returned("all_ports, 9,217 bytes", n, 5);
      report("all_ports, 9,217 bytes");
      report_rate("all_ports, 9,217 bytes");

      clear_counts();
      set_gaps(40);
      for (int n = 0; n < NPORTS; n++)
        for (int i = 0; i < 25; i++) queue_frame(n, mixed_length(), random_range(0, 7) == 0);
      fork
        measure_rate(8'hFF, 100);
      join_none
      drain("all_ports, mixed");
      set_gaps(0);
      check_events("all_ports, mixed", none);
      for (int n = 0; n < NPORTS; n++) expect_returned("all_ports, mixed", n, 25);
      report("all_ports, mixed");
      report_rate("all_ports, mixed");
      finish_test("all_ports", first_error);
    end

    // Eight FIFOs kept full of 9,212-byte frames, so a port is eligible in
    // every cycle. The regions fill only slowly because the reader sends 28
    // of every 29 cycles, and one frame a port stays well within them.
    if (selected("write_rate")) begin
      first_error = errors;
      clear_counts();
      for (int n = 0; n < NPORTS; n++) begin
        queue_frame(n, FRAME_MAX, 1'b0);
        backlog[n] = 1'b1;
      end
      fork
        measure_rate(8'hFF, 100);
      join_none
      drain("write_rate");
      for (int n = 0; n < NPORTS; n++) backlog[n] = 1'b0;
      check_events("write_rate", none);
      for (int n = 0; n < NPORTS; n++) expect_returned("write_rate", n, 1);
      report("write_rate");
      report_rate("write_rate");
      if (rate_found() * CLK_MHZ < NEEDED_MHZ)
        error($sformatf("write_rate: %.1f M writes/s with every port eligible, %.1f M needed",
                        rate_found() * CLK_MHZ, NEEDED_MHZ));
      finish_test("write_rate", first_error);
    end

    // Port 4 closes after a given word of a 600-byte frame (67 words), then
    // at random times with its FIFO never empty. A 300-byte frame after
    // each close must return whole.
    if (selected("closure")) begin
      int after [] = '{1, 2, 3, 27, 28, 29, 55, 56, 57, 66, 67};
      first_error = errors;
      clear_counts();
      set_gaps(20);
      foreach (after[i]) begin
        queue_frame(4, 600, 1'b0);
        queue_frame(4, 300, 1'b0);
        close_after[4] = after[i];
        drain("closure");
        close_after[4] = 0;
      end
      if (interrupted[4] > after.size() - 1 || interrupted[4] + in_doubt[4] < after.size() - 1)
        error($sformatf("closure: %0d frames open at a close and %0d in doubt, expected %0d", interrupted[4],
                        in_doubt[4], after.size() - 1));
      if (as_sent[4] < after.size())
        error($sformatf("closure: %0d frames returned whole after %0d closes", as_sent[4], after.size()));
      check_events("closure", none);
      report("closure, after given words");

      clear_counts();
      for (int i = 0; i < 12; i++) begin
        queue_frame(4, random_range(500, 2000), 1'b0);
        queue_frame(4, random_range(500, 2000), 1'b0);
        backlog[4] = 1'b1;
        wait_cycles(random_range(20, 300));
        close_now[4] = 1'b1;
        wait_cycles(1);
        pending[4].delete();
        backlog[4] = 1'b0;
        wait_cycles(50);
        queue_frame(4, 300, 1'b0);
        drain("closure");
      end
      if (interrupted[4] == 0) error("closure: no close found a frame open");
      if (as_sent[4] < 12) error($sformatf("closure: %0d frames returned whole after random closes", as_sent[4]));
      check_events("closure, random", none);
      report("closure, random");
      finish_test("closure", first_error);
    end

    if (tamper != 0) $display("checker fed one corrupted payload byte");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
