// Testbench of one MAC from reader words to the RGMII pins.
`timescale 1ps/1ps
module tb_gmac;
  import hnic_pkg::*;

  localparam int READER_LATENCY = 10;   // grant to word, core cycles, as the reader pipeline

  // CLOCKS
  // core_clk is 75.0 MHz and tx_clk 125 MHz, with an odd phase between them.
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_clk = 1'b0;

  initial forever #6667 core_clk = ~core_clk;
  initial begin
    #1313;
    forever #4000 tx_clk = ~tx_clk;
  end
  initial forever #4001 rx_clk = ~rx_clk;

  // DUT
  logic         core_rst = 1'b1;
  logic         tx_rst = 1'b1;
  logic         rx_rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic [5:0]   in_count = '0;
  logic         in_sof = 1'b0, in_eof = 1'b0, in_bad = 1'b0;
  flen_t        in_len = '0;
  logic         in_ready;
  logic         rgmii_txc, rgmii_tx_ctl;
  logic [3:0]   rgmii_txd;
  logic         rx_valid, rx_end, rx_bad;
  logic [71:0]  rx_data;
  logic [3:0]   rx_count;
  logic         ev_tx_ok, ev_tx_cut, ev_tx_drop;
  logic         por = 1'b1;
  logic [31:0]  tx_bytes;
  logic         txc_pause = 1'b0;
  logic         txc_paused;
  logic         txc_move = 1'b0;
  logic         delay_direction = 1'b0;

  gmac u_dut (
    .por, .tx_bytes, .rx_bytes(),
    .ev_rx_ok(), .ev_rx_fcs(), .ev_rx_len(), .ev_rx_err(), .ev_rx_overrun(),
    .core_clk, .core_rst, .in_valid, .in_data, .in_count, .in_sof, .in_eof, .in_bad, .in_len,
    .in_ready, .tx_clk, .tx_rst, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .rx_clk, .rx_rst, .rgmii_rxd(4'h0), .rgmii_rx_ctl(1'b0), .rx_valid, .rx_ready(1'b1), .rx_open(1'b1),
    .rx_data, .rx_count, .rx_end, .rx_bad, .ev_tx_ok, .ev_tx_cut, .ev_tx_drop,
    .delay_loadn(1'b1), .delay_direction, .rx_delay_move(1'b0), .txc_delay_move(txc_move),
    .txc_pause, .txc_paused
  );

  // FRAMES
  class Frame;
    int  id;
    int  len;
    byte unsigned data[];
    bit  bad;
    bit  may_cut;                        // a cut-off is an accepted outcome
    bit  may_lost;                       // never appearing is an accepted outcome
    int  stall_after = -1;               // reader stops after this many bytes
    int  stall_cycles = 0;

    function new(int id, int len, bit bad = 0);
      this.id  = id;
      this.len = len;
      this.bad = bad;
      data = new[len];
      data[0] = 8'(id);
      data[1] = 8'(id >> 8);
      for (int i = 2; i < len; i++) data[i] = 8'($urandom);
    endfunction
  endclass

  Frame send_q[$];
  Frame expect_q[$];
  int   next_id = 1;
  int   fault = 0;
  int   failures = 0;
  int   passes = 0;
  int   scenario_errors = 0;

  function automatic Frame add_frame(int len, bit bad = 0);
    Frame f = new(next_id, len, bad);
    next_id++;
    send_q.push_back(f);
    expect_q.push_back(f);
    return f;
  endfunction

  function automatic void error(string what);
    scenario_errors++;
    $display("%0t ERROR %s", $time, what);
  endfunction

  // READER MODEL
  // One word per port in flight, as the scheduler allows. A grant is taken
  // in the cycle the previous word arrives, which fills the second slot.
  typedef struct {
    longint       arrive;
    logic [255:0] data;
    int           count;
    bit           sof, eof, bad;
    int           len;
  } word_t;

  word_t  pipe[$];
  Frame   current;
  int     offset;
  int     stall_left;
  bit     inflight;
  bit     stalled_once;
  longint core_cycle = 0;
  bit     reader_reset;

  always @(posedge core_clk) begin
    core_cycle++;
    in_valid <= 1'b0;
    if (core_rst || reader_reset) begin
      pipe.delete();
      inflight = 0;
      current = null;
    end else begin
      if (pipe.size() != 0 && pipe[0].arrive <= core_cycle) begin
        in_valid <= 1'b1;
        in_data  <= pipe[0].data;
        in_count <= 6'(pipe[0].count);
        in_sof   <= pipe[0].sof;
        in_eof   <= pipe[0].eof;
        in_bad   <= pipe[0].bad;
        in_len   <= flen_t'(pipe[0].sof ? pipe[0].len : 0);
        void'(pipe.pop_front());
        inflight = 0;
      end

      if (current == null && send_q.size() != 0) begin
        current = send_q.pop_front();
        offset = 0;
        stalled_once = 0;
      end

      if (current != null && stall_left == 0 && !stalled_once) begin
        if (current.stall_after >= 0 && offset >= current.stall_after) begin
          stall_left = current.stall_cycles;
          stalled_once = 1;
        end
      end

      if (stall_left > 0) stall_left--;
      else if (current != null && !inflight && in_ready) begin
        word_t w;
        w.arrive = core_cycle + READER_LATENCY;
        w.data   = '0;
        w.count  = current.len - offset > 32 ? 32 : current.len - offset;
        for (int i = 0; i < w.count; i++) w.data[8*i +: 8] = current.data[offset + i];
        w.sof = offset == 0;
        w.eof = offset + w.count == current.len;
        w.bad = w.eof && current.bad;
        w.len = current.len;
        pipe.push_back(w);
        inflight = 1;
        offset += w.count;
        if (w.eof) current = null;
      end
    end
  end

  // EVENT COUNTERS
  int ev_ok = 0, ev_cut = 0, ev_drop = 0;

  always @(posedge core_clk) begin
    if (ev_tx_ok) ev_ok++;
    if (ev_tx_cut) ev_cut++;
    if (ev_tx_drop) ev_drop++;
  end

  // RGMII RECEIVER
  // Samples the pins at both TXC edges, as a PHY with no delay of its own.
  function automatic logic [31:0] crc32(byte unsigned bytes[$], int first, int count);
    logic [31:0] c = '1;
    for (int k = 0; k < count; k++) begin
      logic [7:0] d = bytes[first + k];
      for (int i = 0; i < 8; i++) c = (c >> 1) ^ ((c[0] ^ d[i]) ? 32'hEDB88320 : 32'h0);
    end
    return c;
  endfunction

  byte unsigned line_bytes[$];
  bit           line_er[$];
  bit           line_active = 0;
  logic [3:0]   low_nibble;
  logic         rise_ctl;
  longint       txc_cycle = 0;
  longint       idle_cycles = 1000;
  longint       frame_start[$];
  int           rx_good = 0, rx_cut = 0, rx_skipped_bad = 0, rx_lost = 0;
  int           data_bytes_seen = 0;    // of the frame on the line, for the tests
  logic [31:0]  good_bytes = '0;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    rise_ctl   = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    logic en, er;
    byte unsigned b;
    txc_cycle++;
    en = rise_ctl;
    er = rise_ctl ^ rgmii_tx_ctl;
    b  = {rgmii_txd, low_nibble};
    if (^{en, er, b} === 1'bx) begin
      if (!core_rst) error("unknown value on the RGMII pins");
    end else if (en) begin
      if (!line_active) begin
        if (idle_cycles < 12) error($sformatf("IFG of %0d bytes", idle_cycles));
        frame_start.push_back(txc_cycle);
        line_active = 1;
        data_bytes_seen = 0;
      end
      line_bytes.push_back(b);
      line_er.push_back(er);
      if (line_bytes.size() > 8) data_bytes_seen++;
    end else begin
      if (er) error("TX_ER outside a frame");
      if (line_active) begin
        check_line_frame();
        line_active = 0;
        idle_cycles = 0;
      end
      idle_cycles++;
    end
  end

  task automatic check_line_frame();
    int n = line_bytes.size();
    bit cut = n >= 4 && line_er[n-1];
    int body = cut ? n - 4 : n - 4;
    int data_len;
    int id;
    Frame f;
    logic [31:0] crc, fcs;

    for (int i = 0; i < n; i++)
      if (line_er[i] != (cut && i >= n - 4)) begin
        error($sformatf("TX_ER at byte %0d of %0d", i, n));
        break;
      end
    for (int i = 0; i < 8 && i < body; i++)
      if (line_bytes[i] != (i == 7 ? 8'hD5 : 8'h55)) error($sformatf("preamble byte %0d is %02x", i, line_bytes[i]));
    if (!cut && body < 8) error("frame shorter than its preamble");

    data_len = body > 8 ? body - 8 : 0;
    fcs = {line_bytes[n-1], line_bytes[n-2], line_bytes[n-3], line_bytes[n-4]};
    crc = crc32(line_bytes, 8, data_len);
    if (!cut && fcs != ~crc) error($sformatf("FCS %08x, expected %08x", fcs, ~crc));
    if (cut && fcs != crc) error($sformatf("cut-off FCS %08x, expected %08x", fcs, crc));

    id = data_len >= 2 ? {line_bytes[9], line_bytes[8]} : -1;
    while (expect_q.size() != 0 && id >= 0 && expect_q[0].id != id) begin
      if (expect_q[0].bad && expect_q[0].len <= TXF_WHOLE_MAX) rx_skipped_bad++;
      else if (expect_q[0].may_lost) rx_lost++;
      else error($sformatf("frame %0d (%0d bytes) never sent", expect_q[0].id, expect_q[0].len));
      void'(expect_q.pop_front());
    end
    if (expect_q.size() == 0) begin
      error($sformatf("unexpected frame of %0d bytes on the line, %0s, id %0d", data_len, cut ? "cut" : "good", id));
    end else begin
      f = expect_q.pop_front();
      if (cut) begin
        if (!f.bad && !f.may_cut) error($sformatf("frame %0d cut off after %0d of %0d bytes", f.id, data_len, f.len));
        if (data_len > f.len) error($sformatf("cut frame %0d has %0d bytes", f.id, data_len));
        if (f.bad && !f.may_cut && data_len != f.len) error($sformatf("bad frame %0d cut early", f.id));
        rx_cut++;
      end else begin
        if (f.bad) error($sformatf("bad frame %0d sent clean", f.id));
        if (data_len != f.len) error($sformatf("frame %0d has %0d bytes, expected %0d", f.id, data_len, f.len));
        rx_good++;
        good_bytes += 32'(data_len);
      end
      for (int i = 0; i < data_len && i < f.len; i++)
        if (line_bytes[8 + i] != f.data[i]) begin
          error($sformatf("frame %0d byte %0d is %02x, expected %02x", f.id, i, line_bytes[8 + i], f.data[i]));
          break;
        end
    end
    line_bytes.delete();
    line_er.delete();
  endtask

  // SCENARIO CONTROL
  int base_ok, base_cut, base_drop, base_good, base_rxcut, base_skipped;
  logic [31:0] base_tx_bytes, base_good_bytes;

  task automatic begin_scenario();
    scenario_errors = 0;
    base_ok = ev_ok; base_cut = ev_cut; base_drop = ev_drop;
    base_good = rx_good; base_rxcut = rx_cut; base_skipped = rx_skipped_bad;
    base_tx_bytes = tx_bytes; base_good_bytes = good_bytes;
  endtask

  // Waits until every frame has left the reader model and the MAC, and the
  // line has been idle for 2 us.
  function automatic bit dut_empty();
    return u_dut.u_core.u_gearbox.slot_count == 0 && !u_dut.u_core.u_gearbox.busy &&
           u_dut.u_core.u_fifo.available == 0 && !u_dut.u_core.u_fifo.rd_valid &&
           u_dut.u_core.u_tx.state == u_dut.u_core.u_tx.S_IDLE;
  endfunction

  task automatic drain(int timeout_us);
    longint limit = $time + longint'(timeout_us) * 1000000;
    while ((send_q.size() != 0 || current != null || pipe.size() != 0 || line_active || idle_cycles < 250 || !dut_empty())
           && $time < limit)
      @(posedge core_clk);
    if ($time >= limit) error("time-out waiting for the line to go idle");
    // bad frames left at the end of the queue were dropped by the MAC
    while (expect_q.size() != 0) begin
      if (expect_q[0].bad && expect_q[0].len <= TXF_WHOLE_MAX) rx_skipped_bad++;
      else if (expect_q[0].may_lost) rx_lost++;
      else error($sformatf("frame %0d (%0d bytes) never sent", expect_q[0].id, expect_q[0].len));
      void'(expect_q.pop_front());
    end
    repeat (20) @(posedge core_clk);
  endtask

  task automatic end_scenario(string name, int want_good, int want_cut, int want_drop);
    int good = rx_good - base_good;
    int cut = rx_cut - base_rxcut;
    if (want_good >= 0 && good != want_good) error($sformatf("%0d good frames, expected %0d", good, want_good));
    if (want_cut >= 0 && cut != want_cut) error($sformatf("%0d cut frames, expected %0d", cut, want_cut));
    if (ev_ok - base_ok != good) error($sformatf("ev_tx_ok %0d, line %0d", ev_ok - base_ok, good));
    if (ev_cut - base_cut != cut) error($sformatf("ev_tx_cut %0d, line %0d", ev_cut - base_cut, cut));
    if (want_drop >= 0 && ev_drop - base_drop != want_drop)
      error($sformatf("ev_tx_drop %0d, expected %0d", ev_drop - base_drop, want_drop));
    if (ev_drop - base_drop != rx_skipped_bad - base_skipped)
      error($sformatf("ev_tx_drop %0d, bad frames missing from the line %0d", ev_drop - base_drop,
                      rx_skipped_bad - base_skipped));
    if (tx_bytes - base_tx_bytes != good_bytes - base_good_bytes)
      error($sformatf("tx_bytes grew by %0d, good frames carried %0d bytes", tx_bytes - base_tx_bytes,
                      good_bytes - base_good_bytes));
    if (scenario_errors == 0) begin
      passes++;
      $display("PASS %s (%0d good, %0d cut, %0d dropped)", name, good, cut, ev_drop - base_drop);
    end else begin
      failures++;
      $display("FAIL %s (%0d errors)", name, scenario_errors);
    end
  endtask

  task automatic wait_line_data(int bytes);
    while (!(line_active && data_bytes_seen >= bytes)) @(posedge tx_clk);
  endtask

  // SCENARIOS
  task automatic sizes();
    int lengths[$] = '{60, 61, 62, 63, 64, 65, 127, 128, 1500, 1518, 1999, 2000, 2001, 2043, 2044,
                       2047, 2048, 4096, 9212};
    begin_scenario();
    foreach (lengths[i]) void'(add_frame(lengths[i]));
    repeat (20) void'(add_frame(60 + $urandom_range(0, FRAME_MAX - 60)));
    drain(2000);
    end_scenario("frame sizes 60 to 9212", lengths.size() + 20, 0, 0);
  endtask

  task automatic line_rate();
    int frames = 300;
    int bad_gaps = 0;
    int first;
    begin_scenario();
    first = frame_start.size();
    repeat (frames) void'(add_frame(60));
    drain(500);
    // the first frames fill the pipeline, steady state after them
    for (int i = first + 10; i < frame_start.size(); i++)
      if (frame_start[i] - frame_start[i-1] != 84) bad_gaps++;
    if (bad_gaps != 0) error($sformatf("%0d frame periods differ from 84 byte times", bad_gaps));
    $display("line rate: %0d periods of %0d byte times, %.4f Mframe/s at 125 MHz",
             frame_start.size() - first - 11, frame_start[frame_start.size()-1] - frame_start[frame_start.size()-2],
             125.0 / real'(frame_start[frame_start.size()-1] - frame_start[frame_start.size()-2]));
    end_scenario("back-to-back 60-byte frames at line rate", frames, 0, 0);
  endtask

  task automatic bad_before_start();
    begin_scenario();
    void'(add_frame(100));
    void'(add_frame(1500, 1));
    void'(add_frame(200));
    void'(add_frame(60, 1));
    void'(add_frame(2000, 1));
    void'(add_frame(2000));
    drain(500);
    end_scenario("bad frames dropped before start", 3, 0, 3);
  endtask

  task automatic bad_after_start();
    begin_scenario();
    void'(add_frame(6000, 1));
    void'(add_frame(100));
    drain(500);
    end_scenario("bad end after start is cut off", 1, 1, 0);
  endtask

  task automatic underrun();
    Frame f;
    begin_scenario();
    f = add_frame(5000);
    f.may_cut = 1;
    f.stall_after = 2048;
    f.stall_cycles = 4000;
    void'(add_frame(300));
    drain(500);
    end_scenario("underrun is cut off", 1, 1, 0);
  endtask

  task automatic core_reset();
    Frame f;
    begin_scenario();
    f = add_frame(FRAME_MAX);
    f.may_cut = 1;
    wait_line_data(1000);
    @(posedge core_clk);
    core_rst <= 1'b1;
    repeat (20) @(posedge core_clk);
    core_rst <= 1'b0;
    @(posedge core_clk);
    #1;
    if (in_ready !== 1'b0) error("in_ready high in the first cycle after the core reset");
    while (in_ready !== 1'b1) @(posedge core_clk);
    void'(add_frame(100));
    drain(500);
    end_scenario("core reset alone mid-frame", 1, 1, 0);
  endtask

  task automatic tx_reset();
    Frame f;
    bit seen;
    begin_scenario();
    f = add_frame(FRAME_MAX);
    f.may_cut = 1;
    void'(add_frame(500));
    wait_line_data(3000);
    @(posedge tx_clk);
    tx_rst <= 1'b1;
    repeat (10) @(posedge tx_clk);
    tx_rst <= 1'b0;
    // the line must be quiet in the first cycles after the reset ends
    @(posedge tx_clk);
    #1;
    if (u_dut.u_core.u_tx.tx_en !== 1'b0) error("line active in the first cycle after the TX reset");
    @(posedge core_clk);
    #1;
    if (in_ready !== 1'b0) error("in_ready high in the first core cycle after the TX reset");
    drain(500);
    end_scenario("TX reset alone mid-frame", 1, 1, 0);
  endtask

  // The pause is granted only after the frame in flight has left the pins,
  // no frame starts while it is granted, and TXC moves in between.
  task automatic txc_move_steps(int taps, bit less);
    delay_direction <= less;
    repeat (2) @(posedge core_clk);
    repeat (taps) begin
      txc_move <= 1'b1;
      repeat (2) @(posedge core_clk);
      txc_move <= 1'b0;
      repeat (6) @(posedge core_clk);
    end
  endtask

  task automatic txc_pause_round(int taps, bit less);
    int starts;
    int waited;
    wait_line_data(200);
    @(posedge core_clk);
    txc_pause <= 1'b1;
    waited = 0;
    while (txc_paused !== 1'b1 && waited < 20000) begin
      @(posedge core_clk);
      #1;
      waited++;
      if (txc_paused === 1'b1 && (line_active || rgmii_tx_ctl !== 1'b0))
        error("pause granted with a frame on the line");
    end
    if (txc_paused !== 1'b1) error("pause not granted");
    if (fault == 1) force u_dut.u_core.u_tx.pause = 1'b0;
    starts = frame_start.size();
    txc_move_steps(taps, less);
    repeat (200) @(posedge core_clk);
    if (frame_start.size() != starts) error("frame started during the pause");
    if (u_dut.u_txc_delay.tap != (less ? TXC_TAPS - taps : TXC_TAPS))
      error($sformatf("TXC delay at %0d taps", u_dut.u_txc_delay.tap));
    txc_pause <= 1'b0;
    if (fault == 1) release u_dut.u_core.u_tx.pause;
    waited = 0;
    while (txc_paused !== 1'b0 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (txc_paused !== 1'b0) error("pause held after the request dropped");
  endtask

  task automatic txc_pause_frames();
    begin_scenario();
    repeat (6) void'(add_frame(3000));
    repeat (30) void'(add_frame(60));
    txc_pause_round(10, 1'b1);
    txc_pause_round(10, 1'b0);
    drain(500);
    end_scenario("TXC move holds frames between two, none cut", 36, 0, 0);
  endtask

  task automatic mixed();
    int count = 40;
    begin_scenario();
    for (int i = 0; i < count; i++) begin
      Frame f = add_frame($urandom_range(0, 3) == 0 ? 60 + $urandom_range(0, 200)
                                                    : 60 + $urandom_range(0, FRAME_MAX - 60),
                          $urandom_range(0, 9) == 0);
      if ($urandom_range(0, 5) == 0) begin
        f.stall_after = $urandom_range(0, f.len - 1);
        f.stall_cycles = $urandom_range(1, 300);
        f.may_cut = 1;
      end
    end
    drain(5000);
    end_scenario("random lengths, stalls and bad frames", -1, -1, -1);
  endtask

  // MAIN
  // A planted fault runs the TXC scenario alone. Fault 1 lets the line
  // start frames once the pause is granted, and fault 2 grants a pause
  // mid-frame.
  always @(negedge tx_clk)
    if (fault == 2) force u_dut.u_core.u_tx.paused_line = u_dut.u_core.u_tx.pause;

  initial begin
    if (!$value$plusargs("fault=%d", fault)) fault = 0;
    $display("tb_gmac: core_clk 75.0 MHz, tx_clk 125.0 MHz%s",
             fault != 0 ? $sformatf(", planted fault %0d", fault) : "");
    repeat (5) @(posedge core_clk);
    core_rst <= 1'b0;
    por <= 1'b0;
    @(posedge tx_clk) tx_rst <= 1'b0;
    rx_rst <= 1'b0;
    repeat (20) @(posedge core_clk);

    if (fault != 0) begin
      txc_pause_frames();
      $display("%0d passed, %0d failed", passes, failures);
      $finish;
    end

    sizes();
    line_rate();
    bad_before_start();
    bad_after_start();
    underrun();
    core_reset();
    tx_reset();
    txc_pause_frames();
    mixed();

    // The read side must never read a word in the cycle it is written.
    begin_scenario();
    if (u_dut.u_core.u_fifo.u_ram.u_ebr.collisions != 0)
      error($sformatf("%0d EBR read-write collisions", u_dut.u_core.u_fifo.u_ram.u_ebr.collisions));
    end_scenario("no TX FIFO read-write collisions", 0, 0, 0);

    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0) $fatal(1, "tb_gmac failed");
    $finish;
  end

  initial begin
    #(64'd50_000_000_000);
    $display("%0d passed, %0d failed", passes, failures + 1);
    $fatal(1, "tb_gmac: global time-out");
  end

endmodule
