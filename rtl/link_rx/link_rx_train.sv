// Lane training of the forward link: delay centring, word alignment, deskew and lock.
module link_rx_train
  import hnic_pkg::*;
#(
  parameter int LANES   = 18,
  parameter int EYE_MIN = 8     // taps, a narrower eye restarts the sweep
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [4*LANES-1:0] lane_data,    // IDDRX2F Q3..Q0 of lane L at [4L+3:4L]
  output logic               delay_loadn,
  output logic [LANES-1:0]   delay_move,
  output logic [LANES-1:0]   align_word,

  input  logic               lost,         // framer saw a bad header
  output logic               locked,
  output logic [4*LANES-1:0] word,         // deskewed, with its flags
  output logic               word_hcheck_ok,
  output logic               word_train,
  output logic               word_marker,
  output logic [5:0]         word_fold     // SEG header length folded modulo 9
);

  localparam int TAPS = 128;

  typedef enum logic [3:0] {
    S_SWEEP_LOAD,
    S_SWEEP_MOVE,
    S_SWEEP_SETTLE,
    S_SWEEP_SAMPLE,
    S_SWEEP_COUNT,
    S_SWEEP_RATE,
    S_CENTRE_FIND,
    S_CENTRE_LOAD,
    S_CENTRE_MOVE,
    S_ALIGN,
    S_DESKEW,
    S_CHECK,
    S_LOCKED,
    S_RESTART
  } state_t;

  typedef enum logic [1:0] {
    T_RATE,
    T_CENTRE,
    T_MOVE
  } turn_t;

  function automatic logic rotation(input logic [3:0] n);
    return n == 4'b0001 || n == 4'b0010 || n == 4'b0100 || n == 4'b1000;
  endfunction

  // Octal digits of the segment length weigh 1, -1 and 1 modulo 9. The low
  // two digits are folded here by table, and the framer adds the top one.
  function automatic logic [255:0] fold_table();
    for (int i = 0; i < 64; i++) fold_table[4*i +: 4] = 4'((i % 8 + 9 - i / 8) % 9);
  endfunction

  localparam logic [255:0] FOLD = fold_table();

  state_t     state;
  logic [8:0] timer;
  logic [6:0] tap;
  logic [4:0] sample;
  logic       waiting;
  logic [5:0] attempts;
  logic [3:0] holdoff;
  logic [3:0] pointer;
  logic       look_back;               // read 16 words back for the block compare
  logic [3:0] read_at;                 // history read address
  logic       sample_first;            // first cycle of a sampling window
  logic       sample_late;             // second half of a sampling window
  logic [1:0] window;
  logic       watching;
  logic       judge;
  logic       all_seen;                // every lane has shown its marker
  logic [2:0] check_count;

  // INPUT REGISTER
  logic [3:0] nibble [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) nibble[l] <= lane_data[4*l +: 4];
  end

  // PER LANE STATE
  logic [3:0]       block_copy [LANES];
  logic [LANES-1:0] steady;
  logic [3:0]       rotations [LANES];     // stops at 8
  logic [LANES-1:0] good_tap;
  logic [2:0]       group_good [LANES/6];
  logic             enough_good;
  logic [3:0]       align_group [LANES/6];
  logic [3:0]       align_nibble;          // nibble of the lane being aligned
  logic             align_same;            // a rotation, equal to the nibble before
  logic             align_one;             // reads 0001
  logic [1:0]       repeats;
  logic [LANES-1:0] marker;                // registered, a cycle behind the nibble
  logic             any_marker;
  logic [LANES-1:0] seen;
  logic [1:0]       lane_delay [LANES];    // counts during the marker window
  logic             opening;               // a marker opens the deskew window

  always_comb
    for (int l = 0; l < LANES; l++) good_tap[l] = steady[l] && rotations[l][3];

  // Marker flags are registered, so the deskew window runs a cycle behind
  // the nibbles. The delays are differences between lanes and stay the same.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) marker[l] <= nibble[l] == 4'b0111;
    any_marker <= 1'b0;
    for (int l = 0; l < LANES; l++) if (nibble[l] == 4'b0111) any_marker <= 1'b1;
  end

  // GOOD LANE COUNT
  // Summed in two registered steps, ready two cycles after the window.
  always_ff @(posedge clk) begin
    logic [2:0] count;
    logic [4:0] total;
    total = '0;
    for (int g = 0; g < LANES / 6; g++) begin
      count = '0;
      for (int k = 0; k < 6; k++) count = count + 3'(good_tap[6*g+k]);
      group_good[g] <= count;
      total = total + 5'(group_good[g]);
    end
    enough_good <= total >= 5'(LANES / 2);
  end

  // LANE HISTORY
  // One 16 x 4 LUT RAM per lane, written every cycle. During the sweep it
  // is read 16 words back for the block compare, and afterwards 1 word
  // back for the deskew, which writes each lane ahead by its own delay.
  // The read address is a register that follows look_back a cycle late.
  // That moves only the first word of a sampling window and the word after
  // it, and neither is compared.
  logic [4*LANES-1:0] deskewed;
  logic [4*LANES-1:0] history_out;

  for (genvar l = 0; l < LANES; l++) begin : g_history
    logic [3:0] memory [16];

    always_ff @(posedge clk) begin
      memory[pointer + 4'(lane_delay[l])] <= nibble[l];
      deskewed[4*l +: 4] <= memory[read_at];
    end

    assign block_copy[l] = memory[read_at];
    assign history_out[4*l +: 4] = block_copy[l];
  end

  // RUN RING
  // The runs of good taps of all lanes circulate through one evaluator.
  // A turn shifts the ring once per lane, so lane k is at the head in the
  // k-th cycle of the turn and the ring is back in place at its end. The
  // ring is cleared while a sweep loads its delays. The increment and the
  // compare of an entry are registered as it moves up to the head, so the
  // evaluator starts from flops.
  logic             turning;
  turn_t            turn_mode;
  logic [LANES-1:0] slot;                  // lane at the head, one-hot
  logic [LANES-1:0] rating;                // good taps, shifted with the ring
  logic [6:0]       rate_tap;
  logic             ring_clear;
  logic             narrow_any;
  logic [7:0]       ring_run [LANES];
  logic [7:0]       ring_best [LANES];
  logic [6:0]       ring_end [LANES];      // last tap of the longest run, then its centre
  logic [7:0]       head_longer;           // ring_run[0] + 1
  logic             head_beats;            // ring_run[0] >= ring_best[0]
  logic [7:0]       next_run;
  logic [7:0]       next_best;
  logic [6:0]       next_end;
  logic             head_moves;
  logic             turn_end;

  assign turn_end   = turning && slot[LANES-1];
  assign head_moves = turning && turn_mode == T_MOVE && tap < ring_end[0];

  always_comb begin
    next_run  = ring_run[0];
    next_best = ring_best[0];
    next_end  = ring_end[0];
    case (turn_mode)
      T_RATE: begin
        next_run = rating[0] ? head_longer : 8'd0;
        if (rating[0] && head_beats) begin
          next_best = head_longer;
          next_end  = rate_tap;
        end
      end
      T_CENTRE: next_end = ring_end[0] - 7'(ring_best[0][7:1]);
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (ring_clear) begin
      for (int k = 0; k < LANES; k++) begin
        ring_run[k]  <= '0;
        ring_best[k] <= '0;
        ring_end[k]  <= '0;
      end
      head_longer <= 8'd1;
      head_beats  <= 1'b1;
    end else if (turning) begin
      for (int k = 0; k < LANES - 1; k++) begin
        ring_run[k]  <= ring_run[k+1];
        ring_best[k] <= ring_best[k+1];
        ring_end[k]  <= ring_end[k+1];
      end
      ring_run[LANES-1]  <= next_run;
      ring_best[LANES-1] <= next_best;
      ring_end[LANES-1]  <= next_end;
      head_longer <= ring_run[1] + 8'd1;
      head_beats  <= ring_run[1] >= ring_best[1];
    end
  end

  // ALIGNMENT SELECT
  // The nibble of the lane at the head of the ring, ORed in two registered
  // steps, and compared with the one before. The flags reach the alignment
  // two cycles late.
  always_ff @(posedge clk) begin
    logic [3:0] any;
    for (int g = 0; g < LANES / 6; g++) begin
      any = '0;
      for (int k = 0; k < 6; k++) any = any | (nibble[6*g+k] & {4{slot[6*g+k]}});
      align_group[g] <= any;
    end
    any = '0;
    for (int g = 0; g < LANES / 6; g++) any = any | align_group[g];
    align_nibble <= any;
    align_same   <= rotation(any) && any == align_nibble;
    align_one    <= any == 4'b0001;
  end

  // WORD STAGE
  // The check is built as one parity per bit over constant masks, so that
  // synthesis makes balanced trees instead of the serial CRC. Each parity is
  // summed in four parts of 16 bits from the history RAM output, registered
  // beside the deskewed word, and the parts are joined here. The length fold
  // for the framer's block pad is taken from every word, a cycle before the
  // framer knows whether the word is a header.
  logic [63:0] check_mask [8];
  logic [3:0]  check_part [8];
  logic [7:0]  check_bits;

  for (genvar j = 0; j < 64; j++) begin : g_column
    localparam logic [7:0] COLUMN = hcheck(64'(1) << j) ^ HCHECK_XOR;
    for (genvar i = 0; i < 8; i++) begin : g_bit
      assign check_mask[i][j] = COLUMN[i];
    end
  end

  always_ff @(posedge clk)
    for (int i = 0; i < 8; i++)
      for (int k = 0; k < 4; k++)
        check_part[i][k] <= ^(history_out[16*k +: 16] & check_mask[i][16*k +: 16]);

  for (genvar i = 0; i < 8; i++) begin : g_check
    assign check_bits[i] = ^check_part[i] ^ HCHECK_XOR[i];
  end

  always_ff @(posedge clk) begin
    word           <= deskewed;
    word_hcheck_ok <= check_bits == deskewed[71:64];
    word_train     <= deskewed == TRAIN_WORD;
    word_marker    <= deskewed == MARKER_WORD;
    word_fold      <= {deskewed[54:53], FOLD[4*deskewed[52:47] +: 4]};
  end

  // PER LANE UPDATES
  // No reset, the sequence clears these before they are used. The lane
  // delays count in place, because the deskewed words are not looked at
  // before the window has closed.
  assign opening = state == S_DESKEW && !judge && !watching && timer[8:2] != 7'd0 && any_marker;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (sample_first) begin
        steady[l]    <= 1'b1;
        rotations[l] <= '0;
      end
      if (sample_late) begin
        if (nibble[l] != block_copy[l]) steady[l] <= 1'b0;
        if (rotation(nibble[l]) && !rotations[l][3]) rotations[l] <= rotations[l] + 4'd1;
      end

      if (state == S_SWEEP_LOAD || opening) lane_delay[l] <= '0;
      else if (state == S_DESKEW && watching && seen[l]) lane_delay[l] <= lane_delay[l] + 2'd1;
    end
  end

  // SEQUENCE
  logic             lane_loadn;
  logic [LANES-1:0] lane_move;
  logic [LANES-1:0] lane_align;
  logic [LANES-1:0] move_held;             // second cycle of a centring pulse

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= S_SWEEP_LOAD;
      timer       <= '0;
      tap         <= '0;
      sample      <= '0;
      waiting     <= 1'b1;
      attempts    <= '0;
      holdoff     <= '0;
      window      <= '0;
      watching    <= 1'b0;
      judge       <= 1'b0;
      all_seen    <= 1'b0;
      check_count <= '0;
      lane_loadn  <= 1'b0;
      lane_move   <= '0;
      move_held   <= '0;
      lane_align  <= '0;
      locked      <= 1'b0;
      seen        <= '0;
      pointer     <= '0;
      look_back   <= 1'b0;
      read_at     <= '0;
      sample_first <= 1'b0;
      sample_late <= 1'b0;
      repeats     <= '0;
      turning     <= 1'b0;
      turn_mode   <= T_RATE;
      slot        <= LANES'(1);
      rating      <= '0;
      rate_tap    <= '0;
      ring_clear  <= 1'b0;
      narrow_any  <= 1'b0;
    end else begin
      lane_align <= '0;
      timer      <= timer + 9'd1;
      pointer    <= pointer + 4'd1;
      read_at    <= look_back ? pointer + 4'd1 : pointer;
      ring_clear <= state == S_SWEEP_LOAD;

      // Sampling window flags, decoded a cycle ahead
      sample_first <= state == S_SWEEP_SETTLE && timer == 9'd6;
      sample_late  <= state == S_SWEEP_SAMPLE && sample >= 5'd15 && sample != 5'd31;

      // Ring turns
      if (turning) begin
        slot   <= {slot[LANES-2:0], slot[LANES-1]};
        rating <= {rating[0], rating[LANES-1:1]};
        if (turn_end && turn_mode != T_MOVE) turning <= 1'b0;
        if (turn_mode == T_CENTRE && ring_best[0] < 8'(EYE_MIN)) narrow_any <= 1'b1;
      end

      // Centring pulses, two cycles high and sixteen low per lane
      move_held <= slot & {LANES{head_moves}};
      if (state != S_SWEEP_MOVE) lane_move <= move_held | (slot & {LANES{head_moves}});

      case (state)
        // Every lane back to tap 0, then sweep upwards.
        S_SWEEP_LOAD: begin
          lane_loadn  <= timer[8:2] != 7'd0;
          locked      <= 1'b0;
          tap         <= '0;
          waiting     <= 1'b1;
          attempts    <= '0;
          slot        <= LANES'(1);
          if (timer == 9'd7) begin
            state <= S_SWEEP_SETTLE;
            timer <= '0;
          end
        end

        // MOVE is held two cycles high and two low for each tap.
        S_SWEEP_MOVE: begin
          lane_move <= {LANES{timer[8:1] == 8'd0}};
          if (timer == 9'd3) begin
            state <= S_SWEEP_SETTLE;
            timer <= '0;
            tap   <= tap + 7'd1;
          end
        end

        S_SWEEP_SETTLE: begin
          sample <= '0;
          if (timer == 9'd6) begin
            state     <= S_SWEEP_SAMPLE;
            look_back <= 1'b1;
          end
        end

        // The second block of the window must repeat the first, because
        // training blocks repeat every 16 words.
        S_SWEEP_SAMPLE: begin
          sample <= sample + 5'd1;
          if (sample == 5'd31) begin
            state     <= S_SWEEP_COUNT;
            look_back <= 1'b0;
            timer <= '0;
          end
        end

        S_SWEEP_COUNT: begin
          if (timer == 9'd1) state <= S_SWEEP_RATE;
        end

        // Tap 0 is sampled again until half the lanes see training blocks,
        // so that a sweep started by a loss of lock does not rate the
        // traffic sent before the host reacts. The rating turn runs while
        // the next tap is moved and sampled.
        S_SWEEP_RATE: begin
          timer <= '0;
          if (tap == 7'd0 && waiting && !enough_good && attempts != 6'd63) begin
            attempts <= attempts + 6'd1;
            state    <= S_SWEEP_SETTLE;
          end else begin
            waiting    <= 1'b0;
            turning    <= 1'b1;
            turn_mode  <= T_RATE;
            rating     <= good_tap;
            rate_tap   <= tap;
            if (tap == 7'(TAPS - 1)) state <= S_CENTRE_FIND;
            else state <= S_SWEEP_MOVE;
          end
        end

        // One turn rates the last tap, and a second turns each run into
        // its centre tap.
        S_CENTRE_FIND: begin
          if (timer == 9'(LANES)) begin
            turning    <= 1'b1;
            turn_mode  <= T_CENTRE;
            narrow_any <= 1'b0;
          end
          if (timer == 9'(2 * LANES + 1)) begin
            if (narrow_any) state <= S_SWEEP_LOAD;
            else state <= S_CENTRE_LOAD;
            timer <= '0;
          end
        end

        // Reload tap 0 and step each lane up to its centre. A lane gets one
        // MOVE pulse per turn while the turn count is below its centre.
        S_CENTRE_LOAD: begin
          lane_loadn  <= timer[8:2] != 7'd0;
          if (timer == 9'd7) begin
            state     <= S_CENTRE_MOVE;
            tap       <= '0;
            turning   <= 1'b1;
            turn_mode <= T_MOVE;
          end
        end

        S_CENTRE_MOVE: begin
          timer <= '0;
          if (turn_end) begin
            tap <= tap + 7'd1;
            if (tap == 7'(TAPS - 2)) begin
              turning <= 1'b0;
              state   <= S_ALIGN;
              holdoff <= 4'd10;
            end
          end
        end

        // One lane at a time, the lane at the head of the ring. It slips
        // one bit whenever four training nibbles in a row agree on a
        // rotation other than 0001, and waits while the slip settles.
        S_ALIGN: begin
          if (timer[7]) begin
            state <= S_SWEEP_LOAD;
            timer <= '0;
          end else if (holdoff != 4'd0) begin
            holdoff <= holdoff - 4'd1;
            repeats <= '0;
          end else if (!align_same) begin
            repeats <= '0;
          end else if (repeats != 2'd2) begin
            repeats <= repeats + 2'd1;
          end else begin
            repeats <= '0;
            if (align_one) begin
              slot    <= {slot[LANES-2:0], slot[LANES-1]};
              holdoff <= 4'd3;
              timer   <= '0;
              if (slot[LANES-1]) begin
                state    <= S_DESKEW;
                watching <= 1'b0;
                judge    <= 1'b0;
              end
            end else begin
              lane_align <= slot;
              holdoff    <= 4'd10;
            end
          end
        end

        // The first marker on any lane opens a four word window. Every
        // lane counts the words from its own marker until the last lane
        // shows one, which gives its delay without a maximum.
        S_DESKEW: begin
          if (judge) begin
            judge <= 1'b0;
            if (all_seen) begin
              state       <= S_CHECK;
              timer       <= '0;
              check_count <= '0;
            end else if (timer[8:7] != 2'd0) begin
              state      <= S_SWEEP_LOAD;
              timer      <= '0;
            end
          end else if (watching) begin
            window   <= window + 2'd1;
            seen     <= seen | marker;
            all_seen <= &(seen | marker);
            if (window == 2'd3 || &(seen | marker)) begin
              watching <= 1'b0;
              judge    <= 1'b1;
            end
          end else if (opening) begin
            watching <= 1'b1;
            window   <= 2'd1;
            seen     <= marker;
          end
        end

        // Marker, then three good IDLE words. A failure goes through
        // RESTART, which clears the timer, so that the word flags do not
        // reach the timer.
        S_CHECK: begin
          if (check_count == 3'd0) begin
            if (word_marker) check_count <= 3'd1;
            if (timer == 9'd63) state <= S_RESTART;
          end else if (word_hcheck_ok && word[63:60] == WT_IDLE) begin
            check_count <= check_count + 3'd1;
            if (check_count == 3'd3) begin
              locked <= 1'b1;
              state  <= S_LOCKED;
            end
          end else begin
            state <= S_RESTART;
          end
        end

        S_LOCKED: begin
          timer <= '0;
          if (lost) begin
            locked <= 1'b0;
            state  <= S_SWEEP_LOAD;
          end
        end

        S_RESTART: begin
          timer <= '0;
          state <= S_SWEEP_LOAD;
        end

        default: state <= S_SWEEP_LOAD;
      endcase
    end
  end

  // LANE CONTROL REGISTERS
  // The lane cells sit at the pins, so their controls leave through one
  // more register and the sequencer can be placed away from the edge. The
  // settling waits above are one cycle longer to allow for it.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      delay_loadn <= 1'b0;
      delay_move  <= '0;
      align_word  <= '0;
    end else begin
      delay_loadn <= lane_loadn;
      delay_move  <= lane_move;
      align_word  <= lane_align;
    end

endmodule
