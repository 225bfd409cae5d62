// Comparison of the packer, queue manager and reader with the C++ model,
// and the buffer error hook.

`include "egress_model_dpi.svh"

import "DPI-C" function void tb_ram_set_error(input int addr, input int first_bit, input int second_bit);
import "DPI-C" function void tb_ram_clear_errors();
import "DPI-C" function longint tb_ram_injected_reads();
import "DPI-C" function longint tb_ram_buffer_reads();

typedef struct {
  int          port;
  logic [255:0] data;
  int          count;
  bit          sof;
  bit          eof;
  bit          bad;
  int          len;
} out_word_t;

out_word_t   predicted_out[$];
int          predicted_read[$];
int          predicted_limit[$];
int          model_mismatches;
int          model_checked_writes;
int          model_checked_outputs;
int          model_checked_grants;
bit          core_in_reset = 1;
bit          link_lost_seen;
int          reset_release_cycle;
int          first_entry_delay = -1;

function automatic void model_error(string what);
  model_mismatches++;
  sb.error({"model: ", what});
endfunction

// Events the RTL has not produced yet are dropped at a core reset.
function automatic void model_flush();
  int          addr;
  int          page;
  int          next;
  int          port;
  int          cause;
  int          length;
  logic [255:0] data;
  logic [31:0] check;
  logic [35:0] desc;
  while (hnic_model_pop_write(addr, data, check)) ;
  while (hnic_model_pop_link(page, next)) ;
  for (int p = 0; p < NPORTS; p++) while (hnic_model_pop_commit(p, desc)) ;
  while (hnic_model_pop_discard(port, cause, length)) ;
  predicted_out.delete();
  predicted_read.delete();
  predicted_limit.delete();
endfunction

initial hnic_model_power_on();

// Signals are sampled at the falling edge, half a cycle after the RTL
// updated them, so every handshake is seen exactly once.
always @(negedge u_dut.core_clk) begin
  string why;
  int    cycle;
  cycle++;

  // CORE RESET
  if (u_dut.core_rst) begin
    core_in_reset = 1;
    if (u_dut.u_core.u_packer.in_valid && u_dut.u_core.u_packer.in_ready)
      sb.error("packer took an entry during the core reset");
  end else if (core_in_reset) begin
    core_in_reset = 0;
    model_flush();
    hnic_model_reset();
    reset_release_cycle = cycle;
    first_entry_delay = -1;
  end

  if (!core_in_reset) begin
    // READER GRANTS
    if (u_dut.u_core.u_reader.grant_valid) begin
      logic [35:0]  desc;
      int           flags;
      int           addr;
      int           link_page;
      int           freed_page;
      logic [255:0] data;
      int           count;
      int           len;
      int           port;
      port = u_dut.u_core.u_reader.grant_port;
      model_checked_grants++;
      if (!hnic_model_grant(port, desc, flags, addr, link_page, freed_page, data, count, len))
        model_error($sformatf("grant to port %0d, which has no work", port));
      if (flags & HNIC_GRANT_READ) predicted_read.push_back(addr);
      else if (case_logging) case_flush.push_back('{port, 0, 0, 0});
      if (flags & HNIC_GRANT_OUT)
        predicted_out.push_back('{port, data, count, (flags & HNIC_GRANT_SOF) != 0,
                                  (flags & HNIC_GRANT_EOF) != 0, (flags & HNIC_GRANT_BAD) != 0, len});
    end

    // FREE PAGES, the fill after reset is implied by the model
    if (u_dut.u_core.u_qm.free_push_valid && u_dut.u_core.u_qm.ready)
      if (!hnic_model_free_push(int'(u_dut.u_core.u_qm.free_push_page)))
        model_error($sformatf("unexpected free of page %0d", u_dut.u_core.u_qm.free_push_page));

    // LIMIT WRITES, one at a time from the register bus
    if (u_dut.u_core.u_qm.limit_wr && predicted_limit.size() == 0)
      predicted_limit.push_back(hnic_model_write_limit(int'(u_dut.u_core.u_qm.limit_wr_port),
                                                       int'(u_dut.u_core.u_qm.limit_wr_value)));
    if (u_dut.u_core.u_qm.limit_wr_done) begin
      if (predicted_limit.size() == 0) model_error("limit write done without a request");
      else if (predicted_limit.pop_front() != int'(u_dut.u_core.u_qm.limit_wr_ok))
        model_error($sformatf("limit write %s by the RTL", u_dut.u_core.u_qm.limit_wr_ok ? "accepted" : "refused"));
    end

    // LINK LOSS AND PACKER ENTRIES
    if (u_dut.u_core.u_packer.link_lost && !link_lost_seen) hnic_model_link_lost();
    link_lost_seen = u_dut.u_core.u_packer.link_lost;
    if (u_dut.u_core.u_packer.in_valid && u_dut.u_core.u_packer.in_ready) begin
      hnic_model_entry(u_dut.u_core.u_packer.in_entry);
      if (first_entry_delay < 0) first_entry_delay = cycle - reset_release_cycle;
    end

    // BUFFER WRITES
    if (u_dut.u_core.u_buf.wr_en) begin
      int           addr;
      logic [255:0] data;
      logic [31:0]  check;
      model_checked_writes++;
      if (!hnic_model_pop_write(addr, data, check))
        model_error($sformatf("buffer write to %0d not predicted", u_dut.u_core.u_buf.wr_addr));
      else if (addr != int'(u_dut.u_core.u_buf.wr_addr) || data != u_dut.u_core.u_buf.wr_data)
        model_error($sformatf("buffer write to %0d, predicted %0d%s", u_dut.u_core.u_buf.wr_addr,
                              addr, data != u_dut.u_core.u_buf.wr_data ? " with other data" : ""));
      ram_error_write(int'(u_dut.u_core.u_buf.wr_addr));
    end

    // LINK TABLE, COMMITS AND DISCARDS
    if (u_dut.u_core.u_packer.link_we) begin
      int page;
      int next;
      if (!hnic_model_pop_link(page, next))
        model_error($sformatf("link write %0d to %0d not predicted", u_dut.u_core.u_packer.link_page,
                              u_dut.u_core.u_packer.link_next));
      else if (page != int'(u_dut.u_core.u_packer.link_page) || next != int'(u_dut.u_core.u_packer.link_next))
        model_error($sformatf("link write %0d to %0d, predicted %0d to %0d", u_dut.u_core.u_packer.link_page,
                              u_dut.u_core.u_packer.link_next, page, next));
    end
    if (u_dut.u_core.u_packer.commit_valid) begin
      logic [35:0] desc;
      int port;
      port = u_dut.u_core.u_packer.commit_port;
      if (!hnic_model_pop_commit(port, desc))
        model_error($sformatf("commit on port %0d not predicted", port));
      else if (desc != 36'(u_dut.u_core.u_packer.commit_desc))
        model_error($sformatf("port %0d commit %h, predicted %h", port, u_dut.u_core.u_packer.commit_desc, desc));
    end
    if (u_dut.u_core.u_packer.disc_valid) begin
      int port;
      int cause;
      int length;
      if (!hnic_model_pop_discard(port, cause, length))
        model_error($sformatf("discard on port %0d not predicted", u_dut.u_core.u_packer.disc_port));
      else if (port != int'(u_dut.u_core.u_packer.disc_port) || cause != int'(u_dut.u_core.u_packer.disc_cause))
        model_error($sformatf("discard port %0d cause %0d, predicted port %0d cause %0d",
                              u_dut.u_core.u_packer.disc_port, u_dut.u_core.u_packer.disc_cause, port, cause));
    end

    // BUFFER READS AND OUTPUT WORDS
    if (u_dut.u_core.u_reader.buf_rd_en) begin
      if (predicted_read.size() == 0)
        model_error($sformatf("buffer read of %0d not predicted", u_dut.u_core.u_reader.buf_rd_addr));
      else if (predicted_read.pop_front() != int'(u_dut.u_core.u_reader.buf_rd_addr))
        model_error($sformatf("buffer read of %0d out of order", u_dut.u_core.u_reader.buf_rd_addr));
    end
    if (u_dut.u_core.u_reader.out_valid) begin
      out_word_t expect_word;
      int        port;
      port = u_dut.u_core.u_reader.out_port;
      model_checked_outputs++;
      if (predicted_out.size() == 0) begin
        model_error($sformatf("output word for port %0d not predicted", port));
      end else begin
        expect_word = predicted_out.pop_front();
        if (expect_word.port != port || expect_word.count != int'(u_dut.u_core.u_reader.out_count) ||
            expect_word.sof != u_dut.u_core.u_reader.out_sof || expect_word.eof != u_dut.u_core.u_reader.out_eof ||
            expect_word.bad != u_dut.u_core.u_reader.out_bad ||
            (expect_word.sof && expect_word.len != int'(u_dut.u_core.u_reader.out_len)))
          model_error($sformatf("output word port %0d count %0d sof %0d eof %0d bad %0d, predicted port %0d count %0d sof %0d eof %0d bad %0d",
                                port, u_dut.u_core.u_reader.out_count, u_dut.u_core.u_reader.out_sof,
                                u_dut.u_core.u_reader.out_eof, u_dut.u_core.u_reader.out_bad, expect_word.port,
                                expect_word.count, expect_word.sof, expect_word.eof, expect_word.bad));
        for (int b = 0; b < expect_word.count && b < WORD_BYTES; b++)
          if (expect_word.data[8 * b +: 8] != u_dut.u_core.u_reader.out_data[8 * b +: 8]) begin
            model_error($sformatf("output word for port %0d differs at byte %0d", port, b));
            break;
          end
      end
    end
  end

  // MODEL VIOLATIONS
  forever begin
    why = hnic_model_error();
    if (why.len() == 0) break;
    model_error(why);
  end
end

// The link receiver side of the segment FIFO closes within three of its
// cycles once the core reset asserts, and stays closed until it ends.
int lrx_cycles_in_core_reset;

always @(negedge u_dut.lrx_sclk) begin
  if (!u_dut.core_rst) lrx_cycles_in_core_reset = 0;
  else lrx_cycles_in_core_reset++;
  if (lrx_cycles_in_core_reset > 3 && u_dut.seg_valid && u_dut.seg_ready)
    sb.error("segment FIFO took an entry during the core reset");
end

// Every predicted event has been matched once traffic has drained.
task automatic model_final_checks();
  int          addr;
  int          page;
  int          next;
  int          port;
  int          cause;
  int          length;
  logic [255:0] data;
  logic [31:0] check;
  logic [35:0] desc;
  if (hnic_model_pop_write(addr, data, check)) model_error($sformatf("predicted write to %0d never made", addr));
  if (hnic_model_pop_link(page, next)) model_error($sformatf("predicted link %0d to %0d never written", page, next));
  for (int p = 0; p < NPORTS; p++)
    if (hnic_model_pop_commit(p, desc)) model_error($sformatf("predicted commit on port %0d never made", p));
  if (hnic_model_pop_discard(port, cause, length)) model_error($sformatf("predicted discard on port %0d never made", port));
  if (predicted_out.size() > 0) model_error($sformatf("%0d predicted output words never emitted", predicted_out.size()));
  for (int p = 0; p < NPORTS; p++) begin
    int accepted;
    int released;
    int credit_limit;
    int limit;
    int window_limit;
    int effective_limit;
    int held;
    void'(hnic_model_credit(p, accepted, released, credit_limit, limit, window_limit, effective_limit, held));
    if (24'(accepted) != u_host.accepted[p] || 24'(credit_limit) != u_host.credit_limit[p])
      model_error($sformatf("port %0d STATUS accepted %0d limit %0d, model %0d and %0d", p,
                            u_host.accepted[p], u_host.credit_limit[p], accepted & 24'hFFFFFF,
                            credit_limit & 24'hFFFFFF));
  end
  if (model_checked_writes == 0 || model_checked_outputs == 0)
    model_error($sformatf("nothing compared (%0d writes, %0d output words)", model_checked_writes,
                          model_checked_outputs));
  $display("model compared %0d buffer writes, %0d grants, %0d output words", model_checked_writes,
           model_checked_grants, model_checked_outputs);
endtask

// ERROR INJECTION
// The n-th buffer write after arming gets the error. Bits are taken in
// lane 1 of the stored word (data bit 5, then data bit 9).
int  ram_arm_count;
int  ram_arm_bits;
int  ram_error_word = -1;

function automatic void ram_error_arm(int nth_write, int bits);
  ram_arm_count = nth_write;
  ram_arm_bits = bits;
endfunction

function automatic void ram_error_write(int addr);
  logic [287:0] mask;
  if (ram_arm_count == 0) return;
  ram_arm_count--;
  if (ram_arm_count != 0) return;
  mask = '0;
  mask[72 + 5] = 1'b1;
  if (ram_arm_bits > 1) mask[72 + 9] = 1'b1;
  tb_ram_set_error(addr, 72 + 5, ram_arm_bits > 1 ? 72 + 9 : -1);
  hnic_model_set_ram_error(addr, mask);
  ram_error_word = addr;
endfunction

function automatic int ram_error_address();
  return ram_error_word;
endfunction

function automatic void ram_error_clear();
  if (ram_error_word >= 0) hnic_model_set_ram_error(ram_error_word, '0);
  tb_ram_clear_errors();
  if (ram_arm_count != 0) sb.error("planted error never reached a buffer write");
  ram_arm_count = 0;
endfunction

// CASE EVENTS
// The replay of a directed case logs the events its expect lines name.
typedef struct {
  int port;
  int a;
  int b;
  int c;
} case_event_t;

bit          case_logging;
case_event_t case_desc[$];                // port, page, byte, length
case_event_t case_link[$];                // page, next
case_event_t case_free[$];                // page, 1 from the reader
case_event_t case_discard[$];             // port, cause
case_event_t case_out[$];                 // port, length, bad
case_event_t case_flush[$];               // port
int          case_next_page[int];         // link table as written
int          case_out_bytes[NPORTS];
int          stream_byte[NPORTS];         // byte in its page where each port's next frame starts

function automatic void case_log_clear();
  case_desc.delete();
  case_link.delete();
  case_free.delete();
  case_discard.delete();
  case_out.delete();
  case_flush.delete();
  foreach (case_out_bytes[p]) case_out_bytes[p] = 0;
endfunction

always @(negedge u_dut.core_clk) begin
  if (u_dut.core_rst) foreach (stream_byte[p]) stream_byte[p] = 0;
  if (u_dut.u_core.u_packer.link_we)
    case_next_page[int'(u_dut.u_core.u_packer.link_page)] = int'(u_dut.u_core.u_packer.link_next);
  if (u_dut.u_core.u_packer.commit_valid && !u_dut.core_rst) begin
    desc_t desc;
    desc = u_dut.u_core.u_packer.commit_desc;
    stream_byte[u_dut.u_core.u_packer.commit_port] = (int'(desc.start_byte) + int'(desc.length)) % PAGE_BYTES;
  end

  if (case_logging && !u_dut.core_rst) begin
    if (u_dut.u_core.u_packer.link_we)
      case_link.push_back('{0, int'(u_dut.u_core.u_packer.link_page), int'(u_dut.u_core.u_packer.link_next), 0});

    // The reader's free is taken before a discard free of the same cycle.
    if (u_dut.u_core.u_qm.rd_free_valid)
      case_free.push_back('{0, int'(u_dut.u_core.u_qm.rd_free_page), 1, 0});
    if (u_dut.u_core.u_qm.free_valid && u_dut.u_core.u_qm.free_ready)
      case_free.push_back('{0, int'(u_dut.u_core.u_qm.free_page), 0, 0});

    if (u_dut.u_core.u_packer.disc_valid)
      case_discard.push_back('{int'(u_dut.u_core.u_packer.disc_port), int'(u_dut.u_core.u_packer.disc_cause), 0, 0});

    if (u_dut.u_core.u_packer.commit_valid) begin
      desc_t desc;
      desc = u_dut.u_core.u_packer.commit_desc;
      case_desc.push_back('{int'(u_dut.u_core.u_packer.commit_port), int'(desc.start_page),
                            int'(desc.start_byte), int'(desc.length)});
      case_commit(int'(u_dut.u_core.u_packer.commit_port), desc);
    end

    if (u_dut.u_core.u_reader.out_valid) begin
      int port;
      port = u_dut.u_core.u_reader.out_port;
      if (u_dut.u_core.u_reader.out_sof) case_out_bytes[port] = 0;
      case_out_bytes[port] += int'(u_dut.u_core.u_reader.out_count);
      if (u_dut.u_core.u_reader.out_eof)
        case_out.push_back('{port, case_out_bytes[port], int'(u_dut.u_core.u_reader.out_bad), 0});
    end
  end
end

// FIRST CYCLE AFTER A DOMAIN RESET
// A test arms the probes of the reset it is about to write. Each probe
// watches one handshake into or out of the reset domain. In the first cycle
// of its clock after the reset ends, a transfer is attempted there, either
// by the side outside the reset, which still holds it, or by valid forced
// here for that one cycle. The probe records whether ready was high in that
// cycle and how many cycles passed until it rose.
typedef struct {
  string name;
  bit    armed;
  bit    in_reset;
  bit    fired;
  bit    attempted;
  bit    ready_first;
  int    count;
  int    cycles;                          // -1 while ready stays low
} reset_probe_t;

localparam int RP_PACKER     = 0;         // packer entry, core_clk
localparam int RP_SEG_WRITE  = 1;         // segment FIFO write, lrx_clk
localparam int RP_CTRL_WRITE = 2;         // control FIFO write, lrx_clk
localparam int RP_RESP_WRITE = 3;         // response FIFO write, core_clk
localparam int RP_MAC_WORD   = 4;         // reader to MAC, core_clk
localparam int RP_RX_WRITE   = 5;         // receive FIFO write of port n, rx_clk[n], 5 + n
localparam int RP_COUNT      = 5 + NPORTS;
localparam int RP_GIVE_UP    = 20000;     // cycles

reset_probe_t reset_probes[RP_COUNT];
int           first_cycle_offered[RP_COUNT];  // first cycles with a transfer attempted, by probe
bit           mac_waiting[NPORTS];        // first cycle after tx_rst, by port
bit           mac_ready_first[NPORTS];
bit           mac_closed[NPORTS];         // in_ready seen low during tx_rst
bit           probe_ready_fault;
bit           rx_probe_by_return;         // receive probes follow ltx_rst, not rx_rst[n]

initial begin
  reset_probes[RP_PACKER].name = "packer entry";
  reset_probes[RP_SEG_WRITE].name = "segment FIFO write";
  reset_probes[RP_CTRL_WRITE].name = "control FIFO write";
  reset_probes[RP_RESP_WRITE].name = "response FIFO write";
  reset_probes[RP_MAC_WORD].name = "reader word to a MAC";
  for (int n = 0; n < NPORTS; n++) reset_probes[RP_RX_WRITE + n].name = $sformatf("receive FIFO write of port %0d", n);
  probe_ready_fault = $test$plusargs("fault=reset_ready");
end

function automatic void arm_reset_probe(int k);
  reset_probes[k].armed = 1;
  reset_probes[k].in_reset = 0;
  reset_probes[k].fired = 0;
  reset_probes[k].attempted = 0;
  reset_probes[k].ready_first = 0;
  reset_probes[k].count = 0;
  reset_probes[k].cycles = -1;
endfunction

// Returns 1 in the first cycle after the reset ends.
function automatic bit probe_first(int k, bit rst);
  if (!reset_probes[k].armed || reset_probes[k].fired) return 0;
  if (rst) begin
    reset_probes[k].in_reset = 1;
    return 0;
  end
  if (!reset_probes[k].in_reset) return 0;
  reset_probes[k].fired = 1;
  return 1;
endfunction

function automatic void probe_watch(int k, bit first, bit attempted, bit ready);
  if (!reset_probes[k].armed || !reset_probes[k].fired || reset_probes[k].cycles >= 0) return;
  if (first) begin
    reset_probes[k].attempted = attempted;
    reset_probes[k].ready_first = ready;
    if (attempted) first_cycle_offered[k]++;
  end
  if (ready) reset_probes[k].cycles = reset_probes[k].count;
  else if (++reset_probes[k].count > RP_GIVE_UP) reset_probes[k].armed = 0;
endfunction

// A forced valid is handed back to its driver by forcing the driver's
// value before the release, because a released net keeps the forced
// value until its driver changes.
bit packer_forced;
bit seg_forced;
bit ctrl_forced;
int packer_follow;                        // cycles left to check the released valid
int seg_follow;
int ctrl_follow;

function automatic void check_follow(inout int follow, input bit sink, input bit driver, input int k);
  if (follow == 0) return;
  follow--;
  if (sink != driver) begin
    sb.error($sformatf("reset probe: released valid of the %s is %0d, its driver %0d", reset_probes[k].name,
                       sink, driver));
    follow = 0;
  end
endfunction

always @(negedge u_dut.core_clk) begin
  bit first;

  // PACKER ENTRY
  check_follow(packer_follow, u_dut.u_core.u_packer.in_valid, u_dut.u_core.in_valid, RP_PACKER);
  if (packer_forced) begin
    force u_dut.u_core.u_packer.in_valid = u_dut.u_core.in_valid;
    release u_dut.u_core.u_packer.in_valid;
    packer_forced = 0;
    packer_follow = 2000;
  end
  first = probe_first(RP_PACKER, u_dut.core_rst);
  // The planted fault leaves the packer alone, whose own assertion
  // would stop the run before the probe reports.
  if (first) begin
    force u_dut.u_core.u_packer.in_valid = 1'b1;
    packer_forced = 1;
  end
  probe_watch(RP_PACKER, first, u_dut.u_core.u_packer.in_valid, u_dut.u_core.u_packer.in_ready);

  // RESPONSE FIFO WRITE, held by the register bus across the reset
  first = probe_first(RP_RESP_WRITE, u_dut.ltx_rst);
  probe_watch(RP_RESP_WRITE, first, u_dut.resp_valid, u_dut.resp_ready || (first && probe_ready_fault));

  // READER WORDS TO THE MACS
  // A port with a frame waiting attempts a word, which the reader sends
  // only while its MAC has in_ready high.
  begin
    bit waiting;
    bit ready;
    waiting = 0;
    ready = 0;
    for (int n = 0; n < NPORTS; n++) begin
      if (mac_has_work(n)) begin
        waiting = 1;
        if (mac_in_ready(n)) ready = 1;
      end
      if (u_dut.tx_rst && !mac_in_ready(n)) mac_closed[n] = 1;
    end
    first = probe_first(RP_MAC_WORD, u_dut.tx_rst);
    if (first)
      for (int n = 0; n < NPORTS; n++) begin
        mac_waiting[n] = mac_has_work(n);
        mac_ready_first[n] = mac_in_ready(n);
      end
    probe_watch(RP_MAC_WORD, first, waiting, ready || (first && probe_ready_fault));
  end
end

always @(negedge u_dut.lrx_sclk) begin
  bit first;

  // SEGMENT FIFO WRITE
  check_follow(seg_follow, u_dut.u_core.u_seg_fifo.wr_valid, u_dut.seg_valid, RP_SEG_WRITE);
  if (seg_forced) begin
    force u_dut.u_core.u_seg_fifo.wr_valid = u_dut.seg_valid;
    release u_dut.u_core.u_seg_fifo.wr_valid;
    if (probe_ready_fault) release u_dut.u_core.u_seg_fifo.wr_ready;
    seg_forced = 0;
    seg_follow = 200;
  end
  first = probe_first(RP_SEG_WRITE, u_dut.lrx_rst);
  if (first) begin
    force u_dut.u_core.u_seg_fifo.wr_valid = 1'b1;
    if (probe_ready_fault) force u_dut.u_core.u_seg_fifo.wr_ready = 1'b1;
    seg_forced = 1;
  end
  probe_watch(RP_SEG_WRITE, first, u_dut.u_core.u_seg_fifo.wr_valid, u_dut.u_core.u_seg_fifo.wr_ready);

  // CONTROL FIFO WRITE
  check_follow(ctrl_follow, u_dut.u_ctrl_fifo.wr_valid, u_dut.ctrl_valid, RP_CTRL_WRITE);
  if (ctrl_forced) begin
    force u_dut.u_ctrl_fifo.wr_valid = u_dut.ctrl_valid;
    release u_dut.u_ctrl_fifo.wr_valid;
    if (probe_ready_fault) release u_dut.u_ctrl_fifo.wr_ready;
    ctrl_forced = 0;
    ctrl_follow = 200;
  end
  first = probe_first(RP_CTRL_WRITE, u_dut.lrx_rst);
  if (first) begin
    force u_dut.u_ctrl_fifo.wr_valid = 1'b1;
    if (probe_ready_fault) force u_dut.u_ctrl_fifo.wr_ready = 1'b1;
    ctrl_forced = 1;
  end
  probe_watch(RP_CTRL_WRITE, first, u_dut.u_ctrl_fifo.wr_valid, u_dut.u_ctrl_fifo.wr_ready);
end

// RECEIVE FIFO WRITES, after a reset of the port's receive path or of the
// return side
for (genvar n = 0; n < NPORTS; n++) begin : g_rx_probe
  bit forced;
  int follow;

  always @(negedge u_dut.rx_clk[n]) begin
    bit first;
    check_follow(follow, u_dut.g_mac[n].u_rx_fifo.wr_valid, u_dut.g_mac[n].rx_valid, RP_RX_WRITE + n);
    if (forced) begin
      force u_dut.g_mac[n].u_rx_fifo.wr_valid = u_dut.g_mac[n].rx_valid;
      release u_dut.g_mac[n].u_rx_fifo.wr_valid;
      if (probe_ready_fault) release u_dut.g_mac[n].u_rx_fifo.wr_ready;
      forced = 0;
      follow = 200;
    end
    first = probe_first(RP_RX_WRITE + n, rx_probe_by_return ? u_dut.ltx_rst : u_dut.rx_rst[n]);
    if (first) begin
      force u_dut.g_mac[n].u_rx_fifo.wr_valid = 1'b1;
      if (probe_ready_fault) force u_dut.g_mac[n].u_rx_fifo.wr_ready = 1'b1;
      forced = 1;
    end
    probe_watch(RP_RX_WRITE + n, first, u_dut.g_mac[n].u_rx_fifo.wr_valid, u_dut.g_mac[n].u_rx_fifo.wr_ready);
  end
end

function automatic bit mac_has_work(int n);
  case (n)
    0: return u_dut.u_core.g_port[0].u_sched.has_work;
    1: return u_dut.u_core.g_port[1].u_sched.has_work;
    2: return u_dut.u_core.g_port[2].u_sched.has_work;
    3: return u_dut.u_core.g_port[3].u_sched.has_work;
    4: return u_dut.u_core.g_port[4].u_sched.has_work;
    5: return u_dut.u_core.g_port[5].u_sched.has_work;
    6: return u_dut.u_core.g_port[6].u_sched.has_work;
    default: return u_dut.u_core.g_port[7].u_sched.has_work;
  endcase
endfunction

function automatic bit mac_in_ready(int n);
  case (n)
    0: return u_dut.g_mac[0].u_mac.in_ready;
    1: return u_dut.g_mac[1].u_mac.in_ready;
    2: return u_dut.g_mac[2].u_mac.in_ready;
    3: return u_dut.g_mac[3].u_mac.in_ready;
    4: return u_dut.g_mac[4].u_mac.in_ready;
    5: return u_dut.g_mac[5].u_mac.in_ready;
    6: return u_dut.g_mac[6].u_mac.in_ready;
    default: return u_dut.g_mac[7].u_mac.in_ready;
  endcase
endfunction
