Timing and budgets
------------------

The figures below come from the release build of commit f1c62a5, placed
with ``scripts/release_pnr.sh`` on seeds 1 to 4 of each grade from one
netlist (``runs/release-1.0``). nextpnr-ecp5 0.11 ran with the committed
LPF and without ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``.
Seed 2 of grade 8 had not finished routing when the release was recorded,
so the grade 8 figures are those of seeds 1, 3 and 4.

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
     - 45,036 (53.8 %)
     - 83,640
   * - Flip-flops
     - 28,394 (33.9 %)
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
     - 86.2 to 89.7 (86.2)
     - 77.0 to 81.5 (78.4)
   * - ``lrx_sclk``
     - 120
     - 151.8 to 165.8 (151.8)
     - 141.4 to 146.1 (145.8)
   * - ``ltx_sclk``
     - 120
     - 129.5 to 136.7 (136.7)
     - 110.4 to 113.3 (112.1 FAIL)
   * - ``tx_clk``
     - 125
     - 159.3 to 162.4 (159.8)
     - 138.6 to 147.2 (140.1)
   * - ``rx_clk[0]``
     - 125
     - 154.4 to 160.8 (156.0)
     - 121.2 to 153.3 (121.2 FAIL)
   * - ``rx_clk[1]``
     - 125
     - 154.4 to 164.4 (164.4)
     - 125.5 to 143.8 (126.5)
   * - ``rx_clk[2]``
     - 125
     - 154.6 to 159.3 (158.5)
     - 134.1 to 163.6 (154.8)
   * - ``rx_clk[3]``
     - 125
     - 150.9 to 180.8 (150.9)
     - 137.1 to 161.7 (137.7)
   * - ``rx_clk[4]``
     - 125
     - 160.6 to 180.7 (160.6)
     - 132.9 to 155.3 (132.9)
   * - ``rx_clk[5]``
     - 125
     - 154.8 to 182.8 (165.7)
     - 144.6 to 157.5 (157.5)
   * - ``rx_clk[6]``
     - 125
     - 148.8 to 169.6 (148.8)
     - 155.5 to 166.1 (164.0)
   * - ``rx_clk[7]``
     - 125
     - 161.4 to 164.7 (163.9)
     - 125.7 to 145.8 (145.0)

The link clocks are constrained at 120.02 MHz. Grade 8 meets every clock
on the three seeds that finished. Grade 7 misses ``ltx_sclk`` on every
seed and ``rx_clk[0]`` on seed 1, and meets every other clock. Hold is
clean on every finished seed of both grades, and every bitstream packs.

The tightest paths of grade 8, seed 1:

.. code-block:: text

   core_clk: 11.60 ns (3.11 logic, 8.48 routing)
     u_core.u_packer entry -> frame_open_next carry chain
   ltx_sclk:  7.31 ns (2.38 logic, 4.94 routing)
     u_ret.u_writer.grant_q -> round-robin arbiter -> cut_pending
   lrx_sclk:  6.59 ns (1.84 logic, 4.75 routing)

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing, its synchronizer and its delay bound are listed in the
specification under *Clock-domain crossings*. The bound is the period of
the faster clock, and no path inside one clock is declared multicycle or
false. ``scripts/cdc_bounds.py`` compares the worst routed path between
each pair of clocks that nextpnr reports with that bound. All 39 pairs are
within bound on every finished seed of both grades. The largest on seed 1
are 4.91 ns (``core_clk`` to ``rx_clk[6]``, bound 8.00 ns) on grade 8 and
5.07 ns (``core_clk`` to ``ltx_sclk``, bound 8.33 ns) on grade 7. The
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
     - ``runs/release-1.0``, both grades
   * - RGMII receive, ports 0 to 2, at the IDDRX1F
     - 0.69 ns
     - 0.69 ns
     - same, grade 8
   * - RGMII receive, ports 3 to 5
     - 0.44 ns
     - 0.43 ns
     - same, grade 8
   * - RGMII receive, ports 6 and 7
     - 0.25 ns
     - 0.25 ns
     - same, grade 8 (grade 7: 0.37 and -0.04 ns on port 7, not met)
   * - MDIO read data at the FPGA
     - 100 ns less board delays, sampled 400 ns after the rising edge of
       MDC against a PHY output delay of up to 300 ns
     - 65.5 ns setup, 26.2 ns hold
     - *Link and MDIO budgets* below

The receive margins assume the PHY's receive clock delay on. The links and
MDIO are budgeted in the next section.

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

The figures are from seed 1 of both grades in ``runs/release-1.0``, which
give the same tables because nextpnr gives every link pin path the same
delay. The placements of the grade 7 work have not been run through the
script yet. At a release it must be run on the delays of the committed
seed of each grade (``make budgets IO_DELAYS=path``).

Two figures carry most of the risk. The host allowance of the forward link
is 0.25 ns only because the DELAYF tap is taken down to 20 ps and the
setting is assumed to drift by 5 % while the link stays up. The return link
window rests entirely on assumed pair-to-pair figures. Neither has been
measured, and Lattice's timing analyser was not run.
