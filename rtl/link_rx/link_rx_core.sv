// Fabric part of the forward link receiver, below the lane primitives.
module link_rx_core
  import hnic_pkg::*;
#(
  parameter int FALLBACK_CYCLES = 30000
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [71:0] lane_data,
  output logic        delay_loadn,
  output logic [17:0] delay_move,
  output logic [17:0] align_word,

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

  logic [71:0] word;
  logic        word_hcheck_ok;
  logic        word_train;
  logic        word_marker;
  logic [5:0]  word_fold;
  logic        lost;
  logic        frame_valid;
  logic        frame_ready;
  seg_entry_t  frame_entry;

  link_rx_train u_train (
    .clk            (clk),
    .rst            (rst),
    .lane_data      (lane_data),
    .delay_loadn    (delay_loadn),
    .delay_move     (delay_move),
    .align_word     (align_word),
    .lost           (lost),
    .locked         (locked),
    .word           (word),
    .word_hcheck_ok (word_hcheck_ok),
    .word_train     (word_train),
    .word_marker    (word_marker),
    .word_fold      (word_fold)
  );

  link_rx_frame #(
    .FALLBACK_CYCLES (FALLBACK_CYCLES)
  ) u_frame (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (locked),
    .in_word      (word),
    .in_hcheck_ok (word_hcheck_ok),
    .in_train     (word_train),
    .in_marker    (word_marker),
    .in_fold      (word_fold),
    .lost         (lost),
    .seg_valid    (frame_valid),
    .seg_ready    (frame_ready),
    .seg_entry    (frame_entry),
    .ctrl_valid   (ctrl_valid),
    .ctrl_ready   (ctrl_ready),
    .ctrl_word    (ctrl_word),
    .peer_seen    (peer_seen),
    .peer_locked  (peer_locked),
    .fallback     (fallback),
    .ev_hcheck    (ev_hcheck),
    .ev_crc       (ev_crc),
    .ev_len       (ev_len),
    .ev_overflow  (ev_overflow)
  );

  // SEGMENT OUTPUT REGISTER
  // Entries leave from a register, so the full flag of the segment FIFO is
  // not computed behind the output decision of the framer. The framer sees
  // the register as one more FIFO entry.
  assign frame_ready = !seg_valid || seg_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) seg_valid <= 1'b0;
    else if (frame_ready) seg_valid <= frame_valid;

  always_ff @(posedge clk)
    if (frame_ready) seg_entry <= frame_entry;

endmodule
