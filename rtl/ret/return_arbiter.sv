// Least-recently-granted choice of one of eight registered requests.
module return_arbiter (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] request,
  output logic [7:0] grant              // one-hot, same cycle as the request
);

  // PRIORITY MATRIX
  // first[i][j] for i < j is set while port i goes before port j. A grant
  // puts its port behind every other. Each grant bit is then an AND of
  // seven pair terms and its own request, two LUT levels from the flops.
  logic [7:0] first [8];
  logic [7:0] beats [8];

  always_comb
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++)
        beats[i][j] = i < j ? first[i][j] : i > j ? !first[j][i] : 1'b1;

  always_comb
    for (int i = 0; i < 8; i++) begin
      grant[i] = request[i];
      for (int j = 0; j < 8; j++)
        if (j != i) grant[i] = grant[i] && (!request[j] || beats[i][j]);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < 8; i++) first[i] <= '1;
    end else begin
      for (int i = 0; i < 8; i++)
        for (int j = i + 1; j < 8; j++)
          if (grant[i])      first[i][j] <= 1'b0;
          else if (grant[j]) first[i][j] <= 1'b1;
    end

endmodule
