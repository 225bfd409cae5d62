// One PDPW16KD as the TX FIFO store, 512 x 36 in and 2048 x 9 out.
module gmac_tx_ram (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_row,
  input  logic [35:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [10:0] rd_addr,
  output logic [8:0]  rd_data
);

  // Read data comes from the EBR output register, two cycles after rd_en.
  // Without that register nextpnr puts the EBR clock-to-output at 4.3 ns on
  // grade 8 and 5.1 ns on grade 7.
  //
  // The 9-bit read takes its entry on ADR[13:3] and gives it on DO[8:0].
  // Entry k of the word written at row W is read at entry address 4W+k and
  // holds DI[9k+8:9k]. This is the order both the Yosys ECP5 block RAM
  // mapping and the nextpnr lowering of PDPW16KD (DI[17:0] to DIA, DI[35:18]
  // to DIB, DO[17:0] from DOB) assume. The Lattice memory usage guide could
  // not be consulted, so the order is still to be confirmed on hardware.
  logic [13:0] rd_ad;
  // verilator lint_off UNUSEDSIGNAL
  logic [35:0] rd_word;
  // verilator lint_on UNUSEDSIGNAL

  assign rd_ad   = {rd_addr, 3'b000};
  assign rd_data = rd_word[8:0];

  PDPW16KD #(
    .DATA_WIDTH_W(36),
    .DATA_WIDTH_R(9),
    .REGMODE("OUTREG"),
    .RESETMODE("SYNC"),
    .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_W("0b000"),
    .CSDECODE_R("0b000"),
    .GSR("DISABLED")
  ) u_ebr (
    .CLKW(wr_clk), .CEW(wr_en), .CSW0(1'b0), .CSW1(1'b0), .CSW2(1'b0),
    .BE0(1'b1), .BE1(1'b1), .BE2(1'b1), .BE3(1'b1),

    .ADW0(wr_row[0]), .ADW1(wr_row[1]), .ADW2(wr_row[2]), .ADW3(wr_row[3]), .ADW4(wr_row[4]),
    .ADW5(wr_row[5]), .ADW6(wr_row[6]), .ADW7(wr_row[7]), .ADW8(wr_row[8]), .DI0(wr_data[0]),
    .DI1(wr_data[1]), .DI2(wr_data[2]), .DI3(wr_data[3]), .DI4(wr_data[4]), .DI5(wr_data[5]),
    .DI6(wr_data[6]), .DI7(wr_data[7]), .DI8(wr_data[8]), .DI9(wr_data[9]), .DI10(wr_data[10]),
    .DI11(wr_data[11]), .DI12(wr_data[12]), .DI13(wr_data[13]), .DI14(wr_data[14]),
    .DI15(wr_data[15]), .DI16(wr_data[16]), .DI17(wr_data[17]), .DI18(wr_data[18]),
    .DI19(wr_data[19]), .DI20(wr_data[20]), .DI21(wr_data[21]), .DI22(wr_data[22]),
    .DI23(wr_data[23]), .DI24(wr_data[24]), .DI25(wr_data[25]), .DI26(wr_data[26]),
    .DI27(wr_data[27]), .DI28(wr_data[28]), .DI29(wr_data[29]), .DI30(wr_data[30]),
    .DI31(wr_data[31]), .DI32(wr_data[32]), .DI33(wr_data[33]), .DI34(wr_data[34]),
    .DI35(wr_data[35]),
    .CLKR(rd_clk), .CER(rd_en), .OCER(1'b1), .RST(1'b0), .CSR0(1'b0), .CSR1(1'b0), .CSR2(1'b0),
    .ADR0(rd_ad[0]), .ADR1(rd_ad[1]), .ADR2(rd_ad[2]), .ADR3(rd_ad[3]), .ADR4(rd_ad[4]),
    .ADR5(rd_ad[5]), .ADR6(rd_ad[6]), .ADR7(rd_ad[7]), .ADR8(rd_ad[8]), .ADR9(rd_ad[9]),
    .ADR10(rd_ad[10]), .ADR11(rd_ad[11]), .ADR12(rd_ad[12]), .ADR13(rd_ad[13]), .DO0(rd_word[0]),
    .DO1(rd_word[1]), .DO2(rd_word[2]), .DO3(rd_word[3]), .DO4(rd_word[4]), .DO5(rd_word[5]),
    .DO6(rd_word[6]), .DO7(rd_word[7]), .DO8(rd_word[8]), .DO9(rd_word[9]), .DO10(rd_word[10]),
    .DO11(rd_word[11]), .DO12(rd_word[12]), .DO13(rd_word[13]), .DO14(rd_word[14]),
    .DO15(rd_word[15]), .DO16(rd_word[16]), .DO17(rd_word[17]), .DO18(rd_word[18]),
    .DO19(rd_word[19]), .DO20(rd_word[20]), .DO21(rd_word[21]), .DO22(rd_word[22]),
    .DO23(rd_word[23]), .DO24(rd_word[24]), .DO25(rd_word[25]), .DO26(rd_word[26]),
    .DO27(rd_word[27]), .DO28(rd_word[28]), .DO29(rd_word[29]), .DO30(rd_word[30]),
    .DO31(rd_word[31]), .DO32(rd_word[32]), .DO33(rd_word[33]), .DO34(rd_word[34]),
    .DO35(rd_word[35])
  );

endmodule
