// Shared return buffer of 1,024 words of 72 bits, 128 per port, cut into return segments.
module return_buffer
  import hnic_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  in_valid,
  output logic [7:0]  in_ready,
  input  logic [77:0] in_word [NPORTS],  // {bad, end, count, data}
  input  logic [7:0]  in_open,           // rd_active of each receive FIFO

  output logic        seg_valid,
  input  logic        seg_ready,
  output logic [71:0] seg_word,

  output logic [7:0]  ev_overrun,
  output logic [7:0]  ev_cut
);

  // REGION COUNTS
  // Each count is raised on the write side and lowered by the reader, both
  // in one cycle if need be.
  logic [7:0] used   [NPORTS];          // words written and not yet read, 0 to 128
  logic [3:0] slots  [NPORTS];          // segments begun and not yet taken, 0 to 8
  logic [3:0] ready  [NPORTS];          // segments complete and not yet picked
  logic [7:0] region_full;
  logic [7:0] slots_full;
  logic [7:0] ready_any;

  logic [2:0] count_port;
  logic       word_added;
  logic       segment_begun;
  logic [2:0] ready_port;
  logic [1:0] ready_add;
  logic [7:0] picked;
  logic [7:0] taken;
  logic [7:0] word_read;

  // Freed words and slots reach the counts a cycle late, which only holds
  // the writer back for that cycle.
  logic [7:0] taken_q;
  logic [7:0] word_read_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      taken_q     <= '0;
      word_read_q <= '0;
      for (int n = 0; n < NPORTS; n++) begin
        used[n]  <= '0;
        slots[n] <= '0;
        ready[n] <= '0;
      end
    end else begin
      taken_q     <= taken;
      word_read_q <= word_read;
      for (int n = 0; n < NPORTS; n++) begin
        used[n]  <= used[n] + 8'(word_added && count_port == 3'(n)) - 8'(word_read_q[n]);
        slots[n] <= slots[n] + 4'(segment_begun && count_port == 3'(n)) - 4'(taken_q[n]);
        ready[n] <= ready[n] + (ready_port == 3'(n) ? 4'(ready_add) : 4'd0) - 4'(picked[n]);
      end
    end

  for (genvar n = 0; n < NPORTS; n++) begin : g_flags
    assign region_full[n] = used[n][7];
    assign slots_full[n]  = slots[n][3];
  end

  // The count of a picked port is lowered a cycle late, so its flag is
  // dropped for that cycle, and the reader never picks a segment twice.
  always_ff @(posedge clk or posedge rst)
    if (rst) ready_any <= '0;
    else
      for (int n = 0; n < NPORTS; n++) ready_any[n] <= ready[n] != '0 && !picked[n];

`ifndef SYNTHESIS
  // High-water mark of used per port, read by testbenches
  logic [7:0] high_water [NPORTS];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int n = 0; n < NPORTS; n++) high_water[n] <= '0;
    end else begin
      for (int n = 0; n < NPORTS; n++)
        if (used[n] > high_water[n]) high_water[n] <= used[n];
    end
`endif

  // WRITE SIDE
  logic        ram_we;
  logic [9:0]  ram_waddr;
  logic [71:0] ram_wdata;
  logic        close_valid;
  logic [55:0] close_entry;
  logic        desc_we;
  logic [5:0]  desc_waddr;
  logic [42:0] desc_wdata;

  // PORT STAGES
  // Two registers each way between a receive FIFO and the writer, so that
  // the FIFOs can sit at their MACs and the writer anywhere.
  logic [7:0]  port_valid;
  logic [7:0]  port_open;
  logic [7:0]  port_done;
  logic [77:0] port_word [NPORTS];
  logic [7:0]  port_grant;
  logic [7:0]  port_pop;

  for (genvar n = 0; n < NPORTS; n++) begin : g_port
    return_port_stage u_stage (
      .clk, .rst,
      .fifo_valid(in_valid[n]), .fifo_ready(in_ready[n]), .fifo_word(in_word[n]), .fifo_open(in_open[n]),
      .valid(port_valid[n]), .open(port_open[n]), .done(port_done[n]), .word(port_word[n]),
      .grant(port_grant[n]), .pop(port_pop[n])
    );
  end

  return_writer u_writer (
    .clk, .rst,
    .port_valid, .port_open, .port_done, .port_word, .port_grant, .port_pop,
    .region_full, .slots_full,
    .ram_we, .ram_addr(ram_waddr), .ram_data(ram_wdata),
    .close_valid, .close_entry,
    .count_port, .word_added, .segment_begun,
    .ev_overrun, .ev_cut
  );

  return_finish u_finish (
    .clk, .rst,
    .close_valid, .close_entry,
    .desc_we, .desc_addr(desc_waddr), .desc_data(desc_wdata), .ready_port, .ready_add
  );

  // DESCRIPTORS
  // Eight per port in LUT RAM. The writer fills a slot only after the
  // reader has taken its previous descriptor, so a read never meets a write.
  logic [42:0] desc_ram [64];
  logic [5:0]  desc_raddr;
  logic [42:0] desc_rdata;

  always_ff @(posedge clk)
    if (desc_we) desc_ram[desc_waddr] <= desc_wdata;

  assign desc_rdata = desc_ram[desc_raddr];

  // WORDS
  // Four EBRs side by side, written on port A and read on port B with the
  // output register. A word is freed when its read is issued, so the writer
  // can reuse it three cycles later at the earliest and the two ports never
  // meet on one address.
  logic        ram_re;
  logic [9:0]  ram_raddr;
  logic [71:0] ram_rdata;

  for (genvar i = 0; i < 4; i++) begin : g_ram
    ebr_1024x18 #(.OUTREG_A(1'b0), .OUTREG_B(1'b1)) u_ram (
      .clk,
      .en_a(ram_we), .we_a(1'b1), .addr_a(ram_waddr), .wr_data_a(ram_wdata[18*i +: 18]), .rd_data_a(),
      .en_b(ram_re), .we_b(1'b0), .addr_b(ram_raddr), .wr_data_b(18'h0), .rd_data_b(ram_rdata[18*i +: 18])
    );
  end

  // READ SIDE
  return_reader u_reader (
    .clk, .rst,
    .ready_any, .picked, .taken, .word_read,
    .desc_addr(desc_raddr), .desc_data(desc_rdata),
    .ram_re, .ram_addr(ram_raddr), .ram_data(ram_rdata),
    .seg_valid, .seg_ready, .seg_word
  );

endmodule
