// Tests of broken link rules, register errors and rare states, written for line coverage.
`ifdef HNIC_DUT

// BROKEN FRAME RULES
// A first segment on an open frame and segments of a port with no open
// frame, both counted as length errors by the receiver.
localparam int RULES_PORT = 2;

task automatic test_frame_rules();
  string       title = "frame_rules";
  int          discards[4];
  int          unlocks = fpga_unlocks;
  logic [31:0] length_errors;
  logic [31:0] after;
  tb_frame     f;

  // Planted fault, the receiver's length error pulse held low
  if ($test$plusargs("fault=len_event")) force u_dut.u_lrx.u_core.u_frame.ev_len = 1'b0;

  read_discards(RULES_PORT, discards);
  u_host.reg_read(REG_LINK_LEN_ERR, length_errors);

  // first segment on an open frame
  f = new_frame(RULES_PORT, 700);
  f.fate = FATE_DROP;
  inject_segment(f, SEG_MAX, 1, 0);
  f = new_frame(RULES_PORT, 300);
  inject_frame(f);
  wait_port_idle(RULES_PORT);

  // middle and last segment with no open frame
  f = new_frame(RULES_PORT, 700);
  f.fate = FATE_DROP;
  injected_open[RULES_PORT] = 0;
  inject_segment(f, SEG_MAX, 0, 0);
  inject_segment(f, 100, 0, 1);
  f = new_frame(RULES_PORT, 500);
  inject_frame(f);
  wait_port_idle(RULES_PORT);
  #20us;

  u_host.reg_read(REG_LINK_LEN_ERR, after);
  if (after - length_errors != 3)
    sb.error($sformatf("%s: LINK_LEN_ERR stepped by %0d, 3 expected", title, after - length_errors));
  if (fpga_unlocks != unlocks) sb.error($sformatf("%s: the link lost its lock", title));
  check_discards(RULES_PORT, discards, 0, 1, 0, 0, title);
endtask

// REGISTER ERRORS
task automatic reg_refused(bit write, logic [15:0] address, logic [31:0] data, logic [31:0] expected);
  logic [31:0] result;
  bit          refused;
  u_host.reg_access(write, address, data, result, refused);
  if (!refused)
    sb.error($sformatf("%s of %04h answered without the error bit", write ? "write" : "read", address));
  if (result !== expected)
    sb.error($sformatf("%s of %04h returned %08h, expected %08h", write ? "write" : "read", address,
                       result, expected));
endtask

// Limit write of port 1 that meets a core reset. The soft-reset pulse is
// driven for one cycle while reg_bus holds the write in the given state,
// because a SOFT_RESET request cannot be outstanding beside it.
localparam int REGS_DECODE = 1;
localparam int REGS_LIMIT  = 4;

bit          reset_armed;
bit          reset_pulsed;
int          reset_state;
logic [15:0] limit_address;

initial forever begin
  wait (reset_armed);
  @(negedge u_dut.core_clk);
  if (int'(u_dut.u_regs.state) == reset_state && u_dut.u_regs.cmd_address == limit_address) begin
    reset_armed = 0;
    force u_dut.soft_core = 1'b1;
    @(negedge u_dut.core_clk);
    release u_dut.soft_core;
    reset_pulsed = 1;
  end
end

task automatic limit_meets_reset(int at_state, string title);
  logic [31:0] result;
  logic [31:0] limit;
  bit          refused;
  int          unlocks = fpga_unlocks;

  reset_pulsed = 0;
  reset_state = at_state;
  limit_address = port_reg(1, PREG_PAGE_LIMIT);
  reset_armed = 1;
  u_host.reg_access(1, port_reg(1, PREG_PAGE_LIMIT), 100, result, refused);
  wait_unlock(unlocks);
  wait_link_up();

  reset_armed = 0;
  if (!reset_pulsed) begin
    sb.error($sformatf("%s: the write never reached its state", title));
    return;
  end
  if (!refused) sb.error($sformatf("%s: the limit write was not refused", title));
  u_host.reg_read(port_reg(1, PREG_PAGE_LIMIT), limit);
  // The queue manager has not seen a write refused in decode. One refused
  // while it is answered may already be in force.
  if (at_state == REGS_DECODE && (result != LIMIT_DEFAULT || limit != LIMIT_DEFAULT))
    sb.error($sformatf("%s: returned %0d, limit now %0d, %0d expected", title, result, limit, LIMIT_DEFAULT));
  if (at_state == REGS_LIMIT && !(result inside {100, LIMIT_DEFAULT} && limit inside {100, LIMIT_DEFAULT}))
    sb.error($sformatf("%s: returned %0d, limit now %0d", title, result, limit));
  if (limit != LIMIT_DEFAULT) begin
    u_host.reg_write(port_reg(1, PREG_PAGE_LIMIT), LIMIT_DEFAULT, refused);
    if (refused) sb.error($sformatf("%s: the default limit was refused", title));
  end
  $display("%s: returned %0d, limit %0d", title, result, limit);
endtask

task automatic test_reg_errors();
  logic [31:0] value;

  // unaligned and unmapped addresses
  reg_refused(0, 16'h0006, 0, 0);
  reg_refused(0, port_reg(3, 16'h0002), 0, 0);
  reg_refused(0, port_reg(3, 16'h0038), 0, 0);
  reg_refused(0, rx_reg(5, 16'h0024), 0, 0);
  reg_refused(0, 16'h0050, 0, 0);
  reg_refused(0, 16'h0300, 0, 0);
  reg_refused(1, 16'h0800, 32'h5A5A_5A5A, 0);

  // read-only registers keep their value
  reg_expect(REG_VERSION, 32'h0001_0002, "VERSION");
  reg_refused(1, REG_VERSION, 0, 32'h0001_0002);
  reg_refused(1, REG_ID, 0, 32'h484E_4943);
  reg_expect(REG_BUILD_ID, 32'hFFFF_FFFF, "BUILD_ID");
  reg_refused(1, REG_BUILD_ID, 0, 32'hFFFF_FFFF);
  u_host.reg_read(REG_EPOCH, value);
  if (value != 32'(u_host.epoch[0] & 15))
    sb.error($sformatf("EPOCH reads %0d, the STATUS words carry %0d", value, u_host.epoch[0] & 15));
  reg_refused(1, REG_EPOCH, 7, value);
  u_host.reg_read(port_reg(4, PREG_TX_BYTES), value);
  reg_refused(1, port_reg(4, PREG_TX_BYTES), 1, value);
  u_host.reg_read(rx_reg(6, RREG_RX_BYTES), value);
  reg_refused(1, rx_reg(6, RREG_RX_BYTES), 1, value);
  u_host.reg_read(port_reg(1, PREG_TX_OK), value);
  reg_refused(1, port_reg(1, PREG_TX_OK), 0, value);

  limit_meets_reset(REGS_DECODE, "limit write in a core reset");
  limit_meets_reset(REGS_LIMIT, "limit write unanswered at a core reset");
  random_traffic(24);
endtask

// STUCK LANE DURING TRAINING
// One data lane held at 0 behind its delay cell, from the first cycle of a training state until
// the sequencer starts a new sweep. Each case must end in the state that
// gives up, and the link must lock once the lane is free.
localparam int TRAIN_SWEEP_LOAD   = 0;
localparam int TRAIN_CENTRE_FIND  = 6;
localparam int TRAIN_ALIGN        = 9;
localparam int TRAIN_DESKEW       = 10;
localparam int STUCK_LANE         = 7;

task automatic stuck_lane(int start, int expected, string title);
  int      previous = -1;
  realtime begun;

  if (start >= 0)
    while (int'(u_dut.u_lrx.u_core.u_train.state) != start) @(negedge u_dut.lrx_sclk);
  force u_dut.u_lrx.delayed[STUCK_LANE] = 1'b0;
  begun = $realtime;
  forever begin
    @(negedge u_dut.lrx_sclk);
    if (int'(u_dut.u_lrx.u_core.u_train.state) == TRAIN_SWEEP_LOAD && previous >= 0) break;
    if (int'(u_dut.u_lrx.u_core.u_train.state) != TRAIN_SWEEP_LOAD)
      previous = int'(u_dut.u_lrx.u_core.u_train.state);
    if ($realtime - begun > 200.0e6) begin
      sb.error($sformatf("%s: no new sweep within 200 us, state %0d, lanes seen %05h", title,
                         int'(u_dut.u_lrx.u_core.u_train.state), u_dut.u_lrx.u_core.u_train.seen));
      break;
    end
  end
  release u_dut.u_lrx.delayed[STUCK_LANE];
  if (previous != expected)
    sb.error($sformatf("%s: new sweep from state %0d, %0d expected", title, previous, expected));
  $display("[%t] %s: new sweep after %0.1f us", $realtime, title, ($realtime - begun) / 1.0e6);
endtask

// The lane is stuck from the end of the cut, so the whole sweep sees it.
task automatic test_stuck_lane();
  int      unlocks = fpga_unlocks;
  realtime freed;

  cut_forward(1us);
  stuck_lane(-1, TRAIN_CENTRE_FIND, "lane stuck in the sweep");
  stuck_lane(TRAIN_ALIGN, TRAIN_ALIGN, "lane stuck in the alignment");
  stuck_lane(TRAIN_DESKEW, TRAIN_DESKEW, "lane stuck in the deskew");
  freed = $realtime;

  wait_unlock(unlocks);
  wait_link_up();
  $display("stuck_lane: locked %0.1f us after the lane was freed", (u_host.fpga_lock_time - freed) / 1.0e6);
  if (u_host.fpga_lock_time - freed > 1.0e9) sb.error("stuck_lane: relock took over 1 ms");
  random_traffic(24);
endtask

// FREES THAT MEET
// Jumbo frames with a bad CRC in their last segment are discarded page by
// page while the reader frees the pages of other frames, so that both
// frees reach the queue manager in one cycle, on two ports and on one.
int free_meetings;
int free_meetings_one_port;

always @(negedge u_dut.core_clk)
  if (u_dut.u_core.u_qm.free_valid && u_dut.u_core.u_qm.free_ready && u_dut.u_core.u_qm.reader_free) begin
    free_meetings++;
    if (u_dut.u_core.u_qm.free_port == u_dut.u_core.u_qm.rd_free_port) free_meetings_one_port++;
  end

task automatic test_free_collision();
  int counted_before[NPORTS];
  int counted;
  int bad[NPORTS];

  for (int p = 0; p < NPORTS; p++) read_counter(p, PREG_DISC_CRC, counted_before[p]);
  u_host.interleave = 1;
  for (int i = 0; i < 64; i++) begin
    int      p = $urandom_range(NPORTS - 1);
    tb_frame f;
    wait_queue_below(p, 3);
    f = u_host.send(p, $urandom_range(FRAME_MAX, 4000));
    if (i % 2 == 1) begin
      u_host.plan_segments(f);
      f.bad_crc_segment = f.segments.size() - 1;
      f.fate = FATE_DROP;
      bad[p]++;
    end
  end
  drain();

  for (int p = 0; p < NPORTS; p++) begin
    read_counter(p, PREG_DISC_CRC, counted);
    if (counted - counted_before[p] != bad[p])
      sb.error($sformatf("port %0d: CRC discards counted %0d, sent %0d", p, counted - counted_before[p], bad[p]));
  end
  $display("free_collision: %0d cycles with both frees, %0d of them on one port", free_meetings,
           free_meetings_one_port);
  if (free_meetings == 0) sb.error("free_collision: the two frees never met");
endtask

`endif
