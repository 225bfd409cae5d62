// Transmit framing of one MAC: start rules, preamble, FCS, IFG and cut-off.
// verilator lint_off PROCASSINIT
module gmac_tx
  import hnic_pkg::*;
(
  input  logic        clk,
  input  logic        rst,            // synchronous, already in clk

  input  logic        fifo_open,
  input  logic        fifo_valid,
  input  logic [8:0]  fifo_entry,
  input  logic [11:0] fifo_pos,
  input  logic [2:0]  fifo_kind,      // start, good end, bad end
  output logic        fifo_pop,
  input  logic [11:0] fifo_written,
  output logic        peek_req,
  output logic [11:0] peek_pos,
  input  logic        peek_valid,
  input  logic        peek_good,

  output logic [7:0]  txd,
  output logic        tx_en,
  output logic        tx_er,

  output logic        ev_ok,
  output logic        ev_cut,
  output logic        ev_drop,

  input  logic        pause,          // start no frame, synchronized request
  output logic        paused          // line idle and held
);

  localparam int IFG_BYTES  = 12;
  localparam int LINE_DEPTH = 6;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return c;
  endfunction

  // Entry handed from the start gate to the line
  typedef struct packed {
    logic       data;
    logic       start;                 // frame cleared to start
    logic       drop;                  // frame dropped before its start
    logic       stop;                  // start or drop
    logic       good;                  // good end
    logic       ends;                  // good or bad end
    logic       last;                  // last data byte, or start of an empty frame
    logic [7:0] value;
  } line_t;

  // START GATE
  // The gate applies the start rules by the FIFO read port, and everything it
  // hands to the line goes through the send register. The line state then
  // takes no input from the EBR side but flops, wherever the two are placed.
  localparam int G_IDLE   = 0;
  localparam int G_LEN_LO = 1;
  localparam int G_LEN_HI = 2;
  localparam int G_WAIT   = 3;
  localparam int G_PEEK   = 4;
  localparam int G_GO     = 5;
  localparam int G_PASS   = 6;
  localparam int G_DROP   = 7;
  localparam int G_SKIP   = 8;

  logic [8:0]  gate = 9'(1 << G_IDLE); // one-hot
  logic [8:0]  gate_next;
  logic        closed;
  logic        is_start, is_end;
  logic        credit_ok;
  logic        go;                     // start token due
  logic        drop;                   // drop marker due
  logic        push;
  logic [7:0]  length_low;
  logic [13:0] length;                 // valid in G_LEN_HI
  logic [11:0] data_base;
  logic [11:0] filled;
  logic [13:0] need;
  logic [13:0] whole;
  logic        enough;                 // filled >= need, one cycle old
  logic        complete;               // filled >= whole, one cycle old
  logic [13:0] remain;
  logic        remain_one;
  logic        empty_frame;

  assign closed   = !fifo_open;
  assign is_start = fifo_kind[2];
  assign is_end   = fifo_kind[1] || fifo_kind[0];

  assign fifo_pop = fifo_valid && (gate[G_IDLE] || gate[G_LEN_LO] || gate[G_LEN_HI] ||
                                   !is_start && (gate[G_SKIP] || gate[G_PASS] && credit_ok));

  // A decision is handed on in the cycle it is made, and G_GO and G_DROP
  // only hold it while the line queue has no room.
  assign go   = gate[G_WAIT] && enough && !complete || gate[G_PEEK] && peek_valid && peek_good ||
                gate[G_GO];
  assign drop = gate[G_PEEK] && peek_valid && !peek_good || gate[G_DROP];
  assign push = credit_ok && (go || drop || gate[G_PASS] && fifo_valid && !is_start);

  always_comb begin
    gate_next = '0;
    gate_next[G_IDLE]   = gate[G_IDLE] && !(fifo_valid && is_start) ||
                          gate[G_PASS] && fifo_valid && is_start ||
                          gate[G_SKIP] && fifo_valid && (is_start || is_end);
    gate_next[G_LEN_LO] = gate[G_IDLE] && fifo_valid && is_start || gate[G_LEN_LO] && !fifo_valid;
    gate_next[G_LEN_HI] = gate[G_LEN_LO] && fifo_valid || gate[G_LEN_HI] && !fifo_valid;
    gate_next[G_WAIT]   = gate[G_LEN_HI] && fifo_valid || gate[G_WAIT] && !enough;
    gate_next[G_PEEK]   = gate[G_WAIT] && enough && complete || gate[G_PEEK] && !peek_valid;
    gate_next[G_GO]     = go && !credit_ok;
    gate_next[G_PASS]   = go && credit_ok || gate[G_PASS] && !(fifo_valid && is_start);
    gate_next[G_DROP]   = drop && !credit_ok;
    gate_next[G_SKIP]   = drop && credit_ok || gate[G_SKIP] && !(fifo_valid && (is_start || is_end));
    if (closed) gate_next = 9'(1 << G_IDLE);
  end

  always_ff @(posedge clk) gate <= gate_next;

  // Frame length and start levels
  assign length = {fifo_entry[5:0], length_low};

  always_ff @(posedge clk) begin
    if (gate[G_IDLE]) data_base <= fifo_pos + 12'd4;
    if (gate[G_LEN_LO]) length_low <= fifo_entry[7:0];
    if (gate[G_LEN_HI]) begin
      whole    <= length + 14'd1;
      need     <= length <= 14'(TXF_WHOLE_MAX) ? length + 14'd1 : 14'(TXF_START_LEVEL);
      peek_pos <= data_base + length[11:0];
    end
  end

  // Entries of the frame already in the FIFO, one cycle old so never ahead.
  // The compares are registered too, and enough stays low in the first
  // cycle of G_WAIT, when need is new.
  always_ff @(posedge clk) begin
    filled   <= fifo_written - data_base;
    enough   <= gate[G_WAIT] && 14'(filled) >= need;
    complete <= 14'(filled) >= whole;
  end

  assign peek_req = gate[G_PEEK];

  // Data bytes still to pass, for the last-byte flag
  always_ff @(posedge clk)
    if (gate[G_LEN_HI]) begin
      remain      <= length;
      remain_one  <= length == 14'd1;
      empty_frame <= length == 14'd0;
    end else if (gate[G_PASS] && credit_ok && fifo_valid && !fifo_entry[8]) begin
      remain      <= remain - 1'b1;
      remain_one  <= remain == 14'd2;
    end

  // SEND REGISTER AND CREDITS
  // Credits come back from the line queue through two registers, one at
  // each end of the route. With the send register that is a round trip of
  // four cycles, so four queue entries keep one entry per cycle flowing. The
  // other two let the gate run two entries ahead of the line, which it needs
  // to clear the next frame within the IFG.
  line_t                 send;
  logic                  send_valid;
  logic                  line_pop;
  logic                  popped;       // line side
  logic                  returned;     // gate side
  logic [LINE_DEPTH-1:0] credit;       // thermometer

  assign credit_ok = credit[0] || returned;

  always_ff @(posedge clk)
    if (closed) begin
      send_valid <= 1'b0;
      returned   <= 1'b0;
      credit     <= '1;
    end else begin
      send_valid <= push;
      returned   <= popped;
      if (push && !returned) credit <= credit >> 1;
      else if (returned && !push) credit <= {credit[LINE_DEPTH-2:0], 1'b1};
    end

  always_ff @(posedge clk) begin
    send.data  <= gate[G_PASS] && !fifo_entry[8];
    send.start <= go;
    send.drop  <= drop;
    send.stop  <= go || drop;
    send.good  <= gate[G_PASS] && fifo_kind[1];
    send.ends  <= gate[G_PASS] && is_end;
    send.last  <= gate[G_PASS] ? remain_one : empty_frame;
    send.value <= fifo_entry[7:0];
  end

  // LINE QUEUE
  // A shift register with a thermometer of slots in use, so the head and its
  // valid flag are flops. The line acts on a closed FIFO one cycle late,
  // through abort, and clears the queue then.
  logic                  abort = 1'b1;
  line_t                 queue [LINE_DEPTH];
  logic [LINE_DEPTH-1:0] queue_full;
  logic [LINE_DEPTH-1:0] queue_load;
  line_t                 head;
  logic                  valid;

  always_ff @(posedge clk) abort <= rst || !fifo_open;

  assign head  = queue[0];
  assign valid = queue_full[0];

  always_comb
    for (int i = 0; i < LINE_DEPTH; i++) begin
      logic above, below;
      above = i < LINE_DEPTH - 1 ? queue_full[i+1] : 1'b0;
      below = i > 0 ? queue_full[i-1] : 1'b1;
      queue_load[i] = send_valid && (line_pop ? queue_full[i] && !above : !queue_full[i] && below);
    end

  always_ff @(posedge clk)
    if (abort) queue_full <= '0;
    else if (send_valid && !line_pop) queue_full <= {queue_full[LINE_DEPTH-2:0], 1'b1};
    else if (line_pop && !send_valid) queue_full <= {1'b0, queue_full[LINE_DEPTH-1:1]};

  always_ff @(posedge clk)
    for (int i = 0; i < LINE_DEPTH; i++) begin
      if (queue_load[i]) queue[i] <= send;
      else if (line_pop && i < LINE_DEPTH - 1) queue[i] <= queue[i+1];
    end

  always_ff @(posedge clk) popped <= line_pop;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!abort && send_valid && queue_full[LINE_DEPTH-1] && !line_pop)
      $error("gmac_tx: entry sent to a full line queue");
`endif

  // LINE STATE
  // One-hot. The line logic has no reset of its own. It starts from its
  // configuration value and treats a reset like a closed FIFO, so a frame in
  // flight still ends with the cut-off sequence.
  typedef enum logic [6:0] {
    S_IDLE  = 7'b000_0001,
    S_HOLD  = 7'b000_0010,
    S_PRE   = 7'b000_0100,
    S_DATA  = 7'b000_1000,
    S_END   = 7'b001_0000,
    S_FCS   = 7'b010_0000,
    S_DRAIN = 7'b100_0000
  } state_t;

  state_t      state = S_IDLE;
  logic        idle, hold, preamble, sending, ending, trailer, draining;
  logic [3:0]  ifg = '0;
  logic [2:0]  count = '0;
  logic        empty;                  // frame without data bytes
  logic        cut;
  logic        drain_after;
  logic [31:0] crc;
  logic        send_byte;              // data byte to the line this cycle
  logic        good_end;
  logic [7:0]  line_txd;
  logic        line_en, line_er;
  logic        done;                   // last FCS byte this cycle
  logic        to_idle, to_hold, to_pre, to_data, to_end, to_fcs, to_drain;

  assign {draining, trailer, ending, sending, preamble, hold, idle} = state;

  // Entries are popped during an abort too. The queue is cleared in that
  // cycle anyway, and the gate ignores credits while the FIFO is closed.
  // A pause keeps the head of the queue, start or drop marker, until it ends.
  assign line_pop = valid && (idle && !pause || sending && head.data || ending && head.ends ||
                              draining && !head.stop);

  assign send_byte = sending && valid && head.data && !abort;
  assign good_end  = valid && head.good && !abort;
  assign done      = trailer && count == 3'd3;

  assign to_idle  = idle && !(valid && head.start && !abort && !pause) ||
                    hold && abort ||
                    done && !(drain_after && !abort) ||
                    draining && (abort || valid && (head.stop || head.ends));
  assign to_hold  = idle && valid && head.start && !abort && !pause || hold && !abort && ifg != '0;
  assign to_pre   = hold && !abort && ifg == '0 || preamble && !abort && count != 3'd7;
  assign to_data  = preamble && !abort && count == 3'd7 && !empty || send_byte && !head.last;
  assign to_end   = preamble && !abort && count == 3'd7 && empty || send_byte && head.last;
  assign to_fcs   = preamble && abort || sending && !send_byte || ending || trailer && !done;
  assign to_drain = done && drain_after && !abort ||
                    draining && !abort && !(valid && (head.stop || head.ends));

  always_ff @(posedge clk)
    state <= state_t'({to_drain, to_fcs, to_end, to_data, to_pre, to_hold, to_idle});

  always_ff @(posedge clk) begin
    if (idle) empty <= head.last;

    if (hold || preamble && abort) count <= '0;
    else if (preamble || trailer) count <= count + 1'b1;
    else count <= 3'd1;

    if (done) ifg <= 4'(IFG_BYTES - 1);
    else if (ifg != '0) ifg <= ifg - 1'b1;

    if (hold) crc <= '1;
    else if (send_byte) crc <= crc_byte(crc, head.value);
    else if (sending || ending || trailer) crc <= crc >> 8;

    // Cut flags are written in every cycle of these states, and the cycle
    // that leaves for S_FCS sets them for the frame.
    if (preamble) begin
      cut         <= 1'b1;
      drain_after <= 1'b0;
    end else if (sending) begin
      cut         <= 1'b1;
      drain_after <= !abort;
    end else if (ending) begin
      cut         <= !good_end;
      drain_after <= !abort && !(valid && head.ends);
    end
  end

  // A cut sends the CRC register without its final inversion, which is the
  // inverse of the correct FCS.
  always_ff @(posedge clk) begin
    line_en <= preamble || sending || ending || trailer;
    line_er <= sending && !send_byte || ending && !good_end || trailer && cut;
    if (preamble) line_txd <= count == 3'd7 ? 8'hD5 : 8'h55;
    else if (send_byte) line_txd <= head.value;
    else if (ending && good_end || trailer && !cut) line_txd <= ~crc[7:0];
    else if (sending || ending || trailer) line_txd <= crc[7:0];
    else line_txd <= 8'h00;

    ev_ok   <= done && !cut;
    ev_cut  <= preamble && abort || sending && !send_byte || ending && !good_end;
    ev_drop <= idle && valid && head.drop && !abort && !pause;
  end

  // PAUSE
  // Granted once the line is idle and the last byte has left the output
  // registers, so the TXC delay can move while TX_EN is low at the pins.
  logic paused_line = 1'b0;

  always_ff @(posedge clk) paused_line <= pause && idle && !line_en && !tx_en;

  assign paused = paused_line;

  // OUTPUT REGISTERS
  // A second stage without logic, so the line state need not sit at the
  // pins and the route from it to the ODDRs can take most of a cycle.
  always_ff @(posedge clk) begin
    txd   <= line_txd;
    tx_en <= line_en;
    tx_er <= line_er;
  end

endmodule
