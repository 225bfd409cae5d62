// Shared testbench types, checks and register addresses.
`timescale 1ps/1fs
package tb_pkg;
  import hnic_pkg::*;

  `include "tb_regs.svh"

  // CRC-32 OF IEEE 802.3
  function automatic logic [31:0] crc32_step(logic [31:0] crc, byte unsigned b);
    crc ^= {24'h0, b};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] crc32_bytes(input byte unsigned data[$], input int first,
                                              input int count);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = first; i < first + count; i++) crc = crc32_step(crc, data[i]);
    return ~crc;
  endfunction

  // FRAMES
  typedef enum int {
    FATE_OK,      // must arrive intact
    FATE_DROP,    // must never arrive
    FATE_MAYBE,   // may be missing or cut off, intact if clean
    FATE_CUT      // may be missing or cut off, never clean
  } fate_e;

  class tb_frame;
    int          id;
    int          port;
    int          declared;             // length in the first header
    byte unsigned data[$];
    fate_e       fate = FATE_OK;
    int          segments[$];          // planned segment sizes
    int          bad_crc_segment = -1; // segment sent with a wrong CRC
    bit          started;              // first header on the wire
    bit          sent;                 // last word on the wire
    bit          idle_port;            // nothing else outstanding at send
    realtime     t_last;

    function new(int frame_id, int frame_port, int length);
      logic [31:0] state;
      id = frame_id;
      port = frame_port;
      this.declared = length;
      data.push_back(8'h02);
      data.push_back(8'(port));
      for (int i = 3; i >= 0; i--) data.push_back(8'(frame_id >> (8 * i)));
      data.push_back(8'h02);
      data.push_back(8'h00);
      data.push_back(8'h5E);
      data.push_back(8'h10);
      data.push_back(8'h00);
      data.push_back(8'(port));
      data.push_back(8'(length >> 8));
      data.push_back(8'(length));
      state = 32'h1234567 ^ (frame_id * 32'h9E3779B1);
      while (data.size() < length) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        data.push_back(state[7:0]);
      end
      while (data.size() > length) void'(data.pop_back());
    endfunction

    function int length();
      return data.size();
    endfunction
  endclass

  // Frame id from the first bytes of a received frame, -1 if unreadable.
  function automatic int frame_id(const ref byte unsigned data[$]);
    if (data.size() < 6 || data[0] != 8'h02) return -1;
    return {data[2], data[3], data[4], data[5]};
  endfunction

  // SCOREBOARD
  class scoreboard;
    int          errors;
    int          max_errors_printed = 40;
    tb_frame     expected[NPORTS][$];
    int          received[NPORTS];
    int          received_cut[NPORTS];
    int          dropped_as_expected[NPORTS];
    int          clean_checked;

    // latency of 64-byte frames to an idle port
    int          latency_count;
    realtime     latency_min = 1.0e30;
    realtime     latency_max;
    realtime     latency_sum;
    realtime     latency_bound = 2.0e6;   // ps

    // line rate window
    bit          rate_on;
    realtime     rate_t0;
    realtime     rate_t1;
    longint      rate_bytes[NPORTS];      // on the wire, preamble and IFG included
    int          rate_frames[NPORTS];
    realtime     rate_first[NPORTS];
    realtime     rate_last[NPORTS];

    function void error(string msg);
      errors++;
      if (errors <= max_errors_printed) $display("[%t] ERROR %s", $realtime, msg);
    endfunction

    function void expect_frame(tb_frame f);
      expected[f.port].push_back(f);
    endfunction

    // frames that can still arrive
    function int pending(int port);
      int n = 0;
      foreach (expected[port][i])
        if (expected[port][i].fate != FATE_DROP) n++;
      return n;
    endfunction

    function int pending_required();
      int n = 0;
      for (int p = 0; p < NPORTS; p++)
        foreach (expected[p][i])
          if (expected[p][i].fate == FATE_OK) n++;
      return n;
    endfunction

    function void mark_outstanding(int port, fate_e fate);
      foreach (expected[port][i])
        if (expected[port][i].fate == FATE_OK) expected[port][i].fate = fate;
    endfunction

    function tb_frame find(int port, int id);
      foreach (expected[port][i])
        if (expected[port][i].id == id) return expected[port][i];
      return null;
    endfunction

    // One frame seen by a PHY. data holds every byte after the SFD, FCS
    // included. fcs_error_bytes counts the last four bytes with TX_ER.
    function void receive(int port, byte unsigned data[$], bit er_in_data,
                          int er_in_fcs, realtime t_start, realtime t_end);
      byte unsigned body[$];
      logic [31:0]  fcs_rx;
      logic [31:0]  fcs_good;
      bit           clean;
      bit           cut;
      int           id;
      tb_frame      f;

      if (data.size() < 4) begin
        error($sformatf("port %0d: frame of %0d bytes has no FCS", port, data.size()));
        return;
      end
      // A frame cut right after its SFD has no data byte before the FCS.
      if (data.size() > 4) body = data[0:data.size()-5];
      fcs_rx = {data[data.size()-1], data[data.size()-2], data[data.size()-3], data[data.size()-4]};
      fcs_good = crc32_bytes(body, 0, body.size());
      clean = fcs_rx == fcs_good && !er_in_data && er_in_fcs == 0;
      cut = fcs_rx == ~fcs_good && er_in_fcs == 4;
      if (!clean && !cut) begin
        id = frame_id(body);
        f = id < 0 ? null : find(port, id);
        if (f != null)
          foreach (body[i])
            if (i >= f.length() || body[i] != f.data[i]) begin
              $display("  frame id %0d, %0d bytes sent, first difference at byte %0d", id, f.length(), i);
              break;
            end
        error($sformatf("port %0d: frame of %0d bytes is neither clean nor a proper cut-off (FCS %08h, good %08h, TX_ER in data %0d, in FCS %0d)",
                        port, body.size(), fcs_rx, fcs_good, er_in_data, er_in_fcs));
        return;
      end

      id = frame_id(body);
      if (id < 0) begin
        if (clean) begin
          error($sformatf("port %0d: clean frame of %0d bytes with no frame id", port, body.size()));
          return;
        end
        f = expected[port].size() ? expected[port][0] : null;
        if (f == null || !(f.fate inside {FATE_MAYBE, FATE_CUT})) begin
          error($sformatf("port %0d: cut-off frame of %0d bytes with no id and no frame allowed to be cut", port, body.size()));
          return;
        end
        void'(expected[port].pop_front());
        received_cut[port]++;
        return;
      end

      // frames skipped ahead of this one
      f = find(port, id);
      if (f == null) begin
        error($sformatf("port %0d: frame id %0d not expected (out of order, duplicate or wrong port)", port, id));
        return;
      end
      while (expected[port][0] != f) begin
        tb_frame skipped = expected[port].pop_front();
        if (skipped.fate == FATE_OK)
          error($sformatf("port %0d: frame id %0d (%0d bytes) missing, frame id %0d arrived instead",
                          port, skipped.id, skipped.length(), id));
        else
          dropped_as_expected[port]++;
      end
      void'(expected[port].pop_front());

      if (clean) begin
        if (f.fate == FATE_DROP || f.fate == FATE_CUT) begin
          error($sformatf("port %0d: frame id %0d arrived clean but should have been %s",
                          port, id, f.fate == FATE_DROP ? "discarded" : "dropped or cut off"));
          return;
        end
        if (body.size() != f.length()) begin
          error($sformatf("port %0d: frame id %0d has %0d bytes, %0d sent", port, id, body.size(), f.length()));
          return;
        end
        foreach (body[i])
          if (body[i] != f.data[i]) begin
            error($sformatf("port %0d: frame id %0d differs at byte %0d (%02h, sent %02h)",
                            port, id, i, body[i], f.data[i]));
            return;
          end
        received[port]++;
        clean_checked++;
      end else begin
        if (f.fate == FATE_OK || f.fate == FATE_DROP) begin
          error($sformatf("port %0d: frame id %0d cut off after %0d of %0d bytes", port, id,
                          body.size(), f.length()));
          return;
        end
        if (body.size() > f.length())
          error($sformatf("port %0d: frame id %0d cut off after %0d bytes, longer than sent", port, id, body.size()));
        received_cut[port]++;
      end

      // latency, last link word to first preamble nibble
      if (clean && f.length() == 60 && f.idle_port && f.sent) begin
        realtime latency = t_start - f.t_last;
        latency_count++;
        latency_sum += latency;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency > latency_bound || latency < 0)
          error($sformatf("port %0d: frame id %0d latency %0.1f ns, bound %0.1f ns", port, id,
                          latency / 1000.0, latency_bound / 1000.0));
      end

      if (rate_on) begin
        rate_bytes[port] += 8 + data.size() + 12;
        rate_frames[port]++;
        if (rate_frames[port] == 1) rate_first[port] = t_start;
        rate_last[port] = t_end;
      end
    endfunction

    function void receive_cut_preamble(int port);
      tb_frame f = expected[port].size() ? expected[port][0] : null;
      if (f == null || !(f.fate inside {FATE_MAYBE, FATE_CUT})) begin
        error($sformatf("port %0d: frame cut in its preamble with no frame allowed to be cut", port));
        return;
      end
      void'(expected[port].pop_front());
      received_cut[port]++;
    endfunction

    function void rate_start();
      rate_on = 1;
      rate_t0 = $realtime;
      for (int p = 0; p < NPORTS; p++) begin
        rate_bytes[p] = 0;
        rate_frames[p] = 0;
      end
    endfunction

    function void rate_stop();
      rate_on = 0;
      rate_t1 = $realtime;
    endfunction

    // Fraction of 1 Gb/s seen on a port between its first and last frame
    // in the window.
    function real rate_fraction(int port);
      realtime span;
      if (rate_frames[port] < 2) return 0.0;
      span = rate_last[port] - rate_first[port];
      return (rate_bytes[port] - 12) * 8000.0 / span;
    endfunction

    function void report_latency();
      if (latency_count > 0)
        $display("latency of 64-byte frames to an idle port: %0d frames, min %0.1f ns, mean %0.1f ns, max %0.1f ns",
                 latency_count, latency_min / 1000.0, latency_sum / latency_count / 1000.0,
                 latency_max / 1000.0);
    endfunction

    // Every frame that must arrive has arrived.
    function void check_drained();
      for (int p = 0; p < NPORTS; p++)
        foreach (expected[p][i])
          if (expected[p][i].fate == FATE_OK)
            error($sformatf("port %0d: frame id %0d (%0d bytes) never arrived", p,
                            expected[p][i].id, expected[p][i].length()));
    endfunction
  endclass

  scoreboard sb = new();

  // Routed RXC path less RXD path of each port, pin to IDDRX1F, in nextpnr's
  // grade 8 model, the middle of the spread over the seeds (section
  // *Receive timing budget* of the MAC). The DELAYF models of the RTL add
  // the data delay.
  localparam int RXC_ROUTE_PS [8] = '{550, 550, 550, 1165, 1375, 1510, 2285, 2375};

endpackage
