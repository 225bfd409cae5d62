// Tests of the control side and the replay of directed cases.

// INJECTED SEGMENTS
// Directed traffic does not go through the host's own choice of port. The
// header and payload words of a segment go to the host's queue of units,
// so segments leave in the order given, with at most an IDLE word between
// them. A frame is charged to the host's credit when its first segment is
// queued, as the host itself does.
int      injected_open[NPORTS];           // bytes of the open frame already queued
int      fpga_unlocks;                    // falls of the forward lock the host has seen
realtime unlock_time;                     // the last of them
bit      case_length_fault;               // planted fault, last segments one byte short

initial case_length_fault = $test$plusargs("fault=case_length");

always @(negedge u_host.fpga_locked) begin
  fpga_unlocks++;
  unlock_time = $realtime;
end

function automatic tb_frame new_frame(int p, int length);
  tb_frame f = new(u_host.next_id++, p, length);
  f.idle_port = 0;
  return f;
endfunction

function automatic void inject_segment(tb_frame f, int size, bit first, bit last, bit bad_crc = 0);
  int          p = f.port;
  int          offset = first ? 0 : injected_open[p];
  logic [31:0] crc = crc32_bytes(f.data, offset, size);
  logic [71:0] words[$];
  int          tags[$];
  // The short frame is discarded as a length error, which the expect lines
  // of the case report.
  if (last && case_length_fault && size > 1) begin
    size--;
    crc = crc32_bytes(f.data, offset, size);
    f.fate = FATE_DROP;
  end
  if (bad_crc) crc = ~crc;
  if (first) begin
    f.started = 1;
    u_host.sent[p] += 24'(f.declared);
    u_host.by_id[f.id] = f;
    sb.expect_frame(f);
  end
  words.push_back(u_host.header({WT_SEG, 3'(p), first, last, 8'(size - 1),
                                 first ? 14'(f.declared) : 14'd0, 1'b0, crc}));
  tags.push_back(0);
  for (int w = 0; w < (size + 8) / 9; w++) begin
    logic [71:0] word = '0;
    for (int b = 0; b < 9 && 9 * w + b < size; b++) word[8 * b +: 8] = f.data[offset + 9 * w + b];
    words.push_back(word);
    tags.push_back(last && 9 * w + 9 >= size ? f.id : 0);
  end
  u_host.queue_unit(words, tags);
  injected_open[p] = offset + size;
endfunction

function automatic void inject_word(logic [71:0] word);
  logic [71:0] words[$];
  int          tags[$];
  words.push_back(word);
  tags.push_back(0);
  u_host.queue_unit(words, tags);
endfunction

// A whole frame in segments of 256 bytes and a shorter last one.
function automatic void inject_frame(tb_frame f, int bad_segment = -1);
  int left = f.length();
  int k = 0;
  while (left > 0) begin
    int size = left > SEG_MAX ? SEG_MAX : left;
    inject_segment(f, size, k == 0, left == size, k == bad_segment);
    left -= size;
    k++;
  end
endfunction

task automatic wait_injected();
  while (u_host.words_waiting() > 0) #50ns;
endtask

task automatic wait_room(int p, int length, realtime limit = 200.0e6);
  realtime start = $realtime;
  while (u_host.room(p) < length || u_host.blocked[p]) begin
    if ($realtime - start > limit) begin
      sb.error($sformatf("port %0d: no credit for %0d bytes after %0.0f us", p, length, limit / 1.0e6));
      break;
    end
    #100ns;
  end
endtask

// Core reset through SOFT_RESET. The return link keeps running, so the
// response may come back before the forward link has relocked.
task automatic core_reset_request();
  bit refused;
  u_host.reg_write(REG_SOFT_RESET, 1 << RST_BIT_CORE, refused);
endtask

// Core reset between cases, which returns the pages to their reset
// allocation and the credit window to its limit. The host pauses and
// restarts every port by its own rule.
task automatic reset_core_between();
  int unlocks = fpga_unlocks;
  for (int p = 0; p < NPORTS; p++) sb.mark_outstanding(p, FATE_MAYBE);
  core_reset_request();
  wait_unlock(unlocks);
  wait_link_up();
endtask

// HOST PROTOCOL AT THE FPGA
// The framer takes one word per lrx_clk cycle while the receiver is
// locked. Sampled at the falling edge, its inputs show the word it takes
// at the next rising edge, and peer_seen and peer_locked the result of the
// word before. peer_locked keeps its value through a loss of lock.
// A gap is judged at the IDLE word that ends it, because a stop of the
// host's clock leaves up to 30 zero words and a lost lock in the count.
// Only a gap longer than that can be judged before it ends.
localparam int IDLE_PERIOD = 128;

int idle_words;
int idle_gap;
int idle_gap_longest;
bit idle_seen;                            // an IDLE word since the lock
bit peer_seen_expected;
bit peer_expected;
int peer_compares;
int unlocked_cycles;                      // since the lock was lost or lrx_rst
bit fallback_was;
int fallback_rises;

always @(negedge u_dut.u_lrx.u_core.u_frame.clk) begin
  bit          valid;
  bit          halted;
  bit          idle;
  logic [71:0] word;
  valid  = u_dut.u_lrx.u_core.u_frame.in_valid;
  halted = u_dut.u_lrx.u_core.u_frame.halted;
  word   = u_dut.u_lrx.u_core.u_frame.in_word;
  idle   = valid && !halted && !u_dut.u_lrx.u_core.u_frame.in_payload &&
           !u_dut.u_lrx.u_core.u_frame.in_train && !u_dut.u_lrx.u_core.u_frame.in_marker &&
           u_dut.u_lrx.u_core.u_frame.in_hcheck_ok && word[63:60] == WT_IDLE;

  if (u_dut.u_lrx.u_core.u_frame.rst) begin
    peer_seen_expected = 0;
    peer_expected = 0;
    idle_seen = 0;
    idle_gap = 0;
    unlocked_cycles = 0;
  end else begin
    if (u_dut.u_lrx.u_core.u_frame.peer_seen !== peer_seen_expected)
      sb.error($sformatf("peer_seen is %b, %b expected from the IDLE words taken since the lock",
                         u_dut.u_lrx.u_core.u_frame.peer_seen, peer_seen_expected));
    if (u_dut.u_lrx.u_core.u_frame.peer_locked !== peer_expected)
      sb.error($sformatf("peer_locked is %b, the last IDLE word while locked had bit 59 = %b",
                         u_dut.u_lrx.u_core.u_frame.peer_locked, peer_expected));
    peer_compares++;
    if (!valid) begin
      peer_seen_expected = 0;
    end else if (idle) begin
      peer_seen_expected = 1;
      peer_expected = word[59];
    end

    // The fallback flag rises after FALLBACK_CYCLES unlocked cycles and
    // falls with the lock. A cycle either way is allowed.
    if (u_dut.u_lrx.u_core.u_frame.fallback && unlocked_cycles < FALLBACK_CYCLES - 1)
      sb.error($sformatf("fallback set after %0d unlocked cycles", unlocked_cycles));
    if (!u_dut.u_lrx.u_core.u_frame.fallback && unlocked_cycles > FALLBACK_CYCLES + 1)
      sb.error($sformatf("fallback clear after %0d unlocked cycles", unlocked_cycles));
    if (u_dut.u_lrx.u_core.u_frame.fallback && !fallback_was) fallback_rises++;
    fallback_was = u_dut.u_lrx.u_core.u_frame.fallback;
    unlocked_cycles = valid ? 0 : unlocked_cycles + 1;

    if (!valid) begin
      idle_seen = 0;
      idle_gap = 0;
    end else if (!halted) begin
      if (idle) begin
        if (idle_seen && idle_gap >= IDLE_PERIOD) idle_miss();
        if (idle_seen && idle_gap > idle_gap_longest) idle_gap_longest = idle_gap;
        idle_words++;
        idle_seen = 1;
        idle_gap = 0;
      end else begin
        idle_gap++;
        if (idle_seen && idle_gap == IDLE_PERIOD + STOP_ZEROS) idle_miss();
      end
    end
  end
end

function automatic void idle_miss();
  sb.error($sformatf("forward link: %0d words without an IDLE word, at most %0d allowed", idle_gap,
                     IDLE_PERIOD - 1));
  if (u_host.idle_left_out) report_and_finish();
endfunction

// Every restart of a port must follow the response to a request that was
// first sent after the last pause.
realtime restart_seen[NPORTS];
int      restarts_checked;

initial forever begin
  #20ns;
  for (int p = 0; p < NPORTS; p++)
    if (u_host.restart_time[p] != restart_seen[p]) begin
      realtime paused;
      bit      answered;
      paused = unlock_time > u_host.pause_time ? unlock_time : u_host.pause_time;
      answered = 0;
      restart_seen[p] = u_host.restart_time[p];
      for (int t = 0; t < 256; t++)
        if (u_host.tag_sent[t] > paused && u_host.tag_answered[t] > 0 &&
            u_host.tag_answered[t] <= restart_seen[p])
          answered = 1;
      restarts_checked++;
      if (!answered) begin
        sb.error($sformatf("port %0d restarted at %t with no request sent after the pause at %t answered",
                           p, restart_seen[p], paused));
        if (u_host.restart_early) report_and_finish();
      end
    end
end

task automatic link_final_checks();
  if (idle_words == 0) sb.error("no IDLE word reached the framer");
  if (restarts_checked < NPORTS) sb.error($sformatf("%0d port restarts checked", restarts_checked));
  $display("forward link: %0d IDLE words taken while locked, longest gap %0d words, peer_locked compared %0d times, fallback set %0d times",
           idle_words, idle_gap_longest, peer_compares, fallback_rises);
  $display("host: %0d port restarts checked, %0d restart requests of its own", restarts_checked,
           u_host.restart_reads);
endtask

// PORTS HELD BY SHAPING
// Shaping with rate and burst 0 holds a port, and clearing its enable lets
// it go. Rate and burst are written once by hold_setup.
task automatic hold_setup(int mask);
  bit refused;
  for (int p = 0; p < NPORTS; p++)
    if (mask[p]) begin
      u_host.reg_write(port_reg(p, PREG_SHAPE_RATE), 0, refused);
      u_host.reg_write(port_reg(p, PREG_SHAPE_BURST), 0, refused);
    end
endtask

task automatic hold_set(int mask, bit hold);
  bit refused;
  for (int p = 0; p < NPORTS; p++)
    if (mask[p]) u_host.reg_write(port_reg(p, PREG_SHAPE_CTRL), hold, refused);
endtask

// SHAPER
// One port is shaped to about half of line rate while the seven others are
// kept at line rate with 64-byte frames. The shaped port sends 1,000-byte
// frames, and its rate is taken between first preambles at its PHY. With
// one port at half rate the link has room to spare, so 6 KB queued on each
// other port keeps it at line rate.
localparam int SHAPED_PORT   = 5;
localparam int SHAPED_RATE   = 214;        // bytes per 256 core_clk cycles
localparam int SHAPED_BURST  = 2048;
localparam int SHAPED_LENGTH = 1000;

realtime shaped_starts[$];

task automatic test_shaper();
  realtime span = full_length ? 1.0e9 : 160.0e6;
  real     expected_rate = SHAPED_RATE * 75.0 / 256.0;      // bytes per us
  int      others = 8'hFF & ~(1 << SHAPED_PORT);
  bit      measuring = 1;
  bit      refused;

  u_host.interleave = 0;
  u_host.seg_min = SEG_MAX;
  u_host.seg_max = SEG_MAX;
  hold_ports(1);

  // QUEUES FILLED WHILE HELD
  for (int p = 0; p < NPORTS; p++)
    for (int queued = 0; queued < (p == SHAPED_PORT ? 4000 : 6000); ) begin
      tb_frame f = u_host.send(p, p == SHAPED_PORT ? SHAPED_LENGTH : FRAME_MIN);
      queued += f.length();
    end
  while (u_host.queued_all() > 0) #100ns;
  #5us;

  // The burst goes first, so the bucket fills from zero at the new rate.
  u_host.reg_write(port_reg(SHAPED_PORT, PREG_SHAPE_BURST), SHAPED_BURST, refused);
  u_host.reg_write(port_reg(SHAPED_PORT, PREG_SHAPE_RATE), SHAPED_RATE, refused);
  reg_expect(port_reg(SHAPED_PORT, PREG_SHAPE_RATE), SHAPED_RATE, "shaper rate");
  reg_expect(port_reg(SHAPED_PORT, PREG_SHAPE_CTRL), 1, "shaper enable");
  if ($test$plusargs("fault=shaper_rate"))
    force u_dut.u_core.g_port[SHAPED_PORT].u_sched.shape_rate = 16'(SHAPED_RATE + SHAPED_RATE / 8);
  hold_ports(0, others);
  u_host.shaping_held = 1;

  fork
    begin
      // Frames within the burst leave at line rate and are skipped.
      while (g_phy[SHAPED_PORT].u_phy.frames < 4) #1us;
      for (int p = 0; p < NPORTS; p++) phy_counts(p, rate_busy[p], rate_idle[p], rate_frames[p]);
      shaped_starts.delete();
      fork
        forever @(g_phy[SHAPED_PORT].u_phy.frames) shaped_starts.push_back(g_phy[SHAPED_PORT].u_phy.t_start);
      join_none
      #(span);
      disable fork;
      check_shaped_rate(expected_rate);
      for (int p = 0; p < NPORTS; p++) begin
        longint busy;
        longint idle;
        int     frames;
        real    fraction;
        if (p == SHAPED_PORT) continue;
        phy_counts(p, busy, idle, frames);
        busy -= rate_busy[p];
        idle -= rate_idle[p];
        frames -= rate_frames[p];
        fraction = (busy + 12.0 * frames) / (busy + idle);
        $display("port %0d: %0d frames, line in use %0.2f%%", p, frames, 100.0 * fraction);
        if (fraction < 0.995) sb.error($sformatf("port %0d below line rate (%0.2f%%) beside a shaped port", p, 100.0 * fraction));
      end
      measuring = 0;
    end
    while (measuring) begin
      for (int p = 0; p < NPORTS; p++)
        if (u_host.queued(p) < (p == SHAPED_PORT ? 2 : 4))
          void'(u_host.send(p, p == SHAPED_PORT ? SHAPED_LENGTH : FRAME_MIN));
      #100ns;
    end
  join

  u_host.reg_write(port_reg(SHAPED_PORT, PREG_SHAPE_CTRL), 0, refused);
  u_host.shaping_held = 0;
endtask

// The bytes between two first preambles may differ from rate x time by 32
// bytes plus 1 us of the rate (the shaper paragraph of the specification).
function automatic void check_shaped_rate(real expected_rate);
  int  intervals = shaped_starts.size() - 1;
  real span_us;
  real bytes;
  real bound;
  if (intervals < 7) begin
    sb.error($sformatf("shaped port %0d: %0d frames in the window, too few to measure", SHAPED_PORT, intervals + 1));
    return;
  end
  span_us = (shaped_starts[intervals] - shaped_starts[0]) / 1.0e6;
  bytes = real'(intervals) * SHAPED_LENGTH;
  bound = 32.0 + expected_rate;
  $display("shaped port %0d: %0d frames of %0d bytes in %0.2f us, %0.3f bytes/us against %0.3f (%0.2f%%), bound %0.1f bytes",
           SHAPED_PORT, intervals, SHAPED_LENGTH, span_us, bytes / span_us, expected_rate,
           100.0 * (bytes / span_us / expected_rate - 1.0), bound);
  if (bytes - expected_rate * span_us > bound || expected_rate * span_us - bytes > bound)
    sb.error($sformatf("shaped port %0d: %0.0f bytes sent where the rate allows %0.0f +- %0.0f",
                       SHAPED_PORT, bytes, expected_rate * span_us, bound));
endfunction

// SHAPED JUMBO FRAMES
// Three frames of 9,212 bytes on one port, within its power-on burst and
// its credit. The first two find a positive level and leave back to back,
// and the third waits for the bucket. Each must leave whole, because only
// the first grant of a frame waits for the level.
localparam int JUMBO_PORT  = 2;
localparam int JUMBO_RATE  = 200;          // bytes per 256 core_clk cycles, 58.6 MB/s
localparam int JUMBO_BURST = 9216;         // power-on SHAPE_BURST
localparam int JUMBO_COUNT = 3;

task automatic test_shaper_jumbo();
  real     rate = JUMBO_RATE * 75.0 / 256.0;          // bytes per us
  real     line_us = (8 + FRAME_MAX + 4 + 12) * 8.0e-3;  // a frame and its gap on the line
  realtime starts[$];
  int      ok_before;
  int      cut_before;
  int      ok_after;
  int      cut_after;
  bit      refused;

  u_host.interleave = 0;
  u_host.seg_min = SEG_MAX;
  u_host.seg_max = SEG_MAX;

  // SHAPER ON
  reg_expect(port_reg(JUMBO_PORT, PREG_SHAPE_BURST), JUMBO_BURST, "power-on shaper burst");
  u_host.reg_write(port_reg(JUMBO_PORT, PREG_SHAPE_RATE), JUMBO_RATE, refused);
  u_host.reg_write(port_reg(JUMBO_PORT, PREG_SHAPE_CTRL), 1, refused);
  reg_expect(port_reg(JUMBO_PORT, PREG_SHAPE_RATE), JUMBO_RATE, "shaper rate");
  reg_expect(port_reg(JUMBO_PORT, PREG_SHAPE_CTRL), 1, "shaper enable");
  plant_frame_gate();
  read_counter(JUMBO_PORT, PREG_TX_OK, ok_before);
  read_counter(JUMBO_PORT, PREG_TX_CUT, cut_before);

  // FRAMES
  fork
    begin
      fork
        forever @(g_phy[JUMBO_PORT].u_phy.frames) starts.push_back(g_phy[JUMBO_PORT].u_phy.t_start);
      join_none
      repeat (JUMBO_COUNT) void'(u_host.send(JUMBO_PORT, FRAME_MAX));
      wait_port_idle(JUMBO_PORT, 1.0e9);
      disable fork;
    end
  join
  u_host.reg_write(port_reg(JUMBO_PORT, PREG_SHAPE_CTRL), 0, refused);

  // COUNTERS
  read_counter(JUMBO_PORT, PREG_TX_OK, ok_after);
  read_counter(JUMBO_PORT, PREG_TX_CUT, cut_after);
  $display("shaper_jumbo: port %0d TX_OK stepped by %0d, TX_CUT by %0d", JUMBO_PORT, ok_after - ok_before,
           cut_after - cut_before);
  if (ok_after - ok_before != JUMBO_COUNT || cut_after != cut_before)
    sb.error($sformatf("port %0d: TX_OK stepped by %0d and TX_CUT by %0d for %0d shaped jumbo frames",
                       JUMBO_PORT, ok_after - ok_before, cut_after - cut_before, JUMBO_COUNT));

  // START TIMES
  // Bounds from the port scheduler section of the MAC chapter. The bucket
  // is full at the first start, so by the start of frame k the port may
  // have sent the burst, the rate times the time, one frame and one word.
  // Frame k is late if it starts more than 1 us after both the line is
  // free and the rate has earned the frames before it, less the burst,
  // plus one word.
  if (starts.size() != JUMBO_COUNT) begin
    sb.error($sformatf("port %0d: %0d frames on the line, %0d sent", JUMBO_PORT, starts.size(), JUMBO_COUNT));
    return;
  end
  for (int k = 1; k < JUMBO_COUNT; k++) begin
    real span = (starts[k] - starts[0]) / 1.0e6;
    real earliest = (k * FRAME_MAX - JUMBO_BURST - 32) / rate;
    real due = (k * FRAME_MAX - JUMBO_BURST + 32) / rate;
    real latest = (starts[k - 1] - starts[0]) / 1.0e6 + line_us;
    if (due > latest) latest = due;
    latest += 1.0;
    $display("shaper_jumbo: frame %0d starts %0.2f us after the first, allowed %0.2f to %0.2f us", k + 1, span,
             earliest, latest);
    if (span < earliest)
      sb.error($sformatf("port %0d: frame %0d started %0.2f us after the first, %0d bytes where the shaper allows %0.0f",
                         JUMBO_PORT, k + 1, span, (k + 1) * FRAME_MAX, JUMBO_BURST + rate * span + FRAME_MAX + 32));
    if (span > latest)
      sb.error($sformatf("port %0d: frame %0d started %0.2f us after the first, the shaper allows it by %0.2f us",
                         JUMBO_PORT, k + 1, span, latest));
  end
endtask

// Planted fault, the scheduler never sees a frame in progress, so every
// grant waits for a positive level.
task automatic plant_frame_gate();
  if ($test$plusargs("fault=in_frame_low")) force u_dut.u_core.g_port[JUMBO_PORT].u_sched.in_frame = 1'b0;
endtask

// MDIO
// Register reads and writes through MDIO_CMD against the PHY model. The
// model checks MDC and the MDIO timing on every frame.
localparam int MDIO_FRAME_EDGES = 64;

task automatic mdio_command(bit read, int phy, int register, int data, output logic [15:0] result,
                            input bit expect_refused = 0);
  logic [31:0] command = {5'd0, read, 5'(phy), 5'(register), 16'(data)};
  logic [31:0] value;
  bit          refused;
  realtime     start;
  u_host.reg_access(1, REG_MDIO_CMD, command, value, refused);
  if (refused != expect_refused)
    sb.error($sformatf("MDIO command %08h %s", command, refused ? "refused" : "accepted while busy"));
  if (expect_refused) return;
  if (value[26:0] != command[26:0] || !value[31])
    sb.error($sformatf("MDIO_CMD write returned %08h for command %08h", value, command));
  start = $realtime;
  do begin
    #2us;
    u_host.reg_read(REG_MDIO_DATA, value);
    if ($realtime - start > 100.0e6) begin
      sb.error("MDIO still busy after 100 us");
      break;
    end
  end while (value[31]);
  result = value[15:0];
endtask

task automatic test_mdio();
  int          address = u_mdio_phy.ADDRESS;
  int          registers[$];
  int          values[$];
  int          edges = u_mdio_phy.mdc_edges;
  int          frames = 0;
  logic [15:0] data;
  logic [31:0] value;
  realtime     start;

  registers = '{0, 4, 9, 17, 31};
  registers.shuffle();
  u_host.interleave = 1;
  fork random_traffic(full_length ? 400 : 24); join_none

  // WRITES
  for (int i = 0; i < 3; i++) begin
    values.push_back($urandom_range(16'hFFFF));
    start = $realtime;
    mdio_command(0, address, registers[i], values[i], data);
    frames++;
    if (u_mdio_phy.registers[registers[i]] != 16'(values[i]))
      sb.error($sformatf("PHY register %0d holds %04h after a write of %04h", registers[i],
                         u_mdio_phy.registers[registers[i]], values[i]));
    if (i == 0) $display("MDIO write done %0.1f us after its request", ($realtime - start) / 1.0e6);
  end
  if (u_mdio_phy.writes != 3) sb.error($sformatf("PHY saw %0d writes, 3 sent", u_mdio_phy.writes));

  // READS, the last from a register never written
  for (int i = 0; i < 4; i++) begin
    logic [15:0] want = i < 3 ? 16'(values[i]) : u_mdio_phy.registers[registers[3]];
    mdio_command(1, address, registers[i], 0, data);
    frames++;
    if (data != want)
      sb.error($sformatf("MDIO read of PHY register %0d returned %04h, PHY holds %04h", registers[i], data, want));
  end
  if (u_mdio_phy.reads != 4) sb.error($sformatf("PHY saw %0d reads, 4 sent", u_mdio_phy.reads));

  // A SECOND COMMAND WHILE BUSY is refused and leaves MDIO_CMD
  begin
    logic [31:0] first_command = {5'd0, 1'b0, 5'(address), 5'(registers[4]), 16'h5A5A};
    bit          refused;
    u_host.reg_access(1, REG_MDIO_CMD, first_command, value, refused);
    mdio_command(0, address, registers[4], 16'hA5A5, data, 1);
    u_host.reg_read(REG_MDIO_CMD, value);
    if (value[26:0] != first_command[26:0] || !value[31])
      sb.error($sformatf("MDIO_CMD reads %08h after a refused command, %08h expected with busy", value, first_command));
    do begin
      #2us;
      u_host.reg_read(REG_MDIO_DATA, value);
    end while (value[31]);
    frames++;
    if (u_mdio_phy.registers[registers[4]] != 16'h5A5A)
      sb.error($sformatf("PHY register %0d holds %04h, the refused command must not run", registers[4],
                         u_mdio_phy.registers[registers[4]]));
  end

  // NO PHY AT THE ADDRESS, the pull-up answers
  mdio_command(1, (address + 1) % 32, 2, 0, data);
  frames++;
  if (data != 16'hFFFF) sb.error($sformatf("read with no PHY at the address returned %04h", data));
  if (u_mdio_phy.foreign_frames != 1) sb.error($sformatf("PHY saw %0d frames for other addresses", u_mdio_phy.foreign_frames));

  if (u_mdio_phy.mdc_edges - edges != MDIO_FRAME_EDGES * frames)
    sb.error($sformatf("%0d MDC rising edges for %0d frames", u_mdio_phy.mdc_edges - edges, frames));
  $display("MDIO: %0d frames, %0d MDC edges, %0d timing errors", frames, u_mdio_phy.mdc_edges - edges,
           u_mdio_phy.timing_errors);
endtask

// COUNTERS
// Every counter is read before and after a known pattern of frames, and
// each must step by exactly the number of its events in the pattern.
typedef struct {
  string       name;
  logic [15:0] address;
  longint      expected;
  longint      initial_value;
} counter_t;

counter_t counters[$];

function automatic void counter_add(string name, logic [15:0] address);
  counters.push_back('{name, address, 0, 0});
endfunction

function automatic void counter_expect(logic [15:0] address, longint steps);
  foreach (counters[i])
    if (counters[i].address == address) begin
      counters[i].expected += steps;
      return;
    end
endfunction

task automatic read_counters_initial();
  foreach (counters[i]) begin
    logic [31:0] data;
    u_host.reg_read(counters[i].address, data);
    counters[i].initial_value = data;
  end
endtask

task automatic compare_counters();
  int mismatched = 0;
  foreach (counters[i]) begin
    logic [31:0] data;
    longint      steps;
    u_host.reg_read(counters[i].address, data);
    steps = (longint'(data) - counters[i].initial_value) & 32'hFFFF_FFFF;
    if (steps != counters[i].expected) begin
      mismatched++;
      sb.error($sformatf("%s at %04h stepped by %0d, %0d expected", counters[i].name, counters[i].address,
                         steps, counters[i].expected));
    end
  end
  $display("counters: %0d read, %0d stepped as expected", counters.size(), counters.size() - mismatched);
endtask

function automatic void counter_list(bit receive);
  counters.delete();
  if (receive) begin
    for (int p = 0; p < NPORTS; p++) begin
      counter_add($sformatf("TX_BYTES %0d", p), port_reg(p, PREG_TX_BYTES));
      counter_add($sformatf("RX_OK %0d", p), rx_reg(p, RREG_RX_OK));
      counter_add($sformatf("RX_BYTES %0d", p), rx_reg(p, RREG_RX_BYTES));
      counter_add($sformatf("RX_FCS_ERR %0d", p), rx_reg(p, RREG_RX_FCS_ERR));
      counter_add($sformatf("RX_LEN_ERR %0d", p), rx_reg(p, RREG_RX_LEN_ERR));
      counter_add($sformatf("RX_ERR %0d", p), rx_reg(p, RREG_RX_ERR));
      counter_add($sformatf("RX_OVERRUN %0d", p), rx_reg(p, RREG_RX_OVERRUN));
      counter_add($sformatf("RET_OVERRUN %0d", p), rx_reg(p, RREG_RET_OVERRUN));
      counter_add($sformatf("RET_CUT %0d", p), rx_reg(p, RREG_RET_CUT));
    end
    return;
  end
  counter_add("ECC_SEC_COUNT", REG_ECC_SEC_COUNT);
  counter_add("ECC_DED_COUNT", REG_ECC_DED_COUNT);
  counter_add("LINK_HCHECK_ERR", REG_LINK_HCHECK_ERR);
  counter_add("LINK_CRC_ERR", REG_LINK_CRC_ERR);
  counter_add("LINK_LEN_ERR", REG_LINK_LEN_ERR);
  counter_add("LINK_OVERFLOW", REG_LINK_OVERFLOW);
  for (int p = 0; p < NPORTS; p++) begin
    counter_add($sformatf("TX_OK %0d", p), port_reg(p, PREG_TX_OK));
    counter_add($sformatf("TX_CUT %0d", p), port_reg(p, PREG_TX_CUT));
    counter_add($sformatf("TX_DROP %0d", p), port_reg(p, PREG_TX_DROP));
    counter_add($sformatf("DISC_CRC %0d", p), port_reg(p, PREG_DISC_CRC));
    counter_add($sformatf("DISC_LEN %0d", p), port_reg(p, PREG_DISC_LEN));
    counter_add($sformatf("DISC_LINK %0d", p), port_reg(p, PREG_DISC_LINK));
    counter_add($sformatf("DISC_QUOTA %0d", p), port_reg(p, PREG_DISC_QUOTA));
    counter_add($sformatf("DISC_OVERFLOW %0d", p), port_reg(p, PREG_DISC_OVERFLOW));
  end
endfunction

// A good frame sent by the host, counted by TX_OK and TX_BYTES.
function automatic void send_counted(int p, int length);
  void'(u_host.send(p, length));
  counter_expect(port_reg(p, PREG_TX_OK), 1);
  counter_expect(port_reg(p, PREG_TX_BYTES), length);
endfunction

// A spurious discard event on the register bus, one core_clk cycle.
task automatic plant_counter_event();
  @(negedge u_dut.core_clk);
  force u_dut.u_regs.disc_port = 3'd3;
  force u_dut.u_regs.disc_cause = '0;
  force u_dut.u_regs.disc_valid = 1'b1;
  @(negedge u_dut.core_clk);
  force u_dut.u_regs.disc_valid = u_dut.disc_valid;
  force u_dut.u_regs.disc_port = u_dut.disc_port;
  force u_dut.u_regs.disc_cause = u_dut.disc_cause;
  release u_dut.u_regs.disc_valid;
  release u_dut.u_regs.disc_port;
  release u_dut.u_regs.disc_cause;
endtask

task automatic test_counters();
  localparam int QUOTA_PORT = 7;
  localparam int LOSS_PORT  = 5;
  int     generation;
  bit     refused;

  counter_list(0);
  read_counters_initial();

  // QUOTA
  // The held port takes its whole window, then one frame over its credit,
  // which the queue manager has no pages for.
  hold_ports(1, 1 << QUOTA_PORT);
  #10us;
  begin
    int room = u_host.room(QUOTA_PORT);
    tb_frame f;
    for (int j = 0; j < 3; j++) send_counted(QUOTA_PORT, FRAME_MAX);
    send_counted(QUOTA_PORT, room - 3 * FRAME_MAX);
    while (u_host.queued(QUOTA_PORT) > 0) #100ns;
    f = new_frame(QUOTA_PORT, FRAME_MAX);
    f.fate = FATE_DROP;
    inject_frame(f);
    counter_expect(port_reg(QUOTA_PORT, PREG_DISC_QUOTA), 1);
    wait_injected();
    #20us;
  end
  hold_ports(0, 1 << QUOTA_PORT);

  // GOOD FRAMES, a different count on every port
  u_host.interleave = 1;
  for (int p = 0; p < NPORTS; p++)
    for (int j = 0; j <= p; j++) send_counted(p, 100 + 10 * p + j);

  // PAYLOAD CRC AND LENGTH ERRORS
  for (int p = 0; p < NPORTS; p++) begin
    for (int j = 0; j < p % 3; j++) begin
      tb_frame f = u_host.send(p, 300 + 50 * j);
      u_host.plan_segments(f);
      f.bad_crc_segment = f.segments.size() - 1;
      f.fate = FATE_DROP;
      counter_expect(port_reg(p, PREG_DISC_CRC), 1);
      counter_expect(REG_LINK_CRC_ERR, 1);
    end
    if (p % 3 == 1) begin
      tb_frame f = u_host.send(p, 400);
      f.declared += p < 4 ? 1 : -1;
      f.fate = FATE_DROP;
      counter_expect(port_reg(p, PREG_DISC_LEN), 1);
      counter_expect(REG_LINK_LEN_ERR, 1);
    end
  end
  drain();

  // BUFFER ERRORS
  // One single error, a double error in a short frame, dropped before its
  // start, and one in a long frame, cut off on the line.
  planted_error(3, 1000, 12, 1, FATE_OK);
  counter_expect(port_reg(3, PREG_TX_OK), 1);
  counter_expect(port_reg(3, PREG_TX_BYTES), 1000);
  counter_expect(REG_ECC_SEC_COUNT, 1);
  planted_error(2, 1000, 12, 2, FATE_DROP);
  counter_expect(port_reg(2, PREG_TX_DROP), 1);
  counter_expect(REG_ECC_DED_COUNT, 1);
  planted_error(6, 5000, 95, 2, FATE_CUT);
  counter_expect(port_reg(6, PREG_TX_CUT), 1);
  counter_expect(REG_ECC_DED_COUNT, 1);
  u_host.reg_write(REG_ECC_STICKY, 1, refused);

  // WORD LOCK LOST WITH ONE FRAME OPEN
  // A word with a bad check in a header position drops the lock once, and
  // the frame whose first segment went before it is discarded.
  begin
    tb_frame f = new_frame(LOSS_PORT, 1000);
    logic [71:0] bad_word = u_host.idle_word(1);
    wait_room(LOSS_PORT, 1000);
    generation = u_host.generation[LOSS_PORT];
    f.fate = FATE_DROP;
    inject_segment(f, SEG_MAX, 1, 0);
    bad_word[64] = ~bad_word[64];
    inject_word(bad_word);
    counter_expect(port_reg(LOSS_PORT, PREG_DISC_LINK), 1);
    counter_expect(REG_LINK_HCHECK_ERR, 1);
    wait_injected();
    #10us;
    wait_link_up();
    if (u_host.generation[LOSS_PORT] == generation) sb.error("generation not stepped by the lost word lock");
  end

  if ($test$plusargs("fault=counter_event")) plant_counter_event();
  drain();
  compare_counters();
endtask

// Receive counters and the transmit byte count, after a known pattern of
// frames in both directions.
task automatic test_counters_rx();
  counter_list(1);
  read_counters_initial();
  u_host.interleave = 1;
  for (int p = 0; p < NPORTS; p++)
    for (int j = 0; j <= p; j++) send_counted(p, 100 + 10 * p + j);

  // RECEIVED FRAMES
  for (int p = 0; p < NPORTS; p++) begin
    for (int j = 0; j <= p; j++) begin
      void'(rx_frame(p, 80 + 8 * p + j));
      counter_expect(rx_reg(p, RREG_RX_OK), 1);
      counter_expect(rx_reg(p, RREG_RX_BYTES), 76 + 8 * p + j);
    end
    if (p % 2 == 0) begin
      void'(rx_frame(p, 200, 1));
      counter_expect(rx_reg(p, RREG_RX_FCS_ERR), 1);
    end
    if (p % 3 == 0) begin
      void'(rx_frame(p, 63));
      counter_expect(rx_reg(p, RREG_RX_LEN_ERR), 1);
    end
    if (p % 4 == 1) begin
      void'(rx_frame(p, 300, 0, 1));
      counter_expect(rx_reg(p, RREG_RX_ERR), 1);
    end
  end

  drain();
  rx_drain(300.0e6);
  compare_counters();
endtask

// RESET PROBES
// The probes of each soft reset bit and what the specification says
// happens to the transfer in the first cycle after the reset.
function automatic void arm_reset_probes(int reset_bit);
  rx_probe_by_return = reset_bit == RST_BIT_LTX;
  foreach (mac_closed[n]) mac_closed[n] = 0;
  case (reset_bit)
    RST_BIT_CORE: begin
      arm_reset_probe(RP_PACKER);
      arm_reset_probe(RP_SEG_WRITE);
      arm_reset_probe(RP_CTRL_WRITE);
    end
    RST_BIT_LRX: begin
      arm_reset_probe(RP_SEG_WRITE);
      arm_reset_probe(RP_CTRL_WRITE);
    end
    RST_BIT_LTX: begin
      arm_reset_probe(RP_RESP_WRITE);
      for (int n = 0; n < NPORTS; n++) arm_reset_probe(RP_RX_WRITE + n);
    end
    RST_BIT_TX: arm_reset_probe(RP_MAC_WORD);
    default: arm_reset_probe(RP_RX_WRITE + reset_bit - RST_BIT_RX0);
  endcase
endfunction

// Every armed probe must have seen an attempt refused in the first cycle,
// and ready must have risen after the handshake, within the bound.
function automatic void check_reset_probes(string reset_name);
  for (int k = 0; k < RP_COUNT; k++) begin
    int low_min = k == RP_PACKER ? NPAGES : 1;
    int low_max = k == RP_PACKER ? 2 * NPAGES : 200;
    if (!reset_probes[k].armed && !reset_probes[k].fired) continue;
    if (!reset_probes[k].fired)
      sb.error($sformatf("%s reset: %s, the reset never ended", reset_name, reset_probes[k].name));
    else if (!reset_probes[k].attempted)
      sb.error($sformatf("%s reset: %s, no transfer attempted in the first cycle", reset_name, reset_probes[k].name));
    else if (reset_probes[k].ready_first) begin
      sb.error($sformatf("%s reset: %s accepted in the first cycle, the specification refuses it", reset_name,
                         reset_probes[k].name));
      if (k == RP_MAC_WORD)
        for (int n = 0; n < NPORTS; n++)
          $display("  port %0d: frame waiting %0d, in_ready %0d, in_ready low during the reset %0d", n,
                   mac_waiting[n], mac_ready_first[n], mac_closed[n]);
    end
    else if (reset_probes[k].cycles < low_min || reset_probes[k].cycles > low_max)
      sb.error($sformatf("%s reset: %s, ready low for %0d cycles, %0d to %0d expected", reset_name,
                         reset_probes[k].name, reset_probes[k].cycles, low_min, low_max));
    else
      $display("%s reset: %s in the first cycle refused, ready low for %0d cycles", reset_name,
               reset_probes[k].name, reset_probes[k].cycles);
    reset_probes[k].armed = 0;
    reset_probes[k].fired = 0;
  end
endfunction

// REPLAY OF DIRECTED CASES
// A case runs from "case NAME" to "end". Cases of the buffer pipeline and
// the reader are lines of traffic and expect lines. Link cases are prose
// (steps and expect), and each is translated by a task here. Frames the
// link cannot carry, under 60 bytes, are lengthened by one page of 256
// bytes, which keeps every start and end byte in its page.
localparam int CASE_LENGTHEN = 256;

int      case_count;
int      case_ports;                      // ports held by shaping during the case
int      case_continuous;
bit      case_released;
int      case_ded_percent;
int      case_ded_words[$];
tb_frame case_open[NPORTS];
tb_frame case_commits[NPORTS][$];         // frames expected to commit, in order
bit      case_ded[int];                   // by frame id, double error planned
int      hold_ready_ports;                // rate and burst already 0
int      link_case_ports;                 // ports at limit 38 since the last core reset

function automatic string sweep_word(string word, string variable, int value);
  if (variable != "" && word == variable) return $sformatf("%0d", value);
  if (variable != "" && word == {"frame=", variable}) return $sformatf("frame=%0d", value);
  return word;
endfunction

function automatic bit is_number(string word);
  if (word.len() == 0) return 0;
  for (int k = 0; k < word.len(); k++) if (word[k] < "0" || word[k] > "9") return 0;
  return 1;
endfunction

task automatic replay_cases(string path);
  int    fd;
  string line;
  string words[$];
  string name;
  string lines[$];
  string variable;
  int    low;
  int    high;
  bit    in_case;
  int    found = 0;

  fd = $fopen(path, "r");
  if (fd == 0) begin
    sb.error($sformatf("cannot open case file %s", path));
    return;
  end
  while ($fgets(line, fd)) begin
    split_words(line, words);
    if (words.size() == 0 || words[0][0] == "#") continue;
    if (words[0] == "case" && words.size() == 2 && !in_case) begin
      name = words[1];
      lines.delete();
      variable = "";
      in_case = 1;
    end else if (words[0] == "end" && in_case) begin
      found++;
      in_case = 0;
      if (lines.size() > 0 && lines[0] == "steps") begin
        run_link_case(name, lines);
      end else if (variable == "") begin
        run_block_case(name, lines, "", 0);
      end else begin
        // Short runs take the ends and the middle of a sweep.
        int values[$];
        for (int v = low; v <= high; v++)
          if (full_length || v == low || v == high || v == (low + high) / 2) values.push_back(v);
        foreach (values[i]) run_block_case(name, lines, variable, values[i]);
      end
      // A planted fault ends the run at its first failed case.
      if (case_length_fault && sb.errors > 0) report_and_finish();
    end else if (in_case) begin
      if (words[0] == "sweep") begin
        if (words.size() != 4 || !is_number(words[2]) || !is_number(words[3])) begin
          sb.error($sformatf("%s: cannot read '%s'", name, line));
          break;
        end
        variable = words[1];
        low = words[2].atoi();
        high = words[3].atoi();
      end else begin
        string joined = words[0];
        for (int i = 1; i < words.size(); i++) joined = {joined, " ", words[i]};
        lines.push_back(joined);
      end
    end else begin
      sb.error($sformatf("%s: line outside a case: '%s'", path, line));
      break;
    end
  end
  $fclose(fd);
  if (found == 0) sb.error($sformatf("no case in %s", path));
  if (in_case) sb.error($sformatf("%s: case %s has no end", path, name));
  hold_set(hold_ready_ports, 0);
  for (int p = 0; p < NPORTS; p++) if (link_case_ports[p]) set_limit(p, LIMIT_DEFAULT, 0);
  limits_changed = 0;
  $display("%0d cases replayed from %s", case_count, path);
endtask

// Commits of the case, called by the probe. A frame planned for a double
// error gets it in its second word, strictly inside the frame.
function automatic void case_commit(int p, desc_t desc);
  tb_frame     f;
  int          first_word;
  int          words;
  int          address;
  logic [287:0] mask;
  if (case_commits[p].size() == 0) begin
    sb.error($sformatf("case: commit of %0d bytes on port %0d matches no frame", desc.length, p));
    return;
  end
  f = case_commits[p].pop_front();
  if (int'(desc.length) != f.length()) begin
    sb.error($sformatf("case: commit of %0d bytes on port %0d, frame of %0d bytes expected", desc.length, p, f.length()));
    return;
  end
  if (!case_ded.exists(f.id)) return;
  first_word = int'(desc.start_byte) / WORD_BYTES;
  words = (int'(desc.start_byte) % WORD_BYTES + f.length() + WORD_BYTES - 1) / WORD_BYTES;
  if (words < 3) begin
    sb.error($sformatf("case: frame of %0d bytes too short for a double error inside it", f.length()));
    return;
  end
  if (first_word < PAGE_WORDS - 1) begin
    address = int'(desc.start_page) * PAGE_WORDS + first_word + 1;
  end else if (case_next_page.exists(int'(desc.start_page))) begin
    address = case_next_page[int'(desc.start_page)] * PAGE_WORDS;
  end else begin
    sb.error($sformatf("case: no link known for page %0d", desc.start_page));
    return;
  end
  mask = '0;
  mask[72 + 5] = 1'b1;
  mask[72 + 9] = 1'b1;
  tb_ram_set_error(address, 72 + 5, 72 + 9);
  hnic_model_set_ram_error(address, mask);
  case_ded_words.push_back(address);
endfunction

// In-order match of expect lines against logged events, other events
// allowed in between. A field of -1 matches anything. Reader events are
// matched per port, because the order between ports is free.
function automatic bit events_match(const ref case_event_t log[$], const ref case_event_t wanted[$],
                                    input bit use_port, input int fields, input bit per_port);
  int at[NPORTS + 1];
  foreach (at[k]) at[k] = 0;
  foreach (wanted[i]) begin
    bit found = 0;
    int lane = per_port ? wanted[i].port : NPORTS;
    while (!found && at[lane] < log.size()) begin
      case_event_t e = log[at[lane]];
      found = (!use_port || e.port == wanted[i].port) &&
              (fields < 1 || wanted[i].a < 0 || e.a == wanted[i].a) &&
              (fields < 2 || wanted[i].b < 0 || e.b == wanted[i].b) &&
              (fields < 3 || wanted[i].c < 0 || e.c == wanted[i].c);
      at[lane]++;
    end
    if (!found) return 0;
  end
  return 1;
endfunction

// A port's next frame is moved to byte 0 of a page by a filler frame.
task automatic align_port(int p);
  int filler = (PAGE_BYTES - stream_byte[p]) % PAGE_BYTES;
  if (filler == 0) return;
  if (filler < FRAME_MIN) filler += PAGE_BYTES;
  void'(u_host.send(p, filler));
  wait_port_idle(p);
endtask

task automatic case_wait_out(int mask);
  for (int p = 0; p < NPORTS; p++) if (mask[p]) wait_port_idle(p);
  #2us;
endtask

task automatic run_block_case(string name, const ref string lines[$], input string variable, input int value);
  string       title = variable == "" ? name : $sformatf("%s %s=%0d", name, variable, value);
  int          errors = sb.errors;
  int          ports = 0;
  int          quota_ports = 0;
  bit          page_expects = 0;
  bit          lengthened = 0;
  int          limits[NPORTS];
  case_event_t want_desc[$];
  case_event_t want_link[$];
  case_event_t want_free[$];
  case_event_t want_discard[$];
  case_event_t want_out[$];
  case_event_t want_flush[$];
  bit          no_discard_free = 0;
  bit          no_discard = 0;
  int          unchecked = 0;

  // FIRST PASS: ports, limits and what the case depends on
  foreach (limits[p]) limits[p] = 0;
  foreach (lines[i]) begin
    string w[$];
    split_words(lines[i], w);
    foreach (w[k]) w[k] = sweep_word(w[k], variable, value);
    case (w[0])
      "seg": begin
        if (w.size() < 5 || !is_number(w[1]) || !is_number(w[3])) begin
          sb.error($sformatf("%s: cannot read '%s'", title, lines[i]));
          return;
        end
        ports |= 1 << w[1].atoi();
        foreach (w[k]) if (w[k].len() > 6 && w[k].substr(0, 5) == "frame=" && w[k].substr(6, w[k].len() - 1).atoi() < FRAME_MIN) lengthened = 1;
      end
      "frame": begin
        ports |= 1 << w[1].atoi();
        if (w[2].atoi() < FRAME_MIN) lengthened = 1;
      end
      "limit": limits[w[1].atoi()] = w[2].atoi();
      "expect": begin
        if (w[1] inside {"desc", "link", "free", "nofree", "held"}) page_expects = 1;
        if (w[1] == "discard" && w[3] == "quota") quota_ports |= 1 << w[2].atoi();
      end
      "idle", "grant", "drain", "ded": ;
      default: begin
        sb.error($sformatf("%s: cannot run '%s'", title, lines[i]));
        return;
      end
    endcase
  end

  // START, from the reset allocation of pages where the case names pages
  if (page_expects || limits.sum() > 0) begin
    foreach (limits[p]) if (limits[p] > 0) set_limit(p, limits[p], 0);
    reset_core_between();
  end else begin
    for (int p = 0; p < NPORTS; p++) if (ports[p]) align_port(p);
  end
  if ((ports & ~hold_ready_ports) != 0) begin
    hold_setup(ports & ~hold_ready_ports);
    hold_ready_ports |= ports;
  end
  hold_set(ports, 1);
  case_ports = ports;
  case_continuous = 0;
  case_released = 0;
  case_ded_percent = 0;
  case_ded.delete();
  foreach (case_commits[p]) case_commits[p].delete();
  case_log_clear();
  case_logging = 1;

  // TRAFFIC AND EXPECT LINES
  foreach (lines[i]) begin
    string w[$];
    split_words(lines[i], w);
    foreach (w[k]) w[k] = sweep_word(w[k], variable, value);
    case (w[0])
      "seg", "frame": begin
        int  p = w[1].atoi();
        if (case_released) begin
          hold_set(case_ports & ~case_continuous, 1);
          case_released = 0;
        end
        if (w[0] == "frame") begin
          int      length = w[2].atoi();
          tb_frame f;
          if (length < FRAME_MIN) length += CASE_LENGTHEN;
          case_new_frame_wait(p, length, quota_ports[p]);
          f = case_new_frame(p, length, quota_ports[p]);
          inject_frame(f);
          case_frame_done(f, 0);
        end else begin
          bit first = w[2] == "first";
          int size = w[3].atoi();
          bit last = w[4] == "last";
          bit crc = 0;
          int declared = size;
          for (int k = 5; k < w.size(); k++) begin
            if (w[k] == "crc") crc = 1;
            else if (w[k].len() > 6 && w[k].substr(0, 5) == "frame=") declared = w[k].substr(6, w[k].len() - 1).atoi();
          end
          if (first) begin
            if (declared < FRAME_MIN) declared += CASE_LENGTHEN;
            case_new_frame_wait(p, declared, quota_ports[p]);
            case_open[p] = case_new_frame(p, declared, quota_ports[p]);
          end
          if (case_open[p] == null) begin
            sb.error($sformatf("%s: segment for port %0d with no frame open", title, p));
            break;
          end
          if (crc) case_open[p].fate = FATE_DROP;
          if (last && case_open[p].length() - (first ? 0 : injected_open[p]) - size == CASE_LENGTHEN) begin
            inject_segment(case_open[p], size, first, 0, crc);
            inject_segment(case_open[p], CASE_LENGTHEN, 0, 1);
          end else begin
            inject_segment(case_open[p], size, first, last, crc);
          end
          if (last) begin
            case_frame_done(case_open[p], crc);
            case_open[p] = null;
          end
        end
      end
      "idle": begin
        wait_injected();
        #(w[1].atoi() * 13.333ns);
      end
      "grant": begin
        case_continuous |= 1 << w[1].atoi();
        hold_set(1 << w[1].atoi(), 0);
      end
      "drain": begin
        wait_injected();
        if (!case_released) hold_set(case_ports & ~case_continuous, 0);
        case_released = 1;
        case_wait_out(case_ports);
      end
      "ded": case_ded_percent = w[1].atoi();
      "limit": ;
      "expect": begin
        int a = w.size() > 2 && is_number(w[2]) ? w[2].atoi() : -1;
        int b = w.size() > 3 && is_number(w[3]) ? w[3].atoi() : -1;
        int c = w.size() > 4 && is_number(w[4]) ? w[4].atoi() : -1;
        int d = w.size() > 5 && is_number(w[5]) ? w[5].atoi() : -1;
        case (w[1])
          "desc": want_desc.push_back('{a, lengthened ? -1 : b, c, d < FRAME_MIN ? d + CASE_LENGTHEN : d});
          "link": if (lengthened) unchecked++; else want_link.push_back('{0, a, b, 0});
          "free": want_free.push_back('{0, lengthened ? -1 : a, w[3] == "reader", 0});
          "nofree": no_discard_free = 1;
          "nodiscard": no_discard = 1;
          "discard": want_discard.push_back('{a, w[3] == "crc" ? int'(DISC_CRC) : w[3] == "len" ? int'(DISC_LEN) :
                                              w[3] == "link" ? int'(DISC_LINK) : int'(DISC_QUOTA), 0, 0});
          "out", "bad": want_out.push_back('{a, b < FRAME_MIN ? b + CASE_LENGTHEN : b, w[1] == "bad", 0});
          "flush": want_flush.push_back('{a, 0, 0, 0});
          "held": begin
            wait_injected();
            #3us;
            if (int'(u_dut.u_core.u_qm.held[a]) != b)
              sb.error($sformatf("%s: port %0d holds %0d pages, %0d expected", title, a, u_dut.u_core.u_qm.held[a], b));
          end
          default: sb.error($sformatf("%s: cannot run '%s'", title, lines[i]));
        endcase
      end
      default: ;
    endcase
  end

  // END, every frame out before the logs are compared
  wait_injected();
  hold_set(case_ports, 0);
  case_wait_out(case_ports);
  case_logging = 0;
  if (!events_match(case_desc, want_desc, 1, 3, 0)) sb.error($sformatf("%s: expected descriptors not seen", title));
  if (!events_match(case_link, want_link, 0, 2, 0)) sb.error($sformatf("%s: expected link writes not seen", title));
  if (!events_match(case_free, want_free, 0, 2, 0)) sb.error($sformatf("%s: expected page frees not seen", title));
  if (!events_match(case_discard, want_discard, 1, 1, 0)) sb.error($sformatf("%s: expected discards not seen", title));
  if (!events_match(case_out, want_out, 1, 2, 1)) sb.error($sformatf("%s: expected frames out not seen", title));
  if (!events_match(case_flush, want_flush, 1, 0, 1)) sb.error($sformatf("%s: expected flush grant not seen", title));
  if (no_discard && case_discard.size() > 0) sb.error($sformatf("%s: %0d discards, none expected", title, case_discard.size()));
  if (no_discard_free)
    foreach (case_free[i]) if (case_free[i].b == 0) sb.error($sformatf("%s: discard freed page %0d", title, case_free[i].a));
  foreach (case_commits[p])
    if (case_commits[p].size() > 0) sb.error($sformatf("%s: %0d frames of port %0d never committed", title, case_commits[p].size(), p));

  // CLEAN UP
  foreach (case_ded_words[i]) hnic_model_set_ram_error(case_ded_words[i], '0);
  case_ded_words.delete();
  tb_ram_clear_errors();
  foreach (limits[p]) if (limits[p] > 0) set_limit(p, LIMIT_DEFAULT, 0);
  limits_changed = 0;
  case_count++;
  $display("[%t] case %s: %s%s", $realtime, title, sb.errors == errors ? "passed" : "FAILED",
           unchecked > 0 ? $sformatf(", %0d link lines not compared after lengthened frames", unchecked) : "");
endtask

// A frame of the case waits for credit, except on a port whose case
// expects a quota discard, where the host goes over its credit on purpose.
task automatic case_new_frame_wait(int p, int length, bit over_credit);
  realtime start = $realtime;
  if (!over_credit) begin
    wait_room(p, length);
    return;
  end
  // Credit released by the last drain reaches the host in a STATUS word.
  while (u_host.room(p) < length && $realtime - start < 30.0e6) #100ns;
endtask

function automatic tb_frame case_new_frame(int p, int length, bit quota_port);
  tb_frame f = new_frame(p, length);
  if (case_ded_percent > 0 && $urandom_range(99) < case_ded_percent) begin
    case_ded[f.id] = 1;
    f.fate = length > TXF_WHOLE_MAX ? FATE_CUT : FATE_DROP;
  end
  if (quota_port && u_host.room(p) < length) f.fate = FATE_DROP;
  return f;
endfunction

function automatic void case_frame_done(tb_frame f, bit crc);
  if (!crc && !(f.fate == FATE_DROP && !case_ded.exists(f.id))) case_commits[f.port].push_back(f);
endfunction

// LINK CASES
// Each case starts from a trained link with every port idle, page limit 38
// on the ports it names, and no register request outstanding. A case's
// text is hashed, and a hash other than the one its translation was
// written from fails the case, so that a changed case is translated again.
localparam int CASE_LIMIT  = LIMIT_MIN;
localparam int CASE_WINDOW = (LIMIT_MIN - 2) * PAGE_BYTES;
localparam int LINK_CASE_PORTS = 8'h7F;   // every port a link case names

int      resp_count[256];                 // responses leaving reg_bus, by tag
int      soft_rx7_pulses;

always @(negedge u_dut.core_clk) begin
  if (u_dut.resp_valid && u_dut.resp_ready) resp_count[u_dut.resp_word[59:52]]++;
  if (u_dut.soft_rx[7]) soft_rx7_pulses++;
end

function automatic int text_hash(const ref string lines[$]);
  int h = 32'h811C9DC5;
  foreach (lines[i]) begin
    for (int k = 0; k < lines[i].len(); k++) h = (h ^ lines[i][k]) * 32'h01000193;
    h = (h ^ 8'h0A) * 32'h01000193;
  end
  return h;
endfunction

// Lanes of either link held at 0, as a cut cable would leave them.
task automatic cut_forward(realtime span);
  force u_dut.lrx_data = '0;
  #(span);
  force u_dut.lrx_data = lrx_data;
  release u_dut.lrx_data;
endtask

task automatic cut_return(realtime span);
  u_host.lanes_cut = 1;
  force u_host.u_rx.data_pin = '0;
  #(span);
  force u_host.u_rx.data_pin = ltx_data;
  release u_host.u_rx.data_pin;
  u_host.lanes_cut = 0;
endtask

task automatic wait_unlock(int unlocks, realtime limit = 200.0e6);
  realtime start = $realtime;
  while (fpga_unlocks <= unlocks) begin
    if ($realtime - start > limit) begin
      sb.error("the FPGA never reported its forward receiver unlocked");
      return;
    end
    #100ns;
  end
endtask

task automatic wait_restart(int p, string title, realtime limit = 300.0e6);
  realtime start = $realtime;
  while (u_host.blocked[p]) begin
    if ($realtime - start > limit) begin
      sb.error($sformatf("%s: port %0d not restarted after %0.0f us", title, p, limit / 1.0e6));
      return;
    end
    #100ns;
  end
endtask

task automatic check_window(int p, string title);
  if (u_host.credit_limit[p] - u_host.sent[p] != 24'(CASE_WINDOW))
    sb.error($sformatf("%s: port %0d has %0d bytes of credit, %0d expected", title, p,
                       u_host.credit_limit[p] - u_host.sent[p], CASE_WINDOW));
endtask

task automatic read_discards(int p, output int counts[4]);
  for (int c = 0; c < 4; c++) read_counter(p, PREG_DISC_CRC + 16'(4 * c), counts[c]);
endtask

task automatic check_discards(int p, int counts_before[4], int crc, int len, int link, int quota, string title);
  int after[4];
  int want[4] = '{crc, len, link, quota};
  string names[4] = '{"DISC_CRC", "DISC_LEN", "DISC_LINK", "DISC_QUOTA"};
  read_discards(p, after);
  for (int c = 0; c < 4; c++)
    if (after[c] - counts_before[c] != want[c])
      sb.error($sformatf("%s: %s of port %0d stepped by %0d, %0d expected", title, names[c], p,
                         after[c] - counts_before[c], want[c]));
endtask

task automatic run_link_case(string name, const ref string lines[$]);
  int      errors = sb.errors;
  int      hash = text_hash(lines);
  int      ports;
  int      known;
  bit      refused;

  case (name)
    "restart_after_stale_lock":       begin known = 32'h3681D914; ports = 8'h01; end
    "credit_back_after_repeated_loss": begin known = 32'hBA167A59; ports = 8'h02; end
    "loss_mid_frame":                 begin known = 32'h16904A27; ports = 8'h04; end
    "double_loss":                    begin known = 32'hCF525267; ports = 8'h09; end
    "forward_loss_return_runs":       begin known = 32'hB47066DB; ports = 8'h02; end
    "return_loss_only":               begin known = 32'h17AD74B4; ports = 8'h00; end
    "core_reset_mid_frame":           begin known = 32'h3FCA8281; ports = 8'h10; end
    "crc_error_mid_frame":            begin known = 32'hA4D1973B; ports = 8'h20; end
    "crc_error_first_segment":        begin known = 32'h8B5CD985; ports = 8'h40; end
    "register_response_lost":         begin known = 32'h2AE098F2; ports = 8'h00; end
    "register_request_lost":          begin known = 32'hA436C129; ports = 8'h00; end
    "register_repeat_in_flight":      begin known = 32'h80496F86; ports = 8'h00; end
    "register_first_after_power_on":  begin known = 32'h13DDA085; ports = 8'h00; end
    default: begin
      sb.error($sformatf("link case %s has no translation", name));
      return;
    end
  endcase
  if (hash != known) begin
    sb.error($sformatf("link case %s: text hash %08h, translated from %08h", name, hash, known));
    return;
  end

  // START
  // The limit stays at 38 from one case to the next, so one core reset
  // sets the window for every case.
  if ((ports & ~link_case_ports) != 0) begin
    link_case_ports |= LINK_CASE_PORTS;
    for (int p = 0; p < NPORTS; p++) if (link_case_ports[p]) set_limit(p, CASE_LIMIT, 0);
    reset_core_between();
  end
  wait_link_up();

  case (name)
    "restart_after_stale_lock":       link_restart_after_stale_lock();
    "credit_back_after_repeated_loss": link_credit_back_after_repeated_loss();
    "loss_mid_frame":                 link_loss_mid_frame();
    "double_loss":                    link_double_loss();
    "forward_loss_return_runs":       link_forward_loss_return_runs();
    "return_loss_only":               link_return_loss_only();
    "core_reset_mid_frame":           link_core_reset_mid_frame();
    "crc_error_mid_frame":            link_crc_error_mid_frame();
    "crc_error_first_segment":        link_crc_error_first_segment();
    "register_response_lost":         link_register_response_lost();
    "register_request_lost":          link_register_request_lost();
    "register_repeat_in_flight":      link_register_repeat_in_flight();
    "register_first_after_power_on":  link_register_first_after_power_on();
    default: ;
  endcase

  // END
  drain();
  case_count++;
  $display("[%t] case %s: %s", $realtime, name, sb.errors == errors ? "passed" : "FAILED");
endtask

task automatic link_restart_after_stale_lock();
  string   title = "restart_after_stale_lock";
  int      unlocks = fpga_unlocks;
  int      epoch = u_host.epoch[0];
  int      discards[4];
  tb_frame f;

  read_discards(0, discards);
  fork core_reset_request(); join_none
  wait_unlock(unlocks);

  // First relock. Port 0 restarts on one of its STATUS words once the
  // host's read after the pause is answered, and sends a 1,000-byte frame.
  // The second reset is written right behind the frame, because only one
  // request may be outstanding, so the host holds a stale lock when the
  // reset takes effect.
  wait_restart(0, title);
  unlocks = fpga_unlocks;
  f = new_frame(0, 1000);
  f.fate = FATE_MAYBE;
  inject_frame(f);
  fork core_reset_request(); join_none

  // The locked = 0 of the second reset pauses the host, and only the
  // response to a request sent after that pause restarts port 0.
  wait_unlock(unlocks);
  wait_restart(0, title);
  if (u_host.restart_time[0] < unlock_time)
    sb.error($sformatf("%s: port 0 restarted before the second pause", title));
  if (((u_host.epoch[0] - epoch) & 15) != 2)
    sb.error($sformatf("%s: epoch stepped by %0d over two core resets", title, (u_host.epoch[0] - epoch) & 15));
  f = new_frame(0, 1000);
  wait_room(0, 1000);
  inject_frame(f);
  wait_port_idle(0);
  #20us;
  check_window(0, title);
  check_discards(0, discards, 0, 0, 0, 0, title);
endtask

task automatic link_credit_back_after_repeated_loss();
  string   title = "credit_back_after_repeated_loss";
  int      discards[4];
  tb_frame f;

  read_discards(1, discards);
  for (int i = 0; i < 4; i++) begin
    int unlocks = fpga_unlocks;
    f = new_frame(1, FRAME_MAX);
    f.fate = FATE_DROP;
    wait_room(1, FRAME_MAX);
    inject_segment(f, SEG_MAX, 1, 0);
    fork cut_forward(5us); join_none
    wait_unlock(unlocks);
    wait_restart(1, title);
    check_window(1, title);
  end
  f = new_frame(1, FRAME_MAX);
  wait_room(1, FRAME_MAX);
  inject_frame(f);
  wait_port_idle(1);
  #20us;
  check_window(1, title);
  check_discards(1, discards, 0, 0, 0, 0, title);
endtask

task automatic link_loss_mid_frame();
  string   title = "loss_mid_frame";
  int      discards[4];
  int      generation = u_host.generation[2];
  int      unlocks = fpga_unlocks;
  tb_frame f;

  read_discards(2, discards);
  f = new_frame(2, 1500);
  f.fate = FATE_DROP;
  inject_segment(f, SEG_MAX, 1, 0);
  inject_segment(f, SEG_MAX, 0, 0);
  wait_injected();
  #1us;
  fork cut_forward(5us); join_none
  wait_unlock(unlocks);
  wait_restart(2, title);
  if (((u_host.generation[2] - generation) & 15) != 1)
    sb.error($sformatf("%s: generation stepped by %0d", title, (u_host.generation[2] - generation) & 15));
  f = new_frame(2, 1500);
  wait_room(2, 1500);
  inject_frame(f);
  wait_port_idle(2);
  #20us;
  check_window(2, title);
  check_discards(2, discards, 0, 0, 1, 0, title);
endtask

// Frames of the host's own on ports 0 and 3 while the core resets and the
// return lanes are cut at once. Neither side hears the other until the
// fallback timer of the FPGA expires and it trains the return link.
task automatic link_double_loss();
  string   title = "double_loss";
  realtime start;
  realtime forward_back;
  realtime return_back;
  int      mask = 8'h09;
  int      unlocks = fpga_unlocks;

  u_host.interleave = 1;
  for (int i = 0; i < 6; i++) begin
    void'(u_host.send(0, 2000));
    void'(u_host.send(3, 2000));
  end
  #8us;
  for (int p = 0; p < NPORTS; p++) sb.mark_outstanding(p, FATE_MAYBE);
  u_host.maybe_until = $realtime + 20.0e6;
  start = $realtime;
  fork
    core_reset_request();
    begin
      // The return lanes are cut in the cycle the reset write takes effect.
      @(posedge u_dut.soft_core);
      start = $realtime;
      cut_return(5us);
    end
    begin
      wait_unlock(unlocks, 1.2e9);
      wait (u_host.fpga_locked && u_host.u_rx.locked);
      forward_back = u_host.fpga_lock_time - start;
      return_back = u_host.rx_up_time[$] - start;
    end
  join
  $display("%s: forward link locked %0.1f us and return link %0.1f us after the event", title,
           forward_back / 1.0e6, return_back / 1.0e6);
  if (forward_back > 1.0e9 || return_back > 1.0e9) sb.error($sformatf("%s: relock took over 1 ms", title));
  if (u_host.tap_trained_between(start, start + FALLBACK_TIME - 1.0e6))
    sb.error($sformatf("%s: the return link trained before the fallback time", title));
  if (return_back < FALLBACK_TIME)
    sb.error($sformatf("%s: return link locked %0.1f us after the event, before the fallback time", title,
                       return_back / 1.0e6));
  wait_link_up();

  // LINE RATE ON BOTH PORTS
  begin
    longint busy[NPORTS];
    longint idle[NPORTS];
    int     frames[NPORTS];
    bit     measuring = 1;
    fork
      while (measuring) begin
        for (int p = 0; p < NPORTS; p += 3)
          if (mask[p] && u_host.queued(p) < 4) void'(u_host.send(p, FRAME_MIN));
        #100ns;
      end
      begin
        #20us;
        for (int p = 0; p < NPORTS; p++) phy_counts(p, busy[p], idle[p], frames[p]);
        #30us;
        for (int p = 0; p < NPORTS; p++)
          if (mask[p]) begin
            longint b;
            longint d;
            int     n;
            real    fraction;
            phy_counts(p, b, d, n);
            fraction = (b - busy[p] + 12.0 * (n - frames[p])) / (b - busy[p] + d - idle[p]);
            $display("%s: port %0d line in use %0.2f%%", title, p, 100.0 * fraction);
            if (fraction < 0.995) sb.error($sformatf("%s: port %0d at %0.2f%% of line rate", title, p, 100.0 * fraction));
          end
        measuring = 0;
      end
    join
  end
  drain();
  check_window(0, title);
  check_window(3, title);
endtask

// Received frames on every port while the forward lanes are cut under a
// frame of port 1. The return link must not train, so nothing overruns.
task automatic link_forward_loss_return_runs();
  string   title = "forward_loss_return_runs";
  int      unlocks = fpga_unlocks;
  int      pauses = u_host.pauses;
  int      retrains = u_host.retrains;
  longint  counts_before[NPORTS][RXC_COUNT];
  bit      feeding = 1;
  realtime cut_at;
  realtime locked_at;
  int      returned_during;
  tb_frame f;

  rx_account_start(counts_before);
  fork
    while (feeding) begin
      for (int p = 0; p < NPORTS; p++) if (phy_rx_queued(p) < 3) void'(rx_frame(p, 64));
      #100ns;
    end
    begin
      #10us;
      f = new_frame(1, 1500);
      f.fate = FATE_DROP;
      inject_segment(f, SEG_MAX, 1, 0);
      inject_segment(f, SEG_MAX, 0, 0);
      wait_injected();
      cut_at = $realtime;
      returned_during = rx_clean.sum();
      fork cut_forward(5us); join_none
      wait_unlock(unlocks);
      forward_relock(cut_at, title, locked_at);
      returned_during = rx_clean.sum() - returned_during;
      wait_restart(1, title);
      #20us;
      feeding = 0;
    end
  join
  rx_drain();
  rx_settle();
  $display("%s: forward link locked %0.1f us after the cut, %0d received frames returned meanwhile", title,
           (locked_at - cut_at) / 1.0e6, returned_during);
  if (u_host.tap_trained_between(cut_at, locked_at + TRAIN_MARGIN))
    sb.error($sformatf("%s: the return link trained during the forward loss", title));
  if (returned_during == 0) sb.error($sformatf("%s: no received frame came back during the forward retrain", title));
  if (u_host.pauses == pauses) sb.error($sformatf("%s: the host did not pause", title));
  if (u_host.retrains == retrains) sb.error($sformatf("%s: the host did not train the forward link", title));
  rx_account(counts_before, title, 0);
  f = new_frame(1, 1500);
  wait_room(1, 1500);
  inject_frame(f);
  wait_port_idle(1);
endtask

task automatic link_return_loss_only();
  string   title = "return_loss_only";
  int      retrains = u_host.retrains;
  int      generations = u_host.generation_changes;
  int      relocks = u_host.rx_lock_losses;
  int      discards[NPORTS][4];
  logic [23:0] sent_before[NPORTS];
  int      sent_during = 0;
  bit      feeding = 1;
  realtime cut_at;

  for (int p = 0; p < NPORTS; p++) read_discards(p, discards[p]);
  u_host.interleave = 1;
  fork
    while (feeding) begin
      for (int p = 0; p < NPORTS; p++) if (u_host.queued(p) < 3) void'(u_host.send(p, 64));
      #100ns;
    end
    begin
      #5us;
      foreach (sent_before[p]) sent_before[p] = u_host.sent[p];
      cut_at = $realtime;
      cut_return(5us);
      foreach (sent_before[p]) sent_during += int'(u_host.sent[p] - sent_before[p]);
      wait (u_host.u_rx.locked);
      #10us;
      feeding = 0;
    end
  join
  drain();
  if (!u_host.tap_trained_between(cut_at, u_host.rx_up_time[$]))
    sb.error($sformatf("%s: the FPGA did not train the return link", title));
  if (u_host.retrains != retrains) sb.error($sformatf("%s: host trained %0d times", title, u_host.retrains - retrains));
  if (sent_during == 0) sb.error($sformatf("%s: host sent nothing while its receiver was unlocked", title));
  if (u_host.rx_lock_losses == relocks) sb.error($sformatf("%s: the return link never lost its lock", title));
  if (u_host.generation_changes != generations) sb.error($sformatf("%s: generation stepped", title));
  for (int p = 0; p < NPORTS; p++) check_discards(p, discards[p], 0, 0, 0, 0, title);
  $display("%s: %0d bytes sent while the return link was down", title, sent_during);
endtask

task automatic link_core_reset_mid_frame();
  string   title = "core_reset_mid_frame";
  int      epoch = u_host.epoch[4];
  int      unlocks = fpga_unlocks;
  tb_frame f;

  f = new_frame(4, 2000);
  f.fate = FATE_DROP;
  inject_segment(f, SEG_MAX, 1, 0);
  inject_segment(f, SEG_MAX, 0, 0);
  wait_injected();
  #1us;
  core_reset_request();
  wait_unlock(unlocks);
  wait_restart(4, title);

  // Empty means the free page list full again and every port holding only
  // its two reset pages.
  begin
    logic [31:0] status;
    u_host.reg_read(REG_STATUS, status);
    if (!status[3]) sb.error($sformatf("%s: queue manager not ready after the restart", title));
    for (int p = 0; p < NPORTS; p++)
      if (u_dut.u_core.u_qm.held[p] != 2)
        sb.error($sformatf("%s: port %0d holds %0d pages after the reset", title, p, u_dut.u_core.u_qm.held[p]));
  end
  if (((u_host.epoch[4] - epoch) & 15) != 1) sb.error($sformatf("%s: epoch stepped by %0d", title, (u_host.epoch[4] - epoch) & 15));
  if (u_host.accepted[4] != 0 || u_host.sent[4] != 0)
    sb.error($sformatf("%s: restart with sent %0d and accepted %0d", title, u_host.sent[4], u_host.accepted[4]));
  check_window(4, title);
endtask

task automatic link_crc_error_mid_frame();
  string   title = "crc_error_mid_frame";
  int      discards[4];
  int      unlocks = fpga_unlocks;
  int      generations = u_host.generation_changes;
  logic [31:0] length_errors;
  logic [31:0] after;
  tb_frame f;

  read_discards(5, discards);
  u_host.reg_read(REG_LINK_LEN_ERR, length_errors);
  f = new_frame(5, 700);
  f.fate = FATE_DROP;
  inject_segment(f, SEG_MAX, 1, 0);
  inject_segment(f, SEG_MAX, 0, 0, 1);
  inject_segment(f, 700 - 2 * SEG_MAX, 0, 1);
  f = new_frame(5, 300);
  inject_frame(f);
  wait_port_idle(5);
  #20us;
  u_host.reg_read(REG_LINK_LEN_ERR, after);
  if (after != length_errors) sb.error($sformatf("%s: the dropped segment was counted as a length error", title));
  if (fpga_unlocks != unlocks || u_host.generation_changes != generations) sb.error($sformatf("%s: the link lost its lock", title));
  check_window(5, title);
  check_discards(5, discards, 1, 0, 0, 0, title);
endtask

task automatic link_crc_error_first_segment();
  string   title = "crc_error_first_segment";
  int      discards[4];
  int      unlocks = fpga_unlocks;
  logic [23:0] accepted = u_host.accepted[6];
  tb_frame f;

  read_discards(6, discards);
  f = new_frame(6, 600);
  f.fate = FATE_DROP;
  inject_frame(f, 0);
  wait_injected();
  #20us;
  if (u_host.accepted[6] - accepted != 600)
    sb.error($sformatf("%s: accepted rose by %0d", title, u_host.accepted[6] - accepted));
  if (fpga_unlocks != unlocks) sb.error($sformatf("%s: the link lost its lock", title));
  check_window(6, title);
  check_discards(6, discards, 1, 0, 0, 0, title);
endtask

// The next request goes out with the given tag. A request with the tag
// just used would be answered from the saved response, so a read comes
// first in that case.
task automatic set_tag(logic [7:0] tag);
  logic [31:0] data;
  if (u_host.tag - 8'd1 == tag) u_host.reg_read(REG_SCRATCH, data);
  u_host.tag = tag;
endtask

// The write-one-to-pulse bit is the receive path reset of port 7, which
// carries no traffic here.
task automatic link_register_response_lost();
  string   title = "register_response_lost";
  int      pulses = soft_rx7_pulses;
  int      repeats = u_host.ctrl_repeats;
  bit      refused;
  logic [31:0] result;

  int      responses;

  set_tag(8'h10);
  responses = resp_count[8'h10];
  fork
    u_host.reg_access(1, REG_SOFT_RESET, 1 << (RST_BIT_RX0 + 7), result, refused);
    begin
      // The cut starts as the link transmitter takes the response.
      wait (u_host.ctrl_pending && u_host.ctrl_sent);
      do @(posedge u_dut.ltx_sclk); while (!(u_dut.ltx_resp_valid && u_dut.ltx_resp_ready));
      cut_return(5us);
    end
  join
  if (soft_rx7_pulses - pulses != 1) sb.error($sformatf("%s: %0d pulses", title, soft_rx7_pulses - pulses));
  if (u_host.ctrl_repeats == repeats) sb.error($sformatf("%s: the request was not repeated", title));
  if (refused || result != 0) sb.error($sformatf("%s: saved response error %0d, data %08h", title, refused, result));
  if (resp_count[8'h10] - responses != 2)
    sb.error($sformatf("%s: %0d responses with tag 10, the first and the saved one expected", title,
                       resp_count[8'h10] - responses));
endtask

task automatic link_register_request_lost();
  string   title = "register_request_lost";
  int      pulses = soft_rx7_pulses;
  bit      refused;
  logic [31:0] result;
  int      responses;

  set_tag(8'h11);
  responses = resp_count[8'h11];
  fork
    u_host.reg_access(1, REG_SOFT_RESET, 1 << (RST_BIT_RX0 + 7), result, refused);
    begin
      wait (u_host.ctrl_pending && u_host.ctrl_sent);
      cut_forward(5us);
    end
  join
  wait_link_up();
  if (soft_rx7_pulses - pulses != 1) sb.error($sformatf("%s: %0d pulses", title, soft_rx7_pulses - pulses));
  if (resp_count[8'h11] - responses != 1)
    sb.error($sformatf("%s: %0d responses with tag 11", title, resp_count[8'h11] - responses));
endtask

task automatic link_register_repeat_in_flight();
  string   title = "register_repeat_in_flight";
  int      pulses = soft_rx7_pulses;
  bit      refused;
  logic [31:0] result;
  logic [31:0] data;
  int      responses[2];

  set_tag(8'h12);
  responses = '{resp_count[8'h12], resp_count[8'h13]};
  fork
    u_host.reg_access(1, REG_SOFT_RESET, 1 << (RST_BIT_RX0 + 7), result, refused);
    begin
      // The same CTRL word once more, a few words behind the first
      wait (u_host.ctrl_pending && u_host.ctrl_sent);
      for (int i = 0; i < 4; i++) inject_word(u_host.idle_word(1));
      inject_word(u_host.ctrl_word);
    end
  join
  #5us;
  u_host.reg_write(REG_SCRATCH, 32'h1357_2468, refused);
  u_host.reg_read(REG_SCRATCH, data);
  if (soft_rx7_pulses - pulses != 1) sb.error($sformatf("%s: %0d pulses", title, soft_rx7_pulses - pulses));
  if (resp_count[8'h12] - responses[0] != 2)
    sb.error($sformatf("%s: %0d responses with tag 12", title, resp_count[8'h12] - responses[0]));
  if (resp_count[8'h13] - responses[1] != 1)
    sb.error($sformatf("%s: %0d responses with tag 13", title, resp_count[8'h13] - responses[1]));
  if (data != 32'h1357_2468) sb.error($sformatf("%s: scratch reads %08h", title, data));
endtask

// A board reset is power-on for the FPGA, after which the first request is
// a write with tag 0. The test makes that write the host's request after
// the pause, so the host sends no read of its own first.
task automatic link_register_first_after_power_on();
  string   title = "register_first_after_power_on";
  bit      refused;
  logic [31:0] result;
  logic [31:0] data;
  string   wrong;
  int      unlocks;

  unlocks = fpga_unlocks;
  for (int p = 0; p < NPORTS; p++) sb.mark_outstanding(p, FATE_MAYBE);
  u_host.restart_request_own = 0;
  hnic_model_power_on();
  rst_n = 1'b0;
  #1us;
  rst_n = 1'b1;
  wait_unlock(unlocks);

  wait (u_host.fpga_locked);
  u_host.tag = 8'h00;
  u_host.reg_access(1, REG_SCRATCH, 32'h00C0_FFEE, result, refused);
  u_host.restart_request_own = 1;
  if (refused || result != 32'h00C0_FFEE) sb.error($sformatf("%s: write answered %08h, error %0d", title, result, refused));
  wait_link_up();
  u_host.reg_read(REG_SCRATCH, data);
  if (data != 32'h00C0_FFEE) sb.error($sformatf("%s: scratch reads %08h, the write was not executed", title, data));

  // Every page limit is back at its power-on value, including those of
  // the ports that the link cases had set to 38.
  wrong = "";
  for (int p = 0; p < NPORTS; p++) begin
    u_host.reg_read(port_reg(p, PREG_PAGE_LIMIT), data);
    if (data != LIMIT_DEFAULT) wrong = {wrong, $sformatf(" port %0d at %0d", p, data)};
  end
  if (wrong != "") sb.error($sformatf("%s: page limits after power-on, %0d expected:%s", title, LIMIT_DEFAULT, wrong));
endtask

// RESPONSE AFTER THE REPEAT DECISION
// The host reports its return receiver unlocked, so the FPGA trains the
// return link and holds the response behind it. IDLE words queued ahead
// of everything else keep the link busy for 26 us. The host decides to
// repeat after 20 us, the hold-off ends at 22 us, and the response arrives
// while the repeat still waits. That response must complete the request.
localparam int LATE_HOLD_WORDS = 2640;    // 22 us of IDLE words reporting the receiver unlocked
localparam int LATE_TAIL_WORDS = 480;     // 4 us reporting it locked

task automatic test_late_response();
  int          repeats = u_host.ctrl_repeats;
  int          pulses = soft_rx7_pulses;
  int          responses;
  logic [7:0]  request_tag;
  bit          refused;
  logic [31:0] result;
  realtime     units_done;

  u_host.hold_off = 1;
  #2us;
  request_tag = u_host.tag;
  responses = resp_count[request_tag];
  fork
    u_host.reg_access(1, REG_SOFT_RESET, 1 << (RST_BIT_RX0 + 7), result, refused);
    begin
      wait (u_host.ctrl_pending && u_host.ctrl_sent);
      for (int i = 0; i < LATE_HOLD_WORDS; i++) inject_word(u_host.idle_word(0));
      for (int i = 0; i < LATE_TAIL_WORDS; i++) inject_word(u_host.idle_word(1));
      u_host.hold_off = 0;
      wait_injected();
      units_done = $realtime;
    end
  join
  #10us;

  if (u_host.ctrl_repeats == repeats) sb.error("late response: the host never decided to repeat");
  if (u_host.tag_answered[request_tag] == 0 || u_host.tag_answered[request_tag] > units_done)
    sb.error("late response: the request was not completed by the response held behind training");
  if (resp_count[request_tag] - responses != 1)
    sb.error($sformatf("late response: %0d responses with tag %0d, the repeat must not go out",
                       resp_count[request_tag] - responses, request_tag));
  if (soft_rx7_pulses - pulses != 1) sb.error($sformatf("late response: %0d pulses", soft_rx7_pulses - pulses));
  if (refused || result != 0) sb.error($sformatf("late response: error %0d, data %08h", refused, result));
  $display("late response: repeat decided, response taken %0.1f us before the queued words ended",
           (units_done - u_host.tag_answered[request_tag]) / 1.0e6);
  random_traffic(8);
endtask
