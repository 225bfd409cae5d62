// Random traffic through cdc_fifo with drifting clocks, resets and stopped clocks.
`timescale 1ps/1ps
module tb_cdc_fifo #(
  parameter bit BLOCK_RAM  = 1'b0,
  parameter int READY_FREE = 1,
  parameter int WRITER_LAG = 0         // above 0 the writer pushes this many cycles after wr_ready
);

  localparam int WIDTH = 32;

  logic wr_clk = 1'b0, rd_clk = 1'b0;
  logic wr_rst = 1'b1, rd_rst = 1'b1;
  logic wr_peer_lost = 1'b0, rd_peer_lost = 1'b0;
  logic wr_valid = 1'b0, wr_ready;
  logic [WIDTH-1:0] wr_data = '0;
  logic rd_valid, rd_ready = 1'b0;
  logic fifo_open, fifo_writable;
  logic [WIDTH-1:0] rd_data;

  cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(BLOCK_RAM ? 9 : 3), .BLOCK_RAM(BLOCK_RAM),
             .READY_FREE(READY_FREE)) dut (
    .*, .rd_active(fifo_open), .wr_active(fifo_writable)
  );

  // CLOCKS
  integer seed = 1;
  integer wr_half = 4000;
  integer rd_half = 3100;
  logic wr_run = 1'b1, rd_run = 1'b1;
  logic wr_fast = 1'b0;

  initial forever begin
    #(wr_half);
    if (wr_run) wr_clk = ~wr_clk;
    if (wr_clk) wr_half = wr_half + ($random(seed) % 40);
    if (wr_half < (wr_fast ? 1500 : 2500)) wr_half = wr_fast ? 1500 : 2500;
    if (wr_half > 9000) wr_half = 9000;
  end

  initial forever begin
    #(rd_half);
    if (rd_run) rd_clk = ~rd_clk;
    if (rd_clk) rd_half = rd_half + ($random(seed) % 40);
    if (rd_half < 2000) rd_half = 2000;
    if (rd_half > 9000) rd_half = 9000;
  end

  // SCOREBOARD STATE
  integer epoch = 0;        // steps at every reset or loss event
  integer next_seq = 1;
  integer last_seq = 0;
  integer received = 0;
  integer errors = 0;
  integer floor_epoch = 0;
  integer session = 0;       // read side openings
  integer last_session = 0;
  integer accepted_epoch [65536];
  integer wr_active = 0;    // writer drive probability, percent
  integer rd_active = 0;
  integer wr_first = 0;     // force valid in the first cycle after a reset
  integer rd_first = 0;

  function automatic logic [7:0] check_byte(input integer seq);
    return 8'(seq * 37 + 11) ^ 8'(seq >> 8);
  endfunction

  // WRITER
  // The writer holds data until accepted and counts sequence numbers across
  // resets, so a gap shows what was discarded.
  always @(posedge wr_clk) if (WRITER_LAG == 0) begin
    if (wr_valid && wr_ready) begin
      accepted_epoch[next_seq % 65536] = epoch;
      next_seq = next_seq + 1;
      wr_valid <= 1'b0;
    end
    if (wr_rst) begin
      wr_valid <= 1'b0;
    end else if (!(wr_valid && !wr_ready)) begin
      if (wr_first > 0 || ($random(seed) & 127) < wr_active) begin
        wr_valid <= 1'b1;
        wr_data  <= {8'(epoch), next_seq[15:0], check_byte(next_seq)};
      end
      if (wr_first > 0) wr_first = wr_first - 1;
    end
  end

  // A late writer pushes for one cycle on its own delayed copy of wr_ready
  // and never waits. A push into a closed side is dropped and leaves a gap
  // that only a new read session may show, and a push that meets a full
  // FIFO is an error.
  logic [7:0] ready_seen = '0;

  always @(posedge wr_clk) if (WRITER_LAG > 0) begin
    ready_seen <= {ready_seen[6:0], wr_ready};
    if (wr_valid) begin
      if (dut.wr_open && dut.wr_full) begin
        $display("ERROR %0t: push %0d met a full FIFO", $time, next_seq);
        errors = errors + 1;
      end
      if (dut.wr_push) accepted_epoch[next_seq % 65536] = epoch;
      next_seq = next_seq + 1;
    end
    wr_valid <= 1'b0;
    if (!wr_rst && (wr_first > 0 || (WRITER_LAG == 1 ? wr_ready : ready_seen[WRITER_LAG - 2]) &&
                                    ($random(seed) & 127) < wr_active)) begin
      wr_valid <= 1'b1;
      wr_data  <= {8'(epoch), next_seq[15:0], check_byte(next_seq)};
    end
    if (wr_first > 0 && !wr_rst) wr_first = wr_first - 1;
  end

  // READER
  always @(posedge rd_clk) begin
    if (rd_rst && rd_valid) begin
      $display("ERROR %0t: rd_valid during read reset", $time);
      errors = errors + 1;
    end
    if (rd_valid && rd_ready) begin : take
      integer seq;
      seq = rd_data[23:8];
      if (rd_data[7:0] !== check_byte(seq)) begin
        $display("ERROR %0t: corrupt entry %h", $time, rd_data);
        errors = errors + 1;
      end else if (seq <= last_seq[15:0] && !(last_seq[15:0] > 16'hF000 && seq < 16'h1000)) begin
        $display("ERROR %0t: entry %0d after %0d", $time, seq, last_seq);
        errors = errors + 1;
      end else if (seq != 16'(last_seq + 1) && session == last_session) begin
        $display("ERROR %0t: entry %0d after %0d with no reset between", $time, seq, last_seq);
        errors = errors + 1;
      end else if (accepted_epoch[seq] < floor_epoch) begin
        $display("ERROR %0t: entry %0d from epoch %0d read after reopening in epoch %0d",
                 $time, seq, accepted_epoch[seq], floor_epoch);
        errors = errors + 1;
      end
      last_seq = seq;
      last_session = session;
      received = received + 1;
    end
    rd_ready <= !rd_rst && (rd_first > 0 || ($random(seed) & 127) < rd_active);
    if (rd_first > 0 && !rd_rst) rd_first = rd_first - 1;
  end

  // Entries from before the last reset must not be read once the read side
  // has reopened.
  always @(posedge dut.rd_open) begin
    floor_epoch = epoch;
    session = session + 1;
  end

  // READY RULES
  // The writer must stop accepting within five cycles of a read reset and
  // the reader must stop offering within five cycles of a write reset. A
  // registered wr_ready may take one cycle more. wr_rst counts from the
  // edge after it rises, because a rise at the edge itself races the check.
  localparam int READY_LATE = READY_FREE > 1;

  integer rd_rst_cycles = 0;
  integer wr_rst_cycles = 0;
  logic [1:0] wr_peer_lost_q = '0;
  logic wr_rst_q = 1'b1;
  logic wr_in_reset;
  assign wr_in_reset = wr_rst && wr_rst_q;
  always @(posedge wr_clk) begin
    wr_peer_lost_q <= {wr_peer_lost_q[0], wr_peer_lost};
    wr_rst_q <= wr_rst;
    rd_rst_cycles = rd_rst ? rd_rst_cycles + 1 : 0;
    if ((wr_in_reset || rd_rst_cycles > 5 || wr_peer_lost_q[0]) && dut.wr_push) begin
      $display("ERROR %0t: push taken while a side is in reset", $time);
      errors = errors + 1;
    end
    if ((wr_in_reset || rd_rst_cycles > 5 + READY_LATE || wr_peer_lost_q[READY_LATE]) && wr_ready) begin
      $display("ERROR %0t: wr_ready while a side is in reset", $time);
      errors = errors + 1;
    end
  end
  logic rd_peer_lost_q = 1'b0;
  always @(posedge rd_clk) begin
    wr_rst_cycles = wr_rst ? wr_rst_cycles + 1 : 0;
    if ((wr_rst_cycles > 5 || rd_peer_lost_q) && rd_valid) begin
      $display("ERROR %0t: rd_valid while a side is in reset", $time);
      errors = errors + 1;
    end
    rd_peer_lost_q <= rd_peer_lost;
  end

  // STEPS
  task automatic run_traffic(input integer ns, input integer wr_pct, input integer rd_pct);
    wr_active = wr_pct;
    rd_active = rd_pct;
    #(ns * 1000);
  endtask

  task automatic expect_progress(input string what);
    integer start_count;
    start_count = received;
    wr_active = 100;
    rd_active = 100;
    #(2000 * 1000);
    if (received < start_count + 20) begin
      $display("ERROR %0t: no traffic after %s (%0d entries)", $time, what, received - start_count);
      errors = errors + 1;
    end
  endtask

  task automatic pulse_wr_reset(input integer ps);
    epoch = epoch + 1;
    wr_rst = 1'b1;
    #(ps);
    @(negedge wr_clk) wr_rst = 1'b0;
    wr_first = 4;
  endtask

  task automatic pulse_rd_reset(input integer ps);
    epoch = epoch + 1;
    rd_rst = 1'b1;
    #(ps);
    @(negedge rd_clk) rd_rst = 1'b0;
    rd_first = 4;
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    #(20000);
    wr_rst = 1'b0;
    #(7000);
    rd_rst = 1'b0;
    wr_first = 4;
    rd_first = 4;

    run_traffic(3000, 100, 100);
    run_traffic(3000, 100, 20);
    run_traffic(3000, 20, 100);
    expect_progress("start");

    repeat (12) begin
      // write reset alone mid-traffic, short and long
      run_traffic(300 + ($random(seed) & 511), 100, 40);
      pulse_wr_reset(1000 + ($random(seed) & 32767));
      expect_progress("write reset");

      // read reset alone mid-traffic with a full FIFO
      run_traffic(300 + ($random(seed) & 511), 100, 5);
      pulse_rd_reset(1000 + ($random(seed) & 32767));
      expect_progress("read reset");

      // both at once
      run_traffic(500, 80, 80);
      epoch = epoch + 1;
        wr_rst = 1'b1;
      #(3000);
      rd_rst = 1'b1;
      #(20000);
      rd_rst = 1'b0;
      #(($random(seed) & 8191) + 1);
      wr_rst = 1'b0;
      wr_first = 4;
      rd_first = 4;
      expect_progress("both resets");

      // write clock stops, the read side is told, then the write side is
      // reset while its clock returns
      run_traffic(500, 100, 50);
      wr_run = 1'b0;
      epoch = epoch + 1;
        #(30000);
      rd_peer_lost = 1'b1;
      wr_rst = 1'b1;
      #(200000);
      wr_run = 1'b1;
      #(40000);
      @(negedge wr_clk) wr_rst = 1'b0;
      #(10000);
      rd_peer_lost = 1'b0;
      expect_progress("write clock loss with reset");

      // read clock stops, returns without a reset of the read side
      run_traffic(500, 100, 50);
      rd_run = 1'b0;
      epoch = epoch + 1;
        #(30000);
      wr_peer_lost = 1'b1;
      #(100000);
      rd_run = 1'b1;
      #(30000);
      wr_peer_lost = 1'b0;
      expect_progress("read clock loss without reset");

      // write clock stops and returns without any reset
      run_traffic(500, 100, 50);
      wr_run = 1'b0;
      epoch = epoch + 1;
        #(30000);
      rd_peer_lost = 1'b1;
      #(100000);
      wr_run = 1'b1;
      #(30000);
      rd_peer_lost = 1'b0;
      expect_progress("write clock loss without reset");

      wr_fast = ~wr_fast;
    end

    // drain
    wr_active = 0;
    rd_active = 100;
    #(2000 * 1000);
    if (received < 2000) begin
      $display("ERROR: only %0d entries received", received);
      errors = errors + 1;
    end
    if (WRITER_LAG > 0) $display("late writer: READY_FREE %0d, pushes %0d cycles after wr_ready", READY_FREE, WRITER_LAG);
    if (errors == 0) $display("TEST PASSED tb_cdc_fifo %0d entries", received);
    else $display("TEST FAILED tb_cdc_fifo %0d errors", errors);
    $finish;
  end

endmodule
