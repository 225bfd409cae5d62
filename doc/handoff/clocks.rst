Clock plan
----------

One 25 MHz oscillator feeds PLL A, which makes the core clock and the RGMII
transmit clock. PLL B multiplies the core clock up to the 240 MHz edge clock
of the return link. The forward link brings its own 240 MHz clock, and
every PHY brings its own receive clock. The PLL settings below are those of
``rtl/clock_reset.sv``. The sites, global lines and loads are from the log
and the routed netlist of run nine on grade 8, seed 1 (commit a0ab204,
``runs/pnr-grade8-final``).

The clock nets ``lrx_sclk`` and ``ltx_sclk`` are the 120 MHz link clocks
that the specification's clock table calls ``lrx_clk`` and ``ltx_clk``.
Those two names belong to the link clock pins in the pin table.

PLLs
~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - PLL A
     - PLL B
   * - Site
     - upper left, ``X1/Y4/EHXPLL_UL``
     - upper right, ``X125/Y4/EHXPLL_UR``
   * - Reference
     - ``ref_clk``, 25 MHz on C2
     - ``core_clk``, 75 MHz
   * - CLKI_DIV
     - 1
     - 5
   * - Phase detector
     - 25 MHz
     - 15 MHz
   * - CLKFB_DIV, feedback from CLKOP
     - 3
     - 16
   * - VCO
     - 750 MHz
     - 720 MHz
   * - CLKOP
     - divide 10, CPHASE 9, ``core_clk`` 75 MHz
     - divide 3, CPHASE 2, ``ltx_eclk`` 240 MHz
   * - CLKOS
     - divide 6, CPHASE 5, ``tx_clk`` 125 MHz
     - not used
   * - Reset input
     - tied low
     - held while PLL A is out of lock

PLL B cannot take the oscillator directly. With a 25 MHz reference, 240 MHz
needs a multiple of 48/5, so CLKI_DIV would be 5 and the phase detector
would run at 5 MHz, below the 10 MHz minimum of the ECP5 PLL. Taking
``core_clk`` as the reference puts it at 15 MHz. PLL A has no reset, so
``core_clk`` keeps running through a board reset and every reset
synchronizer can release.

Global clocks
~~~~~~~~~~~~~

Twelve of the sixteen global lines are used. Each clock enters the global
network through a DCCA. The loads are the clock pins of each kind of cell
on the net: flip-flops, LUT RAM write ports (the LUTs of a
``TRELLIS_DPR16X4``), EBR ports and I/O registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Line, DCCA
     - Flip-flops
     - LUT RAM
     - EBR ports
     - I/O registers
   * - ``core_clk``
     - 75 MHz
     - PLL A CLKOP
     - 3, ``TDCC11``
     - 14,345
     - 3,728
     - 273
     - none
   * - ``tx_clk``
     - 125 MHz
     - PLL A CLKOS
     - 2, ``TDCC5``
     - 4,846
     - none
     - 8
     - 48 ODDRX1F
   * - ``lrx_sclk``
     - 120 MHz
     - CLKDIVF of ``lrx_eclk``, left edge
     - 1, ``LDCC4``
     - 3,026
     - 132
     - 5
     - 18 IDDRX2F
   * - ``ltx_sclk``
     - 120 MHz
     - CLKDIVF of ``ltx_eclk``, right edge
     - 0, ``RDCC4``
     - 1,822
     - 428
     - 8
     - 19 ODDRX2F
   * - ``rx_clk[0]``
     - 125 MHz
     - RXC of PHY 0, A12 (PCLKT0_0)
     - 11, ``TDCC2``
     - 543
     - 80
     - none
     - 5 IDDRX1F
   * - ``rx_clk[1]``
     - 125 MHz
     - RXC of PHY 1, E11 (PCLKT0_1)
     - 10, ``TDCC4``
     - 543
     - 80
     - none
     - 5 IDDRX1F
   * - ``rx_clk[2]``
     - 125 MHz
     - RXC of PHY 2, D13 (PCLKT1_0)
     - 9, ``TDCC9``
     - 543
     - 80
     - none
     - 5 IDDRX1F
   * - ``rx_clk[3]``
     - 125 MHz
     - RXC of PHY 3, E13 (PCLKT1_1)
     - 8, ``TDCC3``
     - 543
     - 80
     - none
     - 5 IDDRX1F
   * - ``rx_clk[4]``
     - 125 MHz
     - RXC of PHY 4, C13 (GR_PCLK1_0)
     - 7, ``TDCC1``
     - 543
     - 80
     - none
     - 5 IDDRX1F
   * - ``rx_clk[5]``
     - 125 MHz
     - RXC of PHY 5, C11 (GR_PCLK0_1)
     - 6, ``TDCC0``
     - 543
     - 80
     - none
     - 5 IDDRX1F
   * - ``rx_clk[6]``
     - 125 MHz
     - RXC of PHY 6, AA22, general pin
     - 5, ``BDCC1``
     - 543
     - 80
     - none
     - 5 IDDRX1F
   * - ``rx_clk[7]``
     - 125 MHz
     - RXC of PHY 7, AD3, general pin
     - 4, ``BDCC0``
     - 543
     - 80
     - none
     - 5 IDDRX1F

``core_clk`` also drives the reference input of PLL B. The flip-flop
counts add up to the 28,383 of the utilisation report. The
PHY receive clocks are 125 MHz +-100 ppm, and each runs free against every
other clock. The ``rx_clk`` of ports 6 and 7 reaches its bottom DCCA over
fabric routing (see *Board requirements*).

The loads were counted from the routed netlist (``placed.json``) of that run,
which is a build product and is not kept in the repository.

Edge clocks
~~~~~~~~~~~

The two 240 MHz clocks stay off the global network:

* ``lrx_eclk`` is the forwarded clock of the forward link, entering on H3
  (PCLKT6_1). It passes ECLKSYNCB onto ECLK0 of bank 6 and drives the 18
  IDDRX2F of the lanes and the CLKDIVF that makes ``lrx_sclk``.
* ``ltx_eclk`` comes from PLL B. One ECLKSYNCB drives ECLK0 of both bank 2
  (8 ODDRX2F and the CLKDIVF that makes ``ltx_sclk``) and bank 3 (11
  ODDRX2F), so no ECLKBRIDGECS is used.

Neither CLKDIVF is ever reset, and neither ECLKSYNCB is ever stopped. The
divider phase against the edge clock is arbitrary after power-up, and word
alignment in training absorbs it on the forward link. For the same reason
the forwarded return clock keeps running through a reset of the link
transmitter.
