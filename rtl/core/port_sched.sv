// Eligibility and token bucket shaper of one output port.
module port_sched (
  input  logic        clk,
  input  logic        rst,
  input  logic        has_work,       // descriptor or frame in progress
  input  logic        in_frame,       // frame in progress
  input  logic        out_ready,      // the MAC can take a word
  input  logic        inflight,       // a grant of this port is in the reader
  input  logic        shape_enable,
  input  logic [15:0] shape_rate,     // bytes per 256 cycles
  input  logic [15:0] shape_burst,    // bytes
  input  logic        sent_valid,
  input  logic [5:0]  sent_count,     // bytes of the word emitted, 1 to 32
  output logic        eligible
);

  // TOKEN BUCKET
  // Tokens count in 1/256 byte, so the rate is added every cycle without a
  // remainder. Only the start of a frame waits for a positive level. The
  // rest of the frame is read at the reader's pace and charged word by
  // word, because the MAC may already be sending it and a reader held to
  // the shaped rate would underrun the TX FIFO. The level can therefore go
  // negative by a whole frame, and the deficit is carried. The sent word is
  // registered here first, because the reader's output register drives all
  // eight schedulers, so a frame can start on a level that still misses the
  // charge of the previous frame's last word.
  logic signed [26:0] tokens;
  logic signed [26:0] ceiling;
  logic signed [26:0] level;
  logic               allowed;
  logic               charge;
  logic [5:0]         charge_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      charge       <= 1'b0;
      charge_count <= '0;
    end else begin
      charge       <= sent_valid;
      charge_count <= sent_count;
    end

  assign ceiling = 27'(shape_burst) <<< 8;
  assign level   = tokens + 27'(shape_rate) - (charge ? 27'(charge_count) <<< 8 : 27'sd0);

  // The smaller of level and ceiling is positive when both are.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tokens  <= '0;
      allowed <= 1'b0;
    end else if (!shape_enable) begin
      tokens  <= ceiling;
      allowed <= 1'b1;
    end else begin
      tokens  <= level > ceiling ? ceiling : level;
      allowed <= level > 0 && shape_burst != '0;
    end

  // ELIGIBILITY
  // Combinational in inflight, so a port granted in this cycle is not
  // granted again in the next.
  assign eligible = has_work && out_ready && !inflight && (!shape_enable || allowed || in_frame);

endmodule
