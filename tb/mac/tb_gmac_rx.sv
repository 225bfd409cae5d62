// Testbench of the MAC receive path from the RGMII pins to the return words and counters.
`timescale 1ps/1ps
module tb_gmac_rx #(
  parameter int READY_FREE = 3         // of the receive FIFO, as in the top level
);
  import hnic_pkg::*;

  localparam int WIRE_MIN   = 64;
  localparam int WIRE_MAX   = 9216;
  localparam int FIFO_DEPTH = 16;

  // CLOCKS
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ltx_clk = 1'b0;

  // ltx_clk runs slightly below 120 MHz, the slow end of the return side
  initial forever #6667 core_clk = ~core_clk;
  initial forever #4000 tx_clk = ~tx_clk;
  initial begin
    #1717;
    forever #4000 rx_clk = ~rx_clk;
  end
  initial begin
    #913;
    forever #4170 ltx_clk = ~ltx_clk;
  end

  // DUT
  logic         por = 1'b1;
  logic         core_rst = 1'b1;
  logic         tx_rst = 1'b1;
  logic         rx_rst = 1'b1;
  logic         in_ready;
  logic         rgmii_txc, rgmii_tx_ctl;
  logic [3:0]   rgmii_txd;
  logic [3:0]   rgmii_rxd = 4'h0;
  logic         rgmii_rx_ctl = 1'b0;
  logic         rx_valid, rx_end, rx_bad;
  logic         rx_ready;
  logic [71:0]  rx_data;
  logic [3:0]   rx_count;
  logic         ev_tx_ok, ev_tx_cut, ev_tx_drop;
  logic         ev_rx_ok, ev_rx_fcs, ev_rx_len, ev_rx_err, ev_rx_overrun;
  logic [31:0]  tx_bytes, rx_bytes;

  logic rx_open;
  logic mild_ready = 1'b1;                // BP_MILD gate on the MAC's rx_ready

  gmac u_dut (
    .por, .core_clk, .core_rst,
    .in_valid(1'b0), .in_data('0), .in_count('0), .in_sof(1'b0), .in_eof(1'b0), .in_bad(1'b0),
    .in_len('0), .in_ready,
    .tx_clk, .tx_rst, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .rx_clk, .rx_rst, .rgmii_rxd, .rgmii_rx_ctl,
    .rx_valid, .rx_ready(rx_ready && mild_ready), .rx_open, .rx_data, .rx_count, .rx_end, .rx_bad,
    .ev_tx_ok, .ev_tx_cut, .ev_tx_drop,
    .ev_rx_ok, .ev_rx_fcs, .ev_rx_len, .ev_rx_err, .ev_rx_overrun,
    .tx_bytes, .rx_bytes,
    .delay_loadn(1'b1), .delay_direction(1'b0), .rx_delay_move(1'b0), .txc_delay_move(1'b0),
    .txc_pause(1'b0), .txc_paused()
  );

  // RECEIVE FIFO
  // Connected as in the top level, with the read side on ltx_clk. ltx_rst
  // closes it as a reset of the return side does.
  logic        ltx_rst = 1'b1;
  logic        rd_valid;
  logic        rd_ready = 1'b1;
  logic        rd_open;
  logic [77:0] rd_data;

  cdc_fifo #(.WIDTH(78), .DEPTH_LOG2(4), .READY_FREE(READY_FREE)) u_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_peer_lost(1'b0),
    .wr_valid(rx_valid), .wr_ready(rx_ready), .wr_data({rx_bad, rx_end, rx_count, rx_data}),
    .wr_active(rx_open),
    .rd_clk(ltx_clk), .rd_rst(ltx_rst), .rd_peer_lost(1'b0),
    .rd_valid, .rd_ready, .rd_data, .rd_active(rd_open)
  );

  // RESULTS
  int passes = 0;
  int failures = 0;
  int errors = 0;
  int fault = 0;

  function automatic void error(string what);
    errors++;
    if (errors <= 40) $display("%0t ERROR %s", $time, what);
  endfunction

  // CRC
  function automatic logic [31:0] crc_update(logic [31:0] crc, byte unsigned data);
    for (int i = 0; i < 8; i++) crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  // FRAMES
  localparam int ST_OK = 0, ST_FCS = 1, ST_LEN = 2, ST_ERR = 3, ST_OVERRUN = 4;
  localparam string STATUS_NAME [5] = '{"ok", "FCS error", "length error", "RX_ER", "overrun"};

  class RxFrame;
    int           id;
    int           preamble = 7;
    byte unsigned frame_bytes[$];    // after the SFD, FCS included
    bit           er[$];
    int           gap = 12;          // idle byte times after the frame
    int           status;
    int           outcome = -1;
    bit           closed;            // lost to a closed FIFO, overrun only
    bit           near_open;         // either closed or its own status
    bit           unread;            // its words go with the FIFO, none expected
    byte unsigned data[$];           // bytes the MAC must write

    // Frame of data_len bytes, its FCS good or not, RX_ER on byte er_at
    function new(int id, int data_len, bit fcs_good = 1, int er_at = -1);
      logic [31:0] crc = '1;
      this.id = id;
      for (int i = 0; i < data_len; i++) begin
        byte unsigned b = i < 2 ? 8'(id >> (8 * i)) : 8'($urandom);
        frame_bytes.push_back(b);
        crc = crc_update(crc, b);
      end
      crc = ~crc;
      if (!fcs_good) crc ^= 32'(1) << $urandom_range(0, 31);
      for (int i = 0; i < 4; i++) frame_bytes.push_back(crc[8*i +: 8]);
      foreach (frame_bytes[i]) er.push_back(i == er_at);
    endfunction

    function void predict();
      int n = frame_bytes.size();
      bit any_er = 0;
      logic [31:0] crc = '1;
      data.delete();
      foreach (er[i]) any_er |= er[i];
      foreach (frame_bytes[i]) crc = crc_update(crc, frame_bytes[i]);
      if (n > WIRE_MAX) begin
        status = ST_LEN;
        for (int i = 0; i < WIRE_MAX - 4; i++) data.push_back(frame_bytes[i]);
      end else begin
        for (int i = 0; i < n - 4; i++) data.push_back(frame_bytes[i]);
        if (n < WIRE_MIN) status = ST_LEN;
        else if (any_er) status = ST_ERR;
        else if (crc != 32'hDEBB20E3) status = ST_FCS;
        else status = ST_OK;
      end
    endfunction
  endclass

  // LINE
  // One entry per byte time. The rising nibble is driven 2 ns before the
  // rising edge of RXC and the falling nibble 2 ns before the falling edge,
  // as a PHY that delays RXC by a quarter period.
  typedef struct packed {
    logic       dv;
    logic       er;
    logic [7:0] b;
  } symbol_t;

  symbol_t line_q[$];
  symbol_t on_line = '0;

  always @(negedge rx_clk) begin
    #2000;
    on_line = line_q.size() != 0 ? line_q.pop_front() : symbol_t'('0);
    rgmii_rxd = on_line.b[3:0];
    rgmii_rx_ctl = on_line.dv;
  end

  always @(posedge rx_clk) begin
    #2000;
    rgmii_rxd = on_line.b[7:4];
    rgmii_rx_ctl = on_line.dv ^ on_line.er;
  end

  RxFrame event_q[$];
  RxFrame word_q[$];
  int     next_id = 1;

  task automatic send(RxFrame f, bit expect_it = 1);
    for (int i = 0; i < f.preamble; i++) line_q.push_back('{1'b1, 1'b0, 8'h55});
    line_q.push_back('{1'b1, 1'b0, 8'hD5});
    foreach (f.frame_bytes[i]) line_q.push_back('{1'b1, f.er[i], f.frame_bytes[i]});
    repeat (f.gap) line_q.push_back('{1'b0, 1'b0, 8'h00});
    if (expect_it) begin
      f.predict();
      event_q.push_back(f);
    end
  endtask

  function automatic RxFrame new_frame(int data_len, bit fcs_good = 1, int er_at = -1);
    RxFrame f = new(next_id, data_len, fcs_good, er_at);
    next_id++;
    f.preamble = $urandom_range(1, 7);
    return f;
  endfunction

  // Frame of wire_len bytes after the SFD with a random last four bytes
  function automatic RxFrame raw_frame(int wire_len);
    RxFrame f = new_frame(0);
    f.frame_bytes.delete();
    f.er.delete();
    for (int i = 0; i < wire_len; i++) begin
      f.frame_bytes.push_back(i < 2 ? 8'(f.id >> (8 * i)) : 8'($urandom));
      f.er.push_back(1'b0);
    end
    return f;
  endfunction

  task automatic idle(int bytes, bit er = 0, byte unsigned b = 8'h00);
    repeat (bytes) line_q.push_back('{1'b0, er, b});
  endtask

  task automatic wait_line();
    while (line_q.size() != 0) @(posedge rx_clk);
    repeat (40) @(posedge rx_clk);
  endtask

  // BACK-PRESSURE
  // BP_MILD holds the MAC's own rx_ready low for one to four rx_clk cycles
  // at a time, with the FIFO read at full rate. The other modes stall the
  // reader in ltx_clk. BP_TRICKLE takes one word in eight cycles, the share
  // of one port when the return writer serves eight busy ports in turn, and
  // BP_SLOW stops the reader for long stretches between trickles.
  localparam int BP_NONE = 0, BP_MILD = 1, BP_HEAVY = 2, BP_PROBE = 3, BP_SLOW = 4, BP_TRICKLE = 5;
  int bp_mode = BP_NONE;
  int bp_left = 0;
  int bp_phase = 0;
  bit slow_stops = 0;                     // BP_TRICKLE falls back to BP_SLOW
  int words_seen = 0;                     // words read from the FIFO
  int pushes = 0;                         // words pushed by the MAC

  int mild_left = 0;

  always @(negedge rx_clk) begin
    if (bp_mode != BP_MILD) mild_ready = 1'b1;
    else if (mild_left > 0) mild_left--;
    else begin
      mild_ready = !mild_ready;
      mild_left = mild_ready ? $urandom_range(0, 6) : $urandom_range(0, 3);
    end
  end

  always @(negedge ltx_clk) begin
    bp_phase = (bp_phase + 1) % 8;
    if (bp_left > 0) bp_left--;
    else case (bp_mode)
      BP_HEAVY: begin
        rd_ready = !rd_ready;
        bp_left = rd_ready ? $urandom_range(0, 150) : $urandom_range(0, 400);
      end
      BP_SLOW: begin
        rd_ready = 1'b0;
        bp_left = $urandom_range(50, 400);
        bp_mode = BP_TRICKLE;
        bp_phase = 0;
      end
      BP_TRICKLE: begin
        rd_ready = bp_phase == 0;
        if (slow_stops && $urandom_range(0, 299) == 0) bp_mode = BP_SLOW;
      end
      default: rd_ready = 1'b1;
    endcase
  end

  // BP_PROBE works on the MAC's own copy of rx_ready, with the FIFO read
  // at full rate. The copy is held low from the given word on and raised
  // one cycle before a frame's first data byte meets the last frame's end
  // word, so that the full word ahead of it is pushed in that very cycle.
  bit probe_armed = 0;
  bit probe_forced = 0;
  int probe_words;
  int probe_hits = 0;

  always @(negedge rx_clk) begin
    if (bp_mode == BP_PROBE) begin
      automatic bit next_push = u_dut.u_rx.frame_byte && u_dut.u_rx.have_data && !u_dut.u_rx.at_max &&
                                !u_dut.u_rx.dropping;
      automatic bit ready = !(probe_armed && pushes >= probe_words);
      if (probe_armed && u_dut.u_rx.push && u_dut.u_rx.pack_end && u_dut.u_rx.out_valid) begin
        probe_armed = 0;
        probe_hits++;
      end
      if (probe_armed && next_push && u_dut.u_rx.pack_end) ready = 1'b1;
      force u_dut.u_rx.ready_in = ready;
      probe_forced = 1;
    end else if (probe_forced) begin
      release u_dut.u_rx.ready_in;
      probe_forced = 0;
    end
  end

  // PUSH MONITOR
  // Every push must find room in an open FIFO. A push into fewer than
  // READY_FREE free entries shows the margin in use.
  int margin_pushes = 0;
  int full_pushes = 0;
  int deepest = 0;                        // entries before a push, as the write side sees them

  always @(posedge rx_clk) begin
    if (rx_rst && rx_valid) error("rx_valid during rx_rst");
    // out_free is a register that must equal the gate it replaced
    if (!rx_rst && fault != 2 && u_dut.u_rx.out_free != (!u_dut.u_rx.out_full || u_dut.u_rx.out_valid))
      error($sformatf("out_free %b with out_full %b and out_valid %b", u_dut.u_rx.out_free,
                      u_dut.u_rx.out_full, u_dut.u_rx.out_valid));
    if (rx_valid) begin
      pushes++;
      if (u_fifo.wr_open && u_fifo.wr_full) begin
        full_pushes++;
        error("push met a full FIFO");
      end
      if (u_fifo.wr_open && FIFO_DEPTH - int'(u_fifo.g_ready_late.used) < READY_FREE) margin_pushes++;
      if (u_fifo.wr_open && int'(u_fifo.g_ready_late.used) > deepest) deepest = int'(u_fifo.g_ready_late.used);
    end
  end

  // EVENT MONITOR
  // gmac_rx raises one event per frame with an SFD, in frame order.
  int rx_tally [5];
  int core_tally [5];
  bit overrun_allowed = 0;
  int closed_counted = 0;
  longint unsigned bytes_model = 0;

  always @(posedge rx_clk) begin
    automatic logic [4:0] kinds = {u_dut.u_rx.ev_overrun, u_dut.u_rx.ev_err, u_dut.u_rx.ev_len,
                                   u_dut.u_rx.ev_fcs, u_dut.u_rx.ev_ok};
    if ($countones(kinds) > 1) error($sformatf("events %b in one cycle", kinds));
    else if (kinds != 0) begin
      automatic int kind = $clog2(int'(kinds));
      rx_tally[kind]++;
      if (event_q.size() == 0) error($sformatf("%s event without a frame", STATUS_NAME[kind]));
      else begin
        automatic RxFrame f = event_q.pop_front();
        if (f.closed || f.near_open && kind == ST_OVERRUN) begin
          if (kind != ST_OVERRUN)
            error($sformatf("frame %0d started into a closed FIFO: %s, expected overrun", f.id,
                            STATUS_NAME[kind]));
          f.outcome = kind;
          closed_counted++;
        end else begin
          if (kind == ST_OVERRUN) begin
            if (!overrun_allowed) error($sformatf("frame %0d overrun without back-pressure", f.id));
            if (f.data.size() == 0) error($sformatf("frame %0d without data bytes overrun", f.id));
          end else if (kind != f.status)
            error($sformatf("frame %0d of %0d wire bytes: %s, expected %s", f.id, f.frame_bytes.size(),
                            STATUS_NAME[kind], STATUS_NAME[f.status]));
          f.outcome = kind;
          if (kind == ST_OK) bytes_model += longint'(f.frame_bytes.size() - 4);
          if (!f.unread && (kind == ST_OVERRUN || f.data.size() != 0)) word_q.push_back(f);
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (ev_rx_ok) core_tally[ST_OK]++;
    if (ev_rx_fcs) core_tally[ST_FCS]++;
    if (ev_rx_len) core_tally[ST_LEN]++;
    if (ev_rx_err) core_tally[ST_ERR]++;
    if (ev_rx_overrun) core_tally[ST_OVERRUN]++;
  end

  // WORD MONITOR
  byte unsigned partial[$];
  int  cut_frames = 0;
  int  dropped_frames = 0;

  // The reader drops a partial frame when the FIFO closes under it, as the
  // return buffer cuts it.
  always @(posedge ltx_clk) begin
    if (!rd_open) partial.delete();
    if (rd_valid && rd_ready) begin
      automatic logic [71:0] data = rd_data[71:0];
      automatic logic [3:0]  count = rd_data[75:72];
      automatic logic        last = rd_data[76];
      automatic logic        bad = rd_data[77];
      words_seen++;
      if (count == 0 || count > 9) error($sformatf("rx_count %0d", count));
      else begin
        if (!last && count != 9) error($sformatf("word of %0d bytes before the end", count));
        if (count < 9 && data >> (8 * count) != 0) error("bytes above rx_count not zero");
        for (int i = 0; i < count; i++) partial.push_back(data[8*i +: 8]);
      end
      if (bad && !last) error("rx_bad without rx_end");
      if (last) begin
        check_words(bad);
        partial.delete();
      end
    end
  end

  function automatic bit is_prefix(byte unsigned part[$], byte unsigned whole[$]);
    if (part.size() > whole.size()) return 0;
    foreach (part[i]) if (part[i] != whole[i]) return 0;
    return 1;
  endfunction

  // A frame cut by an overrun has whole words up to the cut, the last one
  // bad, or no word at all when its first byte found no room.
  function automatic void check_words(bit bad);
    while (1) begin
      RxFrame f;
      if (word_q.size() == 0) begin
        error($sformatf("%0d bytes written for no frame", partial.size()));
        return;
      end
      f = word_q.pop_front();
      if (f.outcome == ST_OVERRUN) begin
        if (partial.size() != 0 && partial.size() % 9 == 0 && partial.size() < f.data.size() &&
            is_prefix(partial, f.data)) begin
          if (!bad) error($sformatf("frame %0d cut by an overrun ends good", f.id));
          cut_frames++;
          return;
        end
        dropped_frames++;
        continue;
      end
      if (partial.size() != f.data.size() || !is_prefix(partial, f.data))
        error($sformatf("frame %0d: %0d bytes written, expected %0d%s", f.id, partial.size(),
                        f.data.size(), is_prefix(partial, f.data) ? "" : ", contents differ"));
      if (bad != (f.outcome != ST_OK))
        error($sformatf("frame %0d (%s) ends with rx_bad %0d", f.id, STATUS_NAME[f.outcome], bad));
      return;
    end
  endfunction

  // SCENARIOS
  int base_rx [5];
  int base_core [5];
  int errors_at_start;

  task automatic begin_scenario(int mode);
    wait_line();
    bp_mode = mode;
    overrun_allowed = mode == BP_HEAVY;
    errors_at_start = errors;
    base_rx = rx_tally;
    base_core = core_tally;
  endtask

  // Ends with the line idle, every word taken and every event counted
  task automatic end_scenario(string name, int want_ok = -1, bit core_exact = 1, bit want_overrun = 0);
    int cut_start = cut_frames;
    int drop_start = dropped_frames;
    wait_line();
    bp_mode = BP_NONE;
    bp_left = 0;
    slow_stops = 0;
    repeat (100) @(posedge rx_clk);
    while (word_q.size() != 0 && word_q[0].outcome == ST_OVERRUN) begin
      void'(word_q.pop_front());
      dropped_frames++;
    end
    if (event_q.size() != 0) error($sformatf("%0d frames without an event", event_q.size()));
    if (word_q.size() != 0) error($sformatf("%0d frames without their words, first %0d", word_q.size(), word_q[0].id));
    if (partial.size() != 0) error($sformatf("%0d bytes without an end word", partial.size()));
    event_q.delete();
    word_q.delete();
    partial.delete();
    if (want_overrun) begin
      $display("overrun: %0d frames cut, %0d dropped whole", cut_frames - cut_start,
               dropped_frames - drop_start);
      if (cut_frames == cut_start || dropped_frames == drop_start) error("an overrun case was not reached");
    end
    if (want_ok >= 0 && rx_tally[ST_OK] - base_rx[ST_OK] != want_ok)
      error($sformatf("%0d good frames, expected %0d", rx_tally[ST_OK] - base_rx[ST_OK], want_ok));
    for (int k = 0; k < 5; k++) begin
      automatic int rx_n = rx_tally[k] - base_rx[k];
      automatic int core_n = core_tally[k] - base_core[k];
      if (core_exact ? core_n != rx_n : core_n > rx_n)
        error($sformatf("%s: %0d core_clk pulses for %0d events", STATUS_NAME[k], core_n, rx_n));
    end
    if (rx_bytes != 32'(bytes_model)) error($sformatf("rx_bytes %0d, expected %0d", rx_bytes, 32'(bytes_model)));
    if (tx_bytes != 0) error("tx_bytes moved with the transmitter idle");
    if (errors == errors_at_start) begin
      passes++;
      $display("PASS %s (ok %0d, fcs %0d, len %0d, rx_er %0d, overrun %0d)", name,
               rx_tally[0] - base_rx[0], rx_tally[1] - base_rx[1], rx_tally[2] - base_rx[2],
               rx_tally[3] - base_rx[3], rx_tally[4] - base_rx[4]);
    end else begin
      failures++;
      $display("FAIL %s (%0d errors)", name, errors - errors_at_start);
    end
  endtask

  task automatic good_lengths();
    int lengths[$] = '{64, 65, 66, 67, 68, 72, 73, 74, 81, 82, 128, 1518, 1522, 9000, 9215, 9216};
    begin_scenario(BP_NONE);
    foreach (lengths[i]) send(new_frame(lengths[i] - 4));
    repeat (40) send(new_frame($urandom_range(WIRE_MIN, WIRE_MAX) - 4));
    end_scenario("good frames of 64 to 9,216 wire bytes", lengths.size() + 40);
  endtask

  task automatic preambles();
    RxFrame f;
    begin_scenario(BP_NONE);
    for (int p = 1; p <= 7; p++) begin
      f = new_frame(60 + p);
      f.preamble = p;
      send(f);
    end
    // an SFD with no 0x55 before it starts nothing
    f = new_frame(100);
    f.preamble = 0;
    send(f, 0);
    send(new_frame(60));
    end_scenario("preambles of 1 to 7 bytes, none without one", 8);
  endtask

  task automatic error_kinds();
    RxFrame f;
    int ok = 0;
    begin_scenario(BP_NONE);
    for (int n = 0; n < WIRE_MIN; n++) send(raw_frame(n));
    send(new_frame(60));
    ok++;
    repeat (10) send(new_frame($urandom_range(60, 2000), 0));
    send(new_frame(60, 0));
    send(new_frame(9212, 0));
    send(new_frame(60, 1, 0));
    send(new_frame(60, 1, 63));
    send(new_frame(500, 1, 250));
    send(new_frame(9212, 1, 9215));
    send(new_frame(40, 1, 10));
    send(new_frame(100, 0, 50));
    send(new_frame(9213));
    send(new_frame(9214, 0));
    send(raw_frame(9300));
    send(raw_frame(12000));
    send(new_frame(9216, 1, 9000));
    send(new_frame(1000));
    ok++;
    end_scenario("runts, FCS errors, RX_ER and oversize frames", ok);
  endtask

  task automatic garbage();
    RxFrame f;
    begin_scenario(BP_NONE);
    // data without a preamble, with a preamble and SFD inside it
    line_q.push_back('{1'b1, 1'b0, 8'h12});
    repeat (3) line_q.push_back('{1'b1, 1'b0, 8'h55});
    line_q.push_back('{1'b1, 1'b0, 8'hD5});
    repeat (80) line_q.push_back('{1'b1, 1'b0, 8'($urandom)});
    idle(12);
    // a broken preamble, then an SFD before RX_DV falls
    repeat (3) line_q.push_back('{1'b1, 1'b0, 8'h55});
    line_q.push_back('{1'b1, 1'b0, 8'h5D});
    repeat (2) line_q.push_back('{1'b1, 1'b0, 8'h55});
    line_q.push_back('{1'b1, 1'b0, 8'hD5});
    repeat (80) line_q.push_back('{1'b1, 1'b0, 8'($urandom)});
    idle(12);
    // false carrier and carrier extension while RX_DV is low
    idle(20, 1, 8'h0E);
    idle(12);
    idle(5, 1, 8'h0F);
    // RX_ER in the preamble only
    f = new_frame(80);
    for (int i = 0; i < 3; i++) line_q.push_back('{1'b1, 1'b1, 8'h55});
    f.preamble = 4;
    send(f);
    send(new_frame(60));
    end_scenario("garbage, false carrier and RX_ER outside frames", 2);
  endtask

  task automatic short_gaps();
    RxFrame f;
    begin_scenario(BP_NONE);
    repeat (60) begin
      f = new_frame(60);
      f.gap = 1;
      f.preamble = 1;
      send(f);
    end
    repeat (20) begin
      f = new_frame($urandom_range(60, 300));
      f.gap = $urandom_range(1, 3);
      send(f);
    end
    end_scenario("gaps of one byte time", 80);
  endtask

  // Frames of every kind at random
  function automatic RxFrame random_frame();
    RxFrame f;
    int pick = $urandom_range(0, 99);
    if (pick < 45)      f = new_frame($urandom_range(60, $urandom_range(0, 3) == 0 ? 9212 : 400));
    else if (pick < 55) f = new_frame($urandom_range(60, 2000), 0);
    else if (pick < 65) begin
      f = new_frame($urandom_range(60, 2000));
      f.er[$urandom_range(0, f.frame_bytes.size() - 1)] = 1'b1;
    end else if (pick < 80) f = raw_frame($urandom_range(0, 63));
    else if (pick < 85) f = raw_frame($urandom_range(WIRE_MAX + 1, WIRE_MAX + 200));
    else                f = new_frame($urandom_range(60, 120));
    f.gap = $urandom_range(0, 3) == 0 ? $urandom_range(7, 12) : $urandom_range(12, 40);
    return f;
  endfunction

  // The end word of nine bytes waits behind the last full word and leaves
  // in the cycle the next frame's first data byte arrives.
  task automatic end_word_meets_next();
    RxFrame f;
    begin_scenario(BP_PROBE);
    probe_hits = 0;
    for (int k = 7; k <= 10; k++) begin
      f = new_frame(9 * k);
      probe_words = pushes + k - 2;
      probe_armed = 1;
      send(f);
      send(new_frame(100));
      wait_line();
      if (probe_armed) error($sformatf("end word of frame %0d never met the next frame", f.id));
      probe_armed = 0;
    end
    end_scenario("end word leaving as the next frame starts", 8);
  endtask

  task automatic mild_back_pressure();
    begin_scenario(BP_MILD);
    repeat (150) send(random_frame());
    end_scenario("back-pressure without overrun");
  endtask

  task automatic heavy_back_pressure();
    begin_scenario(BP_HEAVY);
    repeat (200) send(random_frame());
    end_scenario("overrun under heavy back-pressure", -1, 1, 1);
  endtask

  task automatic reset_rx(int cycles);
    @(negedge rx_clk);
    rx_rst = 1'b1;
    partial.delete();
    repeat (cycles) @(negedge rx_clk);
  endtask

  task automatic resets();
    RxFrame f;
    int words_before;
    begin_scenario(BP_NONE);

    // Released while the frame is still on the line, which must be ignored
    send(new_frame(200));
    wait_line();
    f = new_frame(3000);
    send(f, 0);
    while (line_q.size() > 2000) @(posedge rx_clk);
    reset_rx(30);
    rx_rst = 1'b0;
    wait_line();
    send(new_frame(100));

    // Released in the gap, with the next preamble in the first cycle after
    // it. rx_rst also resets the FIFO write side, which is still in its
    // handshake when that frame's SFD arrives, so the frame counts as
    // started into a closed FIFO and the one behind it must be received.
    wait_line();
    f = new_frame(2000);
    send(f, 0);
    while (line_q.size() > 500) @(posedge rx_clk);
    reset_rx(10);
    while (line_q.size() > 0) @(negedge rx_clk);
    rx_rst = 1'b0;
    f = new_frame(64);
    f.preamble = 1;
    f.closed = 1;
    send(f);
    send(new_frame(300));

    // Released into a new frame's preamble is taken as mid-frame. The pins
    // reach the frame logic through four registers, so the release comes
    // six bytes into the preamble.
    wait_line();
    reset_rx(10);
    f = new_frame(300);
    send(f, 0);
    repeat (6) @(negedge rx_clk);
    rx_rst = 1'b0;
    wait_line();
    send(new_frame(80));

    // Reset while the frame is cut by an overrun and its words are held
    wait_line();
    words_before = words_seen;
    overrun_allowed = 1;
    bp_mode = BP_HEAVY;
    bp_left = 100000;
    rd_ready = 1'b0;
    send(new_frame(500));
    while (line_q.size() > 200) @(posedge rx_clk);
    reset_rx(5);
    bp_left = 0;
    bp_mode = BP_NONE;
    overrun_allowed = 0;
    rx_rst = 1'b0;
    wait_line();
    if (words_seen != words_before) error("a word left after the reset that cut its frame");
    send(new_frame(70));
    end_scenario("RX reset mid-frame and in the gap", 5);
  endtask

  task automatic close_fifo();
    @(negedge rx_clk);
    ltx_rst = 1'b1;
  endtask

  // Returns once the MAC sees the FIFO open again
  task automatic open_fifo();
    int cycles = 0;
    ltx_rst = 1'b0;
    while (!u_dut.u_rx.open_in && cycles < 200) begin
      @(negedge rx_clk);
      cycles++;
    end
    if (!u_dut.u_rx.open_in) error("the FIFO did not open within 200 cycles");
  endtask

  // The crossing FIFO closes under a frame, as at a reset of the link
  // transmitter. Words still held are dropped, nothing of the frame
  // follows when the FIFO opens again, and the frame counts as an overrun.
  task automatic fifo_closed();
    RxFrame f;
    int words_before;
    begin_scenario(BP_NONE);
    send(new_frame(200));

    // Closed while words flow
    wait_line();
    f = new_frame(3000);
    f.closed = 1;
    send(f);
    while (line_q.size() > 2000) @(posedge rx_clk);
    close_fifo();
    partial.delete();
    words_before = words_seen;
    repeat (20) @(negedge rx_clk);
    open_fifo();
    wait_line();
    if (words_seen != words_before) error("a word of a frame cut by a closed FIFO left");
    send(new_frame(100));

    // Closed with words held by back-pressure
    wait_line();
    words_before = words_seen;
    overrun_allowed = 1;
    bp_mode = BP_HEAVY;
    bp_left = 100000;
    rd_ready = 1'b0;
    send(new_frame(500));
    while (line_q.size() > 200) @(posedge rx_clk);
    close_fifo();
    repeat (5) @(negedge rx_clk);
    bp_left = 0;
    bp_mode = BP_NONE;
    overrun_allowed = 0;
    open_fifo();
    wait_line();
    if (words_seen != words_before) error("a held word left after its FIFO closed");
    send(new_frame(70));
    end_scenario("crossing FIFO closed mid-frame", 3);
  endtask

  // Frames whose SFD arrives while the crossing FIFO is closed are dropped
  // whole and each counted once as an overrun, whatever their kind. Then
  // the FIFO opens at every cycle offset around an SFD, where a frame must
  // either come back with its own status or count one overrun and leave no
  // word.
  task automatic frames_while_closed();
    RxFrame f;
    int words_before;
    int counted_before;
    begin_scenario(BP_NONE);
    send(new_frame(100));
    wait_line();

    // Inside the closure
    words_before = words_seen;
    counted_before = closed_counted;
    close_fifo();
    repeat (10) @(negedge rx_clk);
    for (int n = 0; n < 5; n++) begin
      f = raw_frame(n);
      f.closed = 1;
      send(f);
    end
    f = new_frame(60);
    f.closed = 1;
    send(f);
    f = new_frame(60);
    f.closed = 1;
    f.gap = 1;
    f.preamble = 1;
    send(f);
    f = new_frame(1500, 0);
    f.closed = 1;
    send(f);
    f = new_frame(300, 1, 100);
    f.closed = 1;
    send(f);
    f = raw_frame(20);
    f.closed = 1;
    send(f);
    f = raw_frame(WIRE_MAX + 40);
    f.closed = 1;
    send(f);
    f = new_frame(9212);
    f.closed = 1;
    send(f);
    wait_line();
    repeat (10) @(negedge rx_clk);
    open_fifo();
    send(new_frame(200));
    wait_line();
    if (closed_counted - counted_before != 12)
      error($sformatf("%0d of 12 frames started into a closed FIFO counted", closed_counted - counted_before));
    if (words_seen != words_before + 23)
      error($sformatf("%0d words after the closure, expected 23", words_seen - words_before));

    // Opened at each offset from the SFD. The opening takes the FIFO
    // handshake and both flag registers, about a dozen cycles, so the frame
    // is sent that many cycles after the release at the most.
    counted_before = closed_counted;
    for (int offset = 0; offset < 16; offset++) begin
      close_fifo();
      repeat (10) @(negedge rx_clk);
      ltx_rst = 1'b0;
      repeat (offset) @(negedge rx_clk);
      f = new_frame(60);
      f.preamble = 1;
      f.near_open = 1;
      send(f);
      wait_line();
    end
    $display("closed FIFO: 12 frames inside, %0d of 16 at the opening counted as overrun",
             closed_counted - counted_before);
    if (closed_counted - counted_before == 0 || closed_counted - counted_before == 16)
      error("the opening never fell both before and after an SFD");
    send(new_frame(70));
    end_scenario("frames started into a closed crossing FIFO");
  endtask

  // The FIFO closes at every cycle offset around the end of a frame, with
  // the reader stopped, so no word of the frame ever leaves. The frame must
  // raise exactly one event, its own status if its end reached the pack
  // before the MAC saw the closure, else an overrun.
  task automatic closed_at_frame_end();
    RxFrame f;
    int counted_before;
    int words_before;
    int offsets = 24;
    begin_scenario(BP_NONE);
    counted_before = closed_counted;
    words_before = words_seen;
    bp_mode = BP_HEAVY;
    bp_left = 1000000;
    rd_ready = 1'b0;
    for (int offset = 0; offset < offsets; offset++) begin
      f = new_frame(60);
      f.near_open = 1;
      f.unread = 1;
      f.gap = 30;
      send(f);
      while (line_q.size() > f.gap + 8 - offset) @(posedge rx_clk);
      close_fifo();
      wait_line();
      open_fifo();
      if (event_q.size() != 0) error($sformatf("frame %0d closed at offset %0d raised no event", f.id, offset));
    end
    bp_left = 0;
    bp_mode = BP_NONE;
    if (words_seen != words_before) error("a word left a FIFO that closed before it was read");
    $display("closed at the frame end: %0d of %0d offsets counted as overrun", closed_counted - counted_before,
             offsets);
    if (closed_counted - counted_before == 0 || closed_counted - counted_before == offsets)
      error("the closure never fell both before and after a frame end");
    send(new_frame(70));
    end_scenario("crossing FIFO closed at every offset from a frame end", 1 + offsets - (closed_counted - counted_before));
  endtask

  // The reader stops for up to 400 cycles at random and otherwise takes a
  // word in eight cycles, so wr_ready falls and rises while the MAC still
  // holds words. No push may meet a full FIFO, and the margin must be used.
  task automatic almost_full_margin();
    int margin_start = margin_pushes;
    begin_scenario(BP_SLOW);
    slow_stops = 1;
    overrun_allowed = 1;
    repeat (300) begin
      automatic RxFrame f = random_frame();
      if ($urandom_range(0, 1) == 0) f.gap = $urandom_range(1, 12);
      send(f);
    end
    wait_line();
    $display("almost full: %0d pushes into fewer than %0d free entries, deepest %0d of %0d, %0d into a full FIFO",
             margin_pushes - margin_start, READY_FREE, deepest, FIFO_DEPTH, full_pushes);
    if (margin_pushes == margin_start) error("the almost-full margin was never used");
    end_scenario("almost-full margin with a reader that stops");
  endtask

  // Frames of 9,216 wire bytes back to back at line rate, read at one word
  // in eight ltx_clk cycles, must all arrive without an overrun.
  task automatic slow_reader_line_rate();
    RxFrame f;
    begin_scenario(BP_TRICKLE);
    deepest = 0;
    repeat (3) begin
      f = new_frame(9212);
      f.preamble = 7;
      f.gap = 12;
      send(f);
    end
    repeat (30) begin
      f = new_frame(60);
      f.preamble = 7;
      f.gap = 12;
      send(f);
    end
    end_scenario("line rate against a reader of one word in eight cycles", 33);
    $display("line rate: deepest FIFO %0d of %0d entries", deepest, FIFO_DEPTH);
  endtask

  task automatic mixed();
    begin_scenario(BP_MILD);
    repeat (200) send(random_frame());
    end_scenario("random frames of every kind");
  endtask

  // Fragments closer than pulse_sync can separate. gmac_rx must still raise
  // every event, and the core side may merge some.
  task automatic fragments();
    RxFrame f;
    begin_scenario(BP_NONE);
    repeat (100) begin
      f = raw_frame($urandom_range(0, 4));
      f.preamble = 1;
      f.gap = 1;
      send(f);
    end
    send(new_frame(60));
    wait_line();
    repeat (20) @(posedge core_clk);
    $display("fragments: %0d length events, %0d pulses in core_clk",
             rx_tally[ST_LEN] - base_rx[ST_LEN], core_tally[ST_LEN] - base_core[ST_LEN]);
    end_scenario("fragments at one per 3 to 7 byte times", 1, 0);
  endtask

  task automatic power_on();
    begin_scenario(BP_NONE);
    send(new_frame(60));
    wait_line();
    reset_rx(5);
    rx_rst = 1'b0;
    repeat (40) @(posedge rx_clk);
    if (rx_bytes != 32'(bytes_model)) error("rx_bytes changed by an RX reset");
    por = 1'b1;
    repeat (4) @(posedge core_clk);
    if (rx_bytes != 0) error("rx_bytes not cleared by power-on");
    por = 1'b0;
    bytes_model = 0;
    send(new_frame(1000));
    end_scenario("byte count kept by RX reset, cleared by power-on", 2);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("fault=%d", fault)) fault = 0;
    if (fault == 1) force u_dut.u_rx.crc_good = 1'b1;
    if (fault == 2) force u_dut.u_rx.out_free = 1'b1;
    if (fault == 3) force u_dut.u_rx.runt = 1'b0;
    if (fault == 4) force u_dut.u_rx.out_open = 1'b1;
    if (fault == 5) force u_dut.u_rx.overrun_closed = 1'b0;
    if (fault == 7) force u_dut.u_rx.receiving = 1'b0;
    if (fault == 8) force u_dut.u_rx.finished = u_dut.u_rx.end_in && !u_dut.u_rx.dropping;
    if (fault == 6) begin
      force u_fifo.g_ready_late.room_after_push = u_fifo.g_ready_late.used < 5'(FIFO_DEPTH - 1);
      force u_fifo.g_ready_late.room_after_idle = u_fifo.g_ready_late.used <= 5'(FIFO_DEPTH - 1);
    end
    $display("tb_gmac_rx: rx_clk 125 MHz, ltx_clk 119.9 MHz, core_clk 75 MHz, READY_FREE %0d%s", READY_FREE, fault != 0 ? $sformatf(", planted fault %0d", fault) : "");

    repeat (4) @(posedge core_clk);
    por = 1'b0;
    core_rst = 1'b0;
    tx_rst = 1'b0;
    repeat (3) @(posedge rx_clk);
    @(negedge rx_clk);
    rx_rst = 1'b0;
    open_fifo();
    repeat (10) @(posedge rx_clk);

    good_lengths();
    preambles();
    error_kinds();
    garbage();
    short_gaps();
    end_word_meets_next();
    mild_back_pressure();
    heavy_back_pressure();
    almost_full_margin();
    slow_reader_line_rate();
    resets();
    fifo_closed();
    closed_at_frame_end();
    frames_while_closed();
    mixed();
    fragments();
    power_on();

    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0) $fatal(1, "tb_gmac_rx failed");
    $finish;
  end

  initial begin
    #(64'd200_000_000_000);
    $display("%0d passed, %0d failed", passes, failures + 1);
    $fatal(1, "tb_gmac_rx: global time-out");
  end

endmodule
