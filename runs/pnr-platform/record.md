# Early placement of hornfels_top with stub units

We placed the real top level (`rtl/hornfels_top.sv`, `rtl/clock_reset.sv`,
`rtl/cdc/`) with throw-away stubs for `link_rx`, `link_tx`, `egress_core`,
`reg_bus`, `gmac` and `return_buffer`. The stubs have the contract's ports
and put the unit's own ECP5 I/O primitives on every pin (ECLKSYNCB, CLKDIVF,
DELAYF and IDDRX2F for the forward link, ECLKSYNCB, CLKDIVF and ODDRX2F for
the return link, IDDRX1F, ODDRX1F and DELAYG for each RGMII port) behind a
few registers, so nothing is trimmed. The stubs are not committed. The
questions were whether the bank 8 pins are taken as user I/O, whether the
bottom receive clocks reach the global network, whether PLL B can take
`core_clk` as its reference, whether the edge clocks reach banks 6, 2 and 3,
and whether all clocks fit the global network.

Commands, from the repository root:

    scripts/synth.sh build/platform/early rtl/hnic_pkg.sv rtl/cdc/*.sv \
        rtl/clock_reset.sv rtl/hornfels_top.sv build/platform/stubs/stubs.sv
    scripts/pnr.sh build/platform/run_s1 1 8
    scripts/pnr.sh build/platform/run_s2 2 8
    scripts/cdc_bounds.py build/platform/run_s1/pnr.log
    scripts/placement_png.py build/platform/run_s1/placed.json placement.png

`scripts/pnr.sh` was removed later, when no target used it any more; its
nextpnr command lives on in `scripts/release_pnr.sh`.

nextpnr-ecp5 0.11 ran with `--85k --package CABGA554 --speed 8` and the
generated LPF, without `--lpf-allow-unconstrained` or `--timing-allow-fail`.

## Result

Every question came out in favour of the plan on the first run:

    Info: placed PLL 'u_clk.u_pll_a' at bel 'X1/Y4/EHXPLL_UL'
    Info: placed PLL 'u_clk.u_pll_b' at bel 'X125/Y4/EHXPLL_UR'
    Info: Promoted 'u_ltx.eclk' to bank 2 ECLK0.
    Info: Promoted 'u_ltx.eclk' to bank 3 ECLK0.
    Info: Promoted 'u_lrx.eclk' to bank 6 ECLK0.
    Info:     Input frequency of PLL 'u_clk.u_pll_b' is constrained to 75.0 MHz
    Info:     Derived frequency constraint of 240.0 MHz for net ltx_eclk
    Info:     promoting clock net rx_clk[7] to global network
    Info: 	             SIOLOGIC:      88/    141    62%

* The 13 bank 8 pins, 12 of them used, are accepted with the SYSCONFIG line
  that releases the configuration ports. PHY 7 puts 11 DDR registers there.
* The receive clocks of PHYs 6 and 7 (AA22, AD3) reach DCCA buffers and
  global lines 4 and 5 through fabric routing.
* PLL B takes `core_clk` as its reference. The placer chose the upper-right
  PLL, and nextpnr derives the 240 MHz constraint through both PLLs.
* One ECLKSYNCB in `link_tx` is promoted to ECLK0 of both bank 2 and bank 3,
  so no ECLKBRIDGECS is needed. The forward link edge clock is on bank 6.
* Twelve clocks use global lines 0 to 11 of 16.

The one fault was a warning, which the LPF had been generating for every
RGMII output:

    Warning: Trellis limitation: DRIVE can only be set on 3V3 IO pins.

The cause is that Trellis cannot set the drive strength of 1.8 V outputs
and drops the attribute. We removed DRIVE from the pin plan script and kept
SLEWRATE=FAST, so the LPF no longer asks for something that is not applied.

| Run | Seed | Warnings | Worst clock margin | Crossings over bound | Bitstream |
|---|---|---|---|---|---|
| before, DRIVE=8 in the LPF | 1 | 1 | `ltx_sclk` 128.49 MHz at 120 | 0 of 38 | packs |
| after | 1 | 0 | `ltx_sclk` 128.49 MHz at 120 | 0 of 38 | packs |
| after | 2 | 0 | `ltx_sclk` 129.63 MHz at 120 | 0 of 38 | packs |

The largest routed crossing delay was 3.29 ns (`core_clk` to `lrx_sclk`),
against a bound of 8.33 ns. The frequencies say nothing about the real
units, because the stub logic is a few shift registers. The placement
picture is `placement.png` (grey logic, blue pins, orange clock buffers, red
PLLs).

## Not checked

* Hold. nextpnr-ecp5 0.11 prints no hold analysis for this design, so hold
  is unchecked here.
* I/O timing. The LPF has no input or output delays, so the RGMII and LVDS
  pin timing, the DELAYG on TXC and the extra RXC delay of ports 6 and 7 are
  not analysed.
* The 240 MHz edge clock paths into IDDRX2F and ODDRX2F have no fabric
  timing in the report.
* Only speed grade 8 and seeds 1 and 2 were run. Grade 7 was not run.
* Whether the board can leave bank 8 free of a configuration flash is a
  board assumption, not something the tools can check.
