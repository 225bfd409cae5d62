// RGMII delay trim: RX_DELAY and TX_DELAY values and one shared tap stepper.
module rgmii_trim
  import hnic_pkg::*;
(
  input  logic              clk,
  input  logic              por,

  input  logic              wr,
  input  logic [3:0]        wr_line,         // port, plus 8 for TXC
  input  logic [6:0]        wr_tap,
  input  logic [3:0]        rd_line,
  output logic [31:0]       rd_word,

  output logic              delay_loadn,
  output logic              delay_direction, // 1 removes delay
  output logic [NPORTS-1:0] rx_move,
  output logic [NPORTS-1:0] txc_move,
  output logic [NPORTS-1:0] txc_pause,
  input  logic [NPORTS-1:0] txc_paused
);

  // Widths of the link receiver's sweep (MOVE 17 ns high, the line unused
  // for 58 ns after it falls) rounded up to core_clk cycles. The cells get
  // a pulse they cannot miss, and a step counts as settled only when the
  // line has stopped changing, so a TXC pause never ends on a moving clock.
  localparam int MOVE_CYCLES   = 2;
  localparam int SETTLE_CYCLES = 6;     // MOVE low before the tap is recorded

  function automatic logic [6:0] release_tap(logic [3:0] line);
    return line[3] ? 7'(TXC_TAPS) : RX_DATA_TAPS[8*line[2:0] +: 7];
  endfunction

  typedef enum logic [2:0] {S_LOAD, S_SCAN, S_ASK, S_MOVE, S_SETTLE, S_RELEASE} state_t;

  state_t      state;
  logic [3:0]  line;                    // line served, the load count in S_LOAD
  logic [15:0] select;                  // line, one-hot
  logic        advance;                 // on to the next line
  logic [2:0]  timer;
  logic        holding;                 // TXC pause requested for this line
  logic        loading;
  logic        stepping;
  logic        step_done;

  assign loading   = state == S_LOAD;
  assign stepping  = state == S_MOVE || state == S_SETTLE;
  assign step_done = state == S_SETTLE && timer == 3'(SETTLE_CYCLES);

  // TARGETS AND TAPS
  // LUT RAM without reset, loaded with the release taps while LOADN does the
  // same to the cells. Requests reach the register bus only after its
  // counter store is cleared, 131 cycles after por, so no write meets the
  // load.
  logic [6:0] target [16];
  logic [6:0] tap [16];
  logic [3:0] target_address;
  logic [6:0] target_data;
  logic [6:0] line_target;
  logic [6:0] line_tap;
  logic [6:0] stepped;
  logic       differ;
  logic       paused;

  assign target_address = loading ? line : wr_line;
  assign target_data    = loading ? release_tap(line) : wr_tap;

  always_ff @(posedge clk)
    if (loading || wr) target[target_address] <= target_data;

  assign line_target = target[line];
  assign line_tap    = tap[line];
  assign differ      = line_target != line_tap;
  assign stepped     = delay_direction ? line_tap - 7'd1 : line_tap + 7'd1;
  assign paused      = |txc_paused;     // only the port served is asked

  always_ff @(posedge clk)
    if (loading || step_done) tap[line] <= loading ? release_tap(line) : stepped;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (loading && wr) $error("rgmii_trim: write during the post-reset load");
`endif

  // STEPPER
  // Serves one line at a time and walks it to its newest target. A TXC line
  // first waits for its transmitter to pause and keeps it paused until the
  // last step has settled.
  assign advance = loading || state == S_SCAN && !differ && !holding ||
                   state == S_RELEASE && !paused;

  always_ff @(posedge clk or posedge por)
    if (por) begin
      state           <= S_LOAD;
      line            <= '0;
      select          <= 16'd1;
      timer           <= '0;
      holding         <= 1'b0;
      delay_loadn     <= 1'b0;
      delay_direction <= 1'b0;
    end else begin
      timer <= timer + 3'd1;
      if (advance) begin
        line   <= line + 4'd1;
        select <= {select[14:0], select[15]};
      end

      case (state)
        // LOADN is low through por and for 4 cycles after it, 5 at the
        // cells behind the copy in each MAC, and the last 11 load cycles
        // let the cells settle.
        S_LOAD: begin
          if (line == 4'd3) delay_loadn <= 1'b1;
          if (line == 4'd15) state <= S_SCAN;
        end

        S_SCAN: begin
          timer <= '0;
          if (differ && line[3] && !holding) begin
            holding <= 1'b1;
            state   <= S_ASK;
          end else if (differ) begin
            delay_direction <= line_target < line_tap;
            state           <= S_MOVE;
          end else if (holding) begin
            holding <= 1'b0;
            state   <= S_RELEASE;
          end
        end

        S_ASK:
          if (paused) state <= S_SCAN;

        // DIRECTION is set a cycle before MOVE rises and held until after
        // the settle.
        S_MOVE:
          if (timer == 3'(MOVE_CYCLES - 1)) begin
            timer <= '0;
            state <= S_SETTLE;
          end

        S_SETTLE:
          if (step_done) state <= S_SCAN;

        S_RELEASE:
          if (!paused) state <= S_SCAN;

        default: state <= S_LOAD;
      endcase
    end

  // CELL CONTROLS
  // Straight from flops, because MOVE is an edge input of an asynchronous
  // cell and a glitch would step the line. Only the flops of the line served
  // are enabled, by its bit of select. MOVE and the pause are low whenever
  // the line changes, so the others keep 0.
  always_ff @(posedge clk or posedge por)
    if (por) begin
      rx_move   <= '0;
      txc_move  <= '0;
      txc_pause <= '0;
    end else begin
      for (int p = 0; p < NPORTS; p++) begin
        if (select[p]) rx_move[p] <= state == S_MOVE;
        if (select[NPORTS + p]) begin
          txc_move[p]  <= state == S_MOVE;
          txc_pause[p] <= holding;
        end
      end
    end

  // READ PORT
  // Registered, so the RAM read and the busy compare end on a flop and stay
  // out of the register bus's read multiplexer. The word is that of rd_line
  // in the cycle before.
  logic [6:0] read_target;
  logic [6:0] read_tap;
  logic       read_busy;

  assign read_target = target[rd_line];
  assign read_tap    = tap[rd_line];
  assign read_busy   = loading || read_target != read_tap || stepping && line == rd_line;

  // No reset, because the word comes straight from LUT RAM, whose write
  // enable holds the set-reset input of its slice.
  always_ff @(posedge clk)
    rd_word <= {1'b0, read_target, 7'd0, read_busy, 9'd0, read_tap};

endmodule
