// The clock-crossing FIFO bench on the block RAM read side.
`timescale 1ps/1ps
module tb_cdc_fifo_ebr;

  tb_cdc_fifo #(.BLOCK_RAM(1'b1)) bench ();

endmodule
