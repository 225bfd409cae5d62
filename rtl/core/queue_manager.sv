// Page allocator, page link table, descriptor rings and credit counters.
module queue_manager
  import hnic_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 por,     // power-on reset, page limits only
  output logic                 ready,

  output logic                 alloc_valid,
  output page_t                alloc_page,
  input  logic                 alloc_pop,
  input  logic [2:0]           alloc_port,
  output logic [NPORTS-1:0]    page_ok,

  input  logic                 link_we,
  input  page_t                link_page,
  input  page_t                link_next,

  input  logic                 walk_en,
  input  page_t                walk_page,
  output logic                 walk_valid,
  output page_t                walk_next,

  input  logic                 free_valid,
  output logic                 free_ready,
  input  page_t                free_page,
  input  logic [2:0]           free_port,

  input  logic                 commit_valid,
  input  logic [2:0]           commit_port,
  input  desc_t                commit_desc,

  input  logic                 accept_valid,
  input  logic [2:0]           accept_port,
  input  flen_t                accept_len,

  input  logic                 release_valid,
  input  logic [2:0]           release_port,
  input  flen_t                release_len,

  input  logic                 rd_link_en,
  input  page_t                rd_link_page,
  output page_t                rd_link_next,

  input  logic                 rd_free_valid,
  input  page_t                rd_free_page,
  input  logic [2:0]           rd_free_port,

  input  logic                 rd_release_valid,
  input  logic [2:0]           rd_release_port,
  input  flen_t                rd_release_len,

  output logic [NPORTS-1:0]    desc_valid,
  output desc_t                desc_head [NPORTS],
  input  logic                 desc_pop,
  input  logic [2:0]           desc_pop_port,

  input  logic                 limit_wr,
  input  logic [2:0]           limit_wr_port,
  input  logic [15:0]          limit_wr_value,
  output logic                 limit_wr_done,
  output logic                 limit_wr_ok,
  output logic [7:0]           limit [NPORTS],

  output credit_t              credit_limit [NPORTS],
  output credit_t              accepted [NPORTS],
  output logic [3:0]           generation,
  input  logic                 gen_step,

  output logic                 free_push_valid,
  output page_t                free_push_page
);

  // FREE PAGE FIFO
  // The RAM holds the pages behind a two-entry head queue. A push goes
  // straight to the head queue while the RAM part is empty, so a page
  // pushed in one cycle can be taken in the next.
  logic [9:0]  fill_count;
  logic        filling;
  logic [10:0] ram_count;
  logic [10:0] ram_count_up, ram_count_down;
  logic [9:0]  ram_wr_ptr, ram_rd_ptr;
  logic        ram_read, read_pending;
  logic [1:0]  head_count;              // 0 to 3
  page_t       head_page [3];
  logic [17:0] free_q;

  logic  staged_valid;                  // packer page waiting for the write port
  page_t staged_page;
  logic  push_valid;
  page_t push_page;

  // Reader frees and releases are ignored while the free page FIFO fills.
  // The reader RTL holds them low then, but one taken here would lower held
  // and add to the credit of the emptied buffer.
  logic  reader_free, reader_release;

  assign reader_free    = rd_free_valid && ready;
  assign reader_release = rd_release_valid && ready;

  assign free_ready = !staged_valid;
  assign ram_count_up   = ram_count + 1'b1;
  assign ram_count_down = ram_count - 1'b1;

  always_comb begin
    push_valid = 1'b0;
    push_page  = '0;
    if (filling) begin
      push_valid = 1'b1;
      push_page  = page_t'(fill_count);
    end else if (reader_free) begin
      push_valid = 1'b1;
      push_page  = rd_free_page;
    end else if (staged_valid) begin
      push_valid = 1'b1;
      push_page  = staged_page;
    end else if (free_valid) begin
      push_valid = 1'b1;
      push_page  = free_page;
    end
  end

  assign free_push_valid = push_valid;
  assign free_push_page  = push_page;

  logic       push_to_head;
  logic [1:0] head_count_next;
  page_t      head_page_next [3];

  // The RAM read and the direct push are decided from registers alone, so
  // the packer's take only shifts the head queue and never reaches the RAM
  // or its counters. The third head entry covers the read that a pop then
  // starts a cycle later, and the queue still gives a page in every cycle.
  assign push_to_head = push_valid && ram_count == 0 && !read_pending && head_count != 2'd3;
  assign ram_read     = ram_count != 0 && 3'(head_count) + 3'(read_pending) < 3'd3;

  ebr_1024x18 u_free_ram (
    .clk       (clk),
    .en_a      (push_valid && !push_to_head),
    .we_a      (1'b1),
    .addr_a    (ram_wr_ptr),
    .wr_data_a (18'(push_page)),
    .rd_data_a (),
    .en_b      (ram_read),
    .we_b      (1'b0),
    .addr_b    (ram_rd_ptr),
    .wr_data_b ('0),
    .rd_data_b (free_q)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill_count   <= '0;
      filling      <= 1'b1;
      ready        <= 1'b0;
      ram_count    <= '0;
      ram_wr_ptr   <= '0;
      ram_rd_ptr   <= '0;
      read_pending <= 1'b0;
      head_count   <= '0;
      staged_valid <= 1'b0;
    end else begin
      if (filling) begin
        fill_count <= fill_count + 1'b1;
        if (fill_count == 10'(NPAGES - 1)) begin
          filling <= 1'b0;
          ready   <= 1'b1;
        end
      end

      if (free_valid && free_ready && reader_free)
        staged_valid <= 1'b1;
      else if (staged_valid && !reader_free)
        staged_valid <= 1'b0;

      if (push_valid && !push_to_head) begin
        ram_wr_ptr <= ram_wr_ptr + 1'b1;
      end
      if (ram_read) ram_rd_ptr <= ram_rd_ptr + 1'b1;
      // The sums are formed from the register alone, so the pop decided
      // in the packer this cycle only selects one.
      case ({push_valid && !push_to_head, ram_read})
        2'b10:   ram_count <= ram_count_up;
        2'b01:   ram_count <= ram_count_down;
        default: ram_count <= ram_count;
      endcase
      read_pending <= ram_read;

      head_count <= head_count_next;
    end

  // Head queue: pop, then the RAM word read last cycle, then a direct push

  always_comb begin
    head_count_next = head_count;
    head_page_next  = head_page;
    if (alloc_pop && head_count != 0) begin
      head_page_next[0] = head_page[1];
      head_page_next[1] = head_page[2];
      head_count_next   = head_count_next - 1'b1;
    end
    if (read_pending) begin
      head_page_next[head_count_next] = page_t'(free_q);
      head_count_next = head_count_next + 1'b1;
    end
    if (push_to_head) begin
      head_page_next[head_count_next] = push_page;
      head_count_next = head_count_next + 1'b1;
    end
  end

  // A packer page that meets a reader page waits in the stage.
  always_ff @(posedge clk) begin
    head_page <= head_page_next;
    if (free_valid && free_ready && reader_free) staged_page <= free_page;
  end

  assign alloc_valid = head_count != 0 && ready;
  assign alloc_page  = head_page[0];

  // PAGE LINK TABLE
  // Port A carries the packer's link writes and walk reads, which never
  // meet, and port B the reader's reads.
  logic [17:0] walk_q, reader_q;

  ebr_1024x18 #(.OUTREG_A(1'b0), .OUTREG_B(1'b1)) u_link_ram (
    .clk       (clk),
    .en_a      (link_we || walk_en),
    .we_a      (link_we),
    .addr_a    (link_we ? link_page : walk_page),
    .wr_data_a (18'(link_next)),
    .rd_data_a (walk_q),
    .en_b      (rd_link_en),
    .we_b      (1'b0),
    .addr_b    (rd_link_page),
    .wr_data_b ('0),
    .rd_data_b (reader_q)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) walk_valid <= 1'b0;
    else     walk_valid <= walk_en && !link_we;

  assign walk_next    = page_t'(walk_q);
  assign rd_link_next = page_t'(reader_q);

  // DESCRIPTOR RINGS
  // A commit to an empty ring goes straight to the head register, so the
  // reader sees it one cycle later.
  for (genvar p = 0; p < NPORTS; p++) begin : g_ring
    logic [10:0] count;                 // descriptors behind the head
    logic [9:0]  wr_ptr, rd_ptr;
    logic        push, pop, read, pending, to_head;
    logic [35:0] ram_q [2];
    logic        read_half;

    assign push    = commit_valid && commit_port == 3'(p);
    assign pop     = desc_pop && desc_pop_port == 3'(p) && desc_valid[p];
    assign to_head = push && count == 0 && !pending && (!desc_valid[p] || pop);
    assign read    = count != 0 && !pending && (!desc_valid[p] || pop);

    for (genvar h = 0; h < 2; h++) begin : g_half
      ebr_512x36 u_ram (
        .clk     (clk),
        .wr_en   (push && !to_head && wr_ptr[9] == h[0]),
        .wr_row  (wr_ptr[8:0]),
        .wr_data (36'(commit_desc)),
        .rd_clk  (clk),
        .rd_en   (read && rd_ptr[9] == h[0]),
        .rd_row  (rd_ptr[8:0]),
        .rd_zero (1'b0),
        .rd_data (ram_q[h])
      );
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        count         <= '0;
        wr_ptr        <= '0;
        rd_ptr        <= '0;
        pending       <= 1'b0;
        desc_valid[p] <= 1'b0;
      end else begin
        if (push && !to_head) wr_ptr <= wr_ptr + 1'b1;
        if (read) rd_ptr <= rd_ptr + 1'b1;
        count   <= count + 11'(push && !to_head) - 11'(read);
        pending <= read;
        if (pending || to_head)
          desc_valid[p] <= 1'b1;
        else if (pop)
          desc_valid[p] <= 1'b0;
      end

    always_ff @(posedge clk) begin
      if (read) read_half <= rd_ptr[9];
      if (pending)
        desc_head[p] <= desc_t'(ram_q[read_half]);
      else if (to_head)
        desc_head[p] <= commit_desc;
    end
  end

  // PAGE LIMITS
  // Limits are register state, so they and the room derived from them are
  // reset by por alone and survive a core reset.
  logic [7:0] limit_value [NPORTS];
  logic [7:0] limit_base [NPORTS];      // limit - 2, pages of the credit window
  logic [7:0] window_limit [NPORTS];
  logic [7:0] window_base [NPORTS];
  logic       limits_loaded;

  assign limit = limit_value;

  // Each port keeps the pages that the other ports' limits leave it, so a
  // write is checked with one compare in the cycle it arrives and applied in
  // the next. The limits never sum to more than NPAGES, so a room lies
  // between LIMIT_MIN and NPAGES and never wraps.
  logic [9:0]  room [NPORTS];
  logic        request;
  logic [NPORTS-1:0] request_take;      // accepted write, one-hot by port
  logic [7:0]  request_value;
  logic [9:0]  request_step;            // new limit - old limit, modulo 2^10

  always_ff @(posedge clk) begin
    logic accept;
    accept = limit_wr && limit_wr_value >= 16'(LIMIT_MIN) && limit_wr_value <= 16'(LIMIT_MAX) &&
             10'(limit_wr_value) <= room[limit_wr_port];

    request       <= limit_wr;
    request_take  <= accept ? NPORTS'(1) << limit_wr_port : '0;
    request_value <= 8'(limit_wr_value);
    request_step  <= 10'(limit_wr_value[7:0]) - 10'(limit_value[limit_wr_port]);
    limit_wr_done <= request;
    limit_wr_ok   <= request_take != '0;
  end

  always_ff @(posedge clk or posedge por)
    if (por) begin
      for (int p = 0; p < NPORTS; p++) begin
        limit_value[p] <= 8'(LIMIT_DEFAULT);
        limit_base[p]  <= 8'(LIMIT_DEFAULT - 2);
        room[p]        <= 10'(NPAGES - (NPORTS - 1) * LIMIT_DEFAULT);
      end
    end else begin
      for (int p = 0; p < NPORTS; p++)
        if (request_take[p]) begin
          limit_value[p] <= request_value;
          limit_base[p]  <= request_value - 8'd2;
        end else if (request_take != '0) begin
          room[p] <= room[p] - request_step;
        end
    end

  // HELD PAGES AND CREDIT
  // held counts a port's take a cycle late, from take_q, so the packer's
  // take decision reaches only take_q and the free-page head, and not the
  // counters of eight ports across the buffer. page_ok is then one take
  // behind for the cycle after a take. A port's next take is at least six
  // cycles later (a page is 256 bytes and an entry at most 32, and a
  // rewind after a discard takes cycles of its own), so that page_ok is
  // never used; the check below the page room stops a simulation on any
  // take without a page left on the live count.
  logic [7:0]  held [NPORTS];           // pages held, without the take of last cycle
  logic [NPORTS-1:0] take_q;            // take of each port, last cycle
  credit_t     outstanding [NPORTS];    // credit given and not yet released
  logic [8:0]  effective [NPORTS];
  logic [9:0]  need_pair [NPORTS/2];    // needs of ports 2i and 2i+1
  logic [11:0] need_total;
  logic        total_fits;              // need_total within NPAGES, a cycle later
  logic [11:0] raised_total [NPORTS];   // need_total - need + limit, modulo 2^12
  logic [2:0]  settle;                  // cycles until the sums count the last raise
  logic        settled;                 // settle is zero
  logic [NPORTS-1:0] raise_ok, raise_now;
  logic [NPORTS-1:0] limit_above;       // limit_value > window_limit
  logic [NPORTS-1:0] limit_below;       // limit_value < window_limit

  // Credit grows to the released bytes plus the window and is never given
  // back, so none is granted before the limits are loaded after a reset.
  // The effective limit is taken from the new credit limit, because the old
  // one would dip for a cycle after every release and refuse a page.
  credit_t    window [NPORTS];
  credit_t    growth [NPORTS];
  logic       grow [NPORTS];
  logic [8:0] effective_next [NPORTS];

  always_comb
    for (int p = 0; p < NPORTS; p++) begin
      window[p]         = credit_t'({window_base[p], 8'h00});
      growth[p]         = window[p] - outstanding[p];
      grow[p]           = limits_loaded && !growth[p][23];
      effective_next[p] = grow[p] ? 9'(window_limit[p])
                                  : 9'd2 + outstanding[p][16:8] + 9'(|outstanding[p][7:0]);
    end

  // A page count above NPAGES, as plain logic. A compare with a constant
  // would map to a carry chain behind the addition of the raise test.
  function automatic logic above_pages(input logic [11:0] count);
    logic [11:0] pages;
    logic        equal;
    pages = 12'(NPAGES);
    equal = 1'b1;
    above_pages = 1'b0;
    for (int i = 11; i >= 0; i--) begin
      if (equal && count[i] && !pages[i]) above_pages = 1'b1;
      equal = equal && count[i] == pages[i];
    end
  endfunction

  // A raise reaches the registered sums three cycles after window_limit
  // moves (effective, need, sum), so the next raise is held off for four
  // cycles. The raised port counts at the larger of its need and its new
  // limit, which is the same as both sums fitting. Its need is a cycle newer
  // than the total, but outside the hold-off a need can only fall.
  always_comb begin
    logic lower;
    for (int p = 0; p < NPORTS; p++)
      raise_ok[p] = limit_above[p] && !above_pages(raised_total[p]);
    lower = 1'b0;
    for (int p = 0; p < NPORTS; p++) begin
      raise_now[p] = raise_ok[p] && !lower && settled && total_fits;
      lower = lower || raise_ok[p];
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      take_q <= '0;
      for (int p = 0; p < NPORTS; p++) begin
        held[p]         <= '0;
        outstanding[p]  <= '0;
        accepted[p]     <= '0;
        credit_limit[p] <= '0;
        effective[p]    <= 9'd2;
        window_limit[p] <= 8'(LIMIT_DEFAULT);
        window_base[p]  <= 8'(LIMIT_DEFAULT - 2);
      end
      limits_loaded <= 1'b0;
      settle        <= 3'd4;
      settled       <= 1'b0;
      generation    <= '0;
    end else begin
      for (int p = 0; p < NPORTS; p++)
        take_q[p] <= alloc_pop && alloc_valid && alloc_port == 3'(p);
      for (int p = 0; p < NPORTS; p++) begin
        credit_t freed;

        held[p] <= held[p] + 8'(take_q[p])
                           - 8'(reader_free && rd_free_port == 3'(p))
                           - 8'(free_valid && free_ready && free_port == 3'(p));
        if (accept_valid && accept_port == 3'(p)) accepted[p] <= accepted[p] + credit_t'(accept_len);
        freed = (release_valid && release_port == 3'(p) ? credit_t'(release_len) : '0)
                + (reader_release && rd_release_port == 3'(p) ? credit_t'(rd_release_len) : '0);

        // The outstanding credit is held in its own register, so the growth
        // test is one subtraction. A growth of zero is let through because
        // it leaves every register as it was.
        if (grow[p]) credit_limit[p] <= credit_limit[p] + growth[p];
        outstanding[p] <= (grow[p] ? window[p] : outstanding[p]) - freed;

        effective[p] <= effective_next[p];
      end

      // WINDOW LIMITS
      // A lowered limit applies at once. A raised one waits until the pages
      // that credit already given can need leave room for it. The lowest
      // port that fits is raised, one per settle time.
      if (!limits_loaded) begin
        limits_loaded <= 1'b1;
        window_limit  <= limit_value;
        window_base   <= limit_base;
      end else begin
        for (int p = 0; p < NPORTS; p++)
          if (limit_below[p] || raise_now[p]) begin
            window_limit[p] <= limit_value[p];
            window_base[p]  <= limit_base[p];
          end
        if (raise_now != '0)  settle <= 3'd4;
        else if (settle != 0) settle <= settle - 1'b1;
        settled <= raise_now == '0 && settle <= 3'd1;
      end

      if (gen_step) generation <= generation + 1'b1;
    end

  // Both limit compares are registered from the values of the next cycle,
  // so the raise and lower decisions start at flops. A window load sets
  // window_limit to the present limit_value, and before the first load the
  // flags are not used.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      limit_above <= '0;
      limit_below <= '0;
    end else
      for (int p = 0; p < NPORTS; p++) begin
        logic [7:0] limit_next;
        logic       load;
        limit_next = request_take[p] ? request_value : limit_value[p];
        load       = !limits_loaded || limit_below[p] || raise_now[p];
        limit_above[p] <= load ? limit_next > limit_value[p] : limit_next > window_limit[p];
        limit_below[p] <= load ? limit_next < limit_value[p] : limit_next < window_limit[p];
      end

  // Pages each port can need, registered in pairs and summed a cycle later
  always_comb begin
    logic [10:0] quad [2];
    for (int i = 0; i < 2; i++) quad[i] = 11'(need_pair[2*i]) + 11'(need_pair[2*i+1]);
    need_total = 12'(quad[0]) + 12'(quad[1]);
  end

  // Each port's raise sum is registered from the need and the limit of the
  // next cycle, so the raise test itself is a compare with a constant.
  // The need compare is a difference of two registers and a decode of it,
  // so the increment by last cycle's take runs beside it and not in front.
  always_ff @(posedge clk) begin
    logic [8:0] need_next [NPORTS];
    for (int p = 0; p < NPORTS; p++) begin
      logic [7:0] limit_next;
      logic [8:0] held_now;
      logic [9:0] spare;                // effective - held, signed
      logic       larger;               // effective > held_now
      held_now     = 9'(held[p]) + 9'(take_q[p]);
      spare        = 10'(effective[p]) - 10'(held[p]);
      larger       = !spare[9] && (take_q[p] ? spare[8:1] != '0 : spare != '0);
      need_next[p] = larger ? effective[p] : held_now;
      limit_next   = request_take[p] ? request_value : limit_value[p];
      raised_total[p] <= need_total + (12'(limit_next) - 12'(need_next[p]));
    end
    for (int i = 0; i < NPORTS / 2; i++)
      need_pair[i] <= 10'(need_next[2*i]) + 10'(need_next[2*i+1]);
    total_fits <= !above_pages(need_total);
  end

`ifndef SYNTHESIS
  // Limit compares and the head queue against their sources
  always_ff @(posedge clk)
    if (!rst) begin
      for (int p = 0; p < NPORTS; p++)
        if (limits_loaded && (limit_above[p] != (limit_value[p] > window_limit[p]) ||
                              limit_below[p] != (limit_value[p] < window_limit[p])))
          $error("port %0d limit flags %b%b with limit %0d and window %0d", p, limit_above[p],
                 limit_below[p], limit_value[p], window_limit[p]);
      if (head_count == 2'd3 && !(alloc_pop && alloc_valid) && (read_pending || push_to_head))
        $error("free page head queue overflow");
    end

  // Raise rule on the live counters, to catch a sum that lags
  always_ff @(posedge clk)
    if (limits_loaded && raise_now != 0) begin
      int port, pages, need_now;
      port = 0;
      for (int p = 0; p < NPORTS; p++) if (raise_now[p]) port = p;
      pages = 0;
      for (int q = 0; q < NPORTS; q++) begin
        need_now = int'(held[q]) + int'(take_q[q]);
        if (int'(effective[q]) > need_now) need_now = int'(effective[q]);
        if (q == port && int'(limit_value[q]) > need_now) need_now = int'(limit_value[q]);
        pages += need_now;
      end
      if (pages > NPAGES)
        $error("raise of port %0d to %0d pages with %0d pages needed", port, limit_value[port], pages);
    end

  // The registered page room against the live counters
  always_ff @(posedge clk)
    if (!rst)
      for (int p = 0; p < NPORTS; p++)
        if (page_ok[p] != (9'(held[p]) < effective[p]))
          $error("port %0d page_ok %0d with %0d pages held of %0d", p, page_ok[p], held[p], effective[p]);

  // A take needs a page left on the live count, the take of last cycle
  // included, which page_ok does not yet show.
  always_ff @(posedge clk)
    if (!rst)
      for (int p = 0; p < NPORTS; p++)
        if (alloc_pop && alloc_valid && alloc_port == 3'(p) &&
            !(9'(held[p]) + 9'(take_q[p]) < effective[p]))
          $error("port %0d took a page with %0d held of %0d, %0d taken last cycle",
                 p, held[p], effective[p], take_q[p]);
`endif

  // PAGE ROOM
  // page_ok is held[p] < effective[p], registered from the values both take
  // in the next cycle. The margin between them is formed from registers,
  // and last cycle's take and this cycle's frees only select which bound it
  // must clear. Both values that effective_next chooses between get a
  // margin of their own, and the growth test only picks the result, so the
  // 24-bit credit subtraction is the one carry chain in front of the flop.
  // Each bound is read from the sign and the low bits of a margin.
  function automatic logic room_after(input logic [9:0] margin, input logic [2:0] change);
    logic above_one, above_zero, not_negative, above_minus_two;
    not_negative    = !margin[9];
    above_zero      = not_negative && margin != '0;
    above_one       = not_negative && margin[8:1] != '0;
    above_minus_two = not_negative || margin == '1;
    case (change)
      3'b000, 3'b110, 3'b101: room_after = above_zero;
      3'b100:                 room_after = above_one;
      3'b010, 3'b001, 3'b111: room_after = not_negative;
      default:                room_after = above_minus_two;
    endcase
  endfunction

  for (genvar p = 0; p < NPORTS; p++) begin : g_page_ok
    logic [2:0] change;                 // take of last cycle, reader free, packer free
    logic [8:0] effective_low;          // effective_next without growth
    logic [9:0] margin_high, margin_low;

    assign change        = {take_q[p], reader_free && rd_free_port == 3'(p),
                            free_valid && free_ready && free_port == 3'(p)};
    assign effective_low = 9'd2 + outstanding[p][16:8] + 9'(|outstanding[p][7:0]);
    assign margin_high   = 10'(window_limit[p]) - 10'(held[p]);
    assign margin_low    = 10'(effective_low) - 10'(held[p]);

    always_ff @(posedge clk or posedge rst)
      if (rst) page_ok[p] <= 1'b1;
      else     page_ok[p] <= grow[p] ? room_after(margin_high, change) : room_after(margin_low, change);
  end

endmodule
