Timing and budgets
------------------

The figures below come from the release build of commit 015fb79, placed
with ``scripts/release_pnr.sh`` on seeds 1 to 4 of each grade from one
netlist (``runs/release-1.1``). nextpnr-ecp5 0.11 ran with the committed
LPF, router1 and without ``--timing-allow-fail`` or
``--lpf-allow-unconstrained``. Seeds 3 and 4 of grade 7 and seed 4 of
grade 8 did not finish routing within the script's 5,400 s, so the grade-7
figures are those of seeds 1 and 2 and the grade-8 figures those of seeds 1
to 3.

Resources
~~~~~~~~~

Both grades place the same netlist.

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Of
   * - LUT4 (TRELLIS_COMB)
     - 45,304 (54.2 %)
     - 83,640
   * - Flip-flops
     - 29,901 (35.7 %)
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
FIFO and 4 for the return buffer. Cells per unit against release 1.0 are
in ``runs/release-1.1/record.md``: no unit grew by more than 1.5 % in LUTs,
and none added an EBR.

Clocks
~~~~~~

Fmax in MHz, the lowest and highest over the finished seeds, with the
committed seed 1 in brackets.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Grade 8
     - Grade 7
   * - ``core_clk``
     - 75
     - 85.4 to 89.2 (88.2)
     - 74.3 to 77.5 (77.5)
   * - ``lrx_sclk``
     - 120
     - 158.4 to 169.6 (159.5)
     - 151.0 to 153.7 (151.0)
   * - ``ltx_sclk``
     - 120
     - 142.6 to 148.4 (148.4)
     - 125.2 to 133.2 (125.2)
   * - ``tx_clk``
     - 125
     - 159.7 to 165.8 (163.2)
     - 137.1 to 140.6 (140.6)
   * - ``rx_clk[0]``
     - 125
     - 163.4 to 191.1 (170.0)
     - 142.3 to 149.8 (142.3)
   * - ``rx_clk[1]``
     - 125
     - 174.6 to 196.2 (196.2)
     - 148.4 to 177.7 (148.4)
   * - ``rx_clk[2]``
     - 125
     - 165.7 to 201.1 (201.1)
     - 144.2 to 156.7 (156.7)
   * - ``rx_clk[3]``
     - 125
     - 185.3 to 194.6 (194.6)
     - 149.8 to 162.6 (149.8)
   * - ``rx_clk[4]``
     - 125
     - 186.2 to 197.4 (197.4)
     - 162.2 to 167.4 (167.4)
   * - ``rx_clk[5]``
     - 125
     - 180.2 to 187.8 (180.2)
     - 170.2 to 173.9 (170.2)
   * - ``rx_clk[6]``
     - 125
     - 188.1 to 199.8 (199.7)
     - 173.3 to 176.1 (173.3)
   * - ``rx_clk[7]``
     - 125
     - 177.6 to 201.6 (201.6)
     - 144.2 to 172.4 (172.4)

The link clocks are constrained at 120.02 MHz. Grade 8 meets every clock
on its three finished seeds. On grade 7 the committed seed 1, which is the
product image, meets every clock, and seed 2 misses only ``core_clk``
(74.35 MHz). Grade 7 therefore does not meet the release rule of the
committed seed and one other. Hold is clean on every finished seed of both
grades, and every bitstream packs.

The tightest paths of grade 7, seed 1:

.. code-block:: text

   core_clk: 12.90 ns (3.37 logic, 9.53 routing)
     u_core.u_packer entry -> page decision -> in_ready
   ltx_sclk:  7.99 ns (2.33 logic, 5.66 routing)
     u_resp_fifo read side -> link_tx_core word select
   lrx_sclk:  6.62 ns (2.12 logic, 4.50 routing)

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing, its synchronizer and its delay bound are listed in the
specification under *Clock-domain crossings*. The bound is the period of
the faster clock, and no path inside one clock is declared multicycle or
false. ``scripts/cdc_bounds.py`` compares the worst routed path between
each pair of clocks that nextpnr reports with that bound. All 39 pairs are
within bound on every finished seed of both grades. The largest on seed 1
are 5.19 ns on grade 8 and 5.92 ns on grade 7, both ``core_clk`` to
``lrx_sclk`` against a bound of 8.33 ns. The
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
     - ``runs/release-1.1``, both grades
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

The figures are from seed 1 of both grades in ``runs/release-1.1``, with
the grade-7 placement timed with both models, and give the same tables as
release 1.0, because nextpnr gives every link pin path the same delay. The
release build runs the script on those three delay files, and
``make test-budgets`` checks the specification against the grade-7 one.

Two figures carry most of the risk. The host allowance of the forward link
is 0.25 ns only because the DELAYF tap is taken down to 20 ps and the
setting is assumed to drift by 5 % while the link stays up. The return link
window rests entirely on assumed pair-to-pair figures. Neither has been
measured, and Lattice's timing analyser was not run.
