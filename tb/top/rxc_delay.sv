// Transport delay of one RXC line, set while the simulation runs.
`timescale 1ps/1fs
module rxc_delay (
  input  logic a,
  input  int   delay_ps,
  output logic z
);
  // Kept out of the parent, because the delayed assignment gives the module
  // a process scope of its own that the testbench build cannot compile when
  // it is inlined into tb_top.
  /* verilator no_inline_module */

  always @(a) z <= #(delay_ps * 1ps) a;
endmodule
