// Trim of the RGMII delay lines through RX_DELAY and TX_DELAY.
`ifdef HNIC_DUT

// TRIM REGISTERS
localparam int TRIM_TAPS = 128;
localparam int TRIM_BUSY = 16;
localparam int TRIM_TX_RESET = 80;
localparam int TRIM_RX_RESET [NPORTS] = '{22, 22, 22, 49, 57, 63, 96, 101};
localparam realtime TRIM_SETTLE_LIMIT = 1.0e9;      // ps

// EYES OF THE PHY MODELS
// With the receive eye on, each PHY puts its RXC edge in the middle of the
// 1.6 ns in which its data is settled (rx_unsure_ps in phy_model), which is
// 64 taps. The transmit eye is the 4.0 ns half period less 1.3 ns of setup
// and of hold at the PHY pins, 1.4 ns or 56 taps.
localparam int RX_EYE_UNSURE_PS = 2400;
localparam int RX_EYE_EDGE_PS = 3200;
localparam int RX_EYE_TAPS = 64;
localparam int TX_EYE_TAPS = 56;

// The two scanned ports are port 7, the last of the bottom edge, with the
// largest release tap, and port 5, whose RXC has the longest fabric route
// of the top edge and whose TXD sit in another bank than its TXC. Their
// skews put the release taps outside the eye. On receive both clocks come
// early, so the release taps sample inside the data change and frames fail
// their FCS, where a late clock would slip a half period and lose them.
// Port 7 then has its window inside the range and port 5 one cut by tap 0.
// On transmit port 7's window is cut by tap 127. The skews are not
// multiples of a tap, so that no edge meets a data change exactly.
localparam int TRIM_PORT_A = 7;
localparam int TRIM_PORT_B = 5;
localparam int RX_SKEW_A_PS = -990;        // RXC earlier at the FPGA pins
localparam int RX_SKEW_B_PS = -1005;
localparam int TX_SKEW_A_PS = -1190;       // TXC earlier at the PHY pins
localparam int TX_SKEW_B_PS = 1010;

// After the middle of the window is set, the skew drifts by this much each
// way, which a tap at the edge of the window cannot take.
localparam int RX_DRIFT_PS = 400;
localparam int TX_DRIFT_PS = 250;

bit trim_clean [NPORTS][TRIM_TAPS];
bit trim_scanned [TRIM_TAPS];
bit trim_moving [NPORTS];

function automatic logic [15:0] trim_address(int p, bit tx);
  return tx ? port_reg(p, PREG_TX_DELAY) : rx_reg(p, RREG_RX_DELAY);
endfunction

function automatic string trim_name(int p, bit tx);
  return $sformatf("%s of port %0d", tx ? "TX_DELAY" : "RX_DELAY", p);
endfunction

// TAPS OF THE DELAY CELLS
// The DELAYF models hold their setting in tap, which is what the line
// really delays by, whatever the registers say.
int rx_cell_tap [NPORTS][5];
int txc_cell_tap [NPORTS];

for (genvar n = 0; n < NPORTS; n++) begin : g_trim_cells
  for (genvar i = 0; i < 5; i++) begin : g_rx
    initial forever begin
      rx_cell_tap[n][i] = u_dut.g_mac[n].u_mac.g_rx_delay[i].u_delay.tap;
      @(u_dut.g_mac[n].u_mac.g_rx_delay[i].u_delay.tap);
    end
  end

  initial forever begin
    txc_cell_tap[n] = u_dut.g_mac[n].u_mac.u_txc_delay.tap;
    @(u_dut.g_mac[n].u_mac.u_txc_delay.tap);
  end

  // RXC delay to the IDDRX1F less the data delay, for the PHY's eye
  initial forever begin
    g_phy[n].u_phy.rx_clock_less_data_ps = RXC_ROUTE_PS[n] + rxc_shift_ps[n] - 25 * rx_cell_tap[n][0];
    @(rx_cell_tap[n][0] or rxc_shift_ps[n]);
  end
end

function automatic int trim_cells_off(int p, bit tx, int tap);
  int off = 0;
  if (tx) return txc_cell_tap[p] != tap;
  for (int i = 0; i < 5; i++) off += rx_cell_tap[p][i] != tap;
  return off;
endfunction

// REGISTER ACCESS
task automatic trim_write(int p, bit tx, int tap);
  bit refused;
  u_host.reg_write(trim_address(p, tx), 32'(tap), refused);
  if (refused) sb.error($sformatf("write of %0d to %s refused", tap, trim_name(p, tx)));
endtask

// A reading with busy clear must show the tap in every field and in every
// cell of the line.
function automatic void trim_check_word(int p, bit tx, logic [31:0] data, int tap, string what);
  int off = trim_cells_off(p, tx, tap);
  if (data[TRIM_BUSY] || data[6:0] != 7'(tap) || data[30:24] != 7'(tap))
    sb.error($sformatf("%s: %s reads %08h (tap %0d, target %0d, busy %0d), %0d expected", what,
                       trim_name(p, tx), data, data[6:0], data[30:24], data[TRIM_BUSY], tap));
  if (off > 0)
    sb.error($sformatf("%s: %0d delay cells of %s at tap %0d, register at %0d", what, off, trim_name(p, tx),
                       tx ? txc_cell_tap[p] : rx_cell_tap[p][0], data[6:0]));
endfunction

// Reads until busy is clear, then checks the line.
task automatic trim_settle(int p, bit tx, int tap, string what);
  logic [31:0] data;
  realtime     start = $realtime;
  int          reads = 0;
  forever begin
    u_host.reg_read(trim_address(p, tx), data);
    reads++;
    if (!data[TRIM_BUSY]) break;
    if ($realtime - start > TRIM_SETTLE_LIMIT) begin
      sb.error($sformatf("%s: %s still busy after %0d reads in %0.1f us, reads %08h", what, trim_name(p, tx),
                         reads, ($realtime - start) / 1.0e6, data));
      return;
    end
  end
  trim_check_word(p, tx, data, tap, what);
endtask

task automatic trim_read_check(int p, bit tx, int tap, string what);
  logic [31:0] data;
  u_host.reg_read(trim_address(p, tx), data);
  trim_check_word(p, tx, data, tap, what);
endtask

// Every line of every port to the given taps, written first and then read
// back, so that the moves overlap.
task automatic trim_all(int rx_taps[NPORTS], int tx_taps[NPORTS], string what);
  for (int p = 0; p < NPORTS; p++) begin
    trim_write(p, 0, rx_taps[p]);
    trim_write(p, 1, tx_taps[p]);
  end
  for (int p = 0; p < NPORTS; p++) begin
    trim_settle(p, 0, rx_taps[p], what);
    trim_settle(p, 1, tx_taps[p], what);
  end
endtask

task automatic trim_check_all(int rx_taps[NPORTS], int tx_taps[NPORTS], string what);
  for (int p = 0; p < NPORTS; p++) begin
    trim_read_check(p, 0, rx_taps[p], what);
    trim_read_check(p, 1, tx_taps[p], what);
  end
endtask

// PHY ACCESS
function automatic void phy_unsure(int n, int unsure_ps);
  case (n)
    0: g_phy[0].u_phy.rx_unsure_ps = unsure_ps;
    1: g_phy[1].u_phy.rx_unsure_ps = unsure_ps;
    2: g_phy[2].u_phy.rx_unsure_ps = unsure_ps;
    3: g_phy[3].u_phy.rx_unsure_ps = unsure_ps;
    4: g_phy[4].u_phy.rx_unsure_ps = unsure_ps;
    5: g_phy[5].u_phy.rx_unsure_ps = unsure_ps;
    6: g_phy[6].u_phy.rx_unsure_ps = unsure_ps;
    default: g_phy[7].u_phy.rx_unsure_ps = unsure_ps;
  endcase
endfunction

function automatic void phy_tx_skew(int n, int skew_ps);
  case (n)
    0: g_phy[0].u_phy.tx_skew_ps = skew_ps;
    1: g_phy[1].u_phy.tx_skew_ps = skew_ps;
    2: g_phy[2].u_phy.tx_skew_ps = skew_ps;
    3: g_phy[3].u_phy.tx_skew_ps = skew_ps;
    4: g_phy[4].u_phy.tx_skew_ps = skew_ps;
    5: g_phy[5].u_phy.tx_skew_ps = skew_ps;
    6: g_phy[6].u_phy.tx_skew_ps = skew_ps;
    default: g_phy[7].u_phy.tx_skew_ps = skew_ps;
  endcase
endfunction

function automatic void phy_tx_scan(int n, bit scan);
  case (n)
    0: g_phy[0].u_phy.tx_scan = scan;
    1: g_phy[1].u_phy.tx_scan = scan;
    2: g_phy[2].u_phy.tx_scan = scan;
    3: g_phy[3].u_phy.tx_scan = scan;
    4: g_phy[4].u_phy.tx_scan = scan;
    5: g_phy[5].u_phy.tx_scan = scan;
    6: g_phy[6].u_phy.tx_scan = scan;
    default: g_phy[7].u_phy.tx_scan = scan;
  endcase
endfunction

// Frames ended at the TX pins, those of them that were bad, setup and hold
// violations, and TXC moves in taps.
function automatic void phy_tx_state(int n, output int frames, output int bad, output int violations,
                                     output int taps);
  case (n)
    0: begin frames = g_phy[0].u_phy.frames; bad = g_phy[0].u_phy.tx_scan_bad; violations = g_phy[0].u_phy.tx_timing_errors; taps = g_phy[0].u_phy.txc_taps; end
    1: begin frames = g_phy[1].u_phy.frames; bad = g_phy[1].u_phy.tx_scan_bad; violations = g_phy[1].u_phy.tx_timing_errors; taps = g_phy[1].u_phy.txc_taps; end
    2: begin frames = g_phy[2].u_phy.frames; bad = g_phy[2].u_phy.tx_scan_bad; violations = g_phy[2].u_phy.tx_timing_errors; taps = g_phy[2].u_phy.txc_taps; end
    3: begin frames = g_phy[3].u_phy.frames; bad = g_phy[3].u_phy.tx_scan_bad; violations = g_phy[3].u_phy.tx_timing_errors; taps = g_phy[3].u_phy.txc_taps; end
    4: begin frames = g_phy[4].u_phy.frames; bad = g_phy[4].u_phy.tx_scan_bad; violations = g_phy[4].u_phy.tx_timing_errors; taps = g_phy[4].u_phy.txc_taps; end
    5: begin frames = g_phy[5].u_phy.frames; bad = g_phy[5].u_phy.tx_scan_bad; violations = g_phy[5].u_phy.tx_timing_errors; taps = g_phy[5].u_phy.txc_taps; end
    6: begin frames = g_phy[6].u_phy.frames; bad = g_phy[6].u_phy.tx_scan_bad; violations = g_phy[6].u_phy.tx_timing_errors; taps = g_phy[6].u_phy.txc_taps; end
    default: begin frames = g_phy[7].u_phy.frames; bad = g_phy[7].u_phy.tx_scan_bad; violations = g_phy[7].u_phy.tx_timing_errors; taps = g_phy[7].u_phy.txc_taps; end
  endcase
endfunction

function automatic int phy_rx_sent(int n);
  longint busy;
  longint idle;
  int     frames;
  int     queued;
  phy_rx_counts(n, busy, idle, frames, queued);
  return frames;
endfunction

function automatic void trim_eyes(bit on);
  for (int p = 0; p < NPORTS; p++) begin
    phy_unsure(p, on ? RX_EYE_UNSURE_PS : 0);
    phy_edge(p, on ? RX_EYE_EDGE_PS : 2000);
  end
endfunction

// WINDOWS
// The widest run of clean taps among those scanned, -1 for none.
function automatic void trim_window(int p, output int first, output int last);
  int start = -1;
  first = -1;
  last = -2;
  for (int t = 0; t < TRIM_TAPS; t++) begin
    if (!trim_scanned[t]) continue;
    if (!trim_clean[p][t]) begin
      start = -1;
      continue;
    end
    if (start < 0) start = t;
    if (t - start > last - first) begin
      first = start;
      last = t;
    end
  end
endfunction

function automatic void trim_scan_taps(int step, ref int taps[$]);
  taps.delete();
  for (int t = 0; t < TRIM_TAPS; t += step) taps.push_back(t);
  if (taps[$] != TRIM_TAPS - 1) taps.push_back(TRIM_TAPS - 1);
  foreach (trim_scanned[t]) trim_scanned[t] = 0;
  foreach (trim_clean[p, t]) trim_clean[p][t] = 0;
endfunction

// Window found by a scan of the given step against the budget's width.
// A window that reaches either end of the range may be cut by it.
function automatic int trim_report(int p, string side, int step, int eye_taps, int release_tap);
  int first;
  int last;
  int width;
  int middle;
  trim_window(p, first, last);
  if (first < 0) begin
    sb.error($sformatf("%s scan of port %0d: no clean tap", side, p));
    return release_tap;
  end
  width = last - first + 1;
  middle = (first + last) / 2;
  $display("[%t] %s scan of port %0d, step %0d: clean window taps %0d to %0d, %0d taps (%0.3f ns), middle %0d, release tap %0d",
           $realtime, side, p, step, first, last, width, width * 0.025, middle, release_tap);
  if (width > eye_taps || (first > 0 && last < TRIM_TAPS - 1 && width < eye_taps - 2 * (step - 1)))
    sb.error($sformatf("%s scan of port %0d: window of %0d taps, the budget gives %0d", side, p, width, eye_taps));
  if (release_tap >= first && release_tap <= last)
    sb.error($sformatf("%s scan of port %0d: release tap %0d is inside the window, so the skew did not move the eye",
                       side, p, release_tap));
  if (side == "rx" ? $test$plusargs("fault=rx_window_edge") : $test$plusargs("fault=tx_window_edge")) return first;
  return middle;
endfunction

// RECEIVE COUNTERS OF A SCAN
task automatic rx_trim_counts(int p, output longint good, output longint errors, output longint fcs);
  logic [31:0] data;
  u_host.reg_read(rx_reg(p, RREG_RX_OK), data);
  good = data;
  u_host.reg_read(rx_reg(p, RREG_RX_FCS_ERR), data);
  fcs = data;
  errors = data;
  u_host.reg_read(rx_reg(p, RREG_RX_LEN_ERR), data);
  errors += data;
  u_host.reg_read(rx_reg(p, RREG_RX_ERR), data);
  errors += data;
endtask

// 64-byte frames from the PHYs of the given ports, which may be lost or
// bad. Returns once they have left the PHYs and been counted.
task automatic rx_trim_burst(int ports[$], int frames);
  int target[NPORTS];
  foreach (ports[j]) begin
    int p = ports[j];
    target[p] = phy_rx_sent(p) + frames;
    for (int i = 0; i < frames; i++) begin
      void'(rx_frame(p, RX_WIRE_MIN));
      rx_counter_unknown(p, rx_expected[p].size() - 1);
    end
  end
  foreach (ports[j]) while (phy_rx_sent(ports[j]) < target[ports[j]]) #100ns;
  #3us;
endtask

// Frames that must come back intact on every port, the drift applied to
// the skews of the scanned ports.
task automatic rx_trim_intact(int skews[NPORTS], int drift, int count, string what);
  longint counts_before[NPORTS][RXC_COUNT];
  for (int p = 0; p < NPORTS; p++) rxc_shift_ps[p] = skews[p] == 0 ? 0 : skews[p] + drift;
  #1us;
  rx_read_counters(counts_before);
  for (int p = 0; p < NPORTS; p++)
    for (int i = 0; i < count; i++) void'(rx_frame(p, i == 0 ? 1518 : $urandom_range(600, RX_WIRE_MIN)));
  random_traffic(count * 4);
  rx_drain(300.0e6);
  rx_settle();
  rx_check_counters(counts_before, what);
endtask

// TESTS
// RX_DELAY is swept on two ports whose PHYs put RXC out of the eye at the
// release taps. The frames at each tap are judged only by the counters,
// as software would judge them.
task automatic test_rx_eye_scan();
  int      step = full_length ? 1 : 8;
  int      frames = full_length ? 6 : 3;
  int      ports[$] = '{TRIM_PORT_A, TRIM_PORT_B};
  int      skews[NPORTS];
  int      taps[$];
  int      set_taps[NPORTS];
  longint  good[NPORTS];
  longint  errors[NPORTS];
  longint  fcs[NPORTS];
  realtime start;

  // RELEASE TAPS INSIDE THE EYE ON EVERY PORT
  trim_eyes(1);
  rx_trim_intact(skews, 0, 2, "release taps before the skew");
  skews[TRIM_PORT_A] = RX_SKEW_A_PS;
  skews[TRIM_PORT_B] = RX_SKEW_B_PS;

  // SKEWED, THE RELEASE TAPS FAIL
  foreach (ports[j]) begin
    int p = ports[j];
    rxc_shift_ps[p] = skews[p];
    rx_scrambled[p] = 1;
    rx_trim_counts(p, good[p], errors[p], fcs[p]);
  end
  #1us;
  rx_trim_burst(ports, 16);
  foreach (ports[j]) begin
    int     p = ports[j];
    longint g;
    longint e;
    longint f;
    rx_trim_counts(p, g, e, f);
    $display("[%t] port %0d at release tap %0d with RXC moved %0d ps: %0d of 16 frames good, %0d FCS errors, %0d other errors",
             $realtime, p, TRIM_RX_RESET[p], skews[p], g - good[p], f - fcs[p], e - errors[p] - (f - fcs[p]));
    // The PHY model's data is random inside its change, so a frame sampled
    // there may lose its SFD and never count. At least one must fail its
    // FCS or another check, and none may be good.
    if (g != good[p] || e == errors[p])
      sb.error($sformatf("port %0d: skewed line at the release tap gave %0d good frames and %0d errors", p,
                         g - good[p], e - errors[p]));
    good[p] = g;
    errors[p] = e;
    fcs[p] = f;
  end

  // SWEEP
  start = $realtime;
  trim_scan_taps(step, taps);
  foreach (taps[k]) begin
    foreach (ports[j]) trim_write(ports[j], 0, taps[k]);
    foreach (ports[j]) trim_settle(ports[j], 0, taps[k], "receive scan");
    rx_trim_burst(ports, frames);
    foreach (ports[j]) begin
      int     p = ports[j];
      longint g;
      longint e;
      longint f;
      rx_trim_counts(p, g, e, f);
      trim_clean[p][taps[k]] = g - good[p] == frames && e == errors[p];
      good[p] = g;
      errors[p] = e;
    end
    trim_scanned[taps[k]] = 1;
  end
  $display("[%t] receive scan of %0d taps on %0d ports took %0.1f us, %0.1f us a tap", $realtime, taps.size(),
           ports.size(), ($realtime - start) / 1.0e6, ($realtime - start) / 1.0e6 / taps.size());

  // MIDDLE OF THE WINDOW
  rx_drain();
  rx_settle();
  rx_counts_clear();
  foreach (ports[j]) begin
    int p = ports[j];
    set_taps[p] = trim_report(p, "rx", step, RX_EYE_TAPS, TRIM_RX_RESET[p]);
    trim_write(p, 0, set_taps[p]);
  end
  foreach (ports[j]) trim_settle(ports[j], 0, set_taps[ports[j]], "middle of the receive window");
  foreach (ports[j]) rx_scrambled[ports[j]] = 0;

  // EVERY FRAME INTACT, WITH DRIFT
  rx_trim_intact(skews, 0, frames, "receive window middle");
  rx_trim_intact(skews, -RX_DRIFT_PS, frames, "receive window middle, RXC drifted early");
  rx_trim_intact(skews, RX_DRIFT_PS, frames, "receive window middle, RXC drifted late");

  foreach (rxc_shift_ps[p]) rxc_shift_ps[p] = 0;
  foreach (ports[j]) begin
    trim_write(ports[j], 0, TRIM_RX_RESET[ports[j]]);
    trim_settle(ports[j], 0, TRIM_RX_RESET[ports[j]], "release tap again");
  end
  trim_eyes(0);
endtask

// Forward frames to the given ports, each of which may be lost or bad at
// the PHY. Returns once every frame has ended at the TX pins, or 20 us
// after the host has sent the last one.
task automatic tx_trim_burst(int ports[$], int frames, int length);
  int      target[NPORTS];
  realtime sent;
  foreach (ports[j]) begin
    int p = ports[j];
    int bad;
    int violations;
    int taps;
    phy_tx_state(p, target[p], bad, violations, taps);
    target[p] += frames;
    for (int i = 0; i < frames; i++) begin
      tb_frame f = u_host.send(p, length);
      f.fate = FATE_MAYBE;
    end
  end
  foreach (ports[j]) while (u_host.queued(ports[j]) > 0) #100ns;
  sent = $realtime;
  foreach (ports[j]) begin
    forever begin
      int count;
      int bad;
      int violations;
      int taps;
      phy_tx_state(ports[j], count, bad, violations, taps);
      if (count >= target[ports[j]] || $realtime - sent > 20.0e6) break;
      #100ns;
    end
  end

  // A spoilt TX_CTL can split a frame, so the count can be reached early.
  // The line must then stay quiet for a microsecond.
  foreach (ports[j]) begin
    int last = -1;
    forever begin
      int count;
      int bad;
      int violations;
      int taps;
      int id;
      phy_tx_state(ports[j], count, bad, violations, taps);
      if (count == last && phy_tx_progress(ports[j], id) < 0) break;
      last = count;
      #1us;
    end
  end
endtask

// Frames that must leave intact on every port, the drift applied to the
// PHY skews of the scanned ports. The PHY models report every setup or hold
// violation.
task automatic tx_trim_intact(int skews[NPORTS], int drift, int count, string what);
  int violations_before[NPORTS];
  for (int p = 0; p < NPORTS; p++) begin
    int frames;
    int bad;
    int taps;
    int id;
    while (u_host.queued(p) > 0 || phy_tx_progress(p, id) >= 0) #100ns;
    phy_tx_skew(p, skews[p] == 0 ? 0 : skews[p] + drift);
    phy_tx_state(p, frames, bad, violations_before[p], taps);
  end
  #1us;
  for (int p = 0; p < NPORTS; p++)
    for (int i = 0; i < count; i++) void'(u_host.send(p, i == 0 ? 1514 : $urandom_range(600, FRAME_MIN)));
  drain(300.0e6);
  for (int p = 0; p < NPORTS; p++) begin
    int frames;
    int bad;
    int violations;
    int taps;
    phy_tx_state(p, frames, bad, violations, taps);
    if (violations != violations_before[p])
      sb.error($sformatf("%s: port %0d had %0d setup or hold violations at the PHY", what, p,
                         violations - violations_before[p]));
  end
endtask

// TX_DELAY is swept on two ports whose PHYs see TXC out of the eye at the
// release tap. The PHY models judge each tap by the frames they take and
// by their setup and hold checks.
task automatic test_tx_trim();
  int      step = full_length ? 1 : 4;
  int      frames = full_length ? 6 : 3;
  int      ports[$] = '{TRIM_PORT_A, TRIM_PORT_B};
  int      skews[NPORTS];
  int      taps[$];
  int      set_taps[NPORTS];
  int      frames_seen[NPORTS];
  int      bad[NPORTS];
  int      violations[NPORTS];
  int      moved[NPORTS];
  realtime start;

  // RELEASE TAP INSIDE THE EYE ON EVERY PORT
  tx_trim_intact(skews, 0, 2, "release tap before the skew");

  // SKEWED, THE RELEASE TAP FAILS
  skews[TRIM_PORT_A] = TX_SKEW_A_PS;
  skews[TRIM_PORT_B] = TX_SKEW_B_PS;
  foreach (ports[j]) begin
    int p = ports[j];
    phy_tx_skew(p, skews[p]);
    phy_tx_scan(p, 1);
    phy_tx_state(p, frames_seen[p], bad[p], violations[p], moved[p]);
  end
  #1us;
  tx_trim_burst(ports, 8, FRAME_MIN);
  foreach (ports[j]) begin
    int p = ports[j];
    int count;
    int bad_now;
    int violations_now;
    int taps_now;
    phy_tx_state(p, count, bad_now, violations_now, taps_now);
    $display("[%t] port %0d at release tap %0d with TXC moved %0d ps: %0d frames ended at the PHY, %0d bad, %0d setup or hold violations",
             $realtime, p, TRIM_TX_RESET, skews[p], count - frames_seen[p], bad_now - bad[p], violations_now - violations[p]);
    if (bad_now == bad[p] || violations_now == violations[p])
      sb.error($sformatf("port %0d: skewed TXC at the release tap gave %0d bad frames and %0d violations", p,
                         bad_now - bad[p], violations_now - violations[p]));
  end

  // SWEEP
  start = $realtime;
  trim_scan_taps(step, taps);
  foreach (taps[k]) begin
    foreach (ports[j]) trim_write(ports[j], 1, taps[k]);
    foreach (ports[j]) trim_settle(ports[j], 1, taps[k], "transmit scan");
    foreach (ports[j]) phy_tx_state(ports[j], frames_seen[ports[j]], bad[ports[j]], violations[ports[j]], moved[ports[j]]);
    tx_trim_burst(ports, frames, FRAME_MIN);
    foreach (ports[j]) begin
      int p = ports[j];
      int count;
      int bad_now;
      int violations_now;
      int taps_now;
      phy_tx_state(p, count, bad_now, violations_now, taps_now);
      trim_clean[p][taps[k]] = count - frames_seen[p] == frames && bad_now == bad[p] && violations_now == violations[p];
    end
    trim_scanned[taps[k]] = 1;
  end
  $display("[%t] transmit scan of %0d taps on %0d ports took %0.1f us, %0.1f us a tap", $realtime, taps.size(),
           ports.size(), ($realtime - start) / 1.0e6, ($realtime - start) / 1.0e6 / taps.size());

  // MIDDLE OF THE WINDOW
  foreach (ports[j]) begin
    int p = ports[j];
    set_taps[p] = trim_report(p, "tx", step, TX_EYE_TAPS, TRIM_TX_RESET);
    trim_write(p, 1, set_taps[p]);
  end
  foreach (ports[j]) trim_settle(ports[j], 1, set_taps[ports[j]], "middle of the transmit window");
  foreach (ports[j]) phy_tx_scan(ports[j], 0);

  // EVERY FRAME INTACT, WITH DRIFT
  tx_trim_intact(skews, 0, frames, "transmit window middle");
  tx_trim_intact(skews, -TX_DRIFT_PS, frames, "transmit window middle, TXC drifted early");
  tx_trim_intact(skews, TX_DRIFT_PS, frames, "transmit window middle, TXC drifted late");

  foreach (ports[j]) begin
    trim_write(ports[j], 1, TRIM_TX_RESET);
    trim_settle(ports[j], 1, TRIM_TX_RESET, "release tap again");
    phy_tx_skew(ports[j], 0);
  end
endtask

// One port's receive line is walked out of the eye and back, and its TXC
// a few taps and back, while all eight ports carry traffic both ways. The
// moving port may lose or spoil received frames, but every bad frame must
// come back flagged and be counted, and no transmit frame may be cut.
localparam int TRIM_RX_OUT_TAPS = 45;
localparam int TRIM_TX_OUT_TAPS = 20;

bit trim_fault_unpaused;

initial trim_fault_unpaused = $test$plusargs("fault=txc_unpaused");

task automatic trim_move(int p);
  int rx_out = TRIM_RX_RESET[p] + TRIM_RX_OUT_TAPS < TRIM_TAPS ? TRIM_RX_RESET[p] + TRIM_RX_OUT_TAPS
                                                              : TRIM_RX_RESET[p] - TRIM_RX_OUT_TAPS;
  int tx_out = TRIM_TX_RESET - TRIM_TX_OUT_TAPS;
  int bad = rx_bad[p];

  // Frames not yet ended at the PHY meet the move.
  trim_moving[p] = 1;
  rx_scrambled[p] = 1;
  foreach (rx_expected[p][i])
    if (!rx_end_time.exists(rx_expected[p][i].id)) rx_counter_unknown(p, i);
  $display("[%t] port %0d: RX_DELAY to %0d and TX_DELAY to %0d in traffic", $realtime, p, rx_out, tx_out);

  // The planted fault grants the pause at once, so TXC moves in the frame
  // in flight.
  if (trim_fault_unpaused) force u_dut.txc_paused = '1;
  trim_write(p, 0, rx_out);
  trim_write(p, 1, tx_out);
  trim_settle(p, 0, rx_out, "receive line moved in traffic");
  trim_settle(p, 1, tx_out, "TXC moved in traffic");
  if (trim_fault_unpaused) release u_dut.txc_paused;

  // Out of the eye until two frames have come back flagged
  for (int i = 0; i < 3000 && rx_bad[p] < bad + 2; i++) #100ns;

  trim_write(p, 0, TRIM_RX_RESET[p]);
  trim_write(p, 1, TRIM_TX_RESET);
  trim_settle(p, 0, TRIM_RX_RESET[p], "receive line back in traffic");
  trim_settle(p, 1, TRIM_TX_RESET, "TXC back in traffic");
  trim_moving[p] = 0;
  $display("[%t] port %0d: both lines back at their release taps", $realtime, p);
endtask

task automatic test_trim_traffic();
  int      movers[$];
  bit      feeding = 1;
  longint  counts_before[NPORTS][RXC_COUNT];
  longint  counts_after[NPORTS][RXC_COUNT];
  int      clean_before[NPORTS];
  int      bad_before[NPORTS];
  int      cut_before[NPORTS];
  int      taps_before[NPORTS];

  if (full_length) for (int p = 0; p < NPORTS; p++) movers.push_back(p);
  else movers.push_back(3);
  trim_eyes(1);
  #200ns;
  rx_read_counters(counts_before);
  for (int p = 0; p < NPORTS; p++) begin
    int frames;
    int bad;
    int violations;
    clean_before[p] = rx_clean[p];
    bad_before[p] = rx_bad[p];
    read_counter(p, PREG_TX_CUT, cut_before[p]);
    phy_tx_state(p, frames, bad, violations, taps_before[p]);
  end
  u_host.interleave = 1;

  fork
    while (feeding) begin
      for (int p = 0; p < NPORTS; p++) begin
        if (u_host.queued(p) < 3) void'(u_host.send(p, $urandom_range(1514, FRAME_MIN)));
        if (phy_rx_queued(p) < 2) begin
          void'(rx_frame(p, $urandom_range(1518, RX_WIRE_MIN)));
          if (trim_moving[p]) rx_counter_unknown(p, rx_expected[p].size() - 1);
        end
      end
      #200ns;
    end

    begin
      #20us;
      foreach (movers[k]) begin
        trim_move(movers[k]);
        #10us;
      end
      feeding = 0;
    end
  join
  drain();
  rx_drain();
  rx_settle();
  rx_check_counters(counts_before, "trim moves in traffic");

  // ACCOUNTING OF THE MOVING PORTS
  // Every frame that came back clean was counted as good, and every one
  // that came back flagged was counted as an error.
  rx_read_counters(counts_after);
  foreach (movers[k]) begin
    int     p = movers[k];
    longint good = counts_after[p][RXC_OK] - counts_before[p][RXC_OK];
    longint errors = 0;
    int     cut;
    int     frames;
    int     bad;
    int     violations;
    int     taps;
    foreach (counts_after[p][c])
      if (c inside {RXC_FCS, RXC_LEN, RXC_ERR}) errors += counts_after[p][c] - counts_before[p][c];
    $display("port %0d moved in traffic: %0d frames back clean and %0d good counted, %0d back bad and %0d errors counted",
             p, rx_clean[p] - clean_before[p], good, rx_bad[p] - bad_before[p], errors);
    if (good != rx_clean[p] - clean_before[p] || errors != rx_bad[p] - bad_before[p])
      sb.error($sformatf("port %0d: returned frames and receive counters differ over the move", p));
    if (rx_bad[p] == bad_before[p])
      sb.error($sformatf("port %0d: no received frame was spoilt by the move out of the eye", p));
    read_counter(p, PREG_TX_CUT, cut);
    if (cut != cut_before[p]) sb.error($sformatf("port %0d: TX_CUT stepped by %0d over the TXC move", p, cut - cut_before[p]));
    phy_tx_state(p, frames, bad, violations, taps);
    if (taps - taps_before[p] != 2 * TRIM_TX_OUT_TAPS)
      sb.error($sformatf("port %0d: TXC moved %0d taps at the PHY pins, %0d written", p, taps - taps_before[p],
                         2 * TRIM_TX_OUT_TAPS));
  end
  for (int p = 0; p < NPORTS; p++) rx_scrambled[p] = 0;
  trim_eyes(0);
endtask

// Every line is trimmed away from its reset tap, then each clock domain is
// reset alone in traffic and the board is reset. The lines must keep their
// taps through every soft reset, with the registers reading the same, and
// a write of the same taps afterwards must not move them. After the board
// reset the registers and the cells read their reset taps. The short run
// resets the core, both link domains and port 7's receive side, and the
// full run every domain, because the MAC transmit reset alone takes 580 us
// to prepare its frames.
task automatic test_trim_resets();
  int rx_taps[NPORTS];
  int tx_taps[NPORTS];
  int rx_reset[NPORTS];
  int tx_reset[NPORTS];
  int domains[$] = '{RST_BIT_CORE, RST_BIT_LRX, RST_BIT_LTX, RST_BIT_RX0 + 7};
  string names[int];
  bit refused;

  // LOADN held high at every cell leaves the cells where they were, as in
  // release 1.1. Each MAC registers LOADN again beside its pins.
  if ($test$plusargs("fault=loadn_stuck")) begin
    force u_dut.g_mac[0].u_mac.loadn_pin = 1'b1;
    force u_dut.g_mac[1].u_mac.loadn_pin = 1'b1;
    force u_dut.g_mac[2].u_mac.loadn_pin = 1'b1;
    force u_dut.g_mac[3].u_mac.loadn_pin = 1'b1;
    force u_dut.g_mac[4].u_mac.loadn_pin = 1'b1;
    force u_dut.g_mac[5].u_mac.loadn_pin = 1'b1;
    force u_dut.g_mac[6].u_mac.loadn_pin = 1'b1;
    force u_dut.g_mac[7].u_mac.loadn_pin = 1'b1;
  end
  names[RST_BIT_CORE] = "core";
  names[RST_BIT_LRX] = "link receiver";
  names[RST_BIT_LTX] = "link transmitter";
  names[RST_BIT_TX] = "MAC transmit";
  for (int n = 0; n < NPORTS; n++) names[RST_BIT_RX0 + n] = $sformatf("MAC receive %0d", n);
  if (full_length) begin
    domains = '{RST_BIT_CORE, RST_BIT_LRX, RST_BIT_LTX, RST_BIT_TX};
    for (int n = 0; n < NPORTS; n++) domains.push_back(RST_BIT_RX0 + n);
  end
  u_host.reg_write(REG_SCRATCH, 32'h0BAD_F00D, refused);

  // EVERY LINE AWAY FROM ITS RESET TAP
  for (int p = 0; p < NPORTS; p++) begin
    rx_reset[p] = TRIM_RX_RESET[p];
    tx_reset[p] = TRIM_TX_RESET;
    rx_taps[p] = TRIM_RX_RESET[p] + (p % 2 ? -9 : 9);
    tx_taps[p] = TRIM_TX_RESET + (p % 2 ? 11 : -11);
  end
  trim_check_all(rx_reset, tx_reset, "reset taps");
  trim_all(rx_taps, tx_taps, "trimmed");

  // EACH DOMAIN ALONE
  foreach (domains[k]) begin
    realtime start = $realtime;
    domain_reset(domains[k], names[domains[k]], 6);
    $display("[%t] %s reset in traffic took %0.1f us", $realtime, names[domains[k]], ($realtime - start) / 1.0e6);
    trim_check_all(rx_taps, tx_taps, $sformatf("after the %s reset", names[domains[k]]));
    trim_all(rx_taps, tx_taps, $sformatf("written again after the %s reset", names[domains[k]]));
  end

  // BOARD RESET
  power_on_in_traffic(0, "board reset");
  trim_check_all(rx_reset, tx_reset, "after the board reset");
  trim_all(rx_taps, tx_taps, "written again after the board reset");
  fork
    random_traffic(full_length ? 200 : 16);
    for (int p = 0; p < NPORTS; p++) void'(rx_frame(p, rx_random_wire() % 1500 + RX_WIRE_MIN));
  join
  rx_drain();
  trim_all(rx_reset, tx_reset, "back at the reset taps");
endtask
`endif
