// Registers of one port between its receive FIFO and the return writer.
module return_port_stage (
  input  logic        clk,
  input  logic        rst,

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [77:0] fifo_word,
  input  logic        fifo_open,

  output logic        valid,            // word waiting, FIFO open
  output logic        open,
  output logic        done,             // toggled once for every grant returned
  output logic [77:0] word,
  input  logic        grant,            // pop or cut, from the writer
  input  logic        pop
);

  // FIFO END
  // The pop is taken in the cycle after fifo_ready, so the done bit is
  // toggled a cycle after the grant arrives and travels with the first
  // head sample that shows the FIFO after the pop. It toggles whether or
  // not the FIFO really popped, so that a FIFO closed in between cannot
  // leave the port held off.
  logic        head_valid;
  logic        head_open;
  logic        head_done;
  logic [77:0] head_word;
  logic        returned;                // grant at the FIFO end
  logic        done_bit;
  logic        back_grant;
  logic        back_pop;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_valid <= 1'b0;
      head_open  <= 1'b0;
      head_done  <= 1'b0;
      fifo_ready <= 1'b0;
      returned   <= 1'b0;
      done_bit   <= 1'b0;
    end else begin
      head_valid <= fifo_valid;
      head_open  <= fifo_open;
      head_done  <= done_bit;
      fifo_ready <= back_pop;
      returned   <= back_grant;
      done_bit   <= done_bit ^ returned;
    end

  always_ff @(posedge clk) head_word <= fifo_word;

  // FORWARD AND BACK STAGES
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid      <= 1'b0;
      open       <= 1'b0;
      done       <= 1'b0;
      back_grant <= 1'b0;
      back_pop   <= 1'b0;
    end else begin
      valid      <= head_valid && head_open;
      open       <= head_open;
      done       <= head_done;
      back_grant <= grant;
      back_pop   <= pop;
    end

  always_ff @(posedge clk) word <= head_word;

`ifndef SYNTHESIS
  // The writer pops only a word it has seen, which stays at the head until
  // it is popped or the FIFO closes.
  always @(posedge clk)
    if (fifo_ready && fifo_open && !fifo_valid)
      $error("return_port_stage: pop of an open FIFO without a word");
`endif

endmodule
