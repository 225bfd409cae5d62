// Fallback timer of the return link: set after a long time unlocked.
module link_rx_fallback #(
  parameter int CYCLES = 30000         // 250 us of lrx_clk
) (
  input  logic clk,
  input  logic rst,
  input  logic locked,
  output logic fallback
);

  // lrx_clk runs only while the host's forward clock runs, so a stop of
  // that clock holds the count where it is.
  localparam int WIDTH = $clog2(CYCLES + 1);

  logic [WIDTH-1:0] count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count    <= '0;
      fallback <= 1'b0;
    end else if (locked) begin
      count    <= '0;
      fallback <= 1'b0;
    end else if (!fallback) begin
      count    <= count + 1'b1;
      fallback <= count == WIDTH'(CYCLES - 1);
    end

endmodule
