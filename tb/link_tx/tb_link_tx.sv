// Unit testbench of link_tx with a bit-serial receiver on its lanes.
`timescale 1ps/1ps
module tb_link_tx;
  import hnic_pkg::*;

  localparam int HALF_ECLK  = 2083;    // ps, 240 MHz
  localparam int SAMPLE_AT  = 1000;    // ps after a forwarded clock edge
  localparam int MAX_DEFER  = 29;      // payload words of the longest segment
  localparam logic [11:0] MARKER_BITS = 12'b0111_0001_0001;  // oldest bit at 0

  // DUT
  logic        ltx_eclk = 1'b0;
  logic        rst;
  logic        rst_async = 1'b1;
  logic        ltx_clk;
  logic        ltx_clk_pin;
  logic [17:0] ltx_data_pin;
  credit_t     credit_limit [NPORTS];
  credit_t     accepted     [NPORTS];
  logic [3:0]  epoch = 4'd5;
  logic [3:0]  generation = 4'd9;
  logic        fwd_locked = 1'b0;
  logic        peer_seen = 1'b0;
  logic        peer_locked = 1'b0;
  logic        fallback = 1'b0;
  logic        resp_valid = 1'b0;
  logic        resp_ready;
  logic [63:0] resp_word = '0;
  logic        seg_valid = 1'b0;
  logic        seg_ready;
  logic [71:0] seg_word = '0;

  link_tx dut (
    .ltx_eclk, .rst, .ltx_clk, .ltx_clk_pin, .ltx_data_pin,
    .credit_limit, .accepted, .epoch, .generation, .fwd_locked, .peer_seen, .peer_locked, .fallback,
    .resp_valid, .resp_ready, .resp_word, .seg_valid, .seg_ready, .seg_word
  );

  always #(HALF_ECLK) ltx_eclk = !ltx_eclk;

  // Asserted at once, released by two flops in ltx_clk
  logic [1:0] rst_sync = 2'b11;
  always @(posedge ltx_clk or posedge rst_async)
    if (rst_async) rst_sync <= 2'b11;
    else           rst_sync <= {rst_sync[0], 1'b0};
  assign rst = rst_sync[1];

  // RESULTS
  int passed = 0;
  int failed = 0;
  int errors = 0;
  int fault = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t ps: %s", $time, text);
  endfunction

  task automatic finish_test(string name, int errors_at_start);
    if (errors == errors_at_start) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_at_start);
      // A run with a planted fault stops at the first test that catches it
      if (fault != 0) begin
        $display("planted fault %0d", fault);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    end
  endtask

  // STATUS FIELDS
  // Every change is followed by a settle time in which STATUS and IDLE
  // fields are not compared, because they cross two pipeline stages.
  realtime fields_changed = 0;

  task automatic set_credits(int seed);
    for (int p = 0; p < NPORTS; p++) begin
      credit_limit[p] = credit_t'(seed * 7919 + p * 104729 + 28160);
      accepted[p]     = credit_t'(seed * 3571 + p * 65537);
    end
    fields_changed = $realtime;
  endtask

  // The host lock report arrives as peer_seen and peer_locked, already
  // synchronized to ltx_clk.
  task automatic set_locks(logic forward, logic seen, logic peer);
    fwd_locked = forward;
    peer_seen = seen;
    peer_locked = peer;
    fields_changed = $realtime;
  endtask

  function automatic bit fields_settled();
    return $realtime - fields_changed > 100000.0;
  endfunction

  // SOURCES
  logic [71:0] expect_seg[$];
  logic [63:0] expect_resp[$];
  logic [63:0] resp_queue[$];
  logic [71:0] seg_queue[$];
  int          segments_offered = 0;

  function automatic logic [71:0] random_word();
    return {$urandom, $urandom, $urandom};
  endfunction

  // A segment enters the source queue whole, so the valid line stays high
  // from its header to its last payload word.
  task automatic queue_segment(int length);
    logic [71:0] header;
    header = random_word();
    header[63:60] = WT_SEG;
    header[54:47] = 8'(length - 1);
    seg_queue.push_back(header);
    for (int k = 0; k < (length + 8) / 9; k++) seg_queue.push_back(random_word());
    segments_offered++;
  endtask

  always @(posedge ltx_clk) begin
    if (rst) begin
      resp_valid <= 1'b0;
      seg_valid  <= 1'b0;
    end else begin
      if (resp_valid && resp_ready) begin
        expect_resp.push_back(resp_word);
        void'(resp_queue.pop_front());
      end
      if (seg_valid && seg_ready) begin
        expect_seg.push_back(seg_word);
        void'(seg_queue.pop_front());
      end
      #1;
      resp_valid <= resp_queue.size() != 0;
      if (resp_queue.size() != 0) resp_word <= resp_queue[0];
      seg_valid <= seg_queue.size() != 0;
      if (seg_queue.size() != 0) seg_word <= seg_queue[0];
    end
  end

  // RECEIVER
  logic [11:0] recent [18];
  logic        aligned = 1'b0;
  logic        locked = 1'b0;
  int          bit_index;
  int          idle_checked;
  logic [71:0] assembling;
  int          lock_count = 0;

  function automatic void relock();
    aligned = 1'b0;
    locked = 1'b0;
  endfunction

  bit marker;

  // PLANTED TRAINING RULES
  // Icarus evaluates the right-hand side of a force once, so the force is
  // repeated whenever an operand changes.
  int   planted = 0;
  logic planted_request;

  always @(planted or dut.u_core.host_locked or dut.u_core.fallback or fwd_locked or peer_seen) begin
    case (planted)
      4:       planted_request = !dut.u_core.host_locked || dut.u_core.fallback || !fwd_locked;
      6:       planted_request = !dut.u_core.host_locked;
      7:       planted_request = !dut.u_core.host_locked || dut.u_core.fallback || !peer_seen;
      default: planted_request = 1'b0;
    endcase
    if (planted != 0) force dut.u_core.train_request = planted_request;
  end

  // Set while peer_locked still holds the report from before peer_seen rose
  bit stale_watch = 1'b0;

  always @(posedge ltx_clk)
    if (stale_watch && dut.u_core.host_locked === 1'b1) begin
      error("host_locked took the report from before peer_seen rose");
      stale_watch = 1'b0;
    end

  always @(ltx_clk_pin) begin
    #(SAMPLE_AT);
    for (int l = 0; l < 18; l++) recent[l] = {ltx_data_pin[l], recent[l][11:1]};
    if (aligned) begin
      for (int l = 0; l < 18; l++) assembling[4*l + bit_index] = ltx_data_pin[l];
      bit_index++;
      if (bit_index == 4) begin
        bit_index = 0;
        take_word(assembling);
      end
    end else begin
      marker = 1;
      for (int l = 0; l < 18; l++) if (recent[l] !== MARKER_BITS) marker = 0;
      if (marker) begin
        aligned = 1'b1;
        bit_index = 0;
        idle_checked = 0;
      end
    end
  end

  // CHECKER
  longint word_index = 0;          // words since lock
  longint normal_words = 0;
  longint status_words = 0;
  longint payload_words_seen = 0;
  longint seg_words_seen = 0;
  longint status_base = -1;        // first STATUS after training
  longint status_slot = -1;
  int     status_last_port = -1;
  int     payload_left = 0;
  bit     last_was_payload = 0;
  bit     after_training = 1;
  int     training_words = 0;
  int     training_in_normal = 0;
  int     max_defer = 0;

  function automatic void take_word(logic [71:0] w);
    if (!locked) begin
      if (w[71:64] == hcheck(w[63:0]) && w[63:60] == WT_IDLE) begin
        idle_checked++;
        if (idle_checked == 3) begin
          locked = 1'b1;
          lock_count++;
          word_index = 0;
          status_last_port = -1;       // port order restarts after a reset
          payload_left = 0;
          after_training = 1;
          last_was_payload = 0;
        end
      end else begin
        relock();
      end
      return;
    end

    word_index++;
    if (payload_left != 0) begin
      check_payload(w);
      return;
    end

    if (w == TRAIN_WORD || w == MARKER_WORD) begin
      training_words++;
      after_training = 1;
      last_was_payload = 0;
      return;
    end

    if (w[71:64] != hcheck(w[63:0])) begin
      error($sformatf("header check %02x for %016x, expected %02x", w[71:64], w[63:0],
                      hcheck(w[63:0])));
      relock();
      return;
    end

    normal_words++;
    case (w[63:60])
      WT_IDLE:   take_idle(w);
      WT_STATUS: take_status(w);
      WT_RESP:   take_resp(w);
      WT_SEG:    take_segment(w);
      default:   error($sformatf("word type %0d", w[63:60]));
    endcase
    if (w[63:60] != WT_SEG) last_was_payload = 0;
    if (w[63:60] != WT_STATUS && after_training && w[63:60] != WT_IDLE)
      error("first word after training is not STATUS");
    if (w[63:60] == WT_STATUS) after_training = 0;
  endfunction

  function automatic void check_payload(logic [71:0] w);
    logic [71:0] expected;
    payload_words_seen++;
    normal_words++;
    if (expect_seg.size() == 0) error("payload word not offered");
    else begin
      expected = expect_seg.pop_front();
      if (w !== expected) error($sformatf("payload %018x, expected %018x", w, expected));
    end
    payload_left--;
    last_was_payload = payload_left == 0;
  endfunction

  int idle_unlocked = 0;
  int status_unlocked = 0;

  function automatic void take_idle(logic [71:0] w);
    if (w[58:0] != '0) error("IDLE with bits set below 59");
    if (!w[59]) idle_unlocked++;
    if (fields_settled() && w[59] != fwd_locked)
      error($sformatf("IDLE peer_locked %0d with fwd_locked %0d", w[59], fwd_locked));
  endfunction

  function automatic void take_status(logic [71:0] w);
    int p;
    longint offset;
    p = w[59:57];
    status_words++;
    if (!w[48]) status_unlocked++;
    if (status_last_port >= 0 && p != (status_last_port + 1) % NPORTS)
      error($sformatf("STATUS for port %0d after port %0d", p, status_last_port));
    status_last_port = p;

    // Slots are 128 words apart from the first STATUS after training. A
    // STATUS may be late only by a segment that held its slot.
    if (after_training) begin
      status_base = word_index;
      status_slot = 0;
    end else begin
      offset = word_index - status_base - 128 * (status_slot + 1);
      if (offset < 0 || offset > MAX_DEFER || (offset != 0 && !last_was_payload))
        error($sformatf("STATUS %0d words after its slot", offset));
      if (offset > max_defer) max_defer = offset;
      status_slot++;
    end

    if (fields_settled()) begin
      if (w[56:53] != epoch) error("STATUS epoch");
      if (w[52:49] != generation) error("STATUS generation");
      if (w[48] != fwd_locked) error("STATUS locked bit");
      if (w[47:24] != credit_limit[p]) error($sformatf("STATUS credit_limit of port %0d", p));
      if (w[23:0] != accepted[p]) error($sformatf("STATUS accepted of port %0d", p));
    end
  endfunction

  function automatic void take_resp(logic [71:0] w);
    if (expect_resp.size() == 0) error("RESP not offered");
    else if (w[63:0] != expect_resp[0]) error("RESP word differs");
    if (expect_resp.size() != 0) void'(expect_resp.pop_front());
  endfunction

  function automatic void take_segment(logic [71:0] w);
    logic [71:0] expected;
    seg_words_seen++;
    if (expect_seg.size() == 0) begin
      error("SEG header not offered");
      return;
    end
    expected = expect_seg.pop_front();
    if (w[63:0] != expected[63:0]) error("SEG header differs");
    payload_left = (int'(w[54:47]) + 9) / 9;
    last_was_payload = 0;
  endfunction

  // STEPS
  task automatic wait_words(int count);
    repeat (count) @(posedge ltx_clk);
  endtask

  task automatic drain();
    int limit = 2000;
    while ((seg_queue.size() != 0 || resp_queue.size() != 0) && limit > 0) begin
      @(posedge ltx_clk);
      limit--;
    end
    wait_words(40);
    if (expect_seg.size() != 0) error($sformatf("%0d segment words not received", expect_seg.size()));
    if (expect_resp.size() != 0) error($sformatf("%0d responses not received", expect_resp.size()));
  endtask

  // The receiver drops its lock with the reset, because a segment on the
  // lanes is cut short by training words.
  task automatic reset_dut();
    rst_async = 1'b1;
    relock();
    #20000;
    seg_queue.delete();
    resp_queue.delete();
    expect_seg.delete();
    expect_resp.delete();
    relock();
    rst_async = 1'b0;
  endtask

  task automatic offer_traffic(int words, int seg_percent, int resp_every);
    for (int i = 0; i < words; i++) begin
      @(posedge ltx_clk);
      if (seg_queue.size() < 4 && $urandom_range(99) < seg_percent)
        queue_segment($urandom_range(1, 256));
      if (resp_every > 0 && i % resp_every == 0)
        resp_queue.push_back({WT_RESP, 8'(i), 1'b0, 1'b0, 2'b00, 16'(4 * i), $urandom});
    end
  endtask

  // TESTS
  initial begin
    int first_error;
    int block_words;
    realtime start;
    longint words_before, status_before;

    if (!$value$plusargs("fault=%d", fault)) fault = 0;
    set_credits(1);
    foreach (recent[l]) recent[l] = '0;

    // Training from the first cycle after reset
    first_error = errors;
    #50000;
    rst_async = 1'b0;
    @(negedge rst);
    @(posedge ltx_clk);
    #1;
    if (dut.word !== TRAIN_WORD) error("first word after reset is not training");
    block_words = 0;
    while (dut.word !== MARKER_WORD && block_words < 20) begin
      @(posedge ltx_clk);
      #1;
      block_words++;
    end
    if (block_words < 12 || block_words > 15)
      error($sformatf("marker %0d words after reset", block_words));
    start = $realtime;
    wait (locked || $realtime - start > 1.0e6);
    if (!locked) error("receiver did not lock on training");
    wait_words(200);
    if (status_words != 0) error("STATUS sent while training");
    finish_test("training after reset", first_error);

    // Normal operation without traffic
    first_error = errors;
    set_locks(1, 1, 1);
    wait_words(3000);
    if (status_words < 20) error($sformatf("only %0d STATUS words", status_words));
    set_credits(2);
    epoch = 4'd6;
    generation = 4'd10;
    wait_words(3000);
    finish_test("STATUS every 128 words, ports in turn", first_error);

    // Responses among STATUS and IDLE words
    first_error = errors;
    offer_traffic(2000, 0, 37);
    drain();
    finish_test("responses in order", first_error);

    // Full load of return segments with responses
    first_error = errors;
    words_before = normal_words;
    status_before = status_words;
    if (fault == 2) fork
      begin
        wait_words(3000);
        force dut.u_core.status_pending = 1'b1;
        @(posedge ltx_clk);
        release dut.u_core.status_pending;
      end
    join_none
    if (fault == 3) fork
      begin
        wait_words(3000);
        while (dut.u_core.payload_left == 0) @(negedge ltx_clk);
        force seg_valid = 1'b0;
        @(negedge ltx_clk);
        release seg_valid;
      end
    join_none
    if (fault == 1) fork
      begin
        wait_words(3000);
        force ltx_data_pin[5] = !ltx_data_pin[5];
        #(4 * HALF_ECLK);
        release ltx_data_pin[5];
      end
    join_none
    offer_traffic(12000, 100, 211);
    drain();
    begin
      real share, fill;
      share = real'(status_words - status_before) / real'(normal_words - words_before);
      fill = real'(payload_words_seen + seg_words_seen) / real'(normal_words - words_before);
      $display("status share %.3f %% of %0d words, segment share %.1f %%, latest STATUS %0d words late",
               100.0 * share, normal_words - words_before, 100.0 * fill, max_defer);
      if (share >= 0.015) error("STATUS words take 1.5 % of the link or more");
      if (fill < 0.95) error("segments offered back to back fill under 95 % of the link");
      if (max_defer == 0) error("no STATUS slot fell inside a segment");
    end
    finish_test("segments at full load", first_error);

    // Host reports its return receiver unlocked
    first_error = errors;
    training_words = 0;
    fork
      offer_traffic(3000, 60, 0);
      begin
        wait_words(1000);
        set_locks(1, 1, 0);
        wait_words(500);
        set_locks(1, 1, 1);
      end
    join
    drain();
    if (training_words < 400) error($sformatf("only %0d training words while the host was unlocked", training_words));
    finish_test("training while the host reports its receiver unlocked", first_error);

    // peer_seen falls, host lock held
    first_error = errors;
    training_words = 0;
    if (fault == 7) planted = 7;
    fork
      offer_traffic(2000, 60, 53);
      begin
        wait_words(500);
        set_locks(1, 0, 1);
        wait_words(1000);
        if (dut.u_core.host_locked !== 1'b1) error("host_locked fell with peer_seen");
        set_locks(1, 1, 1);
      end
    join
    drain();
    if (training_words != 0) error($sformatf("%0d training words after peer_seen fell", training_words));
    finish_test("host lock held when peer_seen falls", first_error);

    // Forward receiver unlocked: segments, STATUS and IDLE go on with lock bit 0
    first_error = errors;
    training_words = 0;
    idle_unlocked = 0;
    status_unlocked = 0;
    words_before = payload_words_seen;
    if (fault == 4) planted = 4;
    fork
      offer_traffic(4000, 30, 53);
      begin
        wait_words(500);
        set_locks(0, 0, 1);
        wait_words(1500);
        // A report without peer_seen is ignored
        peer_locked = 1'b0;
        wait_words(1500);
        set_locks(1, 1, 1);
      end
    join
    drain();
    if (training_words != 0)
      error($sformatf("%0d training words while the forward receiver was unlocked", training_words));
    if (status_unlocked < 10 || idle_unlocked < 10)
      error($sformatf("%0d STATUS and %0d IDLE words with lock bit 0", status_unlocked, idle_unlocked));
    if (payload_words_seen - words_before < 1000)
      error($sformatf("only %0d payload words", payload_words_seen - words_before));
    finish_test("no training while the forward receiver is unlocked", first_error);

    // Fallback timer expires while the forward receiver is unlocked
    first_error = errors;
    training_words = 0;
    if (fault == 6) planted = 6;
    fork
      offer_traffic(3000, 60, 0);
      begin
        wait_words(500);
        set_locks(0, 0, 1);
        wait_words(500);
        fallback = 1'b1;
        wait_words(500);
        fallback = 1'b0;
        set_locks(1, 1, 1);
      end
    join
    drain();
    if (training_words < 400) error($sformatf("only %0d training words on the fallback timer", training_words));
    finish_test("training on the fallback timer", first_error);

    // Reset with the forward receiver unlocked, then a report that arrives
    // two cycles after its peer_seen. Fault 5 takes the report in the
    // second cycle of peer_seen.
    first_error = errors;
    set_locks(0, 0, 1);
    if (fault == 8) fork
      begin
        @(negedge rst);
        force dut.u_core.host_locked = 1'b1;
      end
    join_none
    reset_dut();
    @(negedge rst);
    start = $realtime;
    wait (locked || $realtime - start > 1.0e6);
    if (!locked) error("receiver did not lock on training after reset");
    training_words = 0;
    status_before = status_words;
    wait_words(2000);
    @(negedge ltx_clk);
    peer_seen = 1'b1;
    stale_watch = 1'b1;
    @(negedge ltx_clk);
    if (fault == 5) dut.u_core.u_host_lock.seen_held = 2'b11;
    @(negedge ltx_clk);
    peer_locked = 1'b0;
    wait_words(2000);
    stale_watch = 1'b0;
    if (status_words != status_before) error("STATUS sent before the host reported its receiver locked");
    if (training_words < 3000) error($sformatf("only %0d training words in 4000 after reset", training_words));
    set_locks(1, 1, 1);
    wait_words(200);
    if (status_words == status_before) error("no STATUS after the host reported its receiver locked");
    finish_test("training after reset until a locked report", first_error);

    // Reset in mid-traffic, training in the first cycle after it
    first_error = errors;
    fork
      offer_traffic(1000, 100, 0);
      begin
        wait_words(500);
        reset_dut();
        @(negedge rst);
        @(posedge ltx_clk);
        #1;
        if (dut.word !== TRAIN_WORD) error("first word after reset is not training");
      end
    join
    start = $realtime;
    wait (locked || $realtime - start > 1.0e6);
    if (!locked) error("receiver did not relock after reset");
    offer_traffic(3000, 100, 97);
    drain();
    finish_test("reset in mid-traffic", first_error);

    if (fault != 0) $display("planted fault %0d", fault);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1_000_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
