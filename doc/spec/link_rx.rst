Link receiver
-------------

``link_rx`` turns the 18 forward lanes into link words and the link words
into segment FIFO entries. The forwarded clock enters on the PCLK pair of
bank 6 and drives ECLKSYNCB, which gives the 240 MHz edge clock
``lrx_eclk``. CLKDIVF with DIV "2.0" makes ``lrx_clk`` at 120 MHz. Each
lane passes through its own DELAYF into an IDDRX2F, which delivers four bits
per ``lrx_clk`` cycle with Q0 the first bit received, so lane ``L`` gives
``w[4L+3:4L]`` with Q0 on ``w[4L]``.

We never reset CLKDIVF and never stop ECLKSYNCB. ``rst`` is released in
``lrx_clk``, so a divider held by it would not start again. The divider
phase against the edge clock is arbitrary after power-up and after a clock
loss, and the per-lane word alignment absorbs it. ``rst`` clears the
IDDRX2F registers and its own logic only.

Everything behind the IDDRX2F runs in ``lrx_clk`` and is split in two
modules under ``link_rx_core``:

* ``link_rx_train`` registers the lane nibbles, drives DELAYF and ALIGNWD,
  trains, deskews and presents one word per cycle with its header check,
  training and marker flags, and the length fold used by the framer.
* ``link_rx_frame`` checks headers while the receiver is locked, decodes the
  word types, parses segments, checks the payload CRC, tracks frames per
  port and writes the segment FIFO through an output register in
  ``link_rx_core``.

Training
~~~~~~~~

Training runs after ``rst`` and after every loss of lock. All lanes are
sampled in parallel and share one sequencer. DELAYF is used in USER_DEFINED
mode with DEL_VALUE 0. LOADN returns every lane to tap 0, each MOVE pulse
adds one tap, and DIRECTION is tied to 0 (more delay).

.. list-table:: Training sequence
   :header-rows: 1

   * - State
     - Action
     - Leaves when
   * - SWEEP_LOAD
     - LOADN low for 4 cycles, tap 0
     - after 8 cycles
   * - SWEEP_SETTLE, SAMPLE, COUNT
     - wait 7 cycles, sample 32 words, count the good lanes
     - after 41 cycles
   * - SWEEP_RATE
     - start a ring turn that updates each lane's runs of good taps
     - at tap 0, repeated until half the lanes are good (at most 63
       times), then one MOVE (4 cycles) per tap up to tap 127
   * - CENTRE_FIND
     - a turn that rates tap 127, then a turn that turns each run into
       its centre tap
     - after 38 cycles, to SWEEP_LOAD if a lane's eye is too narrow
   * - CENTRE_LOAD, CENTRE_MOVE
     - LOADN, then 127 turns of 18 cycles, each giving one MOVE pulse to
       every lane whose centre is above the turn count
     - after 2,294 cycles
   * - ALIGN
     - ALIGNWD pulses, one lane at a time, until the lane reads ``0001``
     - every lane aligned, or 128 cycles on one lane (fail)
   * - DESKEW
     - marker window, per-lane delay of 0 to 3 words
     - every lane seen in one window, or 128 cycles (fail)
   * - CHECK
     - aligned marker word, then three IDLE words with a good check
     - locked, or a bad word, or no marker in 64 cycles (fail)
   * - LOCKED
     - words go to the framer
     - the framer reports a bad header

A failed step goes back to SWEEP_LOAD. A failed CHECK passes through
RESTART, one cycle that clears the timer, so that the word flags do not
reach the timer.

**Lane history.** Each lane writes its nibble into its own 16 x 4 LUT RAM
in every cycle. During sampling the RAM is read 16 words back, and after
the sweep 1 word back for the deskew. The one RAM serves as block copy and
as deskew delay.

**Good tap.** A training block repeats every 16 words but holds a marker and
three IDLE words besides the 12 training words, so not every nibble of a
32-word window can be a rotation of ``0001``. A tap is good when the last 16
nibbles of the window repeat the 16 before them exactly and at least 8 of
them are rotations of ``0001``. Near a data edge the jitter changes some
nibbles between the two halves, so the tap fails. The second condition
rejects a lane that sees only IDLE words. A change of the ``peer_locked``
bit during a sweep makes at most one tap of lanes 14, 16 and 17 fail, which
shortens a run but does not move its centre far.

**Run ring.** The length of the current run of good taps, the length of the
longest run and its last tap (23 bits per lane) sit in a ring of 18
registers with one evaluator at its head. A turn shifts the ring once per
lane, so every lane passes the evaluator once and the ring is back in
place after 18 cycles. The rating turn of a tap runs while the next tap is
moved and sampled, so the sweep is no longer than with one evaluator per
lane. A one-hot slot register turns with the ring and names the lane at the
head. The ring is cleared while a sweep loads tap 0. The increment of a
run and its compare with the longest run are registered as the entry moves
up to the head, so the evaluator starts from flops.

**Centre.** The centre tap is ``end - length / 2`` of the longest run. With
the 25 ps taps of DELAYF, 128 taps span 3.2 ns, one and a half bits at
480 Mb/s, so every lane sees at least one whole eye. A lane whose longest
run is shorter than 8 taps (200 ps) fails the sweep. The lanes are moved to
their centres by the ring. In each turn the lane at the head gets a MOVE
pulse (two cycles high, sixteen low) while the turn count is below its
centre.

**Waiting for training.** A loss of lock is noticed by the receiver before
the host stops sending traffic. The sweep therefore holds tap 0 and
resamples it until at least 9 lanes see a good tap, which needs periodic
training blocks, or until 63 retries (22.1 us) have passed.

**Lane controls.** LOADN, MOVE and ALIGNWD reach the lane cells through one
more register after the sequencer, so that the sequencer need not be
placed next to the pins. Every settling wait counts that cycle, which makes
each tap one cycle longer than the sequence alone needs.

**Alignment.** IDDRX2F delays its word by one more bit on each ALIGNWD
pulse. The lanes are aligned one at a time, in ring order, and the nibble
of the lane in the slot is selected in two registered steps. The lane is
pulsed when four nibbles in a row agree on a rotation of ``0001`` other than
``0001`` itself, and then waits 10 cycles, 1 for the lane control register,
7 for the IDDRX2F output to settle and 2 for the select pipeline. It is
aligned when it reads ``0001`` four times in a row, and the next lane
follows after 3 cycles. At most three pulses are needed per lane.

**Deskew.** The first marker nibble (``0111``) on any lane opens a window of
four words. The marker flags are registered, so the window runs one cycle
behind the nibbles. That moves every lane alike and leaves the delays as
they were. Every lane that has shown its marker counts the words until the
last lane shows its own, and that count becomes its delay, so the latest
lane is delayed by 0 words. The count runs in the delay register itself,
which is harmless because no deskewed word is used before the window
closes. A window in which some lane shows no marker is dropped, and the
next marker opens another. A lane delayed by ``d`` words writes its history
RAM ``d`` places ahead of the shared read address. For up to 4 cycles after
the window the RAM still returns words written under the old delays, and
those are copies of the words 16 places back because the host sends whole
training blocks. The deskewed word is registered, and the header check, the
comparisons with the training and marker words and the length fold are
registered once more, so the framer sees a word and its flags from flops.
Each parity of the header check is summed in four parts of 16 bits from the
history RAM output and registered beside the deskewed word. The read
address of the RAM is itself a register, which follows ``look_back`` one
cycle late. That changes only the first word of a sampling window and the
word after it, and neither is compared.

**Lock.** The receiver is locked after the marker word and three IDLE words
with a good header check. ``locked`` goes to the framer and to the unit
output. While locked, a word equal to the training word or the marker word
in a header position is ignored, because the host keeps sending training
blocks until it sees the lock. Any other failed check, or a word type other
than IDLE, SEG or CTRL, in a header position is a loss of lock. The
forward link carries no STATUS or RESP words, so those types count as
wrong too. ``lost`` is a pulse to the trainer, which drops ``locked`` in
the next cycle and starts again from SWEEP_LOAD. Payload words are never
checked.

**Fallback timer.** The timer is ``link_rx_fallback``, inside
``link_rx_frame``. A counter of ``lrx_clk`` cycles runs while the receiver
is not locked and is cleared by ``rst`` and while it is locked. When it
reaches T_fb (*Training* of *Link*) it sets ``fallback``, which stays set
until the receiver locks or ``rst``. The counter needs no alarm of its own
for a stopped clock, because it stops with ``lrx_clk``.

Retrain time
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Time at 120 MHz
   * - Sweep, 128 taps of 46 cycles
     - 5,888
     - 49.1 us
   * - Centre, two turns, LOADN and 127 turns of 18 cycles
     - 2,332
     - 19.4 us
   * - Alignment, 18 lanes of at most 128 cycles
     - up to 2,304 (148 to 737 measured)
     - up to 19.2 us
   * - Deskew and check
     - up to 196 (29 to 42 measured)
     - up to 1.6 us
   * - Wait for training blocks at tap 0, 63 tries of 42 cycles
     - up to 2,646
     - up to 22.1 us

Each tap spends 14 cycles moving and settling besides its 32 sampled
words. The worst case without the host is 13,366 cycles (111.4 us). With
the assumed 10 us host reaction the total is about 121 us, an eighth of the
1 ms requirement.

In the unit testbench, with a host reaction of 2 us, the receiver locked
73.4 us after the start of training from reset, 72.2 us after a failed
header, 72.4 to 75.9 us after the clock returned from a short stop and
74.9 us after a clock loss with reset (``make test-linkrx``, seed 1). After
a short stop it dropped the lock 242 ns after the clock returned. The
testbench prints the cycles spent in each step.

Framing
~~~~~~~

The framer is a pipeline of five registered stages behind the word stage.

* Stage B looks at every word in a header position. Training and marker
  words are ignored, a failed check or an unknown type is a loss of lock,
  an IDLE word sets ``peer_seen`` and loads bit 59 into ``peer_locked``, a
  CTRL word goes to ``ctrl_word``, and a SEG header starts a segment.
  Payload words are counted down by their bytes, masked above the segment
  length in the last word, and paired into entries.
* Stage C reduces the CRC block to its share of the next CRC value and
  works out the length arithmetic of a header.
* Stage D adds the share of the previous CRC value.
* Stage E registers the CRC compare and the length checks of a header, and
  stores the bytes left of a header's port.
* Stage F tracks each port's frame and offers each entry to the output
  register, which writes the segment FIFO.

Stage F sees a word four cycles after the word stage, so an entry is
offered four cycles after the word that completes it and reaches the FIFO
one cycle later. No entry waits for another, and the pipeline needs no
buffer. From the lane pins to the segment FIFO the latency is about 12
``lrx_clk`` cycles.

The output register keeps the full flag of the segment FIFO away from the
output decision of stage F, which would otherwise feed the FIFO's write
side in the same cycle. It takes an entry while it is empty or while the
FIFO takes the entry it holds, so to stage F it is one more FIFO entry.
It adds one ``lrx_clk`` cycle (8.3 ns) to the latency.

The CRC register holds a segment's result only in the cycle its ``eos``
entry is in stage E, because the header behind it reloads the register in
stage D. Stage E therefore compares in that cycle and hands the result to
stage F in a flop, so the frame decision never waits on the CRC register.
The compare stage adds one ``lrx_clk`` cycle (8.3 ns) to the latency that
counts against the 2 us bound.

The length arithmetic needs the bytes left in the port's open frame, which
stage E writes at every header. Two headers are at least two cycles apart,
so stage B reads the value of a header of the same port that is in stage D
or E at that moment instead of the stored one.

The block pad of the payload CRC (below) depends on the segment length
modulo 9. The octal digits of ``length - 1`` weigh 1, -1 and 1 modulo 9, so
the word stage folds the low two digits by table into ``word_fold`` for
every word, and stage B adds the top digit at a header. No divider and no
carry chain sits between two registers.

Stage F keeps two registers that copy values it could read from its
tables, so that its output decision and its frame update start from flops:

* ``seg_owed``, the owed-abort bit of the current segment's port, written
  with the next value of that bit in every cycle;
* ``f_state``, the frame state of the port of a header, read in stage E.
  Stage F can only be ending a segment or dropping the lock at that
  moment, because two headers are at least two cycles apart, and both
  cases are forwarded.

The unit testbench compares both copies with the values they stand for in
every cycle.

``ctrl_valid`` and ``ctrl_word`` form a one-word register. A CTRL word that
arrives while the previous one is still waiting for ``ctrl_ready`` is
dropped and not counted, because the host repeats a request that gets no
response. ``ctrl_word`` is bits 63:0 of the link word, type included.
``peer_seen`` and ``peer_locked`` report the host's return receiver to the
link transmitter. ``peer_seen`` is set by an IDLE word decoded while the
receiver is locked, and cleared by ``rst`` and whenever the receiver is not
locked. ``peer_locked`` is bit 59 of the last IDLE word decoded while
locked. It is not cleared on a loss of lock, and it means nothing while
``peer_seen`` is low. A loss of the forward link therefore never reads as a
loss of the host's receiver.

Payload CRC
~~~~~~~~~~~

A segment of ``n`` bytes has ``p = (9 - n mod 9) mod 9`` unused bytes in its
last word. We feed the CRC 9-byte blocks aligned to the end of the payload
instead: ``p`` zero bytes, then the payload, so the last block ends with the
last payload byte and every block is whole. Each block is the last
``p`` bytes of the previous word followed by the first ``9 - p`` bytes of
the current one. The start value is the one that becomes ``0xFFFFFFFF`` after
``p`` zero bytes, one of nine constants, so the result equals the IEEE CRC-32
of the payload. This needs one 72-bit CRC step per cycle, split over stages C and
D, and a 9-position byte shifter, and no byte-wise CRC for the last word.
Stage D keeps the inverted CRC field of the header beside the register,
and stage E compares the two.

Segment entries
~~~~~~~~~~~~~~~

Entries go to the segment FIFO in link order, at most one per cycle. A
segment of ``n`` bytes gives ``ceil(n/18)`` DATA entries:

* Entry ``k`` holds payload bytes ``18k`` to ``18k+17``, byte ``i`` of the
  entry at ``data[8i+7:8i]``. Every entry but the last has ``count`` 18.
  The last holds the rest, and its data is zero above ``count``.
* An entry never holds bytes of two segments, and the entries of one segment
  are never separated by another entry.
* ``sos`` marks the first entry and ``eos`` the last. ``port``, ``first`` and
  ``last`` are those of the header on every entry. ``frame_len`` is the
  declared length on the ``sos`` entry of a first segment and zero
  elsewhere. ``status`` is meaningful on the ``eos`` entry and SEG_OK on
  the others.

An ENTRY_ABORT entry carries ``abort_mask`` and ``abort_cause``. Its other
control fields are zero, and its ``data`` field has no meaning. It discards
the open frame of each port in the mask, and a port without an open frame
ignores it. Aborts are written only between segments. The first entry after
``rst`` is an abort of every port with cause ABORT_LINK.

.. list-table:: Abort causes
   :header-rows: 1

   * - ``abort_cause``
     - Written for
     - Packer discard cause
   * - 0, ABORT_LINK
     - loss of lock or ``rst``, every port
     - DISC_LINK, and the generation steps
   * - 1, ABORT_LEN
     - a first segment on an open frame, its own port
     - DISC_LEN
   * - 2, ABORT_OVERFLOW
     - an entry or abort lost to a full segment FIFO
     - DISC_OVERFLOW

Frame rules
~~~~~~~~~~~

Stage F keeps a state for each port (no frame, open, or dropped) and, for
an open frame, its declared length minus the bytes seen so far.

.. list-table::
   :header-rows: 1

   * - Segment
     - Port state
     - Outcome
   * - first
     - no frame or dropped
     - entries written. The frame opens.
   * - first
     - open
     - an abort of the port with cause ABORT_LEN first, then as above
   * - not first
     - open
     - entries written
   * - not first
     - no frame
     - no entries, counted by ``ev_len``
   * - not first
     - dropped
     - no entries, not counted. A last segment ends the dropped frame.

The ``eos`` status of a written segment is the first that applies:

#. SEG_OVERFLOW, an entry of the segment could not be written;
#. SEG_CRC_ERR, the payload CRC failed;
#. SEG_LEN_ERR, the declared length is outside 60 to 9,212 bytes (first
   segment), the bytes so far exceed the declared length, or a last segment
   leaves them short of it;
#. SEG_OK.

Any status other than SEG_OK ends the frame for the packer, so the port
moves to the dropped state until the frame's last segment, and no more of
its segments are written. A last segment always returns the port to no
frame.

A loss of lock writes an abort of every port with cause ABORT_LINK after
the entries of the last complete segment, and every port returns to no
frame.

Segment FIFO full
~~~~~~~~~~~~~~~~~

The output register cannot take an entry when it holds one and
``seg_ready`` is low, which means the segment FIFO is full. An entry offered
in that cycle is dropped and ``ev_overflow`` pulses.

* A middle entry dropped marks its segment. The segment's later entries
  are not offered and its ``eos`` entry carries SEG_OVERFLOW.
* A dropped ``sos`` or ``eos`` entry, or a dropped ABORT_LEN or
  ABORT_OVERFLOW abort, leaves the port owed an abort of cause
  ABORT_OVERFLOW, and the rest of the segment is not offered. A dropped
  ABORT_LINK abort leaves every port owed an abort of cause ABORT_LINK.
* The owed abort is offered in the next slot with no entry outside a
  segment, with all owed ports in its mask. An entry of a port that is owed
  an abort gives its slot to the abort, and its segment is lost.
* An ABORT_LEN abort names its own port only and clears that port's owed
  abort when it is written, because it discards the same open frame. While
  an ABORT_LINK abort is owed, it is offered in the slot of an ABORT_LEN
  abort, since it covers every port.
* An owed abort that waits is offered again every cycle and is not counted
  again.

The packer counts an overflow as DISC_OVERFLOW and does not step the
generation, because the link stayed up.

This must not happen in service. Every entry needs at least two link words
(a header and a payload word, or two payload words), so the link fills at
most 120 M / 2 = 60 M entries/s. The packer takes one entry per
``core_clk`` cycle, 75 M entries/s. The FIFO can therefore fill only while
the core side is stalled or in reset. The exception is an abort of cause
ABORT_LEN, which uses a header slot, so a host that broke the frame rules
with one-word first segments on open frames could write one entry per word
for as long as it kept doing so. A first segment lost to a full FIFO is
never accepted by the packer, so the host's ``sent`` stays one frame above
``accepted`` until its next pause.

Counter pulses
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pulse
     - One ``lrx_clk`` cycle for each
   * - ``ev_hcheck``
     - word in a header position that fails the check or has an unknown
       type (each one also drops the lock)
   * - ``ev_crc``
     - ``eos`` entry written with SEG_CRC_ERR
   * - ``ev_len``
     - ``eos`` entry written with SEG_LEN_ERR, abort with cause ABORT_LEN,
       and segment dropped for want of an open frame
   * - ``ev_overflow``
     - entry or new abort dropped because the output register was full,
       one cycle after the drop

Unit testbench
~~~~~~~~~~~~~~

``tb/link_rx/tb_link_rx.sv`` runs under Icarus with the ECP5 models of
``sim/ecp5`` (``make test-linkrx``). A host model serializes words on 18
lanes at 480 Mb/s. Each lane is skewed by a random fraction of a bit plus 0
to 7 whole bits (0 to 11 after the clock loss), every edge gets up to
60 ps of random jitter, each lane wanders by 80 ps over 150 us, and the
bit time drifts by up to 500 ppm over 40 us. The host trains until it has
seen ``locked`` for 2 us and starts traffic with a CTRL word of random
content, so the checker can find its place in the word stream.

The testbench predicts every entry, CTRL word and counter pulse from the
rules above as it queues the words, and checks the entries in order while
``seg_ready`` is high. A packer model behind the checker commits frames,
and every committed frame must be a good frame of its port in order. The
runs are, in order:

* lock after reset, then segments of every length from 1 to 256 bytes
  (lengths under 60 as the first segment of a two-segment frame) and one
  frame of 9,212 bytes;
* frames on all ports with segments interleaved, with training and marker
  words between segments;
* payload CRC errors in a first, a middle and a last segment;
* each length error: declared length 59 and 9,213, sum over the declared
  length, last segment short, one segment longer than its frame, a first
  segment on an open frame, and a later segment with no open frame;
* a CTRL word dropped while ``ctrl_ready`` is low, and ``peer_locked``
  following IDLE words;
* a bad header with frames open on two ports, which must drop the lock,
  abort every port and retrain;
* clock stops of 20 ns, 200 ns with every lane moved by half a bit, 2 us,
  and 2 us with new skews of up to 7 bits, each in the middle of a segment
  with frames open on two ports. After the stop the host forgets its
  frames and sends the 30 zero words of *Link*. The receiver must drop the
  lock, write one ABORT_LINK abort and lock again within 1 ms of the
  restart, and traffic then runs as before;
* ``seg_ready`` low at random for 3,000 cycles under traffic, after which
  no committed frame may differ from a frame sent good, at least one abort
  must have cause ABORT_OVERFLOW and none ABORT_LINK;
* a clock stop with reset, new skews of up to 11 bits, and traffic.

Every word the receiver passes on after lock is also compared with the word
sent, and the two register copies of stage F are compared with their
sources in every cycle. The run prints 112 checks.

With ``+stop_zeros=0`` the host leaves the zero words out and trains at once
after a stop, as it did before the rule. The two stops without a phase jump
then leave the receiver locked, the other two lose it only through bit
errors, and the run fails 18 of its 112 checks.
