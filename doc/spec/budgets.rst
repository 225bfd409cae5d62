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
75 M/s. The FIFO holds 256 entries, so it absorbs a packer stall of 320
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
  segment's word count on it, and at least three. The worst is ``L`` =
  253 (a full segment and one byte), 32 cycles per frame in 2.22 us, 115.5 M
  of its 120 M cycles per second. The finish queue takes one cycle per
  close plus one per two bytes of CRC correction, at most 59.5 M cycles
  per second (frames of one or two bytes).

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

Retrain
~~~~~~~

The retrain budget from a loss to lock is 1 ms. The link receiver's worst
case is 110 us without the host (section *Link receiver*), and the host is
assumed to react within 10 us. The unit testbench locked in 71 to 75 us,
and the top-level ``link_loss`` test retrained 55 us after the host's clock
restarted.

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
