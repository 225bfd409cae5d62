// Testbench of the port scheduler and its shaper.
`timescale 1ps/1ps
module tb_port_sched;

  localparam int READER_LATENCY = 10;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        has_work = 1'b0;
  logic        in_frame = 1'b0;
  logic        out_ready = 1'b0;
  logic        inflight = 1'b0;
  logic        shape_enable = 1'b0;
  logic [15:0] shape_rate = '0;
  logic [15:0] shape_burst = '0;
  logic        sent_valid = 1'b0;
  logic [5:0]  sent_count = '0;
  logic        eligible;

  initial forever #6667 clk = ~clk;

  port_sched u_dut (.*);

  int passes = 0, failures = 0, errors = 0;

  function automatic void error(string what);
    errors++;
    $display("%0t ERROR %s", $time, what);
  endfunction

  task automatic finish(string name);
    if (errors == 0) begin
      passes++;
      $display("PASS %s", name);
    end else begin
      failures++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // READER MODEL
  // A grant in a cycle where eligible is high sends one word of 32 bytes
  // READER_LATENCY cycles later, and the port is in flight until then. With
  // frame_words set, words are grouped into frames and in_frame is high
  // from the first grant of a frame to its last.
  bit      run_reader = 0;
  longint  cycle = 0;
  longint  due = -1;
  longint  bytes_sent = 0;
  int      frame_words = 0;
  int      word_in_frame = 0;
  int      held_in_frame = 0;

  always @(posedge clk) begin
    cycle++;
    sent_valid <= 1'b0;
    if (run_reader) begin
      if (due == cycle) begin
        sent_valid <= 1'b1;
        sent_count <= 6'd32;
        bytes_sent += 32;
        inflight <= 1'b0;
        due = -1;
      end else if (eligible && !inflight) begin
        inflight <= 1'b1;
        due = cycle + READER_LATENCY;
        if (frame_words > 0) begin
          word_in_frame = word_in_frame + 1 == frame_words ? 0 : word_in_frame + 1;
          in_frame <= word_in_frame != 0;
        end
      end else if (in_frame && has_work && out_ready && !inflight) begin
        held_in_frame++;
      end
    end
  end

  // Bytes sent in a window, against rate x cycles / 256 and the burst.
  task automatic measure(int rate, int burst, int cycles, string name);
    longint start_bytes;
    longint expected;
    longint got;
    shape_rate  <= 16'(rate);
    shape_burst <= 16'(burst);
    shape_enable <= 1'b0;
    repeat (4) @(posedge clk);
    shape_enable <= 1'b1;
    start_bytes = bytes_sent;
    repeat (cycles) @(posedge clk);
    got = bytes_sent - start_bytes;
    expected = longint'(rate) * cycles / 256 + burst;
    if (got > expected + 64 || got < expected - 64)
      error($sformatf("%0d bytes in %0d cycles, expected %0d +- 64", got, cycles, expected));
    $display("  rate %0d burst %0d: %0d bytes in %0d cycles, expected %0d", rate, burst, got, cycles,
             expected);
    finish(name);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // Shaping off: eligible is the plain AND of its conditions.
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      has_work  <= 1'($urandom);
      out_ready <= 1'($urandom);
      inflight  <= 1'($urandom);
      #1;
      if (eligible !== (has_work && out_ready && !inflight))
        error($sformatf("eligible %b with work %b ready %b inflight %b", eligible, has_work,
                        out_ready, inflight));
    end
    finish("shaping off follows has_work, out_ready and inflight");

    // Shaping on, a port that always has work.
    has_work  <= 1'b1;
    out_ready <= 1'b1;
    inflight  <= 1'b0;
    run_reader = 1;
    measure(427, 2000, 256 * 400, "1 Gb/s rate at 75 MHz with a 2,000-byte burst");
    measure(100, 64, 256 * 400, "slow rate with a small burst");
    measure(5, 9216, 256 * 1000, "very slow rate with a jumbo burst");

    // Frames of 9,216 bytes at a rate under half the line: the words of a
    // started frame are never held, and the long-term rate stays exact
    // within one frame and one word.
    begin
      longint start_bytes;
      longint got;
      longint expected;
      frame_words   = 288;
      word_in_frame = 0;
      held_in_frame = 0;
      shape_rate   <= 16'd200;
      shape_burst  <= 16'd9216;
      shape_enable <= 1'b0;
      repeat (4) @(posedge clk);
      shape_enable <= 1'b1;
      start_bytes = bytes_sent;
      repeat (256 * 4000) @(posedge clk);
      got = bytes_sent - start_bytes;
      expected = 200 * 4000 + 9216;
      if (got > expected + 9216 + 32 || got < expected - 9216 - 32)
        error($sformatf("%0d bytes of jumbo frames, expected %0d +- 9,248", got, expected));
      if (held_in_frame != 0)
        error($sformatf("a started frame was held in %0d cycles", held_in_frame));
      $display("  jumbo frames at rate 200: %0d bytes in %0d cycles, expected %0d", got, 256 * 4000,
               expected);
      while (in_frame) @(posedge clk);
      frame_words = 0;
      finish("a started frame is never held by the shaper");
    end

    // After a long idle time the port sends no more than its burst.
    begin
      longint start_bytes;
      longint got;
      shape_rate   <= 16'd50;
      shape_burst  <= 16'd200;
      has_work     <= 1'b0;
      repeat (256 * 100) @(posedge clk);
      start_bytes = bytes_sent;
      has_work <= 1'b1;
      repeat (1000) @(posedge clk);
      got = bytes_sent - start_bytes;
      // burst plus 1,000 cycles of rate, and two words of overshoot
      if (got > 200 + 50 * 1000 / 256 + 64)
        error($sformatf("%0d bytes in the first 1,000 cycles after idle", got));
      $display("  burst after idle: %0d bytes in 1000 cycles", got);
      finish("burst after idle is capped");
    end

    // A reset in mid-traffic, then shaping off in the first cycle after it.
    @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    rst <= 1'b0;
    shape_enable <= 1'b0;
    run_reader = 0;
    inflight <= 1'b0;
    due = -1;
    @(posedge clk);
    #1;
    if (eligible !== 1'b1) error("not eligible in the first cycle after reset with shaping off");
    shape_enable <= 1'b1;
    shape_rate   <= 16'd0;
    shape_burst  <= 16'd0;
    repeat (3) @(posedge clk);
    #1;
    if (eligible !== 1'b0) error("eligible with an empty bucket and no rate");
    finish("reset and an empty bucket");

    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0) $fatal(1, "tb_port_sched failed");
    $finish;
  end

endmodule
