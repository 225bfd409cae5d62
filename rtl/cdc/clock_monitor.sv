// Alarm when watched_clk shows no toggle for LIMIT cycles of clk.
// verilator lint_off PROCASSINIT
module clock_monitor #(
  parameter int LIMIT = 256
) (
  input  logic watched_clk,
  input  logic clk,
  input  logic rst,
  output logic alarm
);

  // The divider has no reset. The watched domain's own reset may follow
  // this alarm, and a divider held in that reset would never clear it.
  logic [3:0] divider = '0;

  always_ff @(posedge watched_clk) divider <= divider + 1'b1;

  logic seen;
  logic seen_q;
  logic [$clog2(LIMIT+1)-1:0] idle;
  logic [5:0] good;

  sync_bit #(.STAGES(3)) u_sync (.clk, .rst, .d(divider[3]), .q(seen));

  // The alarm clears on the 33rd toggle in a row without a timeout
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seen_q <= 1'b0;
      idle   <= '0;
      good   <= '0;
      alarm  <= 1'b1;
    end else begin
      seen_q <= seen;
      if (seen != seen_q) begin
        idle <= '0;
        if (good != 6'd32) good <= good + 1'b1;
        else alarm <= 1'b0;
      end else if (idle != LIMIT[$bits(idle)-1:0]) begin
        idle <= idle + 1'b1;
      end else begin
        alarm <= 1'b1;
        good  <= '0;
      end
    end

endmodule
