// Host return receiver lock as last reported, held for the training rule.
module link_tx_host_lock (
  input  logic clk,
  input  logic rst,
  input  logic peer_seen,              // synchronized, as is peer_locked
  input  logic peer_locked,
  output logic host_locked
);

  logic [1:0] seen_held;

  // peer_seen and peer_locked change together in lrx_clk but pass separate
  // synchronizers. With each route within one period, and one first stage
  // resolving a cycle late, they can come out two cycles apart. peer_locked
  // is therefore taken only after peer_seen has been high for three cycles,
  // so the report from before the IDLE word that set peer_seen never
  // reaches host_locked. Only rst clears host_locked, and a loss of the
  // forward link leaves it alone.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seen_held   <= '0;
      host_locked <= 1'b0;
    end else begin
      seen_held <= {seen_held[0], peer_seen};
      if (peer_seen && &seen_held) host_locked <= peer_locked;
    end

endmodule
