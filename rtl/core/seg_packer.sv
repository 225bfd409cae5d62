// Segment packer: appends each port's segments to its byte stream in 256-byte pages.
module seg_packer
  import hnic_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              in_valid,
  output logic              in_ready,
  input  seg_entry_t        in_entry,

  input  logic              link_lost,
  input  logic              qm_ready,
  output logic              ready,

  input  logic              alloc_valid,
  input  page_t             alloc_page,
  output logic              alloc_pop,
  output logic [2:0]        alloc_port,
  input  logic [NPORTS-1:0] page_ok,

  output logic              link_we,
  output page_t             link_page,
  output page_t             link_next,

  output logic              walk_en,
  output page_t             walk_page,
  input  logic              walk_valid,
  input  page_t             walk_next,

  output logic              free_valid,
  input  logic              free_ready,
  output page_t             free_page,
  output logic [2:0]        free_port,

  output logic              commit_valid,
  output logic [2:0]        commit_port,
  output desc_t             commit_desc,

  output logic              accept_valid,
  output logic [2:0]        accept_port,
  output flen_t             accept_len,

  output logic              release_valid,
  output logic [2:0]        release_port,
  output flen_t             release_len,

  output logic              gen_step,

  output logic              wr_en,
  output waddr_t            wr_addr,
  output logic [255:0]      wr_data,

  output logic              disc_valid,
  output logic [2:0]        disc_port,
  output logic [2:0]        disc_cause
);

  // PORT STATE
  typedef struct packed {
    page_t        page;                 // write pointer
    logic [7:0]   offset;
    page_t        prefetched;
    logic [255:0] tail;                 // bytes below offset % 32, zero above
    flen_t        declared;
    flen_t        remaining;            // bytes still owed to the declared length
    page_t        start_page;
    logic [7:0]   start_byte;
    page_t        saved_prefetched;     // as at the frame start, for a rewind
    logic         restored;             // tail is in the saved tail store
  } port_state_t;

  typedef struct packed {
    page_t      page;
    page_t      prefetched;
    flen_t      declared;
    page_t      start_page;
    logic [7:0] start_byte;
    page_t      saved_prefetched;
  } victim_t;

  // Both stores are LUT RAM with one write and one read port. The tail saved
  // at a frame start has its own store, and a rewind or the initial pages
  // only mark the port as restored, so the tail write of the store takes the
  // merge result alone. A restored port loads its tail from the saved store.
  // The flag lives in the state store so that it arrives with the read data.
  port_state_t       store [NPORTS];
  logic              store_we;
  logic [2:0]        store_port;
  port_state_t       store_value;
  logic [2:0]        load_port;
  port_state_t       load_value;

  logic [255:0]      saved_tail [NPORTS];
  logic              saved_we;
  logic [2:0]        saved_port;
  logic [255:0]      saved_value;

  logic [NPORTS-1:0] frame_open;
  logic [NPORTS-1:0] dropping;          // rest of a discarded or stray frame

  always_ff @(posedge clk)
    if (store_we) store[store_port] <= store_value;

  assign load_value = store[load_port];

  // ENTRY AND PORT SELECT
  seg_entry_t        entry;
  logic              entry_valid;
  logic [255:0]      loaded_tail;       // tail of entry.port from the stores
  port_state_t       selected;          // state of entry.port, tail unused
  logic              owed_small;        // selected.remaining < 32
  logic              frame_small;       // entry.frame_len < 32
  port_state_t       work;              // latest state of work_port
  logic              work_valid;
  logic [2:0]        work_port;
  logic              take_entry, hold, merging;
  logic              open_q;            // frame_open of entry.port
  logic [2:0]        read_port;         // store address while nothing is taken
  logic [NPORTS-1:0] frame_open_next;
  logic [NPORTS-1:0] open_base;         // frame_open_next unless the take is refused
  logic              hold_base, run_base;
  (* keep *) logic   ready_base;        // in_ready of the next cycle unless the take is refused
  (* keep *) logic   open_q_base;       // open_q of the next cycle unless the take is refused

  typedef enum logic [3:0] {
    S_INIT_CURRENT, S_INIT_NEXT, S_RUN, S_FLUSH, S_SCAN, S_CAPTURE,
    S_REWIND, S_WALK, S_WALK_WAIT, S_FREE, S_AFTER
  } phase_t;
  phase_t phase;

  logic [7:0] scan_mask;
  logic [2:0] disc_port_q;

  // The segment FIFO is read in the run phase while no scan is pending and
  // no entry is held. The rule is evaluated a cycle early on the next state
  // and registered, so the take and the store read address wait on no check.
  assign take_entry = in_valid && in_ready;

  // The merge takes the working register when the entry continues a
  // segment or starts one on the port merged last, and the stored state
  // otherwise. The select is decided a cycle ahead from the segment FIFO
  // output. Every field but the tail is chosen before its register, and
  // only the tail keeps a mux behind the registered select.
  logic       use_work, use_work_next, work_valid_next;
  logic [2:0] work_port_next, entry_port_next;
  logic       entry_sos_next;
  port_state_t current;

  always_comb begin
    work_valid_next = work_valid;
    work_port_next  = work_port;
    if (merging) begin
      work_valid_next = 1'b1;
      work_port_next  = entry.port;
    end else if (phase == S_REWIND && work_port == disc_port_q) begin
      work_valid_next = 1'b0;
    end
    entry_sos_next  = in_ready ? in_entry.sos : entry.sos;
    entry_port_next = in_ready ? in_entry.port : entry.port;
    use_work_next   = !entry_sos_next || work_valid_next && work_port_next == entry_port_next;
  end

  always_comb begin
    current      = selected;
    current.tail = use_work ? work.tail : loaded_tail;
  end

  // MERGE
  logic         active;
  port_state_t  next;
  logic [391:0] merged;
  logic [5:0]   fill_after;
  logic [8:0]   offset_after;
  logic         word_done, page_done, take_ok, length_over, length_met, opening, stale, stray;
  logic [4:0]   owed_low;
  logic         owed_fits;
  logic         commit_now, flush_later, discard_now;
  logic [2:0]   discard_cause;
  logic         commit_base, discard_base;  // frame checks without the page take
  logic [2:0]   base_cause;
  logic         refused;                    // page take refused, a quota discard
  logic [7:0]   entry_one_hot;              // entry.port
  waddr_t       word_addr;

  assign active  = phase == S_RUN && entry_valid && entry.kind == ENTRY_DATA;
  assign opening = entry.sos && entry.first;
  assign stale   = !opening && !open_q;
  assign stray   = stale && entry.sos && !dropping[entry.port];
  assign merging = active && !stale && !hold;

  always_comb begin
    next          = current;
    merged        = '0;
    fill_after    = '0;
    offset_after  = '0;
    word_done     = 1'b0;
    page_done     = 1'b0;
    length_over   = 1'b0;
    length_met    = 1'b0;
    owed_low      = '0;
    owed_fits     = 1'b0;
    commit_base   = 1'b0;
    discard_base  = 1'b0;
    base_cause    = DISC_LEN;
    word_addr     = {current.page, current.offset[7:5]};
    next.restored = 1'b0;

    if (opening) begin
      next.declared         = entry.frame_len;
      next.remaining        = entry.frame_len;
      next.start_page       = current.page;
      next.start_byte       = current.offset;
      next.saved_prefetched = current.prefetched;
    end

    // The bytes owed are compared with the count before the subtraction,
    // and whether they are below 32 is known from a register, so no carry
    // chain lies in front of the commit and discard decisions.
    owed_low    = opening ? entry.frame_len[4:0] : current.remaining[4:0];
    owed_fits   = opening ? frame_small : owed_small;
    length_over = owed_fits && owed_low < entry.count;
    length_met  = owed_fits && owed_low == entry.count;

    merged       = {136'h0, current.tail} | ({248'h0, entry.data} << {current.offset[4:0], 3'b000});
    fill_after   = 6'(current.offset[4:0]) + 6'(entry.count);
    offset_after = 9'(current.offset) + 9'(entry.count);
    word_done    = fill_after[5];
    page_done    = offset_after[8];

    // The tail is merged even when the checks fail, because a discard
    // marks the port restored and its stored tail is then never read.
    next.tail = word_done ? {120'h0, merged[391:256]} : merged[255:0];

    if (length_over) begin
      discard_base = 1'b1;
    end else begin
      next.remaining = next.remaining - flen_t'(entry.count);
      next.offset    = offset_after[7:0];
      if (page_done && take_ok) begin
        next.page       = current.prefetched;
        next.prefetched = alloc_page;
      end else if (page_done) begin
        // Refused take: the pointer stays, so the rewind walk ends at the
        // page that would have been entered.
        next.offset = current.offset;
      end
      if (entry.eos) begin
        if (entry.status != SEG_OK) begin
          discard_base = 1'b1;
          base_cause   = entry.status == SEG_CRC_ERR ? DISC_CRC :
                         entry.status == SEG_LEN_ERR ? DISC_LEN : DISC_OVERFLOW;
        end else if (entry.last) begin
          commit_base  = length_met;
          discard_base = !length_met;
        end
      end
    end
  end

  // PAGE TAKE
  // page_ok comes from the queue manager's counters across the die, so it
  // enters the decisions last. Every decision is formed as if the take
  // were granted, and a refused take then only turns it into a quota
  // discard. A refused take wins over the checks at the segment end.
  assign take_ok       = alloc_valid && (page_ok & entry_one_hot) != '0;
  assign refused       = !length_over && page_done && !take_ok;
  assign discard_now   = discard_base || refused;
  assign commit_now    = commit_base && !refused;
  assign discard_cause = refused ? DISC_QUOTA : base_cause;
  assign flush_later   = word_done && offset_after[4:0] != 5'd0;

  // DISCARD STATE
  logic [2:0]   disc_cause_q;
  victim_t      victim;
  page_t        walk_at;
  logic [2:0]   scan_cause;
  logic         lost_q, lost_edge;
  logic         gen_owed;             // second step of a loss met in the same cycle
  waddr_t       flush_addr;
  logic [255:0] flush_word;

  assign hold = entry_valid && entry.kind == ENTRY_DATA && entry.sos && entry.first &&
                open_q && phase == S_RUN;
  assign lost_edge = link_lost && !lost_q;

  function automatic victim_t victim_of(port_state_t state);
    victim_of = '{page: state.page, prefetched: state.prefetched, declared: state.declared,
                  start_page: state.start_page, start_byte: state.start_byte,
                  saved_prefetched: state.saved_prefetched};
  endfunction

  assign load_port = in_ready ? in_entry.port : read_port;

  // SEQUENCE
  logic [2:0] init_port;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase         <= S_INIT_CURRENT;
      init_port     <= '0;
      ready         <= 1'b0;
      entry_valid   <= 1'b0;
      in_ready      <= 1'b0;
      frame_open    <= '0;
      dropping      <= '0;
      wr_en         <= 1'b0;
      link_we       <= 1'b0;
      walk_en       <= 1'b0;
      free_valid    <= 1'b0;
      commit_valid  <= 1'b0;
      accept_valid  <= 1'b0;
      release_valid <= 1'b0;
      disc_valid    <= 1'b0;
      gen_step      <= 1'b0;
      gen_owed      <= 1'b0;
      scan_mask     <= '0;
      lost_q        <= 1'b0;
    end else begin
      wr_en         <= 1'b0;
      link_we       <= 1'b0;
      walk_en       <= 1'b0;
      commit_valid  <= 1'b0;
      accept_valid  <= 1'b0;
      release_valid <= 1'b0;
      disc_valid    <= 1'b0;
      gen_step      <= gen_owed;
      gen_owed      <= 1'b0;
      lost_q        <= link_lost;

      if (take_entry) entry_valid <= 1'b1;
      else if (active && !hold || phase == S_RUN && entry_valid && entry.kind == ENTRY_ABORT)
        entry_valid <= 1'b0;

      in_ready   <= ready_base && !(merging && refused);
      frame_open <= frame_open_next;
      if (phase == S_RUN) disc_port_q <= entry.port;

      // A lost link clock discards every open frame once the entry in hand is done
      if (lost_edge) begin
        scan_mask  <= 8'hFF;
        scan_cause <= DISC_LINK;
        dropping   <= '0;
        gen_step   <= 1'b1;
      end

      case (phase)
        // INITIAL PAGES
        S_INIT_CURRENT:
          if (qm_ready && alloc_valid) phase <= S_INIT_NEXT;
        S_INIT_NEXT:
          if (alloc_valid) begin
            link_we   <= 1'b1;
            init_port <= init_port + 1'b1;
            if (init_port == 3'(NPORTS - 1)) begin
              phase <= S_RUN;
              ready <= 1'b1;
            end else begin
              phase <= S_INIT_CURRENT;
            end
          end

        S_RUN:
          if (scan_mask != 0 && !entry_valid) begin
            phase <= S_SCAN;
          end else if (hold) begin
            // a first segment on an open frame discards that frame first
            disc_cause_q <= DISC_LEN;
            phase        <= S_CAPTURE;
          end else if (entry_valid && entry.kind == ENTRY_ABORT) begin
            scan_mask  <= entry.abort_mask | (lost_edge ? 8'hFF : 8'h00);
            scan_cause <= lost_edge                           ? DISC_LINK :
                          entry.abort_cause == ABORT_LEN      ? DISC_LEN :
                          entry.abort_cause == ABORT_OVERFLOW ? DISC_OVERFLOW : DISC_LINK;
            dropping   <= lost_edge ? '0 : dropping & ~entry.abort_mask;
            // A link abort met by the alarm edge was written before the
            // clock stopped and is a report of its own, so the generation
            // steps again in the next cycle.
            if (entry.abort_cause != ABORT_LEN && entry.abort_cause != ABORT_OVERFLOW) begin
              gen_step <= 1'b1;
              gen_owed <= lost_edge;
            end
            if (entry.abort_mask != 0 || lost_edge) phase <= S_SCAN;
          end else if (active && stale) begin
            // A stray segment is counted once and the rest of its frame dropped
            if (stray) begin
              disc_valid    <= 1'b1;
              disc_port     <= entry.port;
              disc_cause    <= DISC_LEN;
              release_valid <= 1'b1;
              release_port  <= entry.port;
              release_len   <= '0;
            end
            if (entry.eos && entry.last) dropping[entry.port] <= 1'b0;
            else if (stray)              dropping[entry.port] <= 1'b1;
          end else if (active) begin
            if (word_done && !length_over) wr_en <= 1'b1;
            if (page_done && take_ok && !length_over) begin
              link_we <= 1'b1;
            end
            if (opening) begin
              dropping[entry.port]   <= 1'b0;
              accept_valid           <= 1'b1;
              accept_port            <= entry.port;
              accept_len             <= entry.frame_len;
            end
            if (discard_now) begin
              disc_cause_q <= discard_cause;
              dropping[entry.port] <= !(entry.eos && entry.last);
              phase        <= S_REWIND;
            end else if (commit_now) begin
              if (flush_later) begin
                phase <= S_FLUSH;
              end else begin
                commit_valid <= 1'b1;
                if (!word_done && next.offset[4:0] != 5'd0) wr_en <= 1'b1;
              end
            end
          end

        // second write of a commit whose last entry also completed a word
        S_FLUSH: begin
          wr_en        <= 1'b1;
          commit_valid <= 1'b1;
          phase        <= S_RUN;
        end

        // DISCARDS
        S_SCAN: begin
          logic found;
          found = 1'b0;
          for (int p = 0; p < NPORTS; p++)
            if (!found && scan_mask[p]) begin
              found = 1'b1;
              scan_mask[p] <= 1'b0;
              if (frame_open[p]) begin
                disc_port_q  <= 3'(p);
                disc_cause_q <= scan_cause;
                phase        <= S_CAPTURE;
              end
            end
          if (!found) phase <= S_RUN;
        end
        S_CAPTURE:
          phase <= S_REWIND;
        S_REWIND: begin
          release_valid <= 1'b1;
          release_port  <= disc_port_q;
          release_len   <= victim.declared;
          disc_valid    <= 1'b1;
          disc_port     <= disc_port_q;
          disc_cause    <= disc_cause_q;
          walk_at       <= victim.saved_prefetched;
          phase         <= victim.page == victim.start_page ? S_AFTER : S_WALK;
        end
        S_WALK: begin
          walk_en   <= 1'b1;
          walk_page <= walk_at;
          phase     <= S_WALK_WAIT;
        end
        S_WALK_WAIT:
          if (walk_valid) begin
            free_valid <= 1'b1;
            free_page  <= walk_next;
            free_port  <= disc_port_q;
            walk_at    <= walk_next;
            phase      <= S_FREE;
          end
        S_FREE:
          if (free_ready) begin
            free_valid <= 1'b0;
            phase      <= walk_at == victim.prefetched ? S_AFTER : S_WALK;
          end
        S_AFTER:
          phase <= scan_mask != 0 ? S_SCAN : S_RUN;
        default:
          phase <= S_RUN;
      endcase
    end

  // LOOKAHEAD
  // Next values of in_ready, of frame_open for the entry in hand, of the
  // store read address and of the selected state. Each register equals what
  // its combinational form would give in the following cycle.
  logic [2:0]  scan_port;
  logic        scan_open, entry_valid_next;
  logic        entry_kind_next, entry_first_next;
  port_state_t selected_next;

  always_comb
    if (!use_work_next)
      selected_next = load_value;
    else if (merging)
      selected_next = next;
    else
      selected_next = work;

  always_comb begin
    open_base = frame_open;
    if (merging && opening)
      open_base[entry.port] = 1'b1;
    if (merging && commit_base)
      open_base[entry.port] = 1'b0;
    if (phase == S_REWIND)
      open_base[disc_port_q] = 1'b0;
  end

  // A refused take leaves the frame open, and a merged frame is open or
  // opening, so only the bit of a commit changes.
  always_comb begin
    frame_open_next = open_base;
    if (merging && refused && commit_base)
      frame_open_next[entry.port] = 1'b1;
  end

  always_comb begin
    scan_port = '0;
    scan_open = 1'b0;
    for (int p = NPORTS - 1; p >= 0; p--)
      if (scan_mask[p]) begin
        scan_port = 3'(p);
        scan_open = frame_open[p];
      end
  end

  always_comb begin
    case (phase)
      S_INIT_NEXT:
        run_base = alloc_valid && init_port == 3'(NPORTS - 1) && scan_mask == 0;
      S_FLUSH, S_SCAN, S_AFTER:
        run_base = scan_mask == 0;
      S_RUN:
        run_base = in_ready &&
                   !(entry_valid && entry.kind == ENTRY_ABORT && entry.abort_mask != 0) &&
                   !(merging && (discard_base || commit_base && flush_later));
      default:
        run_base = 1'b0;
    endcase

    entry_valid_next = in_ready ? in_valid : entry_valid;
    entry_kind_next  = in_ready ? in_entry.kind : entry.kind;
    entry_first_next = in_ready ? in_entry.sos && in_entry.first : entry.sos && entry.first;
    hold_base        = entry_valid_next && entry_kind_next == ENTRY_DATA && entry_first_next &&
                       open_base[entry_port_next];
    ready_base       = run_base && !lost_edge && !hold_base;
    open_q_base      = open_base[entry_port_next];
  end

  always_ff @(posedge clk) begin
    open_q     <= open_q_base || merging && refused && commit_base && entry_port_next == entry.port;
    read_port  <= phase == S_SCAN && scan_mask != 0 && scan_open ? scan_port : entry_port_next;
    selected   <= selected_next;
    owed_small <= selected_next.remaining[13:5] == '0;
  end

  // The discard record and the descriptor are loaded in every run cycle, so
  // their enables wait on no frame check. Each is read only after S_RUN has
  // been left or with commit_valid, and S_FLUSH keeps the descriptor.
  always_ff @(posedge clk)
    if (phase == S_RUN) begin
      victim      <= victim_of(next);
      commit_port <= entry.port;
      commit_desc <= '{spare: '0, start_page: next.start_page, start_byte: next.start_byte,
                       length: next.declared};
    end else if (phase == S_CAPTURE) begin
      victim <= victim_of(work_valid && work_port == disc_port_q ? work : load_value);
    end

`ifndef SYNTHESIS
  // LOOKAHEAD CHECKS
  // Simulation stops if a registered copy differs from its source.
  port_state_t loaded_check, selected_check;

  always_ff @(posedge clk)
    loaded_check <= load_value;

  always_comb begin
    selected_check          = use_work ? work : loaded_check;
    selected_check.tail     = selected.tail;
    selected_check.restored = selected.restored;
  end

  always_ff @(posedge clk)
    if (!rst) begin
      if (in_ready != (phase == S_RUN && scan_mask == 0 &&
                       !(entry_valid && entry.kind == ENTRY_DATA && entry.sos && entry.first &&
                         frame_open[entry.port])))
        $error("seg_packer: in_ready %b does not match the phase and the entry", in_ready);
      if (entry_valid && open_q != frame_open[entry.port])
        $error("seg_packer: open_q %b, frame_open of port %0d is %b", open_q, entry.port,
               frame_open[entry.port]);
      if (active && (selected != selected_check || owed_small != (selected.remaining < 14'd32)))
        $error("seg_packer: selected state of port %0d differs from its source", entry.port);
      if (entry_valid && frame_small != (entry.frame_len < 14'd32))
        $error("seg_packer: frame_small %b for a frame of %0d bytes", frame_small, entry.frame_len);
      if (phase == S_CAPTURE && load_port != disc_port_q)
        $error("seg_packer: capture reads port %0d for port %0d", load_port, disc_port_q);
    end
`endif

  // ALLOCATION
  always_comb begin
    alloc_pop  = 1'b0;
    alloc_port = entry.port;
    if (phase == S_INIT_CURRENT || phase == S_INIT_NEXT) begin
      alloc_pop  = alloc_valid && (phase == S_INIT_NEXT || qm_ready);
      alloc_port = init_port;
    end else if (merging && page_done && take_ok && !length_over) begin
      alloc_pop = 1'b1;
    end
  end

  // Link writes of the initial pages and of every page entry
  page_t init_current;

  always_ff @(posedge clk) begin
    if (phase == S_INIT_CURRENT) init_current <= alloc_page;
    if (phase == S_INIT_NEXT) begin
      link_page <= init_current;
      link_next <= alloc_page;
    end else begin
      link_page <= current.prefetched;
      link_next <= alloc_page;
    end
  end

  // STORE WRITES
  // A discard at a segment end still writes the merge result, which the
  // rewind overwrites before the port is loaded again. The initial and
  // rewind values come from registers and are chosen by the phase alone, so
  // the merge result passes a single mux.
  logic        restore;
  port_state_t restore_value;

  always_comb begin
    restore                = phase == S_INIT_NEXT || phase == S_REWIND;
    restore_value          = '0;
    restore_value.tail     = next.tail;
    restore_value.restored = 1'b1;
    if (phase == S_INIT_NEXT) begin
      restore_value.page       = init_current;
      restore_value.prefetched = alloc_page;
    end else begin
      restore_value.page       = victim.start_page;
      restore_value.offset     = victim.start_byte;
      restore_value.prefetched = victim.saved_prefetched;
    end
  end

  always_comb begin
    store_we    = merging && entry.eos;
    store_port  = entry.port;
    store_value = restore ? restore_value : next;
    if (phase == S_INIT_NEXT) begin
      store_we   = alloc_valid;
      store_port = init_port;
    end else if (phase == S_REWIND) begin
      store_we   = 1'b1;
      store_port = disc_port_q;
    end
  end

  // The initial pages start with an empty tail.
  always_comb begin
    saved_we    = merging && opening;
    saved_port  = entry.port;
    saved_value = current.tail;
    if (phase == S_INIT_NEXT) begin
      saved_we    = alloc_valid;
      saved_port  = init_port;
      saved_value = '0;
    end
  end

  always_ff @(posedge clk)
    if (saved_we) saved_tail[saved_port] <= saved_value;

  // BUFFER WRITE
  // Every write in S_RUN is the low word of the merge: a completed word, or
  // the partial tail of a commit, which lies in the same word because it did
  // not reach a word end. Only the enable depends on the frame checks.
  always_ff @(posedge clk) begin
    if (phase == S_FLUSH) begin
      wr_addr <= flush_addr;
      wr_data <= flush_word;
    end else begin
      wr_addr <= word_addr;
      wr_data <= merged[255:0];
    end
    if (active) begin
      flush_addr <= {next.page, next.offset[7:5]};
      flush_word <= {120'h0, merged[391:256]};
    end
  end

  // WORKING REGISTER
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      work_valid <= 1'b0;
      work_port  <= '0;
      use_work   <= 1'b0;
    end else begin
      work_valid <= work_valid_next;
      work_port  <= work_port_next;
      use_work   <= use_work_next;
    end

  always_ff @(posedge clk) begin
    if (merging) work <= next;
    if (in_ready) begin
      entry         <= in_entry;
      entry_one_hot <= 8'(1) << in_entry.port;
      frame_small   <= in_entry.frame_len[13:5] == '0;
    end
    loaded_tail <= load_value.restored ? saved_tail[load_port] : load_value.tail;
  end

endmodule
