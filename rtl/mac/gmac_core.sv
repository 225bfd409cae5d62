// Transmit logic of one MAC between the reader and the RGMII output registers.
module gmac_core
  import hnic_pkg::*;
(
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
  output logic [7:0]   txd,          // byte for the DDR registers, low nibble first
  output logic         tx_en,
  output logic         tx_er,
  input  logic         count_rst,    // power-on only, in tx_clk
  output logic [31:0]  tx_bytes,     // data bytes of good frames, wraps

  output logic         ev_tx_ok,
  output logic         ev_tx_cut,
  output logic         ev_tx_drop,

  input  logic         txc_pause,    // core_clk, hold frames for a TXC move
  output logic         txc_paused    // core_clk, line idle and held
);

  // CORE SIDE
  logic        fifo_wr_open;
  logic        fifo_wr_ready;
  logic        fifo_wr_valid;
  logic [35:0] fifo_wr_data;

  gmac_gearbox u_gearbox (
    .clk       (core_clk),
    .rst       (core_rst),
    .fifo_open (fifo_wr_open),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_count  (in_count),
    .in_sof    (in_sof),
    .in_eof    (in_eof),
    .in_bad    (in_bad),
    .in_len    (in_len),
    .in_ready  (in_ready),
    .wr_valid  (fifo_wr_valid),
    .wr_data   (fifo_wr_data),
    .wr_ready  (fifo_wr_ready)
  );

  // LINE RESET
  // The transmit side acts on tx_rst two cycles late, through a plain
  // synchronizer, so that a frame in flight can still send its cut-off bytes.
  logic line_rst;

  sync_bit #(.STAGES(2)) u_line_rst (
    .clk (tx_clk),
    .rst (1'b0),
    .d   (tx_rst),
    .q   (line_rst)
  );

  // TX FIFO
  logic        fifo_rd_open;
  logic        fifo_rd_valid;
  logic [8:0]  fifo_rd_entry;
  logic [11:0] fifo_rd_pos;
  logic [2:0]  fifo_rd_kind;
  logic        fifo_rd_pop;
  logic [11:0] fifo_written;
  logic        peek_req;
  logic [11:0] peek_pos;
  logic        peek_valid;
  logic        peek_good;

  gmac_tx_fifo u_fifo (
    .wr_clk     (core_clk),
    .wr_rst     (core_rst),
    .wr_open    (fifo_wr_open),
    .wr_ready   (fifo_wr_ready),
    .wr_valid   (fifo_wr_valid),
    .wr_data    (fifo_wr_data),
    .rd_clk     (tx_clk),
    .rd_rst     (line_rst),
    .rd_open    (fifo_rd_open),
    .rd_valid   (fifo_rd_valid),
    .rd_entry   (fifo_rd_entry),
    .rd_pos     (fifo_rd_pos),
    .rd_kind    (fifo_rd_kind),
    .rd_pop     (fifo_rd_pop),
    .rd_written (fifo_written),
    .peek_req   (peek_req),
    .peek_pos   (peek_pos),
    .peek_valid (peek_valid),
    .peek_good  (peek_good)
  );

  // TXC MOVE HANDSHAKE
  // The request stays high until the move has settled, and the line grants
  // it only between frames, so no frame is cut by a move.
  logic line_pause, line_paused;

  sync_bit u_pause_request (.clk(tx_clk), .rst(1'b0), .d(txc_pause), .q(line_pause));
  sync_bit u_pause_ack (.clk(core_clk), .rst(1'b0), .d(line_paused), .q(txc_paused));

  // TRANSMIT
  logic line_ok, line_cut, line_drop;

  gmac_tx u_tx (
    .clk          (tx_clk),
    .rst          (line_rst),
    .fifo_open    (fifo_rd_open),
    .fifo_valid   (fifo_rd_valid),
    .fifo_entry   (fifo_rd_entry),
    .fifo_pos     (fifo_rd_pos),
    .fifo_kind    (fifo_rd_kind),
    .fifo_pop     (fifo_rd_pop),
    .fifo_written (fifo_written),
    .peek_req     (peek_req),
    .peek_pos     (peek_pos),
    .peek_valid   (peek_valid),
    .peek_good    (peek_good),
    .txd          (txd),
    .tx_en        (tx_en),
    .tx_er        (tx_er),
    .ev_ok        (line_ok),
    .ev_cut       (line_cut),
    .ev_drop      (line_drop),
    .pause        (line_pause),
    .paused       (line_paused)
  );

  // TRANSMIT BYTE COUNT
  // The length is taken from the TX_EN run on the line, less the preamble,
  // SFD and FCS, so the count does not depend on the line logic's pipeline.
  // A run is added once it has ended and line_ok has been seen for it.
  localparam int LINE_OVERHEAD = 12;

  logic [13:0] line_run;
  logic        line_was_on;
  logic        run_done;
  logic        ok_seen;

  always_ff @(posedge tx_clk or posedge count_rst)
    if (count_rst) begin
      line_run    <= '0;
      line_was_on <= 1'b0;
      run_done    <= 1'b0;
      ok_seen     <= 1'b0;
      tx_bytes    <= '0;
    end else begin
      line_was_on <= tx_en;
      if (tx_en && !line_was_on) begin
        line_run <= 14'd1;
        run_done <= 1'b0;
      end else if (tx_en) begin
        line_run <= line_run + 1'b1;
      end else if (line_was_on) begin
        run_done <= 1'b1;
      end
      if (line_ok) ok_seen <= 1'b1;
      if (run_done && ok_seen) begin
        tx_bytes <= tx_bytes + 32'(line_run - 14'(LINE_OVERHEAD));
        run_done <= 1'b0;
        ok_seen  <= 1'b0;
      end
    end

  // COUNTER EVENTS
  // Neither side of these crossings is reset, so a frame cut by a core reset
  // is still counted in the power-on register domain.
  pulse_sync u_ev_ok (
    .src_clk (tx_clk), .src_rst (1'b0), .src_pulse (line_ok),
    .dst_clk (core_clk), .dst_rst (1'b0), .dst_pulse (ev_tx_ok)
  );

  pulse_sync u_ev_cut (
    .src_clk (tx_clk), .src_rst (1'b0), .src_pulse (line_cut),
    .dst_clk (core_clk), .dst_rst (1'b0), .dst_pulse (ev_tx_cut)
  );

  pulse_sync u_ev_drop (
    .src_clk (tx_clk), .src_rst (1'b0), .src_pulse (line_drop),
    .dst_clk (core_clk), .dst_rst (1'b0), .dst_pulse (ev_tx_drop)
  );

endmodule
