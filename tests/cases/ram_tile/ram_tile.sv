// A LUT RAM beside 256 flip-flops on one asynchronous reset.
module ram_tile (
  input  logic         clk,
  input  logic         rst,
  input  logic         we,
  input  logic [3:0]   waddr,
  input  logic [3:0]   raddr,
  input  logic [3:0]   wdata,
  input  logic [127:0] d,
  input  logic [127:0] e,
  output logic [3:0]   rdata,
  output logic [127:0] q,
  output logic [127:0] r
);

  logic [3:0] memory [16];

  always_ff @(posedge clk)
    if (we) memory[waddr] <= wdata;

  assign rdata = memory[raddr];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      q <= '0;
      r <= '0;
    end else begin
      q <= d;
      r <= r ^ e;
    end

endmodule
