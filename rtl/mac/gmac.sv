// Gigabit MAC of one port: TX FIFO, framing, counters and RGMII pins.
module gmac
  import hnic_pkg::*;
#(
  parameter int RX_DATA_DELAY_TAPS = 0  // DEL_VALUE on RXD and RX_CTL
) (
  input  logic         por,          // power-on, asynchronous, for the counters
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [5:0]   in_count,
  input  logic         in_sof,
  input  logic         in_eof,
  input  logic         in_bad,
  input  flen_t        in_len,
  output logic         in_ready,

  input  logic         tx_clk,
  input  logic         tx_rst,
  output logic         rgmii_txc,
  output logic [3:0]   rgmii_txd,
  output logic         rgmii_tx_ctl,

  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic [3:0]   rgmii_rxd,
  input  logic         rgmii_rx_ctl,
  output logic         rx_valid,
  input  logic         rx_ready,
  input  logic         rx_open,      // receive crossing FIFO open
  output logic [71:0]  rx_data,
  output logic [3:0]   rx_count,
  output logic         rx_end,
  output logic         rx_bad,

  output logic         ev_tx_ok,
  output logic         ev_tx_cut,
  output logic         ev_tx_drop,
  output logic         ev_rx_ok,
  output logic         ev_rx_fcs,
  output logic         ev_rx_len,
  output logic         ev_rx_err,
  output logic         ev_rx_overrun,
  output logic [31:0]  tx_bytes,     // core_clk copies of the byte counts
  output logic [31:0]  rx_bytes,

  input  logic         delay_loadn,  // core_clk, every delay back to DEL_VALUE
  input  logic         delay_direction,
  input  logic         rx_delay_move,
  input  logic         txc_delay_move,
  input  logic         txc_pause,
  output logic         txc_paused
);

  logic [7:0]  txd;
  logic        tx_en;
  logic        tx_er;
  logic        tx_por;
  logic [31:0] tx_bytes_line;

  reset_sync u_tx_por (.clk(tx_clk), .arst(por), .rst(tx_por));

  gmac_core u_core (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_count   (in_count),
    .in_sof     (in_sof),
    .in_eof     (in_eof),
    .in_bad     (in_bad),
    .in_len     (in_len),
    .in_ready   (in_ready),
    .tx_clk     (tx_clk),
    .tx_rst     (tx_rst),
    .txd        (txd),
    .tx_en      (tx_en),
    .tx_er      (tx_er),
    .count_rst  (tx_por),
    .tx_bytes   (tx_bytes_line),
    .ev_tx_ok   (ev_tx_ok),
    .ev_tx_cut  (ev_tx_cut),
    .ev_tx_drop (ev_tx_drop),
    .txc_pause  (txc_pause),
    .txc_paused (txc_paused)
  );

  // DELAY CONTROLS
  // The stepper sits in the middle of the die, and its flops reached the
  // far pins in up to 7.5 ns, which nextpnr times as core_clk into the
  // line's clock against one period of it. A copy beside the pins keeps that
  // hop short. Every control moves a cycle later, so DIRECTION still leads
  // MOVE by a cycle, and LOADN is low while por is.
  //
  // Synthesis merges flops of equal inputs across the eight MACs, and a
  // merged DIRECTION ran 8 ns to the far ports again. So each copy takes a
  // term of its own port. DIRECTION holds while its port moves, which the
  // stepper does anyway, and LOADN is ORed with the port's moves, which
  // are low while LOADN is.
  logic loadn_pin, direction_pin, rx_move_pin, txc_move_pin;
  logic moving;

  assign moving = rx_delay_move || txc_delay_move || rx_move_pin || txc_move_pin;

  always_ff @(posedge core_clk or posedge por)
    if (por) begin
      loadn_pin     <= 1'b0;
      direction_pin <= 1'b0;
      rx_move_pin   <= 1'b0;
      txc_move_pin  <= 1'b0;
    end else begin
      loadn_pin     <= delay_loadn || rx_delay_move || txc_delay_move;
      if (!moving) direction_pin <= delay_direction;
      rx_move_pin   <= rx_delay_move;
      txc_move_pin  <= txc_delay_move;
    end

  // RGMII TRANSMIT PINS
  logic txc_undelayed;

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_oddr (.SCLK(tx_clk), .RST(1'b0), .D0(txd[i]), .D1(txd[i+4]), .Q(rgmii_txd[i]));
  end

  ODDRX1F u_oddr_ctl (.SCLK(tx_clk), .RST(1'b0), .D0(tx_en), .D1(tx_en ^ tx_er), .Q(rgmii_tx_ctl));
  ODDRX1F u_oddr_txc (.SCLK(tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc_undelayed));

  // The delay controls come from core_clk flops. TXC moves only while the
  // transmitter is paused between frames.
  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (TXC_TAPS)
  ) u_txc_delay (
    .A         (txc_undelayed),
    .LOADN     (loadn_pin),
    .MOVE      (txc_move_pin),
    .DIRECTION (direction_pin),
    .Z         (rgmii_txc),
    .CFLAG     ()
  );

  // RGMII RECEIVE PINS
  // The DDR registers have no reset, so the receiver sees the real line
  // level in its first cycle after rx_rst.
  logic [3:0] rxd_rise, rxd_fall;
  logic       ctl_rise, ctl_fall;

  // The PHY delays RXC by about 2 ns. The routed clock path of this port
  // is longer than its data path, so the data is delayed by as much again
  // to keep the sampling point where the PHY put it. The five cells move
  // together, and a frame received during a move can fail its FCS.
  logic [4:0] rx_pins, rx_delayed;

  assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_rx_delay
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (RX_DATA_DELAY_TAPS)
    ) u_delay (
      .A         (rx_pins[i]),
      .LOADN     (loadn_pin),
      .MOVE      (rx_move_pin),
      .DIRECTION (direction_pin),
      .Z         (rx_delayed[i]),
      .CFLAG     ()
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F u_iddr (.D(rx_delayed[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
  end

  IDDRX1F u_iddr_ctl (.D(rx_delayed[4]), .SCLK(rx_clk), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  // RECEIVE
  logic        rx_por;
  logic        rx_ok, rx_fcs, rx_len, rx_err, rx_overrun;
  logic [31:0] rx_bytes_line;

  reset_sync u_rx_por (.clk(rx_clk), .arst(por), .rst(rx_por));

  gmac_rx u_rx (
    .clk        (rx_clk),
    .rst        (rx_rst),
    .count_rst  (rx_por),
    .rxd        ({rxd_fall, rxd_rise}),
    .rx_dv      (ctl_rise),
    .rx_er      (ctl_rise ^ ctl_fall),
    .out_valid  (rx_valid),
    .out_ready  (rx_ready),
    .out_open   (rx_open),
    .out_data   (rx_data),
    .out_count  (rx_count),
    .out_end    (rx_end),
    .out_bad    (rx_bad),
    .ev_ok      (rx_ok),
    .ev_fcs     (rx_fcs),
    .ev_len     (rx_len),
    .ev_err     (rx_err),
    .ev_overrun (rx_overrun),
    .byte_count (rx_bytes_line)
  );

  // RECEIVE EVENTS
  logic [4:0] rx_events;
  logic [4:0] rx_pulses;

  assign rx_events = {rx_overrun, rx_err, rx_len, rx_fcs, rx_ok};
  assign {ev_rx_overrun, ev_rx_err, ev_rx_len, ev_rx_fcs, ev_rx_ok} = rx_pulses;

  for (genvar i = 0; i < 5; i++) begin : g_rx_event
    pulse_sync u_sync (
      .src_clk (rx_clk), .src_rst (1'b0), .src_pulse (rx_events[i]),
      .dst_clk (core_clk), .dst_rst (por), .dst_pulse (rx_pulses[i])
    );
  end

  // BYTE COUNTS
  cdc_snapshot #(.WIDTH(32)) u_tx_bytes (
    .src_clk (tx_clk), .src_rst (tx_por), .src_data (tx_bytes_line),
    .dst_clk (core_clk), .dst_rst (por), .dst_data (tx_bytes)
  );

  cdc_snapshot #(.WIDTH(32)) u_rx_bytes (
    .src_clk (rx_clk), .src_rst (rx_por), .src_data (rx_bytes_line),
    .dst_clk (core_clk), .dst_rst (por), .dst_data (rx_bytes)
  );

endmodule
