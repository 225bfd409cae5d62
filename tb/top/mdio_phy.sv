// Clause 22 PHY at the MDC and MDIO pins, with its own register file.
`timescale 1ps/1fs
module mdio_phy #(
  parameter logic [4:0] ADDRESS = 5'd1,
  parameter real        MDC_PERIOD = 32 * 1.0e6 / 75.0   // ps, core_clk divided by 32
) (
  input  logic mdc,
  inout  wire  mdio,
  input  logic fpga_oe             // output enable of the FPGA's MDIO pad
);
  import tb_pkg::*;

  // SETTINGS AND RESULTS
  realtime     drive_delay = 300ns;       // read data after the rising edge of MDC
  logic [15:0] registers [32];
  int          writes;
  int          reads;
  int          foreign_frames;            // frames for another PHY address
  int          mdc_edges;
  int          timing_errors;

  logic drive = 1'b0;
  logic value = 1'b1;

  assign mdio = drive ? value : 1'bz;
  pullup (mdio);

  initial begin
    foreach (registers[r]) registers[r] = 16'($urandom());
    if ($test$plusargs("fault=mdio_late")) drive_delay = 420ns;
  end

  function automatic void timing_error(string what);
    timing_errors++;
    if (timing_errors <= 5) sb.error($sformatf("MDIO: %s", what));
  endfunction

  // MDC PERIOD AND LEVELS
  // The half periods are checked within a frame, and MDC must rest low
  // between frames.
  realtime last_rise;
  realtime last_fall;

  always @(posedge mdc) begin
    realtime now;
    now = $realtime;
    mdc_edges++;
    if (last_fall > 0 && now - last_fall < MDC_PERIOD / 2 - 1000.0)
      timing_error($sformatf("MDC low for %0.1f ns", (now - last_fall) / 1000.0));
    if (last_rise > 0 && now - last_rise < 1.5 * MDC_PERIOD &&
        (now - last_rise < MDC_PERIOD - 1000.0 || now - last_rise > MDC_PERIOD + 1000.0))
      timing_error($sformatf("MDC period %0.1f ns", (now - last_rise) / 1000.0));
    last_rise = now;
  end

  always @(negedge mdc) begin
    realtime now;
    now = $realtime;
    if (last_rise > 0 && (now - last_rise < MDC_PERIOD / 2 - 1000.0 ||
                          now - last_rise > MDC_PERIOD / 2 + 1000.0))
      timing_error($sformatf("MDC high for %0.1f ns", (now - last_rise) / 1000.0));
    last_fall = now;
  end

  // MDIO CHANGES FROM THE FPGA
  // A change must come with MDC low and within a quarter period of its
  // falling edge, which leaves setup and hold of more than 100 ns around
  // the rising edge.
  always @(mdio) begin
    realtime now;
    now = $realtime;
    if (fpga_oe && !drive && last_fall > 0 &&
        (mdc || now - last_fall > MDC_PERIOD / 4))
      timing_error($sformatf("MDIO changed %0.1f ns after the falling edge of MDC, MDC %0d",
                             (now - last_fall) / 1000.0, mdc));
  end

  always @(posedge fpga_oe) begin
    if (drive) timing_error("FPGA drives MDIO while the PHY drives it");
  end

  // FRAME DECODE
  // Bits are taken at the rising edge of MDC. Read data is driven
  // drive_delay after the rising edge, the latest the interface allows.
  int          ones;
  int          position = -1;             // bit of the frame after the preamble
  logic [13:0] head;                      // ST, OP, PHYAD, REGAD
  logic [17:0] tail;                      // TA and data
  bit          reading;
  bit          mine;

  function automatic void end_frame();
    position = -1;
    ones = 0;
  endfunction

  task automatic drive_bit(logic bit_value, realtime delay);
    #(delay);
    drive = 1'b1;
    value = bit_value;
  endtask

  task automatic release_line(realtime delay);
    #(delay);
    drive = 1'b0;
    value = 1'b1;
  endtask

  always @(posedge mdc) begin
    logic sample;
    sample = mdio;

    if (position < 0) begin
      // PREAMBLE
      if (sample) begin
        ones++;
      end else begin
        if (ones != 32) timing_error($sformatf("preamble of %0d ones", ones));
        position = 1;
        head = '0;
      end
    end else if (position < 14) begin
      // START, OPERATION AND ADDRESSES
      head = {head[12:0], sample};
      position++;
      if (position == 14) begin
        reading = head[11:10] == 2'b10;
        mine = head[9:5] == ADDRESS;
        if (head[13:12] != 2'b01) timing_error($sformatf("start bits %b", head[13:12]));
        if (head[11:10] != 2'b10 && head[11:10] != 2'b01) timing_error($sformatf("operation %b", head[11:10]));
        if (!mine) foreign_frames++;
        tail = '0;
      end
    end else begin
      // TURNAROUND AND DATA
      tail = {tail[16:0], sample};
      position++;
      if (reading && fpga_oe) timing_error($sformatf("FPGA drives MDIO in bit %0d of a read", position + 31));
      if (reading && mine) begin
        if (position == 15) begin
          fork drive_bit(1'b0, drive_delay); join_none
        end else if (position < 32) begin
          fork drive_bit(registers[head[4:0]][31 - position], drive_delay); join_none
        end else begin
          fork release_line(drive_delay); join_none
        end
      end
      if (position == 32) begin
        if (!reading && tail[17:16] != 2'b10) timing_error($sformatf("write turnaround %b", tail[17:16]));
        if (mine && reading) reads++;
        if (mine && !reading) begin
          registers[head[4:0]] = tail[15:0];
          writes++;
        end
        end_frame();
      end
    end
  end

endmodule
