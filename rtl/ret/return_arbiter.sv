// Round-robin choice of one of eight requests, starting after the last grant.
module return_arbiter (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] request,
  output logic [7:0] grant              // one-hot, same cycle as the request
);

  logic [7:0] upper;                    // ports after the last grant
  logic [7:0] masked;
  logic [7:0] masked_below;             // a masked request at a lower port
  logic [7:0] request_below;
  logic       masked_any;

  // Prefix ORs instead of x & -x, which would map to carry chains. The
  // ports below the grant are the ports after it for the next choice.
  always_comb begin
    masked     = request & upper;
    masked_any = masked != '0;
    for (int i = 0; i < 8; i++) begin
      masked_below[i]  = |(masked & 8'((1 << i) - 1));
      request_below[i] = |(request & 8'((1 << i) - 1));
    end
    grant = masked_any ? masked & ~masked_below : request & ~request_below;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)           upper <= '1;
    else if (|request) upper <= masked_any ? masked_below : request_below;

endmodule
