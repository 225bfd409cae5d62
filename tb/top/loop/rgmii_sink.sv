// Behavioural RGMII receiver standing in for the receive side of one MAC.
`timescale 1ps/1fs
module rgmii_sink #(
  parameter int PORT = 0
) (
  input logic       rxc,
  input logic [3:0] rxd,
  input logic       rx_ctl
);
  import tb_pkg::*;
  import loop_pkg::*;

  localparam int WIRE_MIN = 64;
  localparam int WIRE_MAX = 9216;

  ret_word_t    words[$];        // taken by the return buffer
  event         word_ready;
  realtime      last_edge;

  typedef enum int {IDLE, PREAMBLE, FRAME, SKIP} state_e;

  state_e       state;
  logic [3:0]   low;
  bit           dv;
  byte unsigned line_bytes[$];
  bit           er_seen;
  byte unsigned held[$];         // the last four bytes may be the FCS
  ret_word_t    word;

  always @(posedge rxc) begin
    last_edge = $realtime;
    low = rxd;
    dv = rx_ctl;
  end

  always @(negedge rxc) begin
    last_edge = $realtime;
    take_byte({rxd, low}, dv, dv ^ rx_ctl);
  end

  function automatic void take_byte(logic [7:0] value, bit valid, bit error);
    if (rx_held[PORT]) begin
      state = valid ? SKIP : IDLE;
      return;
    end
    if (!valid) begin
      if (state == FRAME) end_frame();
      state = IDLE;
      return;
    end
    case (state)
      IDLE: state = value == 8'h55 ? PREAMBLE : SKIP;
      PREAMBLE: begin
        if (value == 8'hD5) begin
          state = FRAME;
          line_bytes.delete();
          held.delete();
          word.data.delete();
          word.first = 1;
          er_seen = 0;
        end else if (value != 8'h55) begin
          state = SKIP;
        end
      end
      FRAME: frame_byte(value, error);
      default: ;
    endcase
  endfunction

  // A full word leaves only once the next data byte is known, so the last
  // word of a frame can carry the end and its status.
  function automatic void frame_byte(logic [7:0] value, bit error);
    line_bytes.push_back(value);
    er_seen |= error;
    held.push_back(value);
    if (held.size() > 4) begin
      if (word.data.size() == 9) emit(0, 0);
      word.data.push_back(held.pop_front());
    end
    if (line_bytes.size() > WIRE_MAX) begin
      finish(RX_LEN_ERR);
      state = SKIP;
    end
  endfunction

  function automatic void end_frame();
    int          n = line_bytes.size();
    logic [31:0] fcs;
    if (n < WIRE_MIN) begin
      finish(RX_LEN_ERR);
      return;
    end
    fcs = {line_bytes[n - 1], line_bytes[n - 2], line_bytes[n - 3], line_bytes[n - 4]};
    if (er_seen && !(rx_fcs_first && fcs != crc32_bytes(line_bytes, 0, n - 4))) finish(RX_ERR);
    else if (fcs != crc32_bytes(line_bytes, 0, n - 4)) finish(RX_FCS_ERR);
    else finish(RX_OK);
  endfunction

  function automatic void finish(int status);
    rx_counts[PORT][status]++;
    if (status == RX_OK) rx_counts[PORT][1] += line_bytes.size() - 4;
    if (word.data.size() > 0) emit(1, status != RX_OK);
  endfunction

  function automatic void emit(bit last, bit bad);
    word.last = last;
    word.bad = bad;
    words.push_back(word);
    word.data.delete();
    word.first = 0;
    -> word_ready;
  endfunction

endmodule
