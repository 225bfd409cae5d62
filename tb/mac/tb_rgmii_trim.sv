// Unit testbench of rgmii_trim with DELAYF models and fake transmitters.
`timescale 1ps/1ps
module tb_rgmii_trim;
  import hnic_pkg::*;

  localparam int LINES         = 2 * NPORTS;
  localparam int MOVE_CYCLES   = 2;
  localparam int SETTLE_CYCLES = 6;

  // CLOCKS
  // core_clk 75 MHz and tx_clk 125 MHz with an odd phase between them
  logic clk = 1'b0;
  logic tx_clk = 1'b0;

  initial forever #6667 clk = ~clk;
  initial begin
    #1313;
    forever #4000 tx_clk = ~tx_clk;
  end

  // DUT
  logic        por = 1'b1;
  logic        wr = 1'b0;
  logic [3:0]  wr_line = '0;
  logic [6:0]  wr_tap = '0;
  logic [3:0]  rd_line = '0;
  logic [31:0] rd_word;
  logic        delay_loadn, delay_direction;
  logic [7:0]  rx_move, txc_move, txc_pause, txc_paused;

  rgmii_trim dut (
    .clk, .por, .wr, .wr_line, .wr_tap, .rd_line, .rd_word,
    .delay_loadn, .delay_direction, .rx_move, .txc_move, .txc_pause, .txc_paused
  );

  // DELAY LINES
  // One model a line, RX of port p as line p and TXC as line 8 + p
  logic [LINES-1:0] line_in = '0;
  logic [LINES-1:0] line_out;
  logic [LINES-1:0] move;
  int               model_tap [LINES];

  assign move = {txc_move, rx_move};

  for (genvar p = 0; p < NPORTS; p++) begin : g_line
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(int'(RX_DATA_TAPS[8*p +: 8]))) u_rx (
      .A(line_in[p]), .LOADN(delay_loadn), .MOVE(rx_move[p]), .DIRECTION(delay_direction),
      .Z(line_out[p]), .CFLAG()
    );

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(TXC_TAPS)) u_txc (
      .A(line_in[NPORTS + p]), .LOADN(delay_loadn), .MOVE(txc_move[p]), .DIRECTION(delay_direction),
      .Z(line_out[NPORTS + p]), .CFLAG()
    );

    assign model_tap[p]          = u_rx.tap;
    assign model_tap[NPORTS + p] = u_txc.tap;
  end

  function automatic int release_tap(int line);
    return line >= NPORTS ? TXC_TAPS : int'(RX_DATA_TAPS[8*line +: 8]);
  endfunction

  // RESULTS
  int passed = 0;
  int failed = 0;
  int errors = 0;
  int fault = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 40) $display("ERROR %0t ps: %s", $time, text);
  endfunction

  task automatic finish_test(string name, int errors_at_start);
    if (errors == errors_at_start) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_at_start);
    end
  endtask

  // CONTROL MONITOR
  // Checks every MOVE pulse at the falling clock edge: one line at a time,
  // 2 cycles high, at least 7 low before the next, DIRECTION steady from a
  // cycle before the rise to the fall, and exactly one tap of the model in
  // that direction.
  longint           cycle = 0;
  logic [LINES-1:0] move_before = '0;
  logic             direction_before = 1'b0;
  longint           direction_changed = -100;
  longint           move_rise [LINES];
  longint           move_fall [LINES];
  int               tap_before [LINES];
  logic             direction_at_rise [LINES];
  int               steps [LINES];
  int               loadn_cycles_after_por = 0;

  initial for (int l = 0; l < LINES; l++) begin
    move_rise[l] = -100;
    move_fall[l] = -100;
    steps[l] = 0;
    tap_before[l] = release_tap(l);
  end

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    if (direction_before !== delay_direction) direction_changed = cycle;
    if ($countones(move) > 1) error($sformatf("MOVE high on %0d lines at once", $countones(move)));
    for (int l = 0; l < LINES; l++) begin
      if (move_before[l] && !move[l]) begin
        move_fall[l] = cycle;
        if (cycle - move_rise[l] != MOVE_CYCLES)
          error($sformatf("line %0d: MOVE high for %0d cycles", l, cycle - move_rise[l]));
      end
      if (!move_before[l] && move[l]) begin
        int want;
        want = delay_direction ? tap_before[l] - 1 : tap_before[l] + 1;
        if (want < 0) want = 0;
        if (want > 127) want = 127;
        if (cycle - move_fall[l] < SETTLE_CYCLES + 1)
          error($sformatf("line %0d: MOVE low for only %0d cycles", l, cycle - move_fall[l]));
        if (direction_changed == cycle)
          error($sformatf("line %0d: DIRECTION changed with the rise of MOVE", l));
        if (model_tap[l] != want)
          error($sformatf("line %0d: MOVE took the model from %0d to %0d", l, tap_before[l], model_tap[l]));
        move_rise[l] = cycle;
        direction_at_rise[l] = delay_direction;
        steps[l]++;
      end
      if (move[l] && move_before[l] && delay_direction !== direction_at_rise[l])
        error($sformatf("line %0d: DIRECTION changed while MOVE is high", l));
      tap_before[l] = model_tap[l];
    end
    move_before = move;
    direction_before = delay_direction;
  end

  // LOADN stays low from the start of por until 4 cycles after its end
  always @(posedge clk)
    if (por) loadn_cycles_after_por = 0;
    else if (delay_loadn !== 1'b1) loadn_cycles_after_por++;

  // FAKE TRANSMITTERS
  // Each sends frames of random length with a gap of 12 cycles, as long as
  // its traffic flag is set. A pause request is granted only between
  // frames, after the last byte has left two output registers, and while
  // it is granted no frame starts. The request and grant cross through two
  // flops each way.
  localparam int IFG = 12;
  localparam int PIPE = 2;

  logic [7:0] traffic = '0;
  logic [7:0] pause_meta = '0, pause_line = '0;
  logic [7:0] granted = '0;
  logic [7:0] grant_meta = '0, grant_core = '0;
  logic [7:0] sending = '0;
  int         remaining [NPORTS];
  int         quiet [NPORTS];
  int         frames [NPORTS];
  int         starts [NPORTS];
  int         frame_max = 1600;
  int         caught_in_flight [NPORTS];

  assign txc_paused = grant_core;

  initial for (int p = 0; p < NPORTS; p++) begin
    remaining[p] = 0;
    quiet[p] = 100;
    frames[p] = 0;
    starts[p] = 0;
    caught_in_flight[p] = 0;
  end

  always @(posedge tx_clk) begin
    pause_meta <= txc_pause;
    pause_line <= pause_meta;
    for (int p = 0; p < NPORTS; p++) begin
      if (pause_meta[p] && !pause_line[p] && sending[p]) caught_in_flight[p]++;
      if (sending[p]) begin
        remaining[p]--;
        if (remaining[p] == 0) begin
          sending[p] <= 1'b0;
          quiet[p] = 0;
          frames[p]++;
        end
      end else begin
        if (quiet[p] < 1000) quiet[p]++;
        if (pause_line[p]) begin
          if (quiet[p] > PIPE) granted[p] <= 1'b1;
        end else begin
          granted[p] <= 1'b0;
          if (traffic[p] && quiet[p] >= IFG) begin
            sending[p] <= 1'b1;
            remaining[p] = $urandom_range(64, frame_max);
            starts[p]++;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    grant_meta <= granted;
    grant_core <= grant_meta;
  end

  // TXC moves only while its transmitter is granted and idle, and the
  // request is held until the line has settled
  logic [7:0] pause_before = '0;

  always @(negedge clk) begin
    for (int p = 0; p < NPORTS; p++) begin
      if (txc_move[p] && (sending[p] || !granted[p]))
        error($sformatf("TXC of port %0d moved while %s", p, sending[p] ? "a frame is in flight"
                                                                        : "the transmitter runs"));
      if (pause_before[p] && !txc_pause[p] && cycle - move_fall[NPORTS + p] < SETTLE_CYCLES)
        error($sformatf("TXC pause of port %0d dropped %0d cycles after MOVE fell", p,
                        cycle - move_fall[NPORTS + p]));
    end
    pause_before = txc_pause;
  end

  // REGISTER ACCESS
  task automatic write_line(int line, int value);
    @(negedge clk);
    wr = 1'b1;
    wr_line = 4'(line);
    wr_tap = 7'(value);
    @(negedge clk);
    wr = 1'b0;
  endtask

  // The read port is registered, so the word is read a cycle after the line
  // is set
  task automatic read_line(int line, output int tap, output bit busy, output int target);
    @(negedge clk);
    rd_line = 4'(line);
    @(negedge clk);
    tap = int'(rd_word[6:0]);
    busy = rd_word[16];
    target = int'(rd_word[30:24]);
    if (rd_word[15:7] != '0 || rd_word[23:17] != '0 || rd_word[31] != 1'b0)
      error($sformatf("line %0d reads %08x, reserved bits set", line, rd_word));
  endtask

  // Polls the line in every cycle until it is at its target and not busy.
  // The tap field may change only once a step has settled.
  task automatic wait_line(int line, int limit_cycles, output int final_tap);
    int tap, target, last_tap;
    bit busy;
    longint start = cycle;
    read_line(line, last_tap, busy, target);
    forever begin
      read_line(line, tap, busy, target);
      if (tap != last_tap) begin
        if (cycle - move_fall[line] < SETTLE_CYCLES)
          error($sformatf("line %0d: tap %0d recorded %0d cycles after MOVE fell", line, tap,
                          cycle - move_fall[line]));
        if (tap != last_tap + 1 && tap != last_tap - 1)
          error($sformatf("line %0d: tap field went from %0d to %0d", line, last_tap, tap));
      end
      last_tap = tap;
      if (!busy) begin
        if (tap != target) error($sformatf("line %0d not busy at tap %0d, target %0d", line, tap, target));
        break;
      end
      if (cycle - start > limit_cycles) begin
        error($sformatf("line %0d still busy after %0d cycles (tap %0d, target %0d)", line, limit_cycles,
                        tap, target));
        break;
      end
    end
    final_tap = tap;
  endtask

  function automatic int walk_cycles(int taps);
    return 20 + taps * (MOVE_CYCLES + SETTLE_CYCLES + 4) + 4000;
  endfunction

  task automatic expect_line(int line, int value, string what);
    int tap, target;
    bit busy;
    read_line(line, tap, busy, target);
    if (busy || tap != value || target != value)
      error($sformatf("%s: line %0d reads tap %0d, target %0d, busy %0d, expected %0d", what, line, tap,
                      target, busy, value));
    if (model_tap[line] != value)
      error($sformatf("%s: line %0d model at tap %0d, expected %0d", what, line, model_tap[line], value));
  endtask

  int snapshot [LINES];

  task automatic take_snapshot();
    for (int l = 0; l < LINES; l++) snapshot[l] = model_tap[l];
  endtask

  task automatic expect_unmoved(int skip_a, int skip_b, string what);
    for (int l = 0; l < LINES; l++)
      if (l != skip_a && l != skip_b && model_tap[l] != snapshot[l])
        error($sformatf("%s: line %0d moved from %0d to %0d", what, l, snapshot[l], model_tap[l]));
  endtask

  task automatic board_reset(int cycles);
    @(negedge clk);
    por = 1'b1;
    repeat (cycles) @(negedge clk);
    por = 1'b0;
  endtask

  // TESTS
  // After por every line reads busy until the load is done, then holds its
  // release tap in the register and in the cell.
  task automatic test_load();
    int e = errors;
    int tap, target;
    bit busy;
    board_reset(10);
    for (int l = 0; l < 3; l++) begin
      read_line(l, tap, busy, target);
      if (!busy) error($sformatf("line %0d not busy %0d cycles after por", l, l + 1));
    end
    repeat (40) @(negedge clk);
    if (loadn_cycles_after_por < 4)
      error($sformatf("LOADN low for %0d cycles after por, 4 wanted", loadn_cycles_after_por));
    for (int l = 0; l < LINES; l++) expect_line(l, release_tap(l), "after por");
    finish_test("post-reset load, busy until the lines are at DEL_VALUE", e);
  endtask

  // A board reset after a trim must return the cells with the register, so
  // the same write gives the same tap again.
  task automatic test_reset_after_trim();
    int e = errors;
    int tap;
    traffic = 8'hFF;
    write_line(7, 110);
    write_line(NPORTS + 3, 70);
    wait_line(7, walk_cycles(9), tap);
    wait_line(NPORTS + 3, walk_cycles(10), tap);
    if (model_tap[7] != 110 || model_tap[NPORTS + 3] != 70)
      error($sformatf("before the reset the models are at %0d and %0d", model_tap[7], model_tap[NPORTS + 3]));

    // por in the middle of a walk
    write_line(0, 60);
    while (steps[0] < 5) @(negedge clk);
    board_reset(5);
    repeat (40) @(negedge clk);
    for (int l = 0; l < LINES; l++) expect_line(l, release_tap(l), "after a board reset");

    write_line(7, 110);
    wait_line(7, walk_cycles(9), tap);
    expect_line(7, 110, "written again");
    write_line(7, release_tap(7));
    wait_line(7, walk_cycles(9), tap);
    traffic = '0;
    finish_test("board reset mid-trim returns cells and registers to DEL_VALUE", e);
  endtask

  // One tap per step up, down and to both ends, other lines untouched
  task automatic test_steps();
    int e = errors;
    int tap;
    int steps_before;
    take_snapshot();
    for (int k = 0; k < 4; k++) begin
      int value = k == 0 ? 30 : k == 1 ? 10 : k == 2 ? 0 : 127;
      steps_before = steps[2];
      write_line(2, value);
      wait_line(2, walk_cycles(127), tap);
      expect_line(2, value, "walk");
      if (steps[2] - steps_before != (value > snapshot[2] ? value - snapshot[2] : snapshot[2] - value))
        error($sformatf("%0d steps from %0d to %0d", steps[2] - steps_before, snapshot[2], value));
      snapshot[2] = value;
    end
    expect_unmoved(2, -1, "RX walk of port 2");
    write_line(2, release_tap(2));
    wait_line(2, walk_cycles(127), tap);
    finish_test("one tap a step up, down and to both ends, other lines untouched", e);
  endtask

  // Busy from the write to the last settle, also when the target is set
  // back to the tap of the line while a step is in flight
  task automatic test_busy();
    int e = errors;
    int tap, target, start_tap;
    bit busy;
    write_line(5, 80);
    read_line(5, tap, busy, target);
    if (!busy || target != 80) error($sformatf("after the write busy %0d, target %0d", busy, target));
    while (!(dut.state == dut.S_MOVE && dut.line == 4'd5 && model_tap[5] > 70)) @(negedge clk);
    read_line(5, start_tap, busy, target);
    write_line(5, start_tap);
    read_line(5, tap, busy, target);
    if (!busy) error($sformatf("not busy with a step in flight, tap %0d, target %0d", tap, target));
    wait_line(5, walk_cycles(4), tap);
    expect_line(5, start_tap, "target set back to the tap");
    write_line(5, release_tap(5));
    wait_line(5, walk_cycles(40), tap);
    finish_test("busy through every step", e);
  endtask

  // A new target during a walk turns it at once
  task automatic test_retarget();
    int e = errors;
    int tap, at_write, steps_before;
    write_line(4, 100);
    while (model_tap[4] < 65) @(negedge clk);
    write_line(4, 30);
    at_write = model_tap[4];
    steps_before = steps[4];
    if (fault == 4) force dut.line_target = 7'd100;
    wait_line(4, walk_cycles(100), tap);
    if (fault == 4) release dut.line_target;
    expect_line(4, 30, "retarget");
    if (steps[4] - steps_before > at_write - 30 + 2)
      error($sformatf("%0d steps from tap %0d to 30 after the retarget", steps[4] - steps_before, at_write));
    write_line(4, release_tap(4));
    wait_line(4, walk_cycles(30), tap);
    finish_test("write during a walk retargets it", e);
  endtask

  // TXC moves wait for the frame in flight, hold the next one and end with
  // the transmitter running again
  task automatic test_txc();
    int e = errors;
    int tap, sent, waited;
    int caught = 0;
    traffic = 8'hFF;
    frame_max = 3000;
    repeat (200) @(negedge clk);
    for (int round = 0; round < 6; round++) begin
      int port = round % 3 == 0 ? 5 : round % 3 == 1 ? 1 : 6;
      int value = round < 3 ? TXC_TAPS + 12 - 4 * round : TXC_TAPS;
      while (!sending[port]) @(negedge clk);
      repeat ($urandom_range(0, 20)) @(negedge clk);
      write_line(NPORTS + port, value);
      // Starts are counted from the grant, so the held frame must add one
      waited = 0;
      while (!granted[port] && waited < 4000) begin
        @(negedge clk);
        waited++;
      end
      sent = starts[port];
      wait_line(NPORTS + port, walk_cycles(12), tap);
      expect_line(NPORTS + port, value, "TXC walk");
      repeat (100) @(negedge clk);
      if (starts[port] == sent) error($sformatf("port %0d starts no frame after its TXC move", port));
    end
    for (int p = 0; p < NPORTS; p++) caught += caught_in_flight[p];
    if (caught == 0) error("no TXC request met a frame in flight");
    traffic = '0;
    frame_max = 1600;
    finish_test("TXC move waits for the frame in flight and holds the next", e);
  endtask

  // Every line at once, served in turn
  task automatic test_all_lines();
    int e = errors;
    int tap;
    int want [LINES];
    traffic = 8'hFF;
    for (int l = 0; l < LINES; l++) begin
      want[l] = release_tap(l) + $urandom_range(0, 16) - 8;
      write_line(l, want[l]);
    end
    for (int l = 0; l < LINES; l++) wait_line(l, walk_cycles(16 * 8) + 16 * 4000, tap);
    for (int l = 0; l < LINES; l++) expect_line(l, want[l], "all lines");
    for (int l = 0; l < LINES; l++) write_line(l, release_tap(l));
    for (int l = 0; l < LINES; l++) wait_line(l, walk_cycles(16 * 8) + 16 * 4000, tap);
    traffic = '0;
    finish_test("all sixteen lines trimmed together", e);
  endtask

  // PLANTED FAULTS
  // Those that follow the DUT state are forced again at every falling edge
  always @(negedge clk) begin
    if (fault == 6) force dut.step_done = dut.state == dut.S_SETTLE;
    if (fault == 7) begin
      if (dut.state == dut.S_SETTLE) force dut.txc_pause = '0;
      else release dut.txc_pause;
    end
    if (fault == 8) force dut.rx_move[3] = dut.rx_move[2];
  end

  // MAIN
  initial begin
    if (!$value$plusargs("fault=%d", fault)) fault = 0;
    if (fault == 1) force dut.delay_loadn = 1'b1;
    if (fault == 2) force dut.delay_direction = 1'b0;
    if (fault == 3) force dut.read_busy = 1'b0;
    if (fault == 5) force dut.txc_paused = '1;
    $display("tb_rgmii_trim: core_clk 75 MHz, tx_clk 125 MHz%s",
             fault != 0 ? $sformatf(", planted fault %0d", fault) : "");

    test_load();
    test_reset_after_trim();
    test_steps();
    test_busy();
    test_retarget();
    test_txc();
    test_all_lines();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("ERROR global time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
