// Unit testbench of reg_bus with a queue-manager responder and an MDIO PHY.
`timescale 1ps/1ps
module tb_reg_bus;
  import hnic_pkg::*;

  localparam int HALF_CLK = 6667;      // ps, 75 MHz

  // REGISTER ADDRESSES
  localparam logic [15:0] A_ID        = 16'h0000;
  localparam logic [15:0] A_SCRATCH   = 16'h0004;
  localparam logic [15:0] A_VERSION   = 16'h0008;
  localparam logic [15:0] A_STATUS    = 16'h000C;
  localparam logic [15:0] A_SOFT      = 16'h0010;
  localparam logic [15:0] A_EPOCH     = 16'h0014;
  localparam logic [15:0] A_BUILD_ID  = 16'h0018;
  localparam logic [15:0] A_SEC       = 16'h0020;
  localparam logic [15:0] A_DED       = 16'h0024;
  localparam logic [15:0] A_STICKY    = 16'h0028;
  localparam logic [15:0] A_DED_ADDR  = 16'h002C;
  localparam logic [15:0] A_MDIO_CMD  = 16'h0030;
  localparam logic [15:0] A_MDIO_DATA = 16'h0034;
  localparam logic [15:0] A_LINK      = 16'h0040;   // four counters
  localparam logic [15:0] P_LIMIT     = 16'h00;
  localparam logic [15:0] P_SHAPE     = 16'h04;
  localparam logic [15:0] P_RATE      = 16'h08;
  localparam logic [15:0] P_BURST     = 16'h0C;
  localparam logic [15:0] P_TX_OK     = 16'h10;
  localparam logic [15:0] P_TX_CUT    = 16'h14;
  localparam logic [15:0] P_TX_DROP   = 16'h18;
  localparam logic [15:0] P_TX_BYTES  = 16'h1C;
  localparam logic [15:0] P_DISC      = 16'h20;     // five causes
  localparam logic [15:0] P_TX_DELAY  = 16'h34;
  localparam logic [15:0] R_OK        = 16'h00;
  localparam logic [15:0] R_BYTES     = 16'h04;
  localparam logic [15:0] R_FCS       = 16'h08;     // then length, RX_ER, overrun, return overrun, cut
  localparam logic [15:0] R_DELAY     = 16'h20;

  localparam logic [31:0] VERSION_1_2      = 32'h0001_0002;
  localparam logic [31:0] BUILD_ID_DEFAULT = 32'hFFFF_FFFF;   // reg_bus without a synthesis stamp

  function automatic logic [15:0] port_reg(int p, logic [15:0] offset);
    return 16'h0100 + 16'h0040 * 16'(p) + offset;
  endfunction

  function automatic logic [15:0] rx_reg(int p, logic [15:0] offset);
    return 16'h0400 + 16'h0040 * 16'(p) + offset;
  endfunction

  // DUT
  logic         clk = 1'b0;
  logic         por = 1'b1;
  logic         core_rst = 1'b1;
  logic         ctrl_valid = 1'b0;
  logic         ctrl_ready;
  logic [63:0]  ctrl_word = '0;
  logic         resp_valid;
  logic         resp_ready = 1'b1;
  logic [63:0]  resp_word;
  logic         soft_lrx, soft_core, soft_tx, soft_ltx;
  logic [7:0]   soft_rx;
  logic         limit_wr, limit_wr_done = 1'b0, limit_wr_ok = 1'b0;
  logic [2:0]   limit_wr_port;
  logic [15:0]  limit_wr_value;
  logic [7:0]   limit [NPORTS];
  logic [7:0]   shape_enable;
  logic [15:0]  shape_rate  [NPORTS];
  logic [15:0]  shape_burst [NPORTS];
  logic [3:0]   ev_lrx = '0;
  logic [7:0]   ev_tx_ok = '0, ev_tx_cut = '0, ev_tx_drop = '0;
  logic [7:0]   ev_rx [7];                // ok, FCS, length, RX_ER, overrun, return overrun, cut
  logic         disc_valid = 1'b0;
  logic [2:0]   disc_port = '0;
  logic [2:0]   disc_cause = '0;
  logic [31:0]  tx_bytes [NPORTS];
  logic [31:0]  rx_bytes [NPORTS];
  logic         sec_event = 1'b0, ded_event = 1'b0;
  waddr_t       err_addr = '0;
  logic [3:0]   epoch;
  logic         core_ready = 1'b0, fwd_locked = 1'b0;
  logic         pll_a_locked = 1'b1, pll_b_locked = 1'b1, lrx_lost = 1'b0;
  logic [7:0]   rx_lost = '0;
  logic         trim_wr;
  logic [3:0]   trim_line;
  logic [6:0]   trim_tap;
  logic [31:0]  trim_word;
  logic         mdc, mdio_out, mdio_oe;
  logic         phy_drive = 1'b0, phy_out = 1'b1;
  wire          mdio;

  assign mdio = mdio_oe ? mdio_out : phy_drive ? phy_out : 1'b1;   // pull-up

  reg_bus #(.MDIO_HALF_PERIOD(16)) dut (
    .clk, .por, .core_rst,
    .ctrl_valid, .ctrl_ready, .ctrl_word, .resp_valid, .resp_ready, .resp_word,
    .soft_lrx, .soft_core, .soft_tx, .soft_ltx, .soft_rx,
    .limit_wr, .limit_wr_port, .limit_wr_value, .limit_wr_done, .limit_wr_ok, .limit,
    .shape_enable, .shape_rate, .shape_burst,
    .ev_lrx, .ev_tx_ok, .ev_tx_cut, .ev_tx_drop,
    .ev_rx_ok(ev_rx[0]), .ev_rx_fcs(ev_rx[1]), .ev_rx_len(ev_rx[2]), .ev_rx_err(ev_rx[3]),
    .ev_rx_overrun(ev_rx[4]), .ev_ret_overrun(ev_rx[5]), .ev_ret_cut(ev_rx[6]),
    .disc_valid, .disc_port, .disc_cause, .sec_event, .ded_event, .err_addr,
    .tx_bytes, .rx_bytes,
    .epoch, .core_ready, .fwd_locked, .pll_a_locked, .pll_b_locked, .lrx_lost, .rx_lost,
    .trim_wr, .trim_line, .trim_tap, .trim_word,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio)
  );

  always #(HALF_CLK) clk = !clk;

  initial begin
    foreach (ev_rx[i]) ev_rx[i] = '0;
    for (int p = 0; p < NPORTS; p++) begin
      tx_bytes[p] = 32'h7000_0000 + 32'(p);
      rx_bytes[p] = 32'h0B00_0000 + 32'(p << 8);
    end
  end

  // RESULTS
  int passed = 0;
  int failed = 0;
  int errors = 0;
  int fault = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 30) $display("ERROR %0t ps: %s", $time, text);
  endfunction

  task automatic finish_test(string name, int errors_at_start);
    if (errors == errors_at_start) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_at_start);
      // A run with a planted fault stops at the first test that catches it
      if (fault != 0) begin
        $display("planted fault %0d", fault);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    end
  endtask

  // QUEUE MANAGER RESPONDER
  // Applies the range and sum rules after a random delay and checks that
  // the request is held until it is answered.
  int limit_writes = 0;

  initial foreach (limit[p]) limit[p] = 8'(LIMIT_DEFAULT);

  always @(posedge clk) begin
    if (limit_wr && !core_rst) begin
      automatic logic [2:0] p = limit_wr_port;
      automatic logic [15:0] v = limit_wr_value;
      automatic int sum = 0;
      automatic bit ok;
      limit_writes++;
      for (int q = 0; q < NPORTS; q++) sum += (q == int'(p)) ? int'(v) : int'(limit[q]);
      ok = v >= 8'(LIMIT_MIN) && v <= 8'(LIMIT_MAX) && sum <= NPAGES;
      repeat ($urandom_range(1, 6)) begin
        @(posedge clk);
        if (limit_wr) error("second limit write before the first was answered");
        if (limit_wr_port != p || limit_wr_value != v) error("limit write request changed");
      end
      #1;
      limit_wr_done <= 1'b1;
      limit_wr_ok <= ok;
      if (ok) limit[p] <= v;
      @(posedge clk);
      #1;
      limit_wr_done <= 1'b0;
      limit_wr_ok <= 1'b0;
    end
  end

  // MDIO PHY
  // Clause 22 slave at address 5. It drives read data 200 ns after the
  // rising edge of MDC and checks the MDC period.
  localparam logic [4:0] PHY_ADDRESS = 5'd5;
  logic [15:0] phy_regs [32];
  int          phy_frames = 0;
  realtime     last_rise = 0;
  realtime     shortest_mdc = 1.0e12;

  initial foreach (phy_regs[i]) phy_regs[i] = 16'h1000 + 16'(i);

  initial begin
    forever begin
      int ones;
      logic [13:0] head;
      ones = 0;
      // preamble of 32 ones, then ST
      while (1) begin
        @(posedge mdc);
        if (mdio === 1'b1) ones++;
        else if (ones >= 32) break;
        else ones = 0;
      end
      head[13] = 1'b0;
      for (int i = 12; i >= 0; i--) begin
        @(posedge mdc);
        head[i] = mdio;
      end
      // head: ST(2) OP(2) PHY(5) REG(5), ST second bit at 12
      if (head[13:12] != 2'b01) begin
        error("MDIO start bits");
        continue;
      end
      if (head[9:5] != PHY_ADDRESS) continue;
      if (head[11:10] == 2'b10) begin
        logic [15:0] data;
        data = phy_regs[head[4:0]];
        @(posedge mdc);                           // first TA bit, released
        if (mdio_oe) error("master drives the first turnaround bit of a read");
        #200000 phy_drive = 1'b1;
        phy_out = 1'b0;
        for (int i = 15; i >= 0; i--) begin
          @(posedge mdc);
          #200000 phy_out = data[i];
        end
        @(posedge mdc);
        #200000 phy_drive = 1'b0;
        phy_frames++;
      end else if (head[11:10] == 2'b01) begin
        logic [15:0] data;
        @(posedge mdc);
        if (mdio !== 1'b1) error("write turnaround bit 1");
        @(posedge mdc);
        if (mdio !== 1'b0) error("write turnaround bit 2");
        for (int i = 15; i >= 0; i--) begin
          @(posedge mdc);
          data[i] = mdio;
        end
        phy_regs[head[4:0]] = data;
        phy_frames++;
      end else error("MDIO operation code");
    end
  end

  always @(posedge mdc) begin
    if (last_rise > 0 && $realtime - last_rise < shortest_mdc) shortest_mdc = $realtime - last_rise;
    last_rise = $realtime;
  end

  // DELAY TRIM RESPONDER
  // Stands in for rgmii_trim. It keeps the last tap written to each line
  // and answers a cycle later with a word that names the line, so a read of
  // the wrong line or a moved field shows.
  logic [6:0] trim_written [16];
  int         trim_writes = 0;

  initial for (int l = 0; l < 16; l++) trim_written[l] = 7'(100 + l);

  function automatic logic [31:0] trim_value(int line);
    return {1'b0, trim_written[line], 7'd0, 1'(line), 9'd0, 7'(5 * line)};
  endfunction

  always @(posedge clk) trim_word <= trim_value(int'(trim_line));

  always @(posedge clk)
    if (trim_wr) begin
      trim_written[trim_line] <= trim_tap;
      trim_writes++;
    end

  // REQUESTS
  logic [7:0] next_tag = 8'd0;
  int         resp_stall = 0;    // cycles resp_ready stays low after resp_valid

  task automatic send(input logic [7:0] tag, input bit write, input logic [15:0] address,
                      input logic [31:0] data, output logic [63:0] resp);
    int wait_cycles;
    @(posedge clk);
    #1;
    ctrl_valid = 1'b1;
    ctrl_word = {WT_CTRL, tag, write, 3'b000, address, data};
    do @(posedge clk); while (!ctrl_ready);
    #1;
    ctrl_valid = 1'b0;
    wait_cycles = 0;
    fork
      begin
        automatic int early = 0;
        while (!resp_valid && early < 2000) begin
          @(posedge clk);
          early++;
        end
        if (early < 16) error($sformatf("response %0d cycles after the request", early));
      end
    join_none
    if (resp_stall > 0) begin
      resp_ready = 1'b0;
      while (!resp_valid) @(posedge clk);
      repeat (resp_stall) @(posedge clk);
      #1;
      resp_ready = 1'b1;
    end
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!(resp_valid && resp_ready) && wait_cycles < 2000);
    resp = resp_word;
    if (wait_cycles >= 2000) error($sformatf("no response to address %04x", address));
    if (resp[63:60] != WT_RESP) error("response type");
    if (resp[59:52] != tag) error("response tag");
    if (resp[51] != write) error("response write bit");
    if (resp[49:48] != 2'b00) error("response bits 49:48");
    if (resp[47:32] != address) error("response address");
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result, output bit refused);
    logic [63:0] resp;
    next_tag++;
    send(next_tag, write, address, data, resp);
    result = resp[31:0];
    refused = resp[50];
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    bit refused;
    access(0, address, 0, data, refused);
    if (refused) error($sformatf("%s: read of %04x refused", what, address));
    if (data !== value) error($sformatf("%s: %04x reads %08x, expected %08x", what, address, data, value));
  endtask

  task automatic expect_write(logic [15:0] address, logic [31:0] value, bit refuse,
                              logic [31:0] after, string what);
    logic [31:0] data;
    bit refused;
    access(1, address, value, data, refused);
    if (refused != refuse) error($sformatf("%s: write of %04x %s", what, address,
                                           refused ? "refused" : "accepted"));
    if (data !== after) error($sformatf("%s: write of %04x returns %08x, expected %08x",
                                        what, address, data, after));
  endtask

  // EVENTS
  localparam int E_LRX = 0, E_TX_OK = 1, E_TX_CUT = 2, E_TX_DROP = 3, E_SEC = 4, E_DED = 5;
  localparam int E_RX = 6;               // E_RX + k for receive kind k

  task automatic set_event(int kind, int index, logic value);
    case (kind)
      E_LRX:     ev_lrx[index] = value;
      E_TX_OK:   ev_tx_ok[index] = value;
      E_TX_CUT:  ev_tx_cut[index] = value;
      E_TX_DROP: ev_tx_drop[index] = value;
      E_SEC:     sec_event = value;
      E_DED:     ded_event = value;
      default:   ev_rx[kind - E_RX][index] = value;
    endcase
  endtask

  task automatic pulse(int kind, int index);
    @(negedge clk);
    set_event(kind, index, 1'b1);
    @(negedge clk);
    set_event(kind, index, 1'b0);
  endtask

  // Pulses one event in the cycle the bus reads the counter.
  task automatic event_during_read(logic [15:0] address, int kind, int index,
                                   output logic [31:0] result);
    bit refused;
    fork
      access(0, address, 0, result, refused);
      begin
        while (dut.state != dut.S_DECODE) @(negedge clk);
        set_event(kind, index, 1'b1);
        @(negedge clk);
        set_event(kind, index, 1'b0);
      end
    join
  endtask

  // COUNTER MODEL
  // Counter j is numbered as in the register map: the four link counters,
  // SEC, DED, then fifteen a port, eight in the port block and seven in the
  // receive block. The model counts every event the inputs carry at a
  // rising edge and is read at the falling edge of the decode cycle, so it
  // holds what a read must return.
  localparam int PER_PORT  = 15;
  localparam int NCOUNTERS = 6 + PER_PORT * NPORTS;
  localparam logic [15:0] PORT_COUNTER [PER_PORT] = '{
    16'h10, 16'h14, 16'h18, 16'h20, 16'h24, 16'h28, 16'h2C, 16'h30,
    16'h00, 16'h08, 16'h0C, 16'h10, 16'h14, 16'h18, 16'h1C};

  logic [31:0] model [NCOUNTERS];
  logic [31:0] decode_model;
  logic [15:0] decode_address;
  int          decode_counter;

  function automatic logic [15:0] counter_address(int j);
    if (j < 4) return A_LINK + 16'(4 * j);
    if (j == 4) return A_SEC;
    if (j == 5) return A_DED;
    if ((j - 6) % PER_PORT < 8) return port_reg((j - 6) / PER_PORT, PORT_COUNTER[(j - 6) % PER_PORT]);
    return rx_reg((j - 6) / PER_PORT, PORT_COUNTER[(j - 6) % PER_PORT]);
  endfunction

  // Slot of counter j in the counter store, used only to aim accesses at
  // the scan.
  function automatic int counter_slot(int j);
    if (j < 6) return 16 * j + 15;
    return 16 * ((j - 6) / PER_PORT) + (j - 6) % PER_PORT;
  endfunction

  function automatic int counter_of(logic [15:0] address);
    for (int j = 0; j < NCOUNTERS; j++) if (counter_address(j) == address) return j;
    return -1;
  endfunction

  function automatic bit counter_event(int j);
    int p, k;
    if (j < 4) return ev_lrx[j];
    if (j == 4) return sec_event;
    if (j == 5) return ded_event;
    p = (j - 6) / PER_PORT;
    k = (j - 6) % PER_PORT;
    case (k)
      0: return ev_tx_ok[p];
      1: return ev_tx_cut[p];
      2: return ev_tx_drop[p];
      3, 4, 5, 6, 7: return disc_valid && disc_port == 3'(p) && disc_cause == 3'(k - 3);
      default: return ev_rx[k - 8][p];
    endcase
  endfunction

  always @(posedge clk)
    for (int j = 0; j < NCOUNTERS; j++)
      if (por) model[j] = '0;
      else if (counter_event(j)) model[j] = model[j] + 1'b1;

  always @(negedge clk)
    if (dut.state == dut.S_DECODE) begin
      decode_address = dut.cmd_address;
      decode_counter = counter_of(dut.cmd_address);
      decode_model = decode_counter >= 0 ? model[decode_counter] : '0;
    end

  // Reads counter j and compares it with the model in its decode cycle
  task automatic check_counter(int j, string what);
    logic [31:0] data;
    bit refused;
    access(0, counter_address(j), 0, data, refused);
    if (refused) error($sformatf("%s: read of counter %0d refused", what, j));
    if (decode_address != counter_address(j)) error($sformatf("%s: decode cycle of counter %0d not seen", what, j));
    else if (data !== decode_model)
      error($sformatf("%s: counter %0d at %04x reads %0d, expected %0d", what, j, counter_address(j),
                      data, decode_model));
  endtask

  // Starts a read of counter j so that its host slot falls within three
  // cycles of the scan's slot of the same counter, after it for a lead of
  // -1 to 1 and before it for 2 to 4.
  int aimed_reads = 0;

  task automatic check_counter_aimed(int j, int lead, string what);
    int target;
    int waited;
    target = (counter_slot(j) - lead) & 127;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(dut.state == dut.S_IDLE && int'(dut.scan_index) == target) && waited < 200);
    if (waited >= 200) error($sformatf("%s: the scan did not reach slot %0d in 200 cycles", what, target));
    aimed_reads++;
    check_counter(j, what);
  endtask

  function automatic bit is_discard(int j);
    return j >= 6 && (j - 6) % PER_PORT >= 3 && (j - 6) % PER_PORT <= 7;
  endfunction

  // Drives the input of counter j, a discard on the shared discard port
  task automatic set_counter_event(int j, logic value);
    int p, k;
    if (j < 4) ev_lrx[j] = value;
    else if (j == 4) sec_event = value;
    else if (j == 5) ded_event = value;
    else begin
      p = (j - 6) / PER_PORT;
      k = (j - 6) % PER_PORT;
      case (k)
        0: ev_tx_ok[p] = value;
        1: ev_tx_cut[p] = value;
        2: ev_tx_drop[p] = value;
        3, 4, 5, 6, 7: begin
          disc_valid = value;
          disc_port = 3'(p);
          disc_cause = 3'(k - 3);
        end
        default: ev_rx[k - 8][p] = value;
      endcase
    end
  endtask

  // Events on every line, all of them for the first half of the run and
  // at random for the second
  int storm_cycles;
  bit storm_done;

  task automatic storm();
    for (int n = 0; n < storm_cycles; n++) begin
      @(negedge clk);
      if (n < storm_cycles / 2) begin
        ev_lrx = '1;
        ev_tx_ok = '1;
        ev_tx_cut = '1;
        ev_tx_drop = '1;
        foreach (ev_rx[i]) ev_rx[i] = '1;
        sec_event = 1'b1;
        ded_event = 1'b1;
        disc_valid = 1'b1;
      end else begin
        ev_lrx = 4'($urandom);
        ev_tx_ok = 8'($urandom);
        ev_tx_cut = 8'($urandom);
        ev_tx_drop = 8'($urandom);
        foreach (ev_rx[i]) ev_rx[i] = 8'($urandom);
        sec_event = 1'($urandom);
        ded_event = 1'($urandom);
        disc_valid = 1'($urandom);
      end
      {disc_port, disc_cause} = 6'(n);
      err_addr = 13'(n);
    end
    @(negedge clk);
    ev_lrx = '0;
    ev_tx_ok = '0;
    ev_tx_cut = '0;
    ev_tx_drop = '0;
    foreach (ev_rx[i]) ev_rx[i] = '0;
    sec_event = 1'b0;
    ded_event = 1'b0;
    disc_valid = 1'b0;
    storm_done = 1;
  endtask

  // Slots read while the write of the same counter is still in flight
  int early_host = 0;
  int early_scan = 0;

  always @(negedge clk)
    if (!por && (dut.read_index == dut.slot_index || dut.convert_index == dut.slot_index ||
                 dut.add_index == dut.slot_index)) begin
      if (dut.host_slot) early_host++;
      else early_scan++;
    end

  // Event window of every slot visit. A visit in cycle t reads the entry
  // written by the last visit in cycle t - 4 or before, and the events of
  // the cycles between the two must stay below the LFSR period of 255.
  int cycle = 0;
  int visits [128][$];
  int widest_window = 0;

  always @(negedge clk) begin
    cycle++;
    if (por || dut.clearing) begin
      foreach (visits[i]) visits[i].delete();
    end else begin
      automatic int slot = int'(dut.slot_index);
      automatic int landed = -1;
      foreach (visits[slot][k]) if (visits[slot][k] <= cycle - 4) landed = visits[slot][k];
      if (landed >= 0) begin
        if (cycle - landed > widest_window) widest_window = cycle - landed;
        if (cycle - landed > 254) error($sformatf("slot %0d visited after %0d cycles", slot, cycle - landed));
      end
      visits[slot].push_back(cycle);
      if (visits[slot].size() > 4) void'(visits[slot].pop_front());
    end
  end

  // Power-on leaves a store that has not been cleared
  task automatic fill_store(logic [39:0] value);
    for (int i = 0; i < 128; i++) dut.counter_ram[i] = value;
  endtask

  task automatic power_on();
    por = 1'b1;
    core_rst = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    por = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    core_rst = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // Every register at its power-on value, with STATUS inputs 0x0000A50F
  task automatic expect_reset_values(string what);
    expect_read(A_ID, 32'h484E_4943, what);
    expect_read(A_SCRATCH, 0, what);
    expect_read(A_VERSION, VERSION_1_2, what);
    expect_read(A_STATUS, 32'h0000_A50F, what);
    expect_read(A_SOFT, 0, what);
    expect_read(A_EPOCH, 0, what);
    expect_read(A_BUILD_ID, BUILD_ID_DEFAULT, what);
    expect_read(A_SEC, 0, what);
    expect_read(A_DED, 0, what);
    expect_read(A_STICKY, 0, what);
    expect_read(A_DED_ADDR, 0, what);
    expect_read(A_MDIO_CMD, 0, what);
    expect_read(A_MDIO_DATA, 0, what);
    for (int i = 0; i < 4; i++) expect_read(A_LINK + 16'(4 * i), 0, what);
    for (int p = 0; p < NPORTS; p++) begin
      expect_read(port_reg(p, P_LIMIT), LIMIT_DEFAULT, what);
      expect_read(port_reg(p, P_SHAPE), 0, what);
      expect_read(port_reg(p, P_RATE), 427, what);
      expect_read(port_reg(p, P_BURST), 9216, what);
      expect_read(port_reg(p, P_TX_OK), 0, what);
      expect_read(port_reg(p, P_TX_CUT), 0, what);
      expect_read(port_reg(p, P_TX_DROP), 0, what);
      expect_read(port_reg(p, P_TX_BYTES), tx_bytes[p], {what, ", byte count input"});
      for (int c = 0; c < 5; c++) expect_read(port_reg(p, P_DISC + 16'(4 * c)), 0, what);
      expect_read(rx_reg(p, R_OK), 0, what);
      expect_read(rx_reg(p, R_BYTES), rx_bytes[p], {what, ", byte count input"});
      for (int k = 0; k < 6; k++) expect_read(rx_reg(p, R_FCS + 16'(4 * k)), 0, what);
      expect_read(port_reg(p, P_TX_DELAY), trim_value(NPORTS + p), {what, ", TX_DELAY"});
      expect_read(rx_reg(p, R_DELAY), trim_value(p), {what, ", RX_DELAY"});
    end
    if (shape_enable != 0 || shape_rate[3] != 427 || shape_burst[7] != 9216) error({what, ": shaper outputs"});
  endtask

  // SOFT RESET MONITOR
  int soft_high [12];
  int soft_longest [12];
  int soft_run [12];

  always @(posedge clk) begin
    automatic logic [11:0] lines = {soft_rx, soft_ltx, soft_tx, soft_core, soft_lrx};
    for (int i = 0; i < 12; i++) begin
      if (lines[i]) begin
        soft_high[i]++;
        soft_run[i]++;
        if (soft_run[i] > soft_longest[i]) soft_longest[i] = soft_run[i];
      end else soft_run[i] = 0;
    end
  end

  // Planted fault 6 leaves BUILD_ID out of the address decode, and fault 7
  // takes requests as soon as the clearing pass ends
  always @(negedge clk) begin
    if (fault == 6) begin
      if (dut.cmd_address == A_BUILD_ID) force dut.mapped = 1'b0;
      else release dut.mapped;
    end
    if (fault == 7) force dut.store_ready = !dut.clearing;
  end

  // TESTS
  initial begin
    int first_error;
    logic [31:0] data;
    bit refused;
    logic [63:0] resp, resp_again;
    logic [3:0] epoch_start;

    if (!$value$plusargs("fault=%d", fault)) fault = 0;
    if (fault == 1) force dut.saved_valid = 1'b0;
    if (fault == 2) force dut.mdio_oe = 1'b1;
    if (fault == 4) force dut.clearing = 1'b0;
    if (fault == 5) force dut.receive_space = 1'b0;
    if (fault == 8) force dut.trim_wr = 1'b0;
    fill_store('1);
    power_on();

    // Reset values
    first_error = errors;
    core_ready = 1'b1;
    fwd_locked = 1'b1;
    rx_lost = 8'hA5;
    expect_reset_values("reset");
    finish_test("reset values", first_error);

    // Access rules
    first_error = errors;
    expect_write(A_SCRATCH, 32'hC0DE_5A17, 0, 32'hC0DE_5A17, "scratch");
    expect_read(A_SCRATCH, 32'hC0DE_5A17, "scratch");
    expect_write(A_ID, 32'h1234_5678, 1, 32'h484E_4943, "read-only");
    expect_write(A_SEC, 32'h1234_5678, 1, 0, "read-only counter");
    expect_write(port_reg(2, P_TX_OK), 32'h1, 1, 0, "read-only counter");
    expect_read(A_SEC, 0, "counter after a write");
    expect_read(port_reg(2, P_TX_OK), 0, "counter after a write");
    expect_write(A_VERSION, 32'h0002_0001, 1, VERSION_1_2, "read-only version");
    expect_write(A_BUILD_ID, 32'h1234_5678, 1, BUILD_ID_DEFAULT, "read-only build identifier");
    expect_read(A_BUILD_ID, BUILD_ID_DEFAULT, "build identifier after a write");
    access(0, 16'h001C, 0, data, refused);
    if (!refused || data != 0) error("unmapped 001C not refused");
    access(1, 16'h0050, 5, data, refused);
    if (!refused) error("unmapped 0050 not refused");
    access(0, port_reg(3, 16'h38), 0, data, refused);
    if (!refused) error("unmapped port offset 38 not refused");
    access(0, rx_reg(7, 16'h24), 0, data, refused);
    if (!refused) error("unmapped receive offset 24 not refused");
    access(0, 16'h0300, 0, data, refused);
    if (!refused) error("unmapped 0300 not refused");
    access(0, 16'h0600, 0, data, refused);
    if (!refused) error("unmapped 0600 not refused");
    access(0, 16'h0C04, 0, data, refused);
    if (!refused) error("unmapped 0C04 not refused");
    expect_write(port_reg(4, P_TX_BYTES), 32'h1, 1, tx_bytes[4], "read-only byte count");
    expect_write(rx_reg(1, R_BYTES), 32'h1, 1, rx_bytes[1], "read-only byte count");
    expect_write(rx_reg(6, R_FCS), 32'h1, 1, 0, "read-only receive counter");
    expect_read(rx_reg(6, R_FCS), 0, "receive counter after a write");
    access(0, 16'h0006, 0, data, refused);
    if (!refused) error("unaligned address not refused");
    expect_write(port_reg(5, P_SHAPE), 32'hFFFF_FFFF, 0, 1, "shaper enable");
    expect_write(port_reg(5, P_RATE), 32'h0001_0200, 0, 32'h0200, "shaper rate");
    expect_write(port_reg(6, P_BURST), 32'h0000_0800, 0, 32'h0800, "shaper burst");
    if (shape_enable != 8'h20 || shape_rate[5] != 16'h0200 || shape_burst[6] != 16'h0800)
      error("shaper outputs do not follow the registers");
    expect_write(port_reg(5, P_SHAPE), 0, 0, 0, "shaper enable");
    pll_b_locked = 1'b0;
    lrx_lost = 1'b1;
    core_ready = 1'b0;
    expect_read(A_STATUS, 32'h0000_A515, "status inputs");
    pll_b_locked = 1'b1;
    lrx_lost = 1'b0;
    core_ready = 1'b1;
    resp_stall = 40;
    expect_read(A_SCRATCH, 32'hC0DE_5A17, "response held while not ready");
    resp_stall = 0;
    finish_test("register access", first_error);

    // Delay registers: line, fields and one trim write per register write
    first_error = errors;
    for (int p = 0; p < NPORTS; p++) begin
      int writes;
      logic [6:0] tap;
      writes = trim_writes;
      expect_read(port_reg(p, P_TX_DELAY), trim_value(NPORTS + p), "TX_DELAY");
      expect_read(rx_reg(p, R_DELAY), trim_value(p), "RX_DELAY");
      if (trim_writes != writes) error("a delay read wrote the trim");
      tap = 7'(9 * p + 3);
      expect_write(port_reg(p, P_TX_DELAY), 32'hFFFF_FF80 | 32'(tap), 0,
                   {1'b0, tap, 7'd0, 1'(NPORTS + p), 9'd0, 7'(5 * (NPORTS + p))}, "TX_DELAY write");
      tap = 7'(127 - 11 * p);
      expect_write(rx_reg(p, R_DELAY), 32'(tap), 0, {1'b0, tap, 7'd0, 1'(p), 9'd0, 7'(5 * p)},
                   "RX_DELAY write");
      if (trim_writes != writes + 2) error($sformatf("%0d trim writes for two register writes",
                                                     trim_writes - writes));
    end
    finish_test("delay registers", first_error);

    // Page limits against the responder's rules
    first_error = errors;
    limit_writes = 0;
    expect_write(port_reg(1, P_LIMIT), LIMIT_MAX + 1, 1, LIMIT_DEFAULT, "limit above 240");
    expect_write(port_reg(1, P_LIMIT), LIMIT_MIN - 1, 1, LIMIT_DEFAULT, "limit below 38");
    expect_write(port_reg(0, P_LIMIT), 225, 1, LIMIT_DEFAULT, "limit sum 1009");
    expect_write(port_reg(1, P_LIMIT), LIMIT_MIN, 0, LIMIT_MIN, "limit 38");
    expect_write(port_reg(0, P_LIMIT), 186, 0, 186, "limit sum 896");
    expect_write(port_reg(2, P_LIMIT), 113, 1, LIMIT_DEFAULT, "limit sum 897");
    expect_read(port_reg(0, P_LIMIT), 186, "limit after writes");
    expect_read(port_reg(1, P_LIMIT), LIMIT_MIN, "limit after writes");
    expect_read(port_reg(2, P_LIMIT), LIMIT_DEFAULT, "limit after writes");
    if (limit_writes != 6) error($sformatf("%0d limit writes reached the queue manager, expected 6", limit_writes));
    core_rst = 1'b1;
    expect_write(port_reg(0, P_LIMIT), 100, 1, 186, "limit write during core reset");
    core_rst = 1'b0;
    if (limit_writes != 6) error("a limit write reached a core in reset");
    finish_test("page limits", first_error);

    // Tag replay
    first_error = errors;
    send(8'h40, 1, A_SCRATCH, 32'h1111_1111, resp);
    send(8'h40, 1, A_SCRATCH, 32'h2222_2222, resp_again);
    if (resp_again != resp) error("repeated write not answered from the saved response");
    limit_writes = 0;
    send(8'h41, 1, port_reg(4, P_LIMIT), 90, resp);
    send(8'h41, 1, port_reg(4, P_LIMIT), 91, resp_again);
    if (resp_again != resp || limit_writes != 1) error("repeated limit write executed again");
    expect_read(A_SCRATCH, 32'h1111_1111, "scratch after a repeated write");
    send(8'h42, 1, A_SCRATCH, 32'h1111_1111, resp);
    core_rst = 1'b1;
    repeat (3) @(posedge clk);
    core_rst = 1'b0;
    send(8'h42, 1, A_SCRATCH, 32'h3333_3333, resp_again);
    if (resp_again != resp) error("saved tag lost across a core reset");
    expect_read(A_SCRATCH, 32'h1111_1111, "scratch after replay across core reset");
    next_tag = 8'h50;
    finish_test("tag replay", first_error);

    // Power-on clears the saved tag, so the same tag executes again
    first_error = errors;
    send(8'h00, 1, A_SCRATCH, 32'h0000_0077, resp);
    power_on();
    send(8'h00, 1, A_SCRATCH, 32'h0000_0088, resp_again);
    if (resp_again[31:0] != 32'h0000_0088) error("first request after power-on not executed");
    expect_read(A_SCRATCH, 32'h0000_0088, "scratch after power-on");
    foreach (limit[p]) limit[p] = 8'(LIMIT_DEFAULT);
    finish_test("saved tag invalid after power-on", first_error);

    // Soft-reset pulses
    first_error = errors;
    foreach (soft_high[i]) begin
      soft_high[i] = 0;
      soft_longest[i] = 0;
    end
    expect_write(A_SOFT, 32'h0000_FF0F, 0, 0, "soft reset");
    expect_write(A_SOFT, 32'h0000_0004, 0, 0, "soft reset");
    expect_write(A_SOFT, 32'hFFFF_00F0, 0, 0, "soft reset, unused bits");
    expect_read(A_SCRATCH, 32'h0000_0088, "first access after soft reset");
    for (int i = 0; i < 12; i++) begin
      automatic int pulses = (i == 3) ? 2 : 1;   // ltx written twice
      if (soft_high[i] != pulses || soft_longest[i] != 1)
        error($sformatf("soft reset line %0d high %0d cycles, longest %0d", i, soft_high[i], soft_longest[i]));
    end
    finish_test("soft-reset pulses", first_error);

    // Every event counts in its own counter only
    first_error = errors;
    for (int i = 0; i < 4; i++) pulse(E_LRX, i);
    pulse(E_LRX, 1);
    pulse(E_SEC, 0);
    for (int p = 0; p < NPORTS; p++) begin
      repeat (p + 1) pulse(E_TX_OK, p);
      repeat (2) pulse(E_TX_CUT, p);
      pulse(E_TX_DROP, p);
      for (int k = 0; k < 7; k++) repeat ((p + k) % 4 + 1) pulse(E_RX + k, p);
      for (int c = 0; c < 5; c++) begin
        @(negedge clk);
        disc_port = 3'(p);
        disc_cause = 3'(c);
        repeat (c + 1) begin
          disc_valid = 1'b1;
          @(negedge clk);
        end
        disc_valid = 1'b0;
      end
    end
    core_rst = 1'b1;
    repeat (3) @(posedge clk);
    core_rst = 1'b0;
    expect_read(A_LINK, 1, "link header check");
    expect_read(A_LINK + 4, 2, "link CRC");
    expect_read(A_LINK + 8, 1, "link length");
    expect_read(A_LINK + 12, 1, "link overflow");
    expect_read(A_SEC, 1, "SEC");
    expect_read(A_DED, 0, "DED");
    for (int p = 0; p < NPORTS; p++) begin
      expect_read(port_reg(p, P_TX_OK), p + 1, "frames sent");
      expect_read(port_reg(p, P_TX_CUT), 2, "frames cut off");
      expect_read(port_reg(p, P_TX_DROP), 1, "bad frames dropped");
      for (int c = 0; c < 5; c++) expect_read(port_reg(p, P_DISC + 16'(4 * c)), c + 1, "discards");
      expect_read(rx_reg(p, R_OK), p % 4 + 1, "frames received");
      for (int k = 1; k < 7; k++) expect_read(rx_reg(p, R_FCS + 16'(4 * (k - 1))), (p + k) % 4 + 1, "receive counters");
    end
    finish_test("counters by event, kept across core reset", first_error);

    // Byte counts are read from their inputs as they were in the decode cycle
    first_error = errors;
    for (int p = 0; p < NPORTS; p++) begin
      tx_bytes[p] = $urandom;
      rx_bytes[p] = $urandom;
    end
    for (int p = 0; p < NPORTS; p++) begin
      expect_read(port_reg(p, P_TX_BYTES), tx_bytes[p], "transmit byte count");
      expect_read(rx_reg(p, R_BYTES), rx_bytes[p], "receive byte count");
    end
    for (int n = 0; n < 4; n++) begin
      automatic logic [31:0] at_decode;
      automatic int p = $urandom_range(0, NPORTS - 1);
      automatic bit receive = n[0];
      fork
        access(0, receive ? rx_reg(p, R_BYTES) : port_reg(p, P_TX_BYTES), 0, data, refused);
        begin
          while (dut.state != dut.S_DECODE) @(negedge clk);
          at_decode = receive ? rx_bytes[p] : tx_bytes[p];
          @(negedge clk);
          if (receive) rx_bytes[p] = ~at_decode;
          else tx_bytes[p] = ~at_decode;
        end
      join
      if (refused || data != at_decode)
        error($sformatf("byte count read returned %08x, %08x in the decode cycle", data, at_decode));
    end
    finish_test("byte counts", first_error);

    // A counter read in the cycle of its increment returns the old value
    first_error = errors;
    event_during_read(port_reg(3, P_TX_CUT), E_TX_CUT, 3, data);
    if (data != 2) error($sformatf("read in the increment cycle returned %0d, expected 2", data));
    expect_read(port_reg(3, P_TX_CUT), 3, "increment during a read kept");
    event_during_read(A_LINK + 4, E_LRX, 1, data);
    if (data != 2) error("link counter read in the increment cycle");
    expect_read(A_LINK + 4, 3, "link increment during a read kept");
    finish_test("read and increment in one cycle", first_error);

    // DED flag, address and the clear rule
    first_error = errors;
    @(negedge clk);
    err_addr = 13'h0ABC;
    ded_event = 1'b1;
    @(negedge clk);
    ded_event = 1'b0;
    err_addr = 13'h0123;
    pulse(E_DED, 0);
    expect_read(A_DED, 2, "DED count");
    expect_read(A_STICKY, 1, "DED flag");
    expect_read(A_DED_ADDR, 32'h0ABC, "first DED address kept");
    expect_write(A_STICKY, 0, 0, 1, "DED flag, write zero");
    expect_write(A_STICKY, 1, 0, 0, "DED flag, write one");
    fork
      expect_write(A_STICKY, 1, 0, 1, "DED flag, clear against a new error");
      begin
        while (!(dut.state == dut.S_EXEC && ctrl_word[51])) @(negedge clk);
        err_addr = 13'h1555;
        ded_event = 1'b1;
        @(negedge clk);
        ded_event = 1'b0;
      end
    join
    expect_read(A_DED_ADDR, 32'h1555, "address of the error that beat the clear");
    finish_test("DED flag and address", first_error);

    // Credit epoch
    first_error = errors;
    epoch_start = epoch;
    repeat (3) begin
      @(negedge clk);
      core_rst = 1'b1;
      repeat (5) @(negedge clk);
      core_rst = 1'b0;
    end
    if (epoch != epoch_start + 4'd3) error($sformatf("epoch %0d after three core resets from %0d", epoch, epoch_start));
    expect_read(A_EPOCH, 32'(epoch_start + 4'd3), "epoch register");
    repeat (14) begin
      @(negedge clk);
      core_rst = 1'b1;
      @(negedge clk);
      core_rst = 1'b0;
    end
    if (epoch != epoch_start + 4'd1) error("epoch does not wrap");
    finish_test("credit epoch", first_error);

    // MDIO
    first_error = errors;
    phy_frames = 0;
    expect_write(A_MDIO_CMD, {5'd0, 1'b0, 5'd5, 5'd9, 16'hBEEF}, 0,
                 {1'b1, 4'd0, 1'b0, 5'd5, 5'd9, 16'hBEEF}, "MDIO write");
    expect_write(A_MDIO_CMD, {5'd0, 1'b1, 5'd5, 5'd2, 16'h0}, 1,
                 {1'b1, 4'd0, 1'b0, 5'd5, 5'd9, 16'hBEEF}, "MDIO command while busy");
    do begin
      repeat (50) @(posedge clk);
      access(0, A_MDIO_DATA, 0, data, refused);
    end while (data[31]);
    if (phy_regs[9] != 16'hBEEF) error($sformatf("PHY register 9 is %04x after the write", phy_regs[9]));
    expect_write(A_MDIO_CMD, {5'd0, 1'b1, 5'd5, 5'd9, 16'h0}, 0,
                 {1'b1, 4'd0, 1'b1, 5'd5, 5'd9, 16'h0}, "MDIO read");
    do begin
      repeat (50) @(posedge clk);
      access(0, A_MDIO_DATA, 0, data, refused);
    end while (data[31]);
    if (data != 32'h0000_BEEF) error($sformatf("MDIO read returned %08x", data));
    expect_write(A_MDIO_CMD, {5'd0, 1'b1, 5'd5, 5'd3, 16'h0}, 0,
                 {1'b1, 4'd0, 1'b1, 5'd5, 5'd3, 16'h0}, "MDIO read");
    do begin
      repeat (50) @(posedge clk);
      access(0, A_MDIO_DATA, 0, data, refused);
    end while (data[31]);
    if (data != 32'h0000_1003) error($sformatf("MDIO read of register 3 returned %08x", data));
    if (phy_frames != 3) error($sformatf("PHY saw %0d frames, expected 3", phy_frames));
    $display("MDC period %.1f ns", shortest_mdc / 1000.0);
    if (shortest_mdc < 400000.0) error("MDC above 2.5 MHz");
    finish_test("MDIO write and read", first_error);

    // Every counter input at the highest rate the ports allow, one event a
    // cycle on every line and one discard a cycle, then at random, with
    // reads of every counter aimed at the scan
    first_error = errors;
    storm_cycles = 3000;
    storm_done = 0;
    aimed_reads = 0;
    early_host = 0;
    early_scan = 0;
    fork
      storm();
      begin
        automatic int j = 0;
        while (!storm_done) begin
          if (j % 3 == 0) check_counter(j % NCOUNTERS, "full rate");
          else check_counter_aimed(j % NCOUNTERS, j % 6 - 1, "full rate, aimed");
          j += 7;
          if (fault == 3 && j > 40) force dut.scan_index = 7'd0;
        end
      end
    join
    for (int j = 0; j < NCOUNTERS; j++) check_counter(j, "after full rate");
    $display("aimed reads %0d, host slots before a write landed %0d, scan slots %0d",
             aimed_reads, early_host, early_scan);
    if (early_host == 0 || early_scan == 0) error("no slot read before its previous write landed");
    finish_test("every counter at full rate", first_error);

    // ECC bursts, one event a cycle for 600 cycles each
    first_error = errors;
    fork
      begin
        @(negedge clk);
        sec_event = 1'b1;
        repeat (600) @(negedge clk);
        sec_event = 1'b0;
        ded_event = 1'b1;
        repeat (600) begin
          err_addr = 13'($urandom);
          @(negedge clk);
        end
        ded_event = 1'b0;
      end
      begin
        repeat (10) check_counter(4, "SEC burst");
        repeat (10) check_counter_aimed(5, 1, "DED burst");
        repeat (10) check_counter(5, "DED burst");
      end
    join
    check_counter(4, "after SEC burst");
    check_counter(5, "after DED burst");
    expect_read(A_STICKY, 1, "DED flag after the burst");
    finish_test("ECC bursts", first_error);

    // Counter wrap, from a count placed in the store
    first_error = errors;
    check_counter(6 + PER_PORT * 7, "before wrap");
    do @(negedge clk); while (!(dut.state == dut.S_IDLE && dut.scan_index == 7'(counter_slot(6 + PER_PORT * 7) + 20)));
    dut.counter_ram[counter_slot(6 + PER_PORT * 7)].count = 32'hFFFF_FFFD;
    model[6 + PER_PORT * 7] = 32'hFFFF_FFFD;
    repeat (5) pulse(E_TX_OK, 7);
    expect_read(port_reg(7, P_TX_OK), 2, "wrap from 0xFFFFFFFF to 0");
    finish_test("counter wrap", first_error);

    // Power-on in the middle of events clears every counter, and events in
    // the clearing pass are counted
    first_error = errors;
    storm_cycles = 400;
    storm_done = 0;
    fork
      storm();
      begin
        repeat (100) @(posedge clk);
        power_on();
        foreach (limit[p]) limit[p] = 8'(LIMIT_DEFAULT);
      end
    join
    for (int j = 0; j < NCOUNTERS; j++) check_counter(j, "after power-on in events");
    power_on();
    for (int j = 0; j < NCOUNTERS; j++) check_counter(j, "after power-on");
    for (int j = 0; j < NCOUNTERS; j++)
      if (model[j] != 0) error($sformatf("model counter %0d not cleared", j));
    finish_test("power-on clears the counters", first_error);

    // Every counter against a known count, 3j + 1 events for counter j
    first_error = errors;
    for (int n = 0; n < 3 * NCOUNTERS + 1; n++) begin
      @(negedge clk);
      for (int j = 0; j < NCOUNTERS; j++) if (!is_discard(j)) set_counter_event(j, n < 3 * j + 1);
    end
    @(negedge clk);
    for (int j = 0; j < NCOUNTERS; j++) if (!is_discard(j)) set_counter_event(j, 1'b0);
    for (int j = 0; j < NCOUNTERS; j++)
      if (is_discard(j)) repeat (3 * j + 1) begin
        set_counter_event(j, 1'b1);
        @(negedge clk);
        set_counter_event(j, 1'b0);
      end
    for (int j = 0; j < NCOUNTERS; j++) expect_read(counter_address(j), 3 * j + 1, "known count");
    finish_test("every counter against a known count", first_error);

    // Board reset after every register was moved from its power-on value,
    // in the middle of an MDIO write
    first_error = errors;
    expect_write(A_SCRATCH, 32'h5A5A_0F0F, 0, 32'h5A5A_0F0F, "before board reset");
    for (int p = 0; p < NPORTS; p++) begin
      expect_write(port_reg(p, P_SHAPE), 1, 0, 1, "before board reset");
      expect_write(port_reg(p, P_RATE), 16'(100 + p), 0, 32'(100 + p), "before board reset");
      expect_write(port_reg(p, P_BURST), 16'(2000 + p), 0, 32'(2000 + p), "before board reset");
    end
    @(negedge clk);
    err_addr = 13'h0777;
    ded_event = 1'b1;
    @(negedge clk);
    ded_event = 1'b0;
    @(negedge clk);
    core_rst = 1'b1;
    repeat (3) @(negedge clk);
    core_rst = 1'b0;
    if (epoch == 0) error("epoch did not step before the board reset");
    expect_write(A_MDIO_CMD, {5'd0, 1'b0, 5'd5, 5'd4, 16'h1234}, 0,
                 {1'b1, 4'd0, 1'b0, 5'd5, 5'd4, 16'h1234}, "before board reset");
    repeat (300) @(posedge clk);
    if (!mdio_oe) error("MDIO frame not running at the board reset");
    power_on();
    foreach (limit[p]) limit[p] = 8'(LIMIT_DEFAULT);
    if (mdio_oe || mdc) error("MDIO still driven after the board reset");
    expect_reset_values("after board reset");
    finish_test("every register after a board reset", first_error);

    // Each counter as the first access after a board reset, with the store
    // holding old counts. The last slots of the clearing pass are written
    // after the pass ends.
    first_error = errors;
    for (int j = 0; j < NCOUNTERS; j++) begin
      for (int i = 0; i < 128; i++) dut.counter_ram[i] = {$urandom, 8'($urandom)};
      power_on();
      check_counter(j, "first access after board reset");
    end
    finish_test("every counter first after a board reset", first_error);

    $display("widest event window %0d cycles", widest_window);
    if (fault != 0) $display("planted fault %0d", fault);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50_000_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
