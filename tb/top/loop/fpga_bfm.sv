// Behavioural stand-in for the FPGA, used to test the host and PHY models.
`timescale 1ps/1fs
module fpga_bfm (
  input  logic        lrx_clk,
  input  logic [17:0] lrx_data,
  output logic        ltx_clk,
  output logic [17:0] ltx_data,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd
);
  import hnic_pkg::*;
  import tb_pkg::*;
  import loop_pkg::*;

  link_deserializer u_rx (.clk_pin(lrx_clk), .data_pin(lrx_data));
  link_serializer   u_tx (.clk_pin(ltx_clk), .data_pin(ltx_data));

  // Fault planted for the negative self-tests
  string fault = "";

  // LINK AND CREDIT STATE
  bit          peer_locked;                // held through a loss of the forward lock
  bit          fallback;                   // forward receiver unlocked for 250 us of running clock
  int          train_pos;
  int          epoch;
  int          generation;
  int          words_out;
  int          status_port;
  logic [23:0] accepted[NPORTS];
  logic [23:0] released[NPORTS];
  logic [23:0] credit_limit[NPORTS];
  int          limit[NPORTS];
  int          discards[NPORTS][4];
  int          overruns;
  int          next_slot;
  int          tx_ok[NPORTS];
  longint      tx_bytes[NPORTS];

  // FORWARD PARSER STATE
  int           payload_left;
  int           seg_port;
  int           seg_len;
  bit           seg_first;
  bit           seg_last;
  logic [31:0]  seg_crc;
  byte unsigned seg_bytes[$];
  bit           open[NPORTS];
  int           declared[NPORTS];
  bit           frame_bad[NPORTS];
  byte unsigned frame_bytes[NPORTS][$];
  int           committed;

  // REGISTERS
  logic [31:0]  scratch;
  logic [7:0]   last_tag = 8'hFF;
  logic [63:0]  last_resp;
  logic [71:0]  resp_queue[$];

  // RETURN BUFFER
  // Each port has a share of 128 words of 9 bytes and eight segments begun
  // and not yet sent.
  localparam int SHARE_WORDS = 128;
  localparam int SHARE_SLOTS = 8;
  localparam int SEG_BYTES   = 252;

  typedef struct {
    byte unsigned data[$];
    bit           ended;
    bit           bad;
    int           sent;
  } ret_frame_t;

  ret_frame_t  ret_frames[NPORTS][$];
  int          share_limit = SHARE_WORDS;
  int          slot_limit = SHARE_SLOTS;
  int          share_words[NPORTS];
  int          share_slots[NPORTS];
  int          open_words[NPORTS];         // words of the open frame
  int          high_water[NPORTS];
  bit          ret_in_frame[NPORTS];
  bit          ret_dropping[NPORTS];
  int          ret_overrun[NPORTS];
  int          ret_cut[NPORTS];
  int          ret_rr;
  int          ret_sent_frames;
  logic [71:0] ret_seg_words[$];
  int          ret_seg_port;
  bit          fault_done;
  bit          rx_lost[NPORTS];
  realtime     rx_reset_until[NPORTS];

  genvar gp;
  generate
    for (gp = 0; gp < NPORTS; gp++) begin : g_port
      rgmii_source #(.PORT(gp)) u_src (
        .txc(rgmii_txc[gp]), .txd(rgmii_txd[4*gp+3:4*gp]), .tx_ctl(rgmii_tx_ctl[gp])
      );

      initial forever begin
        @(u_src.sent);
        while (u_src.sent_tags.size() > 0) begin
          int length;
          length = u_src.sent_tags.pop_front();
          released[gp] += 24'(length);
          tx_ok[gp]++;
          tx_bytes[gp] += length;
        end
        update_credit(gp);
      end

      rgmii_sink #(.PORT(gp)) u_sink (
        .rxc(rgmii_rxc[gp]), .rxd(rgmii_rxd[4*gp+3:4*gp]), .rx_ctl(rgmii_rx_ctl[gp])
      );

      initial forever begin
        @(u_sink.word_ready);
        while (u_sink.words.size() > 0) ret_write(gp, u_sink.words.pop_front());
      end

      // The receive side is held in reset while its clock is lost (no edge
      // for 3.41 us, back after 4 us of a running clock) and for 427 ns
      // after a soft reset. Either cuts the frame open in the return buffer.
      realtime running_since;
      initial forever begin
        realtime now;
        bit      held;
        #100ns;
        now = $realtime;
        if (now - u_sink.last_edge > 3.41e6) begin
          rx_lost[gp] = 1;
          running_since = 0;
        end else if (running_since == 0) begin
          running_since = now;
        end else if (now - running_since > 4.0e6) begin
          rx_lost[gp] = 0;
        end
        held = rx_lost[gp] || now < rx_reset_until[gp];
        if (held && !rx_held[gp]) rx_cut(gp);
        rx_held[gp] = held;
      end
    end
  endgenerate

  function automatic logic [71:0] header(logic [63:0] w);
    return {hcheck(w), w};
  endfunction

  function automatic void update_credit(int p);
    logic [23:0] target = released[p] + 24'((limit[p] - 2) * 256);
    logic [23:0] step = target - credit_limit[p];
    if (!step[23]) credit_limit[p] = target;
  endfunction

  function automatic void reset_core();
    for (int p = 0; p < NPORTS; p++) begin
      accepted[p] = 0;
      released[p] = 0;
      credit_limit[p] = 0;
      open[p] = 0;
      update_credit(p);
    end
  endfunction

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (fault == "rx_share") begin
      share_limit = 8 * SHARE_WORDS;
      slot_limit = 8 * SHARE_SLOTS;
    end
    rx_fcs_first = fault == "rx_precedence";
    for (int p = 0; p < NPORTS; p++) limit[p] = LIMIT_DEFAULT;
    reset_core();
    u_tx.fill_word = header({WT_IDLE, 60'd0});
    #200ns;
    u_tx.start();
  end

  // RETURN LINK
  // Training goes out while the host reports its receiver unlocked, and
  // after the fallback time. A loss of the forward lock alone does not
  // train the return link. A segment on the wire is finished first, and
  // STATUS slots stay 128 words apart.
  function automatic logic [71:0] produce();
    logic [71:0] w;
    int          p;
    if (ret_seg_words.size() > 0) begin
      words_out++;
      share_words[ret_seg_port]--;
      return ret_seg_words.pop_front();
    end
    if (!peer_locked || fallback || train_pos != 0) begin
      if (train_pos < 12) w = TRAIN_WORD;
      else if (train_pos == 12) w = MARKER_WORD;
      else w = header({WT_IDLE, u_rx.locked, 59'd0});
      train_pos = (train_pos + 1) % TRAIN_BLOCK;
      words_out = 0;
      next_slot = 1;
      return w;
    end
    words_out++;
    if (words_out >= next_slot) begin
      p = status_port;
      status_port = (status_port + 1) % NPORTS;
      next_slot = (fault == "status_slot" ? words_out : next_slot) + STATUS_PERIOD;
      return header({WT_STATUS, 3'(p), 4'(epoch), 4'(generation), u_rx.locked,
                     credit_limit[p], accepted[p]});
    end
    if (resp_queue.size() > 0) return resp_queue.pop_front();
    for (int i = 0; i < NPORTS; i++) begin
      p = (ret_rr + i) % NPORTS;
      if (segment_ready(p)) begin
        ret_rr = (p + 1) % NPORTS;
        return start_return_segment(p);
      end
    end
    return header({WT_IDLE, u_rx.locked, 59'd0});
  endfunction

  // A word that finds the share full cuts its frame, or drops it whole if it
  // is the first word.
  function automatic void ret_write(int p, ret_word_t word);
    int last;
    bit new_segment = word.first || open_words[p] % (SEG_BYTES / 9) == 0;
    if (rx_held[p]) return;
    if (ret_dropping[p]) begin
      ret_dropping[p] = !word.last;
      return;
    end
    if (share_words[p] >= share_limit || new_segment && share_slots[p] >= slot_limit) begin
      ret_overrun[p] += fault == "rx_uncounted" ? 0 : 1;
      if (!word.first) close_frame(p, 1);
      ret_dropping[p] = !word.last;
      return;
    end
    if (word.first) begin
      ret_frame_t f;
      ret_frames[p].push_back(f);
      open_words[p] = 0;
    end
    if (new_segment) share_slots[p]++;
    open_words[p]++;
    last = ret_frames[p].size() - 1;
    foreach (word.data[i]) ret_frames[p][last].data.push_back(word.data[i]);
    if (word.last) close_frame(p, word.bad);
    else ret_in_frame[p] = 1;
    share_words[p]++;
    if (share_words[p] > high_water[p]) high_water[p] = share_words[p];
  endfunction

  function automatic void close_frame(int p, bit bad);
    int last = ret_frames[p].size() - 1;
    ret_frames[p][last].ended = 1;
    ret_frames[p][last].bad = bad;
    ret_in_frame[p] = 0;
  endfunction

  // A receive reset or clock loss ends the open frame bad.
  function automatic void rx_cut(int p);
    if (ret_in_frame[p]) begin
      close_frame(p, 1);
      ret_cut[p]++;
    end
    ret_dropping[p] = 0;
  endfunction

  // A segment leaves when its last byte ends the frame or at least one more
  // word of the frame is buffered.
  function automatic bit segment_ready(int p);
    int unsent;
    if (ret_frames[p].size() == 0) return 0;
    unsent = ret_frames[p][0].data.size() - ret_frames[p][0].sent;
    return ret_frames[p][0].ended ? unsent > 0 : unsent > SEG_BYTES;
  endfunction

  function automatic logic [71:0] start_return_segment(int p);
    ret_frame_t   f = ret_frames[p][0];
    int           unsent = f.data.size() - f.sent;
    int           size = unsent > SEG_BYTES ? SEG_BYTES : unsent;
    bit           last = f.ended && unsent <= SEG_BYTES;
    bit           bad = last && f.bad;
    byte unsigned payload[$];
    logic [31:0]  crc;

    if (fault == "rx_seg_size" && !fault_done && size == SEG_BYTES && !last) begin
      size = 243;
      fault_done = 1;
    end
    for (int i = 0; i < size; i++) payload.push_back(f.data[f.sent + i]);
    ret_frames[p][0].sent += size;
    share_slots[p]--;
    if (last) begin
      void'(ret_frames[p].pop_front());
      ret_sent_frames++;
      if (fault == "rx_clean_bad" && bad) bad = 0;
      if (fault == "rx_drop" && !fault_done && ret_sent_frames >= 4 && !bad && f.sent == 0) begin
        fault_done = 1;
        share_words[p] -= (size + 8) / 9;
        return header({WT_IDLE, u_rx.locked, 59'd0});
      end
    end
    if (fault == "rx_corrupt" && ret_sent_frames == 3) payload[size / 2] ^= 8'h04;
    crc = crc32_bytes(payload, 0, size);
    if (fault == "rx_seg_crc" && ret_sent_frames == 5) crc ^= 32'h100;
    for (int w = 0; w < (size + 8) / 9; w++) begin
      logic [71:0] word = '0;
      for (int b = 0; b < 9 && 9 * w + b < size; b++) word[8 * b +: 8] = payload[9 * w + b];
      ret_seg_words.push_back(word);
    end
    ret_seg_port = p;
    return header({WT_SEG, 3'(p), f.sent == 0, last, 8'(size - 1),
                   last ? 14'(f.data.size()) : 14'd0, bad, crc});
  endfunction

  initial forever begin
    @(u_tx.word_taken);
    while (u_tx.words.size() < 2) u_tx.words.push_back('{produce(), 0});
  end

  // FORWARD LINK CLOCK MONITOR
  realtime last_edge;
  always @(posedge lrx_clk or negedge lrx_clk) last_edge = $realtime;

  initial forever begin
    #100ns;
    if (u_rx.locked && $realtime - last_edge > 100000.0) begin
      link_lost();
      u_rx.relock();
    end
  end

  // The fallback time counts only while the forward clock runs.
  realtime unlocked_for;
  initial forever begin
    #100ns;
    if (u_rx.locked) unlocked_for = 0;
    else if ($realtime - last_edge < 100.0e3) unlocked_for += 100.0e3;
    fallback = unlocked_for >= 250.0e6;
  end

  function automatic void link_lost();
    generation++;
    for (int p = 0; p < NPORTS; p++)
      if (open[p]) discard(p, int'(DISC_LINK));
    payload_left = 0;
  endfunction

  function automatic void discard(int p, int cause);
    open[p] = 0;
    discards[p][cause]++;
    released[p] += 24'(declared[p]);
    update_credit(p);
  endfunction

  // FORWARD LINK WORDS
  initial forever begin
    @(u_rx.word_ready);
    while (u_rx.words.size() > 0) take_word(u_rx.words.pop_front());
  end

  function automatic void take_word(logic [71:0] w);
    if (payload_left > 0) begin
      for (int b = 0; b < 9 && seg_bytes.size() < seg_len; b++) seg_bytes.push_back(w[8 * b +: 8]);
      payload_left--;
      if (payload_left == 0) end_segment();
      return;
    end
    if (w == TRAIN_WORD || w == MARKER_WORD) return;
    if (w[71:64] != hcheck(w[63:0])) begin
      link_lost();
      u_rx.relock();
      return;
    end
    case (w[63:60])
      WT_IDLE: peer_locked = w[59];
      WT_CTRL: control(w[63:0]);
      WT_SEG: begin
        seg_port = w[59:57];
        seg_first = w[56];
        seg_last = w[55];
        seg_len = int'(w[54:47]) + 1;
        seg_crc = w[31:0];
        seg_bytes.delete();
        payload_left = (seg_len + 8) / 9;
        if (seg_first) begin
          int p = seg_port;
          logic [23:0] room = credit_limit[p] - accepted[p] - 24'(int'(w[46:33]));
          if (room[23]) begin
            overruns++;
            sb.error($sformatf("port %0d: first segment beyond the credit limit", p));
          end
          if (open[p]) discard(p, int'(DISC_LEN));
          open[p] = 1;
          declared[p] = w[46:33];
          frame_bad[p] = 0;
          frame_bytes[p].delete();
          accepted[p] += 24'(declared[p]);
        end
      end
      default: begin
        link_lost();
        u_rx.relock();
      end
    endcase
  endfunction

  function automatic void end_segment();
    int p = seg_port;
    if (!open[p]) return;
    if (crc32_bytes(seg_bytes, 0, seg_len) != seg_crc) frame_bad[p] = 1;
    foreach (seg_bytes[i]) frame_bytes[p].push_back(seg_bytes[i]);
    if (!seg_last) return;
    if (frame_bad[p]) begin
      discard(p, int'(DISC_CRC));
    end else if (frame_bytes[p].size() != declared[p] || declared[p] < FRAME_MIN ||
                 declared[p] > FRAME_MAX) begin
      discard(p, int'(DISC_LEN));
    end else begin
      open[p] = 0;
      commit(p);
    end
  endfunction

  // Hand a frame to the port's MAC, with the planted fault if any.
  int           held_port = -1;
  byte unsigned held_data[$];
  int           held_declared;

  function automatic void commit(int p);
    int gap = 12;
    bit cut = 0;
    realtime start_after = 0;
    byte unsigned data[$] = frame_bytes[p];
    committed++;
    if (fault == "ifg") gap = 11;
    if (committed == 5) begin
      case (fault)
        "corrupt": begin
          int middle = data.size() / 2;
          data[middle] ^= 8'h10;
        end
        "short": data = data[0:data.size() - 9];
        "cut": cut = 1;
        "drop": begin
          released[p] += 24'(declared[p]);
          return;
        end
        "order": begin
          held_port = p;
          held_data = data;
          held_declared = declared[p];
          return;
        end
        "late": start_after = $realtime + 3.0e6;
        default: ;
      endcase
    end
    push_job(p, data, declared[p], gap, cut, start_after);
    if (p == held_port) begin
      push_job(p, held_data, held_declared, 12, 0, 0);
      held_port = -1;
    end
  endfunction

  function automatic void push_job(int p, byte unsigned data[$], int length, int gap, bit cut,
                                  realtime start_after);
    mac_job_t job;
    job.data = data;
    job.tag = length;
    job.cut = cut;
    job.gap = gap;
    job.start_after = start_after;
    mac_jobs[p].push_back(job);
  endfunction

  // REGISTER REQUESTS
  function automatic void control(logic [63:0] w);
    logic [7:0]  tag = w[59:52];
    bit          write = w[51];
    logic [15:0] address = w[47:32];
    logic [31:0] data = w[31:0];
    logic [31:0] result = 0;
    bit          error = 0;
    if (tag == last_tag) begin
      resp_queue.push_back(header(last_resp));
      return;
    end
    if (address == REG_SCRATCH) begin
      if (write) scratch = data;
      result = scratch;
    end else if (address == REG_SOFT_RESET) begin
      for (int n = 0; n < NPORTS; n++)
        if (write && data[RST_BIT_RX0 + n]) rx_reset_until[n] = $realtime + 427.0e3;
    end else if (address >= REG_RX_BASE && address < REG_RX_BASE + 8 * REG_PORT_STRIDE) begin
      int p = (address - REG_RX_BASE) / REG_PORT_STRIDE;
      int k = ((address - REG_RX_BASE) % REG_PORT_STRIDE) / 4;
      if (k < 6) result = 32'(rx_counts[p][k]);
      else if (k == 6) result = ret_overrun[p];
      else if (k == 7) result = ret_cut[p];
      else error = 1;
    end else if (address >= REG_PORT_BASE && address < REG_PORT_BASE + 8 * REG_PORT_STRIDE) begin
      int p = (address - REG_PORT_BASE) / REG_PORT_STRIDE;
      logic [15:0] offset = (address - REG_PORT_BASE) % REG_PORT_STRIDE;
      case (offset)
        PREG_PAGE_LIMIT: begin
          if (write) begin
            int sum = 0;
            for (int q = 0; q < NPORTS; q++) sum += q == p ? int'(data) : limit[q];
            if (data < LIMIT_MIN || data > LIMIT_MAX || sum > NPAGES) error = 1;
            else limit[p] = data;
            update_credit(p);
          end
          result = limit[p];
        end
        PREG_SHAPE_CTRL: begin
          if (write) mac_hold[p] = data[0];
          result = 32'(mac_hold[p]);
        end
        PREG_SHAPE_RATE, PREG_SHAPE_BURST: result = 0;
        PREG_TX_OK: result = tx_ok[p];
        PREG_TX_BYTES: result = 32'(tx_bytes[p]);
        PREG_DISC_CRC: result = discards[p][DISC_CRC];
        PREG_DISC_LEN: result = discards[p][DISC_LEN];
        PREG_DISC_LINK: result = discards[p][DISC_LINK];
        PREG_DISC_QUOTA: result = discards[p][DISC_QUOTA];
        default: error = 1;
      endcase
    end else begin
      error = 1;
    end
    last_tag = tag;
    last_resp = {WT_RESP, tag, write, error, 2'b00, address, result};
    resp_queue.push_back(header(last_resp));
  endfunction

endmodule
