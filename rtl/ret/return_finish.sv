// Return buffer finish queue: corrects the CRC of a segment's last word, then writes its descriptor.
module return_finish (
  input  logic        clk,
  input  logic        rst,

  input  logic        close_valid,
  input  logic [55:0] close_entry,      // {port, slot, write, crc, rewind, count, words, last, bad, ready}
  output logic        hold,             // the writer stops picking

  output logic        desc_we,
  output logic [5:0]  desc_addr,
  output logic [42:0] desc_data,        // {crc, count, words, last, bad}
  output logic [2:0]  ready_port,
  output logic [1:0]  ready_add
);

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam int DEPTH = 16;

  // Undo zero bytes of the CRC register. A zero-data step shifts the low bit
  // out and XORs the polynomial in, and the polynomial's top bit tells
  // which happened, so the step can be run backwards.
  function automatic logic [31:0] rewind(input logic [31:0] state, input int bytes);
    logic [31:0] s;
    s = state;
    for (int i = 0; i < 8 * bytes; i++) s = s[31] ? (((s ^ CRC_POLY) << 1) | 32'h1) : (s << 1);
    return s;
  endfunction

  // INPUT REGISTER
  // close_entry comes straight from the writer's CRC tree, so it is
  // registered before the queue RAM. The register counts as a queue entry
  // for hold, which keeps the room left for closes on their way.
  logic        in_valid;
  logic [55:0] in_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) in_valid <= 1'b0;
    else     in_valid <= close_valid;

  always_ff @(posedge clk) in_entry <= close_entry;

  // QUEUE
  // Closes and confirmations of one port keep their order, so a descriptor
  // is always written before its segment is counted ready.
  logic [55:0] queue_ram [DEPTH];
  logic [4:0]  queue_wr, queue_rd;
  logic [4:0]  queue_count;
  logic        queue_any;               // queue_count != 0
  logic        load;
  logic [4:0]  count_next;

  always_ff @(posedge clk)
    if (in_valid) queue_ram[queue_wr[3:0]] <= in_entry;

  // Up to three closes are on their way from a pick, plus the pick itself.
  // hold is a cycle late, and the count grows by one a cycle at most.
  assign count_next = queue_count + 5'(in_valid) - 5'(load);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_wr    <= '0;
      queue_rd    <= '0;
      queue_count <= '0;
      queue_any   <= 1'b0;
      hold        <= 1'b0;
    end else begin
      hold        <= queue_count >= 5'(DEPTH - 4) || (queue_count == 5'(DEPTH - 5) && in_valid);
      if (in_valid) queue_wr <= queue_wr + 1'b1;
      if (load)     queue_rd <= queue_rd + 1'b1;
      queue_count <= count_next;
      queue_any   <= count_next != '0;
    end

  // FINISH
  // Two zero bytes are undone per cycle, so a segment ending in a word of
  // one byte waits five cycles here. The step and done flags are registered
  // copies of decodes of f_bytes, which keeps the CRC loop down to the
  // rewind tree and one select.
  logic        f_valid;
  logic [2:0]  f_port;
  logic [2:0]  f_slot;
  logic        f_write;
  logic [31:0] f_crc;
  logic [3:0]  f_bytes;
  logic [10:0] f_fields;                // {count, words, last, bad}
  logic [1:0]  f_ready;
  logic        f_two;                   // f_bytes >= 2
  logic        f_one;                   // f_bytes == 1
  logic        f_done;                  // f_valid && f_bytes == 0
  logic [55:0] head;
  logic [3:0]  bytes_next;
  logic        valid_next;

  assign head = queue_ram[queue_rd[3:0]];
  assign load = queue_any && (!f_valid || f_done);

  always_comb begin
    valid_next = load || (f_valid && !f_done);
    if (load)       bytes_next = head[16:13];
    else if (f_two) bytes_next = f_bytes - 4'd2;
    else            bytes_next = '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      f_valid <= 1'b0;
      f_bytes <= '0;
      f_two   <= 1'b0;
      f_one   <= 1'b0;
      f_done  <= 1'b0;
    end else begin
      f_valid <= valid_next;
      f_bytes <= bytes_next;
      f_two   <= bytes_next >= 4'd2;
      f_one   <= bytes_next == 4'd1;
      f_done  <= valid_next && bytes_next == '0;
    end

  // The rewind is linear, so each bit is the parity of a fixed set of CRC
  // bits. Written that way it maps to a three-level XOR tree instead of the
  // 16-step chain of the loop above.
  function automatic logic [32*32-1:0] rewind_masks(input int bytes);
    logic [32*32-1:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int i = 0; i < 32; i++) begin
      column = rewind(32'd1 << i, bytes);
      for (int j = 0; j < 32; j++) masks[32*j + i] = column[j];
    end
    return masks;
  endfunction

  localparam logic [32*32-1:0] REWIND_ONE = rewind_masks(1);
  localparam logic [32*32-1:0] REWIND_TWO = rewind_masks(2);

  logic [31:0] crc_less_one, crc_less_two;

  always_comb
    for (int j = 0; j < 32; j++) begin
      crc_less_one[j] = ^(f_crc & REWIND_ONE[32*j +: 32]);
      crc_less_two[j] = ^(f_crc & REWIND_TWO[32*j +: 32]);
    end

  always_ff @(posedge clk)
    if (load) begin
      {f_port, f_slot, f_write, f_crc} <= head[55:17];
      {f_fields, f_ready}              <= head[12:0];
    end else if (f_two) begin
      f_crc <= crc_less_two;
    end else if (f_one) begin
      f_crc <= crc_less_one;
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (in_valid && !load && queue_count == 5'(DEPTH))
      $error("return_finish: close pushed into a full queue");
`endif

  assign desc_we    = f_done && f_write;
  assign desc_addr  = {f_port, f_slot};
  assign desc_data  = {~f_crc, f_fields};
  assign ready_port = f_port;
  assign ready_add  = f_done ? f_ready : 2'd0;

endmodule
