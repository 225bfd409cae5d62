// Two-clock probe of the crossing check, with one planted fault per define.
module cdc_probe (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_n,
  input  logic [1:0] line_in,
  output logic       line_out,
  output logic [7:0] out_b
);

  // RESETS
  logic rst_a, rst_b;

  reset_sync u_a_sync (.clk(clk_a), .arst(!rst_n), .rst(rst_a));
  reset_sync u_b_sync (.clk(clk_b), .arst(!rst_n), .rst(rst_b));

  // SOURCE IN CLK_A
  logic [7:0] count;

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) count <= '0;
    else       count <= count + 1'b1;

  // CROSSINGS
  logic       flag_b, event_b, fifo_valid;
  logic [7:0] fifo_data, copy_b;

  sync_bit u_flag (.clk(clk_b), .rst(rst_b), .d(count[7]), .q(flag_b));

  pulse_sync u_event (
    .src_clk(clk_a), .src_rst(rst_a), .src_pulse(count[2:0] == 3'd5),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_pulse(event_b)
  );

  cdc_fifo #(.WIDTH(8), .DEPTH_LOG2(2)) u_fifo (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_peer_lost(1'b0),
    .wr_valid(count[0]), .wr_ready(), .wr_data(count), .wr_active(),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_peer_lost(1'b0),
    .rd_valid(fifo_valid), .rd_ready(1'b1), .rd_data(fifo_data), .rd_active()
  );

  cdc_snapshot #(.WIDTH(8)) u_copy (
    .src_clk(clk_a), .src_rst(rst_a), .src_data(count),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_data(copy_b)
  );

  // DELAY LINES
  // u_delay and u_out_delay sit on clk_b lines and are trimmed from clk_a.
  // u_local_delay is trimmed from clk_b, as the link receiver does.
  logic       loadn_a, move_a, direction_a, move_b;
  logic [1:0] delayed;
  logic [3:0] samples;
  logic       line_raw;

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) begin
      loadn_a     <= 1'b0;
      move_a      <= 1'b0;
      direction_a <= 1'b0;
    end else begin
      loadn_a     <= 1'b1;
      move_a      <= count[3:0] == 4'd9;
      direction_a <= count[7];
    end

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b) move_b <= 1'b0;
    else       move_b <= !move_b;

`ifdef FAULT_DELAY_LOGIC
  DELAYF u_delay (.A(line_in[0]), .LOADN(loadn_a), .MOVE(move_a & count[0]), .DIRECTION(direction_a),
                  .Z(delayed[0]), .CFLAG());
`else
  DELAYF u_delay (.A(line_in[0]), .LOADN(loadn_a), .MOVE(move_a), .DIRECTION(direction_a),
                  .Z(delayed[0]), .CFLAG());
`endif

`ifdef FAULT_DELAY_UNLISTED
  DELAYF u_local_delay (.A(line_in[1]), .LOADN(1'b1), .MOVE(move_a), .DIRECTION(1'b0),
                        .Z(delayed[1]), .CFLAG());
`else
  DELAYF u_local_delay (.A(line_in[1]), .LOADN(1'b1), .MOVE(move_b), .DIRECTION(1'b0),
                        .Z(delayed[1]), .CFLAG());
`endif

  IDDRX1F u_iddr (.D(delayed[0]), .SCLK(clk_b), .RST(1'b0), .Q0(samples[0]), .Q1(samples[1]));

`ifdef FAULT_DELAY_NO_DDR
  always_ff @(posedge clk_b) samples[3:2] <= {delayed[1], delayed[1]};
`else
  IDDRX1F u_local_iddr (.D(delayed[1]), .SCLK(clk_b), .RST(1'b0), .Q0(samples[2]), .Q1(samples[3]));
`endif

  ODDRX1F u_oddr (.SCLK(clk_b), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(line_raw));

  DELAYF u_out_delay (.A(line_raw), .LOADN(loadn_a), .MOVE(move_a), .DIRECTION(direction_a),
                      .Z(line_out), .CFLAG());

  // DESTINATION IN CLK_B
  logic [7:0] mixed;

`ifdef FAULT_DIRECT
  assign mixed = count;
`elsif FAULT_UNKNOWN_CELL
  assign mixed = 8'(count * count);
`elsif FAULT_UNLISTED
  sync_bit u_extra (.clk(clk_b), .rst(rst_b), .d(count[6]), .q(mixed[0]));
  assign mixed[7:1] = '0;
`else
  assign mixed = '0;
`endif

`ifdef FAULT_RESET
  logic reset_b;

  assign reset_b = rst_a;
`else
  logic reset_b;

  assign reset_b = rst_b;
`endif

`ifdef FAULT_GATED_CLOCK
  logic clock_b;

  assign clock_b = clk_b & count[1];
`else
  logic clock_b;

  assign clock_b = clk_b;
`endif

  always_ff @(posedge clock_b or posedge reset_b)
    if (reset_b) out_b <= '0;
    else         out_b <= (fifo_valid ? fifo_data : copy_b) ^ {2'd0, samples, flag_b, event_b} ^ mixed;

endmodule
