// One receive port for out-of-context timing: gmac_rx and its crossing FIFO.
module mac_rx_port (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        rx_por,
  input  logic [7:0]  rxd,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic        peer_lost,

  input  logic        ltx_clk,
  input  logic        ltx_rst,
  input  logic        ltx_lost,
  output logic        ret_valid,
  input  logic        ret_ready,
  output logic [77:0] ret_word,
  output logic        ret_open,

  output logic [4:0]  events,
  output logic [31:0] byte_count
);

  logic        rx_valid, rx_ready, rx_open, rx_end, rx_bad;
  logic [71:0] rx_data;
  logic [3:0]  rx_count;

  gmac_rx u_rx (
    .clk(rx_clk), .rst(rx_rst), .count_rst(rx_por), .rxd, .rx_dv, .rx_er,
    .out_valid(rx_valid), .out_ready(rx_ready), .out_open(rx_open), .out_data(rx_data),
    .out_count(rx_count), .out_end(rx_end), .out_bad(rx_bad),
    .ev_ok(events[0]), .ev_fcs(events[1]), .ev_len(events[2]), .ev_err(events[3]),
    .ev_overrun(events[4]), .byte_count
  );

  cdc_fifo #(.WIDTH(78), .DEPTH_LOG2(4), .READY_FREE(3)) u_rx_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_peer_lost(peer_lost),
    .wr_valid(rx_valid), .wr_ready(rx_ready), .wr_data({rx_bad, rx_end, rx_count, rx_data}),
    .wr_active(rx_open),
    .rd_clk(ltx_clk), .rd_rst(ltx_rst), .rd_peer_lost(ltx_lost),
    .rd_valid(ret_valid), .rd_ready(ret_ready), .rd_data(ret_word), .rd_active(ret_open)
  );

endmodule
