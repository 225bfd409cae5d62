// Realigning reader that serves eight ports from the packet buffer, one word per grant.
module realign_reader
  import hnic_pkg::*;
#(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [7:0]       eligible,
  output logic [7:0]       busy,
  output logic [7:0]       inflight,

  input  logic [7:0]       desc_valid,
  input  desc_t            desc_head [NPORTS],
  output logic             desc_pop,
  output logic [2:0]       desc_pop_port,

  output logic             rd_link_en,
  output page_t            rd_link_page,
  input  page_t            rd_link_next,

  output logic             buf_rd_en,
  output waddr_t           buf_rd_addr,
  output logic [TAG_W-1:0] buf_rd_tag,
  input  logic             buf_rd_valid,
  input  logic [255:0]     buf_rd_data,
  input  logic [TAG_W-1:0] buf_rd_tag_out,
  input  logic             buf_rd_ded,

  output logic             rd_free_valid,
  output page_t            rd_free_page,
  output logic [2:0]       rd_free_port,

  output logic             rd_release_valid,
  output logic [2:0]       rd_release_port,
  output flen_t            rd_release_len,

  output logic             out_valid,
  output logic [2:0]       out_port,
  output logic [255:0]     out_data,
  output logic [5:0]       out_count,
  output logic             out_sof,
  output logic             out_eof,
  output logic             out_bad,
  output flen_t            out_len
);

  typedef struct packed {
    page_t      page;          // page of the next read
    logic [2:0] word;
    logic       wrap;          // next read is word 0 of the linked page
    logic [4:0] shift;         // start byte within its word
    logic [9:0] reads;         // input words still to read
    logic       reads_last;    // one read left
    logic       reads_done;    // no read left
    logic [8:0] outs;          // output words still to emit
    logic       outs_last;     // one output word left
    logic [5:0] last_count;    // bytes of the last output word
    flen_t      length;
    logic       end_aligned;   // last byte of the frame is byte 31 of a word
    logic       sent;          // first output word emitted
  } port_state_t;

  typedef struct packed {
    logic       grant;
    logic       live;          // grant of a port with work
    logic [2:0] port;
    logic       start;
    logic       read;
    logic       emit;
    logic       low_current;   // low half of the join is this read, not the residue
    logic [4:0] shift;
    logic [5:0] count;
    logic       sof;
    logic       eof;
    flen_t      length;
  } side_t;

  // ARBITER
  // The round robin pick is one-hot against a registered mask of the ports
  // after the last grant. It is written as plain prefix ORs because a
  // subtraction would map to a carry chain in the loop from inflight back
  // to inflight.
  logic [7:0] after_last;      // ports after the last grant
  logic [7:0] upper, pick;
  logic       pick_valid;
  logic [2:0] pick_port;
  logic       grant_valid;     // every grant, for the testbench
  logic [2:0] grant_port;
  logic [7:0] grant_pick;      // one-hot copy for the descriptor select

  // The requests and the pairs and quads of the prefix ORs are kept as nets
  // of their own. Mapped freely in the whole design, the loop from inflight
  // through each port's eligibility back to the grant took twelve LUT
  // levels, because area recovery may deepen any cone that is shorter than
  // the longest one elsewhere.
  (* keep *) logic [7:0] request;
  (* keep *) logic [3:0] upper_pair, request_pair;  // ports 2i and 2i + 1
  (* keep *) logic [1:0] upper_quad, request_quad;  // ports 4i to 4i + 3
  logic [7:0] upper_below, request_below;
  logic       any_upper;

  // OR of the bits below each one, from bits 0, 2, 4 and 6, pairs 0 and 2
  // and quad 0
  function automatic logic [7:0] below_of(input logic [3:0] even, input logic [1:0] pair,
                                          input logic quad);
    return {quad | pair[1] | even[3], quad | pair[1], quad | even[2], quad,
            pair[0] | even[1], pair[0], even[0], 1'b0};
  endfunction

  assign request = eligible & ~inflight;
  assign upper   = request & after_last;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      upper_pair[i]   = upper[2*i] | upper[2*i+1];
      request_pair[i] = request[2*i] | request[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      upper_quad[i]   = upper_pair[2*i] | upper_pair[2*i+1];
      request_quad[i] = request_pair[2*i] | request_pair[2*i+1];
    end
    upper_below   = below_of({upper[6], upper[4], upper[2], upper[0]},
                             {upper_pair[2], upper_pair[0]}, upper_quad[0]);
    request_below = below_of({request[6], request[4], request[2], request[0]},
                             {request_pair[2], request_pair[0]}, request_quad[0]);
    any_upper     = upper_quad != '0;
    pick = any_upper ? upper & ~upper_below : request & ~request_below;
    pick_port = '0;
    for (int i = 0; i < NPORTS; i++)
      if (pick[i]) pick_port |= 3'(i);
  end

  assign pick_valid = request_quad != '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      grant_valid <= 1'b0;
      after_last  <= '0;
    end else begin
      grant_valid <= pick_valid;
      if (pick_valid) after_last <= any_upper ? upper_below : request_below;
    end

  always_ff @(posedge clk) begin
    grant_port <= pick_port;
    grant_pick <= pick;
  end

  // IN-FLIGHT PORTS
  // A port stays in flight until its word enters the output register, so the
  // MAC never has more than one word of the port inside the reader.
  logic [7:0] done;

  always_ff @(posedge clk or posedge rst)
    if (rst) inflight <= '0;
    else     inflight <= (inflight | pick) & ~done;

  // PER-PORT STATE
  // No bypass is needed, because the next grant of a port comes long after
  // its state and its link have been written back.
  port_state_t state_mem [NPORTS];
  page_t       next_mem  [NPORTS];

  // FETCH
  logic        fetch_valid;
  logic [2:0]  fetch_port;
  port_state_t fetch_state;
  page_t       fetch_next;
  desc_t       fetch_desc;
  desc_t       head;
  logic [9:0]  fetch_reads;     // input words of the head frame
  logic        fetch_one_read;
  logic        fetch_two_reads;
  logic [8:0]  fetch_outs;      // output words of the head frame
  logic        fetch_one_out;
  logic        fetch_two_outs;
  logic [5:0]  fetch_last_count;
  logic        fetch_emit_first;
  logic        fetch_aligned;
  logic        fetch_has_desc;
  logic        fetch_busy;

  always_ff @(posedge clk or posedge rst)
    if (rst) fetch_valid <= 1'b0;
    else     fetch_valid <= grant_valid;

  // The head is selected with the one-hot grant, and its word counts are
  // tested for one and two with equality logic, so a single carry chain
  // follows the select.
  always_comb begin
    head = '0;
    for (int p = 0; p < NPORTS; p++)
      if (grant_pick[p]) head |= desc_head[p];
  end

  // The one-read and two-read tests take the start byte plus the low five
  // length bits, so a six-bit sum replaces the full word count in front of
  // them. The frame spans s + length bytes from the start of its first word.
  always_ff @(posedge clk) begin
    logic [9:0] reads;
    logic [8:0] outs;
    flen_t      length;
    logic [5:0] low;                    // start byte + length[4:0]
    logic [8:0] high;                   // length[13:5]
    logic       low_zero, low_to_32;
    logic       one_read, two_reads;
    length = head.length;
    reads  = 10'((15'(head.start_byte[4:0]) + 15'(length) + 15'd31) >> 5);
    outs   = 9'((15'(length) + 15'd31) >> 5);

    low       = 6'(head.start_byte[4:0]) + 6'(length[4:0]);
    high      = length[13:5];
    low_zero  = low == '0;
    low_to_32 = !low[5] || low[4:0] == '0;
    one_read  = high == 9'd0 && low_to_32 && !low_zero || high == 9'd1 && low_zero;
    two_reads = high == 9'd0 && !low_to_32 || high == 9'd1 && low_to_32 && !low_zero ||
                high == 9'd2 && low_zero;

    fetch_port       <= grant_port;
    fetch_state      <= state_mem[grant_port];
    fetch_next       <= next_mem[grant_port];
    fetch_desc       <= head;
    fetch_reads      <= reads;
    fetch_one_read   <= one_read;
    fetch_two_reads  <= two_reads;
    fetch_outs       <= outs;
    fetch_one_out    <= length[13:6] == '0 && (!length[5] || length[4:0] == '0);
    fetch_two_outs   <= length[13:7] == '0 && (length[6] ? length[5:0] == '0
                                                         : length[5] && length[4:0] != '0);
    fetch_last_count <= {length[4:0] == '0, length[4:0]};
    fetch_emit_first <= one_read || head.start_byte[4:0] == '0;
    fetch_aligned    <= head.start_byte[4:0] + length[4:0] == 5'd0;
    fetch_has_desc   <= (desc_valid & grant_pick) != '0;
    fetch_busy       <= (busy & grant_pick) != '0;
  end

  // DECIDE
  // Word counts and their last-word flags are kept side by side, so no
  // count is compared or subtracted on the way to the state store.
  logic        start, live;
  port_state_t now, after;
  logic        read, last_read, emit, eof, free, link, low_current;
  logic        two_reads, two_outs;
  logic [5:0]  count;

  assign start = !fetch_busy;
  assign live  = fetch_valid && (fetch_busy || fetch_has_desc);

  always_comb begin
    if (start) begin
      now.page        = fetch_desc.start_page;
      now.word        = fetch_desc.start_byte[7:5];
      now.wrap        = 1'b0;
      now.shift       = fetch_desc.start_byte[4:0];
      now.reads       = fetch_reads;
      now.reads_last  = fetch_one_read;
      now.reads_done  = 1'b0;
      now.outs        = fetch_outs;
      now.outs_last   = fetch_one_out;
      now.last_count  = fetch_last_count;
      now.length      = fetch_desc.length;
      now.end_aligned = fetch_aligned;
      now.sent        = 1'b0;
      two_reads       = fetch_two_reads;
      two_outs        = fetch_two_outs;
    end else begin
      now = fetch_state;
      if (fetch_state.wrap) now.page = fetch_next;
      two_reads = fetch_state.reads == 10'd2;
      two_outs  = fetch_state.outs == 9'd2;
    end
  end

  // A read emits the oldest output word it completes. With a nonzero shift
  // the first read completes none unless it is also the last, and a last
  // read that completes two leaves the second for a flush grant.
  assign read        = !now.reads_done;
  assign last_read   = now.reads_last;
  assign emit        = !start || fetch_emit_first;
  assign eof         = now.outs_last;
  assign count       = now.outs_last ? now.last_count : 6'(WORD_BYTES);
  assign low_current = start || now.shift == '0;

  // A page is freed by the read of its word 7 unless the frame stops in it.
  // The link of a page is read by the first read of the frame in that page.
  assign free = read && now.word == 3'd7 && (!last_read || now.end_aligned);
  assign link = read && (start || now.word == 3'd0);

  always_comb begin
    after = now;
    if (read) begin
      after.word       = now.word + 3'd1;
      after.wrap       = now.word == 3'd7;
      after.reads      = now.reads - 10'd1;
      after.reads_last = two_reads;
      after.reads_done = now.reads_last;
    end
    if (emit) begin
      after.outs      = now.outs - 9'd1;
      after.outs_last = two_outs;
      after.sent      = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (live) state_mem[fetch_port] <= after;

  always_ff @(posedge clk or posedge rst)
    if (rst)       busy <= '0;
    else if (live) busy[fetch_port] <= !(emit && eof);

  // ISSUE
  logic [2:0] issue_port;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      buf_rd_en        <= 1'b0;
      rd_link_en       <= 1'b0;
      rd_free_valid    <= 1'b0;
      desc_pop         <= 1'b0;
      rd_release_valid <= 1'b0;
    end else begin
      buf_rd_en        <= live && read;
      rd_link_en       <= live && link;
      rd_free_valid    <= live && free;
      desc_pop         <= live && start;
      rd_release_valid <= live && emit && eof;
    end

  always_ff @(posedge clk) begin
    issue_port     <= fetch_port;
    buf_rd_addr    <= {now.page, now.word};
    buf_rd_tag     <= TAG_W'(fetch_port);
    rd_link_page   <= now.page;
    rd_free_page   <= now.page;
    rd_release_len <= now.length;
  end

  assign desc_pop_port   = issue_port;
  assign rd_free_port    = issue_port;
  assign rd_release_port = issue_port;

  // LINK RETURN
  logic [1:0] link_wait;
  logic [2:0] link_port [2];

  always_ff @(posedge clk or posedge rst)
    if (rst) link_wait <= '0;
    else     link_wait <= {link_wait[0], rd_link_en};

  always_ff @(posedge clk) begin
    link_port[0] <= issue_port;
    link_port[1] <= link_port[0];
    if (link_wait[1]) next_mem[link_port[1]] <= rd_link_next;
  end

  // SIDE PIPELINE
  // Carries each grant alongside the buffer read, flush grants included.
  side_t side [0:BUF_RD_LATENCY];
  side_t side_in;

  always_comb begin
    side_in.grant       = fetch_valid;
    side_in.live        = live;
    side_in.port        = fetch_port;
    side_in.start       = start;
    side_in.read        = live && read;
    side_in.emit        = live && emit;
    side_in.low_current = low_current;
    side_in.shift       = now.shift;
    side_in.count       = count;
    side_in.sof         = !now.sent;
    side_in.eof         = eof;
    side_in.length      = now.length;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      for (int i = 0; i <= BUF_RD_LATENCY; i++) side[i] <= '0;
    else begin
      side[0] <= side_in;
      for (int i = 1; i <= BUF_RD_LATENCY; i++) side[i] <= side[i-1];
    end

  // DATA ARRIVAL
  side_t            data;
  logic [255:0]     residue;
  logic [255:0]     residue_mem [NPORTS];
  logic [7:0]       bad;
  logic             bad_now;
  logic [63:0][7:0] joined;
  logic [511:0]     coarse;

  assign data    = side[BUF_RD_LATENCY];
  assign residue = residue_mem[data.port];
  assign joined  = {buf_rd_data, data.low_current ? buf_rd_data : residue};
  assign coarse  = joined >> (64 * data.shift[4:3]);
  assign bad_now = (!data.start && bad[data.port]) || (data.read && buf_rd_ded);

  always_ff @(posedge clk)
    if (data.read) residue_mem[data.port] <= buf_rd_data;

  always_ff @(posedge clk or posedge rst)
    if (rst)            bad <= '0;
    else if (data.live) bad[data.port] <= bad_now;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (buf_rd_valid != data.read
                 || (data.read && buf_rd_tag_out != TAG_W'(data.port))))
      $error("realign_reader: buffer read data out of step with the grant pipeline");
`endif

  // SHIFT BY WHOLE 8-BYTE GROUPS
  logic             shift_valid, shift_emit;
  logic [2:0]       shift_port;
  logic [38:0][7:0] shift_bytes;
  logic [2:0]       shift_rest;
  logic [31:0]      shift_keep;    // byte lies below the count
  logic [5:0]       shift_count;
  logic             shift_sof, shift_eof, shift_bad;
  flen_t            shift_length;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      shift_valid <= 1'b0;
      shift_emit  <= 1'b0;
    end else begin
      shift_valid <= data.grant;
      shift_emit  <= data.emit;
    end

  always_ff @(posedge clk) begin
    shift_bytes  <= coarse[311:0];
    shift_rest   <= data.shift[2:0];
    shift_port   <= data.port;
    shift_count  <= data.count;
    shift_sof    <= data.sof;
    shift_eof    <= data.eof;
    shift_bad    <= data.eof && bad_now;
    shift_length <= data.sof ? data.length : '0;
    for (int i = 0; i < WORD_BYTES; i++)
      shift_keep[i] <= 6'(i) < data.count;
  end

  assign done = shift_valid ? 8'(1) << shift_port : 8'd0;

  // SHIFT BY BYTES AND OUTPUT
  logic [31:0][7:0] aligned;

  always_comb
    for (int i = 0; i < WORD_BYTES; i++)
      aligned[i] = shift_keep[i] ? shift_bytes[i + int'(shift_rest)] : 8'h00;

  always_ff @(posedge clk or posedge rst)
    if (rst) out_valid <= 1'b0;
    else     out_valid <= shift_valid && shift_emit;

  always_ff @(posedge clk) begin
    out_port  <= shift_port;
    out_data  <= aligned;
    out_count <= shift_count;
    out_sof   <= shift_sof;
    out_eof   <= shift_eof;
    out_bad   <= shift_bad;
    out_len   <= shift_length;
  end

endmodule
