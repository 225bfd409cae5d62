// Receive framing of one MAC: SFD hunt, FCS check and strip, 9-byte words.
module gmac_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        count_rst,      // power-on only

  input  logic [7:0]  rxd,            // from the DDR registers, {falling, rising} nibble
  input  logic        rx_dv,
  input  logic        rx_er,

  output logic        out_valid,      // push, one cycle a word
  input  logic        out_ready,      // registered at the FIFO, READY_FREE 3
  input  logic        out_open,       // the crossing FIFO is open, registered there too
  output logic [71:0] out_data,
  output logic [3:0]  out_count,
  output logic        out_end,
  output logic        out_bad,

  output logic        ev_ok,
  output logic        ev_fcs,
  output logic        ev_len,
  output logic        ev_err,
  output logic        ev_overrun,
  output logic [31:0] byte_count      // data bytes of good frames, wraps
);

  localparam int          WIRE_MIN    = 64;
  localparam int          WIRE_MAX    = 9216;
  localparam int          WORD_BYTES  = 9;
  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB_20E3;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return c;
  endfunction

  // PIN SAMPLES
  // No reset here, so the first sample after rst is a real one and a frame
  // already on the pins is never taken for an idle line. The pins are on the
  // die edge and the frame logic sits near the crossing FIFO, so the route
  // between them can take most of a cycle wherever the placer cuts it. The
  // samples therefore feed only shallow logic up to the pack, and the byte
  // compares and the CRC term of the byte are taken a stage early.
  logic [7:0]  pin_byte, mid_byte, in_byte;
  logic        pin_dv, mid_dv, in_dv;
  logic        pin_er, mid_er, in_er;
  logic        in_preamble;             // in_byte is 0x55
  logic        in_sfd;                  // in_byte is 0xD5
  logic [31:0] in_term;                 // CRC term of in_byte alone

  always_ff @(posedge clk) begin
    pin_byte    <= rxd;
    pin_dv      <= rx_dv;
    pin_er      <= rx_er;
    mid_byte    <= pin_byte;
    mid_dv      <= pin_dv;
    mid_er      <= pin_er;
    in_byte     <= mid_byte;
    in_dv       <= mid_dv;
    in_er       <= mid_er;
    in_preamble <= mid_byte == 8'h55;
    in_sfd      <= mid_byte == 8'hD5;
    in_term     <= crc_byte('0, mid_byte);
  end

  // FRAME STATE
  // The framing half takes a byte a cycle and hands data bytes and frame
  // ends to the pack half one cycle later.
  typedef enum logic [1:0] {S_WAIT, S_IDLE, S_PRE, S_FRAME} state_t;

  state_t      state;
  logic [13:0] wire_count;             // frame bytes after the SFD, FCS included
  logic        have_data;              // four bytes held, so the next one pushes
  logic        at_max;                 // wire_count is WIRE_MAX
  logic        runt;                   // wire_count below WIRE_MIN
  logic [31:0] crc;
  logic        crc_good;               // crc of the cycle before is the residue
  logic        er_seen;
  logic [31:0] delay;                  // last four frame bytes, oldest in 7:0
  logic        cut;                    // the pack half dropped this frame

  logic        frame_byte;
  logic        frame_done;
  logic        oversize;
  logic        frame_start;

  assign frame_byte  = state == S_FRAME && in_dv;
  assign frame_done  = state == S_FRAME && !in_dv;
  assign oversize    = frame_byte && at_max;
  assign frame_start = state == S_PRE && in_dv && in_sfd;

  // The CRC is linear, so the term of the byte is added to that of the
  // register.
  always_ff @(posedge clk) begin
    crc_good <= crc == FCS_RESIDUE;
    if (frame_start) begin
      wire_count <= '0;
      have_data  <= 1'b0;
      at_max     <= 1'b0;
      runt       <= 1'b1;
      crc        <= '1;
      er_seen    <= in_er;
    end else if (frame_byte && !at_max) begin
      wire_count <= wire_count + 1'b1;
      have_data  <= have_data || wire_count == 14'd3;
      at_max     <= wire_count == 14'(WIRE_MAX - 1);
      runt       <= wire_count < 14'(WIRE_MIN - 1);
      crc        <= crc_byte(crc, 8'h00) ^ in_term;
      er_seen    <= er_seen || in_er;
      delay      <= {in_byte, delay[31:8]};
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) state <= S_WAIT;
    else if (cut && state == S_FRAME) state <= S_WAIT;
    else
      case (state)
        S_WAIT:  if (!in_dv) state <= S_IDLE;
        S_IDLE:  if (in_dv) state <= in_preamble ? S_PRE : S_WAIT;
        S_PRE:
          if (!in_dv) state <= S_IDLE;
          else if (in_sfd) state <= S_FRAME;
          else if (!in_preamble) state <= S_WAIT;
        S_FRAME:
          if (frame_done) state <= S_IDLE;
          else if (oversize) state <= S_WAIT;
        default: state <= S_WAIT;
      endcase

  // HAND-OVER TO THE PACK
  // wire_count, runt, er_seen and crc_good hold their frame end values for
  // the cycle after frame_done, because the next SFD is two bytes away.
  logic       push_byte;               // byte_in is a data byte
  logic [7:0] byte_in;
  logic       end_in;                  // the frame ended
  logic       over_in;                 // the frame reached WIRE_MAX + 1 bytes
  logic       start_in;                // a frame started
  logic       abandon_in;              // cut stopped a frame before its end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      push_byte  <= 1'b0;
      end_in     <= 1'b0;
      over_in    <= 1'b0;
      start_in   <= 1'b0;
      abandon_in <= 1'b0;
    end else begin
      push_byte  <= frame_byte && !at_max && have_data;
      end_in     <= frame_done;
      over_in    <= oversize;
      start_in   <= frame_start;
      abandon_in <= cut && state == S_FRAME;
    end

  always_ff @(posedge clk) byte_in <= delay[7:0];

  // FIFO FLAGS
  // The crossing FIFO may be placed far away, so its flags arrive here
  // through a register at each end and nothing below sees them directly.
  logic ready_in;
  logic open_in;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ready_in <= 1'b0;
      open_in  <= 1'b0;
    end else begin
      ready_in <= out_ready;
      open_in  <= out_open;
    end

  // PACK
  // The pack lanes are written without clearing, and pack_lanes masks the
  // stale ones as a word leaves.
  logic [71:0] pack_data;
  logic [8:0]  pack_lanes;             // filled lanes, from lane 0 up
  logic [3:0]  pack_count;
  logic        pack_end;               // pack holds a finished end word
  logic        pack_bad;
  logic        frame_data;             // a data byte of this frame is in the pack
  logic        dropping;               // rest of the frame is dropped, its event given
  logic        receiving;              // between the start and the end of a frame

  logic        out_full;               // output register holds a word not yet pushed
  logic        out_free;               // !out_full || out_valid, kept as a register
  logic        push;
  logic        ended;
  logic        too_long;
  logic        restart;
  logic        blocked;
  logic        move_end;
  logic        out_load;               // output register takes a word
  logic [8:0]  lane_write;
  logic [71:0] pack_masked;

  assign push     = push_byte && !dropping;
  assign ended    = end_in && !dropping;
  assign too_long = over_in && !dropping;
  assign restart  = pack_end || pack_lanes[8];

  // A byte with nowhere to go cuts the frame. That happens when the pack
  // is full, or still holds the end word of the previous frame, while the
  // output register waits for the FIFO. open_in is left out, because a
  // closed FIFO clears the pack and drops the frame anyway, and the
  // overrun count takes it in after its register.
  assign blocked  = push && restart && !out_free;
  assign move_end = pack_end && out_free;

  for (genvar i = 0; i < WORD_BYTES; i++) begin : g_lane
    logic next_lane;
    assign next_lane = i == 0 ? !pack_lanes[0] : pack_lanes[i-1] && !pack_lanes[i];
    assign lane_write[i] = push && !blocked && (restart ? i == 0 : next_lane);
    assign pack_masked[8*i +: 8] = pack_lanes[i] ? pack_data[8*i +: 8] : 8'h00;

    always_ff @(posedge clk)
      if (lane_write[i]) pack_data[8*i +: 8] <= byte_in;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pack_lanes <= '0;
      pack_count <= '0;
      pack_end   <= 1'b0;
      pack_bad   <= 1'b0;
      dropping   <= 1'b0;
      receiving  <= 1'b0;
      cut        <= 1'b0;
      out_full   <= 1'b0;
      out_valid  <= 1'b0;
      out_free   <= 1'b1;
    end else begin
      cut       <= blocked || !open_in;
      out_full  <= out_load || out_full && !out_valid;
      out_valid <= (out_load || out_full && !out_valid) && ready_in;

      // out_valid sits with the FIFO's push, so out_free is its own
      // register rather than a gate on it.
      out_free  <= !open_in || ready_in || !(out_load || out_full && !out_valid);

      // Finished end word to the output
      if (move_end) begin
        pack_end   <= 1'b0;
        pack_lanes <= '0;
        pack_count <= '0;
      end

      // Frame end
      if (ended && frame_data) begin
        pack_end <= 1'b1;
        pack_bad <= runt || er_seen || !crc_good;
      end
      if (too_long) begin
        pack_end <= 1'b1;
        pack_bad <= 1'b1;
      end

      // Data byte into the pack
      if (push) begin
        if (blocked) begin
          if (!pack_end) begin
            pack_end <= 1'b1;
            pack_bad <= 1'b1;
          end
          dropping <= 1'b1;
        end else begin
          frame_data <= 1'b1;
          if (restart) begin
            // A full word leaves through out_load, an end word through
            // move_end.
            pack_lanes <= 9'b1;
            pack_count <= 4'd1;
          end else begin
            pack_lanes <= {pack_lanes[7:0], 1'b1};
            pack_count <= pack_count + 1'b1;
          end
        end
      end

      // A frame that starts while cut is high is counted at its start and
      // stopped by the framing half, so it is marked as dropped at once.
      if (end_in || over_in || abandon_in) receiving <= 1'b0;
      if (start_in) begin
        frame_data <= 1'b0;
        dropping   <= cut;
        receiving  <= 1'b1;
      end

      // A closed crossing FIFO is empty when it opens again, so words still
      // held here would arrive without the start of their frame. They are
      // dropped with the rest of the frame, which the return buffer cuts.
      if (!open_in) begin
        out_full   <= 1'b0;
        out_valid  <= 1'b0;
        pack_end   <= 1'b0;
        pack_lanes <= '0;
        pack_count <= '0;
        dropping   <= 1'b1;
      end
    end

  // OUTPUT REGISTER
  // Loaded whenever it is free and a word leaves, with no term of the cut
  // decision, because a blocked byte implies a busy output register. The
  // word is pushed in the cycle after ready_in is seen high, and the FIFO
  // takes every push.
  assign out_load = out_free && (pack_end || push && pack_lanes[8]);

  always_ff @(posedge clk)
    if (out_load) begin
      out_data  <= pack_end ? pack_masked : pack_data;
      out_count <= pack_end ? pack_count : 4'(WORD_BYTES);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_end <= 1'b0;
      out_bad <= 1'b0;
    end else if (out_load) begin
      out_end <= pack_end;
      out_bad <= pack_end && pack_bad;
    end

  // EVENTS AND BYTE COUNT
  // These flops see power-on only, so an event raised just before rst
  // still reaches its counter together with its bytes.
  logic        add_valid;
  logic [13:0] add_bytes;
  logic        overrun_cut;            // a data byte found no room
  logic        overrun_closed;         // a frame lost to a closed FIFO
  logic        finished;               // frame end that the FIFO can still take

  // A frame is lost to the closure when open_in is low as its start
  // reaches the pack, or was low one cycle earlier, because cut then stops
  // the framing half. A frame still open when open_in falls is lost too,
  // even if its end arrives in that cycle, because the pack is cleared.
  // dropping marks a frame already counted. The two overrun flops are ORed
  // after their registers to keep the cone of the blocked term as it was.
  // They never fire together, because overrun_cut needs open_in high.
  assign ev_overrun = overrun_cut || overrun_closed;
  assign finished   = ended && open_in;

  always_ff @(posedge clk or posedge count_rst)
    if (count_rst) begin
      ev_ok      <= 1'b0;
      ev_fcs     <= 1'b0;
      ev_len     <= 1'b0;
      ev_err     <= 1'b0;
      overrun_cut    <= 1'b0;
      overrun_closed <= 1'b0;
      add_valid  <= 1'b0;
      add_bytes  <= '0;
      byte_count <= '0;
    end else begin
      overrun_cut    <= blocked && open_in;
      overrun_closed <= start_in && (cut || !open_in) || receiving && !dropping && !open_in;
      ev_len     <= too_long && open_in || finished && runt;
      ev_err     <= finished && !runt && er_seen;
      ev_fcs     <= finished && !runt && !er_seen && !crc_good;
      ev_ok      <= finished && !runt && !er_seen && crc_good;
      add_valid  <= finished && !runt && !er_seen && crc_good;
      add_bytes  <= wire_count - 14'd4;
      if (add_valid) byte_count <= byte_count + 32'(add_bytes);
    end

endmodule
