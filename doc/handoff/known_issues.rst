Known issues
------------

These are the open items of release 1.2 that reach the board or the host
software. None of them is a failing CI test, and
``tests/known_misses.txt`` is empty.

For the board
~~~~~~~~~~~~~

* **Grade 7 closes with small margins on the bottom ports.** The committed
  seed and two others of the release build meet every clock, hold, the
  crossing bounds and every pin budget. Seed 3 misses ``rx_clk[7]`` by
  0.2 %, and the smallest margin of a passing seed is 2.3 % on
  ``rx_clk[7]`` (*Timing and budgets*). A rebuild places differently and
  can miss on a seed. Both grades use the same pins.
* **Every PHY needs its receive clock delay on.** The RXD taps of the FPGA
  assume the PHY's receive clock delay on and its transmit delay off
  (RGMII-RXID), set by strap or over MDIO (*Reset and
  bring-up*). Without it every port samples at the edge of its eye.
* **RXC of PHYs 6 and 7 is on general pins.** Their receive budget closes
  with 96 and 101 taps of RXD delay and 0.07 to 0.14 ns of margin over the
  range from the grade-8 to the grade-7 delays (*Board requirements*).
* **Pin timing comes from nextpnr's model.** The pin delays are read from
  the routed design with nextpnr's timing model, which gives the input
  buffer, the DCCA, the DELAYF taps and the IDDRX1F no delay. Lattice's
  timing analyser was not run, and the PHY figures and the 25 ps tap are
  assumed. On the first board, check the receive eye of ports 3 to 7,
  whose clocks reach their global buffer through fabric.
* **Bank 8 and configuration.** Configuring over a path that leaves bank 8
  free, and keeping a flash there deselected, are board assumptions that
  no tool has checked.
* **Primitive behaviour not confirmed.** The direction in which IDDRX2F
  ALIGNWD slips a word, which forward link training relies on, and the
  byte order between the 36-bit write and 9-bit read ports of the TX FIFO
  rest on our reading of the vendor's behaviour and have not been checked
  against Lattice documentation. On the first board, check that the
  forward link locks and that frames leave the PHYs intact.

For the host software
~~~~~~~~~~~~~~~~~~~~~

* **A return link loss loses received frames.** A frame that crosses the
  return link while the host's receiver is unlocked is lost without a
  count, and in a double loss the frames received before the 250 us
  fallback overrun and count in RET_OVERRUN. A forward retrain alone loses
  none.
* **Return buffer margin.** With 9,073-byte frames on all eight ports the
  return reader needs 115.0 M of its 120 M cycles a second.
* **A TX delay move holds its port** from the end of the frame in flight
  until the line has settled, so the latency bound does not hold during
  it. The taps return to the image's values at every board reset.
* **Counters can merge close events.** Two events less than four
  ``core_clk`` cycles (53 ns) apart may count once. This matters for bursts
  of forward link errors and for receive fragments a few bytes long.

Verification
~~~~~~~~~~~~

* Line coverage is 98.2 % of the RTL from the top-level tests, the smoke
  test passes on the synthesized netlist, and all 71 full-length runs pass,
  the 20,000 frames of ``random`` among them (``runs/release-1.1``).
* Eight ports of 9,216-byte frames at line rate in both directions
  (``duplex_jumbo``) ran at full length on the release RTL after the
  release build, on their own (``runs/full-length/duplex_jumbo.md``): full
  line use both ways, no overrun, every frame returned.

Other open items do not reach the pins: several units are over their LUT
estimates and the Murphi models are limited in size. They are listed in
the README.
