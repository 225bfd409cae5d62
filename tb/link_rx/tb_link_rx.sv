// Unit testbench of link_rx driven by bit-serial lanes with skew, jitter and drift.
`timescale 1ps/1fs
module tb_link_rx;
  import hnic_pkg::*;

  localparam real NOMINAL_UI = 1.0e6 / 480.0;   // ps
  localparam real HOST_REACT = 2.0e6;           // ps, host sees locked
  localparam real JITTER     = 60.0;            // ps, peak, each edge
  localparam real DRIFT      = 500.0e-6;        // peak clock error
  localparam real WANDER     = 80.0;            // ps, peak lane phase wander
  localparam int  FALLBACK   = 3000;            // lrx_clk cycles, shorter than a training

  // DUT
  logic        clk_pin = 1'b0;
  logic [17:0] data_pin = '0;
  logic        rst = 1'b1;
  logic        lrx_clk;
  logic        seg_valid;
  logic        seg_ready = 1'b1;
  seg_entry_t  seg_entry;
  logic        ctrl_valid;
  logic        ctrl_ready = 1'b1;
  logic [63:0] ctrl_word;
  logic        locked;
  logic        peer_seen;
  logic        peer_locked;
  logic        fallback;
  logic        ev_hcheck, ev_crc, ev_len, ev_overflow;

  link_rx #(
    .FALLBACK_CYCLES (FALLBACK)
  ) dut (
    .lrx_clk_pin  (clk_pin),
    .lrx_data_pin (data_pin),
    .rst          (rst),
    .lrx_clk      (lrx_clk),
    .seg_valid    (seg_valid),
    .seg_ready    (seg_ready),
    .seg_entry    (seg_entry),
    .ctrl_valid   (ctrl_valid),
    .ctrl_ready   (ctrl_ready),
    .ctrl_word    (ctrl_word),
    .locked       (locked),
    .peer_seen    (peer_seen),
    .peer_locked  (peer_locked),
    .fallback     (fallback),
    .ev_hcheck    (ev_hcheck),
    .ev_crc       (ev_crc),
    .ev_len       (ev_len),
    .ev_overflow  (ev_overflow)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  int fault = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t ps: %s", $realtime, what);
    end
  endtask

  // WORD BUILDERS
  function automatic logic [71:0] with_check(input logic [63:0] body);
    return {hcheck(body), body};
  endfunction

  function automatic logic [71:0] idle_word(input bit peer);
    logic [63:0] body;
    body = '0;
    body[63:60] = WT_IDLE;
    body[59] = peer;
    return with_check(body);
  endfunction

  logic [7:0] payload[256];

  function automatic logic [31:0] crc32(input int length);
    logic [31:0] c;
    c = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      c ^= 32'(payload[i]);
      for (int b = 0; b < 8; b++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
    end
    return ~c;
  endfunction

  // HOST
  logic [71:0] traffic[$];        // queued by the test
  logic [63:0] expect_ctrl[$];
  logic [71:0] sent_after[$];     // every word sent since the host saw the lock
  bit          host_seen_locked = 1'b0;
  bit          host_rx_locked = 1'b1;
  bit          clock_run = 1'b1;
  int          block_index = 0;
  longint      words_sent = 0;
  int          zeros_left = 0;    // all-zero words owed after a clock stop
  realtime     train_until = 0;   // host trains until then whatever it has seen

  real skew[18];                  // ps, data behind clock
  real wander_phase[18];

  always @(locked) host_seen_locked <= #(HOST_REACT) locked;

  // The first word after training is a CTRL word with a random body, so
  // the checker finds its place in the stream without doubt.
  bit host_training = 1'b1;

  function automatic logic [71:0] next_word();
    logic [71:0] w;
    if (zeros_left > 0) begin
      zeros_left--;
      return '0;
    end
    if (!host_seen_locked || block_index != 0 || $realtime < train_until) begin
      if (block_index < 12) w = TRAIN_WORD;
      else if (block_index == 12) w = MARKER_WORD;
      else w = idle_word(host_rx_locked);
      block_index = (block_index + 1) % TRAIN_BLOCK;
      if (!host_training) sent_after.delete();
      host_training = 1'b1;
    end else if (host_training) begin
      host_training = 1'b0;
      w = with_check({WT_CTRL, 8'($urandom), 4'b0, 16'($urandom) & 16'hFFFC, 32'($urandom)});
      sent_after.push_back(w);
      expect_ctrl.push_front(w[63:0]);
    end else begin
      if (traffic.size() > 0) w = traffic.pop_front();
      else w = idle_word(host_rx_locked);
      sent_after.push_back(w);
    end
    return w;
  endfunction

  // SERIALIZER
  // Each bit boundary toggles the forwarded clock. Every lane bit is
  // scheduled at the boundary plus its skew, wander and jitter.
  real t_next = 0.0;

  initial begin : serializer
    logic [71:0] w;
    real ui, delay, now;
    #(10000.0);
    t_next = $realtime;
    forever begin
      if (!clock_run) begin
        wait (clock_run);
        t_next = $realtime;
      end
      w = next_word();
      words_sent++;
      for (int b = 0; b < 4; b++) begin
        if (t_next > $realtime) #(t_next - $realtime);
        now = $realtime;
        clk_pin = ~clk_pin;
        for (int l = 0; l < 18; l++) begin
          delay = skew[l] + WANDER * $sin(6.2832 * now / 150.0e6 + wander_phase[l])
                + JITTER * (($urandom % 2001) / 1000.0 - 1.0) + WANDER + JITTER;
          data_pin[l] <= #(delay) w[4*l+b];
        end
        ui = NOMINAL_UI * (1.0 + DRIFT * $sin(6.2832 * now / 40.0e6));
        t_next = t_next + ui;
      end
    end
  end

  task automatic set_skew(input int max_bits);
    for (int l = 0; l < 18; l++) begin
      skew[l] = ($urandom % 1000) / 1000.0 * NOMINAL_UI + ($urandom % (max_bits + 1)) * NOMINAL_UI;
      wander_phase[l] = ($urandom % 628) / 100.0;
    end
  endtask

  // WORD CHECKER
  // After the host leaves training, the receiver's words must run through
  // the sent words in order. Until the first of them shows up, only
  // training block words may appear.
  int  words_matched = 0;
  int  words_wrong = 0;
  bit  tracking = 1'b0;
  bit  words_ignored = 1'b0;      // from a clock stop until the lock drops

  always @(posedge lrx_clk) begin
    logic [71:0] w;
    w = dut.u_core.u_train.word;
    if (!locked || !dut.u_core.u_train.locked || words_ignored) begin
      tracking <= 1'b0;
    end else if (!tracking) begin
      if (sent_after.size() > 0 && w == sent_after[0]) begin
        void'(sent_after.pop_front());
        tracking <= 1'b1;
        words_matched++;
      end else if (w != TRAIN_WORD && w != MARKER_WORD && w != idle_word(host_rx_locked)) begin
        words_wrong++;
      end
    end else begin
      if (sent_after.size() == 0 || w != sent_after[0]) words_wrong++;
      else words_matched++;
      if (sent_after.size() > 0) void'(sent_after.pop_front());
    end
  end

  // REFERENCE
  // The receiver's framing rules, applied as segments are queued. Entries
  // and counter events are predicted in link order.
  localparam int IDLE = 0, OPEN = 1, DEAD = 2;

  int ref_state[8];
  int ref_remaining[8];

  int         exp_abort[$];       // 1 abort, 0 segment
  int         exp_port[$];
  int         exp_first[$];
  int         exp_last[$];
  int         exp_frame_len[$];
  int         exp_length[$];
  int         exp_status[$];
  int         exp_mask[$];
  int         exp_cause[$];
  logic [7:0] exp_bytes[$];

  int exp_crc_events = 0, exp_len_events = 0;
  int got_crc_events = 0, got_len_events = 0, got_hcheck_events = 0, got_overflow_events = 0;

  // good frames by port, as length and CRC of the whole frame
  int          good_port[$];
  int          good_length[$];
  logic [31:0] good_crc[$];
  logic [31:0] frame_crc_acc[8];
  int          frame_length_acc[8];
  bit          frame_good[8];

  function automatic logic [31:0] crc_bytes(input logic [31:0] c, input int first, input int length);
    for (int i = first; i < first + length; i++) begin
      c ^= 32'(payload[i]);
      for (int b = 0; b < 8; b++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
    end
    return c;
  endfunction

  function automatic void expect_abort(input int mask, input int cause);
    exp_abort.push_back(1);
    exp_port.push_back(0);
    exp_first.push_back(0);
    exp_last.push_back(0);
    exp_frame_len.push_back(0);
    exp_length.push_back(0);
    exp_status.push_back(0);
    exp_mask.push_back(mask);
    exp_cause.push_back(cause);
  endfunction

  task automatic reference_lost();
    expect_abort(8'hFF, ABORT_LINK);
    for (int p = 0; p < 8; p++) begin
      ref_state[p] = IDLE;
      frame_good[p] = 1'b0;
    end
  endtask

  // TRAFFIC
  // bad_crc flips one payload bit after the CRC is taken
  task automatic queue_segment(input int port, input bit first, input bit last,
                               input int length, input int frame_length, input bit bad_crc = 1'b0);
    logic [63:0] body;
    logic [71:0] w;
    int remaining, status;
    bit pass, length_error;
    for (int i = 0; i < length; i++) payload[i] = 8'($urandom);
    body = '0;
    body[63:60] = WT_SEG;
    body[59:57] = 3'(port);
    body[56]    = first;
    body[55]    = last;
    body[54:47] = 8'(length - 1);
    body[46:33] = first ? 14'(frame_length) : 14'd0;
    body[31:0]  = crc32(length);
    if (bad_crc) begin
      int at;
      at = $urandom % length;
      payload[at] = payload[at] ^ (8'h01 << ($urandom % 8));
    end
    traffic.push_back(with_check(body));
    for (int k = 0; k < length; k += 9) begin
      w = '0;
      for (int j = 0; j < 9 && k + j < length; j++) w[8*j +: 8] = payload[k+j];
      traffic.push_back(w);
    end

    if (first) begin
      if (ref_state[port] == OPEN) begin
        expect_abort(8'h01 << port, ABORT_LEN);
        exp_len_events++;
      end
      remaining = frame_length - length;
      length_error = frame_length < FRAME_MIN || frame_length > FRAME_MAX
                     || remaining < 0 || (last && remaining != 0);
      pass = 1'b1;
      frame_good[port] = 1'b1;
      frame_crc_acc[port] = 32'hFFFF_FFFF;
      frame_length_acc[port] = 0;
    end else if (ref_state[port] == OPEN) begin
      remaining = ref_remaining[port] - length;
      length_error = remaining < 0 || (last && remaining != 0);
      pass = 1'b1;
    end else begin
      if (ref_state[port] == IDLE) exp_len_events++;
      if (last) ref_state[port] = IDLE;
      pass = 1'b0;
    end

    if (pass) begin
      status = bad_crc ? SEG_CRC_ERR : length_error ? SEG_LEN_ERR : SEG_OK;
      if (status == SEG_CRC_ERR) exp_crc_events++;
      if (status == SEG_LEN_ERR) exp_len_events++;
      exp_abort.push_back(0);
      exp_port.push_back(port);
      exp_first.push_back(first);
      exp_last.push_back(last);
      exp_frame_len.push_back(first ? frame_length : 0);
      exp_length.push_back(length);
      exp_status.push_back(status);
      exp_mask.push_back(0);
      exp_cause.push_back(0);
      for (int i = 0; i < length; i++) exp_bytes.push_back(payload[i]);
      ref_remaining[port] = remaining;
      ref_state[port] = last ? IDLE : status != SEG_OK ? DEAD : OPEN;
      frame_crc_acc[port] = crc_bytes(frame_crc_acc[port], 0, length);
      frame_length_acc[port] += length;
      if (status != SEG_OK) frame_good[port] = 1'b0;
      if (last && frame_good[port]) begin
        good_port.push_back(port);
        good_length.push_back(frame_length_acc[port]);
        good_crc.push_back(frame_crc_acc[port]);
      end
      if (last) frame_good[port] = 1'b0;
    end
  endtask

  task automatic queue_ctrl();
    logic [63:0] body;
    body = {WT_CTRL, 8'($urandom), 1'b1, 3'b000, 16'($urandom) & 16'hFFFC, 32'($urandom)};
    traffic.push_back(with_check(body));
    expect_ctrl.push_back(body);
  endtask

  // One frame as segments of up to 256 bytes
  task automatic queue_frame(input int port, input int length);
    int left, part;
    left = length;
    while (left > 0) begin
      part = left > 256 ? 1 + $urandom % 256 : left;
      queue_segment(port, left == length, part == left, part, length);
      left -= part;
    end
  endtask

  // Frames on all ports with their segments interleaved
  task automatic queue_mixed(input int frames);
    int left[8], total[8];
    int busy, port, part;
    for (int p = 0; p < 8; p++) left[p] = 0;
    for (int f = 0; f < frames || busy > 0; ) begin
      busy = 0;
      for (int p = 0; p < 8; p++) busy += left[p] > 0;
      port = $urandom % 8;
      if (left[port] == 0 && f < frames) begin
        total[port] = 60 + $urandom % 1500;
        left[port] = total[port];
        f++;
      end
      if (left[port] > 0) begin
        part = left[port] > 256 ? 1 + $urandom % 256 : left[port];
        queue_segment(port, left[port] == total[port], part == left[port], part, total[port]);
        left[port] -= part;
      end
      if ($urandom % 8 == 0) queue_ctrl();
      if ($urandom % 4 == 0) traffic.push_back(idle_word(host_rx_locked));
      busy = 0;
      for (int p = 0; p < 8; p++) busy += left[p] > 0;
    end
  endtask

  // ENTRY CHECKER
  // Strict while seg_ready stays high: every entry is the next predicted
  // one. A packer model behind it commits frames, and every committed
  // frame must be a good frame of its port, in order.
  bit          strict = 1'b1;
  int          entries_checked = 0, entries_wrong = 0;
  int          byte_offset = 0;
  int          frames_committed = 0, frames_corrupt = 0, frames_skipped = 0;
  bit          pk_open[8];
  logic [31:0] pk_crc[8];
  int          pk_length[8];

  function automatic string entry_text(input seg_entry_t e);
    return $sformatf("kind %0d port %0d sos %0d eos %0d first %0d last %0d len %0d count %0d status %0d mask %h cause %0d",
                     e.kind, e.port, e.sos, e.eos, e.first, e.last, e.frame_len, e.count, e.status,
                     e.abort_mask, e.abort_cause);
  endfunction

  task automatic entry_error(input string why, input seg_entry_t e);
    entries_wrong++;
    if (entries_wrong <= 10) $display("ENTRY %0t ps: %s: %s", $realtime, why, entry_text(e));
  endtask

  task automatic check_entry(input seg_entry_t e);
    int want;
    bit ok;
    logic [143:0] data;
    data = e.data;
    entries_checked++;
    if (exp_abort.size() == 0) begin
      entry_error("unexpected entry", e);
      return;
    end
    if (exp_abort[0] == 1) begin
      ok = e.kind == ENTRY_ABORT && e.abort_mask == 8'(exp_mask[0]) && e.abort_cause == 2'(exp_cause[0]);
      if (!ok) entry_error($sformatf("want abort %h cause %0d", exp_mask[0], exp_cause[0]), e);
      void'(exp_abort.pop_front()); void'(exp_port.pop_front()); void'(exp_first.pop_front());
      void'(exp_last.pop_front()); void'(exp_frame_len.pop_front()); void'(exp_length.pop_front());
      void'(exp_status.pop_front()); void'(exp_mask.pop_front()); void'(exp_cause.pop_front());
      return;
    end
    want = exp_length[0] - byte_offset > 18 ? 18 : exp_length[0] - byte_offset;
    ok = e.kind == ENTRY_DATA && e.port == 3'(exp_port[0]) && e.first == (exp_first[0] != 0)
         && e.last == (exp_last[0] != 0) && e.sos == (byte_offset == 0) && e.count == 5'(want)
         && e.eos == (byte_offset + want == exp_length[0])
         && e.frame_len == (byte_offset == 0 ? 14'(exp_frame_len[0]) : 14'd0)
         && e.status == (e.eos ? 2'(exp_status[0]) : SEG_OK);
    for (int i = 0; i < 18; i++)
      if (data[8*i +: 8] != (i < want ? exp_bytes[i] : 8'h00)) ok = 1'b0;
    if (!ok) entry_error($sformatf("want port %0d length %0d offset %0d status %0d",
                                   exp_port[0], exp_length[0], byte_offset, exp_status[0]), e);
    for (int i = 0; i < want; i++) void'(exp_bytes.pop_front());
    byte_offset += want;
    if (byte_offset >= exp_length[0]) begin
      byte_offset = 0;
      void'(exp_abort.pop_front()); void'(exp_port.pop_front()); void'(exp_first.pop_front());
      void'(exp_last.pop_front()); void'(exp_frame_len.pop_front()); void'(exp_length.pop_front());
      void'(exp_status.pop_front()); void'(exp_mask.pop_front()); void'(exp_cause.pop_front());
    end
  endtask

  task automatic packer_model(input seg_entry_t e);
    int p, found;
    logic [31:0] c;
    logic [143:0] data;
    logic [7:0] mask;
    data = e.data;
    mask = e.abort_mask;
    if (e.kind == ENTRY_ABORT) begin
      for (int q = 0; q < 8; q++) if (mask[q]) pk_open[q] = 1'b0;
      return;
    end
    p = e.port;
    if (e.sos && e.first) begin
      pk_open[p] = 1'b1;
      pk_crc[p] = 32'hFFFF_FFFF;
      pk_length[p] = 0;
    end
    if (!pk_open[p]) return;
    c = pk_crc[p];
    for (int i = 0; i < e.count; i++) begin
      c ^= 32'(data[8*i +: 8]);
      for (int b = 0; b < 8; b++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
    end
    pk_crc[p] = c;
    pk_length[p] += e.count;
    if (e.eos && e.status != SEG_OK) pk_open[p] = 1'b0;
    else if (e.eos && e.last) begin
      pk_open[p] = 1'b0;
      frames_committed++;
      found = -1;
      for (int i = 0; i < good_port.size() && found < 0; i++)
        if (good_port[i] == p) begin
          if (good_length[i] == pk_length[p] && good_crc[i] == c) found = i;
          else if (strict) found = -2;
          else frames_skipped++;
        end
      if (found < 0) begin
        frames_corrupt++;
        $display("FRAME %0t ps: port %0d length %0d committed but never sent good", $realtime, p, pk_length[p]);
      end else begin
        good_port.delete(found);
        good_length.delete(found);
        good_crc.delete(found);
      end
    end
  endtask

  int aborts_link = 0, aborts_overflow = 0;

  always @(posedge lrx_clk) begin
    if (seg_valid && seg_ready) begin
      if (strict) check_entry(seg_entry);
      packer_model(seg_entry);
      if (seg_entry.kind == ENTRY_ABORT && seg_entry.abort_cause == ABORT_LINK) aborts_link++;
      if (seg_entry.kind == ENTRY_ABORT && seg_entry.abort_cause == ABORT_OVERFLOW) aborts_overflow++;
    end
    if (ctrl_valid && ctrl_ready) begin
      if (expect_ctrl.size() == 0 || ctrl_word != expect_ctrl[0]) begin
        entries_wrong++;
        $display("CTRL %0t ps: unexpected %h", $realtime, ctrl_word);
      end
      if (expect_ctrl.size() > 0) void'(expect_ctrl.pop_front());
    end
    got_crc_events += ev_crc;
    got_len_events += ev_len;
    got_hcheck_events += ev_hcheck;
    got_overflow_events += ev_overflow;
  end

  // REGISTER COPIES
  // The framer keeps the owed bit of the segment's port and the state of a
  // header's port in registers of their own. Each must equal the value it
  // stands for in every cycle it is used.
  int copies_checked = 0, copies_wrong = 0;

  always @(posedge lrx_clk) begin
    if (!rst && dut.u_core.u_frame.running) begin
      if (!$isunknown(dut.u_core.u_frame.seg_port)) begin
        copies_checked++;
        if (dut.u_core.u_frame.seg_owed !== dut.u_core.u_frame.owed[dut.u_core.u_frame.seg_port]) copies_wrong++;
      end
      if (dut.u_core.u_frame.f_kind == 2'd1) begin
        copies_checked++;
        if (dut.u_core.u_frame.f_state !== dut.u_core.u_frame.frame_state[dut.u_core.u_frame.f_port]) copies_wrong++;
      end
    end
  end

  // FALLBACK TIMER AND PEER LOCK
  // Compared after every lrx_clk edge with the values sampled before it.
  // fallback must be set exactly when the receiver has been unlocked and
  // out of reset for FALLBACK edges in a row. peer_seen must be clear after
  // an edge with the receiver unlocked, and peer_locked must not move then.
  int unlocked_edges = 0;
  int fallback_compared = 0, fallback_wrong = 0, fallback_rises = 0;
  int rise_edges = -1;
  int seen_wrong = 0, peer_moved = 0;
  bit fallback_last = 1'b0;
  bit peer_last = 1'b0;

  always @(posedge lrx_clk) begin
    bit was_locked, was_reset;
    was_locked = locked;
    was_reset = rst;
    #1;
    unlocked_edges = was_reset || was_locked ? 0 : unlocked_edges + 1;
    fallback_compared++;
    if (fallback !== (unlocked_edges >= FALLBACK)) begin
      fallback_wrong++;
      if (fallback_wrong <= 5)
        $display("FALLBACK %0t ps: fallback %b after %0d unlocked edges", $realtime, fallback, unlocked_edges);
    end
    if (fallback && !fallback_last) begin
      fallback_rises++;
      rise_edges = unlocked_edges;
    end
    if (!was_locked && peer_seen !== 1'b0) begin
      seen_wrong++;
      if (seen_wrong <= 5) $display("PEER %0t ps: peer_seen set after an unlocked edge", $realtime);
    end
    if (!was_locked && !was_reset && peer_locked !== peer_last) begin
      peer_moved++;
      if (peer_moved <= 5) $display("PEER %0t ps: peer_locked moved while unlocked", $realtime);
    end
    fallback_last = fallback;
    peer_last = peer_locked;
  end

  task automatic check_monitors(input string what);
    check(fallback_compared > 0 && fallback_wrong == 0,
          $sformatf("%s: fallback wrong after %0d of %0d edges", what, fallback_wrong, fallback_compared));
    check(seen_wrong == 0, $sformatf("%s: peer_seen set after %0d unlocked edges", what, seen_wrong));
    check(peer_moved == 0, $sformatf("%s: peer_locked moved on %0d unlocked edges", what, peer_moved));
  endtask

  // A run with a planted fault ends after the tests that are meant to catch it
  task automatic end_fault_run();
    if (fault == 0) return;
    $display("planted fault %0d", fault);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // Queue sizes raise no events, so the drain is polled.
  task automatic drain();
    while (traffic.size() != 0) #(10000.0);
    #(300000.0);
  endtask

  task automatic check_phase(input string what);
    check(locked, {what, ": still locked"});
    check(entries_wrong == 0, $sformatf("%s: %0d entries wrong of %0d", what, entries_wrong, entries_checked));
    check(exp_abort.size() == 0, $sformatf("%s: %0d predicted entries missing", what, exp_abort.size()));
    check(expect_ctrl.size() == 0, $sformatf("%s: %0d CTRL words missing", what, expect_ctrl.size()));
    check(got_crc_events == exp_crc_events, $sformatf("%s: ev_crc %0d, want %0d", what, got_crc_events, exp_crc_events));
    check(got_len_events == exp_len_events, $sformatf("%s: ev_len %0d, want %0d", what, got_len_events, exp_len_events));
    check(frames_corrupt == 0, $sformatf("%s: %0d frames committed that were not sent good", what, frames_corrupt));
    check(words_wrong == 0, $sformatf("%s: %0d link words wrong", what, words_wrong));
    $display("%s: %0d entries, %0d frames committed, ev_crc %0d, ev_len %0d", what,
             entries_checked, frames_committed, got_crc_events, got_len_events);
    entries_wrong = 0;
  endtask

  // TIMING
  // Cycles spent in each training step of the last training, for the
  // retrain figures: sweep, centre, alignment, deskew and check.
  int phase_cycles[4];

  always @(posedge lrx_clk) begin
    int state;
    state = dut.u_core.u_train.state;
    if (rst || state == 0) for (int k = 0; k < 4; k++) phase_cycles[k] = 0;
    else if (state <= 5) phase_cycles[0]++;
    else if (state <= 8) phase_cycles[1]++;
    else if (state == 9) phase_cycles[2]++;
    else if (state <= 11) phase_cycles[3]++;
  end

  realtime lost_at;
  realtime lock_times[$];

  task automatic wait_lock(input realtime since, input realtime limit, input string what);
    fork
      wait (locked);
      #(limit);
    join_any
    disable fork;
    check(locked, {what, ": lock within the limit"});
    if (locked) begin
      lock_times.push_back($realtime - since);
      $display("%s: locked %0.1f us after the start of training", what, ($realtime - since) / 1.0e6);
      $display("%s: cycles in sweep %0d, centre %0d, alignment %0d, deskew and check %0d", what,
               phase_cycles[0], phase_cycles[1], phase_cycles[2], phase_cycles[3]);
    end
  endtask

  task automatic lose_lock(input string what);
    logic [71:0] bad;
    bad = idle_word(1'b1);
    bad[64] = ~bad[64];
    traffic.push_back(bad);
    reference_lost();
    fork
      begin
        @(posedge ev_hcheck);
        lost_at = $realtime;
      end
      #(20.0e6);
    join_any
    disable fork;
    repeat (3) @(posedge lrx_clk);
    check(!locked, {what, ": bad header drops the lock"});
    traffic.delete();
  endtask

  task automatic restart_clock(input int max_bits);
    clock_run = 1'b0;
    #(1.0e6);
    rst = 1'b1;
    set_skew(max_bits);
    traffic.delete();
    for (int p = 0; p < 8; p++) begin
      ref_state[p] = IDLE;
      frame_good[p] = 1'b0;
      pk_open[p] = 1'b0;
    end
    #(1.0e6);
    clock_run = 1'b1;
    repeat (8) @(posedge lrx_clk);
    @(negedge lrx_clk) rst = 1'b0;
  endtask

  task automatic forget_expected();
    exp_abort.delete(); exp_port.delete(); exp_first.delete(); exp_last.delete();
    exp_frame_len.delete(); exp_length.delete(); exp_status.delete(); exp_mask.delete();
    exp_cause.delete(); exp_bytes.delete(); good_port.delete(); good_length.delete(); good_crc.delete();
    expect_ctrl.delete();
    byte_offset = 0;
    for (int p = 0; p < 8; p++) begin
      ref_state[p] = IDLE;
      frame_good[p] = 1'b0;
      pk_open[p] = 1'b0;
    end
  endtask

  // SHORT CLOCK STOPS
  // The host stops its clock for less than the 3.41 us clock alarm, in the
  // middle of a segment with frames open on two ports, and forgets its
  // frames. When the clock runs again it sends STOP_ZEROS all-zero words
  // and then follows its usual rules. A jump of 1 moves every lane by half
  // a bit against the clock, and a jump of 2 gives new skews of whole bits.
  int  stop_zeros = STOP_ZEROS;   // +stop_zeros=0 leaves the words out
  int  link_aborts_before;

  task automatic short_stop(input real length, input int jump, input string what);
    realtime resumed, dropped;
    queue_segment(2, 1'b1, 1'b0, 256, 900);
    queue_segment(6, 1'b1, 1'b0, 200, 900);
    queue_segment(2, 1'b0, 1'b0, 256, 900);
    while (traffic.size() > 20) #(1000.0);
    clock_run = 1'b0;
    words_ignored = 1'b1;
    strict = 1'b0;
    link_aborts_before = aborts_link;
    #(length);
    traffic.delete();
    if (jump == 1) foreach (skew[l]) skew[l] += NOMINAL_UI / 2.0;
    if (jump == 2) set_skew(7);
    zeros_left = stop_zeros;
    if (stop_zeros == 0) train_until = $realtime + HOST_REACT;
    resumed = $realtime;
    clock_run = 1'b1;

    fork
      wait (!locked);
      #(5.0e6);
    join_any
    disable fork;
    dropped = $realtime;
    check(!locked, {what, ": the stop drops the lock"});
    words_ignored = 1'b0;
    if (!locked) $display("%s: lock dropped %0.0f ns after the clock resumed", what, (dropped - resumed) / 1.0e3);
    #(1.0e6);
    forget_expected();
    check(aborts_link == link_aborts_before + 1,
          $sformatf("%s: %0d link aborts written", what, aborts_link - link_aborts_before));
    strict = 1'b1;
    wait_lock(resumed, 1.0e9, what);
    wait (host_seen_locked);
    exp_crc_events = got_crc_events;
    exp_len_events = got_len_events;
    queue_mixed(8);
    drain();
    check_phase(what);
  endtask

  // SEQUENCE
  realtime start;
  int seed;
  int max_skew_bits = 11;

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("fault=%d", fault));
    if (fault == 5) force dut.u_core.u_frame.peer_seen = 1'b0;
    void'($value$plusargs("max_skew_bits=%d", max_skew_bits));
    void'($value$plusargs("stop_zeros=%d", stop_zeros));
    for (int p = 0; p < 8; p++) begin
      ref_state[p] = IDLE;
      pk_open[p] = 1'b0;
      frame_good[p] = 1'b0;
    end
    set_skew(7);
    expect_abort(8'hFF, ABORT_LINK);

    // Reset, first lock
    #(100000.0);
    @(negedge lrx_clk) rst = 1'b0;
    start = $realtime;
    wait_lock(start, 200.0e6, "first training");
    repeat (40) @(posedge lrx_clk);
    check(peer_seen && peer_locked, "peer_seen and peer_locked set by the IDLE words after the lock");
    wait (host_seen_locked);

    // Fallback timer across a stop of the forward clock. The stop is twice
    // the limit long, and the unit has no clock alarm, so nothing resets
    // the receiver. Faults 1 and 4 stand for a timer that runs on during
    // the stop, 2 and 3 for flags that fall with the lock as in release 1.1.
    if (fault == 2) fork
      begin
        @(negedge locked);
        force dut.u_core.u_frame.peer_seen = 1'b1;
        repeat (50) @(posedge lrx_clk);
        release dut.u_core.u_frame.peer_seen;
      end
    join_none
    if (fault == 3) fork
      begin
        @(negedge locked);
        @(negedge lrx_clk);
        @(negedge lrx_clk);
        dut.u_core.u_frame.peer_locked = 1'b0;
      end
    join_none
    lose_lock("fallback timer");
    repeat (FALLBACK / 3) @(posedge lrx_clk);
    clock_run = 1'b0;
    #(2.0 * FALLBACK * NOMINAL_UI * 4.0);
    if (fault == 1) dut.u_core.u_frame.u_fallback.count = dut.u_core.u_frame.u_fallback.count + 1'b1;
    if (fault == 4) dut.u_core.u_frame.u_fallback.fallback = 1'b1;
    check(!fallback, "fallback timer: fallback clear at the end of a stop twice its limit");
    clock_run = 1'b1;
    repeat (20) @(posedge lrx_clk);
    check(!fallback, "fallback timer: fallback clear 20 cycles after the clock resumed");
    fork
      wait (fallback);
      #(2.0 * FALLBACK * NOMINAL_UI * 4.0);
    join_any
    disable fork;
    @(negedge lrx_clk);
    check(fallback && rise_edges == FALLBACK,
          $sformatf("fallback timer: set after %0d unlocked cycles, limit %0d", rise_edges, FALLBACK));
    $display("fallback timer: set after %0d unlocked cycles of lrx_clk, limit %0d", rise_edges, FALLBACK);
    wait_lock(lost_at, 200.0e6, "retrain across a stop of the forward clock");
    repeat (2) @(posedge lrx_clk);
    check(!fallback, "fallback timer: cleared by the lock");
    wait (host_seen_locked);
    drain();
    check_phase("after the fallback timer");
    check_monitors("fallback timer");
    end_fault_run();

    // Every segment length, as the first segment of a frame
    for (int length = 1; length <= 256; length++) begin
      int port;
      port = length % 8;
      if (length >= FRAME_MIN) begin
        queue_segment(port, 1'b1, 1'b1, length, length);
      end else begin
        queue_segment(port, 1'b1, 1'b0, length, FRAME_MIN + 7);
        queue_segment(port, 1'b0, 1'b1, FRAME_MIN + 7 - length, FRAME_MIN + 7);
      end
      if (length % 16 == 0) queue_ctrl();
    end
    queue_frame(3, FRAME_MAX);
    drain();
    check_phase("every segment length");

    // Interleaved frames with training and marker words between segments
    queue_mixed(40);
    traffic.push_back(TRAIN_WORD);
    traffic.push_back(MARKER_WORD);
    queue_mixed(10);
    drain();
    check_phase("interleaved frames");

    // CRC errors in the first, a middle and the last segment
    queue_segment(0, 1'b1, 1'b1, 100, 100, 1'b1);
    queue_segment(1, 1'b1, 1'b0, 200, 600, 1'b1);
    queue_segment(1, 1'b0, 1'b0, 200, 600);
    queue_segment(1, 1'b0, 1'b1, 200, 600);
    queue_segment(2, 1'b1, 1'b0, 200, 600);
    queue_segment(2, 1'b0, 1'b0, 200, 600, 1'b1);
    queue_segment(2, 1'b0, 1'b1, 200, 600);
    queue_segment(3, 1'b1, 1'b0, 256, 300);
    queue_segment(3, 1'b0, 1'b1, 44, 300, 1'b1);
    queue_frame(4, 300);
    drain();
    check_phase("CRC errors");

    // Length errors of each kind
    queue_segment(0, 1'b1, 1'b1, 59, 59);                 // declared below the minimum
    queue_segment(1, 1'b1, 1'b0, 256, 9213);              // declared above the maximum
    queue_segment(1, 1'b0, 1'b1, 100, 9213);
    queue_segment(2, 1'b1, 1'b0, 200, 300);               // sum runs over
    queue_segment(2, 1'b0, 1'b0, 150, 300);
    queue_segment(2, 1'b0, 1'b1, 10, 300);
    queue_segment(3, 1'b1, 1'b0, 100, 300);               // last segment short
    queue_segment(3, 1'b0, 1'b1, 100, 300);
    queue_segment(4, 1'b1, 1'b1, 100, 90);                // one segment over its frame
    queue_segment(5, 1'b1, 1'b0, 100, 300);               // first segment while open
    queue_segment(5, 1'b1, 1'b1, 80, 80);
    queue_segment(6, 1'b0, 1'b1, 80, 0);                  // no open frame
    queue_frame(7, 1000);
    drain();
    check_phase("length errors");

    // A CTRL word that finds the previous one still waiting is dropped
    ctrl_ready = 1'b0;
    queue_ctrl();
    traffic.push_back(idle_word(host_rx_locked));
    traffic.push_back(with_check({WT_CTRL, 60'h0123_4567_89AB_CDE}));
    drain();
    check(ctrl_valid, "CTRL word held while ctrl_ready is low");
    ctrl_ready = 1'b1;
    drain();
    check_phase("CTRL stall");

    // Peer lock follows the IDLE words
    host_rx_locked = 1'b0;
    traffic.push_back(idle_word(1'b0));
    drain();
    check(!peer_locked, "peer_locked follows an IDLE word with the bit clear");
    host_rx_locked = 1'b1;
    traffic.push_back(idle_word(1'b1));
    drain();
    check(peer_locked, "peer_locked follows an IDLE word with the bit set");

    // Lock lost with frames open on several ports, while the host reports
    // its return receiver unlocked
    host_rx_locked = 1'b0;
    traffic.push_back(idle_word(1'b0));
    queue_segment(0, 1'b1, 1'b0, 256, 900);
    queue_segment(5, 1'b1, 1'b0, 256, 900);
    queue_segment(0, 1'b0, 1'b0, 256, 900);
    drain();
    lose_lock("loss of lock");
    check(!peer_locked && !peer_seen, "peer_locked kept at 0 and peer_seen cleared by the loss of lock");
    wait_lock(lost_at, 200.0e6, "retrain after a bad header");
    wait (host_seen_locked);
    #(1.0e6);
    host_rx_locked = 1'b1;
    traffic.push_back(idle_word(1'b1));
    queue_mixed(20);
    drain();
    check_phase("after a loss of lock");

    // Clock stops shorter than the clock alarm, with and without a jump
    short_stop(20.0e3, 0, "stop of 20 ns");
    short_stop(200.0e3, 1, "stop of 200 ns, half-bit jump");
    short_stop(2.0e6, 0, "stop of 2 us");
    short_stop(2.0e6, 2, "stop of 2 us, new skews");

    // Segment FIFO full: entries are dropped and no bad frame commits
    strict = 1'b0;
    link_aborts_before = aborts_link;
    fork
      begin
        repeat (3000) begin
          @(negedge lrx_clk);
          seg_ready = ($urandom % 8) != 0 && !(($urandom % 64) == 0);
        end
        seg_ready = 1'b1;
      end
      queue_mixed(30);
    join
    drain();
    check(got_overflow_events > 0, $sformatf("overflow: %0d entries dropped", got_overflow_events));
    check(frames_corrupt == 0, $sformatf("overflow: %0d frames committed that were not sent good", frames_corrupt));
    check(aborts_overflow > 0 && aborts_link == link_aborts_before,
          $sformatf("overflow: %0d overflow aborts, %0d link aborts", aborts_overflow, aborts_link - link_aborts_before));
    $display("overflow: %0d entries dropped, %0d overflow aborts, %0d good frames skipped", got_overflow_events,
             aborts_overflow, frames_skipped);

    // Clock loss with reset, lanes skewed by up to 11 bits
    seg_ready = 1'b0;
    restart_clock(max_skew_bits);
    forget_expected();
    expect_abort(8'hFF, ABORT_LINK);
    strict = 1'b1;
    start = $realtime;
    repeat (20) @(negedge lrx_clk);
    got_overflow_events = 0;
    seg_ready = 1'b1;
    wait_lock(start, 200.0e6, "training after a clock loss");
    wait (host_seen_locked);
    exp_crc_events = got_crc_events;
    exp_len_events = got_len_events;
    queue_mixed(20);
    drain();
    check_phase("after a clock loss");
    check(got_overflow_events == 0, $sformatf("after a clock loss: ev_overflow %0d while the abort waited", got_overflow_events));

    check_monitors("whole run");
    check(fallback_rises >= 4, $sformatf("fallback set in %0d trainings", fallback_rises));
    check(copies_checked > 0 && copies_wrong == 0,
          $sformatf("register copies: %0d wrong of %0d", copies_wrong, copies_checked));
    $display("words matched %0d, wrong %0d", words_matched, words_wrong);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2.0e9);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
