// Unit testbench of seg_packer and queue_manager against the egress model.
module tb_packer_qm;
  import hnic_pkg::*;
  `include "egress_model_dpi.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic por = 1'b1;                     // board reset

  always #5 clk = ~clk;

  // DUT
  logic              in_valid = 1'b0, in_ready;
  seg_entry_t        in_entry = '0;
  logic              link_lost = 1'b0;
  logic              qm_ready, packer_ready;
  logic              alloc_valid, alloc_pop;
  page_t             alloc_page;
  logic [2:0]        alloc_port;
  logic [NPORTS-1:0] page_ok;
  logic              link_we, walk_en, walk_valid;
  page_t             link_page, link_next, walk_page, walk_next;
  logic              free_valid, free_ready;
  page_t             free_page;
  logic [2:0]        free_port;
  logic              commit_valid, accept_valid, release_valid, gen_step;
  logic [2:0]        commit_port, accept_port, release_port;
  desc_t             commit_desc;
  flen_t             accept_len, release_len;
  logic              wr_en;
  waddr_t            wr_addr;
  logic [255:0]      wr_data;
  logic              disc_valid;
  logic [2:0]        disc_port;
  logic [2:0]        disc_cause;

  logic              rd_link_en = 1'b0;
  page_t             rd_link_page = '0, rd_link_next;
  logic              rd_free_valid = 1'b0;
  page_t             rd_free_page = '0;
  logic [2:0]        rd_free_port = '0;
  logic              rd_release_valid = 1'b0;
  logic [2:0]        rd_release_port = '0;
  flen_t             rd_release_len = '0;
  logic [NPORTS-1:0] desc_valid;
  desc_t             desc_head [NPORTS];
  logic              desc_pop = 1'b0;
  logic [2:0]        desc_pop_port = '0;
  logic              limit_wr = 1'b0, limit_wr_done, limit_wr_ok;
  logic [2:0]        limit_wr_port = '0;
  logic [15:0]       limit_wr_value = '0;
  logic [7:0]        limit [NPORTS];
  credit_t           credit_limit [NPORTS], accepted [NPORTS];
  logic [3:0]        generation;
  logic              free_push_valid;
  page_t             free_push_page;

  seg_packer u_packer (
    .clk, .rst, .in_valid, .in_ready, .in_entry, .link_lost, .qm_ready, .ready(packer_ready),
    .alloc_valid, .alloc_page, .alloc_pop, .alloc_port, .page_ok,
    .link_we, .link_page, .link_next, .walk_en, .walk_page, .walk_valid, .walk_next,
    .free_valid, .free_ready, .free_page, .free_port,
    .commit_valid, .commit_port, .commit_desc, .accept_valid, .accept_port, .accept_len,
    .release_valid, .release_port, .release_len, .gen_step,
    .wr_en, .wr_addr, .wr_data, .disc_valid, .disc_port, .disc_cause
  );

  queue_manager u_qm (
    .clk, .rst, .por, .ready(qm_ready),
    .alloc_valid, .alloc_page, .alloc_pop, .alloc_port, .page_ok,
    .link_we, .link_page, .link_next, .walk_en, .walk_page, .walk_valid, .walk_next,
    .free_valid, .free_ready, .free_page, .free_port,
    .commit_valid, .commit_port, .commit_desc, .accept_valid, .accept_port, .accept_len,
    .release_valid, .release_port, .release_len,
    .rd_link_en, .rd_link_page, .rd_link_next,
    .rd_free_valid, .rd_free_page, .rd_free_port,
    .rd_release_valid, .rd_release_port, .rd_release_len,
    .desc_valid, .desc_head, .desc_pop, .desc_pop_port,
    .limit_wr, .limit_wr_port, .limit_wr_value, .limit_wr_done, .limit_wr_ok, .limit,
    .credit_limit, .accepted, .generation, .gen_step,
    .free_push_valid, .free_push_page
  );

  // SCOREBOARD
  int errors, cases_passed, cases_failed;
  int writes_checked, links_checked, commits_checked, discards_checked, frees_checked;
  int grants, link_reads_checked, flush_stalls, frames_out;
  page_t link_shadow [NPAGES];

  // A diverged run stops early, and the case under way counts as failed.
  task automatic fail(string message);
    if (errors < 20) $display("ERROR: %s (%0t)", message, $time);
    errors++;
    if (errors == 2000) begin
      $display("ERROR: stopped after %0d errors", errors);
      $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
      $finish;
    end
  endtask

  task automatic drain_model_errors();
    string message;
    message = hnic_model_error();
    while (message != "") begin
      fail({"model: ", message});
      message = hnic_model_error();
    end
  endtask

  // EVENT LOG
  // Events of the case under way, for the expect lines of the directed cases
  typedef struct {
    int port, a, b, c;
  } event_t;

  event_t log_desc[$], log_link[$], log_free[$], log_discard[$], log_out[$], log_flush[$];

  task automatic clear_log();
    log_desc.delete();
    log_link.delete();
    log_free.delete();
    log_discard.delete();
    log_out.delete();
    log_flush.delete();
  endtask

  // FRAME RECORDS
  // Every frame sent is kept as its length and a hash of its bytes until the
  // RTL commits or discards it, and a committed one until it leaves.
  int pending_len  [NPORTS][$];
  int pending_hash [NPORTS][$];
  int ready_len    [NPORTS][$];
  int ready_hash   [NPORTS][$];
  int out_len      [NPORTS];
  int out_hash     [NPORTS];

  function automatic int hash_byte(int hash, logic [7:0] value);
    return (hash ^ int'(value)) * 16777619;
  endfunction

  // Free pushes are taken at the clock edge. The push mux depends on the
  // reader inputs that the testbench changes at the falling edge and on the
  // stage register, so a sample at the falling edge can miss a staged push.
  page_t pushes [$];
  bit    pushes_reader [$];

  always @(posedge clk)
    if (!rst && free_push_valid && qm_ready) begin
      pushes.push_back(free_push_page);
      pushes_reader.push_back(rd_free_valid);
`ifdef TB_TRACE
      $display("%0t push %0d", $time, free_push_page);
`endif
    end

  // Every event of the last edge, compared with the model in RTL order
  task automatic check_events();
    int addr, page, next, port, cause, length;
    bit [255:0] data;
    bit [31:0]  check;
    bit [35:0]  desc;

    while (pushes.size() != 0) begin
      page_t page_pushed;
      bit    from_reader;
      page_pushed = pushes.pop_front();
      from_reader = pushes_reader.pop_front();
      frees_checked++;
      log_free.push_back('{port: 0, a: int'(page_pushed), b: int'(from_reader), c: 0});
      if (hnic_model_free_push(int'(page_pushed)) != 1)
        fail($sformatf("free push of page %0d not expected", page_pushed));
    end
    if (wr_en) begin
      writes_checked++;
      if (hnic_model_pop_write(addr, data, check) != 1)
        fail($sformatf("buffer write %h not predicted", wr_addr));
      else if (addr != int'(wr_addr) || data != wr_data)
        fail($sformatf("buffer write %h, model %h\n  got %h\n  exp %h", wr_addr, addr, wr_data, data));
    end
    if (link_we) begin
      links_checked++;
      link_shadow[link_page] = link_next;
      log_link.push_back('{port: 0, a: int'(link_page), b: int'(link_next), c: 0});
      if (hnic_model_pop_link(page, next) != 1)
        fail($sformatf("link write %0d not predicted", link_page));
      else if (page != int'(link_page) || next != int'(link_next))
        fail($sformatf("link[%0d] = %0d, model link[%0d] = %0d", link_page, link_next, page, next));
    end
    if (commit_valid) begin
      commits_checked++;
      log_desc.push_back('{port: int'(commit_port), a: int'(commit_desc.start_page),
                           b: int'(commit_desc.start_byte), c: int'(commit_desc.length)});
      if (hnic_model_pop_commit(int'(commit_port), desc) != 1)
        fail($sformatf("commit on port %0d not predicted", commit_port));
      else if (desc_t'(desc) != commit_desc)
        fail($sformatf("descriptor %h, model %h", commit_desc, desc));
      if (pending_len[commit_port].size() == 0) begin
        fail($sformatf("commit on port %0d with no frame sent", commit_port));
      end else begin
        ready_len[commit_port].push_back(pending_len[commit_port].pop_front());
        ready_hash[commit_port].push_back(pending_hash[commit_port].pop_front());
      end
    end
    if (disc_valid) begin
      discards_checked++;
      log_discard.push_back('{port: int'(disc_port), a: int'(disc_cause), b: 0, c: 0});
      if (hnic_model_pop_discard(port, cause, length) != 1)
        fail($sformatf("discard on port %0d cause %0d not predicted", disc_port, disc_cause));
      else if (port != int'(disc_port) || cause != int'(disc_cause))
        fail($sformatf("discard port %0d cause %0d, model port %0d cause %0d",
                       disc_port, disc_cause, port, cause));
      else if (!release_valid || release_port != disc_port || int'(release_len) != length)
        fail($sformatf("release with discard of port %0d wrong", disc_port));
      // a stray segment releases nothing and belongs to no frame sent
      if (release_valid && release_len != 0 && pending_len[disc_port].size() != 0) begin
        void'(pending_len[disc_port].pop_front());
        void'(pending_hash[disc_port].pop_front());
      end
    end
    if (u_packer.phase == u_packer.S_FLUSH) flush_stalls++;
    drain_model_errors();
  endtask

  // TRAFFIC
  seg_entry_t source[$];
  int         sent [NPORTS];
  bit         reading [NPORTS];
  int         reading_len [NPORTS];
  bit         continuous [NPORTS];
  bit         directed;                 // steady offers, grants only where asked
  int         pending_link_page = -1;
  int         link_check_delay = 0;
  int         reader_rate = 50;         // percent of cycles with a grant
  seg_entry_t offered;
  int         error_kinds = 7;          // CRC, long, short
  bit         offer_valid, offer_taken;
  bit         alarm_armed;              // raise link_lost as the next abort is taken
  int         alarm_met;                // cycles with the alarm edge and an abort in hand

  // Payload bytes are cut from 32-bit draws. Verilator can merge the draws
  // of an unrolled loop into one wide draw, which steps the generator once
  // per 32 bits, so byte draws changed with --unroll-count.
  function automatic seg_entry_t data_entry(int port, bit sos, bit eos, bit first, bit last,
                                            int frame_len, int count, int status);
    seg_entry_t e;
    logic [31:0] word;
    e = '0;
    word = '0;
    e.kind      = ENTRY_DATA;
    e.port      = 3'(port);
    e.sos       = sos;
    e.eos       = eos;
    e.first     = first;
    e.last      = last;
    e.frame_len = sos && first ? flen_t'(frame_len) : '0;
    e.count     = 5'(count);
    e.status    = eos ? 2'(status) : SEG_OK;
    for (int i = 0; i < count; i++) begin
      if (i % 4 == 0) word = $urandom;
      e.data[8*i +: 8] = word[8*(i%4) +: 8];
    end
    return e;
  endfunction

  function automatic seg_entry_t abort_entry(logic [7:0] mask, logic [1:0] cause);
    seg_entry_t e;
    e = '0;
    e.kind        = ENTRY_ABORT;
    e.abort_mask  = mask;
    e.abort_cause = cause;
    return e;
  endfunction

  // One segment as entries of 18 bytes and a shorter last one
  task automatic make_segment(int port, bit first, bit last, int length, int declared,
                              int status, ref seg_entry_t entries[$], inout int hash);
    int piece;
    piece = 0;
    while (piece < length) begin
      int n;
      seg_entry_t e;
      n = length - piece > 18 ? 18 : length - piece;
      e = data_entry(port, piece == 0, piece + n == length, first, last, declared, n,
                     piece + n == length ? status : SEG_OK);
      for (int i = 0; i < n; i++) hash = hash_byte(hash, e.data[8*i +: 8]);
      entries.push_back(e);
      piece += n;
    end
  endtask

  task automatic record_frame(int port, int length, int hash);
    pending_len[port].push_back(length);
    pending_hash[port].push_back(hash);
  endtask

  // A frame as a list of segments, each as entries. The last segment may
  // carry a bad status and the byte total may differ from the declared length.
  task automatic make_frame(int port, int length, int declared, int status,
                            ref seg_entry_t entries[$], output int hash);
    int done, segment, piece;
    bit first;
    first = 1'b1;
    done  = 0;
    hash  = 0;
    while (done < length) begin
      segment = $urandom_range(1, 256);
      if (segment > length - done) segment = length - done;
      piece = 0;
      while (piece < segment) begin
        int n;
        seg_entry_t e;
        n = $urandom_range(1, 18);
        if (n > segment - piece) n = segment - piece;
        e = data_entry(port, piece == 0, piece + n == segment, first,
                       done + segment == length, declared, n,
                       done + segment == length ? status : SEG_OK);
        for (int i = 0; i < n; i++) hash = hash_byte(hash, e.data[8*i +: 8]);
        entries.push_back(e);
        piece += n;
      end
      done += segment;
      first = 1'b0;
    end
  endtask

  // Interleave whole segments of several frames, one frame per port at a time
  task automatic queue_traffic(int frames, int error_percent, int max_length);
    seg_entry_t per_port [NPORTS][$];
    int started;
    int acc, rel, climit, lim, wlim, eff, held;
    started = 0;
    while (started < frames || per_port[0].size() + per_port[1].size() + per_port[2].size() +
           per_port[3].size() + per_port[4].size() + per_port[5].size() + per_port[6].size() +
           per_port[7].size() != 0) begin
      int port;
      port = $urandom_range(NPORTS - 1);
      if (per_port[port].size() == 0 && started < frames) begin
        int length, declared, status, roll;
        length = $urandom_range(60, max_length);
        if ($urandom_range(9) == 0) length = $urandom_range(60, 300);
        declared = length;
        status = SEG_OK;
        roll = $urandom_range(99);
        if (roll < error_percent) begin
          int kind;
          do kind = $urandom_range(2); while (((error_kinds >> kind) & 1) == 0);
          case (kind)
            0: status = SEG_CRC_ERR;
            1: declared = length + $urandom_range(1, 40);
            default: declared = length - $urandom_range(1, 40);
          endcase
        end
        // the host keeps within the credit of the STATUS fields
        climit = int'(credit_limit[port]);
        if (sent[port] + declared - climit <= 0 && source.size() < 4000) begin
          int hash;
          sent[port] += declared;
          make_frame(port, length, declared, status, per_port[port], hash);
          record_frame(port, length, hash);
          started++;
        end else begin
          run_cycles(20);
          continue;
        end
      end
      // one segment of this port goes out
      while (per_port[port].size() != 0) begin
        seg_entry_t e;
        e = per_port[port].pop_front();
        source.push_back(e);
        if (e.eos) break;
      end
      if (source.size() > 64) run_cycles(16);
    end
  endtask

  // CYCLE
  task automatic reader_step();
    bit [35:0] desc;
    bit [255:0] data;
    int flags, addr, link_page_read, freed, count, len, port;
    rd_free_valid    <= 1'b0;
    rd_release_valid <= 1'b0;
    desc_pop         <= 1'b0;
    rd_link_en       <= 1'b0;
    if ($urandom_range(99) >= reader_rate) return;
    port = $urandom_range(NPORTS - 1);
    if (directed && reader_rate < 100) begin
      // continuous ports only, in turn
      port = -1;
      for (int k = 0; k < NPORTS; k++)
        if (port < 0 && continuous[(grants + k) % NPORTS] &&
            hnic_model_has_work((grants + k) % NPORTS) != 0)
          port = (grants + k) % NPORTS;
      if (port < 0) return;
    end
    if (hnic_model_has_work(port) == 0) return;
    if (!reading[port] && !desc_valid[port]) return;
    if (hnic_model_grant(port, desc, flags, addr, link_page_read, freed, data, count, len) != 1) begin
      fail($sformatf("model refused a grant of port %0d", port));
      return;
    end
    grants++;
    if ((flags & HNIC_GRANT_READ) == 0)
      log_flush.push_back('{port: port, a: 0, b: 0, c: 0});
    if ((flags & HNIC_GRANT_STARTED) != 0) begin
      if (reading[port]) fail($sformatf("model started a frame on busy port %0d", port));
      if (desc_head[port] != desc_t'(desc))
        fail($sformatf("descriptor head of port %0d is %h, model %h", port, desc_head[port], desc));
      desc_pop      <= 1'b1;
      desc_pop_port <= 3'(port);
      reading[port]     = 1'b1;
      reading_len[port] = int'(desc[13:0]);
      out_len[port]     = 0;
      out_hash[port]    = 0;
    end
    if (freed >= 0) begin
      rd_free_valid <= 1'b1;
      rd_free_page  <= page_t'(freed);
      rd_free_port  <= 3'(port);
    end
    if (link_page_read >= 0) begin
      rd_link_en        <= 1'b1;
      rd_link_page      <= page_t'(link_page_read);
      pending_link_page = link_page_read;
      link_check_delay  = 2;
    end
    if ((flags & HNIC_GRANT_OUT) != 0) begin
      for (int i = 0; i < count; i++) out_hash[port] = hash_byte(out_hash[port], data[8*i +: 8]);
      out_len[port] += count;
    end
    if ((flags & HNIC_GRANT_EOF) != 0) begin
      rd_release_valid <= 1'b1;
      rd_release_port  <= 3'(port);
      rd_release_len   <= flen_t'(reading_len[port]);
      reading[port] = 1'b0;
      frames_out++;
      log_out.push_back('{port: port, a: out_len[port], b: 0, c: 0});
      // the frame leaves intact and in order
      if (ready_len[port].size() == 0)
        fail($sformatf("frame of %0d bytes left port %0d, none committed", out_len[port], port));
      else if (ready_len[port][0] != out_len[port] || ready_hash[port][0] != out_hash[port])
        fail($sformatf("frame of %0d bytes left port %0d, expected %0d bytes%s", out_len[port],
                       port, ready_len[port][0],
                       ready_hash[port][0] != out_hash[port] ? " and other data" : ""));
      if (ready_len[port].size() != 0) begin
        void'(ready_len[port].pop_front());
        void'(ready_hash[port].pop_front());
      end
    end
  endtask

  task automatic run_cycles(int n);
    repeat (n) begin
      @(negedge clk);
      if (!rst) begin
        check_events();
        if (link_check_delay > 0) begin
          link_check_delay--;
          if (link_check_delay == 0) begin
            link_reads_checked++;
            if (rd_link_next != link_shadow[pending_link_page])
              fail($sformatf("reader link read of %0d gave %0d, last written %0d",
                             pending_link_page, rd_link_next, link_shadow[pending_link_page]));
          end
        end
        // the entry offered in the last cycle was taken at the edge
        if (offer_taken && alarm_armed && offered.kind == ENTRY_ABORT) begin
          alarm_armed = 1'b0;
          link_lost = 1'b1;
          hnic_model_link_lost();
        end
        if (offer_taken) begin
          hnic_model_entry(offered);
          void'(source.pop_front());
`ifdef TB_TRACE
          begin
            int page, offset, prefetched, open;
            open = hnic_model_write_pointer(int'(offered.port), page, offset, prefetched);
            $display("%0t model port %0d sos %b eos %b first %b last %b n %0d st %0d -> %0d/%0d pf %0d open %0d",
                     $time, offered.port, offered.sos, offered.eos, offered.first, offered.last,
                     offered.count, offered.status, page, offset, prefetched, open);
          end
`endif
        end
        offered     = source.size() != 0 ? source[0] : '0;
        offer_valid = source.size() != 0 && (directed || $urandom_range(7) != 0);
        offer_taken = offer_valid && in_ready;
        in_valid <= offer_valid;
        in_entry <= offered;
        if (packer_ready) reader_step();
      end
    end
  endtask

  task automatic settle();
    int guard;
    guard = 0;
    while ((source.size() != 0 || u_packer.phase != u_packer.S_RUN || u_packer.entry_valid) &&
           guard < 100000) begin
      run_cycles(1);
      guard++;
    end
    run_cycles(8);
    if (guard >= 100000) fail("packer did not go idle");
  endtask

  task automatic drain_reader();
    int guard, rate;
    bit work;
    rate = reader_rate;
    reader_rate = 100;
    guard = 0;
    do begin
      run_cycles(1);
      work = 1'b0;
      for (int p = 0; p < NPORTS; p++) if (hnic_model_has_work(p) != 0) work = 1'b1;
      guard++;
    end while (work && guard < 200000);
    run_cycles(8);
    reader_rate = rate;
    if (guard >= 200000) fail("reader drain did not finish");
  endtask

  task automatic compare_counters();
    int acc, rel, climit, lim, wlim, eff, held;
    for (int p = 0; p < NPORTS; p++) begin
      void'(hnic_model_credit(p, acc, rel, climit, lim, wlim, eff, held));
      if (int'(accepted[p]) != acc || int'(credit_limit[p]) != climit ||
          int'(u_qm.held[p]) != held || int'(limit[p]) != lim)
        fail($sformatf("port %0d accepted %0d/%0d credit %0d/%0d held %0d/%0d limit %0d/%0d",
                       p, accepted[p], acc, credit_limit[p], climit, u_qm.held[p], held,
                       limit[p], lim));
    end
    if (int'(generation) != (hnic_model_generation() & 15))
      fail($sformatf("generation %0d, model %0d", generation, hnic_model_generation()));
  endtask

  task automatic finish_case(string name, int start_errors);
    settle();
    compare_counters();
    if (hnic_model_pending_frees() != 0)
      fail($sformatf("%0d returned pages expected by the model were never pushed",
                     hnic_model_pending_frees()));
    if (errors == start_errors) begin
      cases_passed++;
      $display("PASS %s", name);
    end else begin
      cases_failed++;
      $display("FAIL %s (%0d errors)", name, errors - start_errors);
    end
  endtask

  // STALE READER
  // Frees and releases of random pages, ports and lengths, strobed in the
  // cycles of the free page fill. The queue manager must drop every one.
  int stale_frees, stale_releases;

  task automatic strobe_stale_reader();
    bit free_now, release_now;
    free_now    = $urandom_range(1);
    release_now = $urandom_range(1);
    rd_free_valid    <= free_now;
    rd_free_page     <= page_t'($urandom_range(NPAGES - 1));
    rd_free_port     <= 3'($urandom_range(NPORTS - 1));
    rd_release_valid <= release_now;
    rd_release_port  <= 3'($urandom_range(NPORTS - 1));
    rd_release_len   <= flen_t'($urandom_range(60, 9216));
    stale_frees    += int'(free_now);
    stale_releases += int'(release_now);
  endtask

  // The reader strobes are dropped as the reset asserts, as those of the
  // reader RTL are. A release left on the wires through the reset would be
  // taken in every cycle from the end of the fill until the packer is ready.
  // A board reset also restarts the model, and por is released two cycles
  // ahead of the core reset, as the reset synchronizers release them.
  task automatic start_up(input bit board_reset = 1'b0, input bit stale_reader = 1'b0);
    int guard;
    rst = 1'b1;
    if (board_reset) por = 1'b1;
    in_valid <= 1'b0;
    rd_free_valid    <= 1'b0;
    rd_release_valid <= 1'b0;
    desc_pop         <= 1'b0;
    rd_link_en       <= 1'b0;
    offer_valid = 1'b0;
    offer_taken = 1'b0;
    source.delete();
    pushes.delete();
    pushes_reader.delete();
    for (int p = 0; p < NPORTS; p++) begin
      sent[p] = 0;
      reading[p] = 1'b0;
      continuous[p] = 1'b0;
      pending_len[p].delete();
      pending_hash[p].delete();
      ready_len[p].delete();
      ready_hash[p].delete();
    end
    link_check_delay = 0;
    repeat (3) @(negedge clk);
    if (por) begin
      por = 1'b0;
      repeat (2) @(negedge clk);
    end
    rst = 1'b0;
    if (board_reset) hnic_model_power_on();
    hnic_model_reset();

    guard = 0;
    while (!packer_ready && guard < 4 * NPAGES) begin
      if (stale_reader && !qm_ready) begin
        strobe_stale_reader();
      end else begin
        rd_free_valid    <= 1'b0;
        rd_release_valid <= 1'b0;
      end
      run_cycles(1);
      guard++;
    end
    if (!packer_ready) fail($sformatf("packer not ready %0d cycles after the reset", guard));
    run_cycles(4);
    clear_log();
  endtask

  // A page limit write on the DUT and the model, which must agree
  task automatic write_limit(int port, int pages);
    int model_ok;
    model_ok = hnic_model_write_limit(port, pages);
    run_cycles(1);
    limit_wr       <= 1'b1;
    limit_wr_port  <= 3'(port);
    limit_wr_value <= 16'(pages);
    run_cycles(1);
    limit_wr <= 1'b0;
    run_cycles(1);
    if (!limit_wr_done || int'(limit_wr_ok) != model_ok)
      fail($sformatf("limit write %0d on port %0d: ok %b, model %0d",
                     pages, port, limit_wr_ok, model_ok));
    else if (int'(limit[port]) != (model_ok ? pages : int'(limit[port])))
      fail($sformatf("limit of port %0d is %0d after a write of %0d", port, limit[port], pages));
  endtask

  task automatic default_limits();
    for (int p = 0; p < NPORTS; p++) if (limit[p] > 8'(LIMIT_DEFAULT)) write_limit(p, LIMIT_DEFAULT);
    for (int p = 0; p < NPORTS; p++) if (limit[p] < 8'(LIMIT_DEFAULT)) write_limit(p, LIMIT_DEFAULT);
  endtask

  // DIRECTED CASES
  // The case file format is given with the buffer pipeline model.
  typedef string words_t[$];

  function automatic words_t split(string line);
    words_t words;
    string word;
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte c;
      c = line[i];
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (word != "") words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(c)};
      end
    end
    if (word != "") words.push_back(word);
    return words;
  endfunction

  function automatic int number(string word, string variable, int value);
    if (word == variable) return value;
    return word.atoi();
  endfunction

  // Expect lines of one kind match logged events of that kind in order,
  // with other events allowed in between. The order between ports is free
  // for the reader's events, so those are matched per port.
  function automatic bit match_in_order(ref event_t log[$], ref event_t wanted[$], input bit use_port,
                                        input int fields, input bit per_port = 1'b0);
    int at [NPORTS+1];
    foreach (at[k]) at[k] = 0;
    foreach (wanted[i]) begin
      bit found;
      int lane;
      found = 1'b0;
      lane  = per_port ? wanted[i].port : NPORTS;
      while (!found && at[lane] < log.size()) begin
        found = (!use_port || log[at[lane]].port == wanted[i].port) && log[at[lane]].a == wanted[i].a &&
                (fields < 2 || log[at[lane]].b == wanted[i].b) &&
                (fields < 3 || log[at[lane]].c == wanted[i].c);
        at[lane]++;
      end
      if (!found) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic run_directed_case(string name, ref string lines[$], input string variable,
                                   input int value);
    int start_errors;
    event_t want_desc[$], want_link[$], want_free[$], want_discard[$], want_out[$], want_flush[$];
    bit no_discard_free, no_discard;
    int frame_hash [NPORTS];
    int frame_bytes [NPORTS];

    start_errors = errors;
    default_limits();
    start_up();
    directed = 1'b1;
    reader_rate = 0;
    no_discard_free = 1'b0;
    no_discard = 1'b0;

    foreach (lines[i]) begin
      words_t w;
      w = split(lines[i]);
      if (w.size() == 0 || w[0][0] == "#" || w[0] == "sweep") continue;
      case (w[0])
        "seg": begin
          int port, length, declared, status;
          bit first, last;
          port     = w[1].atoi();
          first    = w[2] == "first";
          length   = number(w[3], variable, value);
          last     = w[4] == "last";
          status   = SEG_OK;
          declared = 0;
          // a segment that is not the last may leave out its status
          for (int k = 5; k < w.size(); k++)
            if (w[k] == "crc")
              status = SEG_CRC_ERR;
            else if (w[k].len() > 6 && w[k].substr(0, 5) == "frame=")
              declared = w[k].substr(6, w[k].len() - 1).atoi();
          if (first) begin
            frame_hash[port]  = 0;
            frame_bytes[port] = 0;
          end
          make_segment(port, first, last, length, declared, status, source, frame_hash[port]);
          frame_bytes[port] += length;
          if (last) record_frame(port, frame_bytes[port], frame_hash[port]);
        end
        "frame": begin
          int port, length, done, hash;
          port   = w[1].atoi();
          length = number(w[2], variable, value);
          done   = 0;
          hash   = 0;
          while (done < length) begin
            int segment;
            segment = length - done > SEG_MAX ? SEG_MAX : length - done;
            make_segment(port, done == 0, done + segment == length, segment, length, SEG_OK,
                         source, hash);
            done += segment;
          end
          record_frame(port, length, hash);
        end
        "idle": begin
          while (source.size() != 0) run_cycles(1);
          run_cycles(number(w[1], variable, value));
        end
        "grant":
          continuous[w[1].atoi()] = 1'b1;
        "drain": begin
          settle();
          drain_reader();
        end
        // The limit holds from a core reset, because a write after the
        // reset keeps the credit already given.
        "limit": begin
          write_limit(w[1].atoi(), w[2].atoi());
          start_up();
        end
        "expect": begin
          case (w[1])
            "desc":
              want_desc.push_back('{port: w[2].atoi(), a: w[3].atoi(), b: w[4].atoi(),
                                    c: number(w[5], variable, value)});
            "link":
              want_link.push_back('{port: 0, a: w[2].atoi(), b: w[3].atoi(), c: 0});
            "free":
              want_free.push_back('{port: 0, a: w[2].atoi(), b: int'(w[3] == "reader"), c: 0});
            "nofree":
              no_discard_free = 1'b1;
            "nodiscard":
              no_discard = 1'b1;
            "discard":
              want_discard.push_back('{port: w[2].atoi(),
                                       a: w[3] == "crc" ? int'(DISC_CRC) :
                                          w[3] == "len" ? int'(DISC_LEN) :
                                          w[3] == "link" ? int'(DISC_LINK) :
                                          w[3] == "overflow" ? int'(DISC_OVERFLOW) : int'(DISC_QUOTA),
                                       b: 0, c: 0});
            "out":
              want_out.push_back('{port: w[2].atoi(), a: number(w[3], variable, value), b: 0, c: 0});
            "flush":
              want_flush.push_back('{port: w[2].atoi(), a: 0, b: 0, c: 0});
            "held": begin
              settle();
              if (int'(u_qm.held[w[2].atoi()]) != w[3].atoi())
                fail($sformatf("%s: held of port %s is %0d, expected %s", name, w[2],
                               u_qm.held[w[2].atoi()], w[3]));
            end
            default:
              fail($sformatf("%s: unknown line '%s'", name, lines[i]));
          endcase
        end
        default:
          fail($sformatf("%s: unknown line '%s'", name, lines[i]));
      endcase
    end

    settle();
    if (!match_in_order(log_desc, want_desc, 1'b1, 3)) fail({name, ": expected descriptors not seen"});
    if (!match_in_order(log_link, want_link, 1'b0, 2)) fail({name, ": expected link writes not seen"});
    if (!match_in_order(log_free, want_free, 1'b0, 2)) fail({name, ": expected frees not seen"});
    if (!match_in_order(log_discard, want_discard, 1'b1, 1)) fail({name, ": expected discards not seen"});
    if (!match_in_order(log_out, want_out, 1'b1, 1, 1'b1)) fail({name, ": expected frames out not seen"});
    if (!match_in_order(log_flush, want_flush, 1'b1, 0, 1'b1)) fail({name, ": expected flush grant not seen"});
    if (no_discard && log_discard.size() != 0) fail({name, ": unexpected discard"});
    if (no_discard_free)
      foreach (log_free[i])
        if (log_free[i].b == 0) fail($sformatf("%s: unexpected discard free of page %0d", name, log_free[i].a));

    directed = 1'b0;
    reader_rate = 50;
    for (int p = 0; p < NPORTS; p++) continuous[p] = 1'b0;
    finish_case(variable == "" ? name : $sformatf("%s %s=%0d", name, variable, value), start_errors);
  endtask

  task automatic run_directed(string path);
    int fd;
    string line, name, variable;
    string lines[$];
    bit in_case;
    int low, high, found;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open the case file '%s'", path));
      cases_failed++;
      return;
    end
    in_case = 1'b0;
    found = 0;
    while ($fgets(line, fd) != 0) begin
      words_t w;
      w = split(line);
      if (w.size() == 0 || w[0][0] == "#") continue;
      if (w[0] == "case") begin
        name = w[1];
        lines.delete();
        variable = "";
        in_case = 1'b1;
      end else if (w[0] == "end" && in_case) begin
        found++;
        if (variable == "")
          run_directed_case(name, lines, "", 0);
        else
          for (int v = low; v <= high; v++) run_directed_case(name, lines, variable, v);
        in_case = 1'b0;
      end else if (in_case) begin
        if (w[0] == "sweep") begin
          variable = w[1];
          low      = w[2].atoi();
          high     = w[3].atoi();
        end
        lines.push_back(line);
      end
    end
    $fclose(fd);
    if (found == 0) begin
      fail($sformatf("no case in '%s'", path));
      cases_failed++;
    end
  endtask

  // ALARM AND ABORT IN ONE CYCLE
  // The alarm edge arrives in the cycle in which the abort entry taken at
  // the last edge is in hand. Ports 1, 4 and 6 have frames open and the
  // abort names port 6. The model takes the alarm first.
  always @(posedge clk)
    if (!rst && u_packer.lost_edge && u_packer.entry_valid && u_packer.entry.kind == ENTRY_ABORT &&
        u_packer.phase == u_packer.S_RUN)
      alarm_met++;

  task automatic alarm_with_abort(string name, logic [1:0] cause, int steps);
    int start_errors, met_before, generation_before, discards_before;
    int ports[3];
    ports = '{1, 4, 6};
    start_errors = errors;
    met_before = alarm_met;
    if (u_packer.frame_open != '0) fail($sformatf("%s: frames open at the start", name));
    foreach (ports[i]) begin
      seg_entry_t entries[$];
      int hash;
      hash = 0;
      make_segment(ports[i], 1'b1, 1'b0, 250, 500, SEG_OK, entries, hash);
      foreach (entries[k]) source.push_back(entries[k]);
      record_frame(ports[i], 500, hash);
      sent[ports[i]] += 500;
    end
    settle();
    generation_before = int'(generation);
    discards_before = log_discard.size();
    alarm_armed = 1'b1;
    source.push_back(abort_entry(8'h40, cause));
    settle();
    link_lost = 1'b0;
    run_cycles(4);
    if (alarm_met != met_before + 1)
      fail($sformatf("%s: alarm edge met an abort in hand %0d times", name, alarm_met - met_before));
    if (((int'(generation) - generation_before) & 15) != steps)
      fail($sformatf("%s: generation stepped by %0d, expected %0d", name,
                     (int'(generation) - generation_before) & 15, steps));
    if (log_discard.size() - discards_before != 3)
      fail($sformatf("%s: %0d discards", name, log_discard.size() - discards_before));
    else
      foreach (ports[k])
        if (log_discard[discards_before + k].port != ports[k] ||
            log_discard[discards_before + k].a != int'(DISC_LINK))
          fail($sformatf("%s: discard %0d on port %0d cause %0d", name, k,
                         log_discard[discards_before + k].port, log_discard[discards_before + k].a));
    for (int p = 0; p < NPORTS; p++) begin
      int acc, rel, climit, lim, wlim, eff, held;
      void'(hnic_model_credit(p, acc, rel, climit, lim, wlim, eff, held));
      sent[p] = acc;
    end
    queue_traffic(20, 0, 1000);
    drain_reader();
    finish_case(name, start_errors);
  endtask

  // A segment lost to a full segment FIFO, reported by its status or by an
  // owed abort, is its own discard cause and leaves the generation alone.
  task automatic overflow_causes();
    int start_errors, generation_before, discards_before;
    seg_entry_t entries[$];
    int hash;
    start_errors = errors;
    generation_before = int'(generation);
    discards_before = log_discard.size();
    make_frame(2, 700, 700, SEG_OVERFLOW, entries, hash);
    record_frame(2, 700, hash);
    sent[2] += 700;
    foreach (entries[k]) source.push_back(entries[k]);
    entries.delete();
    hash = 0;
    make_segment(5, 1'b1, 1'b0, 200, 900, SEG_OK, entries, hash);
    record_frame(5, 900, hash);
    sent[5] += 900;
    foreach (entries[k]) source.push_back(entries[k]);
    source.push_back(abort_entry(8'h24, ABORT_OVERFLOW));
    settle();
    if (int'(generation) != generation_before)
      fail($sformatf("overflow_causes: generation stepped from %0d to %0d", generation_before, generation));
    if (log_discard.size() - discards_before != 2)
      fail($sformatf("overflow_causes: %0d discards", log_discard.size() - discards_before));
    else
      for (int k = 0; k < 2; k++)
        if (log_discard[discards_before + k].port != (k == 0 ? 2 : 5) ||
            log_discard[discards_before + k].a != int'(DISC_OVERFLOW))
          fail($sformatf("overflow_causes: discard %0d on port %0d cause %0d", k,
                         log_discard[discards_before + k].port, log_discard[discards_before + k].a));
    queue_traffic(20, 0, 1000);
    drain_reader();
    finish_case("overflow_causes", start_errors);
  endtask

  // CASES
  task automatic run_cases();
    int start_errors;
    string case_file;

    void'($value$plusargs("error_kinds=%d", error_kinds));
    if (!$value$plusargs("cases=%s", case_file)) case_file = "tests/cases/pipeline_cases.txt";
    hnic_model_power_on();
    start_up();

    start_errors = errors;
    queue_traffic(400, 0, 1600);
    drain_reader();
    finish_case("clean_frames", start_errors);

    start_errors = errors;
    queue_traffic(400, 20, 1600);
    drain_reader();
    finish_case("crc_and_length_errors", start_errors);

    start_errors = errors;
    queue_traffic(60, 10, 9212);
    drain_reader();
    finish_case("jumbo_frames", start_errors);

    // Frames cut by a lost link clock or by ABORT_LINK entries, then traffic
    // again. Only the last port sent can be cut inside a segment, because
    // aborts and port switches fall between segments.
    start_errors = errors;
    for (int trial = 0; trial < 12; trial++) begin
      int acc, rel, climit, lim, wlim, eff, held, cut_port, variant;
      logic [7:0] mask;
      variant  = trial % 3;
      cut_port = -1;
      for (int p = 0; p < NPORTS; p++) begin
        seg_entry_t partial[$];
        int hash;
        if ($urandom_range(3) == 0) continue;
        make_frame(p, $urandom_range(300, 2000), 1000, SEG_OK, partial, hash);
        record_frame(p, 1000, hash);
        sent[p] += 1000;
        while (!partial[0].eos) source.push_back(partial.pop_front());
        cut_port = p;
        if (variant != 0 || p != NPORTS - 1 || $urandom_range(1) == 0)
          source.push_back(partial[0]);
      end
      settle();
      mask = 8'($urandom);
      case (variant)
        0: begin
          hnic_model_link_lost();
          link_lost = 1'b1;
          run_cycles(2);
          link_lost = 1'b0;
        end
        1: source.push_back(abort_entry(8'hFF, ABORT_LINK));
        default: begin
          source.push_back(abort_entry(mask, ABORT_LINK));
          source.push_back(abort_entry(~mask, ABORT_LEN));
        end
      endcase
      settle();
      run_cycles(100);
      for (int p = 0; p < NPORTS; p++) begin
        void'(hnic_model_credit(p, acc, rel, climit, lim, wlim, eff, held));
        sent[p] = acc;
      end
      queue_traffic(40, 0, 1000);
    end
    drain_reader();
    finish_case("link_loss", start_errors);

    alarm_with_abort("alarm_with_link_abort", ABORT_LINK, 2);
    alarm_with_abort("alarm_with_len_abort", ABORT_LEN, 1);
    alarm_with_abort("alarm_with_overflow_abort", ABORT_OVERFLOW, 1);
    overflow_causes();

    // Stray segments are counted once, and the rest of a frame discarded in
    // a middle segment is dropped without a count.
    start_errors = errors;
    for (int trial = 0; trial < 40; trial++) begin
      int port, hash;
      seg_entry_t entries[$];
      port = $urandom_range(NPORTS - 1);
      hash = 0;
      case ($urandom_range(2))
        0: make_segment(port, 1'b0, 1'b1, $urandom_range(1, 256), 0, SEG_OK, entries, hash);
        1: begin
          make_segment(port, 1'b0, 1'b0, $urandom_range(1, 256), 0, SEG_OK, entries, hash);
          make_segment(port, 1'b0, 1'b0, $urandom_range(1, 256), 0, SEG_OK, entries, hash);
          make_segment(port, 1'b0, 1'b1, $urandom_range(1, 256), 0, SEG_OK, entries, hash);
        end
        default: begin
          make_segment(port, 1'b1, 1'b0, 100, 300, SEG_CRC_ERR, entries, hash);
          make_segment(port, 1'b0, 1'b0, 100, 0, SEG_OK, entries, hash);
          make_segment(port, 1'b0, 1'b1, 100, 0, SEG_OK, entries, hash);
          record_frame(port, 300, hash);
          sent[port] += 300;
        end
      endcase
      foreach (entries[i]) source.push_back(entries[i]);
      queue_traffic(2, 0, 600);
    end
    drain_reader();
    finish_case("stray_segments", start_errors);

    // Page limit writes, refused and accepted, with traffic after them. The
    // value is 16 bits wide, so 368 is refused although its low byte is 112.
    start_errors = errors;
    begin
      int ports[$]  = '{3, 5, 1, 2, 4, 6, 7, 0, 0, 1, 2, 2, 3, 3, 4, 0, 0};
      int values[$] = '{37, 241, 38, 38, 38, 38, 38, 38, 240, 240, 240, 150, 39, 368, 0, 65535, 112};
      foreach (values[i]) begin
        write_limit(ports[i], values[i]);
        queue_traffic(10, 0, 1600);
      end
      drain_reader();
      default_limits();
      queue_traffic(30, 0, 1600);
      drain_reader();
    end
    finish_case("limit_writes", start_errors);

    // Reset in mid-traffic, then traffic from the first cycle after it. The
    // reset asserts in the cycle in which the reader releases a frame.
    start_errors = errors;
    queue_traffic(50, 0, 1600);
    run_cycles(30);
    begin
      int frames_before, guard;
      frames_before = frames_out;
      guard = 0;
      while (frames_out == frames_before && guard < 10000) begin
        run_cycles(1);
        guard++;
      end
      if (frames_out == frames_before) fail("reset_mid_traffic: no frame left before the reset");
    end
    rst = 1'b1;
    source.delete();
    start_up();
    queue_traffic(100, 5, 1600);
    drain_reader();
    finish_case("reset_mid_traffic", start_errors);

    // Core reset in mid-traffic with a reader that strobes frees and
    // releases through the free page fill. The counters must come out of
    // the fill as the model has them.
    start_errors = errors;
    queue_traffic(50, 0, 1600);
    run_cycles(30);
    rst = 1'b1;
    source.delete();
    stale_frees    = 0;
    stale_releases = 0;
    start_up(.stale_reader(1'b1));
    $display("%0d frees and %0d releases strobed in the fill", stale_frees, stale_releases);
    if (stale_frees == 0 || stale_releases == 0) fail("reader_strobes_in_fill: no strobe in the fill");
    compare_counters();
    if (errors == start_errors) begin
      queue_traffic(100, 5, 1600);
      drain_reader();
    end
    finish_case("reader_strobes_in_fill", start_errors);

    // Page limits across a core reset, which keeps them, and a board reset
    // in mid-traffic, which sets every limit and the room between them back
    // to the power-on values. 113 on port 0 fits only in a stale room.
    start_errors = errors;
    for (int p = 1; p < NPORTS; p++) write_limit(p, LIMIT_MIN);
    write_limit(0, LIMIT_MAX);
    queue_traffic(40, 0, 1600);
    run_cycles(30);
    rst = 1'b1;
    source.delete();
    start_up();
    compare_counters();
    if (limit[0] != 8'(LIMIT_MAX) || limit[1] != 8'(LIMIT_MIN))
      fail($sformatf("board_reset_limits: limits %0d and %0d after a core reset", limit[0], limit[1]));
    queue_traffic(40, 0, 1600);
    run_cycles(30);
    rst = 1'b1;
    source.delete();
    start_up(.board_reset(1'b1));
    compare_counters();
    for (int p = 0; p < NPORTS; p++)
      if (limit[p] != 8'(LIMIT_DEFAULT))
        fail($sformatf("board_reset_limits: limit of port %0d is %0d after a board reset", p, limit[p]));
    write_limit(0, LIMIT_DEFAULT + 1);
    write_limit(1, LIMIT_MIN);
    write_limit(0, 2 * LIMIT_DEFAULT - LIMIT_MIN);
    queue_traffic(40, 0, 1600);
    drain_reader();
    default_limits();
    finish_case("board_reset_limits", start_errors);

    run_directed(case_file);

    $display("%0d writes, %0d links, %0d commits, %0d discards, %0d frees, %0d grants, %0d frames out, %0d link reads checked",
             writes_checked, links_checked, commits_checked, discards_checked, frees_checked,
             grants, frames_out, link_reads_checked);
    $display("%0d flush stall cycles", flush_stalls);
    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    $finish;
  endtask

  initial run_cases();

`ifdef TB_TRACE
  always @(negedge clk) begin
    if (u_packer.phase == u_packer.S_AFTER)
      $display("%0t walk done, %0d frees pending in the model", $time, hnic_model_pending_frees());
    if (u_packer.phase == u_packer.S_REWIND)
      $display("%0t rewind port %0d cause %0d page %0d start %0d/%0d saved %0d prefetched %0d",
               $time, u_packer.disc_port_q, u_packer.disc_cause_q, u_packer.victim.page,
               u_packer.victim.start_page, u_packer.victim.start_byte,
               u_packer.victim.saved_prefetched, u_packer.victim.prefetched);
    if (alloc_pop && alloc_valid && qm_ready && packer_ready)
      $display("%0t take %0d port %0d", $time, alloc_page, alloc_port);
    if (disc_valid) $display("%0t discard port %0d cause %0d", $time, disc_port, disc_cause);
    if (u_packer.active)
      $display("%0t rtl port %0d sos %b eos %b n %0d cur %0d/%0d pf %0d -> %0d/%0d pf %0d disc %b commit %b stale %b hold %b",
               $time, u_packer.entry.port, u_packer.entry.sos, u_packer.entry.eos, u_packer.entry.count,
               u_packer.current.page, u_packer.current.offset, u_packer.current.prefetched,
               u_packer.next.page, u_packer.next.offset, u_packer.next.prefetched,
               u_packer.discard_now, u_packer.commit_now, u_packer.stale, u_packer.hold);
    if (link_we) $display("%0t link %0d -> %0d", $time, link_page, link_next);
  end
`endif

  initial begin
    #1s;
    $display("ERROR: time-out");
    $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
    $finish;
  end

endmodule
