// Top-level testbench of hornfels_top at its pins.
`timescale 1ps/1fs
module tb_top;
  import hnic_pkg::*;
  import tb_pkg::*;

  logic        ref_clk = 1'b0;
  bit          ref_clk_stopped;      // oscillator held, PLL A loses lock
  logic        rst_n = 1'b0;
  logic        lrx_clk;
  logic [17:0] lrx_data;
  logic        ltx_clk;
  logic [17:0] ltx_data;
  logic [7:0]  rgmii_txc;
  logic [7:0]  rgmii_tx_ctl;
  logic [31:0] rgmii_txd;
  logic [7:0]  rgmii_rxc;
  logic [7:0]  rgmii_rx_ctl;
  logic [31:0] rgmii_rxd;
  logic        mdc;
  wire         mdio;

  hornfels_top u_dut (.*);

  host_link u_host (.lrx_clk, .lrx_data, .ltx_clk, .ltx_data);

  mdio_phy #(.ADDRESS(5'd9)) u_mdio_phy (.mdc, .mdio, .fpga_oe(u_dut.mdio_oe));

  // RXC reaches the pin late by the routed clock path less the data path,
  // which the simulation of the RTL does not have. rxc_shift_ps moves it
  // further, for planted faults and the trim tests.
  int rxc_shift_ps [NPORTS];

  for (genvar n = 0; n < NPORTS; n++) begin : g_phy
    logic phy_rxc;

    phy_model #(.PORT(n)) u_phy (
      .txc(rgmii_txc[n]), .txd(rgmii_txd[4*n+3:4*n]), .tx_ctl(rgmii_tx_ctl[n]),
      .rxc(phy_rxc), .rxd(rgmii_rxd[4*n+3:4*n]), .rx_ctl(rgmii_rx_ctl[n])
    );

    rxc_delay u_rxc_delay (.a(phy_rxc), .delay_ps(RXC_ROUTE_PS[n] + rxc_shift_ps[n]), .z(rgmii_rxc[n]));
  end

  // CLOCKS, RESET AND SKEW
  // Lane skews use three fractions of a bit plus whole bits, which keeps
  // the serializer to four timed processes.
  always #20ns if (!ref_clk_stopped) ref_clk = ~ref_clk;

  initial begin
    real fractions[3];
    $timeformat(-9, 1, " ns", 12);
    u_host.u_tx.ppm = $urandom_range(200) - 100.0;
    foreach (fractions[i]) fractions[i] = $urandom_range(999) / 1000.0;
    for (int l = 0; l < 18; l++)
      u_host.u_tx.skew[l] = (fractions[$urandom_range(2)] + $urandom_range(7)) * 1.0e6 / 480.0;
    for (int n = 0; n < NPORTS; n++)
      g_phy_ppm(n, $urandom_range(200) - 100.0);
    $display("host link clock %0.0f ppm, lane fractions %0.3f %0.3f %0.3f bit", u_host.u_tx.ppm,
             fractions[0], fractions[1], fractions[2]);
    #1us;
    rst_n = 1'b1;
    #1us;
    u_host.link_start();
  end

  function automatic void g_phy_ppm(int n, real ppm);
    case (n)
      0: g_phy[0].u_phy.rx_ppm = ppm;
      1: g_phy[1].u_phy.rx_ppm = ppm;
      2: g_phy[2].u_phy.rx_ppm = ppm;
      3: g_phy[3].u_phy.rx_ppm = ppm;
      4: g_phy[4].u_phy.rx_ppm = ppm;
      5: g_phy[5].u_phy.rx_ppm = ppm;
      6: g_phy[6].u_phy.rx_ppm = ppm;
      default: g_phy[7].u_phy.rx_ppm = ppm;
    endcase
  endfunction

  `include "tb_probes.svh"
  `include "tb_tests.svh"
  `include "tb_tests_ctl.svh"
  `include "tb_tests_trim.svh"
endmodule
