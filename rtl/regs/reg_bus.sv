// Register requests from the forward link, register file and MDIO.
module reg_bus
  import hnic_pkg::*;
#(
  parameter int MDIO_HALF_PERIOD = 16,
  parameter int RESP_HOLD        = 16,  // core_clk cycles from execution to response
  parameter logic [31:0] BUILD_ID = 32'hFFFF_FFFF  // unstamped build
) (
  input  logic         clk,
  input  logic         por,
  input  logic         core_rst,

  // REQUESTS AND RESPONSES
  input  logic         ctrl_valid,
  output logic         ctrl_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  ctrl_word,        // type and zero bits are not checked
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [63:0]  resp_word,

  // SOFT RESETS, one-cycle pulses
  output logic         soft_lrx,
  output logic         soft_core,
  output logic         soft_tx,
  output logic         soft_ltx,
  output logic [7:0]   soft_rx,

  // QUEUE MANAGER
  output logic         limit_wr,
  output logic [2:0]   limit_wr_port,
  output logic [15:0]  limit_wr_value,
  input  logic         limit_wr_done,
  input  logic         limit_wr_ok,
  input  logic [7:0]   limit [NPORTS],
  output logic [7:0]   shape_enable,
  output logic [15:0]  shape_rate  [NPORTS],
  output logic [15:0]  shape_burst [NPORTS],

  // COUNTER EVENTS
  input  logic [3:0]   ev_lrx,           // overflow, length, CRC, header check
  input  logic [7:0]   ev_tx_ok,
  input  logic [7:0]   ev_tx_cut,
  input  logic [7:0]   ev_tx_drop,
  input  logic [7:0]   ev_rx_ok,
  input  logic [7:0]   ev_rx_fcs,
  input  logic [7:0]   ev_rx_len,
  input  logic [7:0]   ev_rx_err,
  input  logic [7:0]   ev_rx_overrun,
  input  logic [7:0]   ev_ret_overrun,
  input  logic [7:0]   ev_ret_cut,
  input  logic         disc_valid,
  input  logic [2:0]   disc_port,
  input  logic [2:0]   disc_cause,
  input  logic         sec_event,
  input  logic         ded_event,
  input  waddr_t       err_addr,

  // BYTE COUNTS, core_clk copies
  input  logic [31:0]  tx_bytes [NPORTS],
  input  logic [31:0]  rx_bytes [NPORTS],

  // STATUS
  output logic [3:0]   epoch,
  input  logic         core_ready,
  input  logic         fwd_locked,
  input  logic         pll_a_locked,
  input  logic         pll_b_locked,
  input  logic         lrx_lost,
  input  logic [7:0]   rx_lost,

  // RGMII DELAY TRIM
  output logic         trim_wr,
  output logic [3:0]   trim_line,        // port, plus 8 for TX_DELAY
  output logic [6:0]   trim_tap,
  input  logic [31:0]  trim_word,        // of trim_line a cycle earlier

  // MDIO
  output logic         mdc,
  output logic         mdio_out,
  output logic         mdio_oe,
  input  logic         mdio_in
);

  localparam logic [31:0] ID_VALUE      = 32'h484E_4943;   // "HNIC"
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0002;

  // COUNTER SLOTS
  // Slot {port, kind} holds a port counter (kind 0 to 14) and slot {n, 15}
  // holds global counter n, so no slot number needs a multiply.
  localparam int K_TX_OK       = 0;
  localparam int K_TX_CUT      = 1;
  localparam int K_TX_DROP     = 2;
  localparam int K_DISC        = 3;    // five causes
  localparam int K_RX_OK       = 8;
  localparam int K_RX_FCS      = 9;
  localparam int K_RX_LEN      = 10;
  localparam int K_RX_ERR      = 11;
  localparam int K_RX_OVERRUN  = 12;
  localparam int K_RET_OVERRUN = 13;
  localparam int K_RET_CUT     = 14;
  localparam int K_GLOBAL      = 15;
  localparam int G_SEC         = 4;    // 0 to 3 are the link counters
  localparam int G_DED         = 5;
  localparam int NCAUSES       = 5;
  localparam int NSLOTS        = 128;

  typedef logic [6:0] slot_t;

  function automatic slot_t slot_of(int group, int kind);
    return slot_t'(group * 16 + kind);
  endfunction

  // EVENTS
  logic [NSLOTS-1:0] event_hit;

  always_comb begin
    event_hit = '0;
    for (int n = 0; n < 4; n++) event_hit[slot_of(n, K_GLOBAL)] = ev_lrx[n];
    event_hit[slot_of(G_SEC, K_GLOBAL)] = sec_event;
    event_hit[slot_of(G_DED, K_GLOBAL)] = ded_event;
    for (int p = 0; p < NPORTS; p++) begin
      event_hit[slot_of(p, K_TX_OK)]   = ev_tx_ok[p];
      event_hit[slot_of(p, K_TX_CUT)]  = ev_tx_cut[p];
      event_hit[slot_of(p, K_TX_DROP)] = ev_tx_drop[p];
      for (int c = 0; c < NCAUSES; c++)
        event_hit[slot_of(p, K_DISC + c)] = disc_valid && disc_port == 3'(p) && disc_cause == 3'(c);
      event_hit[slot_of(p, K_RX_OK)]       = ev_rx_ok[p];
      event_hit[slot_of(p, K_RX_FCS)]      = ev_rx_fcs[p];
      event_hit[slot_of(p, K_RX_LEN)]      = ev_rx_len[p];
      event_hit[slot_of(p, K_RX_ERR)]      = ev_rx_err[p];
      event_hit[slot_of(p, K_RX_OVERRUN)]  = ev_rx_overrun[p];
      event_hit[slot_of(p, K_RET_OVERRUN)] = ev_ret_overrun[p];
      event_hit[slot_of(p, K_RET_CUT)]     = ev_ret_cut[p];
    end
  end

  // EVENT COUNTS
  // Every slot has a free-running event count, an 8-bit LFSR
  // (x^8 + x^6 + x^5 + x^4 + 1, period 255) because it needs one LUT where
  // a binary count needs eight. The store keeps, with every counter, the
  // events already added as a position in that sequence, so the events
  // still to add are the difference modulo 255. Seven bits are too few for
  // 128 slots, since a scan round is longer than 127 cycles and some inputs
  // pulse in every cycle.
  localparam int LFSR_PERIOD = 255;

  typedef logic [7:0] position_t;

  function automatic position_t lfsr_next(position_t state);
    return {state[6:0], state[7] ^ state[5] ^ state[4] ^ state[3]};
  endfunction

  function automatic position_t lfsr_at(int steps);
    position_t state = 8'd1;
    for (int n = 0; n < steps; n++) state = lfsr_next(state);
    return state;
  endfunction

  position_t event_state [NSLOTS];

  for (genvar i = 0; i < NSLOTS; i++) begin : g_event
    always_ff @(posedge clk or posedge por)
      if (por)               event_state[i] <= 8'd1;
      else if (event_hit[i]) event_state[i] <= lfsr_next(event_state[i]);
  end

  position_t lfsr_position [LFSR_PERIOD + 1];

  assign lfsr_position[0] = '0;
  for (genvar n = 0; n < LFSR_PERIOD; n++) begin : g_position
    assign lfsr_position[lfsr_at(n)] = position_t'(n);
  end

  // COUNTER STORE
  // One slot enters the update in every cycle, which reads, converts,
  // subtracts and adds in four steps. The scan visits each slot once in 128
  // cycles, and a counter access takes the slot in its decode cycle instead.
  typedef struct packed {
    logic [31:0] count;
    position_t   added;
  } entry_t;

  entry_t counter_ram [NSLOTS];        // LUT RAM, no reset

  logic        host_slot;
  slot_t       host_index;
  slot_t       scan_index;
  logic        clearing;               // first pass after power-on
  logic [2:0]  clearing_stage;         // clearing flag of the read, convert and add stages
  logic        store_ready;
  slot_t       slot_index;
  entry_t      slot_entry;

  slot_t       read_index;
  entry_t      read_entry;
  position_t   read_state;
  slot_t       convert_index;
  logic [31:0] convert_count;
  position_t   convert_added;
  position_t   convert_prior;
  position_t   difference;
  slot_t       add_index;
  logic [31:0] add_count;
  position_t   add_position;
  position_t   add_events;
  logic [31:0] update_count;

  assign slot_index = host_slot ? host_index : scan_index;

  // A slot can be read before the write of its visit up to three cycles
  // earlier has landed, when a host slot meets the scan on one counter.
  // The older entry still gives the right sum, because its count and its
  // position belong together and fewer than 255 events separate them, so
  // nothing is forwarded.
  assign slot_entry = clearing ? '0 : counter_ram[slot_index];

  // The last slots of the clearing pass are written up to three cycles
  // after the pass ends, and the store holds old counts after a board
  // reset. Requests therefore wait until the flag has left the add stage.
  assign store_ready = !clearing_stage[2];

  assign difference = convert_added >= convert_prior ? convert_added - convert_prior
                                                     : convert_added - convert_prior - 1'b1;

  assign update_count = add_count + 32'(add_events);

  always_ff @(posedge clk)
    counter_ram[add_index] <= {update_count, add_position};

  always_ff @(posedge clk or posedge por)
    if (por) begin
      scan_index    <= '0;
      clearing      <= 1'b1;
      clearing_stage <= '1;
      read_index    <= '0;
      read_entry    <= '0;
      read_state    <= 8'd1;
      convert_index <= '0;
      convert_count <= '0;
      convert_added <= '0;
      convert_prior <= '0;
      add_index     <= '0;
      add_count     <= '0;
      add_position  <= '0;
      add_events    <= '0;
    end else begin
      if (!host_slot) begin
        scan_index <= scan_index + 1'b1;
        if (scan_index == slot_t'(NSLOTS - 1)) clearing <= 1'b0;
      end

      clearing_stage <= {clearing_stage[1:0], clearing};

      read_index <= slot_index;
      read_entry <= slot_entry;
      read_state <= event_state[slot_index];

      convert_index <= read_index;
      convert_count <= read_entry.count;
      convert_added <= lfsr_position[read_state];
      convert_prior <= read_entry.added;

      add_index    <= convert_index;
      add_count    <= convert_count;
      add_position <= convert_added;
      add_events   <= difference;
    end

  // EPOCH
  // Stepped as the core reset asserts. The flag starts set so that the
  // core reset that follows power-on does not step it.
  logic core_rst_seen;

  always_ff @(posedge clk or posedge por)
    if (por) begin
      core_rst_seen <= 1'b1;
      epoch         <= '0;
    end else begin
      core_rst_seen <= core_rst;
      if (core_rst && !core_rst_seen) epoch <= epoch + 1'b1;
    end

  // REQUEST
  typedef enum logic [2:0] {S_IDLE, S_DECODE, S_EXEC, S_READBACK, S_LIMIT, S_SAVE, S_RESP} state_t;

  state_t      state;
  logic [7:0]  cmd_tag;
  logic        cmd_write;
  logic [15:0] cmd_address;
  logic [31:0] cmd_data;
  logic        saved_valid;
  logic [7:0]  saved_tag;
  logic [63:0] saved_resp;
  logic        resp_error;
  logic [31:0] resp_data;
  logic        replay;
  logic        counter_hit;

  function automatic logic [7:0] counter_lookup(logic [15:0] address);
    logic [2:0] group;
    group = 3'(address[9:6] - 4'd4);
    if (address[15:10] == '0 && (address[9:8] == 2'd1 || address[9:8] == 2'd2))
      case (address[5:0])
        6'h10: return {1'b1, group, 4'(K_TX_OK)};
        6'h14: return {1'b1, group, 4'(K_TX_CUT)};
        6'h18: return {1'b1, group, 4'(K_TX_DROP)};
        6'h20, 6'h24, 6'h28, 6'h2C, 6'h30: return {1'b1, group, 4'(K_DISC) + {1'b0, address[4:2]}};
        default: return '0;
      endcase
    if (address[15:9] == 7'b0000_010)
      case (address[5:0])
        6'h00: return {1'b1, address[8:6], 4'(K_RX_OK)};
        6'h08: return {1'b1, address[8:6], 4'(K_RX_FCS)};
        6'h0C: return {1'b1, address[8:6], 4'(K_RX_LEN)};
        6'h10: return {1'b1, address[8:6], 4'(K_RX_ERR)};
        6'h14: return {1'b1, address[8:6], 4'(K_RX_OVERRUN)};
        6'h18: return {1'b1, address[8:6], 4'(K_RET_OVERRUN)};
        6'h1C: return {1'b1, address[8:6], 4'(K_RET_CUT)};
        default: return '0;
      endcase
    case (address)
      16'h0020: return {1'b1, slot_of(G_SEC, K_GLOBAL)};
      16'h0024: return {1'b1, slot_of(G_DED, K_GLOBAL)};
      16'h0040, 16'h0044, 16'h0048, 16'h004C: return {2'b10, address[3:2], 4'(K_GLOBAL)};
      default: return '0;
    endcase
  endfunction

  // The response is held back for longer than the age of the STATUS
  // snapshot in ltx_clk (under 90 ns), so every STATUS word that follows it
  // on the return link was sampled after the request was executed.
  logic [$clog2(RESP_HOLD+1)-1:0] hold_count;

  // Requests wait for the first pass of the counter store, which clears it
  assign ctrl_ready = state == S_IDLE && store_ready;
  assign host_slot  = state == S_DECODE && counter_hit;
  assign resp_valid = state == S_RESP && hold_count == '0;
  assign resp_word  = saved_resp;
  assign replay     = saved_valid && cmd_tag == saved_tag;

  // ADDRESS DECODE
  logic        port_space;
  logic        receive_space;
  logic [2:0]  port;
  logic [2:0]  receive_port;
  logic [5:0]  offset;
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;

  logic [31:0] scratch;
  logic        ded_sticky;
  waddr_t      ded_address;
  logic [26:0] mdio_command;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;
  logic [31:0] status_value;

  assign port_space = cmd_address[15:10] == '0 && cmd_address[9:8] != 2'd0 &&
                      cmd_address[9:8] != 2'd3;
  assign receive_space = cmd_address[15:9] == 7'b0000_010;
  assign port          = 3'(cmd_address[9:6] - 4'd4);
  assign receive_port  = cmd_address[8:6];
  assign offset        = cmd_address[5:0];

  assign status_value = {16'd0, rx_lost, 3'd0, lrx_lost, core_ready, fwd_locked,
                         pll_b_locked, pll_a_locked};

  assign trim_line = {port_space, port_space ? port : receive_port};

  always_comb begin
    mapped     = 1'b1;
    writable   = 1'b0;
    read_value = '0;
    if (cmd_address[1:0] != 2'd0) begin
      mapped = 1'b0;
    end else if (port_space) begin
      case (offset)
        6'h00: begin read_value = {24'd0, limit[port]}; writable = 1'b1; end
        6'h04: begin read_value = {31'd0, shape_enable[port]}; writable = 1'b1; end
        6'h08: begin read_value = {16'd0, shape_rate[port]}; writable = 1'b1; end
        6'h0C: begin read_value = {16'd0, shape_burst[port]}; writable = 1'b1; end
        6'h10, 6'h14, 6'h18, 6'h20, 6'h24, 6'h28, 6'h2C, 6'h30: ;
        6'h1C: read_value = tx_bytes[port];
        6'h34: writable = 1'b1;
        default: mapped = 1'b0;
      endcase
    end else if (receive_space) begin
      case (offset)
        6'h00, 6'h08, 6'h0C, 6'h10, 6'h14, 6'h18, 6'h1C: ;
        6'h04: read_value = rx_bytes[receive_port];
        6'h20: writable = 1'b1;
        default: mapped = 1'b0;
      endcase
    end else begin
      case (cmd_address)
        16'h0000: read_value = ID_VALUE;
        16'h0004: begin read_value = scratch; writable = 1'b1; end
        16'h0008: read_value = VERSION_VALUE;
        16'h000C: read_value = status_value;
        16'h0010: writable = 1'b1;
        16'h0014: read_value = {28'd0, epoch};
        16'h0018: read_value = BUILD_ID;
        16'h0020, 16'h0024: ;
        16'h0028: begin read_value = {31'd0, ded_sticky}; writable = 1'b1; end
        16'h002C: read_value = {19'd0, ded_address};
        16'h0030: begin read_value = {mdio_busy, 4'd0, mdio_command}; writable = 1'b1; end
        16'h0034: read_value = {mdio_busy, 15'd0, mdio_read_data};
        16'h0040, 16'h0044, 16'h0048, 16'h004C: ;
        default: mapped = 1'b0;
      endcase
    end
  end

  // DECODE
  // The decode and the read value are registered, because the address fans
  // out to the whole read multiplexer. A read returns the register as it
  // was in the decode cycle.
  logic        mapped_q;
  logic        writable_q;
  logic        limit_q;
  logic        ded_flag_q;
  logic        mdio_q;
  logic        trim_q;
  logic [31:0] read_value_q;

  always_ff @(posedge clk or posedge por)
    if (por) begin
      mapped_q     <= 1'b0;
      writable_q   <= 1'b0;
      limit_q      <= 1'b0;
      ded_flag_q   <= 1'b0;
      mdio_q       <= 1'b0;
      trim_q       <= 1'b0;
      read_value_q <= '0;
    end else if (state == S_DECODE) begin
      mapped_q     <= mapped;
      writable_q   <= writable;
      limit_q      <= port_space && offset == 6'h00 && cmd_address[1:0] == 2'd0;
      ded_flag_q   <= !port_space && cmd_address == 16'h0028;
      mdio_q       <= !port_space && cmd_address == 16'h0030;
      trim_q       <= cmd_address[1:0] == 2'd0 && (port_space && offset == 6'h34 ||
                                                   receive_space && offset == 6'h20);
      read_value_q <= read_value;
    end

  // EXECUTION
  logic write_now;
  logic ded_clear;
  logic mdio_start;

  assign write_now  = state == S_EXEC && !replay && cmd_write && mapped_q && writable_q &&
                      !limit_q;
  assign ded_clear  = write_now && ded_flag_q && cmd_data[0];
  assign mdio_start = write_now && mdio_q && !mdio_busy;

  // A delay write is always taken, also while the line moves
  assign trim_wr  = write_now && trim_q;
  assign trim_tap = cmd_data[6:0];

  // COMMAND REGISTERS
  // The command is loaded straight from the request FIFO's LUT RAM and read
  // only in later states, so it has no reset. With one, these flip-flops
  // stay in the RAM's tile and por needs the tile's second LSR input beside
  // the write enable, which router1 ripped up without end on some seeds.
  always_ff @(posedge clk)
    if (state == S_IDLE && ctrl_valid && store_ready) begin
      cmd_tag     <= ctrl_word[59:52];
      cmd_write   <= ctrl_word[51];
      cmd_address <= ctrl_word[47:32];
      cmd_data    <= ctrl_word[31:0];
    end

  always_ff @(posedge clk or posedge por)
    if (por) begin
      state       <= S_IDLE;
      counter_hit <= 1'b0;
      host_index  <= '0;
      saved_valid <= 1'b0;
      saved_tag   <= '0;
      saved_resp  <= '0;
      resp_error  <= 1'b0;
      resp_data   <= '0;
      limit_wr    <= 1'b0;
      hold_count  <= '0;
    end else begin
      limit_wr <= 1'b0;
      if (state == S_EXEC)       hold_count <= $bits(hold_count)'(RESP_HOLD);
      else if (hold_count != '0) hold_count <= hold_count - 1'b1;
      case (state)
        S_IDLE:
          if (ctrl_valid && store_ready) begin
            {counter_hit, host_index} <= counter_lookup(ctrl_word[47:32]);
            state       <= S_DECODE;
          end

        S_DECODE: state <= S_EXEC;

        S_EXEC:
          if (replay) begin
            state <= S_RESP;
          end else if (counter_hit) begin
            resp_error <= cmd_write;
            state      <= S_READBACK;
          end else if (!cmd_write || !mapped_q) begin
            resp_error <= !mapped_q;
            resp_data  <= read_value_q;
            state      <= S_SAVE;
          end else if (limit_q) begin
            // A core in reset cannot answer, so the write is refused at once
            if (core_rst) begin
              resp_error <= 1'b1;
              resp_data  <= read_value_q;
              state      <= S_SAVE;
            end else begin
              limit_wr <= 1'b1;
              state    <= S_LIMIT;
            end
          end else begin
            resp_error <= !writable_q || (mdio_q && mdio_busy);
            state      <= S_READBACK;
          end

        S_READBACK: begin
          resp_data <= read_value;
          state     <= S_SAVE;
        end

        S_LIMIT:
          if (limit_wr_done) begin
            resp_error <= !limit_wr_ok;
            resp_data  <= {16'd0, limit_wr_ok ? limit_wr_value : {8'd0, limit[port]}};
            state      <= S_SAVE;
          end else if (core_rst) begin
            resp_error <= 1'b1;
            resp_data  <= {24'd0, limit[port]};
            state      <= S_SAVE;
          end

        // A counter access takes the sum of its host slot three cycles after
        // the decode cycle, so a write to a counter returns the same value as
        // a read. A delay register is taken here from the registered word of
        // the trim, which already holds a write made in S_EXEC.
        S_SAVE: begin
          saved_valid <= 1'b1;
          saved_tag   <= cmd_tag;
          saved_resp  <= {WT_RESP, cmd_tag, cmd_write, resp_error, 2'b00, cmd_address,
                          counter_hit ? update_count : trim_q ? trim_word : resp_data};
          state       <= S_RESP;
        end

        S_RESP:
          if (resp_valid && resp_ready) state <= S_IDLE;

        default: state <= S_IDLE;
      endcase
    end

  assign limit_wr_port  = port;
  assign limit_wr_value = cmd_data[15:0];

  // REGISTER FILE
  always_ff @(posedge clk or posedge por)
    if (por) begin
      scratch      <= '0;
      shape_enable <= '0;
      for (int p = 0; p < NPORTS; p++) begin
        shape_rate[p]  <= 16'd427;
        shape_burst[p] <= 16'd9216;
      end
      soft_lrx  <= 1'b0;
      soft_core <= 1'b0;
      soft_tx   <= 1'b0;
      soft_ltx  <= 1'b0;
      soft_rx   <= '0;
    end else begin
      soft_lrx  <= 1'b0;
      soft_core <= 1'b0;
      soft_tx   <= 1'b0;
      soft_ltx  <= 1'b0;
      soft_rx   <= '0;
      // The port is compared in a loop, so elaboration makes no bit-wise
      // multiplexer cell, which the four-state netlist run cannot simulate.
      if (write_now && port_space)
        for (int p = 0; p < NPORTS; p++)
          if (port == 3'(p))
            case (offset)
              6'h04: shape_enable[p] <= cmd_data[0];
              6'h08: shape_rate[p]   <= cmd_data[15:0];
              6'h0C: shape_burst[p]  <= cmd_data[15:0];
              default: ;
            endcase
      if (write_now && !port_space)
        case (cmd_address)
          16'h0004: scratch <= cmd_data;
          16'h0010: begin
            soft_core <= cmd_data[0];
            soft_lrx  <= cmd_data[1];
            soft_ltx  <= cmd_data[2];
            soft_tx   <= cmd_data[3];
            soft_rx   <= cmd_data[15:8];
          end
          default: ;
        endcase
    end

  // BUFFER ERRORS
  // A new error in the cycle of a clear wins, and its address is kept.
  always_ff @(posedge clk or posedge por)
    if (por) begin
      ded_sticky  <= 1'b0;
      ded_address <= '0;
    end else begin
      if (ded_event) ded_sticky <= 1'b1;
      else if (ded_clear) ded_sticky <= 1'b0;
      if (ded_event && (!ded_sticky || ded_clear)) ded_address <= err_addr;
    end

  // MDIO
  always_ff @(posedge clk or posedge por)
    if (por) mdio_command <= '0;
    else if (mdio_start) mdio_command <= cmd_data[26:0];

  mdio_master #(.HALF_PERIOD(MDIO_HALF_PERIOD)) u_mdio (
    .clk        (clk),
    .rst        (por),
    .start      (mdio_start),
    .read       (cmd_data[26]),
    .phy        (cmd_data[25:21]),
    .register   (cmd_data[20:16]),
    .write_data (cmd_data[15:0]),
    .busy       (mdio_busy),
    .read_data  (mdio_read_data),
    .mdc        (mdc),
    .mdio_out   (mdio_out),
    .mdio_oe    (mdio_oe),
    .mdio_in    (mdio_in)
  );

endmodule
