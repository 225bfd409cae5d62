// Receiver of one 18-lane link with centre sampling and marker deskew.
`timescale 1ps/1fs
module link_deserializer #(
  parameter int LANES = 18
) (
  input logic             clk_pin,
  input logic [LANES-1:0] data_pin
);
  import hnic_pkg::*;

  localparam int HIST = 1024;
  localparam logic [11:0] MARKER_BITS = 12'b0111_0001_0001;  // oldest bit at 0

  logic [71:0] words[$];     // aligned words, taken by the owner
  event        word_ready;
  bit          locked;
  int          lock_count;
  bit          skip_deskew;  // planted fault, every lane aligned on lane 0

  bit          hist[LANES][HIST];
  longint      nbits;
  logic [11:0] recent[LANES];
  longint      marker_at[LANES];
  longint      base[LANES];
  bit          aligned;
  int          checked;      // IDLE words passed after the marker
  longint      next_word;
  realtime     last_edge;
  real         half_period = 1.0e6 / 480.0;

  initial begin
    foreach (marker_at[i]) marker_at[i] = -1;
    last_edge = 0;
  end

  // Start a fresh search for the training marker.
  function automatic void relock();
    locked = 0;
    aligned = 0;
    checked = 0;
    foreach (marker_at[i]) marker_at[i] = -1;
  endfunction

  // SAMPLING
  always @(posedge clk_pin or negedge clk_pin) begin
    realtime now;
    now = $realtime;
    if (last_edge > 0 && now - last_edge > 500.0 && now - last_edge < 4000.0)
      half_period = now - last_edge;
    last_edge = now;
    #(half_period / 2.0);
    for (int l = 0; l < LANES; l++) begin
      hist[l][nbits % HIST] = data_pin[l];
      recent[l] = {data_pin[l], recent[l][11:1]};
      if (!aligned && recent[l] == MARKER_BITS) marker_at[l] = nbits - 3;
    end
    nbits++;
    if (!aligned) try_align();
    if (aligned) assemble();
  end

  // ALIGNMENT
  function automatic void try_align();
    longint low = -1;
    longint high = -1;
    for (int l = 0; l < LANES; l++) begin
      if (marker_at[l] < 0 || nbits - marker_at[l] > 64) return;
      if (low < 0 || marker_at[l] < low) low = marker_at[l];
      if (marker_at[l] > high) high = marker_at[l];
    end
    if (high - low > 16) return;
    for (int l = 0; l < LANES; l++) base[l] = (skip_deskew ? marker_at[0] : marker_at[l]) + 4;
    aligned = 1;
    checked = 0;
    next_word = 0;
  endfunction

  function automatic void assemble();
    forever begin
      logic [71:0] w;
      for (int l = 0; l < LANES; l++)
        if (base[l] + 4 * next_word + 3 >= nbits) return;
      for (int l = 0; l < LANES; l++)
        for (int j = 0; j < 4; j++)
          w[4 * l + j] = hist[l][(base[l] + 4 * next_word + j) % HIST];
      next_word++;
      if (!locked) begin
        if (w[71:64] == hcheck(w[63:0]) && w[63:60] == WT_IDLE) begin
          checked++;
          if (checked == 3) begin
            locked = 1;
            lock_count++;
          end
        end else begin
          relock();
          return;
        end
      end else begin
        words.push_back(w);
        -> word_ready;
      end
    end
  endfunction

endmodule
