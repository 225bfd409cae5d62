// Core-clock egress path from the segment FIFO to the MAC inputs.
module egress_core
  import hnic_pkg::*;
(
  // SEGMENT FIFO WRITE SIDE
  input  logic         lrx_clk,
  input  logic         lrx_rst,
  input  logic         seg_valid,
  output logic         seg_ready,
  input  seg_entry_t   seg_entry,

  input  logic         clk,
  input  logic         rst,
  input  logic         por,             // power-on reset, page limits only
  input  logic         link_lost,
  output logic         ready,

  // MAC INPUTS
  output logic         out_valid [NPORTS],
  output logic [255:0] out_data  [NPORTS],
  output logic [5:0]   out_count [NPORTS],
  output logic         out_sof   [NPORTS],
  output logic         out_eof   [NPORTS],
  output logic         out_bad   [NPORTS],
  output flen_t        out_len   [NPORTS],
  input  logic         out_ready [NPORTS],

  // REGISTERS
  input  logic         limit_wr,
  input  logic [2:0]   limit_wr_port,
  input  logic [15:0]  limit_wr_value,
  output logic         limit_wr_done,
  output logic         limit_wr_ok,
  output logic [7:0]   limit [NPORTS],
  input  logic [7:0]   shape_enable,
  input  logic [15:0]  shape_rate  [NPORTS],
  input  logic [15:0]  shape_burst [NPORTS],

  // STATUS WORD FIELDS
  output credit_t      credit_limit [NPORTS],
  output credit_t      accepted     [NPORTS],
  output logic [3:0]   generation,

  // COUNTER EVENTS
  output logic         disc_valid,
  output logic [2:0]   disc_port,
  output logic [2:0]   disc_cause,
  output logic         sec_event,
  output logic         ded_event,
  output waddr_t       err_addr
);

  // SEGMENT FIFO
  // An abort entry carries no data, so its mask and cause travel in the low
  // data bits and the entry fits five EBRs of 36 bits.
  localparam int SLOT_W = $bits(seg_entry_t) - 10;

  typedef logic [SLOT_W-1:0] slot_t;

  function automatic slot_t to_slot(input seg_entry_t entry);
    logic [143:0] data;
    data = entry.data;
    if (entry.kind == ENTRY_ABORT) data[9:0] = {entry.abort_cause, entry.abort_mask};
    return {entry.kind, entry.port, entry.sos, entry.eos, entry.first, entry.last,
            entry.frame_len, entry.count, entry.status, data};
  endfunction

  function automatic seg_entry_t from_slot(input slot_t slot);
    seg_entry_t entry;
    {entry.kind, entry.port, entry.sos, entry.eos, entry.first, entry.last,
     entry.frame_len, entry.count, entry.status, entry.data} = slot;
    entry.abort_mask  = entry.data[7:0];
    entry.abort_cause = entry.data[9:8];
    if (entry.kind == ENTRY_ABORT) entry.data[9:0] = '0;
    return entry;
  endfunction

  logic         in_valid, in_ready;
  seg_entry_t   in_entry;
  slot_t        in_slot;

  cdc_fifo #(.WIDTH(SLOT_W), .DEPTH_LOG2(9), .BLOCK_RAM(1'b1)) u_seg_fifo (
    .wr_clk(lrx_clk), .wr_rst(lrx_rst), .wr_peer_lost(1'b0),
    .wr_valid(seg_valid), .wr_ready(seg_ready), .wr_data(to_slot(seg_entry)), .wr_active(),
    .rd_clk(clk), .rd_rst(rst), .rd_peer_lost(link_lost),
    .rd_valid(in_valid), .rd_ready(in_ready), .rd_data(in_slot), .rd_active()
  );

  assign in_entry = from_slot(in_slot);

  // PACKER
  logic         qm_ready;
  logic         alloc_valid, alloc_pop;
  page_t        alloc_page;
  logic [2:0]   alloc_port;
  logic [7:0]   page_ok;
  logic         link_we;
  page_t        link_page, link_next;
  logic         walk_en, walk_valid;
  page_t        walk_page, walk_next;
  logic         free_valid, free_ready;
  page_t        free_page;
  logic [2:0]   free_port;
  logic         commit_valid;
  logic [2:0]   commit_port;
  desc_t        commit_desc;
  logic         accept_valid;
  logic [2:0]   accept_port;
  flen_t        accept_len;
  logic         release_valid;
  logic [2:0]   release_port;
  flen_t        release_len;
  logic         gen_step;
  logic         wr_en;
  waddr_t       wr_addr;
  logic [255:0] wr_data;

  seg_packer u_packer (
    .clk, .rst,
    .in_valid, .in_ready, .in_entry,
    .link_lost, .qm_ready, .ready,
    .alloc_valid, .alloc_page, .alloc_pop, .alloc_port,
    .page_ok,
    .link_we, .link_page, .link_next,
    .walk_en, .walk_page, .walk_valid, .walk_next,
    .free_valid, .free_ready, .free_page, .free_port,
    .commit_valid, .commit_port, .commit_desc,
    .accept_valid, .accept_port, .accept_len,
    .release_valid, .release_port, .release_len,
    .gen_step,
    .wr_en, .wr_addr, .wr_data,
    .disc_valid, .disc_port, .disc_cause
  );

  // QUEUE MANAGER
  logic         rd_link_en;
  page_t        rd_link_page, rd_link_next;
  logic         rd_free_valid;
  page_t        rd_free_page;
  logic [2:0]   rd_free_port;
  logic         rd_release_valid;
  logic [2:0]   rd_release_port;
  flen_t        rd_release_len;
  logic [7:0]   desc_valid;
  desc_t        desc_head [NPORTS];
  logic         desc_pop;
  logic [2:0]   desc_pop_port;

  queue_manager u_qm (
    .clk, .rst, .por,
    .ready(qm_ready),
    .alloc_valid, .alloc_page, .alloc_pop, .alloc_port,
    .page_ok,
    .link_we, .link_page, .link_next,
    .walk_en, .walk_page, .walk_valid, .walk_next,
    .free_valid, .free_ready, .free_page, .free_port,
    .commit_valid, .commit_port, .commit_desc,
    .accept_valid, .accept_port, .accept_len,
    .release_valid, .release_port, .release_len,
    .rd_link_en, .rd_link_page, .rd_link_next,
    .rd_free_valid, .rd_free_page, .rd_free_port,
    .rd_release_valid, .rd_release_port, .rd_release_len,
    .desc_valid, .desc_head, .desc_pop, .desc_pop_port,
    .limit_wr, .limit_wr_port, .limit_wr_value, .limit_wr_done, .limit_wr_ok,
    .limit,
    .credit_limit, .accepted, .generation,
    .gen_step,
    .free_push_valid(), .free_push_page()
  );

  // PACKET BUFFER
  localparam int TAG_W = 8;

  logic             buf_rd_en, buf_rd_valid, buf_rd_sec, buf_rd_ded;
  waddr_t           buf_rd_addr;
  logic [TAG_W-1:0] buf_rd_tag, buf_rd_tag_out;
  logic [255:0]     buf_rd_data;

  pkt_buffer #(.TAG_W(TAG_W)) u_buf (
    .clk, .rst,
    .wr_en, .wr_addr, .wr_data,
    .rd_en(buf_rd_en), .rd_addr(buf_rd_addr), .rd_tag(buf_rd_tag),
    .rd_valid(buf_rd_valid), .rd_data(buf_rd_data), .rd_tag_out(buf_rd_tag_out),
    .rd_sec(buf_rd_sec), .rd_ded(buf_rd_ded),
    .sec_event, .ded_event, .err_addr
  );

  // READER
  logic [7:0]   eligible, busy, inflight;
  logic         reader_valid, reader_sof, reader_eof, reader_bad;
  logic [2:0]   reader_port;
  logic [255:0] reader_data;
  logic [5:0]   reader_count;
  flen_t        reader_len;

  realign_reader #(.TAG_W(TAG_W)) u_reader (
    .clk, .rst,
    .eligible, .busy, .inflight,
    .desc_valid, .desc_head, .desc_pop, .desc_pop_port,
    .rd_link_en, .rd_link_page, .rd_link_next,
    .buf_rd_en, .buf_rd_addr, .buf_rd_tag,
    .buf_rd_valid, .buf_rd_data, .buf_rd_tag_out, .buf_rd_ded,
    .rd_free_valid, .rd_free_page, .rd_free_port,
    .rd_release_valid, .rd_release_port, .rd_release_len,
    .out_valid(reader_valid), .out_port(reader_port), .out_data(reader_data),
    .out_count(reader_count), .out_sof(reader_sof), .out_eof(reader_eof),
    .out_bad(reader_bad), .out_len(reader_len)
  );

  // PORT SCHEDULERS AND OUTPUT FAN-OUT
  // out_ready comes from each MAC's gearbox, which sits at its pins, so it
  // is registered here before the arbiter. The older copy lets one more
  // grant through after the gearbox fills, which the gearbox's two input
  // slots hold, because a grant keeps its port in flight until its word
  // leaves the reader.
  for (genvar n = 0; n < NPORTS; n++) begin : g_port
    logic sent;
    logic ready_seen;

    always_ff @(posedge clk or posedge rst)
      if (rst) ready_seen <= 1'b0;
      else     ready_seen <= out_ready[n];

    assign sent = reader_valid && reader_port == 3'(n);

    port_sched u_sched (
      .clk, .rst,
      .has_work(desc_valid[n] || busy[n]),
      .in_frame(busy[n]),
      .out_ready(ready_seen),
      .inflight(inflight[n]),
      .shape_enable(shape_enable[n]),
      .shape_rate(shape_rate[n]),
      .shape_burst(shape_burst[n]),
      .sent_valid(sent),
      .sent_count(reader_count),
      .eligible(eligible[n])
    );

    assign out_valid[n] = sent;
    assign out_data[n]  = reader_data;
    assign out_count[n] = reader_count;
    assign out_sof[n]   = reader_sof;
    assign out_eof[n]   = reader_eof;
    assign out_bad[n]   = reader_bad;
    assign out_len[n]   = reader_len;
  end

endmodule
