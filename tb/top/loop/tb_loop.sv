// Host and PHY models run against the behavioural FPGA.
`timescale 1ps/1fs
module tb_loop;
  import hnic_pkg::*;
  import tb_pkg::*;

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

  host_link u_host (.*);

  fpga_bfm u_fpga (
    .lrx_clk, .lrx_data, .ltx_clk, .ltx_data, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd
  );

  for (genvar n = 0; n < NPORTS; n++) begin : g_phy
    phy_model #(.PORT(n)) u_phy (
      .txc(rgmii_txc[n]), .txd(rgmii_txd[4*n+3:4*n]), .tx_ctl(rgmii_tx_ctl[n]),
      .rxc(rgmii_rxc[n]), .rxd(rgmii_rxd[4*n+3:4*n]), .rx_ctl(rgmii_rx_ctl[n])
    );
  end

  // CLOCK ERRORS AND SKEW
  // Centre sampling in the behavioural receivers needs every lane clear of
  // half a bit, so fractions near 0.5 are moved away. Both links get their
  // own errors and skews.
  initial begin
    real fractions[3];
    $timeformat(-9, 1, " ns", 12);
    u_host.u_tx.ppm = $urandom_range(200) - 100.0;
    u_fpga.u_tx.ppm = $urandom_range(200) - 100.0;
    for (int link = 0; link < 2; link++) begin
      foreach (fractions[i]) begin
        fractions[i] = $urandom_range(900) / 1000.0 + 0.05;
        if (fractions[i] > 0.4 && fractions[i] < 0.6) fractions[i] -= 0.2;
      end
      for (int l = 0; l < 18; l++) begin
        real skew;
        skew = (fractions[$urandom_range(2)] + $urandom_range(7)) * 1.0e6 / 480.0;
        if (link == 0) u_host.u_tx.skew[l] = skew;
        else u_fpga.u_tx.skew[l] = skew;
      end
    end
    for (int n = 0; n < NPORTS; n++) phy_ppm(n, $urandom_range(200) - 100.0);
    $display("host link clock %0.0f ppm, return link clock %0.0f ppm", u_host.u_tx.ppm, u_fpga.u_tx.ppm);
    #100ns;
    u_host.link_start();
  end

  function automatic void phy_ppm(int n, real ppm);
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

  `include "tb_tests.svh"
endmodule
