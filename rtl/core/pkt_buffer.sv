// Packet buffer of 7,168 words with SECDED per 64-bit lane and same-word forwarding.
module pkt_buffer
  import hnic_pkg::*;
#(
  parameter int TAG_W = 8,
  parameter int ROWS  = 4                 // EBR rows the banks are spread over
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             wr_en,
  input  waddr_t           wr_addr,
  input  logic [255:0]     wr_data,

  input  logic             rd_en,
  input  waddr_t           rd_addr,
  input  logic [TAG_W-1:0] rd_tag,

  output logic             rd_valid,
  output logic [255:0]     rd_data,
  output logic [TAG_W-1:0] rd_tag_out,
  output logic             rd_sec,
  output logic             rd_ded,

  output logic             sec_event,
  output logic             ded_event,
  output waddr_t           err_addr
);

  localparam int STORED = 288;
  localparam int COLUMNS = STORED / 36;

  // SECDED TABLES
  function automatic logic [63:0][7:0] h_columns();
    logic [63:0][7:0] column;
    int j;
    column = '0;
    j = 0;
    for (int a = 0; a < 8; a++)
      for (int b = a + 1; b < 8; b++)
        for (int c = b + 1; c < 8; c++) begin
          column[j] = 8'((1 << a) | (1 << b) | (1 << c));
          j++;
        end
    for (int a = 0; a < 8; a++)
      for (int b = a + 1; b < 8; b++)
        for (int c = b + 1; c < 8; c++)
          for (int d = c + 1; d < 8; d++)
            for (int e = d + 1; e < 8; e++) begin
              if (j < 64) column[j] = 8'((1 << a) | (1 << b) | (1 << c) | (1 << d) | (1 << e));
              j++;
            end
    return column;
  endfunction

  localparam logic [63:0][7:0] H_COLUMN = h_columns();

  function automatic logic [7:0][63:0] check_masks();
    logic [7:0][63:0] mask;
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 64; j++)
        mask[i][j] = H_COLUMN[j][i];
    return mask;
  endfunction

  localparam logic [7:0][63:0] CHECK_MASK = check_masks();

  // Syndromes that name one flipped bit, data or check
  function automatic logic [255:0] single_syndromes();
    logic [255:0] single;
    single = '0;
    for (int j = 0; j < 64; j++)
      single[H_COLUMN[j]] = 1'b1;
    for (int i = 0; i < 8; i++)
      single[1 << i] = 1'b1;
    return single;
  endfunction

  localparam logic [255:0] SINGLE = single_syndromes();

  function automatic logic [7:0] ecc_check(input logic [63:0] data);
    logic [7:0] check;
    for (int i = 0; i < 8; i++)
      check[i] = ^(data & CHECK_MASK[i]);
    return check;
  endfunction

  function automatic logic [STORED-1:0] ecc_encode(input logic [255:0] data);
    logic [STORED-1:0] word;
    for (int g = 0; g < 4; g++)
      word[72*g +: 72] = {ecc_check(data[64*g +: 64]), data[64*g +: 64]};
    return word;
  endfunction

  function automatic int row_of_bank(input int bank);
    return bank * ROWS / NBANKS;
  endfunction

  // WRITE INPUT REGISTER
  logic              wq_en;
  waddr_t            wq_addr;
  logic [255:0]      wq_data;
  logic [STORED-1:0] wq_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) wq_en <= 1'b0;
    else     wq_en <= wr_en;

  always_ff @(posedge clk) begin
    wq_addr <= wr_addr;
    wq_data <= wr_data;
  end

  assign wq_word = ecc_encode(wq_data);

  // Central copy of the encoded write, the one landing in the RAM next cycle
  logic              we_en;
  waddr_t            we_addr;
  logic [STORED-1:0] we_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) we_en <= 1'b0;
    else     we_en <= wq_en;

  always_ff @(posedge clk) begin
    we_addr <= wq_addr;
    we_word <= wq_word;
  end

  // ROW REGISTERS
  // Every EBR row gets its own copy of the write word and of both addresses,
  // so the long wires run between registers.
  logic [ROWS-1:0][NBANKS-1:0] row_we, row_re, row_zero;
  logic [ROWS-1:0][8:0]        row_wr_row, row_rd_row;
  logic [ROWS-1:0][STORED-1:0] row_wr_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      row_we   <= '0;
      row_re   <= '0;
      row_zero <= '1;
    end else begin
      for (int r = 0; r < ROWS; r++)
        for (int b = 0; b < NBANKS; b++) begin
          row_we[r][b]   <= wq_en && wq_addr[12:9] == 4'(b) && row_of_bank(b) == r;
          row_re[r][b]   <= rd_en && rd_addr[12:9] == 4'(b) && row_of_bank(b) == r;
          row_zero[r][b] <= !(rd_en && rd_addr[12:9] == 4'(b) && row_of_bank(b) == r);
        end
    end

`ifdef HNIC_BUF_INJECT
  // Test hook, the next write of inject_addr is stored with inject_mask flipped
  waddr_t            inject_addr = '0;
  logic [STORED-1:0] inject_mask = '0;
  logic [STORED-1:0] stored_flip;

  assign stored_flip = wq_addr == inject_addr ? inject_mask : '0;
`else
  logic [STORED-1:0] stored_flip;

  assign stored_flip = '0;
`endif

  always_ff @(posedge clk)
    for (int r = 0; r < ROWS; r++) begin
      row_wr_row[r]  <= wq_addr[8:0];
      row_wr_word[r] <= wq_word ^ stored_flip;
      row_rd_row[r]  <= rd_addr[8:0];
    end

  // BANKS
  // Banks that are not read clear their output latch, so each row only ORs.
  logic [NBANKS-1:0][STORED-1:0] bank_q;

  for (genvar b = 0; b < NBANKS; b++) begin : g_bank
    localparam int R = row_of_bank(b);
    for (genvar k = 0; k < COLUMNS; k++) begin : g_col
      ebr_512x36 u_ebr (
        .clk     (clk),
        .wr_en   (row_we[R][b]),
        .wr_row  (row_wr_row[R]),
        .wr_data (row_wr_word[R][36*k +: 36]),
        .rd_clk  (clk),
        .rd_en   (row_re[R][b]),
        .rd_row  (row_rd_row[R]),
        .rd_zero (row_zero[R][b]),
        .rd_data (bank_q[b][36*k +: 36])
      );
    end
  end

  // READ PIPELINE
  // Stage s holds the read issued s cycles ago.
  logic [5:1]       rp_valid;
  waddr_t           rp_addr [1:5];
  logic [TAG_W-1:0] rp_tag  [1:5];

  always_ff @(posedge clk or posedge rst)
    if (rst) rp_valid <= '0;
    else     rp_valid <= {rp_valid[4:1], rd_en};

  always_ff @(posedge clk) begin
    rp_addr[1] <= rd_addr;
    rp_tag[1]  <= rd_tag;
    for (int s = 2; s <= 5; s++) begin
      rp_addr[s] <= rp_addr[s-1];
      rp_tag[s]  <= rp_tag[s-1];
    end
  end

  // FORWARDING
  // The RAM read of stage 1 meets the write now in we_* on the same edge and
  // misses the one in wq_*, so both are compared here and the newer one wins.
  logic                    hit_new, hit_old;
  logic [ROWS-1:0]         row_kill;           // forwarded, drop the RAM data
  logic [STORED-1:0]       fwd_word [2:3];     // zero unless forwarded

  assign hit_new = wq_en && wq_addr == rp_addr[1];
  assign hit_old = we_en && we_addr == rp_addr[1];

  always_ff @(posedge clk) begin
    row_kill    <= {ROWS{hit_new || hit_old}};
    fwd_word[2] <= hit_new ? wq_word : hit_old ? we_word : '0;
    fwd_word[3] <= fwd_word[2];
  end

  // ROW READ DATA
  logic [ROWS-1:0][STORED-1:0] row_q;

  always_ff @(posedge clk)
    for (int r = 0; r < ROWS; r++) begin
      logic [STORED-1:0] merged;
      merged = '0;
      for (int b = 0; b < NBANKS; b++)
        if (row_of_bank(b) == r) merged |= bank_q[b];
      row_q[r] <= row_kill[r] ? '0 : merged;
    end

  // FINAL SELECT
  logic [STORED-1:0] sel_word;

  always_ff @(posedge clk) begin
    logic [STORED-1:0] merged;
    merged = fwd_word[3];
    for (int r = 0; r < ROWS; r++)
      merged |= row_q[r];
    sel_word <= merged;
  end

  // SYNDROME
  // Each syndrome bit is the parity of four kept parts of 16 data bits and
  // its check bit. Mapped freely in the whole design, the eight parities of
  // a lane shared their terms in a chain of eleven LUT levels.
  logic [255:0]    syn_data;
  logic [3:0][7:0] syndrome;
  (* keep *) logic [3:0][7:0][3:0] syndrome_part;  // lane, check bit, 16 data bits

  always_comb
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < 8; i++)
        for (int k = 0; k < 4; k++)
          syndrome_part[g][i][k] = ^(sel_word[72*g + 16*k +: 16] & CHECK_MASK[i][16*k +: 16]);

  always_ff @(posedge clk)
    for (int g = 0; g < 4; g++) begin
      syn_data[64*g +: 64] <= sel_word[72*g +: 64];
      for (int i = 0; i < 8; i++)
        syndrome[g][i] <= sel_word[72*g + 64 + i] ^ (^syndrome_part[g][i]);
    end

  // CORRECTION
  logic [255:0] fixed;
  logic [3:0]   lane_single, lane_double;

  for (genvar g = 0; g < 4; g++) begin : g_lane
    logic [63:0] flip;

    for (genvar j = 0; j < 64; j++) begin : g_bit
      assign flip[j] = syndrome[g] == H_COLUMN[j];
    end

    // SINGLE is read with a shift. Indexed, it became a ROM whose address
    // flop synthesis moved to its output, which put the parity trees and
    // the table in one cycle.
    assign lane_single[g]    = 1'(SINGLE >> syndrome[g]);
    assign lane_double[g]    = syndrome[g] != 8'h00 && !lane_single[g];
    assign fixed[64*g +: 64] = syn_data[64*g +: 64] ^ flip;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd_valid  <= 1'b0;
      sec_event <= 1'b0;
      ded_event <= 1'b0;
    end else begin
      rd_valid  <= rp_valid[5];
      sec_event <= rp_valid[5] && |lane_single && !(|lane_double);
      ded_event <= rp_valid[5] && |lane_double;
    end

  always_ff @(posedge clk) begin
    rd_data    <= fixed;
    rd_tag_out <= rp_tag[5];
    rd_sec     <= |lane_single && !(|lane_double);
    rd_ded     <= |lane_double;
    err_addr   <= rp_addr[5];
  end

endmodule
