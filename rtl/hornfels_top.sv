// Egress buffer FPGA top level.
module hornfels_top
  import hnic_pkg::*;
#(
  // Bit 31 set marks a build from a modified tree, and 30:0 are the low 31
  // bits of the first eight hexadecimal digits of the commit. Synthesis
  // overrides the default, which no stamped build can carry from a clean tree.
  parameter logic [31:0] BUILD_ID = 32'hFFFF_FFFF
) (
  input  logic        ref_clk,
  input  logic        rst_n,

  input  logic        lrx_clk,
  input  logic [17:0] lrx_data,
  output logic        ltx_clk,
  output logic [17:0] ltx_data,

  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,

  output logic        mdc,
  inout  wire         mdio
);

  // CLOCKS AND RESETS
  logic       core_clk, tx_clk, ltx_eclk;
  logic       lrx_sclk, ltx_sclk;
  logic [7:0] rx_clk;
  logic       por, core_rst, tx_rst, lrx_rst, ltx_rst;
  logic [7:0] rx_rst;
  logic       pll_a_locked, pll_b_locked, lrx_lost, ltx_lost;
  logic [7:0] rx_lost, rx_lost_ltx, ltx_lost_rx;
  logic       soft_lrx, soft_core, soft_tx, soft_ltx;
  logic [7:0] soft_rx;

  clock_reset u_clk (
    .ref_clk, .rst_n,
    .core_clk, .tx_clk, .ltx_eclk, .lrx_clk(lrx_sclk), .ltx_clk(ltx_sclk), .rx_clk,
    .soft_lrx, .soft_core, .soft_tx, .soft_ltx, .soft_rx,
    .por, .core_rst, .tx_rst, .lrx_rst, .ltx_rst, .rx_rst,
    .pll_a_locked, .pll_b_locked, .lrx_lost, .rx_lost, .ltx_lost, .rx_lost_ltx, .ltx_lost_rx
  );

  // FORWARD LINK
  logic        seg_valid, seg_ready;
  seg_entry_t  seg_entry;
  logic        ctrl_valid, ctrl_ready;
  logic [63:0] ctrl_word;
  logic        fwd_locked, fwd_peer_seen, fwd_peer_locked, fwd_fallback;
  logic        ev_hcheck, ev_crc, ev_len, ev_overflow;

  link_rx u_lrx (
    .lrx_clk_pin(lrx_clk), .lrx_data_pin(lrx_data), .rst(lrx_rst), .lrx_clk(lrx_sclk),
    .seg_valid, .seg_ready, .seg_entry, .ctrl_valid, .ctrl_ready, .ctrl_word,
    .locked(fwd_locked), .peer_seen(fwd_peer_seen), .peer_locked(fwd_peer_locked),
    .fallback(fwd_fallback),
    .ev_hcheck, .ev_crc, .ev_len, .ev_overflow
  );

  // Control words cross to the register bus, which runs on power-on reset
  logic        reg_ctrl_valid, reg_ctrl_ready;
  logic [63:0] reg_ctrl_word;

  cdc_fifo #(.WIDTH(64), .DEPTH_LOG2(2)) u_ctrl_fifo (
    .wr_clk(lrx_sclk), .wr_rst(lrx_rst), .wr_peer_lost(1'b0),
    .wr_valid(ctrl_valid), .wr_ready(ctrl_ready), .wr_data(ctrl_word), .wr_active(),
    .rd_clk(core_clk), .rd_rst(por), .rd_peer_lost(lrx_lost),
    .rd_valid(reg_ctrl_valid), .rd_ready(reg_ctrl_ready), .rd_data(reg_ctrl_word), .rd_active()
  );

  logic [3:0] lrx_events;
  logic [3:0] lrx_pulses;

  assign lrx_pulses = {ev_overflow, ev_len, ev_crc, ev_hcheck};

  for (genvar i = 0; i < 4; i++) begin : g_lrx_event
    pulse_sync u_sync (
      .src_clk(lrx_sclk), .src_rst(lrx_rst), .src_pulse(lrx_pulses[i]),
      .dst_clk(core_clk), .dst_rst(por), .dst_pulse(lrx_events[i])
    );
  end

  logic fwd_locked_core;

  sync_bit u_locked_core (.clk(core_clk), .rst(por), .d(fwd_locked), .q(fwd_locked_core));

  // EGRESS CORE
  logic         mac_valid [NPORTS];
  logic [255:0] mac_data  [NPORTS];
  logic [5:0]   mac_count [NPORTS];
  logic         mac_sof   [NPORTS];
  logic         mac_eof   [NPORTS];
  logic         mac_bad   [NPORTS];
  flen_t        mac_len   [NPORTS];
  logic         mac_ready [NPORTS];

  logic         limit_wr, limit_wr_done, limit_wr_ok;
  logic [2:0]   limit_wr_port;
  logic [15:0]  limit_wr_value;
  logic [7:0]   limit [NPORTS];
  logic [7:0]   shape_enable;
  logic [15:0]  shape_rate  [NPORTS];
  logic [15:0]  shape_burst [NPORTS];
  credit_t      credit_limit [NPORTS];
  credit_t      accepted     [NPORTS];
  logic [3:0]   generation;
  logic         core_ready;
  logic         disc_valid;
  logic [2:0]   disc_port;
  logic [2:0]   disc_cause;
  logic         sec_event, ded_event;
  waddr_t       err_addr;

  egress_core u_core (
    .lrx_clk(lrx_sclk), .lrx_rst, .seg_valid, .seg_ready, .seg_entry,
    .clk(core_clk), .rst(core_rst), .por, .link_lost(lrx_lost), .ready(core_ready),
    .out_valid(mac_valid), .out_data(mac_data), .out_count(mac_count), .out_sof(mac_sof),
    .out_eof(mac_eof), .out_bad(mac_bad), .out_len(mac_len), .out_ready(mac_ready),
    .limit_wr, .limit_wr_port, .limit_wr_value, .limit_wr_done, .limit_wr_ok, .limit,
    .shape_enable, .shape_rate, .shape_burst,
    .credit_limit, .accepted, .generation,
    .disc_valid, .disc_port, .disc_cause, .sec_event, .ded_event, .err_addr
  );

  // MACS
  logic [7:0]  ev_tx_ok, ev_tx_cut, ev_tx_drop;
  logic [7:0]  ev_rx_ok, ev_rx_fcs, ev_rx_len, ev_rx_err, ev_rx_overrun;
  logic [31:0] tx_bytes [NPORTS];
  logic [31:0] rx_bytes [NPORTS];
  logic [7:0]  ret_valid, ret_ready, ret_open;
  logic [77:0] ret_word [NPORTS];

  // One stepper in core_clk moves the RXD and TXC delays of every port. It
  // shares por with the register file, so both start again from DEL_VALUE.
  logic        trim_wr;
  logic [3:0]  trim_line;
  logic [6:0]  trim_tap;
  logic [31:0] trim_word;
  logic        delay_loadn, delay_direction;
  logic [7:0]  rx_delay_move, txc_delay_move, txc_pause, txc_paused;

  rgmii_trim u_trim (
    .clk(core_clk), .por,
    .wr(trim_wr), .wr_line(trim_line), .wr_tap(trim_tap), .rd_line(trim_line), .rd_word(trim_word),
    .delay_loadn, .delay_direction, .rx_move(rx_delay_move), .txc_move(txc_delay_move),
    .txc_pause, .txc_paused
  );

  for (genvar n = 0; n < NPORTS; n++) begin : g_mac
    logic        rx_valid, rx_ready, rx_open, rx_end, rx_bad;
    logic [71:0] rx_data;
    logic [3:0]  rx_count;

    // RXC of every PHY is buffered onto the global network. Ports 3 to 5
    // arrive on GR_PCLK pins and ports 6 and 7 on general pins, and these
    // reach the buffer through fabric routing.
    DCCA u_rxc_buf (.CLKI(rgmii_rxc[n]), .CE(1'b1), .CLKO(rx_clk[n]));

    gmac #(.RX_DATA_DELAY_TAPS(int'(RX_DATA_TAPS[8*n +: 8]))) u_mac (
      .por, .core_clk, .core_rst,
      .in_valid(mac_valid[n]), .in_data(mac_data[n]), .in_count(mac_count[n]),
      .in_sof(mac_sof[n]), .in_eof(mac_eof[n]), .in_bad(mac_bad[n]), .in_len(mac_len[n]),
      .in_ready(mac_ready[n]),
      .tx_clk, .tx_rst, .rgmii_txc(rgmii_txc[n]), .rgmii_txd(rgmii_txd[4*n +: 4]),
      .rgmii_tx_ctl(rgmii_tx_ctl[n]),
      .rx_clk(rx_clk[n]), .rx_rst(rx_rst[n]), .rgmii_rxd(rgmii_rxd[4*n +: 4]),
      .rgmii_rx_ctl(rgmii_rx_ctl[n]),
      .rx_valid, .rx_ready, .rx_open, .rx_data, .rx_count, .rx_end, .rx_bad,
      .ev_tx_ok(ev_tx_ok[n]), .ev_tx_cut(ev_tx_cut[n]), .ev_tx_drop(ev_tx_drop[n]),
      .ev_rx_ok(ev_rx_ok[n]), .ev_rx_fcs(ev_rx_fcs[n]), .ev_rx_len(ev_rx_len[n]),
      .ev_rx_err(ev_rx_err[n]), .ev_rx_overrun(ev_rx_overrun[n]),
      .tx_bytes(tx_bytes[n]), .rx_bytes(rx_bytes[n]),
      .delay_loadn, .delay_direction, .rx_delay_move(rx_delay_move[n]),
      .txc_delay_move(txc_delay_move[n]), .txc_pause(txc_pause[n]), .txc_paused(txc_paused[n])
    );

    // Received words cross into ltx_clk in LUT RAM. The MAC sees wr_ready
    // through two registers and pushes a cycle after it decides, so three
    // entries are held free.
    cdc_fifo #(.WIDTH(78), .DEPTH_LOG2(4), .READY_FREE(3)) u_rx_fifo (
      .wr_clk(rx_clk[n]), .wr_rst(rx_rst[n]), .wr_peer_lost(ltx_lost_rx[n]),
      .wr_valid(rx_valid), .wr_ready(rx_ready), .wr_data({rx_bad, rx_end, rx_count, rx_data}),
      .wr_active(rx_open),
      .rd_clk(ltx_sclk), .rd_rst(ltx_rst), .rd_peer_lost(rx_lost_ltx[n]),
      .rd_valid(ret_valid[n]), .rd_ready(ret_ready[n]), .rd_data(ret_word[n]), .rd_active(ret_open[n])
    );
  end

  // RETURN BUFFER EVENTS
  // Declared here for the register bus; the return buffer is further down.
  logic [7:0] ret_overrun, ret_cut, ev_ret_overrun, ev_ret_cut;

  for (genvar n = 0; n < NPORTS; n++) begin : g_ret_event
    pulse_sync u_overrun (
      .src_clk(ltx_sclk), .src_rst(ltx_rst), .src_pulse(ret_overrun[n]),
      .dst_clk(core_clk), .dst_rst(por), .dst_pulse(ev_ret_overrun[n])
    );
    pulse_sync u_cut (
      .src_clk(ltx_sclk), .src_rst(ltx_rst), .src_pulse(ret_cut[n]),
      .dst_clk(core_clk), .dst_rst(por), .dst_pulse(ev_ret_cut[n])
    );
  end

  // REGISTER BUS AND MDIO
  logic        resp_valid, resp_ready;
  logic [63:0] resp_word;
  logic [3:0]  epoch;
  logic        mdio_out, mdio_oe;

  reg_bus #(.BUILD_ID(BUILD_ID)) u_regs (
    .clk(core_clk), .por, .core_rst,
    .ctrl_valid(reg_ctrl_valid), .ctrl_ready(reg_ctrl_ready), .ctrl_word(reg_ctrl_word),
    .resp_valid, .resp_ready, .resp_word,
    .soft_lrx, .soft_core, .soft_tx, .soft_ltx, .soft_rx,
    .limit_wr, .limit_wr_port, .limit_wr_value, .limit_wr_done, .limit_wr_ok, .limit,
    .shape_enable, .shape_rate, .shape_burst,
    .ev_lrx(lrx_events), .ev_tx_ok, .ev_tx_cut, .ev_tx_drop,
    .ev_rx_ok, .ev_rx_fcs, .ev_rx_len, .ev_rx_err, .ev_rx_overrun,
    .ev_ret_overrun, .ev_ret_cut, .tx_bytes, .rx_bytes,
    .disc_valid, .disc_port, .disc_cause, .sec_event, .ded_event, .err_addr,
    .epoch, .core_ready, .fwd_locked(fwd_locked_core),
    .pll_a_locked, .pll_b_locked, .lrx_lost, .rx_lost,
    .trim_wr, .trim_line, .trim_tap, .trim_word,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio)
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // RETURN LINK
  logic        ltx_resp_valid, ltx_resp_ready;
  logic [63:0] ltx_resp_word;

  cdc_fifo #(.WIDTH(64), .DEPTH_LOG2(2)) u_resp_fifo (
    .wr_clk(core_clk), .wr_rst(por), .wr_peer_lost(ltx_lost),
    .wr_valid(resp_valid), .wr_ready(resp_ready), .wr_data(resp_word), .wr_active(),
    .rd_clk(ltx_sclk), .rd_rst(ltx_rst), .rd_peer_lost(1'b0),
    .rd_valid(ltx_resp_valid), .rd_ready(ltx_resp_ready), .rd_data(ltx_resp_word), .rd_active()
  );

  // Credits, epoch and generation cross as one consistent copy
  localparam int STATUS_W = NPORTS * 48 + 9;

  logic [STATUS_W-1:0] status_core, status_ltx;
  credit_t credit_limit_ltx [NPORTS];
  credit_t accepted_ltx     [NPORTS];
  logic [3:0] epoch_ltx, generation_ltx;
  logic fwd_locked_ltx;

  for (genvar n = 0; n < NPORTS; n++) begin : g_status
    assign status_core[48*n +: 48] = {credit_limit[n], accepted[n]};
    assign {credit_limit_ltx[n], accepted_ltx[n]} = status_ltx[48*n +: 48];
  end
  assign status_core[STATUS_W-1 -: 9] = {epoch, generation, fwd_locked_core};
  assign {epoch_ltx, generation_ltx, fwd_locked_ltx} = status_ltx[STATUS_W-1 -: 9];

  cdc_snapshot #(.WIDTH(STATUS_W)) u_status_snap (
    .src_clk(core_clk), .src_rst(core_rst), .src_data(status_core),
    .dst_clk(ltx_sclk), .dst_rst(ltx_rst), .dst_data(status_ltx)
  );

  // Host lock report and fallback timer, each through its own synchronizer.
  // link_tx_core allows for the skew between peer_seen and peer_locked.
  logic peer_seen_ltx, peer_locked_ltx, fallback_ltx;

  sync_bit u_peer_seen   (.clk(ltx_sclk), .rst(ltx_rst), .d(fwd_peer_seen),   .q(peer_seen_ltx));
  sync_bit u_peer_locked (.clk(ltx_sclk), .rst(ltx_rst), .d(fwd_peer_locked), .q(peer_locked_ltx));
  sync_bit u_fallback    (.clk(ltx_sclk), .rst(ltx_rst), .d(fwd_fallback),    .q(fallback_ltx));

  logic        rseg_valid, rseg_ready;
  logic [71:0] rseg_word;

  return_buffer u_ret (
    .clk(ltx_sclk), .rst(ltx_rst),
    .in_valid(ret_valid), .in_ready(ret_ready), .in_word(ret_word), .in_open(ret_open),
    .seg_valid(rseg_valid), .seg_ready(rseg_ready), .seg_word(rseg_word),
    .ev_overrun(ret_overrun), .ev_cut(ret_cut)
  );

  link_tx u_ltx (
    .ltx_eclk, .rst(ltx_rst), .ltx_clk(ltx_sclk),
    .ltx_clk_pin(ltx_clk), .ltx_data_pin(ltx_data),
    .credit_limit(credit_limit_ltx), .accepted(accepted_ltx), .epoch(epoch_ltx),
    .generation(generation_ltx), .fwd_locked(fwd_locked_ltx), .peer_seen(peer_seen_ltx),
    .peer_locked(peer_locked_ltx), .fallback(fallback_ltx),
    .resp_valid(ltx_resp_valid), .resp_ready(ltx_resp_ready), .resp_word(ltx_resp_word),
    .seg_valid(rseg_valid), .seg_ready(rseg_ready), .seg_word(rseg_word)
  );

endmodule
