// Named tests, shared by the top with the FPGA and the loopback top.

string   test_name = "random";
bit      full_length;
string   case_file;
bit      limits_changed;
realtime test_timeout = 5.0e9;     // ps

// HELPERS
function automatic int random_length();
  int r = $urandom_range(99);
  if (r < 40) return $urandom_range(127, FRAME_MIN);
  if (r < 80) return $urandom_range(1514, 128);
  if (r < 95) return $urandom_range(4000, 1515);
  return $urandom_range(FRAME_MAX, 4001);
endfunction

function automatic int window(int p, int limit);
  return (limit - 2) * PAGE_BYTES;
endfunction

task automatic wait_link_up();
  realtime start = $realtime;
  forever begin
    bit up = 1;
    for (int p = 0; p < NPORTS; p++) if (u_host.blocked[p]) up = 0;
    if (up) break;
    if ($realtime - start > 2.0e9) begin
      sb.error("link not up within 2 ms");
      break;
    end
    #100ns;
  end
endtask

task automatic wait_port_idle(int p, realtime limit = 2.0e9);
  realtime start = $realtime;
  while (u_host.queued(p) > 0 || sb.pending(p) > 0) begin
    if ($realtime - start > limit) begin
      sb.error($sformatf("port %0d not idle after %0.1f us", p, limit / 1.0e6));
      break;
    end
    #100ns;
  end
endtask

task automatic wait_queue_below(int p, int count);
  while (u_host.queued(p) >= count) #50ns;
endtask

task automatic drain(realtime limit = 3.0e9);
  realtime start = $realtime;
  while (u_host.queued_all() > 0 || sb.pending_required() > 0) begin
    if ($realtime - start > limit) begin
      sb.error($sformatf("traffic not drained after %0.1f us", limit / 1.0e6));
      break;
    end
    #200ns;
  end
  // two rounds of STATUS words, so the host sees the final credit
  #20us;
endtask

task automatic reg_expect(logic [15:0] address, logic [31:0] value, string what);
  logic [31:0] data;
  u_host.reg_read(address, data);
  if (data !== value)
    sb.error($sformatf("%s: register %04h reads %08h, expected %08h", what, address, data, value));
endtask

task automatic read_counter(int p, logic [15:0] offset, output int value);
  logic [31:0] data;
  u_host.reg_read(port_reg(p, offset), data);
  value = data;
endtask

task automatic set_limit(int p, int pages, bit expect_refused);
  bit refused;
  u_host.reg_write(port_reg(p, PREG_PAGE_LIMIT), pages, refused);
  if (refused != expect_refused)
    sb.error($sformatf("limit %0d on port %0d %s", pages, p,
                       refused ? "refused" : "accepted"));
  limits_changed = 1;
endtask

// Random traffic on the given ports until count frames are queued.
task automatic random_traffic(int count, int ports = 8'hFF, int depth = 4);
  for (int i = 0; i < count; i++) begin
    int p;
    do p = $urandom_range(NPORTS - 1); while (!ports[p]);
    wait_queue_below(p, depth);
    void'(u_host.send(p, random_length()));
  end
endtask

// Final checks common to every test.
task automatic finish_checks();
  drain();
  sb.check_drained();
  for (int p = 0; p < NPORTS; p++) begin
    if (u_host.sent[p] != u_host.accepted[p])
      sb.error($sformatf("port %0d: host charged %0d bytes, FPGA accepted %0d", p,
                         u_host.sent[p], u_host.accepted[p]));
    if (!limits_changed && u_host.credit_limit[p] - u_host.accepted[p] != 24'(window(p, LIMIT_DEFAULT)))
      sb.error($sformatf("port %0d: idle credit window %0d bytes, expected %0d", p,
                         u_host.credit_limit[p] - u_host.accepted[p], window(p, LIMIT_DEFAULT)));
  end
  if (u_host.u_tx.underruns > 0)
    sb.error($sformatf("host link ran dry %0d times", u_host.u_tx.underruns));
  rx_final_checks();
`ifdef HNIC_DUT
  model_final_checks();
  link_final_checks();
`endif
endtask

// TESTS
localparam int RANDOM_FULL_FRAMES = 20000;

// With +part=K and +parts=N the run sends the K-th share of the frames and
// reseeds the stimulus from the simulator seed and K, so that the parts of
// a full-length run can run side by side. The planted fault sends one
// frame fewer than the share.
task automatic test_random();
  int count = full_length ? RANDOM_FULL_FRAMES : 150;
  int parts = 1;
  int part = 1;
  int seed = 1;
  int sent;
  int checked = sb.clean_checked;
  u_host.interleave = 1;

  // SHARE OF THE FRAMES
  if ($value$plusargs("parts=%d", parts)) begin
    if (!$value$plusargs("part=%d", part) || parts < 1 || part < 1 || part > parts) begin
      sb.error($sformatf("random: part %0d of %0d is not a part", part, parts));
      return;
    end
    void'($value$plusargs("verilator+seed+%d", seed));
    void'($urandom(seed * 7919 + part));
    count = count / parts + (part <= count % parts ? 1 : 0);
  end

  sent = $test$plusargs("fault=share_short") ? count - 1 : count;
  random_traffic(sent);
  drain();
  checked = sb.clean_checked - checked;
  $display("random part %0d of %0d: %0d frames sent, %0d checked", part, parts, sent, checked);
  if (checked != count)
    sb.error($sformatf("random part %0d: %0d frames checked of a share of %0d", part, checked, count));
endtask

// Frames end at byte 231 or exactly at byte 255 of a page. Every other
// frame waits for the reader to catch up with the writer first.
task automatic test_page_cross();
  int stream[NPORTS];
  int count = full_length ? 2000 : 96;
  u_host.interleave = 1;
  u_host.seg_min = 200;
  u_host.seg_max = 256;
  for (int i = 0; i < count; i++) begin
    int p = i % NPORTS;
    int end_byte = (i / NPORTS) % 2 ? 255 : 231;
    int length = (end_byte - stream[p]) & 255;
    length += PAGE_BYTES * $urandom_range(3, 1);
    if (length < FRAME_MIN) length += PAGE_BYTES;
    if ((i / (2 * NPORTS)) % 2) wait_port_idle(p);
    wait_queue_below(p, 2);
    void'(u_host.send(p, length + 1));
    stream[p] = (stream[p] + length + 1) & 255;
  end
endtask

task automatic test_back_to_back();
  u_host.interleave = 2;
  u_host.seg_min = 1;
  u_host.seg_max = 20;
  random_traffic(full_length ? 4000 : 80);
  u_host.seg_max = 256;
  for (int i = 0; i < (full_length ? 400 : 16); i++) begin
    tb_frame f = u_host.send(i % NPORTS, $urandom_range(300, FRAME_MIN));
    for (int left = f.length(); left > 0; ) begin
      int size = left > 2 ? $urandom_range(2, 1) : left;
      f.segments.push_back(size);
      left -= size;
    end
  end
endtask

// Frames that fill every port's window exactly, from a write pointer at
// byte 255, while shaping holds the MACs back.
task automatic test_full_queue();
  u_host.interleave = 0;
  for (int p = 0; p < NPORTS; p++) void'(u_host.send(p, 255));
  drain();
  hold_ports(1);
  for (int p = 0; p < NPORTS; p++) begin
    for (int j = 0; j < 3; j++) void'(u_host.send(p, FRAME_MAX));
    void'(u_host.send(p, window(p, LIMIT_DEFAULT) - 3 * FRAME_MAX));
  end
  while (u_host.queued_all() > 0) #100ns;
  #20us;
  for (int p = 0; p < NPORTS; p++)
    if (u_host.room(p) != 0)
      sb.error($sformatf("port %0d: %0d bytes of credit left with the window sent", p, u_host.room(p)));
  hold_ports(0);
endtask

// One port at the largest limit holds 60-byte frames up to its credit,
// which is 1,015 frames in a window of 238 pages.
task automatic test_limit_240();
  int frames = 0;
  // A lowered limit only withholds credit, so the other ports pass their
  // surplus pages of credit through before port 0 can be raised.
  for (int p = 1; p < NPORTS; p++) set_limit(p, 93, 0);
  for (int p = 1; p < NPORTS; p++)
    for (int i = 0; i < 3; i++) void'(u_host.send(p, 2000));
  drain();
  set_limit(0, LIMIT_MAX, 0);
  reg_expect(port_reg(0, PREG_PAGE_LIMIT), LIMIT_MAX, "limit 240");
  hold_ports(1, 1);
  #20us;
  while (u_host.room(0) - FRAME_MIN * u_host.queued(0) >= FRAME_MIN) begin
    void'(u_host.send(0, FRAME_MIN));
    frames++;
  end
  while (u_host.queued(0) > 0) #100ns;
  #20us;
  if (frames != (LIMIT_MAX - 2) * PAGE_BYTES / FRAME_MIN)
    sb.error($sformatf("port 0: %0d frames of credit at limit 240", frames));
  if (u_host.room(0) >= FRAME_MIN)
    sb.error($sformatf("port 0: %0d bytes of credit left after %0d frames", u_host.room(0), frames));
  hold_ports(0, 1);
  drain(5.0e9);
  set_limit(0, LIMIT_DEFAULT, 0);
  for (int p = 1; p < NPORTS; p++) set_limit(p, LIMIT_DEFAULT, 0);
endtask

// Limits outside 38 to 240, or summing above 896, are refused.
task automatic test_limit_refuse();
  logic [31:0] data;
  bit refused;
  u_host.reg_access(1, port_reg(1, PREG_PAGE_LIMIT), LIMIT_MAX + 1, data, refused);
  if (!refused || data != LIMIT_DEFAULT) sb.error($sformatf("limit 241: refused %0d, value %0d", refused, data));
  u_host.reg_access(1, port_reg(1, PREG_PAGE_LIMIT), LIMIT_MIN - 1, data, refused);
  if (!refused || data != LIMIT_DEFAULT) sb.error($sformatf("limit 37: refused %0d, value %0d", refused, data));
  u_host.reg_access(1, port_reg(0, PREG_PAGE_LIMIT), 225, data, refused);
  if (!refused || data != LIMIT_DEFAULT) sb.error($sformatf("limit 225 with sum 1009: refused %0d, value %0d", refused, data));
  u_host.reg_access(1, port_reg(1, PREG_PAGE_LIMIT), LIMIT_MIN, data, refused);
  if (refused || data != LIMIT_MIN) sb.error($sformatf("limit 38: refused %0d, value %0d", refused, data));
  u_host.reg_access(1, port_reg(0, PREG_PAGE_LIMIT), 112 + 112 - LIMIT_MIN, data, refused);
  if (refused || data != 186) sb.error($sformatf("limit 186 with sum 896: refused %0d, value %0d", refused, data));
  for (int p = 0; p < NPORTS; p++) reg_expect(port_reg(p, PREG_PAGE_LIMIT), p == 0 ? 186 : p == 1 ? 38 : 112, "limits after refusals");
  random_traffic(full_length ? 2000 : 60);
  drain();
  set_limit(0, LIMIT_DEFAULT, 0);
  set_limit(1, LIMIT_DEFAULT, 0);
  limits_changed = 1;
endtask

// Declared lengths that the segments do not add up to, or out of range.
task automatic test_length_mismatch();
  int initial_count[NPORTS];
  int final_count[NPORTS];
  int bad[NPORTS];
  int deltas[] = '{-1, 1, -300, 200};
  for (int p = 0; p < NPORTS; p++) read_counter(p, PREG_DISC_LEN, initial_count[p]);
  for (int i = 0; i < (full_length ? 400 : 40); i++) begin
    int p = $urandom_range(NPORTS - 1);
    tb_frame f;
    wait_queue_below(p, 3);
    case (i % 4)
      0: f = u_host.send(p, random_length());
      1: begin
        f = u_host.send(p, $urandom_range(2000, 400));
        f.declared += deltas[$urandom_range(3)];
        f.fate = FATE_DROP;
      end
      2: begin
        f = u_host.send(p, $urandom_range(1) ? FRAME_MIN - 1 : FRAME_MAX + 1);
        f.fate = FATE_DROP;
      end
      default: f = u_host.send(p, FRAME_MIN);
    endcase
    if (f.fate == FATE_DROP) bad[p]++;
  end
  drain();
  for (int p = 0; p < NPORTS; p++) begin
    read_counter(p, PREG_DISC_LEN, final_count[p]);
    if (final_count[p] - initial_count[p] != bad[p])
      sb.error($sformatf("port %0d: length discards counted %0d, sent %0d", p, final_count[p] - initial_count[p], bad[p]));
  end
endtask

// A wrong payload CRC in one segment discards the frame and keeps the link.
task automatic test_crc_error();
  int initial_count[NPORTS];
  int final_count[NPORTS];
  int bad[NPORTS];
  int retrains = u_host.retrains;
  int generations = u_host.generation_changes;
  for (int p = 0; p < NPORTS; p++) read_counter(p, PREG_DISC_CRC, initial_count[p]);
  for (int i = 0; i < (full_length ? 400 : 40); i++) begin
    int p = $urandom_range(NPORTS - 1);
    tb_frame f;
    wait_queue_below(p, 3);
    f = u_host.send(p, random_length());
    if (i % 3 == 1) begin
      u_host.plan_segments(f);
      f.bad_crc_segment = $urandom_range(f.segments.size() - 1);
      f.fate = FATE_DROP;
      bad[p]++;
    end
  end
  drain();
  for (int p = 0; p < NPORTS; p++) begin
    read_counter(p, PREG_DISC_CRC, final_count[p]);
    if (final_count[p] - initial_count[p] != bad[p])
      sb.error($sformatf("port %0d: CRC discards counted %0d, sent %0d", p, final_count[p] - initial_count[p], bad[p]));
  end
  if (u_host.retrains != retrains) sb.error("CRC errors made the link retrain");
  if (u_host.generation_changes != generations)
    sb.error($sformatf("generation stepped %0d times by CRC errors", u_host.generation_changes - generations));
endtask

// Single 64-byte frames to idle ports. The scoreboard checks the bound.
task automatic test_latency();
  int count = full_length ? 2000 : 64;
  int start_count = sb.latency_count;
  for (int i = 0; i < count; i++) begin
    int p = $urandom_range(NPORTS - 1);
    wait_port_idle(p);
    #($urandom_range(1500, 200) * 1ns);
    void'(u_host.send(p, FRAME_MIN));
  end
  drain();
  if (sb.latency_count - start_count < count)
    sb.error($sformatf("latency measured on %0d of %0d frames", sb.latency_count - start_count, count));
endtask

function automatic int rate_length(bit mixed);
  return mixed ? random_length() : FRAME_MIN;
endfunction

typedef enum int {DUPLEX_64, DUPLEX_MIXED, DUPLEX_JUMBO} duplex_e;

// Shaping with rate and burst 0 never lets the token level go positive, so
// it holds a port completely. A burst above 0 would let the first frames
// through at once.
task automatic hold_ports(bit hold, int mask = 8'hFF);
  bit refused;
  if (hold) u_host.shaping_held = 1;
  for (int p = 0; p < NPORTS; p++) begin
    if (!mask[p]) continue;
    if (hold) begin
      u_host.reg_write(port_reg(p, PREG_SHAPE_RATE), 0, refused);
      u_host.reg_write(port_reg(p, PREG_SHAPE_BURST), 0, refused);
    end
    u_host.reg_write(port_reg(p, PREG_SHAPE_CTRL), hold, refused);
  end
  if (!hold) u_host.shaping_held = 0;
endtask

// Line use of a port, frames plus their 12-byte gaps over all byte times.
longint rate_busy[NPORTS];
longint rate_idle[NPORTS];
int     rate_frames[NPORTS];

function automatic void phy_counts(int n, output longint busy, output longint idle, output int frames);
  case (n)
    0: begin busy = g_phy[0].u_phy.busy_bytes; idle = g_phy[0].u_phy.idle_bytes; frames = g_phy[0].u_phy.frames; end
    1: begin busy = g_phy[1].u_phy.busy_bytes; idle = g_phy[1].u_phy.idle_bytes; frames = g_phy[1].u_phy.frames; end
    2: begin busy = g_phy[2].u_phy.busy_bytes; idle = g_phy[2].u_phy.idle_bytes; frames = g_phy[2].u_phy.frames; end
    3: begin busy = g_phy[3].u_phy.busy_bytes; idle = g_phy[3].u_phy.idle_bytes; frames = g_phy[3].u_phy.frames; end
    4: begin busy = g_phy[4].u_phy.busy_bytes; idle = g_phy[4].u_phy.idle_bytes; frames = g_phy[4].u_phy.frames; end
    5: begin busy = g_phy[5].u_phy.busy_bytes; idle = g_phy[5].u_phy.idle_bytes; frames = g_phy[5].u_phy.frames; end
    6: begin busy = g_phy[6].u_phy.busy_bytes; idle = g_phy[6].u_phy.idle_bytes; frames = g_phy[6].u_phy.frames; end
    default: begin busy = g_phy[7].u_phy.busy_bytes; idle = g_phy[7].u_phy.idle_bytes; frames = g_phy[7].u_phy.frames; end
  endcase
endfunction

// All eight ports kept busy, rate measured at the PHYs. Every queue takes
// about 12 KB first, because the link share of one port is only a few
// percent above its line rate.
task automatic line_rate(bit mixed);
  realtime span = full_length ? 1.0e9 : 60.0e6;
  bit      measuring = 1;
  u_host.interleave = 0;
  u_host.seg_min = SEG_MAX;
  u_host.seg_max = SEG_MAX;
  hold_ports(1);
  for (int p = 0; p < NPORTS; p++)
    for (int queued = 0; queued < 12000; ) begin
      tb_frame f = u_host.send(p, rate_length(mixed));
      queued += f.length();
    end
  while (u_host.queued_all() > 0) #100ns;
  #5us;
  hold_ports(0);
  fork
    begin
      #10us;
      for (int p = 0; p < NPORTS; p++) phy_counts(p, rate_busy[p], rate_idle[p], rate_frames[p]);
      #(span);
      for (int p = 0; p < NPORTS; p++) begin
        longint busy;
        longint idle;
        int     frames;
        real    fraction;
        phy_counts(p, busy, idle, frames);
        busy -= rate_busy[p];
        idle -= rate_idle[p];
        frames -= rate_frames[p];
        fraction = (busy + 12.0 * frames) / (busy + idle);
        $display("port %0d: %0d frames in %0.0f us, %0.4f Mframe/s, line in use %0.2f%%", p, frames,
                 span / 1.0e6, frames * 1.0e6 / span, 100.0 * fraction);
        if (fraction < 0.995)
          sb.error($sformatf("port %0d below line rate (%0.2f%%)", p, 100.0 * fraction));
      end
      measuring = 0;
    end
    while (measuring) begin
      for (int p = 0; p < NPORTS; p++)
        if (u_host.queued(p) < 4) void'(u_host.send(p, rate_length(mixed)));
      #100ns;
    end
  join
endtask

// Stop the host's link clock with frames open on every port, then restart.
task automatic test_link_loss();
  int initial_count[NPORTS];
  int final_count[NPORTS];
  int dropped = 0;
  int counted = 0;
  realtime stopped;
  realtime restart;
  realtime retrain;
  bit refused;
  u_host.reg_write(REG_SCRATCH, 32'hC0DE_5A17, refused);
  set_limit(3, 100, 0);
  for (int p = 0; p < NPORTS; p++) read_counter(p, PREG_DISC_LINK, initial_count[p]);
  u_host.interleave = 1;
  u_host.seg_max = 64;
  for (int p = 0; p < NPORTS; p++)
    for (int i = 0; i < 3; i++) void'(u_host.send(p, $urandom_range(3000, 1000)));
  #($urandom_range(20, 8) * 1us);
  // The stop must outlast the 3.41 us clock alarm of the FPGA.
  u_host.link_stop();
  stopped = $realtime;
  for (int p = 0; p < NPORTS; p++)
    foreach (sb.expected[p][i]) if (sb.expected[p][i].fate == FATE_DROP) dropped++;
  #($urandom_range(20, 5) * 1us);
  restart = $realtime;
  u_host.link_start();
  wait (u_host.fpga_locked);
  retrain = u_host.fpga_lock_time - restart;
  $display("retrain after link loss: %0.1f us from restart, %0.1f us from the stop", retrain / 1.0e6,
           (u_host.fpga_lock_time - stopped) / 1.0e6);
  if (retrain > 1.0e9) sb.error($sformatf("retrain took %0.1f us, bound 1 ms", retrain / 1.0e6));
  wait_link_up();
  u_host.seg_max = 256;
  reg_expect(REG_SCRATCH, 32'hC0DE_5A17, "scratch after link loss");
  reg_expect(port_reg(3, PREG_PAGE_LIMIT), 100, "limit after link loss");
  for (int p = 0; p < NPORTS; p++) begin
    read_counter(p, PREG_DISC_LINK, final_count[p]);
    counted += final_count[p] - initial_count[p];
  end
  if (dropped == 0) sb.error("no frame was open at the link loss");
  if (counted == 0 || counted > dropped + NPORTS)
    sb.error($sformatf("link discards counted %0d, frames cut by the loss %0d", counted, dropped));
  $display("link loss: %0d frames open at the host, %0d discards counted", dropped, counted);
  random_traffic(full_length ? 2000 : 40);
  drain();
  set_limit(3, LIMIT_DEFAULT, 0);
  limits_changed = 0;
endtask

`ifdef HNIC_DUT
// Soft reset of one domain in mid-traffic, with register reads kept going
// across it. The reset probes check the transfer attempted in the first
// cycle after the reset ends, and a probe that saw none fails the test.
int  first_cycle_reached[string];         // by reset name, probes that saw the first-cycle transfer
bit  first_cycle_idle_fault;

initial first_cycle_idle_fault = $test$plusargs("fault=first_cycle_idle");

task automatic domain_reset(int reset_bit, string name, int frames = 24);
  bit      refused;
  int      epochs = u_host.epoch_changes;
  int      generations = u_host.generation_changes;
  int      epoch_before[NPORTS];
  int      offered_before[RP_COUNT];
  bit      probe_armed[RP_COUNT];
  logic [31:0] data;
  foreach (epoch_before[p]) epoch_before[p] = u_host.epoch[p];
  u_host.interleave = 1;
  random_traffic(frames);

  // FRAMES WAITING FOR THE MACS
  // Every port is held by shaping while it takes three jumbo frames, then
  // released. Each MAC is then in mid-frame at the reset and has two more
  // frames queued behind it, so the reader offers a word to every MAC in
  // the first cycle after the reset. The planted fault drains instead.
  if (reset_bit == RST_BIT_TX) begin
    drain();
    if (!first_cycle_idle_fault) begin
      hold_ports(1);
      for (int p = 0; p < NPORTS; p++)
        for (int i = 0; i < 3; i++) void'(u_host.send(p, FRAME_MAX));
      while (u_host.queued_all() > 0) #100ns;
      hold_ports(0);
      wait_mac_work();
    end
  end
  // Frames received around a reset of their port or of the return side
  // may be cut or lost.
  if (reset_bit == RST_BIT_LTX || reset_bit >= RST_BIT_RX0)
    for (int p = 0; p < NPORTS; p++)
      if (reset_bit == RST_BIT_LTX || p == reset_bit - RST_BIT_RX0)
        for (int i = 0; i < 3; i++) begin
          int id = rx_frame(p, $urandom_range(1000, 64));
          rx_set_maybe(p, id, 0);
        end
  #5us;
  foreach (mac_waiting[n]) mac_waiting[n] = 0;
  offered_before = first_cycle_offered;
  arm_reset_probes(reset_bit);
  foreach (probe_armed[k]) probe_armed[k] = reset_probes[k].armed;
  if (reset_bit == RST_BIT_LRX) u_host.note_loss();
  if (reset_bit == RST_BIT_CORE || reset_bit == RST_BIT_TX) begin
    for (int p = 0; p < NPORTS; p++) sb.mark_outstanding(p, FATE_MAYBE);
    u_host.maybe_until = $realtime + 20.0e6;
  end
  u_host.reg_write(REG_SOFT_RESET, 32'h1 << reset_bit, refused);
  fork
    begin
      for (int i = 0; i < (frames < 24 ? 10 : 40); i++) begin
        u_host.reg_read(REG_SCRATCH, data);
        if (data != 32'h0BAD_F00D) sb.error($sformatf("scratch reads %08h after %s reset", data, name));
      end
    end
    random_traffic(full_length ? 1000 : frames < 24 ? frames : 40);
  join
  wait_link_up();
  drain();
  rx_drain();
  check_reset_probes(name);

  // FIRST-CYCLE TRANSFERS REACHED
  first_cycle_reached[name] = 0;
  for (int k = 0; k < RP_COUNT; k++) begin
    if (!probe_armed[k]) continue;
    if (first_cycle_offered[k] == offered_before[k])
      sb.error($sformatf("%s reset: first-cycle %s not reached", name, reset_probes[k].name));
    else
      first_cycle_reached[name]++;
  end
  if (reset_bit == RST_BIT_TX)
    for (int n = 0; n < NPORTS; n++)
      if (!mac_waiting[n])
        sb.error($sformatf("%s reset: first-cycle word to the MAC of port %0d not reached", name, n));
  $display("%s reset: first-cycle transfer reached on %0d probes", name, first_cycle_reached[name]);

  if (reset_bit == RST_BIT_CORE) begin
    for (int p = 0; p < NPORTS; p++)
      if (((u_host.epoch[p] - epoch_before[p]) & 15) != 1)
        sb.error($sformatf("port %0d: epoch went from %0d to %0d over one core reset", p,
                           epoch_before[p], u_host.epoch[p]));
  end else if (u_host.epoch_changes != epochs) begin
    sb.error($sformatf("epoch stepped by the %s reset", name));
  end
  if (reset_bit == RST_BIT_CORE)
    $display("first packer entry %0d cycles after the core reset ended", first_entry_delay);
  if (reset_bit == RST_BIT_LRX && u_host.generation_changes == generations)
    sb.error("generation not stepped by the link receiver reset");
  $display("%s reset: %0d epoch changes, %0d generation changes, %0d register repeats", name,
           u_host.epoch_changes - epochs, u_host.generation_changes - generations, u_host.ctrl_repeats);
endtask

task automatic test_core_reset();
  bit refused;
  u_host.reg_write(REG_SCRATCH, 32'h0BAD_F00D, refused);
  domain_reset(RST_BIT_CORE, "core");
endtask

task automatic test_domain_resets();
  bit refused;
  u_host.reg_write(REG_SCRATCH, 32'h0BAD_F00D, refused);
  domain_reset(RST_BIT_CORE, "core");
  domain_reset(RST_BIT_LRX, "link receiver");
  domain_reset(RST_BIT_LTX, "link transmitter");
  domain_reset(RST_BIT_TX, "MAC transmit");
  for (int n = 0; n < NPORTS; n++)
    domain_reset(RST_BIT_RX0 + n, $sformatf("MAC receive %0d", n), full_length ? 24 : 6);

  // DOMAINS REACHED
  if (first_cycle_reached.num() != 4 + NPORTS)
    sb.error($sformatf("%0d domains reset, %0d expected", first_cycle_reached.num(), 4 + NPORTS));
  foreach (first_cycle_reached[name])
    if (first_cycle_reached[name] == 0) sb.error($sformatf("%s reset: no first-cycle transfer reached", name));
endtask

task automatic wait_mac_work();
  realtime start = $realtime;
  forever begin
    for (int n = 0; n < NPORTS; n++) if (mac_has_work(n)) return;
    if ($realtime - start > 100.0e6) begin
      sb.error("no port has a frame waiting for its MAC");
      return;
    end
    #100ns;
  end
endtask

// An error planted in a middle word of a lone frame, the n-th buffer write
// after the frame is queued.
task automatic planted_error(int p, int length, int nth_write, int bits, fate_e fate);
  tb_frame f;
  longint  reads = tb_ram_injected_reads();
  wait_port_idle(p);
  #2us;
  ram_error_arm(nth_write, bits);
  f = u_host.send(p, length);
  f.fate = fate;
  wait_port_idle(p);
  #10us;
  ram_error_clear();
  if (tb_ram_injected_reads() == reads) sb.error("no read of the buffer met the planted error");
endtask

task automatic test_ecc_single();
  int initial_count;
  int final_count;
  logic [31:0] data;
  u_host.reg_read(REG_ECC_SEC_COUNT, data);
  initial_count = data;
  for (int i = 0; i < 4; i++) planted_error(i, 1000, 12 + i, 1, FATE_OK);
  u_host.reg_read(REG_ECC_SEC_COUNT, data);
  final_count = data;
  if (final_count - initial_count != 4) sb.error($sformatf("SEC counter stepped by %0d for 4 single errors", final_count - initial_count));
  random_traffic(full_length ? 1000 : 30);
endtask

task automatic test_ecc_double();
  logic [31:0] data;
  logic [31:0] initial_count;
  int cut_before = sb.received_cut[2];
  bit refused;
  u_host.reg_read(REG_ECC_DED_COUNT, initial_count);
  planted_error(1, 1000, 12, 2, FATE_DROP);
  u_host.reg_read(REG_ECC_STICKY, data);
  if (!data[0]) sb.error("DED flag not set after a dropped frame");
  u_host.reg_read(REG_ECC_DED_ADDR, data);
  if (data != ram_error_address()) sb.error($sformatf("DED address %0d, planted at %0d", data, ram_error_address()));
  u_host.reg_write(REG_ECC_STICKY, 1, refused);
  planted_error(2, 5000, 95, 2, FATE_CUT);
  if (sb.received_cut[2] != cut_before + 1) sb.error("long frame with a double error was not cut off");
  u_host.reg_read(REG_ECC_STICKY, data);
  if (!data[0]) sb.error("DED flag not set after a cut-off frame");
  u_host.reg_read(REG_ECC_DED_COUNT, data);
  if (data - initial_count != 2) sb.error($sformatf("DED counter stepped by %0d for 2 double errors", data - initial_count));
  random_traffic(full_length ? 1000 : 30);
endtask
`endif

// REPLAY OF tests/cases
function automatic void split_words(string line, ref string words[$]);
  string word = "";
  words.delete();
  for (int i = 0; i < line.len(); i++) begin
    if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
      if (word.len() > 0) words.push_back(word);
      word = "";
    end else begin
      word = {word, string'(line[i])};
    end
  end
  if (word.len() > 0) words.push_back(word);
endfunction

// Every argument must be a decimal number.
function automatic bit numbers(const ref string words[$], output int values[$]);
  values.delete();
  for (int i = 1; i < words.size(); i++) begin
    for (int k = 0; k < words[i].len(); k++)
      if (words[i][k] < "0" || words[i][k] > "9") return 0;
    values.push_back(words[i].atoi());
  end
  return 1;
endfunction

task automatic test_case_file();
  int    fd;
  string line;
  string words[$];
  int    values[$];
  int    number = 0;
  fd = $fopen(case_file, "r");
  if (fd == 0) begin
    sb.error($sformatf("cannot open case file %s", case_file));
    return;
  end
  while ($fgets(line, fd)) begin
    bit ok;
    number++;
    split_words(line, words);
    if (words.size() == 0 || words[0][0] == "#") continue;
`ifdef HNIC_DUT
    // Files of directed cases, from "case NAME" to "end"
    if (words[0] == "case") begin
      $fclose(fd);
      replay_cases(case_file);
      return;
    end
`endif
    ok = numbers(words, values);
    case (words[0])
      "frame": begin
        tb_frame f;
        if (!ok || values.size() < 2 || values.size() > 3 || values[0] >= NPORTS) ok = 0;
        else begin
          f = u_host.send(values[0], values[1]);
          if (values.size() == 3) f.declared = values[2];
          if (f.declared != values[1] || f.declared < FRAME_MIN || f.declared > FRAME_MAX)
            f.fate = FATE_DROP;
        end
      end
      "wait": begin
        if (!ok || values.size() != 1) ok = 0;
        else #(values[0] * 1us);
      end
      "idle": begin
        if (!ok || values.size() != 1 || values[0] >= NPORTS) ok = 0;
        else wait_port_idle(values[0]);
      end
      "loss": begin
        if (!ok || values.size() != 1) ok = 0;
        else begin
          u_host.link_stop();
          #(values[0] * 1us);
          u_host.link_start();
          wait_link_up();
        end
      end
      "limit": begin
        if (!ok || values.size() != 3 || values[0] >= NPORTS) ok = 0;
        else set_limit(values[0], values[1], values[2] != 0);
      end
`ifdef HNIC_DUT
      "reset": begin
        bit refused;
        if (!ok || values.size() != 1) ok = 0;
        else begin
          if (values[0] == RST_BIT_LRX) u_host.note_loss();
          if (values[0] == RST_BIT_CORE || values[0] == RST_BIT_TX) begin
            for (int p = 0; p < NPORTS; p++) sb.mark_outstanding(p, FATE_MAYBE);
            u_host.maybe_until = $realtime + 20.0e6;
          end
          u_host.reg_write(REG_SOFT_RESET, 32'h1 << values[0], refused);
          #20us;
          wait_link_up();
        end
      end
`endif
      default: ok = 0;
    endcase
    if (!ok) begin
      sb.error($sformatf("%s:%0d: cannot run '%s'", case_file, number, words.size() ? line : ""));
      break;
    end
  end
  $fclose(fd);
endtask

task automatic run_named_test();
  case (test_name)
    "random":          test_random();
    "page_cross":      test_page_cross();
    "back_to_back":    test_back_to_back();
    "full_queue":      test_full_queue();
    "limit_240":       test_limit_240();
    "limit_refuse":    test_limit_refuse();
    "length_mismatch": test_length_mismatch();
    "crc_error":       test_crc_error();
    "latency":         test_latency();
    "rate_64":         line_rate(0);
    "rate_mixed":      line_rate(1);
    "link_loss":       test_link_loss();
    "case":            test_case_file();
    "rx_all_ports":    test_rx_all_ports();
    "rx_overrun":      test_rx_overrun();
    "duplex_64":       test_duplex(DUPLEX_64);
    "duplex_mixed":    test_duplex(DUPLEX_MIXED);
    "duplex_jumbo":    test_duplex(DUPLEX_JUMBO);
`ifdef HNIC_DUT
    "core_reset":      test_core_reset();
    "domain_resets":   test_domain_resets();
    "ecc_single":      test_ecc_single();
    "ecc_double":      test_ecc_double();
    "shaper":          test_shaper();
    "shaper_jumbo":    test_shaper_jumbo();
    "mdio":            test_mdio();
    "counters":        test_counters();
    "counters_rx":     test_counters_rx();
    "late_response":   test_late_response();
    "pll_a_loss":      test_pll_a_loss();
    "pll_b_loss":      test_pll_b_loss();
    "board_reset":     test_board_reset();
    "rx_fifo_overrun": test_rx_fifo_overrun();
    "rx_preamble":     test_rx_preamble();
    "rx_fragments":    test_rx_fragments();
    "frame_rules":     test_frame_rules();
    "reg_errors":      test_reg_errors();
    "stuck_lane":      test_stuck_lane();
    "free_collision":  test_free_collision();
    "rx_eye_setup":    test_rx_eye_edge(0);
    "rx_eye_hold":     test_rx_eye_edge(1);
    "fwd_loss_64":     test_fwd_loss(DUPLEX_64);
    "fwd_loss_mixed":  test_fwd_loss(DUPLEX_MIXED);
    "double_loss_64":  test_double_loss(DUPLEX_64);
    "double_loss_mixed": test_double_loss(DUPLEX_MIXED);
    "rx_eye_scan":     test_rx_eye_scan();
    "tx_trim":         test_tx_trim();
    "trim_traffic":    test_trim_traffic();
    "trim_resets":     test_trim_resets();
`endif
`ifdef HNIC_NETLIST
    "smoke":           test_smoke();
`endif
    default: sb.error($sformatf("unknown test %s", test_name));
  endcase
endtask

initial begin
  void'($value$plusargs("test=%s", test_name));
  void'($value$plusargs("case=%s", case_file));
  full_length = $test$plusargs("full");
  if (full_length) test_timeout = 60.0e9;
  else if (test_name == "case") test_timeout = 10.0e9;    // directed cases start from a core reset each
  fork
    begin
      #(test_timeout);
      sb.error($sformatf("test %s timed out", test_name));
      report_and_finish();
    end
  join_none
  wait_link_up();
  if (sb.errors > 0) report_and_finish();
  $display("[%t] link up, test %s%s", $realtime, test_name, full_length ? " (full length)" : "");
  run_named_test();
  finish_checks();
  report_and_finish();
end

function automatic void report_and_finish();
  string name = test_name == "case" ? {"case ", case_file} : test_name;
  sb.report_latency();
  $display("host: %0d retrains, %0d return link relocks, %0d register repeats, %0d frames abandoned",
           u_host.retrains, u_host.rx_lock_losses, u_host.ctrl_repeats, u_host.frames_abandoned);
  $display("frames checked %0d, cut off %0d, dropped as expected %0d, sim time %0.1f us",
           sb.clean_checked, sb.received_cut.sum(), sb.dropped_as_expected.sum(), $realtime / 1.0e6);
  if (sb.errors == 0) $display("PASS %s", name);
  else $display("FAIL %s (%0d errors)", name, sb.errors);
  $finish;
endfunction

`include "tb_tests_rx.svh"
`include "tb_tests_board.svh"
`include "tb_tests_cov.svh"
`include "tb_tests_pins.svh"
`include "tb_tests_loss.svh"
