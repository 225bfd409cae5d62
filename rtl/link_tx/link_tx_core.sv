// Return link word selection, STATUS schedule and header check.
module link_tx_core
  import hnic_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  credit_t     credit_limit [NPORTS],
  input  credit_t     accepted     [NPORTS],
  input  logic [3:0]  epoch,
  input  logic [3:0]  generation,
  input  logic        fwd_locked,      // lock bit of STATUS and IDLE
  input  logic        peer_seen,       // synchronized, as are the next two
  input  logic        peer_locked,
  input  logic        fallback,

  input  logic        resp_valid,
  output logic        resp_ready,
  input  logic [63:0] resp_word,

  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [71:0] seg_word,

  output logic [71:0] word             // to the lane serializers
);

  typedef enum logic [2:0] {
    K_PAYLOAD, K_TRAIN, K_STATUS, K_RESP, K_SEG, K_IDLE
  } kind_t;

  logic        training;               // inside a training block
  logic [3:0]  block_index;
  logic [6:0]  status_count;
  logic        status_pending;
  logic [2:0]  status_port;
  logic [4:0]  payload_left;           // payload words of the current segment
  logic        host_locked;            // host return receiver locked, as last reported
  logic        train_request;
  kind_t       kind;

  // Stage 1 holds the chosen word, stage 2 adds the check
  logic [71:0] stage_word;
  logic        stage_header;

  // HOST LOCK
  link_tx_host_lock u_host_lock (
    .clk         (clk),
    .rst         (rst),
    .peer_seen   (peer_seen),
    .peer_locked (peer_locked),
    .host_locked (host_locked)
  );

  // Registered, because host_locked and fallback reached the word choice
  // through two LUTs, and the word choice drives the return reader's pop.
  // Training then starts and ends a cycle later.
  always_ff @(posedge clk or posedge rst)
    if (rst) train_request <= 1'b1;
    else     train_request <= !host_locked || fallback;

  // WORD CHOICE
  // A segment is never split, so training and STATUS wait for its last
  // payload word. A STATUS slot that falls inside a segment is sent after it.
  always_comb begin
    resp_ready = 1'b0;
    seg_ready  = 1'b0;
    if (payload_left != '0) begin
      kind      = K_PAYLOAD;
      seg_ready = 1'b1;
    end else if (training || train_request) begin
      kind = K_TRAIN;
    end else if (status_pending) begin
      kind = K_STATUS;
    end else if (resp_valid) begin
      kind       = K_RESP;
      resp_ready = 1'b1;
    end else if (seg_valid) begin
      kind      = K_SEG;
      seg_ready = 1'b1;
    end else begin
      kind = K_IDLE;
    end
  end

  // Payload words of a segment of len_minus_one + 1 bytes, 9 bytes a word.
  // The count is read from a table because a divider by 9 put four carry
  // chains behind the segment word.
  function automatic logic [5*256-1:0] payload_table();
    for (int i = 0; i < 256; i++) payload_table[5*i +: 5] = 5'((i + 9) / 9);
  endfunction

  localparam logic [5*256-1:0] PAYLOAD_WORDS = payload_table();

  function automatic logic [4:0] payload_words(input logic [7:0] len_minus_one);
    return PAYLOAD_WORDS[5*len_minus_one +: 5];
  endfunction

  // SCHEDULE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      training       <= 1'b1;
      block_index    <= '0;
      status_count   <= '0;
      status_pending <= 1'b1;
      status_port    <= '0;
      payload_left   <= '0;
    end else begin
      if (kind == K_TRAIN) begin
        block_index <= block_index + 1'b1;
        training    <= block_index != 4'd15 || train_request;
      end

      // The first word after training is a STATUS word
      if (kind == K_TRAIN) begin
        status_count   <= '0;
        status_pending <= 1'b1;
      end else begin
        status_count <= status_count + 1'b1;
        if (status_count == 7'd127)
          status_pending <= 1'b1;
        else if (kind == K_STATUS)
          status_pending <= 1'b0;
      end

      if (kind == K_STATUS)
        status_port <= status_port + 1'b1;

      if (kind == K_SEG)
        payload_left <= payload_words(seg_word[54:47]);
      else if (kind == K_PAYLOAD)
        payload_left <= payload_left - 1'b1;
    end

  // STAGE 1
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_word   <= TRAIN_WORD;
      stage_header <= 1'b0;
    end else begin
      stage_header <= kind != K_PAYLOAD && !(kind == K_TRAIN && block_index < 4'd13);
      case (kind)
        K_PAYLOAD: stage_word <= seg_word;
        K_TRAIN:
          if (block_index < 4'd12)       stage_word <= TRAIN_WORD;
          else if (block_index == 4'd12) stage_word <= MARKER_WORD;
          else                           stage_word <= {8'h00, WT_IDLE, fwd_locked, 59'd0};
        K_STATUS:
          stage_word <= {8'h00, WT_STATUS, status_port, epoch, generation, fwd_locked,
                         credit_limit[status_port], accepted[status_port]};
        K_RESP:    stage_word <= {8'h00, resp_word};
        K_SEG:     stage_word <= {8'h00, seg_word[63:0]};
        default:   stage_word <= {8'h00, WT_IDLE, fwd_locked, 59'd0};
      endcase
    end

  // STAGE 2
  // The check is linear in the word, so each bit is the parity of a fixed
  // set of word bits. Written this way it maps to a balanced XOR tree
  // instead of the 64-step chain of the serial form.
  function automatic logic [8*64-1:0] check_masks();
    logic [8*64-1:0] masks;
    logic [7:0] column;
    masks = '0;
    for (int i = 0; i < 64; i++) begin
      column = hcheck(64'd1 << i) ^ hcheck(64'd0);
      for (int j = 0; j < 8; j++) masks[64*j + i] = column[j];
    end
    return masks;
  endfunction

  localparam logic [8*64-1:0] CHECK_MASKS = check_masks();

  logic [7:0] check;

  always_comb
    for (int j = 0; j < 8; j++)
      check[j] = ^(stage_word[63:0] & CHECK_MASKS[64*j +: 64]) ^ HCHECK_XOR[j];

  always_ff @(posedge clk or posedge rst)
    if (rst)               word <= TRAIN_WORD;
    else if (stage_header) word <= {check, stage_word[63:0]};
    else                   word <= stage_word;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (kind == K_PAYLOAD && !seg_valid)
      $error("link_tx: return segment payload word not offered");
`endif

endmodule
