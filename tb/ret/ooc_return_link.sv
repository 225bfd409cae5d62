// Return buffer and link_tx_core together, for out-of-context timing of the segment hand-over.
module ooc_return_link
  import hnic_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  in_valid,
  output logic [7:0]  in_ready,
  input  logic [77:0] in_word [NPORTS],
  input  logic [7:0]  in_open,
  output logic [7:0]  ev_overrun,
  output logic [7:0]  ev_cut,

  input  credit_t     credit_limit [NPORTS],
  input  credit_t     accepted     [NPORTS],
  input  logic [3:0]  epoch,
  input  logic [3:0]  generation,
  input  logic        fwd_locked,
  input  logic        peer_seen,
  input  logic        peer_locked,
  input  logic        fallback,
  input  logic        resp_valid,
  output logic        resp_ready,
  input  logic [63:0] resp_word,

  output logic [71:0] word
);

  logic        seg_valid;
  logic        seg_ready;
  logic [71:0] seg_word;

  return_buffer u_ret (
    .clk, .rst, .in_valid, .in_ready, .in_word, .in_open,
    .seg_valid, .seg_ready, .seg_word, .ev_overrun, .ev_cut
  );

  link_tx_core u_core (
    .clk, .rst, .credit_limit, .accepted, .epoch, .generation, .fwd_locked, .peer_seen, .peer_locked, .fallback,
    .resp_valid, .resp_ready, .resp_word, .seg_valid, .seg_ready, .seg_word, .word
  );

endmodule
