Placement
---------

The LPF holds pins, I/O standards, the clock frequencies and the
configuration settings, and nothing else. nextpnr's static placer places
every cell from that, on the committed seed 1 and on seeds 2 to 4, as
*Release flow* describes. The only floorplan is that of the packet buffer's
EBRs (*EBR rows of the packet buffer* below). The PLLs, edge clocks
and clock buffers land where the pins put them (*Clock plan*).

.. figure:: ../../runs/pnr-grade8-final/placement.png

   Run nine on grade 8, seed 1, commit a0ab204
   (``runs/pnr-grade8-final/placement.png``). Grey is logic, green EBR,
   blue I/O, orange clock buffers and red the PLLs.

The grade-7 placement of the same netlist is in
``runs/pnr-grade7-final/placement.png``. At this size the design fills most
of the die (44,958 LUT4, 53.8 %) and uses 147 of the 208 EBRs.

Why there is no floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~

Closure runs four to eight on grade 8 (``runs/pnr-grade8-closure``,
``runs/pnr-grade8-final``) missed an ``rx_clk`` on some seeds. The placer
put the receive logic of every port beside its crossing FIFO, next to the
return writer at x 106 to 114, because the 78-bit word into that FIFO is the
widest bundle of the receiver. The pins of port 7 are at x 12 to 50 on the
bottom edge, so in run seven a route of about 4 ns crossed the die and
landed in front of six LUT levels:

.. code-block:: text

   rx_clk[7]: 8.97 ns (1.66 logic, 7.31 routing)
     g_mac[7].u_mac.u_rx.in_dv at (32,72) -> 4.01 ns route to (93,43)
     -> have_data -> blocked (4 LUTs) -> lane_write -> pack_data enable

We changed the RTL instead of constraining the placement:

* The receiver was split into a framing half and a pack half, joined by
  flops, so a long route anywhere behind the pins meets only shallow logic
  (run eight, commit eac9bcc).
* The MAC transmit side was already split the same way. The TX FIFO start
  gate stays by its EBR and the line logic by the pins, and every path
  between them runs flop to flop or has one LUT at its far end (*TX FIFO*
  in the specification).

Run nine (commit a0ab204) also registered ``page_ok`` in the queue manager
and took the cut decision out of the receiver's output register enable. It
met every clock on all four grade-8 seeds. A
region that keeps each receiver near its pins was not tried, because by the
same wirelength argument it would move the long route onto the 78-bit FIFO
words.

Grade 7
~~~~~~~

Release 1.1 placed the same way on both grades, without a floorplan, and
release 1.2 adds only the EBR rows below.
The grade-7 misses of release 1.0 were again routing across the die, and
each was fixed where the long route lands, so that it meets a flop or one
LUT:

* Every receive FIFO reaches the return writer through two registers each
  way, the writer grants from registered requests in two LUT levels, and a
  port is held off for the round trip after each grant.
* The receive FIFO registers its ready and open flags, ``gmac_rx``
  registers them again, and the receiver keeps its output-free flag as a
  register of its own, so the receiver and the write side of its FIFO can
  be placed apart.
* The reader takes each MAC's ready from a register.

With these, every ``rx_clk`` and ``ltx_sclk`` met on all four grade-7
seeds of the release build (``runs/release-1.1``). A region
for each receiver was again not needed. The placements were not
constrained, so the pin delays of the release placement are those that
``scripts/io_delays.py`` read from it.

The one placement step added is a pre-route move
(``scripts/ram_tile_resets.py``). It takes every flip-flop of a reset of
more than 200 loads out of the tiles of distributed RAMs, where the RAM's
write enable holds the tile's second LSR input and router1 had ripped the
reset nets up without end on about one seed in three
(``runs/unrouted-seeds``). It moved 96 to 234 flip-flops a seed, at most 29
tiles, and every seed of the release build routed.

The queue manager counts a page take a cycle late and registers its
free-page head and page checks, so neither limits any more. In the release
1.2 build, ``core_clk`` on grade 7 (82.9 to 88.4 MHz) is limited on two
seeds by the packer's segment entry into its ready flag and on two by the
register read of the delay-trim registers, each about three quarters
routing:

.. code-block:: text

   core_clk, grade 7 seed 4: u_regs cmd_address -> u_trim rd_word,
     12.06 ns, 9.31 routing
   core_clk, grade 7 seed 2: u_core.u_packer entry -> in_ready,
     11.77 ns, 9.02 routing

Port 7's receiver is still placed freely, and on seed 3 of grade 7 one of
its LUTs landed across the die, so ``rx_clk[7]`` missed by 0.2 %. Regions
that hold the receivers of ports 6 and 7 at their pins fixed that seed in a
trial but pulled the delay-trim stepper apart and took ``core_clk`` down to
75.4 MHz (``runs/rx-region-trial``), so they are not in the flow.

EBR rows of the packet buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 holds each of the packet buffer's four rows of banks (banks 0
to 3, 4 to 6, 7 to 10 and 11 to 13) to one EBR row of the die, Y 22, 46,
70 and 82, with a pre-place step (``scripts/ebr_floorplan.py``). Every
other cell, the other 35 EBRs included, is placed freely. The cause was a
slow route, not timing. Grade 7 seed 4 of release 1.1 took 2,186 s of
nextpnr against 743 to 1,004 s for the others, because the placer filled
the middle EBR row with 39 buffer and 11 queue-manager EBRs and router1
spent two thirds of its search there (``runs/slow-seed``). The register-bus
tiles on ``por`` that an older trace had pointed at took under 8 % of the
search. On the same netlist the floorplan routed that seed in 516 s of
router1 against 1,800 s, with every check passing on all four seeds.

.. figure:: ../../runs/release-1.2/grade7/placement.png

   Release 1.2 on grade 7, seed 1, the product image
   (``runs/release-1.2/grade7/placement.png``).
