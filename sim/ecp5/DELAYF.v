// Behavioural model of the ECP5 dynamic input delay, 128 taps of 25 ps.
`timescale 1ps/1ps
// verilator lint_off WIDTH
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input      A,
  input      LOADN,
  input      MOVE,
  input      DIRECTION,
  output reg Z,
  output     CFLAG
);

  localparam integer TAP_PS = 25;

  // DIRECTION 0 adds delay and 1 removes it. CFLAG is set while the next
  // move in the chosen direction would run past either end.
  integer tap = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  initial Z = 1'b0;

  always @(negedge LOADN) tap = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  always @(posedge MOVE)
    if (LOADN) begin
      if (!DIRECTION && tap < 127) tap = tap + 1;
      else if (DIRECTION && tap > 0) tap = tap - 1;
    end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == 127);

  // A controller must hold DIRECTION steady while MOVE is high
  always @(DIRECTION)
    if (MOVE === 1'b1) $error("DELAYF %m: DIRECTION changed while MOVE is high");

  always @(A) Z <= #(tap * TAP_PS) A;

endmodule
