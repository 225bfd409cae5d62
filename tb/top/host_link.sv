// Network processor model on both links: frames, credits and registers.
`timescale 1ps/1fs
module host_link (
  output logic        lrx_clk,
  output logic [17:0] lrx_data,
  input  logic        ltx_clk,
  input  logic [17:0] ltx_data
);
  import hnic_pkg::*;
  import tb_pkg::*;

  localparam int RET_SEG_BYTES = 252;     // every return segment but the last of a frame
  localparam int RET_SEG_WORDS = 29;      // its header and payload words
  localparam int IDLE_PERIOD   = 128;     // forward words per IDLE word, at least

  link_serializer   u_tx (.clk_pin(lrx_clk), .data_pin(lrx_data));
  link_deserializer u_rx (.clk_pin(ltx_clk), .data_pin(ltx_data));
  link_deserializer u_tap (.clk_pin(ltx_clk), .data_pin(ltx_data));

  // SETTINGS, changed by the tests
  int      interleave = 1;          // 0 round robin, 1 random port, 2 whole frames
  int      seg_min = 1;
  int      seg_max = 256;
  real     maybe_window = 2.0e6;    // ps before a loss where commit is uncertain
  realtime maybe_until;             // frames started before this may be lost
  bit      shaping_held;            // MACs held back, latency not measured
  bit      train_on_return_loss;    // planted fault, a loss of the return lock makes the host train and still report the lock
  bit      restart_request_own = 1; // clear to leave the request after a pause to the test
  int      credit_slack;            // planted fault, bytes of credit ignored
  bit      idle_left_out;           // planted fault, no IDLE word every 128 words
  bit      restart_early;           // planted fault, restart without waiting for a response
  bit      late_response_dropped;   // planted fault, a response after the repeat decision is dropped

  // LINK STATE
  bit      fpga_locked;             // the FPGA reports its forward receiver locked
  realtime fpga_lock_time;
  int      retrains;
  realtime loss_time;
  int      train_pos;
  bit      was_training = 1;
  int      zero_words;              // owed after a stop of the forward clock
  int      idle_gap;                // words since the last IDLE word
  bit      idle_made;               // the word just produced is an IDLE word

  // CREDIT STATE, per port
  logic [23:0] sent[NPORTS];
  logic [23:0] credit_limit[NPORTS];
  logic [23:0] accepted[NPORTS];
  int          epoch[NPORTS];
  int          generation[NPORTS];
  bit          blocked[NPORTS];
  int          status_lock_count;
  int          status_last_port = -1;
  longint      status_last_word;
  int          epoch_changes;
  int          generation_changes;

  // PAUSE AND RESTART
  int          pauses;                  // falls of the reported forward lock
  realtime     pause_time;
  bit          restart_armed;           // a request sent after the last pause was answered
  int          restart_reads;           // requests the host sent for a restart itself
  realtime     restart_time[NPORTS];    // last restart of each port

  // FRAMES
  tb_frame queue[NPORTS][$];
  tb_frame current[NPORTS];
  int      next_segment[NPORTS];
  int      offset[NPORTS];
  int      frames_abandoned;
  int      rr_port;
  int      burst_port = -1;
  logic [71:0] payload[$];
  int          payload_tag[$];

  // WORDS QUEUED BY TESTS
  // A unit is a segment or a group of words sent back to back. An IDLE
  // word may go in front of it but never inside it.
  logic [71:0] unit_words[$];
  int          unit_tags[$];
  int          unit_lengths[$];         // words of the unit on its first word, 0 on the others

  // REGISTER REQUESTS
  bit          ctrl_busy;
  bit          ctrl_pending;
  bit          ctrl_sent;
  bit          ctrl_ever_sent;
  int          ctrl_pauses;             // pauses when the request first went out
  logic [71:0] ctrl_word;
  realtime     ctrl_time;
  int          ctrl_retrains;
  realtime     tag_sent[256];           // first transmission, by tag
  realtime     tag_answered[256];       // response taken, by tag
  logic [7:0]  tag = 8'd1;
  bit          resp_done;
  logic [63:0] resp_word;
  logic [7:0]  last_done_tag;
  int          ctrl_repeats;

  // RETURN LINK
  bit          hold_off;                // report the return receiver unlocked
  bit          rx_down;                 // return receiver lost its lock and has not relocked
  realtime     rx_down_time[$];         // each loss of the return lock
  realtime     rx_up_time[$];           // and the relock that ended it
  bit          peer_told;               // peer_locked in the last IDLE word sent
  bit          hold_off_ignored;        // planted fault
  bit          lanes_cut;               // the test holds the return lanes at 0
  longint      rx_words;
  int          return_segments;
  int          rx_payload_left;
  int          rx_lock_losses;
  longint      status_slot;             // word index of the current STATUS slot
  longint      seg_header_word;         // word index of the last SEG header
  longint      seg_end_word = -1;       // word index of the last payload word

  // RETURN SEGMENTS AND FRAMES
  logic [63:0]  seg_header;
  byte unsigned seg_bytes[$];
  byte unsigned ret_data[NPORTS][$];
  bit           ret_open[NPORTS];
  bit           ret_resync[NPORTS];     // partial frame forgotten, skip to a first segment
  bit           ret_trained[NPORTS];    // training seen while the frame was open
  realtime      ret_time[$];            // frames rebuilt, taken by the scoreboard
  int           ret_port[$];
  bit           ret_bad[$];
  byte unsigned ret_frames[$][$];
  event         frame_returned;
  int           ret_frames_rebuilt;
  int           ret_crc_errors;
  int           ret_forgotten;
  int           ret_forgotten_port[NPORTS]; // partial frames forgotten, and frames whose head was missed
  bit           ret_tail_counted[NPORTS]; // the frame whose tail is skipped is counted already
  int           ret_skipped;
  longint       ret_bytes[NPORTS];      // payload bytes of good segments
  realtime      train_first;            // training seen while locked
  realtime      train_last;

  // RETURN LINK TAP
  typedef struct {
    int      port;
    realtime first;                     // first segment header
    realtime last;                      // last payload word
    bit      bad;
  } tap_frame_t;

  tap_frame_t   tap_frames[int];
  realtime      tap_train_start[$];     // first training word of each run
  realtime      tap_train_end[$];       // last training word of each run
  int           tap_losses;
  int           tap_left;
  logic [63:0]  tap_header;
  bit           tap_head_word;          // next payload word is the first of a frame
  int           tap_id[NPORTS];
  realtime      tap_start[NPORTS];

  initial begin
    for (int p = 0; p < NPORTS; p++) begin
      epoch[p] = -1;
      generation[p] = -1;
      blocked[p] = 1;
      tap_id[p] = -1;
    end
    u_tx.fill_word = idle_word(0);
    if ($test$plusargs("fault=credit")) credit_slack = 32768;
    idle_left_out = $test$plusargs("fault=idle_gap");
    restart_early = $test$plusargs("fault=restart_early");
    late_response_dropped = $test$plusargs("fault=late_response");
    u_rx.skip_deskew = $test$plusargs("fault=deskew");
    hold_off_ignored = $test$plusargs("fault=hold_off");
    train_on_return_loss = $test$plusargs("fault=host_trains");
  end

  function automatic bit holding();
    return hold_off && !hold_off_ignored;
  endfunction

  function automatic bit peer_report();
    return !holding() && (u_rx.locked || train_on_return_loss);
  endfunction

  function automatic logic [71:0] peer_idle(bit peer);
    peer_told = peer;
    idle_made = 1;
    return idle_word(peer);
  endfunction

  // WORD BUILDERS
  function automatic logic [71:0] header(logic [63:0] w);
    return {hcheck(w), w};
  endfunction

  function automatic logic [71:0] idle_word(bit peer);
    return header({WT_IDLE, peer, 59'd0});
  endfunction

  function automatic logic [71:0] training_word(int position);
    if (position < 12) return TRAIN_WORD;
    if (position == 12) return MARKER_WORD;
    return peer_idle(peer_report());
  endfunction

  // CREDIT
  function automatic bit can_start(int p, int length);
    logic [23:0] room;
    if (blocked[p] || epoch[p] < 0) return 0;
    room = credit_limit[p] + 24'(credit_slack) - (sent[p] + 24'(length));
    return !room[23];
  endfunction

  function automatic bit ready_port(int p);
    if (current[p] != null) return 1;
    return queue[p].size() > 0 && can_start(p, queue[p][0].declared);
  endfunction

  function automatic int pick_port();
    int candidates[$];
    if (interleave == 2 && burst_port >= 0 && current[burst_port] != null) return burst_port;
    for (int i = 0; i < NPORTS; i++) begin
      int p = (rr_port + i) % NPORTS;
      if (ready_port(p)) candidates.push_back(p);
    end
    if (candidates.size() == 0) return -1;
    if (interleave == 1) return candidates[$urandom_range(candidates.size() - 1)];
    rr_port = (candidates[0] + 1) % NPORTS;
    return candidates[0];
  endfunction

  // SEGMENTS
  function automatic void plan_segments(tb_frame f);
    int left = f.length();
    if (f.segments.size() > 0) return;
    while (left > 0) begin
      int size = $urandom_range(seg_max, seg_min);
      if (size > left) size = left;
      f.segments.push_back(size);
      left -= size;
    end
  endfunction

  function automatic logic [71:0] start_segment(int p);
    tb_frame     f;
    int          size;
    bit          first;
    bit          last;
    logic [31:0] crc;
    logic [63:0] h;
    if (current[p] == null) begin
      f = queue[p].pop_front();
      plan_segments(f);
      current[p] = f;
      next_segment[p] = 0;
      offset[p] = 0;
      f.started = 1;
      f.idle_port = sb.pending(p) == 0 && !shaping_held;
      if ($realtime < maybe_until && f.fate == FATE_OK) f.fate = FATE_MAYBE;
      sent[p] += 24'(f.declared);
      sb.expect_frame(f);
    end
    f = current[p];
    size = f.segments[next_segment[p]];
    first = next_segment[p] == 0;
    last = next_segment[p] == f.segments.size() - 1;
    crc = crc32_bytes(f.data, offset[p], size);
    if (f.bad_crc_segment == next_segment[p]) crc = ~crc;
    h = {WT_SEG, 3'(p), first, last, 8'(size - 1), first ? 14'(f.declared) : 14'd0, 1'b0, crc};
    for (int w = 0; w < (size + 8) / 9; w++) begin
      logic [71:0] word = '0;
      for (int b = 0; b < 9 && 9 * w + b < size; b++)
        word[8 * b +: 8] = f.data[offset[p] + 9 * w + b];
      payload.push_back(word);
      payload_tag.push_back(last && 9 * w + 9 >= size ? f.id : 0);
    end
    offset[p] += size;
    next_segment[p]++;
    if (last) current[p] = null;
    burst_port = p;
    return header(h);
  endfunction

  // Header and payload words of the next segment of a port.
  function automatic int segment_words(int p);
    tb_frame f = current[p] != null ? current[p] : queue[p][0];
    int      k = current[p] != null ? next_segment[p] : 0;
    plan_segments(f);
    return 1 + (f.segments[k] + 8) / 9;
  endfunction

  // An IDLE word goes out first when the next group of words would leave
  // 128 words or more without one.
  function automatic bit idle_due(int words);
    return !idle_left_out && idle_gap + words >= IDLE_PERIOD;
  endfunction

  function automatic void queue_unit(logic [71:0] words[$], int tags[$]);
    foreach (words[i]) begin
      unit_words.push_back(words[i]);
      unit_tags.push_back(tags[i]);
      unit_lengths.push_back(i == 0 ? words.size() : 0);
    end
  endfunction

  function automatic int words_waiting();
    return payload.size() + unit_words.size();
  endfunction

  // Word for the next word time of the forward link.
  function automatic logic [71:0] produce(output int word_tag);
    int p;
    int rr_before;
    word_tag = 0;

    // After a clock stop the zero words go first, so that a receiver which
    // saw nothing of a short stop still fails a header check and drops lock.
    if (zero_words > 0) begin
      zero_words--;
      return '0;
    end

    // A segment on the wire is finished before training starts, so a
    // receiver that is still locked never loses its framing.
    if (payload.size() > 0) begin
      word_tag = payload_tag.pop_front();
      return payload.pop_front();
    end

    // Words queued by a test go out whatever the lock, as before training.
    if (unit_words.size() > 0) begin
      if (unit_lengths[0] > 0 && idle_due(unit_lengths[0])) return peer_idle(peer_report());
      idle_made = unit_lengths[0] == 1 && unit_words[0][63:60] == WT_IDLE &&
                  unit_words[0][71:64] == hcheck(unit_words[0][63:0]);
      void'(unit_lengths.pop_front());
      word_tag = unit_tags.pop_front();
      return unit_words.pop_front();
    end

    // A training block has its first IDLE word after 13 words. The FPGA
    // ignores training words while locked, so they count towards the gap.
    if (!((u_rx.locked || !train_on_return_loss) && fpga_locked)) begin
      logic [71:0] w;
      if (train_pos == 0 && idle_due(TRAIN_BLOCK - 3)) return peer_idle(peer_report());
      if (!was_training) begin
        retrains++;
        was_training = 1;
      end
      w = training_word(train_pos);
      train_pos = (train_pos + 1) % TRAIN_BLOCK;
      return w;
    end
    if (train_pos != 0) begin
      logic [71:0] w = training_word(train_pos);
      train_pos = (train_pos + 1) % TRAIN_BLOCK;
      return w;
    end
    was_training = 0;

    // A change of the reported return lock goes out at once, because IDLE
    // words are rare while the forward link is full.
    if (peer_told != peer_report()) return peer_idle(peer_report());
    if (ctrl_pending && !ctrl_sent) begin
      if (idle_due(1)) return peer_idle(peer_report());
      if (!ctrl_ever_sent) begin
        ctrl_ever_sent = 1;
        ctrl_pauses = pauses;
        tag_sent[ctrl_word[59:52]] = $realtime;
      end
      ctrl_sent = 1;
      ctrl_time = $realtime;
      ctrl_retrains = retrains;
      return ctrl_word;
    end

    rr_before = rr_port;
    p = pick_port();
    if (p >= 0) begin
      // The port keeps its turn. With segments of equal length the IDLE word
      // falls on the same round-robin slot every time and starves one port.
      if (idle_due(segment_words(p))) begin
        rr_port = rr_before;
        return peer_idle(peer_report());
      end
      return start_segment(p);
    end
    return peer_idle(peer_report());
  endfunction

  initial forever begin
    @(u_tx.word_taken);
    while (u_tx.words.size() < 2) begin
      int t;
      logic [71:0] w;
      idle_made = 0;
      w = produce(t);
      idle_gap = idle_made ? 0 : idle_gap + 1;
      u_tx.words.push_back('{w, t});
    end
  end

  // Frames whose last word left this long before a loss must have been
  // committed. Later ones may be lost with the partial frames.
  function automatic void forget_port(int p, bit epoch_changed);
    foreach (sb.expected[p][i]) begin
      tb_frame f = sb.expected[p][i];
      if (f.fate != FATE_OK) continue;
      if (epoch_changed || !f.sent || f.t_last > loss_time - maybe_window) f.fate = FATE_MAYBE;
    end
    if (current[p] != null) begin
      current[p].fate = FATE_DROP;
      current[p] = null;
      frames_abandoned++;
    end
  endfunction

  // A pause stops every port and forgets its partial frame once the
  // segment on the wire is out. A second loss before every port has
  // restarted keeps the time of the first, because the frames sent just
  // before it are not yet forgotten.
  function automatic void note_loss();
    bit restarted = 1;
    for (int p = 0; p < NPORTS; p++) if (blocked[p]) restarted = 0;
    if ((restarted && loss_time < fpga_lock_time) || loss_time == 0) loss_time = $realtime;
    pauses++;
    pause_time = $realtime;
    restart_armed = 0;
    for (int p = 0; p < NPORTS; p++) begin
      blocked[p] = 1;
      if (current[p] != null) begin
        current[p].fate = FATE_DROP;
        current[p] = null;
        frames_abandoned++;
      end
    end
  endfunction

  function automatic bit restart_wanted();
    if (restart_armed) return 0;
    for (int p = 0; p < NPORTS; p++) if (blocked[p]) return 1;
    return 0;
  endfunction

  // RESTART REQUEST
  // Any request first sent after the pause will do, so the read is left
  // out when a request of the test got there first. A pause while it is
  // outstanding makes it useless, and another follows.
  initial forever begin
    #50ns;
    if (restart_request_own && restart_wanted()) begin
      ctrl_acquire();
      if (restart_wanted()) begin
        logic [31:0] data;
        bit          refused;
        restart_reads++;
        ctrl_transfer(0, REG_STATUS, 0, data, refused);
      end
      ctrl_busy = 0;
    end
  end

  // RETURN LINK WORDS
  initial forever begin
    @(u_rx.word_ready);
    while (u_rx.words.size() > 0) take_word(u_rx.words.pop_front());
  end

  function automatic void take_word(logic [71:0] w);
    rx_words++;
    // A reset of the link transmitter cuts a segment short with training.
    if (rx_payload_left > 0 && w == TRAIN_WORD) begin
      rx_lock_losses++;
      rx_relock();
      status_last_port = -1;
      return;
    end
    if (rx_payload_left > 0) begin
      for (int b = 0; b < 9 && seg_bytes.size() <= int'(seg_header[54:47]); b++)
        seg_bytes.push_back(w[8 * b +: 8]);
      rx_payload_left--;
      if (rx_payload_left == 0) begin
        seg_end_word = rx_words;
        end_segment();
      end
      return;
    end
    // Training on the return link restarts the STATUS sequence.
    if (w == TRAIN_WORD || w == MARKER_WORD) begin
      status_last_port = -1;
      if (train_first == 0) train_first = $realtime;
      train_last = $realtime;
      ret_trained = ret_open;
      return;
    end
    if (w[71:64] != hcheck(w[63:0])) begin
      rx_lock_losses++;
      rx_relock();
      return;
    end
    case (w[63:60])
      WT_IDLE: set_fpga_locked(w[59]);
      WT_STATUS: take_status(w[63:0]);
      WT_RESP: take_resp(w[63:0]);
      WT_SEG: begin
        return_segments++;
        seg_header = w[63:0];
        seg_header_word = rx_words;
        seg_bytes.delete();
        rx_payload_left = (int'(w[54:47]) + 1 + 8) / 9;
      end
      default: begin
        rx_lock_losses++;
        rx_relock();
      end
    endcase
  endfunction

  // Drop the return lock and forget every partial return frame. The first
  // segment of any port may be lost while the receiver is unlocked, so
  // every port skips segments up to its next first segment.
  function automatic void rx_relock();
    int in_port = rx_payload_left > 0 ? int'(seg_header[59:57]) : -1;
    u_rx.relock();
    if (!rx_down) rx_down_time.push_back($realtime);
    rx_down = 1;
    if (in_port >= 0 && seg_header[56] && !ret_open[in_port]) begin
      ret_forgotten++;
      ret_forgotten_port[in_port]++;
      ret_tail_counted[in_port] = !seg_header[55];
    end
    rx_payload_left = 0;
    for (int p = 0; p < NPORTS; p++) begin
      if (ret_open[p]) begin
        ret_forgotten++;
        ret_forgotten_port[p]++;
        ret_tail_counted[p] = !(p == in_port && seg_header[55]);
      end
      ret_open[p] = 0;
      ret_resync[p] = 1;
      ret_data[p].delete();
    end
  endfunction

  // RETURN SEGMENTS
  // Non-last segments carry exactly 252 bytes. Length and status are in the
  // last header only.
  function automatic void end_segment();
    int          p = seg_header[59:57];
    bit          first = seg_header[56];
    bit          last = seg_header[55];
    int          size = int'(seg_header[54:47]) + 1;
    int          length = seg_header[46:33];
    bit          bad = seg_header[32];
    logic [31:0] crc = crc32_bytes(seg_bytes, 0, size);

    // A segment whose payload a cut of the lanes zeroed is lost with the lock.
    if (crc != seg_header[31:0] && lanes_cut) begin
      bit was_open = ret_open[p];
      bit counted = !first && !was_open && ret_tail_counted[p];
      rx_lock_losses++;
      rx_relock();
      if (!was_open && !counted) begin
        ret_forgotten++;
        ret_forgotten_port[p]++;
      end
      ret_tail_counted[p] = !last;
      return;
    end
    if (crc != seg_header[31:0]) begin
      ret_crc_errors++;
      sb.error($sformatf("port %0d: return segment of %0d bytes has CRC %08h, header says %08h",
                         p, size, crc, seg_header[31:0]));
      ret_open[p] = 0;
      ret_resync[p] = !first || !last;
      return;
    end
    if (!last && size != RET_SEG_BYTES)
      sb.error($sformatf("port %0d: return segment of %0d bytes is not the last of its frame", p, size));
    if (last && size > RET_SEG_BYTES)
      sb.error($sformatf("port %0d: last return segment of %0d bytes", p, size));
    if (!last && (length != 0 || bad))
      sb.error($sformatf("port %0d: return segment before the last carries length %0d, bad %0d",
                         p, length, bad));

    // A reset of the link transmitter empties the return buffer behind
    // its training, so a frame open across training may never end.
    if (first) begin
      if (ret_open[p] && ret_trained[p]) begin
        ret_forgotten++;
        ret_forgotten_port[p]++;
      end else if (ret_open[p])
        sb.error($sformatf("port %0d: first return segment with %0d bytes of a frame open", p,
                           ret_data[p].size()));
      ret_data[p].delete();
      ret_open[p] = 1;
      ret_resync[p] = 0;
      ret_tail_counted[p] = 0;
    end else if (!ret_open[p]) begin
      if (!ret_resync[p]) sb.error($sformatf("port %0d: return segment with no frame open", p));
      ret_skipped++;
      if (last && !ret_tail_counted[p]) ret_forgotten_port[p]++;
      if (last) ret_tail_counted[p] = 0;
      return;
    end
    foreach (seg_bytes[i]) ret_data[p].push_back(seg_bytes[i]);
    ret_bytes[p] += size;
    if (!last) return;

    if (length != ret_data[p].size())
      sb.error($sformatf("port %0d: return frame of %0d bytes has length %0d in its last header",
                         p, ret_data[p].size(), length));
    ret_open[p] = 0;
    ret_frames_rebuilt++;
    ret_port.push_back(p);
    ret_bad.push_back(bad);
    ret_time.push_back($realtime);
    ret_frames.push_back(ret_data[p]);
    ret_data[p].delete();
    -> frame_returned;
  endfunction

  function automatic bit take_returned(output int p, output byte unsigned data[$], output bit bad,
                                       output realtime t);
    if (ret_port.size() == 0) return 0;
    p = ret_port.pop_front();
    bad = ret_bad.pop_front();
    t = ret_time.pop_front();
    data = ret_frames.pop_front();
    return 1;
  endfunction

  function automatic void set_fpga_locked(bit locked);
    if (locked && !fpga_locked) fpga_lock_time = $realtime;
    if (!locked && fpga_locked) note_loss();
    fpga_locked = locked;
  endfunction

  function automatic void take_status(logic [63:0] w);
    int          p = w[59:57];
    int          new_epoch = w[56:53];
    int          new_generation = w[52:49];
    bit          locked = w[48];

    // A STATUS word whose slot falls inside a segment follows the segment's
    // last payload word, and the next slot stays where it was.
    if (status_last_port >= 0 && status_last_port != (p + NPORTS - 1) % NPORTS)
      sb.error($sformatf("STATUS for port %0d follows port %0d", p, status_last_port));
    if (status_last_port >= 0 && u_rx.lock_count == status_lock_count) begin
      longint late;
      status_slot += STATUS_PERIOD;
      late = rx_words - status_slot;
      if (late < 0 || late > RET_SEG_WORDS ||
          (late > 0 && !(seg_end_word == rx_words - 1 && seg_header_word <= status_slot)))
        sb.error($sformatf("STATUS word %0d words after the previous one, %0d after its slot",
                           rx_words - status_last_word, late));
    end else begin
      status_slot = rx_words;
    end
    status_last_port = p;
    status_last_word = rx_words;
    status_lock_count = u_rx.lock_count;

    set_fpga_locked(locked);
    if (new_epoch != epoch[p] || new_generation != generation[p]) begin
      bit epoch_changed = epoch[p] >= 0 && new_epoch != epoch[p];
      if (epoch[p] >= 0)
        $display("[%t] port %0d: epoch %0d to %0d, generation %0d to %0d", $realtime, p, epoch[p],
                 new_epoch, generation[p], new_generation);
      if (epoch_changed) epoch_changes++;
      if (generation[p] >= 0 && new_generation != generation[p]) generation_changes++;
      if (epoch[p] >= 0) forget_port(p, epoch_changed);
      epoch[p] = new_epoch;
      generation[p] = new_generation;
    end
    credit_limit[p] = w[47:24];
    accepted[p] = w[23:0];

    // Restart on the first STATUS word after the response to a request
    // sent after the pause.
    if (blocked[p] && locked && (restart_armed || restart_early)) begin
      sent[p] = w[23:0];
      blocked[p] = 0;
      restart_time[p] = $realtime;
    end
  endfunction

  // A response to the outstanding request counts even when the host has
  // already decided to repeat it.
  function automatic void take_resp(logic [63:0] w);
    if (ctrl_pending && ctrl_ever_sent && (ctrl_sent || !late_response_dropped) &&
        w[59:52] == ctrl_word[59:52]) begin
      resp_word = w;
      resp_done = 1;
      ctrl_pending = 0;
      last_done_tag = w[59:52];
      tag_answered[w[59:52]] = $realtime;
      if (ctrl_pauses == pauses) restart_armed = 1;
    end else if (w[59:52] != last_done_tag) begin
      sb.error($sformatf("RESP with tag %0d matches no request", w[59:52]));
    end
  endfunction

  // REGISTER ACCESS
  // Processes that wait together take the request channel one at a time.
  task automatic ctrl_acquire();
    while (ctrl_busy) wait (!ctrl_busy);
    ctrl_busy = 1;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result, output bit refused);
    ctrl_acquire();
    ctrl_transfer(write, address, data, result, refused);
    ctrl_busy = 0;
  endtask

  task automatic ctrl_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] result, output bit refused);
    realtime start;
    ctrl_word = header({WT_CTRL, tag, write, 3'b000, address, data});
    tag_sent[tag] = 0;
    tag_answered[tag] = 0;
    tag++;
    resp_done = 0;
    ctrl_sent = 0;
    ctrl_ever_sent = 0;
    ctrl_pending = 1;
    start = $realtime;
    while (!resp_done) begin
      #50ns;
      if (ctrl_sent && !resp_done &&
          ($realtime - ctrl_time > 20.0e6 || ctrl_retrains != retrains)) begin
        ctrl_sent = 0;
        ctrl_repeats++;
      end
      if ($realtime - start > 3.0e9) begin
        sb.error($sformatf("register %s of %04h got no response in 3 ms", write ? "write" : "read", address));
        ctrl_pending = 0;
        break;
      end
    end
    result = resp_word[31:0];
    refused = resp_word[50];
    if (resp_done && (resp_word[47:32] != address || resp_word[51] != write))
      sb.error($sformatf("RESP echoes address %04h write %0d for %04h write %0d",
                         resp_word[47:32], resp_word[51], address, write));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                           output bit refused);
    logic [31:0] result;
    reg_access(1, address, data, result, refused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit refused;
    reg_access(0, address, 0, data, refused);
    if (refused) sb.error($sformatf("read of %04h refused", address));
  endtask

  // FRAME INTERFACE
  int next_id = 1;

  function automatic tb_frame send(int p, int length);
    tb_frame f = new(next_id++, p, length);
    queue[p].push_back(f);
    by_id[f.id] = f;
    return f;
  endfunction

  function automatic int queued(int p);
    return queue[p].size() + (current[p] != null);
  endfunction

  function automatic int queued_all();
    int n = 0;
    for (int p = 0; p < NPORTS; p++) n += queued(p);
    return n;
  endfunction

  // window left for a port, bytes
  function automatic int room(int p);
    logic [23:0] r = credit_limit[p] + 24'(credit_slack) - sent[p];
    return r[23] ? 0 : int'(r);
  endfunction

  // LAST WORDS ON THE WIRE
  tb_frame by_id[int];

  initial forever begin
    @(u_tx.tag_done);
    while (u_tx.done_tags.size() > 0) begin
      int id;
      id = u_tx.done_tags.pop_front();
      if (by_id.exists(id)) begin
        by_id[id].sent = 1;
        by_id[id].t_last = $realtime;
        by_id.delete(id);
      end
    end
  end

  // RETURN RECEIVER RELOCK
  initial forever begin
    @(posedge u_rx.locked);
    if (rx_down) rx_up_time.push_back($realtime);
    rx_down = 0;
  end

  // A return frame that left the FPGA between from and to may have been
  // lost with the return lock. Each loss counts from the host's first bad
  // word, so margin covers the segment that was on the wire then.
  function automatic bit rx_down_between(realtime from, realtime to, realtime margin);
    foreach (rx_down_time[i]) begin
      realtime up = i < rx_up_time.size() ? rx_up_time[i] : $realtime;
      if (from <= up + margin && to >= rx_down_time[i] - margin) return 1;
    end
    return 0;
  endfunction

  // RETURN LINK TAP
  // A second receiver on the return pins sees what the FPGA sends even
  // while the test cuts the host's own receiver off. It keeps the frames
  // that left whole, by the id in their first payload word, and the runs
  // of training words.
  initial forever begin
    @(u_tap.word_ready);
    while (u_tap.words.size() > 0) tap_word(u_tap.words.pop_front());
  end

  function automatic void tap_word(logic [71:0] w);
    int p = tap_header[59:57];
    if (tap_left > 0) begin
      if (tap_head_word) tap_id[p] = {w[23:16], w[31:24], w[39:32], w[47:40]};
      tap_head_word = 0;
      tap_left--;
      if (tap_left == 0 && tap_header[55]) begin
        if (tap_id[p] >= 0) tap_frames[tap_id[p]] = '{p, tap_start[p], $realtime, tap_header[32]};
        tap_id[p] = -1;
      end
      return;
    end

    // Training runs are split where a gap of more than 2 us of other words lies between them.
    if (w == TRAIN_WORD || w == MARKER_WORD) begin
      if (tap_train_end.size() == 0 || $realtime - tap_train_end[$] > 2.0e6) begin
        tap_train_start.push_back($realtime);
        tap_train_end.push_back($realtime);
      end
      tap_train_end[$] = $realtime;
      return;
    end
    if (w[71:64] != hcheck(w[63:0])) begin
      tap_losses++;
      u_tap.relock();
      return;
    end
    if (w[63:60] != WT_SEG) return;
    tap_header = w[63:0];
    p = w[59:57];
    tap_left = (int'(w[54:47]) + 1 + 8) / 9;
    tap_head_word = w[56];
    if (w[56]) begin
      tap_id[p] = -1;
      tap_start[p] = $realtime;
    end
  endfunction

  function automatic bit tap_trained_between(realtime from, realtime to);
    foreach (tap_train_start[i])
      if (tap_train_start[i] <= to && tap_train_end[i] >= from) return 1;
    return 0;
  endfunction

  // LINK CLOCK CONTROL
  // The serializer sends its fill word first, before the zero words. It
  // must report the return lock as it is, or a receiver that is still
  // locked after a short stop would take it as a report of a lost lock.
  task automatic link_start();
    u_tx.fill_word = idle_word(peer_report());
    u_tx.start();
  endtask

  task automatic link_stop();
    note_loss();
    u_tx.stop();
    payload.delete();
    payload_tag.delete();
    for (int p = 0; p < NPORTS; p++) begin
      foreach (sb.expected[p][i])
        if (sb.expected[p][i].started && !sb.expected[p][i].sent) sb.expected[p][i].fate = FATE_DROP;
      if (current[p] != null) frames_abandoned++;
      current[p] = null;
    end
    train_pos = 0;
    fpga_locked = 0;
    zero_words = STOP_ZEROS;
  endtask

endmodule
