// Smoke test of the synthesized netlist at the pins.

localparam logic [15:0] VERSION_ADDRESS  = 16'h0008;
localparam logic [15:0] BUILD_ID_ADDRESS = 16'h0018;
localparam logic [31:0] VERSION_VALUE    = 32'h0001_0002;  // release 1.2
localparam int SMOKE_FORWARD     = 3;                     // frames a port to its PHY
localparam int SMOKE_RETURN      = 2;                     // frames a port from its PHY
localparam int MDIO_PHY_REGISTER = 17;

logic [31:0] expected_build_id;
bit          build_id_given;

initial build_id_given = $value$plusargs("build_id=%h", expected_build_id);

// REGISTERS
task automatic smoke_registers();
  bit          refused;
  logic [31:0] pattern = $urandom();
  logic [31:0] version;
  logic [31:0] build_id;

  u_host.reg_write(REG_SCRATCH, pattern, refused);
  if (refused) sb.error("write of SCRATCH refused");
  reg_expect(REG_SCRATCH, pattern, "SCRATCH read back");

  u_host.reg_read(VERSION_ADDRESS, version);
  if (version !== VERSION_VALUE)
    sb.error($sformatf("VERSION reads %08h, expected %08h", version, VERSION_VALUE));

  u_host.reg_read(BUILD_ID_ADDRESS, build_id);
  if (!build_id_given) sb.error("no +build_id given, so BUILD_ID cannot be checked");
  else if (build_id !== expected_build_id)
    sb.error($sformatf("BUILD_ID reads %08h, synthesis wrote %08h", build_id, expected_build_id));
  $display("[%t] registers: SCRATCH %08h, VERSION %08h, BUILD_ID %08h", $realtime, pattern, version,
           build_id);
endtask

// MDIO, one write and one read back
task automatic smoke_mdio_wait(output logic [31:0] value);
  realtime start = $realtime;
  do begin
    #2us;
    u_host.reg_read(REG_MDIO_DATA, value);
    if ($realtime - start > 100.0e6) begin
      sb.error("MDIO still busy after 100 us");
      break;
    end
  end while (value[31]);
endtask

task automatic smoke_mdio();
  logic [15:0] pattern = 16'($urandom());
  logic [31:0] value;
  bit          refused;
  int          edges = u_mdio_phy.mdc_edges;

  u_host.reg_access(1, REG_MDIO_CMD, {5'd0, 1'b0, u_mdio_phy.ADDRESS, 5'(MDIO_PHY_REGISTER), pattern},
                    value, refused);
  if (refused) sb.error("MDIO write command refused");
  smoke_mdio_wait(value);
  if (u_mdio_phy.registers[MDIO_PHY_REGISTER] != pattern)
    sb.error($sformatf("PHY register %0d holds %04h after a write of %04h", MDIO_PHY_REGISTER,
                       u_mdio_phy.registers[MDIO_PHY_REGISTER], pattern));

  u_host.reg_access(1, REG_MDIO_CMD, {5'd0, 1'b1, u_mdio_phy.ADDRESS, 5'(MDIO_PHY_REGISTER), 16'h0000},
                    value, refused);
  if (refused) sb.error("MDIO read command refused");
  smoke_mdio_wait(value);
  if (value[15:0] != pattern)
    sb.error($sformatf("MDIO read returned %04h, PHY holds %04h", value[15:0], pattern));

  if (u_mdio_phy.writes != 1 || u_mdio_phy.reads != 1)
    sb.error($sformatf("PHY saw %0d writes and %0d reads, one each sent", u_mdio_phy.writes,
                       u_mdio_phy.reads));
  if (u_mdio_phy.mdc_edges - edges != 2 * 64)
    sb.error($sformatf("%0d MDC rising edges for two frames", u_mdio_phy.mdc_edges - edges));
  $display("[%t] MDIO: wrote and read %04h at PHY %0d register %0d, %0d MDC edges", $realtime,
           pattern, u_mdio_phy.ADDRESS, MDIO_PHY_REGISTER, u_mdio_phy.mdc_edges - edges);
endtask

// FRAMES ON EVERY PORT
// Forward frames are a 60-byte frame, one of up to 1,514 bytes that spans
// pages, and one of random length. Return frames are 64 bytes and random.
task automatic smoke_frames();
  int forward_before[NPORTS];
  int return_before[NPORTS];
  int wire_length;
  foreach (forward_before[p]) begin
    forward_before[p] = sb.received[p];
    return_before[p] = rx_clean[p];
  end

  u_host.interleave = 1;
  for (int p = 0; p < NPORTS; p++) begin
    void'(u_host.send(p, FRAME_MIN));
    void'(u_host.send(p, $urandom_range(1514, 600)));
    void'(u_host.send(p, $urandom_range(1514, FRAME_MIN)));
  end
  for (int p = 0; p < NPORTS; p++) begin
    void'(rx_frame(p, RX_WIRE_MIN));
    wire_length = $urandom_range(1518, RX_WIRE_MIN + 1);
    void'(rx_frame(p, wire_length));

    // planted fault, one expected byte flipped
    if (p == 3 && $test$plusargs("fault=smoke_expect"))
      rx_expected[p][rx_expected[p].size() - 1].line_bytes[wire_length / 2] ^= 8'h10;
  end

  drain();
  rx_drain();
  for (int p = 0; p < NPORTS; p++) begin
    if (sb.received[p] - forward_before[p] != SMOKE_FORWARD)
      sb.error($sformatf("port %0d: %0d of %0d frames reached the PHY intact", p,
                         sb.received[p] - forward_before[p], SMOKE_FORWARD));
    if (rx_clean[p] - return_before[p] != SMOKE_RETURN)
      sb.error($sformatf("port %0d: %0d of %0d received frames returned intact", p,
                         rx_clean[p] - return_before[p], SMOKE_RETURN));
  end
  $display("[%t] frames: %0d forward and %0d returned intact over %0d ports", $realtime,
           sb.received.sum(), rx_clean.sum(), NPORTS);
endtask

// Frames still owed when the run is cut short
function automatic void smoke_outstanding();
  for (int p = 0; p < NPORTS; p++) begin
    string forward = "";
    string returned = "";
    foreach (sb.expected[p][i]) forward = {forward, $sformatf(" %0d", sb.expected[p][i].id)};
    foreach (rx_expected[p][i]) returned = {returned, $sformatf(" %0h", rx_expected[p][i].id)};
    $display("port %0d: host queue %0d, forward frames owed:%s, returned frames owed:%s", p,
             u_host.queued(p), forward, returned);
  end
endfunction

task automatic test_smoke();
  smoke_registers();
  fork
    smoke_mdio();
    smoke_frames();
  join
endtask
