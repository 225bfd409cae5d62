// Return link transmitter with its edge clock and 4:1 output gearing.
module link_tx
  import hnic_pkg::*;
(
  input  logic        ltx_eclk,
  input  logic        rst,
  output logic        ltx_clk,
  output logic        ltx_clk_pin,
  output logic [17:0] ltx_data_pin,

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

  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [71:0] seg_word
);

  logic        eclk;
  logic [71:0] word;

  // CLOCKS
  // The divider and the gearboxes are never reset. rst is released in
  // ltx_clk, so a divider held by it would never start again, and the
  // forwarded clock keeps running through a reset of this domain.
  ECLKSYNCB u_eclksync (
    .ECLKI (ltx_eclk),
    .STOP  (1'b0),
    .ECLKO (eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) u_clkdiv (
    .CLKI    (eclk),
    .RST     (1'b0),
    .ALIGNWD (1'b0),
    .CDIVX   (ltx_clk)
  );

  // WORD LOGIC
  link_tx_core u_core (
    .clk          (ltx_clk),
    .rst          (rst),
    .credit_limit (credit_limit),
    .accepted     (accepted),
    .epoch        (epoch),
    .generation   (generation),
    .fwd_locked   (fwd_locked),
    .peer_seen    (peer_seen),
    .peer_locked  (peer_locked),
    .fallback     (fallback),
    .resp_valid   (resp_valid),
    .resp_ready   (resp_ready),
    .resp_word    (resp_word),
    .seg_valid    (seg_valid),
    .seg_ready    (seg_ready),
    .seg_word     (seg_word),
    .word         (word)
  );

  // LANES
  for (genvar l = 0; l < 18; l++) begin : g_lane
    ODDRX2F u_oddr (
      .SCLK (ltx_clk),
      .ECLK (eclk),
      .RST  (1'b0),
      .D0   (word[4*l]),
      .D1   (word[4*l+1]),
      .D2   (word[4*l+2]),
      .D3   (word[4*l+3]),
      .Q    (ltx_data_pin[l])
    );
  end

  // Forwarded clock, high in the first bit of every pair
  ODDRX2F u_clk_oddr (
    .SCLK (ltx_clk),
    .ECLK (eclk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (ltx_clk_pin)
  );

endmodule
