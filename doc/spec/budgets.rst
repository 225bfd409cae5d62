Budgets
-------

Link rate
~~~~~~~~~

Each link carries 18 lanes x 480 Mb/s = 8.64 Gb/s, which is 120 M words of
9 bytes per second, or 1,080 MB/s.

The heaviest frame data a port can need is that of 9,212-byte frames. On the
wire each takes 9,236 byte times (FCS, preamble and SFD, and the gap), so a
port at line rate carries 9,212 / 9,236 x 125 MB/s = 124.7 MB/s, and eight
ports 997.4 MB/s. That is 92.4 % of the link, which leaves 7.6 % for
framing. We design to stay under 7 %.

Framing costs one header word per segment of up to 256 bytes plus the unused
bytes of each segment's last payload word. A full segment takes 1 + 29
words (270 bytes for 256). Over every frame length from 60 to 9,212 bytes
the worst is 8,961 bytes, which needs 1,052 words. Eight ports at line rate
then need 117.1 M words/s, 97.6 % of the link, so framing takes 5.4 % and
the host's IDLE word every 128 words another 0.8 %. On the return link the
STATUS word every 128 words takes the same 0.8 % (measured 0.787 % in the
link transmitter's unit test). Both links stay under the 7 %.

The smallest frames are 60 bytes on the link (the MAC adds the FCS), one
header and seven payload words. Eight ports at 1.488 M frames/s need
95.2 M words/s of the 120 M.

The link receiver turns payload into segment entries of up to 18 bytes, at
most one entry per two link words, so at most 60 M entries/s reach the
segment FIFO, which the packer drains at one entry per ``core_clk`` cycle,
75 M/s. The FIFO holds 512 entries, so it absorbs a packer stall of 640
cycles at the full entry rate. The longest stall is the discard walk of a
9,212-byte frame, which returns up to 37 pages at about five cycles each,
185 cycles.

Buffer rate
~~~~~~~~~~~

The buffer holds 7,168 words x 32 bytes = 229,376 bytes, which is 896 pages
of 256 bytes or 28 KiB a port. One write and one read of 256 data bits per
75 MHz cycle give 19.2 Gb/s each way against at most 7.98 Gb/s of frame
data.

Word operations are the tighter count for short frames. The reader needs at
most three reads for a 60-byte frame, 35.7 M reads/s for eight ports of
64-byte frames. The packer writes at most four words for such a frame,
including the tail flush. The link can deliver at most 15 M such frames/s
(eight words each), so at most 60 M writes/s, against 75 M cycles.

Return buffer rate
~~~~~~~~~~~~~~~~~~

The return buffer writes one word and reads one word in every ``ltx_clk``
cycle, 120 M words/s each way (see *Return path*).

* Writes. A frame of ``L`` data bytes arrives as ``ceil(L/9)`` words in
  ``max(L + 4, 64) + 20`` byte times of 8 ns. Over ``L`` from 60 to 9,212
  the most words per second come at ``L`` = 9,208 (9 x 1,023 + 1), 1,024
  words in 73.86 us. That is 13.86 M words/s a port and 110.9 M/s for eight
  ports, 92.4 % of the write cycles.
* Reads. The link also carries one header per segment, ``ceil(L/252)``.
  The worst is ``L`` = 9,073 (36 x 252 + 1), 1,009 payload words and 37
  headers in 72.78 us, 14.37 M words/s a port and 115.0 M/s for eight.
  STATUS words add 0.94 M/s, so the return link carries 115.9 M of its
  120 M words/s (96.6 %). The frame data alone is 110.8 M words/s, so
  headers and unused bytes take 3.5 % of the link and STATUS words 0.8 %,
  under the 7 % of the link budget.
* 60-byte frames need 7 words and one header each, 83.3 M writes/s and
  95.2 M reads/s for eight ports.
* Inside the buffer, stage E of the reader spends one cycle more than a
  segment's word count on it, and at least two. The worst is ``L`` =
  9,073, 36 full segments of 29 cycles and one of 2, 1,046 cycles in
  72.78 us, 115.0 M of its 120 M cycles per second. A frame of 253 bytes
  (a full segment and one byte) takes 31 cycles in 2.22 us, 111.9 M. The finish pipeline takes one close per
  cycle whatever its byte count.
* Fragments load the path per frame rather than per byte. The MAC returns
  every frame of 5 or more wire bytes, so the shortest it returns has one
  data byte and arrives every 25 byte times (7 bytes of preamble, the SFD,
  5 bytes and a 12-byte gap). Eight ports then give 40 M one-word segments
  a second. Each needs one write, one close, one pick, two cycles of stage
  E and two link words, so the writer and the finish pipeline run at 33 %,
  picks and stage E at 67 % and the return link at 67 % plus STATUS words.
  The unit testbench returns such fragments on all eight ports with no
  overrun. A PHY that shortens the preamble, SFD and gap below 12 byte
  times in total can deliver more than the link carries, and the excess is
  counted in RX_OVERRUN or RET_OVERRUN.

The unit testbench ran eight ports at line rate with 9,073-byte and
9,208-byte frames, then 60, 253 and 64-byte frames. Segments filled 95.8 %
of the return link words during the 9,073-byte frames, no receive FIFO
held more than 2 words, and no region held more than 52 of its 128 words.
The top-level full-length runs will record the same figures at the pins
(write and read rates, link share, high-water marks of
``return_buffer.high_water``) once the MAC receivers deliver frames. They
have not been run.

Latency
~~~~~~~

The bound is 2 us from the last link word of a 64-byte frame to the first
preamble nibble at an idle port.

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate
   * - lane capture, deskew and framing, about 12 ``lrx_clk`` cycles
     - 100 ns
   * - CRC compare and segment entry
     - 20 ns
   * - segment FIFO crossing
     - 50 ns
   * - packer, tail flush and commit, about 8 ``core_clk`` cycles
     - 110 ns
   * - reader grant to output word, 13 cycles
     - 170 ns
   * - gearbox and TX FIFO write of 64 bytes plus the start word
     - 230 ns
   * - TX FIFO crossing and MAC start, 12 ``tx_clk`` cycles and the pointer
       synchronizers
     - 120 ns
   * - total
     - about 800 ns

The top-level testbench measures every 64-byte frame to an idle port and
asserts the bound. The short run of the ``latency`` test at commit 5477c8c
measured 755 to 922 ns. Earlier commits measured 692 to 870 ns, before the
segment FIFO moved to block RAM, the link receiver registered its entries
and the MAC start gate added two ``tx_clk`` cycles.

RGMII delay trim
~~~~~~~~~~~~~~~~

The RGMII margins of *Receive timing budget* and *Transmit timing budget*
in *MAC* hold at the image taps. RX_DELAY and TX_DELAY move each line over
its 128 taps, so the budget also gives each line's trim range from its
image tap and the taps at which both margins stay positive. On RX the
setup margin falls by one tap per tap and the hold margin rises by one, so
the clean taps run from (largest routed RXC less RXD - 0.8 ns) / tap to
(0.8 ns + smallest routed RXC less RXD) / tap, where 0.8 ns is the PHY's
1.2 ns less board mismatch, duty cycle and IDDRX1F setup or hold. With the
tap at 20 ps in the first bound and 30 ps in the second the window is the
one that holds at any tap size of the assumed spread. On TX the bounds come
the same way from the transmit budget. ``scripts/io_budget.py`` prints the
table for every release build, and the hand-off's *RGMII delay trim and
eye scan* gives it for ``runs/release-1.1``. Port 7's RXD sits at 101 of
128 taps, so it can add only 26 taps (0.52 to 0.78 ns), and its clean taps
are 97 to 103 at the tap spread and 78 to 123 at 25 ps.

Retrain
~~~~~~~

The retrain budget from a loss to lock is 1 ms. The link receiver's worst
case is 110 us without the host (section *Link receiver*), and the host is
assumed to react within 10 us. The unit testbench locked in 71 to 75 us,
and the top-level ``link_loss`` test retrained 55 us after the host's clock
restarted. A double loss of the forward receiver and the host's return
receiver waits for the fallback timer and then retrains both links, at
most 483 us in all (*Training* in *Link*).

Resources
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Of
   * - EBR
     - 138 (112 buffer, 16 rings, 2 link table and free FIFO, 8 TX FIFOs)
     - 208
   * - global clocks
     - 12 (``core_clk``, ``tx_clk``, ``lrx_clk``, ``ltx_clk``, eight ``rx_clk``)
     - 16
   * - PLL
     - 2
     - 4

The return buffer adds 4 EBRs (DP16KD, 1,024 x 18 each), 142 in all. The
figures above are from the last full placement, made before it was built.

Forward link pins
~~~~~~~~~~~~~~~~~

The forward link has no fixed sampling point. Training moves each lane's
DELAYF to the centre of its longest run of good taps, ALIGNWD slips whole
bits and the deskew delays a lane by 0 to 3 words (*Link receiver*). A
static skew between the clock and the lanes is therefore absorbed whatever
its size. What limits the link is what changes after training and how much
of each eye the sweep can see.

The sweep covers taps 0 to 127. A lane whose phase puts a closure inside
that range sees its eye cut in two at the ends of the range and trains on
the longer piece, which is at least half of the range less one closure.
Where the range less one unit interval is shorter than the run that the
sampling point needs, the eye at the pins must then be wider than that run,
by the rule eye = 2 x run - (range - unit interval). This sets the limit
with 20 ps taps. The link retrains only after a loss of lock, so a DELAYF
setting drifts with temperature and voltage for as long as the link stays
up. We take that drift as a share of the whole range, because a cut eye can
leave the sampling point near tap 127.

.. list-table::
   :header-rows: 1

   * - Assumed figure
     - Value
   * - DELAYF tap over process
     - 20 to 30 ps
   * - Change of a DELAYF setting with temperature and voltage after training
     - +-5 %
   * - Host output and board, lane against clock, change after training
     - +-0.10 ns
   * - IDDRX2F setup and hold
     - 0.20 and 0.20 ns
   * - ``lrx_eclk`` duty cycle distortion at the IDDRX2F
     - 0.10 ns
   * - Eye closure on the board by ISI, crosstalk and reflections
     - 0.30 ns

.. list-table::
   :header-rows: 1

   * - Item, ns
     - 20 ps tap
     - 25 ps tap
     - 30 ps tap
   * - Unit interval at 480 Mb/s
     - 2.083
     - 2.083
     - 2.083
   * - Training range, taps 0 to 127
     - 2.540
     - 3.175
     - 3.810
   * - Narrowest eye accepted, EYE_MIN of 8 taps
     - 0.160
     - 0.200
     - 0.240
   * - Widest eye always seen whole, range less one unit interval
     - 0.457
     - 1.092
     - 1.727
   * - Sampling point drift after training, each way, host and board plus DELAYF at the end of the range
     - 0.227
     - 0.259
     - 0.290
   * - Run needed at the IDDRX2F, 2 x (drift + one tap) + setup, hold and duty cycle
     - 0.994
     - 1.068
     - 1.141
   * - Eye needed at the FPGA pins
     - 1.531
     - 1.068
     - 1.141
   * - Host jitter and skew variation allowed, unit interval less eye and board
     - 0.252
     - 0.716
     - 0.642

The routed delays are those of the release placement, seed 1. Grade 7 and
grade 8 give the same figures.

.. list-table::
   :header-rows: 1

   * - Routed path
     - Delay, ns
   * - ``lrx_clk`` pin to ECLKSYNCB
     - 0.25 to 0.25
   * - ECLKSYNCB to IDDRX2F, 18 lanes
     - 0.10 to 0.10
   * - Lane pin to IDDRX2F through DELAYF at tap 0, 18 lanes
     - 0.00 to 0.00
   * - Clock after data at the IDDRX2F, tap 0
     - 0.35 to 0.35
   * - Spread of clock after data over the lanes
     - 0.00

The host and the board must meet these limits:

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
     - Arithmetic
   * - Lane-to-lane skew at the FPGA pins, host and board together
     - at most 21.19 ns
     - 3 words of deskew (25.00 ns) less 127 taps at 30 ps (3.81 ns) less the routed spread (0.00 ns)
   * - Static skew of the clock against all lanes
     - no limit
     - the phase is taken by DELAYF and whole bits by ALIGNWD
   * - Eye of every lane at the FPGA pins, total jitter included
     - at least 1.53 ns
     - the widest of the three tap columns
   * - Host transmitter, total jitter and data-to-clock skew variation, peak to peak
     - at most 0.25 ns
     - the narrowest column, 20 ps taps

Notes:

* The allowance of 0.25 ns for the host comes from 20 ps taps and a cut
  eye. With the nominal 25 ps tap the host gets 0.72 ns.
* The sweep judges a tap from 32 words, so it sees a short-term eye. We take
  the total-jitter eye to be centred on it to within the drift figure.
* EYE_MIN (8 taps) only rejects a lane with no usable eye. A lane can lock
  on a run narrower than the run needed above, and it then has less margin
  than this budget. The trainer does not report the run it found.

Return link pins
~~~~~~~~~~~~~~~~

Every return pair is driven by an ODDRX2F from ``ltx_eclk``. The forwarded
clock pair (``ltx_clk``) is an ODDRX2F with the pattern ``1010``, so its
edges coincide with the data transitions and the host must delay its
sampling by about half a unit interval, or train its lanes as our receiver
does. The pairs sit in banks 2 and 3, each on its own edge clock.

The routed delays of the release placement (seed 1, both grades alike) give
the skew of every pair against the clock at the pins:

================  ===  ====  ===================  =================  ====================
Pair              Pin  Bank  ECLK and output, ns  Skew to clock, ns  Valid after edge, ns
================  ===  ====  ===================  =================  ====================
``ltx_clk``       H24  3     0.20 to 0.20         reference
``ltx_data[0]``   C25  2     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
``ltx_data[1]``   D23  2     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
``ltx_data[2]``   D25  2     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
``ltx_data[3]``   F25  2     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
``ltx_data[4]``   F22  2     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
``ltx_data[5]``   J21  2     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
``ltx_data[6]``   K22  2     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
``ltx_data[7]``   K23  2     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
``ltx_data[8]``   K25  3     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
``ltx_data[9]``   L25  3     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
``ltx_data[10]``  N26  3     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
``ltx_data[11]``  P23  3     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
``ltx_data[12]``  R23  3     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
``ltx_data[13]``  V23  3     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
``ltx_data[14]``  W23  3     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
``ltx_data[15]``  T24  3     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
``ltx_data[16]``  P25  3     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
``ltx_data[17]``  V26  3     0.20 to 0.20         0.00 to 0.00       0.35 to 1.73
================  ===  ====  ===================  =================  ====================

The window below is what the host receiver gets at the FPGA pins. Its own
setup and hold, the board skew and its clock distribution must fit inside
it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value, ns
   * - Unit interval at 480 Mb/s
     - 2.083
   * - Routed skew of the 18 data pairs against ``ltx_clk``
     - 0.00 to 0.00
   * - ``ltx_eclk`` spread along the right edge, banks 2 and 3 (assumed)
     - +-0.10
   * - ODDRX2F and LVDS25 driver, pair to pair (assumed)
     - +-0.10
   * - Package flight time, pair to pair (assumed)
     - +-0.05
   * - LVDS25 driver, rise against fall (assumed)
     - +-0.10
   * - Data valid on every pair after each forwarded clock edge
     - 0.35 to 1.73
   * - Valid window
     - 1.38

nextpnr models every IOLOGIC clock and output path of the right edge with
the same delay, so the routed skew is zero and the window is set by the
assumed figures. The delay of the edge clock bridge into bank 2 is not
modelled and is covered only by the assumed edge clock spread.

MDIO timing
~~~~~~~~~~~

MDC is ``core_clk`` divided by 32 (``HALF_PERIOD`` 16 in ``mdio_master``).
The master changes MDIO one ``core_clk`` cycle after MDC falls and raises
MDC 15 cycles later. On a read it passes the pin through a two-flop
synchronizer and keeps the value that the pin had 2 cycles before each
rising edge of MDC, which is 30 cycles (400 ns) after the previous rising
edge.

Clause 22 of IEEE Std 802.3, *IEEE Standard for Ethernet*, asks for an MDC
period of at least 400 ns with high and low times of at least 160 ns. By clause 22.3.4 the PHY needs MDIO 10 ns
before and 10 ns after the rising edge of MDC, and drives read data 0 to
300 ns after that edge. At the PHY the output skew is the path, the trace
mismatch and the edge, 17 ns, taken against both setup and hold. Read data
reaches the first synchronizer flop at most 334 ns after the rising edge of
MDC leaves its flop (path, trace and edge out, 300 ns in the PHY, trace,
edge and path back). The hold margin takes the PHY's 0 ns and no board delay.

.. list-table::
   :header-rows: 1

   * - Assumed figure
     - Value, ns
   * - Flop to pin or pin to flop, route and buffer
     - 5.0
   * - MDC or MDIO trace to the farthest PHY
     - 2.0
   * - MDC against MDIO trace to any PHY
     - 2.0
   * - 10 to 90 % edge into eight PHY inputs
     - 10.0
   * - First synchronizer flop, setup and hold
     - 0.5 and 0.5

.. list-table::
   :header-rows: 1

   * - Item
     - ``core_clk`` cycles
     - Time, ns
     - Margin, ns
   * - MDC period
     - 32
     - 426.7
     - 26.7 over 400
   * - MDC high and low
     - 16 each
     - 213.3
     - 53.3 over 160
   * - MDIO setup to MDC rising at the PHY
     - 15
     - 200.0
     - 173.0
   * - MDIO hold after MDC rising at the PHY
     - 17
     - 226.7
     - 199.7
   * - Read data setup at the first synchronizer flop
     - 30
     - 400.0
     - 65.5
   * - Read data hold at the first synchronizer flop
     - 2
     - 26.7
     - 26.2
