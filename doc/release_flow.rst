Release flow
============

A release is built from the synthesized netlist of ``make synth`` and placed
and routed by ``scripts/release_pnr.sh`` on seed 1, which is the committed
seed, and on seeds 2, 3 and 4. The seeds run side by side, one nextpnr
process each (``PNR_JOBS``, 4 by default). We use the static placer, which
placed a 45,000-LUT netlist in 11 minutes, quicker than the default placer
and with less wire. The router is router1 with timing-driven rip-up
(``--tmg-ripup``). Before routing, ``scripts/ram_tile_resets.py`` runs as
nextpnr's pre-route hook and moves the flip-flops of every reset of more
than 200 loads out of the tiles of distributed RAMs, whose second LSR input
carries the RAM's write enable; without it about one seed in three never
finished routing (``runs/unrouted-seeds``). Its line for each seed goes into
the summary. A seed still in nextpnr after ``PNR_TIME_LIMIT``
seconds (5,400 by default) is stopped and recorded as unfinished with the
router's last progress line. Every run uses the committed LPF and
neither ``--timing-allow-fail`` nor ``--lpf-allow-unconstrained``, so an
unplaced port or a missed clock is an error of nextpnr itself. Each
configuration is packed with ``ecppack --compress``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make pnr-grade8``
     - four seeds on grade 8, ``BUILD/pnr/grade8/summary.md``
   * - ``make pnr-grade7``
     - the same on grade 7 with the same LPF, then
       ``BUILD/pnr/summary.md`` with both grades side by side
   * - ``make coverage``
     - the short tests of ``tb/top`` with line coverage of ``rtl/``
   * - ``make netlist-smoke``
     - one test of the testbench on the synthesized netlist
   * - ``make -k full``
     - ``tb-top-full`` (which includes the four-state run), coverage, the
       netlist run and both grades
   * - ``make test-release``
     - the checks below on small probe runs, in CI
   * - ``make release``
     - from a clean checkout into an empty build folder: synthesis, both
       grades, a second synthesis and placement of the committed seed of
       grade 7 (the product image), the cells of every unit against the
       release 1.0 baseline (``make units``), the link and MDIO budgets on
       the committed seed's pin delays of grade 8 and of both models of
       grade 7, the netlist run, coverage and ``tb-top-full``, with
       ``BUILD/release/record.md`` (commit, tools, stage times, the
       bitstreams' SHA-256 and whether the second build gave the same one)

A release passes when every stage passes, both grades included.

A grade passes when the committed seed and at least one other seed pass.
A seed passes when nextpnr exits cleanly, the bitstream packs, every clock
meets its constraint, hold has no violation, every crossing of the
specification's table is within its row's bound in ``scripts/cdc_bounds.py``
(one for each instance and port of a row, against the worst routed path
between its two clocks), and the RGMII budgets of
``scripts/io_budget.py`` close on the pin delays that
``scripts/io_delays.py`` reads from the routed design. The pin check of
``scripts/pinplan.py`` must pass as well, and the delay script must refuse
a copy of the committed seed with the route of one receive clock removed.

Every seed writes its routed design, and a second nextpnr process loads it
and runs ``scripts/io_delays.py``, which sums the pip delays of nextpnr's
timing model along every pin path. A failed extraction therefore fails
that seed's pin budget and not its bitstream.

Checks of one run
-----------------

``scripts/pnr_report.py`` reads the log and the ``--report`` JSON of one
run. It prints each clock with its constraint and Fmax, the hold result,
the use of LUTs, flip-flops, EBRs, PLLs, global clock buffers and I/O, and
the worst setup path of each clock. It fails on:

* a clock that misses its constraint, or a related-clock path that does,
* any hold violation,
* a clock of the release list in ``release_pnr.sh`` with no timing result
  (``core_clk``, ``tx_clk``, ``lrx_sclk``, ``ltx_sclk`` and the eight
  ``rx_clk``, where nextpnr may prefix a promoted net with ``$glbnet$``),
* a failure printed as a warning, which only ``--timing-allow-fail`` does,
  and a port without a pin, which only ``--lpf-allow-unconstrained`` lets
  through,
* a log that does not end with ``Program finished normally.``, that has no
  post-route critical path report or ``Max frequency`` lines, or that has a
  line after routing which the script does not know,
* a report JSON that is missing or whose clocks differ from the log.

The 240 MHz edge clocks drive only the IDDRX2F and ODDRX2F cells, so
nextpnr reports no fabric path on them and they are not in that list.

Hold in nextpnr-ecp5 0.11
-------------------------

We read the timing analyser of nextpnr and checked it on a probe. The
final timing pass after routing runs with hold enabled and with clock skew,
and it prints the critical path report, then the hold violations, then the
``Max frequency`` lines. Hold is computed for every register input whose
launch clock is its own clock or a related one (two clocks with a single
common driver, such as a LUT-gated clock). Paths between unrelated clocks
get no hold check. That is right for our crossings, which are all
synchronized, and their maximum routed delay is bounded by
``cdc_bounds.py``.

A violation prints ``N Hold/min time violations`` and one ``ERROR:``
paragraph per path (up to ten), and nextpnr exits with status 1. A clean
result prints nothing about hold. We therefore take hold as passed only
when the post-route critical path report is present and complete and no
violation follows it. The probe ``tests/cases/pnr_probe.v`` with
``HOLD_FAULT`` defined launches from a gated clock and gives one violation,
with a slack of -2.09 ns on grade 8 with the static placer.

Note that the log has no ``N warnings, N errors`` line when both counts are
zero, so the end of a complete log is ``Program finished normally.``.

Coverage and the netlist
------------------------

``scripts/coverage.py`` runs each test with its own coverage file, merges
them with ``verilator_coverage`` and counts a line of ``rtl/`` as covered
when a line or branch point spanning it was reached. It fails below 90 %,
when a test does not pass or leaves no coverage file, since the figure would
then come from fewer tests than listed, and when a line of a coverage file
does not parse, because ``verilator_coverage`` drops such a line without a
word. What it leaves out of the count is listed in the verification section
of the specification (*Line coverage*). The tests run four at a time
(``COVERAGE_JOBS``). The table goes to ``BUILD/coverage/report.txt``, the
lines not reached to ``uncovered.txt`` and the annotated sources to
``BUILD/coverage/annotated``.

The netlist run writes the ``synth_ecp5`` result with ``write_verilog`` and
simulates it with Verilator. The LUT, flip-flop, carry and LUT-RAM cells are
modelled by ``common_sim.vh`` and ``ccu2c_sim.vh`` of the installed yosys
(``yosys-config --datdir``). Its ``cells_sim.v`` is not read, because the
DP16KD there is an empty blackbox, which Verilator accepts and which reads 0
on every output. DP16KD and the primitives that the RTL instantiates come
from ``sim/ecp5``, and the MDIO tristate, a generic ``$_TBUF_`` cell, from
``simcells.v``. synth_ecp5 keeps every parameter of the vendor black box on
such a primitive (``INIT_DATA`` on PDPW16KD, for example), and Verilator
stops on a parameter that the model lacks, so ``scripts/trim_params.py``
drops those first. It also fails when a cell type of the netlist has no
model or only a blackbox. The run has no timing and no GSR, and every flop
starts at its set or reset value.

The testbench is ``tb/netlist/tb_netlist.sv``, which is ``tb_top`` without
the model probes, because the flattened netlist has no ``u_core``
hierarchy. Its test ``smoke`` waits for link training and lock, writes and
reads SCRATCH, reads VERSION and compares BUILD_ID with ``build_id.txt`` of
the synthesis. It then sends three frames to every PHY and two from every
PHY while one MDIO write and one read run. The same test with the planted
fault ``smoke_expect``, which flips one expected byte, must fail. A smoke
run that has not ended after 1 ms of simulated time fails and lists the
frames still owed. The root classes of the model are compiled at -O1, which
runs about three times as fast as -O0. The record is in
``runs/netlist-smoke``.

Checks of the scripts
---------------------

``make test-release`` places a three-flop probe (``tests/cases/pnr_probe.v``
and ``pnr_probe.lpf``) three times: clean, with the gated launch clock of
``HOLD_FAULT``, and clean at 2 GHz. ``pnr_report.py`` must pass the first
and refuse the others, and it must refuse the clean log when it is cut at
two thirds or just before its end, when the critical path report or the
``Max frequency`` lines are removed, when an unknown line follows routing,
when a port has no pin, when the JSON is missing, and when an expected
clock is absent.
``pnr_summary.py`` must refuse a grade whose committed seed fails, whose
committed seed is the only one to pass, or whose pin check fails.
``coverage.py`` is run on ``tests/cases/coverage_probe.sv``, which reaches
7 of its 8 lines, against minimums of 50 % and 90 %. The whole check takes
under a minute.

Run records
-----------

``scripts/run_record.py BUILD/pnr/grade8`` writes
``runs/pnr-grade8/report_excerpt.txt`` (the seed table, the utilisation,
timing and hold, the worst paths and crossings of the committed seed, and
the stage times) and ``placement.png`` of the committed seed. Both files
say that the script wrote them. ``record.md`` is written by hand.

Not checked
-----------

* I/O timing. The LPF has no input or output delays, so the RGMII and LVDS
  pin timing is not analysed by nextpnr.
* The 240 MHz paths into IDDRX2F and ODDRX2F, which have no fabric timing.
* Hold between unrelated clocks, as above.
* The stage times in the run records depend on the load of the machine, and
  the four seeds share it.
