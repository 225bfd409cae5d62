// Receive path tests: frames sent by the PHYs and returned on the return link.

// RETURN SCOREBOARD
typedef enum int {
  RXF_CLEAN,    // must come back intact and in order
  RXF_BAD,      // must come back flagged bad, a prefix of what was sent
  RXF_NONE,     // must never come back
  RXF_MAYBE     // may be missing or come back bad, intact if clean
} rx_fate_e;

typedef struct {
  int           id;
  rx_fate_e     fate;
  int           counter;        // receive counter, register offset / 4, -1 for none
  int           length;         // data bytes, the line bytes less the FCS
  bit           exact;          // a bad frame comes back with every data byte
  int           phase;          // loss that made it RXF_MAYBE
  byte unsigned line_bytes[$];   // bytes after the SFD
} rx_expect_t;

localparam int RXC_OK       = 0;
localparam int RXC_BYTES    = 1;
localparam int RXC_FCS      = 2;
localparam int RXC_LEN      = 3;
localparam int RXC_ERR      = 4;
localparam int RXC_OVERRUN  = 5;
localparam int RXC_RET_OVERRUN = 6;
localparam int RXC_RET_CUT  = 7;
localparam int RXC_COUNT    = 8;
localparam int RX_WIRE_MIN  = 64;
localparam int RX_WIRE_MAX  = 9216;
localparam int SHARE_WORDS  = 128;  // return buffer share of a port, 9-byte words
localparam int RX_BACKLOG_MAX = 9 * SHARE_WORDS + 9 * 16 + 252;

rx_expect_t rx_expected[NPORTS][$];
realtime    rx_end_time[int];        // by frame id, last FCS byte on the PHY pins
int         rx_next_id = 32'h0100_0000;
int         rx_taken;
longint     rx_counted[NPORTS][RXC_COUNT];   // counter steps expected
int         rx_cut_frames[NPORTS];           // frames whose counter is unknown
int         rx_clean[NPORTS];
int         rx_bad[NPORTS];
int         rx_lost[NPORTS];                 // RXF_MAYBE frames that never came back
int         rx_maybe_bad[NPORTS];
int         rx_none;
int         rx_phase_lost[4][NPORTS];        // RXF_MAYBE frames lost or bad, by phase
realtime    ret_latency[$];
bit         rx_scrambled[NPORTS];    // sampling outside the eye, bad frames may carry any bytes

// With rx_accounting set, a frame sent clean that does not come back clean
// is kept in rx_missing and judged at the end of the test against the tap
// of the return link, because only then is every loss window known.
typedef struct {
  int id;
  bit returned_bad;
} rx_missing_t;

bit          rx_accounting;
rx_missing_t rx_missing[NPORTS][$];
int          rx_clean_start[NPORTS];
int          rx_forgotten_start[NPORTS];
bit          rx_lose_fault;                  // planted fault, one returned frame is never checked

function automatic void rx_check(int p, byte unsigned data[$], bit bad, realtime t);
  int         id = frame_id(data);
  int         k = -1;
  int         bound;
  bit         loose;                  // bad frame of a scrambled port, bytes not checked
  rx_expect_t e;

  if (id >= 0 && !(bad && rx_scrambled[p])) begin
    foreach (rx_expected[p][i])
      if (rx_expected[p][i].id == id) begin
        k = i;
        break;
      end
  end else if (bad) begin
    foreach (rx_expected[p][i])
      if (rx_expected[p][i].fate != RXF_NONE) begin
        k = i;
        break;
      end
  end
  if (k < 0) begin
    sb.error($sformatf("port %0d: returned frame of %0d bytes (bad %0d, id %0h) matches no frame sent on this port in order",
                       p, data.size(), bad, id));
    return;
  end

  // frames skipped ahead of this one
  for (int i = 0; i < k; i++) begin
    e = rx_expected[p].pop_front();
    rx_end_time.delete(e.id);
    case (e.fate)
      RXF_NONE: rx_none++;
      RXF_MAYBE: begin
        rx_lost[p]++;
        rx_phase_lost[e.phase][p]++;
      end
      default:
        if (rx_accounting && e.fate == RXF_CLEAN) rx_missing[p].push_back('{e.id, 0});
        else sb.error($sformatf("port %0d: frame id %0h (%0d bytes) not returned, id %0h came back instead",
                                p, e.id, e.length, id));
    endcase
  end
  e = rx_expected[p].pop_front();

  if (!bad) begin
    if (e.fate != RXF_CLEAN && e.fate != RXF_MAYBE) begin
      string how = e.fate == RXF_BAD ? "bad" : "with under 5 bytes";
      sb.error($sformatf("port %0d: frame id %0h sent %s came back clean", p, e.id, how));
      return;
    end
    if (data.size() != e.length) begin
      sb.error($sformatf("port %0d: frame id %0h came back with %0d bytes, %0d sent", p, e.id,
                         data.size(), e.length));
      return;
    end
    foreach (data[i])
      if (data[i] != e.line_bytes[i]) begin
        sb.error($sformatf("port %0d: frame id %0h differs at byte %0d (%02h, sent %02h)", p, e.id,
                           i, data[i], e.line_bytes[i]));
        return;
      end
    rx_clean[p]++;
    if (rx_end_time.exists(e.id)) ret_latency.push_back(t - rx_end_time[e.id]);
  end else begin
    bit judged_later = rx_accounting && e.fate == RXF_CLEAN;
    if ((e.fate == RXF_CLEAN && !judged_later) || e.fate == RXF_NONE) begin
      sb.error($sformatf("port %0d: frame id %0h (%0d bytes) came back bad after %0d bytes", p, e.id,
                         e.length, data.size()));
      return;
    end
    bound = e.length > RX_WIRE_MAX - 4 ? e.line_bytes.size() : e.length;
    loose = rx_scrambled[p] && e.fate == RXF_MAYBE;
    if (!loose && (data.size() == 0 || data.size() > bound || (e.exact && e.fate == RXF_BAD && data.size() != e.length))) begin
      sb.error($sformatf("port %0d: bad frame id %0h came back with %0d bytes, %0d data bytes sent", p,
                         e.id, data.size(), e.length));
      return;
    end
    foreach (data[i])
      if (!loose && data[i] != e.line_bytes[i]) begin
        sb.error($sformatf("port %0d: bad frame id %0h differs at byte %0d (%02h, sent %02h)", p, e.id,
                           i, data[i], e.line_bytes[i]));
        return;
      end
    rx_bad[p]++;
    if (judged_later) rx_missing[p].push_back('{e.id, 1});
    if (e.fate == RXF_MAYBE) begin
      rx_maybe_bad[p]++;
      rx_phase_lost[e.phase][p]++;
    end
  end
  rx_end_time.delete(e.id);
endfunction

initial forever begin
  int           p;
  byte unsigned data[$];
  bit           bad;
  realtime      t;
  wait (u_host.ret_frames_rebuilt != rx_taken);
  while (u_host.take_returned(p, data, bad, t)) begin
    rx_taken++;
    if (rx_lose_fault && rx_accounting && !bad && rx_taken >= 20) begin
      rx_lose_fault = 0;
      continue;
    end
    rx_check(p, data, bad, t);
  end
end

initial rx_lose_fault = $test$plusargs("fault=rx_lose");

for (genvar n = 0; n < NPORTS; n++) begin : g_rx_done
  initial forever begin
    @(g_phy[n].u_phy.rx_frame_done);
    while (g_phy[n].u_phy.rx_done_id.size() > 0)
      rx_end_time[g_phy[n].u_phy.rx_done_id.pop_front()] = g_phy[n].u_phy.rx_done_time.pop_front();
  end
end

// PHY ACCESS
function automatic void phy_queue(int n, int id, byte unsigned line_bytes[$], int error_at, int stop_at,
                                  realtime stop_for, int gap);
  case (n)
    0: g_phy[0].u_phy.queue_frame(id, line_bytes, error_at, stop_at, stop_for, gap);
    1: g_phy[1].u_phy.queue_frame(id, line_bytes, error_at, stop_at, stop_for, gap);
    2: g_phy[2].u_phy.queue_frame(id, line_bytes, error_at, stop_at, stop_for, gap);
    3: g_phy[3].u_phy.queue_frame(id, line_bytes, error_at, stop_at, stop_for, gap);
    4: g_phy[4].u_phy.queue_frame(id, line_bytes, error_at, stop_at, stop_for, gap);
    5: g_phy[5].u_phy.queue_frame(id, line_bytes, error_at, stop_at, stop_for, gap);
    6: g_phy[6].u_phy.queue_frame(id, line_bytes, error_at, stop_at, stop_for, gap);
    default: g_phy[7].u_phy.queue_frame(id, line_bytes, error_at, stop_at, stop_for, gap);
  endcase
endfunction

function automatic void phy_rx_counts(int n, output longint busy, output longint idle, output int frames,
                                      output int queued);
  case (n)
    0: begin busy = g_phy[0].u_phy.rx_busy_bytes; idle = g_phy[0].u_phy.rx_idle_bytes; frames = g_phy[0].u_phy.rx_frames; queued = g_phy[0].u_phy.rx_queued(); end
    1: begin busy = g_phy[1].u_phy.rx_busy_bytes; idle = g_phy[1].u_phy.rx_idle_bytes; frames = g_phy[1].u_phy.rx_frames; queued = g_phy[1].u_phy.rx_queued(); end
    2: begin busy = g_phy[2].u_phy.rx_busy_bytes; idle = g_phy[2].u_phy.rx_idle_bytes; frames = g_phy[2].u_phy.rx_frames; queued = g_phy[2].u_phy.rx_queued(); end
    3: begin busy = g_phy[3].u_phy.rx_busy_bytes; idle = g_phy[3].u_phy.rx_idle_bytes; frames = g_phy[3].u_phy.rx_frames; queued = g_phy[3].u_phy.rx_queued(); end
    4: begin busy = g_phy[4].u_phy.rx_busy_bytes; idle = g_phy[4].u_phy.rx_idle_bytes; frames = g_phy[4].u_phy.rx_frames; queued = g_phy[4].u_phy.rx_queued(); end
    5: begin busy = g_phy[5].u_phy.rx_busy_bytes; idle = g_phy[5].u_phy.rx_idle_bytes; frames = g_phy[5].u_phy.rx_frames; queued = g_phy[5].u_phy.rx_queued(); end
    6: begin busy = g_phy[6].u_phy.rx_busy_bytes; idle = g_phy[6].u_phy.rx_idle_bytes; frames = g_phy[6].u_phy.rx_frames; queued = g_phy[6].u_phy.rx_queued(); end
    default: begin busy = g_phy[7].u_phy.rx_busy_bytes; idle = g_phy[7].u_phy.rx_idle_bytes; frames = g_phy[7].u_phy.rx_frames; queued = g_phy[7].u_phy.rx_queued(); end
  endcase
endfunction

// Data bytes that have left the PHY and not yet come back.
function automatic longint rx_backlog(int n);
  longint sent;
  int     frames;
  case (n)
    0: begin sent = g_phy[0].u_phy.rx_frame_bytes; frames = g_phy[0].u_phy.rx_frames; end
    1: begin sent = g_phy[1].u_phy.rx_frame_bytes; frames = g_phy[1].u_phy.rx_frames; end
    2: begin sent = g_phy[2].u_phy.rx_frame_bytes; frames = g_phy[2].u_phy.rx_frames; end
    3: begin sent = g_phy[3].u_phy.rx_frame_bytes; frames = g_phy[3].u_phy.rx_frames; end
    4: begin sent = g_phy[4].u_phy.rx_frame_bytes; frames = g_phy[4].u_phy.rx_frames; end
    5: begin sent = g_phy[5].u_phy.rx_frame_bytes; frames = g_phy[5].u_phy.rx_frames; end
    6: begin sent = g_phy[6].u_phy.rx_frame_bytes; frames = g_phy[6].u_phy.rx_frames; end
    default: begin sent = g_phy[7].u_phy.rx_frame_bytes; frames = g_phy[7].u_phy.rx_frames; end
  endcase
  return sent - 4 * frames - u_host.ret_bytes[n];
endfunction

function automatic int phy_rx_queued(int n);
  longint busy;
  longint idle;
  int     frames;
  int     queued;
  phy_rx_counts(n, busy, idle, frames, queued);
  return queued;
endfunction

// FRAME BUILDER
// A frame of wire_length bytes after the SFD, FCS included. The counter
// and fate follow the precedence length, RX_ER, FCS. Frames of under 5
// bytes carry no data byte and return nothing.
function automatic int rx_frame(int p, int wire_length, bit bad_fcs = 0, bit rx_er = 0, int gap = 12,
                                int stop_at = -1, realtime stop_for = 0);
  int           id = rx_next_id++;
  int           data_length = wire_length > 4 ? wire_length - 4 : 0;
  tb_frame      f = new(id, p, data_length);
  logic [31:0]  fcs = crc32_bytes(f.data, 0, data_length);
  byte unsigned line_bytes[$] = f.data;
  int           error_at = -1;
  rx_expect_t   e;

  if (bad_fcs) fcs ^= 32'h0000_0800;
  for (int i = 0; i < 4; i++) line_bytes.push_back(fcs[8 * i +: 8]);
  while (line_bytes.size() > wire_length) void'(line_bytes.pop_front());
  if (rx_er) error_at = $urandom_range(wire_length - 1);

  e.id = id;
  e.length = data_length;
  e.line_bytes = line_bytes;
  e.exact = 1;
  if (wire_length < RX_WIRE_MIN || wire_length > RX_WIRE_MAX) e.counter = RXC_LEN;
  else if (rx_er) e.counter = RXC_ERR;
  else if (bad_fcs) e.counter = RXC_FCS;
  else e.counter = RXC_OK;
  if (wire_length < 5) e.fate = RXF_NONE;
  else if (e.counter == RXC_OK) e.fate = RXF_CLEAN;
  else e.fate = RXF_BAD;
  if (wire_length > RX_WIRE_MAX) e.exact = 0;

  // A frame whose clock stops comes back bad, its counter unknown.
  if (stop_at >= 0) begin
    e.fate = RXF_BAD;
    e.exact = 0;
    e.counter = -1;
    rx_cut_frames[p]++;
  end else begin
    rx_counted[p][e.counter]++;
    if (e.counter == RXC_OK) rx_counted[p][RXC_BYTES] += data_length;
  end
  rx_expected[p].push_back(e);
  phy_queue(p, id, line_bytes, error_at, stop_at, stop_for, gap);
  return id;
endfunction

function automatic void rx_set_maybe(int p, int id, int phase);
  foreach (rx_expected[p][i])
    if (rx_expected[p][i].id == id) begin
      rx_expected[p][i].fate = RXF_MAYBE;
      rx_expected[p][i].phase = phase;
    end
endfunction

// Counter and fate of a frame cut in the FPGA by a reset.
function automatic void rx_mark_cut(int p, int id);
  foreach (rx_expected[p][i])
    if (rx_expected[p][i].id == id) begin
      rx_expected[p][i].fate = RXF_BAD;
      rx_expected[p][i].exact = 0;
      if (rx_expected[p][i].counter >= 0) begin
        rx_counted[p][rx_expected[p][i].counter]--;
        if (rx_expected[p][i].counter == RXC_OK) rx_counted[p][RXC_BYTES] -= rx_expected[p][i].length;
        rx_expected[p][i].counter = -1;
        rx_cut_frames[p]++;
      end
    end
endfunction

function automatic int rx_outstanding(int p, bit required_only);
  int n = 0;
  foreach (rx_expected[p][i])
    if (rx_expected[p][i].fate inside {RXF_CLEAN, RXF_BAD} || (!required_only && rx_expected[p][i].fate == RXF_MAYBE))
      n++;
  return n;
endfunction

// Mixed lengths of 64 to 9,216 bytes on the line.
function automatic int rx_random_wire();
  return random_length() + 4;
endfunction

// Every frame queued has left its PHY and every frame that must come
// back has come back. Frames that may be lost get a further 40 us.
task automatic rx_drain(realtime limit = 3.0e9);
  realtime start = $realtime;
  forever begin
    int busy = 0;
    for (int p = 0; p < NPORTS; p++) busy += phy_rx_queued(p) + rx_outstanding(p, 1);
    if (busy == 0) break;
    if ($realtime - start > limit) begin
      sb.error($sformatf("receive traffic not drained after %0.1f us", limit / 1.0e6));
      break;
    end
    #500ns;
  end
  for (int i = 0; i < 80; i++) begin
    int left = 0;
    for (int p = 0; p < NPORTS; p++) left += rx_outstanding(p, 0);
    if (left == 0) break;
    #500ns;
  end
endtask

// Frames still expected at the end of a test: required ones are errors,
// the others are counted.
function automatic void rx_settle();
  for (int p = 0; p < NPORTS; p++) begin
    while (rx_expected[p].size() > 0) begin
      rx_expect_t e = rx_expected[p].pop_front();
      rx_end_time.delete(e.id);
      case (e.fate)
        RXF_NONE: rx_none++;
        RXF_MAYBE: begin
          rx_lost[p]++;
          rx_phase_lost[e.phase][p]++;
        end
        default:
          if (rx_accounting && e.fate == RXF_CLEAN) rx_missing[p].push_back('{e.id, 0});
          else sb.error($sformatf("port %0d: frame id %0h (%0d bytes) never came back", p, e.id, e.length));
      endcase
    end
  end
endfunction

function automatic void rx_final_checks();
  rx_settle();
  if (u_host.return_segments > 0)
    $display("returned frames: %0d clean, %0d bad, %0d lost as allowed, %0d under 5 bytes not returned; %0d segments, %0d partial frames forgotten",
             rx_clean.sum(), rx_bad.sum(), rx_lost.sum(), rx_none, u_host.return_segments, u_host.ret_forgotten);
  for (int p = 0; p < NPORTS; p++)
    if (u_host.ret_open[p])
      sb.error($sformatf("port %0d: return frame left open with %0d bytes", p, u_host.ret_data[p].size()));
endfunction

// COUNTERS
task automatic rx_read_counters(output longint values[NPORTS][RXC_COUNT]);
  for (int p = 0; p < NPORTS; p++)
    for (int k = 0; k < RXC_COUNT; k++) begin
      logic [31:0] data;
      u_host.reg_read(rx_reg(p, 16'(4 * k)), data);
      values[p][k] = data;
    end
endtask

// Counter steps since the snapshot must equal those expected. A frame cut
// by a reset may have stepped any one of the five frame counters.
task automatic rx_check_counters(longint counts_before[NPORTS][RXC_COUNT], string what);
  longint counts_after[NPORTS][RXC_COUNT];
  string  names[RXC_COUNT] = '{"RX_OK", "RX_BYTES", "RX_FCS_ERR", "RX_LEN_ERR", "RX_ERR", "RX_OVERRUN",
                               "RET_OVERRUN", "RET_CUT"};
  rx_read_counters(counts_after);
  for (int p = 0; p < NPORTS; p++) begin
    longint frames = 0;
    for (int k = 0; k < RXC_COUNT; k++) begin
      longint step = (counts_after[p][k] - counts_before[p][k]) & 32'hFFFF_FFFF;
      if (k inside {RXC_OK, RXC_FCS, RXC_LEN, RXC_ERR, RXC_OVERRUN}) begin
        frames += step;
        if (rx_cut_frames[p] > 0) begin
          if (step < rx_counted[p][k] || step > rx_counted[p][k] + rx_cut_frames[p])
            sb.error($sformatf("%s: port %0d %s stepped by %0d, expected %0d to %0d", what, p, names[k],
                               step, rx_counted[p][k], rx_counted[p][k] + rx_cut_frames[p]));
          continue;
        end
      end
      if (k == RXC_BYTES && rx_cut_frames[p] > 0) continue;
      if (step != rx_counted[p][k])
        sb.error($sformatf("%s: port %0d %s stepped by %0d, expected %0d", what, p, names[k], step,
                           rx_counted[p][k]));
    end
    if (rx_cut_frames[p] > 0) begin
      longint least = 0;
      foreach (rx_counted[p][k]) if (k inside {RXC_OK, RXC_FCS, RXC_LEN, RXC_ERR, RXC_OVERRUN}) least += rx_counted[p][k];
      if (frames > least + rx_cut_frames[p])
        sb.error($sformatf("%s: port %0d counted %0d frames, %0d sent", what, p, frames, least + rx_cut_frames[p]));
    end
  end
  foreach (rx_counted[p, k]) rx_counted[p][k] = 0;
  foreach (rx_cut_frames[p]) rx_cut_frames[p] = 0;
endtask

// RECEIVE ACCOUNTING
// Every frame a PHY sends comes back clean and in order, or is accounted
// for once. A frame that left the FPGA cut, or never left it, must be
// counted by the FPGA. Nothing in these tests resets a receive path, stops
// an RX clock or fills a MAC's receive FIFO, so that count can only be
// RET_OVERRUN, and RX_OVERRUN and RET_CUT must not step. A frame that left
// the FPGA whole and did not come back must have crossed the return link
// while the host's receiver was unlocked. The host counts those of them it
// saw in part (ret_forgotten_port). The others it never saw, and only the
// tap on the return pins can name them.
task automatic rx_account_start(output longint counts_before[NPORTS][RXC_COUNT]);
  rx_read_counters(counts_before);
  for (int p = 0; p < NPORTS; p++) begin
    rx_missing[p].delete();
    rx_clean_start[p] = rx_clean[p];
    rx_forgotten_start[p] = u_host.ret_forgotten_port[p];
  end
  rx_accounting = 1;
endtask

task automatic rx_account(longint counts_before[NPORTS][RXC_COUNT], string what, bit loss_allowed);
  int counted_total = 0;
  int link_total = 0;
  if (u_host.tap_losses > 0)
    sb.error($sformatf("%s: the return link tap lost its lock %0d times", what, u_host.tap_losses));
  for (int p = 0; p < NPORTS; p++) begin
    int sent = rx_counted[p][RXC_OK] + rx_counted[p][RXC_FCS] + rx_counted[p][RXC_LEN] + rx_counted[p][RXC_ERR];
    int clean = rx_clean[p] - rx_clean_start[p];
    int counted = 0;
    int link = 0;
    int forgotten = u_host.ret_forgotten_port[p] - rx_forgotten_start[p];
    foreach (rx_missing[p][i]) begin
      int id = rx_missing[p][i].id;
      if (!u_host.tap_frames.exists(id)) begin
        counted++;
      end else if (u_host.tap_frames[id].bad) begin
        counted++;
      end else if (rx_missing[p][i].returned_bad) begin
        sb.error($sformatf("%s: port %0d: frame id %0h came back bad but left the FPGA clean", what, p, id));
      end else if (u_host.rx_down_between(u_host.tap_frames[id].first, u_host.tap_frames[id].last, 1.0e6)) begin
        link++;
      end else begin
        sb.error($sformatf("%s: port %0d: frame id %0h left the FPGA whole at %t and never came back, with the host's receiver locked",
                           what, p, id, u_host.tap_frames[id].last));
      end
    end
    if (sent != clean + rx_missing[p].size())
      sb.error($sformatf("%s: port %0d sent %0d frames, %0d came back clean and %0d did not", what, p, sent,
                         clean, rx_missing[p].size()));
    if (forgotten > counted + link)
      sb.error($sformatf("%s: port %0d: the host forgot %0d return frames, %0d were lost", what, p, forgotten,
                         counted + link));
    if (!loss_allowed && counted + link > 0)
      sb.error($sformatf("%s: port %0d lost %0d received frames, none allowed", what, p, counted + link));
    $display("%s: port %0d: %0d frames from the PHY, %0d returned clean, %0d cut or dropped by the FPGA, %0d lost while the host's return receiver was unlocked (%0d of them seen in part)",
             what, p, sent, clean, counted, link, forgotten);
    rx_counted[p][RXC_RET_OVERRUN] += counted;
    counted_total += counted;
    link_total += link;
  end
  $display("%s: %0d received frames counted in RET_OVERRUN, %0d lost on the return link", what, counted_total,
           link_total);
  rx_check_counters(counts_before, what);
  rx_accounting = 0;
endtask

// RETURN BUFFER HIGH-WATER MARKS, words of 9 bytes
function automatic int ret_high_water(int n);
`ifdef HNIC_DUT
  return u_dut.u_ret.high_water[n];
`elsif HNIC_LOOP
  return u_fpga.high_water[n];
`else
  return -1;
`endif
endfunction

function automatic void report_high_water(string what);
  string line = "";
  for (int n = 0; n < NPORTS; n++) begin
    int words = ret_high_water(n);
    line = {line, $sformatf(" %0d", words)};
    if (words < 0 || words > SHARE_WORDS)
      sb.error($sformatf("port %0d: return buffer high-water mark %0d words", n, words));
  end
  $display("%s: return buffer high-water marks per port, words of 9 bytes:%s", what, line);
endfunction

// LATENCY DISTRIBUTION
function automatic void report_distribution(string what, realtime samples[$]);
  realtime sorted[$] = samples;
  realtime sum = 0;
  int      n = sorted.size();
  if (n == 0) begin
    $display("%s: no samples", what);
    return;
  end
  sorted.sort();
  foreach (sorted[i]) sum += sorted[i];
  $display("%s: %0d frames, min %0.1f, median %0.1f, 90%% %0.1f, 99%% %0.1f, max %0.1f, mean %0.1f ns",
           what, n, sorted[0] / 1.0e3, sorted[n / 2] / 1.0e3, sorted[n * 9 / 10] / 1.0e3,
           sorted[n * 99 / 100] / 1.0e3, sorted[n - 1] / 1.0e3, sum / n / 1.0e3);
endfunction

// TESTS
// Every frame kind on every port: random lengths, 64-byte frames back to
// back, jumbo and boundary lengths, the segment-boundary lengths of the
// return link, and each error kind, then a receive reset and a receive
// clock loss in mid-frame.
task automatic test_rx_all_ports();
  longint counts_before[NPORTS][RXC_COUNT];
  int     rounds = full_length ? 10 : 1;
  int     reset_port = $urandom_range(NPORTS - 1);
  int     stop_port = (reset_port + 1 + $urandom_range(NPORTS - 2)) % NPORTS;
  int     cut_id;
  int     stop_id;
  bit     refused;

  rx_read_counters(counts_before);
  fork
    random_traffic(full_length ? 400 : 40);
    begin
      for (int round = 0; round < rounds; round++)
        for (int p = 0; p < NPORTS; p++) begin
          int kinds[$];
          for (int i = 0; i < 24; i++) kinds.push_back(i);
          kinds.shuffle();
          foreach (kinds[i]) begin
            int gap = $urandom_range(3) == 0 ? $urandom_range(200, 12) : 12;
            case (kinds[i])
              0: repeat (12) void'(rx_frame(p, RX_WIRE_MIN));
              1, 2, 3, 4, 5, 6: void'(rx_frame(p, rx_random_wire(), 0, 0, gap));
              7: void'(rx_frame(p, 260, 0, 0, gap));
              8: void'(rx_frame(p, 516, 0, 0, gap));
              9: void'(rx_frame(p, 1028, 0, 0, gap));
              10: void'(rx_frame(p, 1518, 0, 0, gap));
              11: void'(rx_frame(p, 1518, 1, 0, gap));
              12: void'(rx_frame(p, (p + round) % 4 == 0 ? RX_WIRE_MAX : $urandom_range(600, 64), 0, 0, gap));
              13: void'(rx_frame(p, $urandom_range(1500, 64), 1, 0, gap));
              14: void'(rx_frame(p, $urandom_range(1500, 64), 0, 1, gap));
              15: void'(rx_frame(p, $urandom_range(1500, 64), 1, 1, gap));
              16: void'(rx_frame(p, $urandom_range(63, 5), 0, 0, gap));
              17: void'(rx_frame(p, RX_WIRE_MIN - 1, 0, 0, gap));
              18: void'(rx_frame(p, $urandom_range(63, 5), $urandom_range(1), 1, gap));
              19: void'(rx_frame(p, $urandom_range(4), 0, 0, gap));
              20: void'(rx_frame(p, (p + round) % 4 == 1 ? RX_WIRE_MAX + 1 : 5, 0, 0, gap));
              21: void'(rx_frame(p, (p + round) % 4 == 2 ? $urandom_range(9800, 9300) : 253 + 4, $urandom_range(1), 0, gap));
              22: void'(rx_frame(p, 252 * $urandom_range(8, 1) + 4, 0, 0, gap));
              default: repeat (4) void'(rx_frame(p, rx_random_wire() % 2000 + 64, 0, 0, 12));
            endcase
          end
        end
      rx_drain();
    end
  join
  rx_settle();
  rx_check_counters(counts_before, "all kinds");
  report_high_water("all kinds");

  // RECEIVE RESET AND CLOCK LOSS IN MID-FRAME
  // Both frames are long enough for their first words to have reached the
  // return buffer when the reset comes, and the other ports keep receiving.
  rx_read_counters(counts_before);
  while (phy_rx_queued(reset_port) > 0 || phy_rx_queued(stop_port) > 0) #100ns;
  #1us;
  cut_id = rx_frame(reset_port, 3000);
  stop_id = rx_frame(stop_port, 2000, 0, 0, 12, 1000, 6.0e6);
  for (int p = 0; p < NPORTS; p++)
    if (p != reset_port && p != stop_port)
      for (int i = 0; i < 6; i++) void'(rx_frame(p, rx_random_wire() % 3000 + 64));
  rx_counted[reset_port][RXC_RET_CUT]++;
  rx_counted[stop_port][RXC_RET_CUT]++;
  rx_mark_cut(reset_port, cut_id);
  #10us;
  u_host.reg_write(REG_SOFT_RESET, 32'h1 << (RST_BIT_RX0 + reset_port), refused);
  #20us;
  for (int i = 0; i < 4; i++) begin
    void'(rx_frame(reset_port, rx_random_wire() % 2000 + 64));
    void'(rx_frame(stop_port, rx_random_wire() % 2000 + 64));
  end
  rx_drain();
  rx_settle();
  rx_check_counters(counts_before, "receive reset and clock loss");
  $display("rx_all_ports: %0d frames clean, %0d bad, %0d not returned as expected, receive reset on port %0d, clock loss on port %0d",
           rx_clean.sum(), rx_bad.sum(), rx_none, reset_port, stop_port);
endtask

// One port overruns its share while the return link is held off, and the
// others, which receive short frames at one eighth of the line, lose
// nothing. A 64-byte frame takes 7 words of the share and arrives every
// 672 ns. Frames go out on the forward link meanwhile.
task automatic rx_hold_off_case(realtime hold, int burst, bit must_overrun);
  longint  counts_before[NPORTS][RXC_COUNT];
  longint  counts_after[NPORTS][RXC_COUNT];
  realtime light_end;
  int      overrun;
  int      lost;
  realtime stall;
  int      lowest;

  rx_read_counters(counts_before);
  for (int i = 0; i < burst; i++) begin
    int id = rx_frame(0, RX_WIRE_MIN);
    if (must_overrun) rx_set_maybe(0, id, 1);
  end
  light_end = $realtime + burst * 672.0e3 + 10.0e6;
  fork
    while ($realtime < light_end) begin
      for (int p = 1; p < NPORTS; p++)
        if (phy_rx_queued(p) == 0) begin
          int length = $urandom_range(254, 64);
          void'(rx_frame(p, length, 0, 0, 7 * (length + 8) + 12));
        end
      #200ns;
    end
    random_traffic(must_overrun ? 24 : 12);
    begin
      #8us;
      u_host.train_first = 0;
      u_host.train_last = 0;
      u_host.hold_off = 1;
      #(hold);
      u_host.hold_off = 0;
    end
  join
  rx_drain();
  rx_settle();
  stall = u_host.train_last - u_host.train_first;

  rx_read_counters(counts_after);
  overrun = (counts_after[0][RXC_RET_OVERRUN] - counts_before[0][RXC_RET_OVERRUN]) & 32'hFFFF_FFFF;
  lost = rx_phase_lost[1][0];
  rx_phase_lost[1][0] = 0;
  rx_counted[0][RXC_RET_OVERRUN] = lost;
  rx_check_counters(counts_before, $sformatf("hold-off of %0.0f us", hold / 1.0e6));

  // Every frame that ends in the stall needs 7 words. At most the share
  // and two frames in flight escape, fewer where the slots run out first.
  lowest = int'(stall / 672.0e3) - (SHARE_WORDS + 6) / 7 - 2;
  $display("hold-off of %0.1f us: return link trained for %0.1f us, port 0 overran on %0d of %0d frames (at least %0d by the numbers)",
           hold / 1.0e6, stall / 1.0e6, overrun, burst, must_overrun ? lowest : 0);
  report_high_water($sformatf("hold-off of %0.0f us", hold / 1.0e6));
  if (stall < hold - 1.0e6 || stall > hold + 2.0e6)
    sb.error($sformatf("return link trained for %0.1f us in a hold-off of %0.1f us", stall / 1.0e6, hold / 1.0e6));
  if (must_overrun && overrun < lowest)
    sb.error($sformatf("port 0 overran on %0d frames in a %0.1f us stall, at least %0d expected", overrun,
                       stall / 1.0e6, lowest));
endtask

// A port of 64-byte frames runs out of its eight descriptor slots before
// its 128 words. A 2 us hold-off stalls the link for at most 2.6 us, in
// which port 0 takes 4 frames, and with one frame waiting before and one
// round of the other ports after it, 6 slots are used. A 30 us hold-off
// brings at least 43 frames, 301 words.
task automatic test_rx_overrun();
  rx_hold_off_case(2.0e6, 40, 0);
  rx_hold_off_case(30.0e6, 80, 1);
  $display("rx_overrun: %0d frames clean, %0d lost and %0d returned bad on port 0", rx_clean.sum(),
           rx_lost[0], rx_maybe_bad[0]);
endtask

// FRAGMENTS ON EVERY PORT
// Every PHY sends fragments of one or two data bytes with a full preamble
// and the shortest gap, one every 25 or 26 byte times, and a good frame
// of 60 to 200 data bytes after every 50 of them. All eight ports run at
// once. Each fragment must come back flagged bad with its data bytes and
// count once in RX_LEN_ERR, and no frame may be lost to an overrun.
localparam int FRAGMENT_COUNT = 150;
localparam int FRAGMENT_RUN   = 50;

task automatic test_rx_fragments();
  longint counts_before[NPORTS][RXC_COUNT];
  longint counts_after[NPORTS][RXC_COUNT];
  int     clean_before = rx_clean.sum();
  int     bad_before = rx_bad.sum();

  rx_read_counters(counts_before);
`ifdef HNIC_DUT
  if ($test$plusargs("fault=return_stall"))
    fork
      plant_return_stall();
    join_none
`endif
  for (int i = 0; i < FRAGMENT_COUNT; i++)
    for (int p = 0; p < NPORTS; p++) begin
      void'(rx_frame(p, $urandom_range(6, 5)));
      if (i % FRAGMENT_RUN == FRAGMENT_RUN - 1) void'(rx_frame(p, $urandom_range(204, 64)));
    end
  random_traffic(16);
  rx_drain(200.0e6);
  rx_settle();

  // COUNTERS
  rx_read_counters(counts_after);
  for (int p = 0; p < NPORTS; p++) begin
    longint step[RXC_COUNT];
    foreach (step[k]) step[k] = (counts_after[p][k] - counts_before[p][k]) & 32'hFFFF_FFFF;
    $display("port %0d: RX_OK %0d, RX_LEN_ERR %0d, RX_OVERRUN %0d, RET_OVERRUN %0d", p, step[RXC_OK],
             step[RXC_LEN], step[RXC_OVERRUN], step[RXC_RET_OVERRUN]);
  end
  rx_check_counters(counts_before, "fragments");
  report_high_water("fragments");
  $display("rx_fragments: %0d frames returned clean, %0d bad, %0d fragments and %0d good frames sent per port",
           rx_clean.sum() - clean_before, rx_bad.sum() - bad_before, FRAGMENT_COUNT, FRAGMENT_COUNT / FRAGMENT_RUN);
endtask

`ifdef HNIC_DUT
// Planted fault, the return writer grants nothing in three cycles of four.
// That leaves 30 M writes per second against the 39 M fragments per second
// of eight ports, however fast the rest of the return path is.
task automatic plant_return_stall();
  forever begin
    force u_dut.u_ret.u_writer.grant = '0;
    repeat (3) @(posedge u_dut.u_ret.clk);
    release u_dut.u_ret.u_writer.grant;
    @(posedge u_dut.u_ret.clk);
  end
endtask
`endif

// BOTH DIRECTIONS AT LINE RATE
realtime fwd_latency[$];
bit      fwd_latency_on;
tb_frame fwd_frames[int];

for (genvar n = 0; n < NPORTS; n++) begin : g_fwd_seen
  initial forever begin
    @(g_phy[n].u_phy.frames);
    if (fwd_latency_on && g_phy[n].u_phy.bytes.size() >= 14) begin
      int id;
      id = {g_phy[n].u_phy.bytes[10], g_phy[n].u_phy.bytes[11], g_phy[n].u_phy.bytes[12],
            g_phy[n].u_phy.bytes[13]};
      if (fwd_frames.exists(id)) begin
        if (fwd_frames[id].sent) fwd_latency.push_back(g_phy[n].u_phy.t_start - fwd_frames[id].t_last);
        fwd_frames.delete(id);
      end
    end
  end
end

task automatic rx_read_overrun(output longint values[NPORTS]);
  for (int p = 0; p < NPORTS; p++) begin
    logic [31:0] data;
    u_host.reg_read(rx_reg(p, RREG_RET_OVERRUN), data);
    values[p] = data;
  end
endtask

function automatic int duplex_length(duplex_e load);
  case (load)
    DUPLEX_MIXED: return random_length();
    DUPLEX_JUMBO: return FRAME_MAX;
    default:      return FRAME_MIN;
  endcase
endfunction

function automatic int duplex_wire(duplex_e load);
  case (load)
    DUPLEX_MIXED: return rx_random_wire();
    DUPLEX_JUMBO: return RX_WIRE_MAX;
    default:      return RX_WIRE_MIN;
  endcase
endfunction

// Every queue takes about 12 KB first while shaping holds the MACs,
// because the link share of one port is only a few percent above its
// line rate.
task automatic duplex_fill(duplex_e load, bit latency);
  u_host.interleave = 0;
  u_host.seg_min = SEG_MAX;
  u_host.seg_max = SEG_MAX;
  hold_ports(1);
  for (int p = 0; p < NPORTS; p++)
    for (int queued = 0; queued < 12000; ) begin
      tb_frame f = u_host.send(p, duplex_length(load));
      if (latency) fwd_frames[f.id] = f;
      queued += f.length();
    end
  while (u_host.queued_all() > 0) #100ns;
  #5us;
  hold_ports(0);
endtask

bit duplex_feeding;

task automatic duplex_feed(duplex_e load, bit latency);
  while (duplex_feeding) begin
    for (int p = 0; p < NPORTS; p++) begin
      if (u_host.queued(p) < 4) begin
        tb_frame f = u_host.send(p, duplex_length(load));
        if (latency) fwd_frames[f.id] = f;
      end
      if (phy_rx_queued(p) < 3) void'(rx_frame(p, duplex_wire(load)));
    end
    #100ns;
  end
endtask

// All eight ports at line rate in both directions, then a loss of the
// return link and one of the forward link, each in mid-frame. The jumbo
// window is 2 ms at full length, so that each port carries 27 frames of
// 73.9 us each way and meets as many frame boundaries, and 150 us short.
task automatic test_duplex(duplex_e load);
  string   what = load == DUPLEX_JUMBO ? "duplex jumbo" : load == DUPLEX_MIXED ? "duplex mixed" : "duplex 64";
  realtime span = load == DUPLEX_JUMBO ? (full_length ? 2.0e9 : 150.0e6) : (full_length ? 1.0e9 : 60.0e6);
  longint  counts_before[NPORTS][RXC_COUNT];
  longint  overrun_before[NPORTS];
  longint  overrun_after[NPORTS];
  longint  tx_busy[NPORTS];
  longint  tx_idle[NPORTS];
  int      tx_frames[NPORTS];
  longint  rx_busy[NPORTS];
  longint  rx_idle[NPORTS];
  int      rx_frames[NPORTS];
  longint  ret_bytes[NPORTS];
  int      ret_frames[NPORTS];
  int      forgotten;
  int      link_discards[NPORTS];
  int      uncertain[NPORTS];
  bit [NPORTS-1:0] open_frames;
  realtime stopped;

  rx_account_start(counts_before);
  duplex_fill(load, 1);
  ret_latency.delete();
  fwd_latency_on = 1;
  duplex_feeding = 1;

  fork
    duplex_feed(load, 1);
    begin
      // LINE RATE BOTH WAYS
      #10us;
      for (int p = 0; p < NPORTS; p++) begin
        int queued;
        phy_counts(p, tx_busy[p], tx_idle[p], tx_frames[p]);
        phy_rx_counts(p, rx_busy[p], rx_idle[p], rx_frames[p], queued);
        ret_bytes[p] = u_host.ret_bytes[p];
        ret_frames[p] = rx_clean[p];
      end
      #(span);
      for (int p = 0; p < NPORTS; p++) begin
        longint busy;
        longint idle;
        int     frames;
        int     queued;
        int     sent;
        int     received;
        real    tx_use;
        real    rx_use;
        real    ret_use;
        real    ret_slack;
        longint backlog;
        phy_counts(p, busy, idle, frames);
        sent = frames - tx_frames[p];
        tx_use = (busy - tx_busy[p] + 12.0 * sent) / (busy - tx_busy[p] + idle - tx_idle[p]);
        phy_rx_counts(p, busy, idle, frames, queued);
        received = frames - rx_frames[p];
        rx_use = (busy - rx_busy[p] + 12.0 * received) / (busy - rx_busy[p] + idle - rx_idle[p]);
        // returned data bytes plus the FCS, preamble and gap of each frame
        ret_use = (u_host.ret_bytes[p] - ret_bytes[p] + 24.0 * (rx_clean[p] - ret_frames[p])) /
                  (125.0 * span / 1.0e6);
        backlog = rx_backlog(p);
        $display("port %0d: to the PHY %0d frames, line in use %0.2f%%; from the PHY %0d frames, line in use %0.2f%%, returned %0.2f%% of the line, %0d bytes not yet returned",
                 p, sent, 100.0 * tx_use, received, 100.0 * rx_use, 100.0 * ret_use, backlog);
        if (tx_use < 0.995) sb.error($sformatf("port %0d below line rate to the PHY (%0.2f%%)", p, 100.0 * tx_use));
        if (rx_use < 0.995) sb.error($sformatf("port %0d: PHY sent below line rate (%0.2f%%)", p, 100.0 * rx_use));
        // A port that keeps up holds no more than its share, its receive
        // FIFO of 16 words and a segment on the link.
        if (backlog > RX_BACKLOG_MAX)
          sb.error($sformatf("port %0d: %0d received bytes not yet returned", p, backlog));

        // A returned frame counts its data bytes and 24 bytes of FCS,
        // preamble and gap, which is what it took on the PHY's line. Over
        // the window the returned bytes can differ from those the PHY sent
        // only by the change in what the port holds back, which is 0 to
        // RX_BACKLOG_MAX bytes at each end, and by the 24 bytes of the
        // frame in progress at each end. That is 1,596 bytes, 21 % of a
        // 60 us window and 1.3 % of a 1 ms one.
        ret_slack = (RX_BACKLOG_MAX + 2 * 24) / (125.0 * span / 1.0e6);
        if (ret_use < rx_use - ret_slack || ret_use > rx_use + ret_slack)
          sb.error($sformatf("port %0d returned %0.2f%% of the line against %0.2f%% received, %0.2f%% allowed either way",
                             p, 100.0 * ret_use, 100.0 * rx_use, 100.0 * ret_slack));
      end
      report_high_water(what);
      report_distribution("forward latency under load, last link word to preamble", fwd_latency);
      report_distribution("return latency under load, last FCS byte to last link word", ret_latency);
      fwd_latency_on = 0;

      // OVERRUNS AT LINE RATE
      rx_read_overrun(overrun_before);
      for (int p = 0; p < NPORTS; p++) begin
        logic [31:0] data;
        u_host.reg_read(rx_reg(p, RREG_RX_OVERRUN), data);
        $display("port %0d: %0d RX_OVERRUN, %0d RET_OVERRUN before the link losses", p,
                 (data - counts_before[p][RXC_OVERRUN]) & 32'hFFFF_FFFF,
                 (overrun_before[p] - counts_before[p][RXC_RET_OVERRUN]) & 32'hFFFF_FFFF);
      end

      // RETURN LINK LOSS IN MID-FRAME
      // The host forgets its partial frames, reports its receiver unlocked
      // and relocks on the training that follows. No share overruns in
      // that time.
      forgotten = u_host.ret_forgotten;
      while (u_host.rx_payload_left <= 3) #1ns;
      $display("[%t] return link: host receiver drops lock in mid-segment", $realtime);
      u_host.rx_relock();
      wait (u_host.u_rx.locked);
      $display("[%t] return link locked again", $realtime);
      #30us;
      rx_read_overrun(overrun_after);
      for (int p = 0; p < NPORTS; p++)
        if (overrun_after[p] != overrun_before[p])
          sb.error($sformatf("port %0d: %0d return buffer overruns at a loss of the return link", p,
                             overrun_after[p] - overrun_before[p]));
      if (u_host.ret_forgotten == forgotten) sb.error("no return frame was open at the return link loss");

      // FORWARD LINK LOSS IN MID-FRAME
      // The return link goes on through the forward retrain, so no share
      // overruns and every received frame comes back.
      overrun_before = overrun_after;
      for (int p = 0; p < NPORTS; p++) read_counter(p, PREG_DISC_LINK, link_discards[p]);
      while (u_host.payload.size() <= 3) #1ns;
      // A frame whose last word left shortly before the stop may still be
      // partial in the FPGA, so it may be discarded as well.
      for (int p = 0; p < NPORTS; p++) begin
        open_frames[p] = 0;
        uncertain[p] = 0;
        foreach (sb.expected[p][i])
          if (sb.expected[p][i].started && !sb.expected[p][i].sent) open_frames[p] = 1;
          else if (sb.expected[p][i].sent && sb.expected[p][i].t_last > $realtime - u_host.maybe_window)
            uncertain[p]++;
      end
      $display("[%t] forward link: host clock stopped in mid-segment, frames open on ports %b", $realtime,
               open_frames);
      stopped = $realtime;
      u_host.link_stop();
      #20us;
      u_host.link_start();
      wait_link_up();
      $display("[%t] forward link up again", $realtime);
      for (int p = 0; p < NPORTS; p++) begin
        int count;
        read_counter(p, PREG_DISC_LINK, count);
        if (count - link_discards[p] > open_frames[p] + uncertain[p])
          sb.error($sformatf("port %0d: %0d link discards with %0d frames open at the host and %0d sent in the last 2 us",
                             p, count - link_discards[p], open_frames[p], uncertain[p]));
      end
      #50us;
      if (u_host.tap_trained_between(stopped, $realtime))
        sb.error("the return link trained in a loss of the forward link");
      rx_read_overrun(overrun_after);
      for (int p = 0; p < NPORTS; p++)
        if (overrun_after[p] != overrun_before[p])
          sb.error($sformatf("port %0d: %0d return buffer overruns at a loss of the forward link", p,
                             overrun_after[p] - overrun_before[p]));
      #30us;
      duplex_feeding = 0;
    end
  join
  drain();
  rx_drain();
  rx_settle();
  $display("return link loss: %0d partial frames forgotten by the host", u_host.ret_forgotten - forgotten);
  rx_account(counts_before, what, 1);
endtask
