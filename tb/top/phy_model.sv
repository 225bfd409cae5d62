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
    job.gap = gap < 12 ? 12 : gap;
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

  task automatic rx_byte(logic [7:0] value, bit dv, bit er);
    real scale = 1.0 / (1.0 + rx_ppm * 1.0e-6);
    real lead = rx_edge_ps * scale;
    real trail = (4000 - rx_edge_ps) * scale;
    rxd = value[3:0];
    rx_ctl = dv;
    #(lead);
    rxc = 1'b1;
    #(trail);
    rxd = value[7:4];
    rx_ctl = dv ^ er;
    #(lead);
    rxc = 1'b0;
    #(trail);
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
  // Data is sampled 1 ns after each TXC edge, which is inside the eye both
  // with the 2 ns TXC delay of the FPGA and with an undelayed clock.
  logic [3:0]   low;
  logic         enable;
  bit           in_frame;
  byte unsigned bytes[$];
  bit           errors_in[$];
  int           gap;
  realtime      t_start;
  realtime      last_rise;
  bit           seen_frame;

  always @(posedge txc) begin
    realtime now;
    now = $realtime;
    if (last_rise > 0 && now - last_rise < 12000.0 &&
        (now - last_rise < 7990.0 || now - last_rise > 8010.0)) begin
      txc_errors++;
      if (txc_errors <= 3)
        sb.error($sformatf("port %0d: TXC period %0.1f ps", PORT, now - last_rise));
    end
    last_rise = now;
    #1ns;
    low = txd;
    enable = tx_ctl;
    if (enable && !in_frame) t_start = now;
  end

  always @(negedge txc) begin
    logic [7:0] value;
    bit         error;
    #1ns;
    value = {txd, low};
    error = enable ^ tx_ctl;
    if (enable) busy_bytes++;
    else idle_bytes++;
    if (enable) begin
      if (!in_frame) begin
        in_frame = 1;
        if (seen_frame && gap < 12)
          sb.error($sformatf("port %0d: inter-frame gap of %0d bytes", PORT, gap));
        if (seen_frame && gap < min_gap) min_gap = gap;
        bytes.delete();
        errors_in.delete();
      end
      bytes.push_back(value);
      errors_in.push_back(error);
    end else begin
      if (error)
        sb.error($sformatf("port %0d: TX_ER asserted outside a frame", PORT));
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
      sb.receive_cut_preamble(PORT);
      return;
    end
    if (sfd != 7) begin
      sb.error($sformatf("port %0d: preamble of %0d bytes before SFD (first bytes %02h %02h)",
                         PORT, sfd, bytes[0], bytes.size() > 1 ? bytes[1] : 8'h00));
      return;
    end
    for (int i = 0; i < 8; i++)
      if (errors_in[i]) sb.error($sformatf("port %0d: TX_ER in the preamble", PORT));
    for (int i = 8; i < bytes.size(); i++) begin
      data.push_back(bytes[i]);
      if (i >= bytes.size() - 4) er_in_fcs += errors_in[i];
      else er_in_data |= errors_in[i];
    end
    sb.receive(PORT, data, er_in_data, er_in_fcs, t_start, $realtime);
  endtask

endmodule
