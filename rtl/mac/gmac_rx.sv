// Receive framing of one MAC: SFD hunt, FCS check and strip, 9-byte words.
module gmac_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        count_rst,      // power-on only

  input  logic [7:0]  rxd,            // from the DDR registers, {falling, rising} nibble
  input  logic        rx_dv,
  input  logic        rx_er,

  output logic        out_valid,
  input  logic        out_ready,
  input  logic        out_open,       // the crossing FIFO is open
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
  // already on the pins is never taken for an idle line. Three stages,
  // because the pins are on the die edge and the frame logic sits near the
  // crossing FIFO, and on ports 6 and 7 the route between them is longer
  // than a cycle.
  logic [7:0] pin_byte, mid_byte, in_byte;
  logic       pin_dv, mid_dv, in_dv;
  logic       pin_er, mid_er, in_er;

  always_ff @(posedge clk) begin
    pin_byte <= rxd;
    pin_dv   <= rx_dv;
    pin_er   <= rx_er;
    mid_byte <= pin_byte;
    mid_dv   <= pin_dv;
    mid_er   <= pin_er;
    in_byte  <= mid_byte;
    in_dv    <= mid_dv;
    in_er    <= mid_er;
  end

  // FRAME STATE
  typedef enum logic [1:0] {S_WAIT, S_IDLE, S_PRE, S_FRAME} state_t;

  state_t      state;
  logic [13:0] wire_count;             // frame bytes after the SFD, FCS included
  logic        have_data;              // four bytes held, so the next one pushes
  logic        at_max;                 // wire_count is WIRE_MAX
  logic        runt;                   // wire_count below WIRE_MIN
  logic        frame_data;             // a data byte of this frame is in the pack
  logic [31:0] crc;
  logic        er_seen;
  logic [31:0] delay;                  // last four frame bytes, oldest in 7:0

  // The pack lanes are written without clearing, and pack_lanes masks the
  // stale ones as a word leaves.
  logic [71:0] pack_data;
  logic [8:0]  pack_lanes;             // filled lanes, from lane 0 up
  logic [3:0]  pack_count;
  logic        pack_end;               // pack holds a finished end word
  logic        pack_bad;

  logic        out_free;
  logic        frame_byte;
  logic        frame_done;
  logic        oversize;
  logic        push;
  logic        restart;
  logic        blocked;
  logic        move_end;
  logic        good_fcs;
  logic [8:0]  lane_write;
  logic [71:0] pack_masked;

  assign out_free   = !out_valid || out_ready;
  assign frame_byte = state == S_FRAME && in_dv;
  assign frame_done = state == S_FRAME && !in_dv;
  assign oversize   = frame_byte && at_max;
  assign push       = frame_byte && !at_max && have_data;
  assign restart    = pack_end || pack_lanes[8];
  assign good_fcs   = crc == FCS_RESIDUE;

  // A byte with nowhere to go cuts the frame. That happens when the pack
  // is full, or still holds the end word of the previous frame, while the
  // output register waits for the FIFO.
  assign blocked  = push && restart && !out_free && out_open;
  assign move_end = pack_end && out_free;

  for (genvar i = 0; i < WORD_BYTES; i++) begin : g_lane
    logic next_lane;
    assign next_lane = i == 0 ? !pack_lanes[0] : pack_lanes[i-1] && !pack_lanes[i];
    assign lane_write[i] = push && !blocked && (restart ? i == 0 : next_lane);
    assign pack_masked[8*i +: 8] = pack_lanes[i] ? pack_data[8*i +: 8] : 8'h00;

    always_ff @(posedge clk)
      if (lane_write[i]) pack_data[8*i +: 8] <= delay[7:0];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= S_WAIT;
      pack_lanes <= '0;
      pack_count <= '0;
      pack_end   <= 1'b0;
      pack_bad   <= 1'b0;
      out_valid  <= 1'b0;
      out_end    <= 1'b0;
      out_bad    <= 1'b0;
    end else begin
      if (out_valid && out_ready) out_valid <= 1'b0;

      // Finished end word to the output
      if (move_end) begin
        out_valid  <= 1'b1;
        out_data   <= pack_masked;
        out_count  <= pack_count;
        out_end    <= 1'b1;
        out_bad    <= pack_bad;
        pack_end   <= 1'b0;
        pack_lanes <= '0;
        pack_count <= '0;
      end

      case (state)
        S_WAIT:
          if (!in_dv) state <= S_IDLE;

        S_IDLE:
          if (in_dv) state <= state_t'(in_byte == 8'h55 ? S_PRE : S_WAIT);

        S_PRE:
          if (!in_dv) state <= S_IDLE;
          else if (in_byte == 8'hD5) begin
            wire_count <= '0;
            have_data  <= 1'b0;
            at_max     <= 1'b0;
            runt       <= 1'b1;
            frame_data <= 1'b0;
            crc        <= '1;
            er_seen    <= in_er;
            state      <= S_FRAME;
          end else if (in_byte != 8'h55) state <= S_WAIT;

        S_FRAME:
          if (frame_done) begin
            if (frame_data) begin
              pack_end <= 1'b1;
              pack_bad <= runt || er_seen || !good_fcs;
            end
            state <= S_IDLE;
          end else if (oversize) begin
            pack_end <= 1'b1;
            pack_bad <= 1'b1;
            state    <= S_WAIT;
          end else begin
            wire_count <= wire_count + 1'b1;
            have_data  <= have_data || wire_count == 14'd3;
            at_max     <= wire_count == 14'(WIRE_MAX - 1);
            runt       <= wire_count < 14'(WIRE_MIN - 1);
            crc        <= crc_byte(crc, in_byte);
            er_seen    <= er_seen || in_er;
            delay      <= {in_byte, delay[31:8]};
          end

        default: state <= S_WAIT;
      endcase

      // DATA BYTE INTO THE PACK
      if (push) begin
        if (blocked) begin
          if (!pack_end) begin
            pack_end <= 1'b1;
            pack_bad <= 1'b1;
          end
          state <= S_WAIT;
        end else begin
          frame_data <= 1'b1;
          if (restart) begin
            // A full word leaves here. An end word leaves through move_end.
            if (!pack_end) begin
              out_valid <= 1'b1;
              out_data  <= pack_data;
              out_count <= 4'(WORD_BYTES);
              out_end   <= 1'b0;
              out_bad   <= 1'b0;
            end
            pack_lanes <= 9'b1;
            pack_count <= 4'd1;
          end else begin
            pack_lanes <= {pack_lanes[7:0], 1'b1};
            pack_count <= pack_count + 1'b1;
          end
        end
      end

      // A closed crossing FIFO is empty when it opens again, so words still
      // held here would arrive without the start of their frame. They are
      // dropped with the rest of the frame, which the return buffer cuts.
      if (!out_open) begin
        out_valid  <= 1'b0;
        pack_end   <= 1'b0;
        pack_lanes <= '0;
        pack_count <= '0;
        if (state == S_FRAME) state <= S_WAIT;
      end
    end

  // EVENTS AND BYTE COUNT
  // These flops see power-on only, so an event raised just before rst
  // still reaches its counter together with its bytes.
  logic        add_valid;
  logic [13:0] add_bytes;

  always_ff @(posedge clk or posedge count_rst)
    if (count_rst) begin
      ev_ok      <= 1'b0;
      ev_fcs     <= 1'b0;
      ev_len     <= 1'b0;
      ev_err     <= 1'b0;
      ev_overrun <= 1'b0;
      add_valid  <= 1'b0;
      add_bytes  <= '0;
      byte_count <= '0;
    end else begin
      ev_overrun <= blocked;
      ev_len     <= oversize || frame_done && runt;
      ev_err     <= frame_done && !runt && er_seen;
      ev_fcs     <= frame_done && !runt && !er_seen && !good_fcs;
      ev_ok      <= frame_done && !runt && !er_seen && good_fcs;
      add_valid  <= frame_done && !runt && !er_seen && good_fcs;
      add_bytes  <= wire_count - 14'd4;
      if (add_valid) byte_count <= byte_count + 32'(add_bytes);
    end

endmodule
