// Board events in mid-traffic and the corners of the RGMII receive line.
`ifdef HNIC_DUT

// BOARD EVENT STATE
int      board_unlocks;                   // falls of the forward lock seen by the host
bit      rx_fifo_watch;                   // record the receive FIFO closures
realtime rx_fifo_falls[NPORTS][$];        // write side of each receive FIFO closed
realtime rx_fifo_rises[NPORTS][$];        // and open again
bit      board_fault_kept;                // planted faults: SCRATCH kept over power-on,
bit      board_fault_cleared;             // SCRATCH cleared by PLL B,
bit      board_fault_cut;                 // TX_CTL dropped at a PLL A loss
logic [31:0] board_kept_scratch;

initial begin
  board_fault_kept = $test$plusargs("fault=regs_kept");
  board_fault_cleared = $test$plusargs("fault=regs_cleared");
  board_fault_cut = $test$plusargs("fault=cut_lost");
end

always @(negedge u_host.fpga_locked) board_unlocks++;

for (genvar n = 0; n < NPORTS; n++) begin : g_board
  always @(u_dut.g_mac[n].rx_open)
    if (rx_fifo_watch) begin
      if (u_dut.g_mac[n].rx_open) rx_fifo_rises[n].push_back($realtime);
      else rx_fifo_falls[n].push_back($realtime);
    end

  // Planted faults of the receive tests: the MACs lose their overrun
  // events, or take RX_ER with RX_DV low for a carrier.
  initial begin
    if ($test$plusargs("fault=overrun_uncounted")) force u_dut.g_mac[n].u_mac.rx_overrun = 1'b0;
    if ($test$plusargs("fault=false_carrier_dv"))
      force u_dut.g_mac[n].u_mac.u_rx.rx_dv = u_dut.g_mac[n].u_mac.ctl_rise | u_dut.g_mac[n].u_mac.ctl_fall;
  end
end

// PHY ACCESS
function automatic void phy_shape(int n, int preamble, int bad_at, int error_at, int false_carrier,
                                  int extension);
  case (n)
    0: g_phy[0].u_phy.shape_next(preamble, bad_at, error_at, false_carrier, extension);
    1: g_phy[1].u_phy.shape_next(preamble, bad_at, error_at, false_carrier, extension);
    2: g_phy[2].u_phy.shape_next(preamble, bad_at, error_at, false_carrier, extension);
    3: g_phy[3].u_phy.shape_next(preamble, bad_at, error_at, false_carrier, extension);
    4: g_phy[4].u_phy.shape_next(preamble, bad_at, error_at, false_carrier, extension);
    5: g_phy[5].u_phy.shape_next(preamble, bad_at, error_at, false_carrier, extension);
    6: g_phy[6].u_phy.shape_next(preamble, bad_at, error_at, false_carrier, extension);
    default: g_phy[7].u_phy.shape_next(preamble, bad_at, error_at, false_carrier, extension);
  endcase
endfunction

function automatic void phy_idle_value(int n, logic [7:0] value);
  case (n)
    0: g_phy[0].u_phy.rx_idle_value = value;
    1: g_phy[1].u_phy.rx_idle_value = value;
    2: g_phy[2].u_phy.rx_idle_value = value;
    3: g_phy[3].u_phy.rx_idle_value = value;
    4: g_phy[4].u_phy.rx_idle_value = value;
    5: g_phy[5].u_phy.rx_idle_value = value;
    6: g_phy[6].u_phy.rx_idle_value = value;
    default: g_phy[7].u_phy.rx_idle_value = value;
  endcase
endfunction

// SFD time of a received frame on the PHY pins, -1 before it is sent.
function automatic realtime phy_sfd_time(int n, int id);
  case (n)
    0: return g_phy[0].u_phy.rx_sfd_time.exists(id) ? g_phy[0].u_phy.rx_sfd_time[id] : -1.0;
    1: return g_phy[1].u_phy.rx_sfd_time.exists(id) ? g_phy[1].u_phy.rx_sfd_time[id] : -1.0;
    2: return g_phy[2].u_phy.rx_sfd_time.exists(id) ? g_phy[2].u_phy.rx_sfd_time[id] : -1.0;
    3: return g_phy[3].u_phy.rx_sfd_time.exists(id) ? g_phy[3].u_phy.rx_sfd_time[id] : -1.0;
    4: return g_phy[4].u_phy.rx_sfd_time.exists(id) ? g_phy[4].u_phy.rx_sfd_time[id] : -1.0;
    5: return g_phy[5].u_phy.rx_sfd_time.exists(id) ? g_phy[5].u_phy.rx_sfd_time[id] : -1.0;
    6: return g_phy[6].u_phy.rx_sfd_time.exists(id) ? g_phy[6].u_phy.rx_sfd_time[id] : -1.0;
    default: return g_phy[7].u_phy.rx_sfd_time.exists(id) ? g_phy[7].u_phy.rx_sfd_time[id] : -1.0;
  endcase
endfunction

function automatic int phy_tx_progress(int n, output int id);
  case (n)
    0: return g_phy[0].u_phy.tx_progress(id);
    1: return g_phy[1].u_phy.tx_progress(id);
    2: return g_phy[2].u_phy.tx_progress(id);
    3: return g_phy[3].u_phy.tx_progress(id);
    4: return g_phy[4].u_phy.tx_progress(id);
    5: return g_phy[5].u_phy.tx_progress(id);
    6: return g_phy[6].u_phy.tx_progress(id);
    default: return g_phy[7].u_phy.tx_progress(id);
  endcase
endfunction

// RECEIVE EXPECTATIONS
// A frame whose counter is no longer known, as one in flight at a reset.
function automatic void rx_counter_unknown(int p, int i);
  if (rx_expected[p][i].counter >= 0) begin
    rx_counted[p][rx_expected[p][i].counter]--;
    if (rx_expected[p][i].counter == RXC_OK) rx_counted[p][RXC_BYTES] -= rx_expected[p][i].length;
    rx_expected[p][i].counter = -1;
    rx_cut_frames[p]++;
  end
  if (rx_expected[p][i].fate != RXF_NONE) rx_expected[p][i].fate = RXF_MAYBE;
  rx_expected[p][i].exact = 0;
endfunction

// A frame the receiver must not take at all: no counter, nothing returned.
function automatic void rx_expect_ignored(int p, int id);
  foreach (rx_expected[p][i])
    if (rx_expected[p][i].id == id) begin
      rx_counted[p][rx_expected[p][i].counter]--;
      if (rx_expected[p][i].counter == RXC_OK) rx_counted[p][RXC_BYTES] -= rx_expected[p][i].length;
      rx_expected[p][i].counter = -1;
      rx_expected[p][i].fate = RXF_NONE;
    end
endfunction

// Every frame not yet returned may be lost, its counter kept.
function automatic void rx_all_maybe(int phase);
  for (int p = 0; p < NPORTS; p++)
    foreach (rx_expected[p][i])
      if (rx_expected[p][i].fate != RXF_NONE) begin
        rx_expected[p][i].fate = RXF_MAYBE;
        rx_expected[p][i].phase = phase;
      end
endfunction

// Frames that started while the port's receive FIFO was closed are
// counted as overruns and never return. A frame that starts within 100 ns
// of a closing or an opening, or between two closures, may go either way.
function automatic int rx_classify_closure(int p);
  realtime margin = 100.0e3;
  realtime first = rx_fifo_falls[p][0];
  realtime last = rx_fifo_rises[p][rx_fifo_rises[p].size() - 1];
  int      count = 0;
  foreach (rx_expected[p][i]) begin
    int      id = rx_expected[p][i].id;
    realtime start = phy_sfd_time(p, id);
    bit      near = 0;
    bit      closed = 0;
    if (start < 0 || start >= last + margin || rx_expected[p][i].counter < 0) continue;
    if (rx_end_time.exists(id) && rx_end_time[id] < first - margin) continue;
    foreach (rx_fifo_falls[p][k]) begin
      if (start > rx_fifo_falls[p][k] - margin && start < rx_fifo_falls[p][k] + margin) near = 1;
      if (start > rx_fifo_falls[p][k] && (k >= rx_fifo_rises[p].size() || start < rx_fifo_rises[p][k])) closed = 1;
    end
    foreach (rx_fifo_rises[p][k])
      if (start > rx_fifo_rises[p][k] - margin && start < rx_fifo_rises[p][k] + margin) near = 1;
    if (near || !closed) begin
      rx_counter_unknown(p, i);
    end else begin
      rx_counted[p][rx_expected[p][i].counter]--;
      if (rx_expected[p][i].counter == RXC_OK) rx_counted[p][RXC_BYTES] -= rx_expected[p][i].length;
      rx_expected[p][i].counter = RXC_OVERRUN;
      rx_counted[p][RXC_OVERRUN]++;
      rx_expected[p][i].fate = RXF_NONE;
      count++;
    end
  end
  return count;
endfunction

function automatic void rx_counts_clear();
  foreach (rx_counted[p, k]) rx_counted[p][k] = 0;
  foreach (rx_cut_frames[p]) rx_cut_frames[p] = 0;
endfunction

// REGISTERS AT POWER-ON
typedef struct {
  logic [15:0] address;
  logic [31:0] value;
  logic [31:0] mask;
} power_on_value_t;

// Every register of the map against its power-on value. STATUS must show
// both PLLs, the forward lock and the free page fill, and no clock alarm.
task automatic check_power_on_registers(string what);
  power_on_value_t values[$];
  int              wrong = 0;

  values.push_back('{REG_ID, 32'h484E_4943, '1});
  values.push_back('{REG_SCRATCH, 0, '1});
  values.push_back('{REG_VERSION, 32'h0001_0002, '1});
  values.push_back('{REG_STATUS, 32'h0000_000F, 32'h0000_FF1F});
  values.push_back('{REG_SOFT_RESET, 0, '1});
  values.push_back('{REG_EPOCH, 0, '1});
  for (logic [15:0] a = REG_ECC_SEC_COUNT; a <= REG_ECC_DED_ADDR; a += 4) values.push_back('{a, 0, '1});
  values.push_back('{REG_MDIO_CMD, 0, '1});
  values.push_back('{REG_MDIO_DATA, 0, '1});
  for (logic [15:0] a = REG_LINK_HCHECK_ERR; a <= REG_LINK_OVERFLOW; a += 4) values.push_back('{a, 0, '1});
  for (int p = 0; p < NPORTS; p++) begin
    values.push_back('{port_reg(p, PREG_PAGE_LIMIT), LIMIT_DEFAULT, '1});
    values.push_back('{port_reg(p, PREG_SHAPE_CTRL), 0, '1});
    values.push_back('{port_reg(p, PREG_SHAPE_RATE), 427, '1});
    values.push_back('{port_reg(p, PREG_SHAPE_BURST), 9216, '1});
    for (logic [15:0] a = PREG_TX_OK; a <= PREG_DISC_OVERFLOW; a += 4) values.push_back('{port_reg(p, a), 0, '1});
    for (logic [15:0] a = RREG_RX_OK; a <= RREG_RET_CUT; a += 4) values.push_back('{rx_reg(p, a), 0, '1});
  end

  foreach (values[i]) begin
    logic [31:0] data;
    u_host.reg_read(values[i].address, data);
    if (((data ^ values[i].value) & values[i].mask) != 0) begin
      wrong++;
      sb.error($sformatf("%s: register %04h reads %08h, power-on value %08h", what, values[i].address,
                         data, values[i].value & values[i].mask));
    end
  end
  $display("[%t] %s: %0d registers read, %0d not at their power-on value", $realtime, what, values.size(), wrong);
endtask

// Values that differ from power-on, so that a reset is seen to clear them.
task automatic set_board_registers(logic [31:0] scratch);
  bit refused;
  u_host.reg_write(REG_SCRATCH, scratch, refused);
  set_limit(3, 100, 0);
  u_host.reg_write(port_reg(5, PREG_SHAPE_RATE), 300, refused);
  u_host.reg_write(port_reg(5, PREG_SHAPE_BURST), 4096, refused);
  u_host.reg_write(port_reg(6, PREG_SHAPE_CTRL), 1, refused);
endtask

// RESTART AFTER POWER-ON
task automatic wait_status_word(int p);
  longint  word = u_host.status_last_word;
  realtime start = $realtime;
  while (!(u_host.status_last_port == p && u_host.status_last_word != word)) begin
    if ($realtime - start > 100.0e6) begin
      sb.error($sformatf("no STATUS word for port %0d in 100 us", p));
      return;
    end
    #20ns;
  end
endtask

// The host sees the forward receiver unlocked, then locked again, sends
// its request after the pause, and restarts each port on its next STATUS
// word with sent = accepted. Generation and epoch start again from their
// power-on values, so a port may show the generation held at the loss.
task automatic restart_after_power_on(int unlocks, realtime back, string what);
  realtime     start = $realtime;
  logic [31:0] data;
  while (board_unlocks <= unlocks) begin
    if ($realtime - start > 300.0e6) begin
      sb.error($sformatf("%s: the host never saw the forward receiver unlocked", what));
      return;
    end
    #100ns;
  end
  while (!u_host.fpga_locked) begin
    if ($realtime - back > 1.0e9) begin
      sb.error($sformatf("%s: forward link not locked 1 ms after the FPGA came back", what));
      return;
    end
    #100ns;
  end
  $display("[%t] %s: forward link locked %0.1f us after the FPGA came back", $realtime, what,
           (u_host.fpga_lock_time - back) / 1.0e6);
  u_host.reg_read(REG_SCRATCH, data);
  for (int p = 0; p < NPORTS; p++)
    if (u_host.blocked[p]) begin
      wait_status_word(p);
      if (u_host.blocked[p]) begin
        u_host.sent[p] = u_host.accepted[p];
        u_host.blocked[p] = 0;
      end
    end
  wait_link_up();
endtask

// POWER-ON IN MID-TRAFFIC
// Both directions run, and the FPGA is taken through power-on while a
// frame is on the TX pins of some port. Frames queued at the host and not
// yet started are held back until the registers have been read, and each
// PHY has at most one frame queued, so no counter steps between the
// power-on and the register check.
task automatic power_on_in_traffic(bit by_pll, string what);
  tb_frame held[NPORTS][$];
  bit      feeding = 1;
  int      port = -1;
  int      cut_before;
  int      unlocks;
  int      length;
  int      id;
  realtime start;
  realtime back;
  longint  counts_before[NPORTS][RXC_COUNT];

  set_board_registers(32'h5EED_0B0A);
  u_host.interleave = 1;
  fork
    while (feeding) begin
      for (int p = 0; p < NPORTS && feeding; p++) begin
        if (u_host.queued(p) < 3)
          void'(u_host.send(p, $urandom_range(3) == 0 ? $urandom_range(6000, 2000) : random_length()));
        if (phy_rx_queued(p) == 0) void'(rx_frame(p, $urandom_range(200, RX_WIRE_MIN)));
      end
      #200ns;
    end

    begin
      // A frame well into its data on some port's TX pins
      #15us;
      start = $realtime;
      while (port < 0) begin
        for (int p = 0; p < NPORTS && port < 0; p++) begin
          tb_frame f;
          int      seen = phy_tx_progress(p, id);
          f = id < 0 ? null : sb.find(p, id);
          if (f != null)
            if (seen >= 30 && f.length() - seen > 500) port = p;
        end
        if (port >= 0) break;
        if ($realtime - start > 200.0e6) begin
          sb.error($sformatf("%s: no frame on the TX pins in 200 us", what));
          port = 0;
        end
        #100ns;
      end

      // FPGA FROM POWER-ON
      feeding = 0;
      u_host.note_loss();
      for (int p = 0; p < NPORTS; p++) begin
        held[p] = u_host.queue[p];
        u_host.queue[p].delete();
        u_host.forget_port(p, 1);
      end
      rx_all_maybe(0);
      cut_before = sb.received_cut[port];
      unlocks = board_unlocks;
      $display("[%t] %s with frame id %0d on the TX pins of port %0d", $realtime, what, id, port);
      if (by_pll) begin
        ref_clk_stopped = 1;
        if (board_fault_cut) force rgmii_tx_ctl = '0;
        wait (u_dut.por);
        hnic_model_power_on();
        #4us;
        ref_clk_stopped = 0;
        back = $realtime;
        if (board_fault_cut) begin
          #1500ns;
          release rgmii_tx_ctl;
        end
        wait (!u_dut.por);
        $display("[%t] %s: power-on reset released", $realtime, what);
      end else begin
        hnic_model_power_on();
        board_kept_scratch = u_dut.u_regs.scratch;
        if (board_fault_kept) force u_dut.u_regs.scratch = board_kept_scratch;
        rst_n = 1'b0;
        #4us;
        rst_n = 1'b1;
        back = $realtime;
        wait (!u_dut.por);
        #100ns;
        if (board_fault_kept) release u_dut.u_regs.scratch;
      end
    end
  join

  // RESTART AND REGISTERS
  restart_after_power_on(unlocks, back, what);
  if (sb.received_cut[port] == cut_before)
    sb.error($sformatf("%s: the frame on the TX pins of port %0d did not end cut off", what, port));
  for (int p = 0; p < NPORTS; p++)
    if (phy_rx_queued(p) > 0) sb.error($sformatf("%s: PHY %0d still has frames to send", what, p));
  check_power_on_registers(what);
  set_limit(3, LIMIT_DEFAULT, 0);
  limits_changed = 0;

  // TRAFFIC AGAIN
  // The receive counters were read as 0 just now.
  rx_counts_clear();
  foreach (counts_before[p, k]) counts_before[p][k] = 0;
  for (int p = 0; p < NPORTS; p++) foreach (held[p][i]) u_host.queue[p].push_back(held[p][i]);
  fork
    random_traffic(full_length ? 400 : 24);
    for (int p = 0; p < NPORTS; p++)
      for (int i = 0; i < 3; i++) void'(rx_frame(p, rx_random_wire() % 1500 + RX_WIRE_MIN));
  join
  rx_drain();
  rx_settle();
  rx_check_counters(counts_before, what);
  $display("%s: %0d received frames lost as allowed, frames cut off at the PHYs %0d", what, rx_lost.sum(),
           sb.received_cut.sum());
endtask

// TESTS
// PLL A loses lock when the oscillator stops for 4 us. Its outputs stop
// with it, so the frame on the TX pins is cut off only when tx_clk is back.
task automatic test_pll_a_loss();
  power_on_in_traffic(1, "PLL A lock loss");
endtask

task automatic test_board_reset();
  power_on_in_traffic(0, "board reset");
endtask

// PLL B loses lock for 4 us with both directions busy, every PHY sending
// 64-byte frames back to back. Only the link transmitter is reset, so the
// registers and the forward frames are kept, and frames that start while
// a receive FIFO is closed are counted as overruns. The model's RST input
// stops CLKOP and drops LOCK as a lost reference would.
task automatic test_pll_b_loss();
  longint  counts_before[NPORTS][RXC_COUNT];
  int      cut_before[NPORTS];
  int      started_closed[NPORTS];
  int      epochs = u_host.epoch_changes;
  bit      feeding = 1;
  int      gap = 12;
  realtime lost_at;
  bit      refused;
  logic [31:0] data;

  u_host.reg_write(REG_SCRATCH, 32'h0B0B_1055, refused);
  set_limit(2, 100, 0);
  for (int p = 0; p < NPORTS; p++) read_counter(p, PREG_TX_CUT, cut_before[p]);
  rx_read_counters(counts_before);
  u_host.interleave = 1;

  fork
    while (feeding) begin
      for (int p = 0; p < NPORTS; p++) begin
        if (u_host.queued(p) < 3) void'(u_host.send(p, $urandom_range(1500, FRAME_MIN)));
        if (phy_rx_queued(p) < 2) void'(rx_frame(p, RX_WIRE_MIN, 0, 0, gap));
      end
      #200ns;
    end

    begin
      #15us;
      lost_at = $realtime;
      rx_all_maybe(1);
      for (int p = 0; p < NPORTS; p++) begin
        rx_fifo_falls[p].delete();
        rx_fifo_rises[p].delete();
      end
      rx_fifo_watch = 1;
      $display("[%t] PLL B loses lock", $realtime);
      force u_dut.u_clk.u_pll_b.RST = 1'b1;
      if (board_fault_cleared) force u_dut.u_regs.scratch = '0;
      #4us;
      force u_dut.u_clk.u_pll_b.RST = !u_dut.u_clk.pll_a_lock;
      release u_dut.u_clk.u_pll_b.RST;
      if (board_fault_cleared) release u_dut.u_regs.scratch;

      // Every receive FIFO must close and open again. The frames are
      // classified at once, before any frame after the opening returns.
      for (int i = 0; i < 2500; i++) begin
        bit open = u_dut.ltx_rst == 0;
        for (int p = 0; p < NPORTS; p++)
          if (rx_fifo_falls[p].size() == 0 || rx_fifo_rises[p].size() < rx_fifo_falls[p].size()) open = 0;
        if (open) break;
        #20ns;
      end
      rx_fifo_watch = 0;
      gap = 300;
      for (int p = 0; p < NPORTS; p++) begin
        realtime shut = 0;
        if (rx_fifo_falls[p].size() == 0 || rx_fifo_rises[p].size() != rx_fifo_falls[p].size()) begin
          sb.error($sformatf("port %0d: receive FIFO closed %0d times and opened %0d times at the PLL B loss", p,
                             rx_fifo_falls[p].size(), rx_fifo_rises[p].size()));
          continue;
        end
        foreach (rx_fifo_falls[p][k]) shut += rx_fifo_rises[p][k] - rx_fifo_falls[p][k];
        started_closed[p] = rx_classify_closure(p);
        $display("port %0d: receive FIFO closed %0d times from %0.2f us after the loss, %0.2f us in all, %0d frames started while closed",
                 p, rx_fifo_falls[p].size(), (rx_fifo_falls[p][0] - lost_at) / 1.0e6, shut / 1.0e6,
                 started_closed[p]);
      end
      #10us;
      feeding = 0;
    end
  join

  // Frames cut in the return buffer by the closure may be counted there.
  for (int p = 0; p < NPORTS; p++) begin
    logic [31:0] ret_cut;
    u_host.reg_read(rx_reg(p, RREG_RET_CUT), ret_cut);
    if (((ret_cut - counts_before[p][RXC_RET_CUT]) & 32'hFFFF_FFFF) <= 1)
      rx_counted[p][RXC_RET_CUT] = (ret_cut - counts_before[p][RXC_RET_CUT]) & 32'hFFFF_FFFF;
  end

  wait_link_up();
  drain();
  rx_drain();
  rx_settle();
  rx_check_counters(counts_before, "PLL B lock loss");

  // KEPT STATE
  reg_expect(REG_SCRATCH, 32'h0B0B_1055, "SCRATCH after the PLL B loss");
  reg_expect(port_reg(2, PREG_PAGE_LIMIT), 100, "PAGE_LIMIT of port 2 after the PLL B loss");
  u_host.reg_read(REG_STATUS, data);
  if ((data & 32'h0000_FF1F) != 32'h0000_000F) sb.error($sformatf("STATUS reads %08h after the PLL B loss", data));
  if (u_host.epoch_changes != epochs) sb.error("epoch stepped by the PLL B loss");
  for (int p = 0; p < NPORTS; p++) begin
    int count;
    read_counter(p, PREG_TX_CUT, count);
    if (count != cut_before[p]) sb.error($sformatf("port %0d: TX_CUT stepped by %0d at the PLL B loss", p, count - cut_before[p]));
  end
  set_limit(2, LIMIT_DEFAULT, 0);
  limits_changed = 0;
  $display("pll_b_loss: %0d frames started with a receive FIFO closed, %0d received frames lost as allowed, %0d register repeats",
           started_closed.sum(), rx_lost.sum(), u_host.ctrl_repeats);
endtask

// Runts of 5 bytes on every port with a preamble and a gap of one byte
// each, one every 8 byte times. Each carries one data byte and takes two
// return link words, so eight ports need twice what the link carries and
// the return buffer overruns. The writer drains each receive FIFO at
// nearly the rate runts arrive, so the MACs overrun only in a long burst.
// Every runt is counted exactly once, as a length error or an overrun, and
// comes back bad or not at all.
task automatic test_rx_fifo_overrun();
  int      runts = full_length ? 2000 : 150;
  longint  counts_before[NPORTS][RXC_COUNT];
  longint  counts_after[NPORTS][RXC_COUNT];
  int      clean_before[NPORTS];
  int      bad_before[NPORTS];
  int      lost_before[NPORTS];
  longint  overruns = 0;
  longint  return_overruns = 0;

  rx_read_counters(counts_before);
  for (int p = 0; p < NPORTS; p++) begin
    clean_before[p] = rx_clean[p];
    bad_before[p] = rx_bad[p];
    lost_before[p] = rx_lost[p];
  end
  for (int i = 0; i < runts; i++)
    for (int p = 0; p < NPORTS; p++) begin
      int id;
      phy_shape(p, 1, -1, -1, 0, 0);
      id = rx_frame(p, 5, 0, 0, 1);
      foreach (rx_expected[p][k])
        if (rx_expected[p][k].id == id) begin
          rx_counted[p][RXC_LEN]--;
          rx_expected[p][k].counter = -1;
          rx_expected[p][k].fate = RXF_MAYBE;
        end
    end
  random_traffic(16);
  rx_drain();
  rx_settle();

  rx_read_counters(counts_after);
  for (int p = 0; p < NPORTS; p++) begin
    longint steps[RXC_COUNT];
    int     returned = rx_bad[p] - bad_before[p];
    int     lost = rx_lost[p] - lost_before[p];
    foreach (steps[k]) steps[k] = (counts_after[p][k] - counts_before[p][k]) & 32'hFFFF_FFFF;
    overruns += steps[RXC_OVERRUN];
    return_overruns += steps[RXC_RET_OVERRUN];
    $display("port %0d: %0d runts, %0d returned bad, %0d not returned; RX_LEN_ERR %0d, RX_OVERRUN %0d, RET_OVERRUN %0d",
             p, runts, returned, lost, steps[RXC_LEN], steps[RXC_OVERRUN], steps[RXC_RET_OVERRUN]);
    if (rx_clean[p] != clean_before[p]) sb.error($sformatf("port %0d: a runt came back clean", p));
    if (returned + lost != runts)
      sb.error($sformatf("port %0d: %0d runts accounted, %0d sent", p, returned + lost, runts));
    if (steps[RXC_LEN] + steps[RXC_OVERRUN] != runts)
      sb.error($sformatf("port %0d: RX_LEN_ERR %0d and RX_OVERRUN %0d for %0d runts", p, steps[RXC_LEN],
                         steps[RXC_OVERRUN], runts));
    if (steps[RXC_OVERRUN] + steps[RXC_RET_OVERRUN] != lost)
      sb.error($sformatf("port %0d: %0d runts not returned, RX_OVERRUN %0d, RET_OVERRUN %0d", p, lost,
                         steps[RXC_OVERRUN], steps[RXC_RET_OVERRUN]));
    foreach (steps[k])
      if (k inside {RXC_OK, RXC_BYTES, RXC_FCS, RXC_ERR, RXC_RET_CUT} && steps[k] != 0)
        sb.error($sformatf("port %0d: receive counter %0d stepped by %0d with runts only", p, k, steps[k]));
  end
  if (overruns + return_overruns == 0) sb.error("no runt overran");
  report_high_water("runts");

  // Ordinary frames afterwards
  for (int p = 0; p < NPORTS; p++)
    for (int i = 0; i < 4; i++) void'(rx_frame(p, rx_random_wire() % 1500 + RX_WIRE_MIN));
  rx_drain();
  rx_settle();
  rx_check_counters(counts_after, "after the runts");
  $display("rx_fifo_overrun: %0d runts a port, %0d receive and %0d return overruns in all", runts, overruns,
           return_overruns);
endtask

// Preambles of 1 to 12 bytes are taken, as is one with RX_ER before the
// SFD. An SFD without a preamble or a preamble with a wrong byte is not a
// frame. False carrier just before a preamble and carrier extension just
// after an FCS are ignored, and ports 4 to 7 carry in-band status (link
// up, 1000 Mb/s, full duplex) between frames.
task automatic test_rx_preamble();
  longint counts_before[NPORTS][RXC_COUNT];
  int     rounds = full_length ? 20 : 1;
  int     ignored = 0;

  rx_read_counters(counts_before);
  for (int p = 4; p < NPORTS; p++) phy_idle_value(p, 8'hDD);
  fork
    random_traffic(full_length ? 400 : 16);
    for (int round = 0; round < rounds; round++)
      for (int p = 0; p < NPORTS; p++) begin
        int kinds[$];
        for (int i = 0; i < 14; i++) kinds.push_back(i);
        kinds.shuffle();
        foreach (kinds[i]) begin
          int length = $urandom_range(300, RX_WIRE_MIN);
          int id;
          case (kinds[i])
            0, 1, 2, 3, 4, 5: begin
              phy_shape(p, kinds[i] + 1, -1, -1, 0, 0);
              void'(rx_frame(p, length));
            end
            6: begin
              phy_shape(p, 7, -1, 3, 0, 0);
              void'(rx_frame(p, length));
            end
            7: begin
              phy_shape(p, 12, -1, -1, 0, 0);
              void'(rx_frame(p, length));
            end
            8: begin
              phy_shape(p, 0, -1, -1, 0, 0);
              id = rx_frame(p, length);
              rx_expect_ignored(p, id);
              ignored++;
            end
            9: begin
              phy_shape(p, 7, 4, -1, 0, 0);
              id = rx_frame(p, length);
              rx_expect_ignored(p, id);
              ignored++;
            end
            10: begin
              phy_shape(p, 7, -1, -1, 3, 0);
              void'(rx_frame(p, length));
            end
            11: begin
              phy_shape(p, 1, -1, -1, 1, 0);
              void'(rx_frame(p, length));
            end
            12: begin
              phy_shape(p, 7, -1, -1, 0, 2);
              void'(rx_frame(p, length));
            end
            default: begin
              phy_shape(p, 2, -1, -1, 0, 0);
              void'(rx_frame(p, length, 1));
            end
          endcase
        end
      end
  join
  rx_drain(300.0e6);
  rx_settle();
  rx_check_counters(counts_before, "preambles and false carrier");
  for (int p = 4; p < NPORTS; p++) phy_idle_value(p, 8'h00);
  $display("rx_preamble: %0d frames clean, %0d bad, %0d without a valid preamble not taken", rx_clean.sum(),
           rx_bad.sum(), ignored);
endtask

`endif
