// Losses of the forward link, and a double loss, under full traffic both ways.
`ifdef HNIC_DUT

// LOSS LIMITS
localparam int      FALLBACK_CYCLES = 30000;      // T_fb, lrx_clk cycles
localparam realtime FALLBACK_TIME   = 250.0e6;    // T_fb at 120 MHz
localparam realtime RELOCK_BOUND    = 1.0e9;
localparam realtime TRAIN_MARGIN    = 20.0e6;     // after the forward relock

// The release 1.1 rule, which trains the return link whenever the forward
// receiver is unlocked, is planted by forcing the training request.
bit train_rule_fault;

initial begin
  train_rule_fault = $test$plusargs("fault=train_rule");
  if (train_rule_fault)
    force u_dut.u_ltx.u_core.train_request = !u_dut.u_ltx.u_core.fwd_locked || !u_dut.u_ltx.u_core.host_locked;
end

// The forward receiver loses its lock after from, if it has not already,
// and locks again.
task automatic forward_relock(realtime from, string what, output realtime locked_at);
  bit fell = !u_dut.fwd_locked;
  locked_at = -1;
  while ($realtime - from < RELOCK_BOUND) begin
    if (!u_dut.fwd_locked) fell = 1;
    else if (fell) begin
      locked_at = $realtime;
      return;
    end
    #100ns;
  end
  if (fell) sb.error($sformatf("%s: the forward link did not lock again within 1 ms", what));
  else sb.error($sformatf("%s: the forward link did not lose its lock", what));
endtask

// A loss that does not end within the bound ends the test, because
// nothing after it could pass.
task automatic stop_unless(bit ok);
  if (ok) return;
  report_and_finish();
  forever #1us;
endtask

// The host's return receiver loses its lock after a cut and locks again.
task automatic return_relock(int downs, realtime from, string what, output realtime locked_at);
  locked_at = -1;
  while ($realtime - from < RELOCK_BOUND) begin
    if (u_host.rx_down_time.size() > downs && !u_host.rx_down) begin
      locked_at = u_host.rx_up_time[$];
      return;
    end
    #100ns;
  end
  sb.error($sformatf("%s: the return link did not lock again within 1 ms", what));
endtask

function automatic string duplex_name(duplex_e load);
  return load == DUPLEX_JUMBO ? "jumbo" : load == DUPLEX_MIXED ? "mixed" : "64";
endfunction

// SINGLE LOSSES OF THE FORWARD LINK
// Each loss is measured from its start, and a clock stop from the restart
// of the clock. The host trains the forward link when it reads the lock
// bit clear in a STATUS or IDLE word. The FPGA keeps the return link
// running through the whole retrain and for TRAIN_MARGIN after it.
task automatic forward_loss(string kind, realtime stop_for, string what);
  string   title = kind;
  string   from_what = "the loss";
  realtime lost_at;
  realtime measured_from;
  realtime locked_at;
  realtime restarted;
  longint  overrun_before[NPORTS];
  longint  overrun_after[NPORTS];
  int      downs = u_host.rx_down_time.size();
  bit      refused;

  rx_read_overrun(overrun_before);
  case (kind)
    // An IDLE word whose check byte is inverted, between two segments
    "header": begin
      logic [63:0] idle = {WT_IDLE, 1'b1, 59'd0};
      inject_word({~hcheck(idle), idle});
      wait_injected();
      lost_at = $realtime;
      measured_from = lost_at;
    end
    "stop": begin
      title = $sformatf("%0.0f us clock stop", stop_for / 1.0e6);
      from_what = "the restart";
      while (u_host.payload.size() <= 3) #1ns;
      lost_at = $realtime;
      u_host.link_stop();
      #(stop_for);
      u_host.link_start();
      measured_from = $realtime;
    end
    default: begin
      for (int p = 0; p < NPORTS; p++) sb.mark_outstanding(p, FATE_MAYBE);
      u_host.maybe_until = $realtime + 20.0e6;
      fork
        u_host.reg_write(REG_SOFT_RESET, 32'h1 << RST_BIT_CORE, refused);
      join_none
      @(posedge u_dut.soft_core);
      lost_at = $realtime;
      measured_from = lost_at;
    end
  endcase

  forward_relock(measured_from, {what, ": ", title}, locked_at);
  stop_unless(locked_at >= 0);
  wait_link_up();
  while ($realtime < locked_at + TRAIN_MARGIN) #1us;

  rx_read_overrun(overrun_after);
  for (int p = 0; p < NPORTS; p++)
    if (overrun_after[p] != overrun_before[p])
      sb.error($sformatf("%s: %s: port %0d: RET_OVERRUN stepped by %0d", what, title, p,
                         overrun_after[p] - overrun_before[p]));
  if (u_host.tap_trained_between(lost_at, locked_at + TRAIN_MARGIN))
    sb.error($sformatf("%s: %s: the return link trained between the loss and %0.0f us after the relock", what,
                       title, TRAIN_MARGIN / 1.0e6));
  if (u_host.rx_down_time.size() != downs)
    sb.error($sformatf("%s: %s: the host's return receiver lost its lock", what, title));
  reg_expect(REG_SCRATCH, 32'h5EED_0B0E, {what, ": scratch after the ", title});
  reg_expect(port_reg(3, PREG_PAGE_LIMIT), 100, {what, ": page limit after the ", title});
  foreach (u_host.restart_time[p]) if (u_host.restart_time[p] > restarted) restarted = u_host.restart_time[p];
  $display("[%t] %s: %s: forward link locked again %0.1f us after %s, every port restarted after %0.1f us",
           $realtime, what, title, (locked_at - measured_from) / 1.0e6, from_what,
           (restarted - measured_from) / 1.0e6);
  stop_unless(!train_rule_fault || sb.errors == 0);
endtask

// Every kind of single forward loss in turn: a header that fails its
// check, clock stops of 2 us, 10 us and 300 us, and a core reset. None of
// them may train the return link, so no received frame is lost and
// RET_OVERRUN stays at 0. The 2 us stop is below the 3.41 us clock alarm
// and is found by the zero words after it. The 300 us stop is longer than
// T_fb, which counts only while the forward clock runs. Frames that the
// host had sent before a loss and that were buffered must still leave
// their ports intact, except at the core reset, which discards every
// buffered frame. There each MAC cuts the frame in flight and counts it in
// TX_CUT, and the frames queued behind it are lost without a count. The
// full run has 200 us of traffic between the losses instead of 20 us.
task automatic test_fwd_loss(duplex_e load);
  string   what = {"fwd_loss_", duplex_name(load)};
  realtime settle = full_length ? 200.0e6 : 20.0e6;
  longint  counts_before[NPORTS][RXC_COUNT];
  int      cut_count[NPORTS];
  int      cut_seen[NPORTS];
  realtime start;
  bit      refused;

  u_host.reg_write(REG_SCRATCH, 32'h5EED_0B0E, refused);
  set_limit(3, 100, 0);
  for (int p = 0; p < NPORTS; p++) begin
    read_counter(p, PREG_TX_CUT, cut_count[p]);
    cut_seen[p] = sb.received_cut[p];
  end
  rx_account_start(counts_before);
  duplex_fill(load, 0);
  duplex_feeding = 1;
  start = $realtime;

  fork
    duplex_feed(load, 0);
    begin
      #(settle);
      forward_loss("header", 0, what);
      #(settle);
      forward_loss("stop", 2.0e6, what);
      #(settle);
      forward_loss("stop", 10.0e6, what);
      #(settle);
      forward_loss("stop", 300.0e6, what);
      #(settle);
      forward_loss("core reset", 0, what);
      #(settle);
      duplex_feeding = 0;
    end
  join
  drain();
  rx_drain();
  rx_settle();

  for (int p = 0; p < NPORTS; p++) begin
    int count;
    read_counter(p, PREG_TX_CUT, count);
    if (count - cut_count[p] != sb.received_cut[p] - cut_seen[p])
      sb.error($sformatf("%s: port %0d: TX_CUT stepped by %0d, %0d frames seen cut off", what, p,
                         count - cut_count[p], sb.received_cut[p] - cut_seen[p]));
  end
  if (u_host.tap_trained_between(start, $realtime)) sb.error($sformatf("%s: the return link trained", what));
  rx_account(counts_before, what, 0);
  set_limit(3, LIMIT_DEFAULT, 0);
  limits_changed = 0;
endtask

// DOUBLE LOSS
// A core reset and a 5 us cut of the return lanes at once. Neither side
// hears the other until the fallback timer of the FPGA expires, T_fb
// after the reset. The FPGA then trains the return link, the host relocks,
// reads the lock bit clear, pauses and trains the forward link. Both links
// must be back within 1 ms. A return-only loss follows, in which the host
// reports its receiver unlocked and the FPGA trains the return link while
// the forward link stays locked. Received frames are lost in both, and
// each is accounted for. The full run adds 200 us of traffic before and
// after each loss.
task automatic test_double_loss(duplex_e load);
  string   what = {"double_loss_", duplex_name(load)};
  realtime settle = full_length ? 200.0e6 : 20.0e6;
  longint  counts_before[NPORTS][RXC_COUNT];
  realtime start;
  realtime forward_at;
  realtime return_at;
  int      downs;
  int      retrains;
  int      unlocks;
  bit      refused;

  u_host.reg_write(REG_SCRATCH, 32'h5EED_0B0E, refused);
  rx_account_start(counts_before);
  duplex_fill(load, 0);
  duplex_feeding = 1;

  fork
    duplex_feed(load, 0);
    begin
      #(settle);

      // CORE RESET AND RETURN CUT
      downs = u_host.rx_down_time.size();
      for (int p = 0; p < NPORTS; p++) sb.mark_outstanding(p, FATE_MAYBE);
      u_host.maybe_until = $realtime + 20.0e6;
      fork
        u_host.reg_write(REG_SOFT_RESET, 32'h1 << RST_BIT_CORE, refused);
      join_none
      @(posedge u_dut.soft_core);
      start = $realtime;
      fork
        cut_return(5us);
        forward_relock(start, what, forward_at);
        return_relock(downs, start, what, return_at);
      join
      stop_unless(forward_at >= 0 && return_at >= 0);
      $display("[%t] %s: return link locked again %0.1f us and forward link %0.1f us after the core reset and return cut",
               $realtime, what, (return_at - start) / 1.0e6, (forward_at - start) / 1.0e6);
      if (u_host.tap_trained_between(start, start + FALLBACK_TIME - 1.0e6))
        sb.error($sformatf("%s: the return link trained before T_fb", what));
      if (return_at - start < FALLBACK_TIME)
        sb.error($sformatf("%s: the return link locked again %0.1f us after the loss, before T_fb", what,
                           (return_at - start) / 1.0e6));
      if (forward_at < return_at)
        sb.error($sformatf("%s: the forward link locked again before the return link", what));
      wait_link_up();
      reg_expect(REG_SCRATCH, 32'h5EED_0B0E, {what, ": scratch after the double loss"});
      #(settle);

      // RETURN-ONLY LOSS
      downs = u_host.rx_down_time.size();
      retrains = u_host.retrains;
      unlocks = fpga_unlocks;
      start = $realtime;
      cut_return(5us);
      return_relock(downs, start, what, return_at);
      stop_unless(return_at >= 0);
      $display("[%t] %s: return link locked again %0.1f us after a return-only cut of 5 us", $realtime, what,
               (return_at - start) / 1.0e6);
      if (!u_host.tap_trained_between(start, return_at))
        sb.error($sformatf("%s: the FPGA did not train the return link in a return-only loss", what));
      if (u_host.retrains != retrains || fpga_unlocks != unlocks)
        sb.error($sformatf("%s: the forward link retrained in a return-only loss", what));
      #(settle);
      duplex_feeding = 0;
    end
  join
  drain();
  rx_drain();
  rx_settle();
  rx_account(counts_before, what, 1);
endtask
`endif
