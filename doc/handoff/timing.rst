Timing and budgets
------------------

The figures below come from the release build of commit 5729ddc, placed
with ``scripts/release_pnr.sh`` on seeds 1 to 4 of each grade from one
netlist (``runs/release-1.2``). nextpnr-ecp5 0.11 ran with the committed
LPF, the static placer after the EBR floorplan, router1 with
``--tmg-ripup``, the pre-route move of ``scripts/ram_tile_resets.py``, and
without ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``. Every
seed of both grades finished.

Resources
~~~~~~~~~

Both grades place the same netlist.

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Of
   * - LUT4 (TRELLIS_COMB)
     - 46,184 (55.2 %)
     - 83,640
   * - Flip-flops
     - 30,289 (36.2 %)
     - 83,640
   * - LUT RAM (TRELLIS_RAMW)
     - 1,226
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
FIFO and 4 for the return buffer. Cells per unit against release 1.0 are
in ``runs/release-1.2/record.md``: the link transmitter with the return
buffer grew most, by 8.4 % in LUTs, the queue manager by 7.9 %, and no
unit added an EBR.

Clocks
~~~~~~

Fmax in MHz, the lowest and highest over the four seeds, with the
committed seed 1 in brackets.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Grade 8
     - Grade 7
   * - ``core_clk``
     - 75
     - 96.0 to 104.8 (104.3)
     - 82.9 to 88.4 (86.4)
   * - ``lrx_sclk``
     - 120
     - 157.0 to 170.8 (157.0)
     - 133.5 to 145.7 (133.5)
   * - ``ltx_sclk``
     - 120
     - 147.6 to 171.6 (149.8)
     - 130.1 to 145.1 (145.1)
   * - ``tx_clk``
     - 125
     - 158.3 to 168.7 (158.3)
     - 137.1 to 151.9 (151.9)
   * - ``rx_clk[0]``
     - 125
     - 156.7 to 181.5 (173.5)
     - 148.8 to 153.8 (148.8)
   * - ``rx_clk[1]``
     - 125
     - 181.2 to 204.2 (199.7)
     - 155.4 to 174.1 (159.2)
   * - ``rx_clk[2]``
     - 125
     - 181.8 to 192.5 (183.3)
     - 160.4 to 172.5 (167.9)
   * - ``rx_clk[3]``
     - 125
     - 196.6 to 208.2 (208.2)
     - 156.9 to 170.6 (170.6)
   * - ``rx_clk[4]``
     - 125
     - 190.9 to 200.8 (191.7)
     - 157.2 to 172.4 (172.4)
   * - ``rx_clk[5]``
     - 125
     - 184.1 to 207.4 (186.7)
     - 160.5 to 165.4 (165.4)
   * - ``rx_clk[6]``
     - 125
     - 189.3 to 204.3 (190.1)
     - 167.3 to 173.3 (167.3)
   * - ``rx_clk[7]``
     - 125
     - 153.5 to 177.5 (156.5)
     - 124.8 to 144.9 (144.9)

The link clocks are constrained at 120.02 MHz. Every seed of grade 8
meets every clock. On grade 7 the committed seed and seeds 2 and 4 meet
every clock, and seed 3 misses ``rx_clk[7]`` at 124.8 MHz (0.2 %), on two
routes inside port 7's receiver with one LUT placed across the die
(``runs/rx-region-trial``). Both grades meet the release rule of the
committed seed and one other. Hold is clean on every seed, and every
bitstream packs. The smallest grade-7 margins of the passing seeds are
2.3 % on ``rx_clk[7]`` (seed 2), 8.4 % on the link clocks and 10.5 % on
``core_clk``.

The tightest paths of grade 7, seed 1:

.. code-block:: text

   core_clk: 11.58 ns (2.75 logic, 8.83 routing)
     u_core.u_packer entry -> in_ready
   ltx_sclk:  6.89 ns (1.92 logic, 4.98 routing)
     u_ret.u_reader hdr_pop -> u_resp_fifo memory
   lrx_sclk:  7.49 ns (1.92 logic, 5.57 routing)
     u_lrx.u_core.u_train word_fold -> u_frame keep

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing, its synchronizer and its delay bound are listed in the
specification under *Clock-domain crossings*. The bound is the period of
the faster clock, and no path inside one clock is declared multicycle or
false. ``scripts/cdc_bounds.py`` takes every crossing of the table, one
for each instance and port of a row, and compares the worst routed path
that nextpnr reports between its two clocks with the row's bound. It fails
on a routed pair of clocks that no row covers and on a timed row with no
routed path. In ``runs/release-1.2`` the 130 crossings of 39 pairs of
clocks were within bound on every seed of both grades. The largest on seed
1 were 4.41 ns on grade 8 (``core_clk`` to ``rx_clk[0]``) and 4.61 ns on
grade 7 (``tx_clk`` to ``core_clk``), both against a bound of 8.00 ns. The
crossings are also checked structurally on the netlist by
``scripts/cdc_check.py`` in CI.

I/O budgets
~~~~~~~~~~~

The RGMII budgets are worked from the routed pin delays of every seed, read
from nextpnr's timing model by ``scripts/io_delays.py``, with the PHY,
board and cell figures that nextpnr does not model taken as assumed
(*Receive timing budget* and *RGMII transmit pins* of the specification).
These are not figures of Lattice's timing analyser, which was not run.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup margin
     - Hold margin
     - Source
   * - RGMII transmit, every port, at the PHY pins
     - 0.30 ns
     - 0.30 ns
     - ``runs/release-1.2``, both grades
   * - RGMII receive, ports 0 to 2, at the IDDRX1F
     - 0.69 ns
     - 0.69 ns
     - same, grade-7 placement with the grade-7 and grade-8 models
   * - RGMII receive, ports 3 to 5
     - 0.36 ns
     - 0.36 ns
     - same
   * - RGMII receive, port 6
     - 0.14 ns
     - 0.14 ns
     - same
   * - RGMII receive, port 7
     - 0.07 ns (grade-8 model)
     - 0.08 ns (grade-7 model)
     - same
   * - MDIO read data at the FPGA
     - 100 ns less board delays, sampled 400 ns after the rising edge of
       MDC against a PHY output delay of up to 300 ns
     - 65.5 ns setup, 26.2 ns hold
     - *Link and MDIO budgets* below

The receive margins assume the PHY's receive clock delay on. They hold for
the one image on either grade, with the taps 22, 22, 22, 49, 57, 63, 96 and
101, which are also the best taps over both models of the grade-7
placement. The links and MDIO are budgeted in the next section.

Link and MDIO budgets
~~~~~~~~~~~~~~~~~~~~~

``scripts/link_budget.py`` works out the forward link, return link and MDIO
budgets from one seed's ``io_delays.json`` and the RTL constants it reads
(the lane count, the DELAYF tap count, EYE_MIN, the deskew depth and the
MDC divider). It stops with a FAIL line when an input is missing or cannot
be parsed, or when a margin is negative. With ``--doc`` it also requires
every table it prints to stand in the specification exactly as printed.
``make test-budgets``, part of ``make test``, runs it on a hand-written
case whose figures were worked by hand, on the release delays against the
specification, and on four planted inputs that it must refuse.

.. list-table::
   :header-rows: 1

   * - Interface
     - Result at the FPGA pins
     - Derivation and assumed figures
   * - Forward link, lane-to-lane skew of host and board
     - at most 21.19 ns
     - *Forward link pins* of the specification
   * - Forward link, host total jitter and skew variation
     - at most 0.25 ns (0.72 ns with the nominal 25 ps tap)
     - same
   * - Return link, data valid after each forwarded clock edge
     - 0.35 to 1.73 ns, a window of 1.38 ns
     - *Return link pins*
   * - MDIO, smallest margin
     - 26.2 ns (read data hold at the synchronizer)
     - *MDIO timing*

The figures are from seed 1 of both grades in ``runs/release-1.2``, with
the grade-7 placement timed with both models, and give the same tables as
release 1.0, because nextpnr gives every link pin path the same delay. The
release build runs the script on those three delay files, and
``make test-budgets`` checks the specification against the grade-7 one.

Two figures carry most of the risk. The host allowance of the forward link
is 0.25 ns only because the DELAYF tap is taken down to 20 ps and the
setting is assumed to drift by 5 % while the link stays up. The return link
window rests entirely on assumed pair-to-pair figures. Neither has been
measured, and Lattice's timing analyser was not run.
