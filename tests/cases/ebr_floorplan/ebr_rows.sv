// Fourteen banks of eight EBRs under the packet buffer's instance names.
module ebr_rows (
  input  logic        clk,
  input  logic [8:0]  address,
  input  logic [17:0] data,
  input  logic [13:0] write,
  output logic [17:0] q
);

  ebr_core u_core (.clk, .address, .data, .write, .q);

endmodule

module ebr_core (
  input  logic        clk,
  input  logic [8:0]  address,
  input  logic [17:0] data,
  input  logic [13:0] write,
  output logic [17:0] q
);

  ebr_buffer u_buf (.clk, .address, .data, .write, .q);

endmodule

module ebr_buffer (
  input  logic        clk,
  input  logic [8:0]  address,
  input  logic [17:0] data,
  input  logic [13:0] write,
  output logic [17:0] q
);

  logic [17:0] bank_q [14][8];

  for (genvar b = 0; b < 14; b++) begin : g_bank
    for (genvar e = 0; e < 8; e++) begin : g_ebr
      DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18)) u_ram (
        .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write[b]), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA13(address[8]), .ADA12(address[7]), .ADA11(address[6]), .ADA10(address[5]),
        .ADA9(address[4]), .ADA8(address[3]), .ADA7(address[2]), .ADA6(address[1]),
        .ADA5(address[0]), .ADA4(e[0]), .ADA3(e[1]), .ADA2(e[2]), .ADA1(1'b0), .ADA0(1'b0),
        .DIA17(data[17]), .DIA16(data[16]), .DIA15(data[15]), .DIA14(data[14]), .DIA13(data[13]),
        .DIA12(data[12]), .DIA11(data[11]), .DIA10(data[10]), .DIA9(data[9]), .DIA8(data[8]),
        .DIA7(data[7]), .DIA6(data[6]), .DIA5(data[5]), .DIA4(data[4]), .DIA3(data[3]),
        .DIA2(data[2]), .DIA1(data[1]), .DIA0(data[0]),
        .DOA17(bank_q[b][e][17]), .DOA16(bank_q[b][e][16]), .DOA15(bank_q[b][e][15]),
        .DOA14(bank_q[b][e][14]), .DOA13(bank_q[b][e][13]), .DOA12(bank_q[b][e][12]),
        .DOA11(bank_q[b][e][11]), .DOA10(bank_q[b][e][10]), .DOA9(bank_q[b][e][9]),
        .DOA8(bank_q[b][e][8]), .DOA7(bank_q[b][e][7]), .DOA6(bank_q[b][e][6]),
        .DOA5(bank_q[b][e][5]), .DOA4(bank_q[b][e][4]), .DOA3(bank_q[b][e][3]),
        .DOA2(bank_q[b][e][2]), .DOA1(bank_q[b][e][1]), .DOA0(bank_q[b][e][0])
      );
    end
  end

  logic [17:0] joined;

  always_comb begin
    joined = '0;
    for (int b = 0; b < 14; b++)
      for (int e = 0; e < 8; e++) joined ^= bank_q[b][e];
  end

  always_ff @(posedge clk) q <= joined;

endmodule
