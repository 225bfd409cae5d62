Timing and budgets
------------------

The figures below come from run nine, commit a0ab204, placed with
``scripts/release_pnr.sh`` on seeds 1 to 4 of each grade from one netlist
(``runs/pnr-grade8-final`` and ``runs/pnr-grade7-final``). nextpnr-ecp5 0.11
ran with the committed LPF and without ``--timing-allow-fail`` or
``--lpf-allow-unconstrained``.

Resources
~~~~~~~~~

Both grades place the same netlist, and seed 1 of each reports the same
use.

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Of
   * - LUT4 (TRELLIS_COMB)
     - 44,958 (53.8 %)
     - 83,640
   * - Flip-flops
     - 28,383 (33.9 %)
     - 83,640
   * - LUT RAM (TRELLIS_RAMW)
     - 1,232
     - 10,455
   * - EBR
     - 147
     - 208
   * - PLL
     - 2
     - 4
   * - Global clocks (DCCA)
     - 12
     - 16 lines
   * - I/O
     - 138
     - 365
   * - I/O registers (IOLOGIC, SIOLOGIC)
     - 37, 88
     - 224, 141

The EBRs are the 112 of the packet buffer, 16 for the descriptor rings, 2
for the link table and the free page FIFO, 8 TX FIFOs, 5 for the segment
FIFO and 4 for the return buffer.

Clocks
~~~~~~

Fmax in MHz, the lowest and highest over the four seeds, with the committed
seed 1 in brackets.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Grade 8
     - Grade 7
   * - ``core_clk``
     - 75
     - 80.2 to 89.2 (83.2)
     - 71.9 to 76.0 (71.9 FAIL)
   * - ``lrx_sclk``
     - 120
     - 156.6 to 175.1 (175.1)
     - 126.7 to 144.6 (136.3)
   * - ``ltx_sclk``
     - 120
     - 125.9 to 137.9 (136.9)
     - 109.7 to 120.8 (116.1 FAIL)
   * - ``tx_clk``
     - 125
     - 159.3 to 165.3 (159.3)
     - 138.1 to 150.3 (138.1)
   * - ``rx_clk[0]``
     - 125
     - 136.6 to 171.6 (171.6)
     - 136.8 to 154.4 (154.4)
   * - ``rx_clk[1]``
     - 125
     - 156.8 to 185.2 (156.8)
     - 141.5 to 169.0 (145.9)
   * - ``rx_clk[2]``
     - 125
     - 143.7 to 171.3 (147.4)
     - 124.0 to 153.3 (124.0 FAIL)
   * - ``rx_clk[3]``
     - 125
     - 152.2 to 172.8 (152.2)
     - 135.5 to 154.1 (151.6)
   * - ``rx_clk[4]``
     - 125
     - 144.2 to 192.0 (144.2)
     - 139.5 to 170.4 (139.5)
   * - ``rx_clk[5]``
     - 125
     - 163.4 to 179.3 (163.4)
     - 139.9 to 153.2 (153.2)
   * - ``rx_clk[6]``
     - 125
     - 168.1 to 181.4 (175.3)
     - 133.0 to 145.9 (137.3)
   * - ``rx_clk[7]``
     - 125
     - 150.4 to 164.1 (156.7)
     - 130.1 to 155.8 (130.1)

The link clocks are constrained at 120.02 MHz. Grade 8 meets every clock on
all four seeds. Grade 7 meets each clock on some seed but every clock on
none: seed 1 misses ``core_clk``, ``ltx_sclk`` and ``rx_clk[2]``, seed 2
``core_clk`` and ``ltx_sclk``, seed 3 ``ltx_sclk`` and seed 4 ``core_clk``.
Hold is clean on all eight seeds, and every bitstream packs.

The tightest paths of grade 8, seed 1:

.. code-block:: text

   ltx_sclk:  7.30 ns, slack 1.03 ns (2.38 logic, 4.93 routing)
     u_ret.u_writer.cleared -> request -> round-robin arbiter -> cut_pending
   rx_clk[4]: 6.93 ns, slack 1.07 ns (1.66 logic, 5.28 routing)
     g_mac[4].u_rx_fifo.request -> lane_write
   core_clk: 12.02 ns, slack 1.32 ns (2.38 logic, 9.64 routing)
     u_core.u_packer take decision -> u_qm descriptor ring of port 5

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing, its synchronizer and its delay bound are listed in the
specification under *Clock-domain crossings*. The bound is the period of
the faster clock, and no path inside one clock is declared multicycle or
false. ``scripts/cdc_bounds.py`` compares the worst routed path between
each pair of clocks that nextpnr reports with that bound. All 39 pairs are
within bound on all eight seeds. The largest on seed 1 are 5.04 ns
(``core_clk`` to ``rx_clk[6]``, bound 8.00 ns) on grade 8 and 5.33 ns
(``core_clk`` to ``lrx_sclk``, bound 8.33 ns) on grade 7.

I/O budgets
~~~~~~~~~~~

The LPF has no input or output delays, so nextpnr has not timed a single
pin, and the 240 MHz paths into IDDRX2F and ODDRX2F have no fabric timing.
The budgets below are those of the specification and the interface
document. They are worked from assumed figures, because no PHY or ECP5 data
sheet value has been entered and the DELAYG tap is taken as 20 to 30 ps.
None of them uses a routed delay.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup margin
     - Hold margin
     - Source
   * - RGMII transmit, all ports, at the PHY pins
     - 0.2 ns
     - 0.1 ns
     - *RGMII transmit pins* of the specification
   * - RGMII receive, ports 0 to 5, at the IDDRX1F
     - 0.7 ns
     - 0.5 ns
     - *Receive timing budget* of the specification
   * - RGMII receive, ports 6 and 7, at the IDDRX1F
     - 1.7 ns
     - -2.5 ns, not met
     - same
   * - MDIO read data at the FPGA
     - 100 ns less board delays, sampled 400 ns after the rising edge of
       MDC against a PHY output delay of up to 300 ns
     - not worked out
     - *MDIO* of the interface document

The transmit margins are small because of that tap spread. At the nominal 2.0 ns delay both are 0.5 ns or more. The
forward link has no static budget, because training places each lane's
sampling point at the centre of its measured eye (at least 8 taps wide).
The return link likewise relies on the host receiver centring its lanes,
and no budget for it exists yet.
