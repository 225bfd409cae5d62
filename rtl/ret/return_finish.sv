// Return buffer finish stage: corrects the CRC of a segment's last word, then writes its descriptor.
module return_finish (
  input  logic        clk,
  input  logic        rst,

  input  logic        close_valid,
  input  logic [55:0] close_entry,      // {port, slot, write, crc, rewind, count, words, last, bad, ready}

  output logic        desc_we,
  output logic [5:0]  desc_addr,
  output logic [42:0] desc_data,        // {crc, count, words, last, bad}
  output logic [2:0]  ready_port,
  output logic [1:0]  ready_add
);

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;

  // Undo zero bytes of the CRC register. A zero-data step shifts the low bit
  // out and XORs the polynomial in, and the polynomial's top bit tells
  // which happened, so the step can be run backwards.
  function automatic logic [31:0] rewind(input logic [31:0] state, input int bytes);
    logic [31:0] s;
    s = state;
    for (int i = 0; i < 8 * bytes; i++) s = s[31] ? (((s ^ CRC_POLY) << 1) | 32'h1) : (s << 1);
    return s;
  endfunction

  // PIPELINE
  // close_entry comes straight from the writer's CRC tree, so it is
  // registered first. The zero bytes are then undone in four stages of 8,
  // 4, 2 and 1 bytes, each taken or passed on its bit of the rewind count.
  // A close can enter in every cycle, and closes and confirmations keep
  // their order, so a descriptor is always written before its segment is
  // counted ready.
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

  // The rewind is linear, so each bit is the parity of a fixed set of CRC
  // bits, a three-level XOR tree.
  function automatic logic [31:0] rewound(input logic [31:0] crc, input logic [32*32-1:0] masks);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) result[j] = ^(crc & masks[32*j +: 32]);
    return result;
  endfunction

  localparam logic [32*32-1:0] REWIND_MASKS [4] = '{rewind_masks(8), rewind_masks(4),
                                                     rewind_masks(2), rewind_masks(1)};

  typedef struct packed {
    logic [2:0]  port;
    logic [2:0]  slot;
    logic        write;
    logic [31:0] crc;
    logic [3:0]  bytes;                 // zero bytes still to undo
    logic [10:0] fields;                // {count, words, last, bad}
    logic [1:0]  ready;
  } close_t;

  logic   stage_valid [5];
  close_t stage       [5];

  always_ff @(posedge clk or posedge rst)
    if (rst) for (int k = 0; k < 5; k++) stage_valid[k] <= 1'b0;
    else begin
      stage_valid[0] <= close_valid;
      for (int k = 1; k < 5; k++) stage_valid[k] <= stage_valid[k-1];
    end

  always_ff @(posedge clk) begin
    stage[0] <= close_entry;
    for (int k = 1; k < 5; k++) begin
      stage[k] <= stage[k-1];
      if (stage[k-1].bytes[4-k]) stage[k].crc <= rewound(stage[k-1].crc, REWIND_MASKS[k-1]);
    end
  end

  assign desc_we    = stage_valid[4] && stage[4].write;
  assign desc_addr  = {stage[4].port, stage[4].slot};
  assign desc_data  = {~stage[4].crc, stage[4].fields};
  assign ready_port = stage[4].port;
  assign ready_add  = stage_valid[4] ? stage[4].ready : 2'd0;

endmodule
