// Forward link receiver with its edge clock, lane delays and 4:1 input gearing.
module link_rx
  import hnic_pkg::*;
#(
  parameter int FALLBACK_CYCLES = 30000  // 250 us of lrx_clk
) (
  input  logic        lrx_clk_pin,
  input  logic [17:0] lrx_data_pin,
  input  logic        rst,
  output logic        lrx_clk,

  output logic        seg_valid,
  input  logic        seg_ready,
  output seg_entry_t  seg_entry,
  output logic        ctrl_valid,
  input  logic        ctrl_ready,
  output logic [63:0] ctrl_word,
  output logic        locked,
  output logic        peer_seen,
  output logic        peer_locked,
  output logic        fallback,
  output logic        ev_hcheck,
  output logic        ev_crc,
  output logic        ev_len,
  output logic        ev_overflow
);

  logic        eclk;
  logic        delay_loadn;
  logic [17:0] delay_move;
  logic [17:0] align_word;
  logic [17:0] delayed;
  logic [71:0] lane_data;

  // CLOCKS
  // The divider is never reset. rst is released in lrx_clk, so a divider
  // held by it would never start again. Lane alignment absorbs its phase.
  ECLKSYNCB u_eclksync (
    .ECLKI (lrx_clk_pin),
    .STOP  (1'b0),
    .ECLKO (eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) u_clkdiv (
    .CLKI    (eclk),
    .RST     (1'b0),
    .ALIGNWD (1'b0),
    .CDIVX   (lrx_clk)
  );

  // LANES
  for (genvar l = 0; l < 18; l++) begin : g_lane
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) u_delay (
      .A         (lrx_data_pin[l]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move[l]),
      .DIRECTION (1'b0),
      .Z         (delayed[l]),
      .CFLAG     ()
    );

    IDDRX2F u_iddr (
      .D       (delayed[l]),
      .SCLK    (lrx_clk),
      .ECLK    (eclk),
      .RST     (rst),
      .ALIGNWD (align_word[l]),
      .Q0      (lane_data[4*l]),
      .Q1      (lane_data[4*l+1]),
      .Q2      (lane_data[4*l+2]),
      .Q3      (lane_data[4*l+3])
    );
  end

  // FABRIC
  link_rx_core #(
    .FALLBACK_CYCLES (FALLBACK_CYCLES)
  ) u_core (
    .clk         (lrx_clk),
    .rst         (rst),
    .lane_data   (lane_data),
    .delay_loadn (delay_loadn),
    .delay_move  (delay_move),
    .align_word  (align_word),
    .seg_valid   (seg_valid),
    .seg_ready   (seg_ready),
    .seg_entry   (seg_entry),
    .ctrl_valid  (ctrl_valid),
    .ctrl_ready  (ctrl_ready),
    .ctrl_word   (ctrl_word),
    .locked      (locked),
    .peer_seen   (peer_seen),
    .peer_locked (peer_locked),
    .fallback    (fallback),
    .ev_hcheck   (ev_hcheck),
    .ev_crc      (ev_crc),
    .ev_len      (ev_len),
    .ev_overflow (ev_overflow)
  );

endmodule
