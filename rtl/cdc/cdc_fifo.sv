// Asynchronous FIFO in LUT RAM with gray pointers and a reset handshake.
// verilator lint_off PROCASSINIT
module cdc_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4,
  parameter bit BLOCK_RAM  = 1'b0,     // EBR of 512 x 36 with a registered output, DEPTH_LOG2 9
  parameter int READY_FREE = 1         // free entries for wr_ready, above 1 the write flags are registered
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_peer_lost,  // read clock stopped, wr_clk domain
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_active,     // write side open, both sides out of reset

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_peer_lost,  // write clock stopped, rd_clk domain
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_active      // read side open, both sides out of reset
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  // Both pointers are gray registers without reset. A reset only stops their
  // increment, and an increment cut by an asynchronous reset changes one bit,
  // so the peer always reads a pointer that was really held. Each pointer is
  // cleared in a handshake while the peer ignores it.
  logic [PW-1:0] wr_gray = '0;
  logic [PW-1:0] rd_gray = '0;

  (* async_reg = "true" *) logic [PW-1:0] rd_gray_w1 = '0, rd_gray_w2 = '0;
  (* async_reg = "true" *) logic [PW-1:0] wr_gray_r1 = '0, wr_gray_r2 = '0;
  (* async_reg = "true" *) logic [1:0] ack_w = '0, down_w = '0;
  (* async_reg = "true" *) logic [1:0] req_r = '0;

  // WRITE SIDE
  // CLOSED: pointer cleared once the read side is closed, request low.
  // REQUEST: request high until the read side acknowledges with its pointer at 0.
  typedef enum logic [1:0] {W_CLOSED = 2'b00, W_REQUEST = 2'b01, W_OPEN = 2'b11} wr_state_t;
  wr_state_t wr_state;
  logic request;
  logic rd_down;
  logic acknowledge;

  always_ff @(posedge wr_clk) begin
    rd_gray_w1 <= rd_gray;
    rd_gray_w2 <= rd_gray_w1;
    ack_w      <= {ack_w[0], acknowledge};
    down_w     <= {down_w[0], rd_down};
  end

  logic [PW-1:0] wr_binary = '0;       // wr_gray in binary
  logic [PW-1:0] wr_gray_next;
  logic [PW-1:0] wr_full_at;
  logic wr_peer_closed;
  logic wr_full = 1'b0;
  logic wr_open;
  logic wr_push;

  // The full flag is a register, and the write pointer is also kept in
  // binary, so that the push and the RAM write enable follow wr_valid by
  // one gate. The flag is computed for the pointer after this cycle's push
  // and can only be late to clear.
  assign wr_peer_closed = !ack_w[1] || down_w[1] || wr_peer_lost;
  assign wr_open      = wr_state == W_OPEN;
  assign wr_push      = wr_valid && wr_open && !wr_full;
  assign wr_gray_next = to_gray(wr_binary + 1'b1);
  assign wr_full_at   = {~rd_gray_w2[PW-1:PW-2], rd_gray_w2[PW-3:0]};

  always_ff @(posedge wr_clk)
    wr_full <= wr_push ? wr_gray_next == wr_full_at : wr_gray == wr_full_at;

  if (READY_FREE <= 1) begin : g_ready
    assign wr_ready  = wr_open && !wr_full;
    assign wr_active = wr_open;
  end else begin : g_ready_late
    // The writer may push up to READY_FREE - 1 cycles after the wr_ready it
    // acted on. wr_ready is a register that falls once fewer than
    // READY_FREE entries would be free after this cycle's push, so every
    // push into the open side finds room.
    logic [PW-1:0] rd_seen;            // rd_gray_w2 in binary
    logic [PW-1:0] rd_seen_q = '0;
    logic [PW-1:0] used;               // entries before this cycle's push
    logic          room_after_push;
    logic          room_after_idle;
    logic          ready_flag = 1'b0;
    logic          active_flag = 1'b0;

    always_comb begin
      rd_seen[PW-1] = rd_gray_w2[PW-1];
      for (int i = PW - 2; i >= 0; i--) rd_seen[i] = rd_seen[i+1] ^ rd_gray_w2[i];
    end

    // The read pointer is taken a cycle late, so that the count and both
    // compares come from flops and only the push selects between them. The
    // older pointer can only overstate the count.
    always_ff @(posedge wr_clk) rd_seen_q <= rd_seen;

    assign used            = wr_binary - rd_seen_q;
    assign room_after_push = used < PW'(DEPTH - READY_FREE);
    assign room_after_idle = used <= PW'(DEPTH - READY_FREE);

    always_ff @(posedge wr_clk or posedge wr_rst)
      if (wr_rst) begin
        ready_flag  <= 1'b0;
        active_flag <= 1'b0;
      end else begin
        ready_flag  <= wr_open && (wr_push ? room_after_push : room_after_idle);
        active_flag <= wr_open;
      end

    assign wr_ready  = ready_flag;
    assign wr_active = active_flag;

`ifndef SYNTHESIS
    always_ff @(posedge wr_clk)
      if (wr_valid && wr_open && wr_full)
        $error("cdc_fifo: push met a full FIFO and was lost, READY_FREE %0d too small", READY_FREE);
`endif
  end

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) wr_state <= W_CLOSED;
    else case (wr_state)
      W_CLOSED:  if (!ack_w[1] && !down_w[1] && !wr_peer_lost) wr_state <= W_REQUEST;
      W_REQUEST: if (down_w[1] || wr_peer_lost) wr_state <= W_CLOSED;
                 else if (ack_w[1] && rd_gray_w2 == '0) wr_state <= W_OPEN;
      W_OPEN:    if (wr_peer_closed) wr_state <= W_CLOSED;
      default:   wr_state <= W_CLOSED;
    endcase

  // The request is one state bit, so it cannot glitch on the way to OPEN
  assign request = wr_state[0];

  always_ff @(posedge wr_clk)
    if (wr_state == W_CLOSED && !ack_w[1]) begin
      wr_gray   <= '0;
      wr_binary <= '0;
    end else if (wr_push) begin
      wr_gray   <= wr_gray_next;
      wr_binary <= wr_binary + 1'b1;
    end

  // The RAM is written one cycle after the push, from registers, and the
  // pointer the read side sees is delayed to match. The LUT RAM can then be
  // placed anywhere between the writer and the reader without the write
  // enable waiting on wr_valid.
  logic                  wr_write = 1'b0;
  logic [DEPTH_LOG2-1:0] wr_address;
  logic [WIDTH-1:0]      wr_word;
  logic [PW-1:0]         wr_gray_sent = '0;

  always_ff @(posedge wr_clk) begin
    wr_write     <= wr_push;
    wr_address   <= wr_binary[DEPTH_LOG2-1:0];
    wr_word      <= wr_data;
    wr_gray_sent <= wr_gray;
  end


  // READ SIDE
  // A read reset or a lost write clock holds rd_down high until the write
  // side is seen to have dropped its request.
  logic [PW-1:0] rd_binary;
  logic rd_open;
  logic rd_pop;

  always_ff @(posedge rd_clk) begin
    wr_gray_r1 <= wr_gray_sent;
    wr_gray_r2 <= wr_gray_r1;
    req_r      <= {req_r[0], request};
  end

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) rd_down <= 1'b1;
    else if (rd_peer_lost) rd_down <= 1'b1;
    else if (!req_r[1]) rd_down <= 1'b0;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) rd_open <= 1'b0;
    else if (rd_peer_lost || rd_down || !req_r[1]) rd_open <= 1'b0;
    else if (wr_gray_r2 == '0 && rd_gray == '0) rd_open <= 1'b1;

  assign acknowledge = rd_open;
  assign rd_active   = rd_open;

  logic rd_take;                        // entry leaves the RAM side
  logic [PW-1:0] rd_gray_next;

  assign rd_gray_next = !rd_open && !req_r[1] ? '0 :
                        rd_take               ? to_gray(rd_binary + 1'b1) : rd_gray;

  always_ff @(posedge rd_clk) rd_gray <= rd_gray_next;

  if (!BLOCK_RAM) begin : g_lut
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_write) memory[wr_address] <= wr_word;

    // The read pointer is also kept in binary, so that the RAM address
    // comes straight from a flop.
    logic [PW-1:0] rd_count = '0;

    always_ff @(posedge rd_clk)
      if (!rd_open && !req_r[1]) rd_count <= '0;
      else if (rd_take) rd_count <= rd_count + 1'b1;

    // rd_valid is a flop, loaded with the open state and the read pointer
    // of the next cycle against the write pointer seen in this cycle. An
    // entry is therefore offered a cycle after its pointer arrives, and the
    // reader's pop logic starts at a flop. While the side is open the write
    // pointer only advances, so the older pointer never shows an entry that
    // is not there. Both pointer compares are formed from flops, so the
    // reader's rd_ready only selects one of them. The pointer clear needs
    // the request low, which also holds open_next low.
    logic valid_flag;
    logic open_next;
    (* keep *) logic more_now;            // entries beyond the read pointer
    (* keep *) logic more_after_pop;      // entries beyond the next read pointer

    assign open_next      = !(rd_peer_lost || rd_down || !req_r[1]) &&
                            (rd_open || wr_gray_r2 == '0 && rd_gray == '0);
    assign more_now       = rd_gray != wr_gray_r2;
    assign more_after_pop = to_gray(rd_count + 1'b1) != wr_gray_r2;

    always_ff @(posedge rd_clk or posedge rd_rst)
      if (rd_rst) valid_flag <= 1'b0;
      else        valid_flag <= open_next && (rd_take ? more_after_pop : more_now);

    assign rd_valid  = valid_flag;
    assign rd_pop    = rd_valid && rd_ready;
    assign rd_take   = rd_pop;
    assign rd_binary = rd_count;
    assign rd_data   = memory[rd_count[DEPTH_LOG2-1:0]];
  end else begin : g_ebr
    // The read pointer runs ahead of the reader. An entry is fetched into
    // a three-entry output queue of flops and its RAM slot handed back at
    // once, so rd_ready and rd_data never reach the RAM. Three entries keep
    // one pop per cycle with the fetch decided on registered counts only.
    localparam int COLUMNS = (WIDTH + 35) / 36;

    logic [PW-1:0]         rd_next;     // binary read pointer, kept beside rd_gray
    logic                  fetched;     // RAM output holds a fetched entry
    logic [1:0]            level;       // entries queued or in flight
    logic [1:0]            head, tail;
    logic [WIDTH-1:0]      queue [3];
    logic [2:0]            queue_full;
    logic [36*COLUMNS-1:0] ram_word;
    logic [36*COLUMNS-1:0] ram_q;

    assign ram_word = (36*COLUMNS)'(wr_word);

    for (genvar k = 0; k < COLUMNS; k++) begin : g_col
      ebr_512x36 u_ram (
        .clk     (wr_clk),
        .wr_en   (wr_write),
        .wr_row  (9'(wr_address)),
        .wr_data (ram_word[36*k +: 36]),
        .rd_clk  (rd_clk),
        .rd_en   (rd_take),
        .rd_row  (rd_next[8:0]),
        .rd_zero (1'b0),
        .rd_data (ram_q[36*k +: 36])
      );
    end

    assign rd_take   = rd_open && rd_gray != wr_gray_r2 && level != 2'd3;
    assign rd_binary = rd_next;
    assign rd_valid  = rd_open && queue_full[head];
    assign rd_pop    = rd_valid && rd_ready;
    assign rd_data   = queue[head];

    always_ff @(posedge rd_clk)
      if (!rd_open) begin
        rd_next    <= '0;
        fetched    <= 1'b0;
        level      <= '0;
        head       <= '0;
        tail       <= '0;
        queue_full <= '0;
      end else begin
        fetched <= rd_take;
        level   <= level + 2'(rd_take) - 2'(rd_pop);
        if (rd_take) rd_next <= rd_next + 1'b1;
        if (rd_pop) begin
          queue_full[head] <= 1'b0;
          head <= head == 2'd2 ? 2'd0 : head + 1'b1;
        end
        if (fetched) begin
          queue[tail]      <= WIDTH'(ram_q);
          queue_full[tail] <= 1'b1;
          tail <= tail == 2'd2 ? 2'd0 : tail + 1'b1;
        end
      end
  end

endmodule
