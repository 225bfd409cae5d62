// RGMII PHY of one port: checks what the FPGA transmits and sends received frames.
`timescale 1ps/1fs
module phy_model #(
  parameter int PORT = 0
) (
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl
);
  import tb_pkg::*;

  real     rx_ppm = 0.0;
  int      frames;
  int      min_gap = 1 << 30;
  int      txc_errors;
  longint  busy_bytes;              // byte times with TX_EN
  longint  idle_bytes;

  // RECEIVE SIDE
  // Data changes a quarter period after each RXC edge, so every edge sits in
  // the middle of its eye, as from a PHY with its receive clock delay on.
  typedef struct {
    int           id;
    byte unsigned line_bytes[$];    // bytes after the SFD, FCS included
    int           error_at;         // byte sent under RX_ER, -1 for none
    int           stop_at;          // byte at which RXC stops, -1 for none
    realtime      stop_for;
    int           gap;              // idle bytes after the frame
    int           preamble;         // 0x55 bytes before the SFD
    int           preamble_bad_at;  // preamble byte sent as 0x5D, -1 for none
    int           preamble_error_at; // preamble byte sent under RX_ER, -1 for none
    int           false_carrier;    // byte times of false carrier just before the preamble
    int           extension;        // byte times of carrier extension just after the FCS
  } rx_job_t;

  rx_job_t rx_jobs[$];
  int      rx_done_id[$];           // frames ended on the line, taken by the tests
  realtime rx_done_time[$];
  event    rx_frame_done;
  int      rx_frames;
  longint  rx_busy_bytes;           // byte times with RX_DV, preamble included
  longint  rx_frame_bytes;          // bytes after the SFD, FCS included
  longint  rx_idle_bytes;
  bit      rx_stopped;              // RXC held low
  bit      rx_gap_long;             // planted fault, a gap byte more per 64 line bytes
  bit      rx_corrupt;              // planted fault, a line error in frame 5
  realtime rx_sfd_time[int];        // by frame id, SFD on the pins
  logic [7:0] rx_idle_value = 8'h00; // RXD between frames, in-band status if not 0

  // Line shape of the next frame queued, back to the usual one after it.
  int      next_preamble = 7;
  int      next_preamble_bad_at = -1;
  int      next_preamble_error_at = -1;
  int      next_false_carrier;
  int      next_extension;

  function automatic void shape_next(int preamble, int preamble_bad_at, int preamble_error_at,
                                     int false_carrier, int extension);
    next_preamble = preamble;
    next_preamble_bad_at = preamble_bad_at;
    next_preamble_error_at = preamble_error_at;
    next_false_carrier = false_carrier;
    next_extension = extension;
  endfunction

  function automatic void queue_frame(int id, byte unsigned line_bytes[$], int error_at, int stop_at,
                                      realtime stop_for, int gap);
    rx_job_t job;
    job.id = id;
    job.line_bytes = line_bytes;
    job.error_at = error_at;
    job.stop_at = stop_at;
    job.stop_for = stop_for;
    job.gap = gap < 1 ? 1 : gap;
    job.preamble = next_preamble;
    job.preamble_bad_at = next_preamble_bad_at;
    job.preamble_error_at = next_preamble_error_at;
    job.false_carrier = next_false_carrier;
    job.extension = next_extension;
    shape_next(7, -1, -1, 0, 0);
    rx_jobs.push_back(job);
  endfunction

  function automatic int rx_queued();
    return rx_jobs.size();
  endfunction

  // RXC edge after each data change, in ps of a 4,000 ps half period
  int      rx_edge_ps = 2000;

  // Eye of the receive lines. For rx_unsure_ps after each data change, a
  // line that changes holds its old or its new value, picked at random. The
  // eye tests set 2,400 ps, which leaves the 1.6 ns that the receive budget
  // gives at the IDDRX1F: the PHY's 1.2 ns of setup and of hold (assumed),
  // less the board mismatch and RXC duty cycle of 0.1 ns each way and the
  // IDDRX1F setup and hold of 0.2 ns (assumed), none of which the
  // simulation of the RTL has.
  //
  // The uncertain part is not driven as a second change, because the delay
  // cell models lose any change that arrives within their delay of the one
  // before (Verilator waits out a delayed assignment in the process). The
  // testbench keeps rx_clock_less_data_ps, the RXC delay to the IDDRX1F less
  // the data delay, and a half period whose sampling edge falls inside the
  // uncertain part is driven as the random mix throughout.
  int         rx_unsure_ps;
  int         rx_clock_less_data_ps;
  logic [4:0] rx_lines = '0;        // last half period as meant, before any mix

  task automatic rx_half(logic [4:0] lines, logic level, real scale);
    real        lead = rx_edge_ps * scale;
    real        trail = (4000 - rx_edge_ps) * scale;
    logic [4:0] pick;
    int         sample_at;
    {rx_ctl, rxd} = lines;
    if (rx_unsure_ps > 0) begin
      sample_at = (rx_edge_ps + rx_clock_less_data_ps) % 4000;
      if (sample_at < 0) sample_at += 4000;
      if (sample_at < rx_unsure_ps) begin
        pick = 5'($urandom);
        {rx_ctl, rxd} = (rx_lines & ~pick) | (lines & pick);
      end
    end
    rx_lines = lines;
    #(lead);
    rxc = level;
    #(trail);
  endtask

  task automatic rx_byte(logic [7:0] value, bit dv, bit er);
    real scale = 1.0 / (1.0 + rx_ppm * 1.0e-6);
    rx_half({dv, value[3:0]}, 1'b1, scale);
    rx_half({dv ^ er, value[7:4]}, 1'b0, scale);
    if (dv) rx_busy_bytes++;
    else rx_idle_bytes++;
  endtask

  initial begin
    rxc = 1'b0;
    rxd = 4'h0;
    rx_ctl = 1'b0;
    rx_gap_long = $test$plusargs("fault=rx_gap");
    rx_corrupt = $test$plusargs("fault=rx_line") && PORT == 0;
    #(100ns + PORT * 1.37ns);
    forever begin
      rx_job_t job;
      bit      stopped;
      if (rx_jobs.size() == 0) begin
        rx_byte(rx_idle_value, 0, 0);
        continue;
      end
      job = rx_jobs.pop_front();
      stopped = 0;
      if (rx_corrupt && rx_frames == 4) job.line_bytes[job.line_bytes.size() / 2] ^= 8'h01;

      // False carrier is RX_DV low with RX_ER high and 0x0E on RXD.
      repeat (job.false_carrier) rx_byte(8'h0E, 0, 1);
      for (int i = 0; i < job.preamble; i++)
        rx_byte(i == job.preamble_bad_at ? 8'h5D : 8'h55, 1, i == job.preamble_error_at);
      rx_sfd_time[job.id] = $realtime;
      rx_byte(8'hD5, 1, 0);
      foreach (job.line_bytes[i]) begin
        if (i == job.stop_at) begin
          rx_stopped = 1;
          #(job.stop_for);
          rx_stopped = 0;
          stopped = 1;
          break;
        end
        rx_byte(job.line_bytes[i], 1, i == job.error_at);
        rx_frame_bytes++;
      end
      rx_frames++;
      rx_done_id.push_back(job.id);
      rx_done_time.push_back($realtime);
      -> rx_frame_done;
      if (stopped) rx_byte(rx_idle_value, 0, 0);
      repeat (job.extension) rx_byte(8'h0F, 0, 1);
      repeat (job.gap + (rx_gap_long ? (job.line_bytes.size() + 63) / 64 : 0)) rx_byte(rx_idle_value, 0, 0);
    end
  end

  // TRANSMIT SIDE
  // TXC reaches the PHY pins tx_skew_ps after TXD and TX_CTL, for the trim
  // tests. The skew is applied when the lines are read back from the last
  // few changes, since a delayed copy of the pins would lose changes in the
  // same way as the delay cell models.
  int           tx_skew_ps;
  realtime      tx_change_time[$] = '{0.0};
  logic [4:0]   tx_change_lines[$] = '{5'b0};

  always @(txd or tx_ctl) begin
    if (tx_change_time[$] == $realtime) begin
      tx_change_lines[$] = {tx_ctl, txd};
    end else begin
      tx_change_time.push_back($realtime);
      tx_change_lines.push_back({tx_ctl, txd});
    end
    if (tx_change_time.size() > 8) begin
      void'(tx_change_time.pop_front());
      void'(tx_change_lines.pop_front());
    end
  end

  // SETUP AND HOLD AT THE PHY PINS
  // The PHY's 1.0 ns of setup and of hold (assumed, RGMII figure for a PHY
  // without delay) plus 0.3 ns for the ODDRX1F pin-to-pin skew, the board
  // mismatch and the tx_clk duty cycle error (0.1 ns each, assumed), which
  // the simulation of the RTL does not have. A change inside the window
  // makes every line that changed take its old or its new value at random.
  localparam int TX_SETUP_PS = 1300;
  localparam int TX_HOLD_PS = 1300;

  int           tx_timing_errors;
  int           tx_timing_reported;
  bit           tx_scan;            // count bad frames and timing errors, report neither
  int           tx_scan_bad;

  // Time to wait after a TXC edge before its window has closed
  function automatic realtime tx_window_end();
    return tx_skew_ps + TX_HOLD_PS > 0 ? (tx_skew_ps + TX_HOLD_PS) * 1.0 : 0.0;
  endfunction

  function automatic logic [4:0] tx_sample(realtime edge_time, string which);
    realtime    at = edge_time + tx_skew_ps;
    int         last = 0;
    int         changed = -1;
    logic [4:0] pick;
    foreach (tx_change_time[i]) begin
      if (tx_change_time[i] <= at) last = i;
      if (tx_change_time[i] > at - TX_SETUP_PS && tx_change_time[i] < at + TX_HOLD_PS) changed = i;
    end
    if (changed < 1) return tx_change_lines[last];
    tx_timing_errors++;
    if (!tx_scan) begin
      tx_timing_reported++;
      if (tx_timing_reported <= 3)
        sb.error($sformatf("port %0d: TXD or TX_CTL changed %0.0f ps from the %s edge of TXC, window -%0d to +%0d ps",
                           PORT, tx_change_time[changed] - at, which, TX_SETUP_PS, TX_HOLD_PS));
    end
    pick = 5'($urandom);
    return (tx_change_lines[changed - 1] & ~pick) | (tx_change_lines[changed] & pick);
  endfunction

  function automatic void tx_fault(string message);
    if (tx_scan) tx_scan_bad++;
    else sb.error(message);
  endfunction

  // BYTES FROM THE PINS
  // A TXC period off by whole taps of 25 ps is a move of the TXC delay. It
  // must fall between frames, except in a frame that ends cut off, as one
  // on the pins when a board reset loads the line.
  logic [3:0]   low;
  logic         enable;
  bit           in_frame;
  byte unsigned bytes[$];
  bit           errors_in[$];
  int           gap;
  realtime      t_start;
  realtime      last_rise;
  bit           seen_frame;
  int           txc_taps;           // TXC delay moves seen, in taps
  bit           txc_stepped;        // in the period that ended at the last rise
  int           txc_frame_taps;     // moves inside the frame on the pins

  always @(posedge txc) begin
    realtime now;
    real     step;
    int      taps;
    now = $realtime;
    step = now - last_rise - 8000.0;
    taps = int'(step / 25.0);
    txc_stepped = 0;
    if (last_rise > 0 && now - last_rise < 12000.0 && (step < -10.0 || step > 10.0)) begin
      if (taps != 0 && step - 25.0 * taps > -5.0 && step - 25.0 * taps < 5.0) begin
        txc_taps += taps < 0 ? -taps : taps;
        txc_stepped = 1;
        if (in_frame) txc_frame_taps += taps < 0 ? -taps : taps;
      end else begin
        txc_errors++;
        if (txc_errors <= 3)
          sb.error($sformatf("port %0d: TXC period %0.1f ps", PORT, now - last_rise));
      end
    end
    last_rise = now;
    #(tx_window_end());
    {enable, low} = tx_sample(now, "rising");
    if (enable && !in_frame) begin
      t_start = now;
      if (txc_stepped) tx_fault($sformatf("port %0d: frame started in the TXC period of a delay move", PORT));
    end
  end

  always @(negedge txc) begin
    realtime    now;
    logic [3:0] high;
    logic       ctl;
    logic [7:0] value;
    bit         error;
    now = $realtime;
    #(tx_window_end());
    {ctl, high} = tx_sample(now, "falling");
    value = {high, low};
    error = enable ^ ctl;
    if (enable) busy_bytes++;
    else idle_bytes++;
    if (enable) begin
      if (!in_frame) begin
        in_frame = 1;
        txc_frame_taps = 0;
        if (seen_frame && gap < 12)
          tx_fault($sformatf("port %0d: inter-frame gap of %0d bytes", PORT, gap));
        if (seen_frame && gap < min_gap) min_gap = gap;
        bytes.delete();
        errors_in.delete();
      end
      bytes.push_back(value);
      errors_in.push_back(error);
    end else begin
      if (error)
        tx_fault($sformatf("port %0d: TX_ER asserted outside a frame", PORT));
      if (in_frame) finish_frame();
      in_frame = 0;
      gap++;
    end
  end

  // Bytes seen so far of the frame on the TX pins, -1 between frames, and
  // the frame id once its first 14 bytes are in.
  function automatic int tx_progress(output int id);
    id = bytes.size() >= 14 ? {bytes[10], bytes[11], bytes[12], bytes[13]} : -1;
    return in_frame ? bytes.size() : -1;
  endfunction

  task automatic finish_frame();
    byte unsigned data[$];
    int           sfd = -1;
    bit           er_in_data = 0;
    int           er_in_fcs = 0;

    gap = 0;
    seen_frame = 1;
    frames++;
    foreach (bytes[i])
      if (bytes[i] == 8'hD5) begin
        sfd = i;
        break;
      end else if (bytes[i] != 8'h55) begin
        break;
      end
    // A frame cut in its preamble ends with four 0xFF bytes under TX_ER.
    if (sfd < 0 && bytes.size() >= 4 && bytes[bytes.size() - 1] == 8'hFF &&
        errors_in[bytes.size() - 1] && errors_in[bytes.size() - 4]) begin
      if (tx_scan) tx_scan_bad++;
      else sb.receive_cut_preamble(PORT);
      return;
    end
    if (sfd != 7) begin
      tx_fault($sformatf("port %0d: preamble of %0d bytes before SFD (first bytes %02h %02h)",
                         PORT, sfd, bytes[0], bytes.size() > 1 ? bytes[1] : 8'h00));
      return;
    end
    for (int i = 0; i < 8; i++)
      if (errors_in[i]) tx_fault($sformatf("port %0d: TX_ER in the preamble", PORT));
    for (int i = 8; i < bytes.size(); i++) begin
      data.push_back(bytes[i]);
      if (i >= bytes.size() - 4) er_in_fcs += errors_in[i];
      else er_in_data |= errors_in[i];
    end
    if (txc_frame_taps > 0 && er_in_fcs < 4)
      tx_fault($sformatf("port %0d: TXC moved %0d taps inside a frame of %0d bytes that was not cut off", PORT,
                         txc_frame_taps, data.size()));
    if (tx_scan && (er_in_data || er_in_fcs > 0 || data.size() < 4 ||
                    crc32_bytes(data, 0, data.size() - 4) != {data[data.size() - 1], data[data.size() - 2],
                                                              data[data.size() - 3], data[data.size() - 4]})) begin
      tx_scan_bad++;
      return;
    end
    sb.receive(PORT, data, er_in_data, er_in_fcs, t_start, $realtime);
  endtask

endmodule
