Board requirements
------------------

The FPGA sits between the network processor and eight RGMII PHYs. The two
LVDS links to the processor are on the left and right edges at 2.5 V, the
PHYs on the top and bottom edges at their 1.8 V supply. Banks 2, 3, 6 and 7
need VCCIO at 2.5 V and banks 0, 1, 4 and 8 at 1.8 V. Every pin with its
standard and attributes is in *Pins and banks*.

Oscillator
~~~~~~~~~~

The 25 MHz oscillator drives a single pin, C2 (``ref_clk``, LVCMOS25, bank
7), which is the dedicated input of PLL A (ULC_GPLL0T_IN). No fan-out to a
second PLL input is needed, because PLL B takes its reference from
``core_clk`` inside the device (*Clock plan*). The reference pin that an
earlier plan gave PLL B, W25 (LRC_GPLL0T_IN in bank 3), is not used.

``tx_clk`` is made from this oscillator, so its tolerance is the transmit
clock tolerance of all eight ports. The specification gives no tolerance or
jitter limit for ``ref_clk``. The top-level testbench runs it at exactly
25 MHz against PHY and link clocks that are each up to +-100 ppm off.

Reset
~~~~~

``rst_n`` on C4 (bank 7, LVCMOS25) is active low and has the internal
pull-up set. Any low level resets every clock domain and the register file
at once, so the board must drive it without glitches. The FPGA releases
its own resets two ``core_clk`` cycles after ``rst_n`` is high and PLL A is
locked, and then releases each clock domain as its clock is seen running
(*Reset and bring-up*). PLL A itself is not reset by ``rst_n``.

The FPGA has no reset or interrupt pins for the PHYs. The board must reset
them itself.

Configuration and bank 8
~~~~~~~~~~~~~~~~~~~~~~~~

PHY 7 uses 12 of the 13 pins of bank 8 as user I/O, and the pin table shows
the configuration function each of them also has. The LPF releases the SPI
and parallel configuration ports after configuration and sets the
configuration I/O voltage to 1.8 V, which the first placement accepted. The
board must therefore configure the FPGA over JTAG, or over a path that
leaves the bank 8 pins of PHY 7 free. SN/CSN (AB2) is not used, so a flash
sharing bank 8 can be kept deselected. This is a board assumption and has
not been checked.

PHYs
~~~~

* The MACs run RGMII at 1000 Mb/s only, with ``tx_clk`` fixed at 125 MHz,
  so every PHY must link at 1000 Mb/s full duplex.
* The PHY must be strapped without its transmit clock delay. TXC leaves the
  FPGA through a DELAYF at 80 taps after configuration, 2.0 ns after the
  data at the assumed 25 ps a tap, which is the middle of the 4.0 ns half
  period. TX_DELAY moves it per port.
* The PHY must have its receive clock delay on and its transmit delay off
  (RGMII-RXID), so that RXC
  reaches the PHY pins about 2 ns after the data, with at least 1.2 ns of
  setup and hold. Strap it where the PHY allows. Otherwise the host sets it
  over MDIO at bring-up (*Reset and bring-up*). The FPGA delays RXD and
  RX_CTL by a DELAYF per port that matches its own routed clock path, and
  RX_DELAY moves it per port.
* The eight PHYs share one Clause 22 MDIO bus (``mdc`` on AB26, ``mdio`` on
  AA26, bank 4, 1.8 V). Each MDIO command carries a 5-bit PHY address, so
  the PHYs need eight distinct addresses, and the FPGA puts no other rule
  on them.
* MDC runs at 2.34 MHz (427 ns) and stays low between frames. MDIO needs
  a pull-up on the board, besides the internal one set in the LPF. On a
  read the PHY must drive each data bit within 300 ns of the rising edge
  of MDC.
* PHY 5 is split across banks 0 and 1. Its receive pins, TXC and TX_CTL are
  in bank 0 and its TXD in bank 1. Both banks are at 1.8 V, and only the
  skew between TXC and TXD grows, by a few tens of ps of package routing.

Links
~~~~~

* Both links are LVDS at 2.5 V, 18 lanes and a forwarded clock at
  480 Mb/s. Lane ``L`` carries bits ``w[4L+3:4L]`` of each 72-bit link word,
  bit ``w[4L]`` first. The clock is sent as a lane carrying ``0101``,
  edge-aligned with the data.
* The forward link uses bank 6: the clock on H3/J3 (PCLKT6_1), lanes 0 to
  10 on A/B pairs and lanes 11 to 17 on C/D pairs. These inputs must be
  terminated on the board, because no on-die termination is set.
* The return link uses 19 true LVDS A/B pairs, 8 in bank 2 and 11 in
  bank 3, with its clock on H24/J24 (PCLKT3_1). The pair V24/W26 is left
  free. The receiver in the processor must centre its own sampling point
  on each lane, as the FPGA does on the forward link.
* The forward receiver centres each lane with a DELAYF of 128 taps (3.2 ns
  at the assumed 25 ps, one and a half bits), slips whole bits with
  ALIGNWD and deskews the lanes by up to 3 words. A lane whose eye is
  narrower than 8 taps (200 ps) fails training. The unit testbench skewed
  lanes by a fraction of a bit plus 0 to 11 whole bits, with 60 ps of
  jitter, 80 ps of wander and 500 ppm of drift, and the receiver locked in
  every case (``make test-linkrx``).

Receive clocks of PHYs 6 and 7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirement that every PHY receive clock is on a clock-capable input is
not met for PHYs 6 and 7. The arithmetic is:

* Eight RGMII ports need 8 x 12 = 96 pins on the top and bottom edges. The
  top has 72 (banks 0 and 1) and the bottom 27 (14 in bank 4 and 13 in
  bank 8). The top holds six PHYs and is full, so PHYs 6 and 7 go to the
  bottom.
* All eight clock-capable inputs of these two edges are on the top
  (PCLKT0_0, PCLKT0_1, GR_PCLK0_0, GR_PCLK0_1, PCLKT1_0, PCLKT1_1,
  GR_PCLK1_0, GR_PCLK1_1), and the bottom has none. Six carry the RXC of
  PHYs 0 to 5. The other two (B11 and C14) carry data pins of PHY 5,
  because the top has no pin to spare.

The RXC of PHY 6 therefore enters on AA22 (bank 4) and that of PHY 7 on AD3
(bank 8, the one pin there without DDR registers). Each reaches its DCCA
through fabric routing, which the placement confirmed (``runs/pnr-platform``).

That routing delays the clock by 1.9 to 2.4 ns in nextpnr's model, against
0.25 ns from a PCLK pin, the upper end on grade 7. A DELAYF of 96 taps on
the data of PHY 6 and 101 on that of PHY 7 takes it back, and with the
PHY's receive clock delay on their budget closes on the release placement
with both the grade-8 and the grade-7 delays, with at least 0.14 ns of
setup and hold margin for PHY 6 and 0.07 ns for PHY 7 (release 1.2). The budget and its
assumed figures are in the specification's *Receive timing budget*. The
figures come from nextpnr's timing model, not from Lattice's timing
analyser, so the board bring-up must confirm the eye of these two ports
before they carry traffic.
