Return path
-----------

Frames received by the MACs go back to the host through the return buffer
(``return_buffer``), which sits in ``ltx_clk`` between the eight receive
FIFOs and ``link_tx_core``. It is placed in 4 EBRs used as 1,024 words of 72
bits. Each port owns a region of 128 words (1,152 bytes), and one word is
written and one is read in every cycle.

The MAC receiver strips the FCS and packs the frame 9 bytes a word, byte
``i`` at ``data[8i+7:8i]``. Every word is full except the one with the
frame's last data byte, which carries ``end`` and the frame's ``bad`` flag.
Bytes above ``count`` are zero. The buffer cuts each frame into return
segments (SEG header under *Word formats*) and hands each segment to
``link_tx_core`` whole.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - ``ltx_clk`` and ``ltx_rst``
   * - ``in_valid[7:0]``, ``in_ready[7:0]``
     - in, out
     - one receive FIFO each
   * - ``in_word[8][77:0]``
     - in
     - ``{bad, end, count[3:0], data[71:0]}``, ``count`` 1 to 9, ``bad``
       valid with ``end``
   * - ``in_open[7:0]``
     - in
     - ``rd_active`` of each receive FIFO
   * - ``seg_valid``, ``seg_ready``, ``seg_word[71:0]``
     - out, in, out
     - a SEG header in bits 63:0, then its payload words in the following
       cycles
   * - ``ev_overrun[7:0]``
     - out
     - one-cycle pulse for each frame cut or dropped for lack of room
   * - ``ev_cut[7:0]``
     - out
     - one-cycle pulse for each frame cut by a FIFO close

The pulses are in ``ltx_clk``, and a counter in another domain must take
them through ``pulse_sync``.

Segments
~~~~~~~~

Every segment but the last of a frame carries exactly 252 bytes, 28 full
words, so a stored word goes out as a payload word unchanged. The last
segment carries the rest, 1 to 252 bytes, and only its header holds the
frame length (data bytes, FCS excluded) and the bad flag. The first segment
of a frame has the first flag. A one-segment frame has both flags.

A segment may be sent only when it is complete, which means that its last
byte carries the end tag or that another word of the same frame is already
in the buffer. A 28-word segment without the end tag is therefore held
until the next word of its frame arrives. Its descriptor is written at once
but is not counted as ready until that word confirms it. A frame whose data
ends exactly at a segment boundary (252 or 504 bytes, for example) ends
with a full last segment, so no empty segment is ever needed to carry the
status.

Complete segments are sent round robin across ports, and the segments of
one port in order.

Write side
~~~~~~~~~~

Each receive FIFO reaches the writer through a port stage
(``return_port_stage``) of two registers each way, so the FIFO and the
writer can be placed apart. The head word, valid, open and end flags leave
a flop at the FIFO's read side and pass two registers on their way to the
writer. The grant and pop go back the same way.

The writer decides only from registered inputs and its own state. A port
requests when its stage offers a word, or has a cut pending, and it is not
held off. A matrix arbiter grants one request a cycle, round robin, in two
LUT levels after the request flops, and the granted port's state is read in
the next cycle and written back two cycles after that. Because the writer's
view of a port is several cycles old, a port is held off from its grant
until a done bit that the grant toggles has come back through its stage.
That round trip is seven cycles, so no word is granted twice, and the
region and slot limits are checked with no grant of that port in flight.

One port alone therefore writes every seventh cycle (17.1 M words/s),
against the 13.9 M words/s of a port at line rate. With eight ports busy
the writer writes in every cycle in which an eligible port has a word. The
worst case is eight ports of 9,216-byte frames, the longest the MAC
passes. Each carries 9,212 data bytes in 1,024 words every 73.89 us
(9,236 byte times with preamble and gap), so the eight ports need 110.9 M
words/s of the 120 M that ``ltx_clk`` gives, and eight full FIFOs are
served at 120 M.

Each port has a state entry in LUT RAM: its mode (idle, open, dropping),
the words in its open segment (28 means held), the CRC register of that
segment, its write pointer and its next descriptor slot. The entries are
written to idle in the eight cycles after a reset.

Three counts per port are kept in flops, each raised by the writer and
lowered by the reader:

* ``used``, words written and not yet read (0 to 128)
* ``slots``, segments begun and not yet taken by the reader (0 to 8)
* ``ready``, segments complete and not yet picked

Each port has eight descriptor slots in LUT RAM. A descriptor holds the
segment's CRC, the byte count of its last word, its word count and the last
and bad flags. The writer hands every close and every confirmation of a
held segment to the finish pipeline, which corrects the CRC (see *CRC*),
writes the descriptor and only then raises ``ready``. It takes one close
in every cycle and keeps their order, so a segment is never counted ready
before its descriptor is written, and it never holds the writer.

The reader works out the segment length as ``9 x (words - 1) + count`` and
the frame length as ``252 x`` (segments of the frame already sent) ``+``
segment length.

Read side
~~~~~~~~~

The reader picks a port with a ready segment, round robin, reads its
descriptor two cycles later, and passes it to stage E. Stage E reads the
segment's words from the EBRs, one per cycle, into a 16-word payload FIFO,
and builds the header into a 16-entry header FIFO. A pick waits until the
first descriptor stage is empty and the second is empty or has an empty
stage E register to move into, so a segment can be picked every second
cycle. A port's ready flag is dropped in the cycle after its pick, because
its count is lowered a cycle late, so a port alone is picked at most every
third cycle (40 M segments a second against its 5 M). Stage E
takes one cycle more than the segment's word count, and at least two
cycles, which is never more than the link needs to send the segment with
its header.

A read reaches the payload FIFO three cycles after it is issued, and reads
are issued while the FIFO holds fewer than 14 words. Each header carries a
target, the count of payload words taken once its first four words, or all
of them if there are fewer, are in the FIFO. The header is offered on
``seg_valid`` once the FIFO has taken that many. When ``link_tx_core``
takes it, the reads stay ahead of the link, which takes one payload word
in every following cycle. ``seg_word`` is a register, loaded in each cycle
with the word due in the next, so a payload word must be in the FIFO a
cycle before it is sent.

A word is freed when its read is issued. The writer can reuse it three
cycles later at the earliest, so the two EBR ports never meet on one
address.

CRC
~~~

The payload CRC is the CRC-32 of the link section. The writer runs it over
whole words, 72 bits a cycle, from the first word of the segment. Because
the bytes above ``count`` in the last word of a frame are zero, the register
then holds the CRC run over ``9 - count`` zero bytes too many. The finish
pipeline undoes them in four stages of 8, 4, 2 and 1 bytes, each applied or
passed on its bit of the count, and inverts the register into the
descriptor, so the reader copies the CRC into the header as it stands. A
zero-byte step is undone exactly, because the top bit of the stepped
register is the bit that was shifted out. Segments before the last, and
segments closed by an overrun or a cut, end in a full word and need no
correction.

A close reaches the descriptor five cycles after the writer hands it over,
whatever its byte count.

Overrun
~~~~~~~

A region is full when it holds 128 words. A word that would begin a new
segment also needs a descriptor slot, so a port with eight segments begun
and not yet taken is full for that word. When a word arrives for a full
region:

* With a frame open, the open segment is closed as the last segment with
  the bad flag and the length so far. The word and the rest of the frame,
  up to and including its end word, are dropped, and ``ev_overrun`` pulses
  once.
* For the first word of a frame, the whole frame is dropped and
  ``ev_overrun`` pulses once.

The open segment always holds at least one word of the frame, because a
segment begins with a word and a full segment stays open until the next
word of its frame. If that full segment is the open one, its descriptor is
rewritten as last and bad. It has not been sent, because the word that
would have confirmed it is the one that found the region full. A cut frame
therefore reaches the host as a bad frame of a multiple of 9 bytes,
shorter than the frame, and never as a clean one.

Eight descriptor slots are enough at line rate. A port waits at most for
seven other segments of 29 link words (1.7 us), in which it receives at
most three frames of 60 bytes. The slots run out only when the reader is
held off, and then the words of the region run out too.

FIFO close
~~~~~~~~~~

``in_open`` is the ``rd_active`` output of the port's receive FIFO. It
falls when a reset on either side or a lost ``rx_clk`` closes the FIFO,
whose entries are then discarded. No word is taken while ``in_open`` is
low. When it falls, a cut is queued for the port and served by the
arbiter like a word, after any word of the port already taken. With a
frame open, the open segment is closed as last and bad, and ``ev_cut``
pulses.

The open segment is never empty, for the reason given under *Overrun*. A
design that closed a full segment at once would meet a cut with no open
segment and nothing left to mark bad. Here the full segment is still
open and unsent, so its descriptor is rewritten as last and bad, and the
host always sees the cut frame end bad. A frame already being dropped
after an overrun is not counted again.

Reset
~~~~~

``ltx_rst`` clears every count, pointer and FIFO of the buffer. The port
states are written to idle in the eight cycles after the release, and
``in_ready`` stays low until they are. Every region is then empty and no
frame is open. The receive FIFOs close with ``ltx_rst``. Their MACs drop
the frames they were receiving and the frames that start during the
closure, and count each as an overrun. ``link_tx_core`` sends training
after the reset, and the host forgets its partial return frames when it
sees training. Frames lost in the buffer give no event.

Rates
~~~~~

The write and read rates at line rate are worked out under *Budgets*,
*Return buffer rate*.

Verification
~~~~~~~~~~~~

``make test-ret`` lints ``return_buffer`` and runs its unit testbench
(``tb/ret``) on three seeds and with three planted faults. The testbench
connects ``link_tx_core`` to the buffer and reads the return link word by
word as the host does. Each port is modelled as a MAC at line rate
(125 MHz + 100 ppm, preamble, FCS and gap counted) feeding a 16-entry FIFO.

The checks are written from this section, not from the RTL. The testbench
reaches into the RTL only to hold the reader off one port, to see that the
buffer has drained. For every
segment it checks the header check, the CRC-32 of the payload, the zero
bytes after the payload, the first and last flags against the frame state
of the port, 252 bytes and zero length and bad fields before the last
segment, and the frame length in the last. Each frame the host receives is
matched to the oldest frame sent on its port with the same identifier (the
first two data bytes). A clean frame must equal the frame sent. A bad frame
is either a bad frame as sent, or a cut one, which must be a prefix of the
frame in whole words. Frames skipped by the match were dropped whole. After
each test the buffer must drain with no frame left open, and each port must
have exactly one event for every cut or dropped frame.

.. list-table::
   :header-rows: 1

   * - Test
     - Case
   * - word waiting at reset release
     - every FIFO holds a word while the buffer is in reset
   * - directed lengths
     - 1, 2, 8 to 10, 17 to 19, 59 to 64, 250 to 256, 260, 261, 503 to 505,
       512, 515 to 517, 756, 757, 1,028, 1,518, 2,016, 2,017, 4,095, 9,071
       to 9,073, 9,207, 9,208 and 9,212 bytes on every port, one in seven
       bad, then a bad 1,518-byte and a bad 260-byte frame
   * - random frames
     - 1 to 9,212 bytes, a third of them near multiples of 252, random gaps,
       register responses competing for the link
   * - one port without pacing
     - a FIFO that never runs empty
   * - fragments at line rate
     - frames of one and two bytes on every port, each 25 or 26 byte times
       after the last (preamble, FCS and a 12-byte gap), no overrun allowed
   * - tiny frames without pacing
     - frames of one and two bytes on every port with full FIFOs, where
       overruns must be counted
   * - full load
     - eight ports at line rate with 9,073, 9,208, 60, 253 and 64-byte
       frames, no overrun allowed
   * - held port
     - the reader kept from port 5 for 167 us, which must overrun while the
       other ports run clean
   * - return link training
     - 100 us of training, every region overruns
   * - FIFO closed mid-frame
     - closes after words 1, 2, 27, 28, 29, 55, 56, 57 and 66 of a frame
   * - random FIFO closes
     - closes at random times in random traffic
   * - reset in mid-traffic
     - reset with every region in use, then clean traffic with a word
       waiting at the release

The planted faults flip one CRC bit in a descriptor, lose the bad flag of
one overrun close, and count a held segment as ready as soon as it is
written. Each must make a test fail.

.. list-table:: ``make test-ret``
   :header-rows: 1

   * - Run
     - Result
   * - lint
     - pass
   * - seeds 1, 2 and 3
     - 11 of 11 tests pass on each
   * - planted faults 1, 2 and 3
     - each caught (random frames, held port, FIFO closed mid-frame)
   * - full load
     - segments fill 95.8 % of the return link, deepest receive FIFO 2
       entries, highest ``used`` 52 words of 128

The high-water marks are kept in ``return_buffer`` as ``high_water[n]``
for testbenches only (not synthesized).
