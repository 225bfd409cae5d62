Link
----

Both links have 18 data lanes and a forwarded clock at 480 Mb/s. Each lane is
deserialized or serialized 4:1 against a 240 MHz edge clock, so a link word is
72 bits per 120 MHz cycle. The forwarded clock is sent as a lane carrying
``0101`` and is edge-aligned with the data. The receiver centres each data lane
with its own delay line during training.

Lane ``L`` carries bits ``w[4L+3:4L]`` of word ``w``. Bit ``w[4L]`` is sent
first.

Word formats
~~~~~~~~~~~~

Every word that is not payload starts with a type in ``w[63:60]`` and ends
with a header check in ``w[71:64]``. The check is a CRC-8 with polynomial
x^8 + x^2 + x + 1 over ``w[63:0]``, bit 63 first, from a zero start value,
then XORed with ``0xA5``. An all-zero word therefore fails the check.

.. list-table:: Word types
   :header-rows: 1

   * - ``w[63:60]``
     - Name
     - Direction
   * - 0
     - IDLE
     - both
   * - 1
     - SEG, segment header
     - both
   * - 2
     - CTRL, register request
     - forward
   * - 3
     - STATUS, credits and link state
     - return
   * - 4
     - RESP, register response
     - return

Any other type, or a failed check, in a word where a header is expected is a
loss of word lock.

.. list-table:: IDLE
   :header-rows: 1

   * - Bits
     - Field
   * - 59
     - ``peer_locked``: the sender's receiver is locked on the other link
   * - 58:0
     - zero

.. list-table:: SEG header
   :header-rows: 1

   * - Bits
     - Field
   * - 59:57
     - port
   * - 56
     - first segment of the frame
   * - 55
     - last segment of the frame
   * - 54:47
     - segment length minus 1 (1 to 256 bytes)
   * - 46:33
     - frame length in bytes. Forward link: on the first segment. Return
       link: on the last segment. Zero elsewhere.
   * - 32
     - return link, last segment: frame bad. Zero elsewhere.
   * - 31:0
     - CRC-32 of the segment payload

The payload of a segment of ``n`` bytes follows its header in ``ceil(n/9)``
words. Byte ``k`` is in word ``k/9`` at bits ``[8(k%9)+7 : 8(k%9)]``. Unused
bytes of the last word are zero and are ignored by the receiver.

The payload CRC is the IEEE 802.3 CRC-32 (polynomial 0x04C11DB7, reflected,
start value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over the payload bytes in order,
the same function as the Ethernet FCS.

.. list-table:: CTRL (forward) and RESP (return)
   :header-rows: 1

   * - Bits
     - CTRL
     - RESP
   * - 59:52
     - tag
     - tag of the request
   * - 51
     - write
     - write, echoed
   * - 50
     - zero
     - error: unmapped address or refused write
   * - 49:48
     - zero
     - zero
   * - 47:32
     - register byte address, bits 1:0 zero
     - address, echoed
   * - 31:0
     - write data
     - read data, or for a write the register value after the write

.. list-table:: STATUS (return)
   :header-rows: 1

   * - Bits
     - Field
   * - 59:57
     - port
   * - 56:53
     - credit epoch, steps on every reset of the core domain
   * - 52:49
     - link generation, steps each time the forward link is lost. Its value
       after a board or core reset is free.
   * - 48
     - forward link locked
   * - 47:24
     - credit limit, bytes, modulo 2^24
   * - 23:0
     - accepted bytes, modulo 2^24

Training
~~~~~~~~

The training word has ``0001`` on every lane (``0x111111111111111111``) and
the marker word ``0111`` on every lane (``0x777777777777777777``). Neither
passes the header check. A training block is 12 training words, one marker
word and 3 IDLE words. A sender finishes a segment in progress before the
first block, sends blocks back to back and always sends whole blocks. Both
sides send normal traffic otherwise.

The host trains the forward link once it reads the lock bit clear in a
STATUS word, an IDLE word or the IDLE words of a training block, and goes on
until it reads the bit set. The host never trains on the loss of its
own return receiver. It reports that loss in bit 59 of its IDLE words and
keeps sending within its credit.

The FPGA trains the return link in two cases only:

* its host-lock flop reads "unlocked";
* its fallback timer has expired.

A loss of the forward link alone, from a bad header, a stop of the host's
clock of any length, a core reset or a reset of the link receiver, therefore
sends no training word on the return link. While its forward receiver is
unlocked the FPGA keeps sending return segments, responses, STATUS words and
IDLE words, with bit 48 of STATUS and bit 59 of IDLE clear. Frames received
from the PHYs still reach the host, and a forward retrain adds nothing to
RET_OVERRUN. These rules were checked by the link protocol model before
their RTL was written (see *Link protocol model*).

**Host-lock flop.** The flop is in ``ltx_clk``. It takes bit 59 of every
IDLE word that the forward receiver decodes while it is locked, including
the IDLE words of training blocks after lock, and nothing else changes it
but ``ltx_rst``, which clears it to "unlocked". It keeps its value through a
forward loss, a stop of the host's clock, a core reset and a reset of the
link receiver. The return link therefore trains from the first cycle after
a reset of the link transmitter, and again whenever the host reports its
return receiver unlocked, until an IDLE word reports it locked. The flop
takes ``peer_locked`` only after ``peer_seen`` has been high for three
``ltx_clk`` cycles past its synchronizer (*Link receiver*, *Framing*),
because the two cross in separate synchronizers and a rise of ``peer_seen``
must never pick up a stale ``peer_locked``.

**Fallback timer.** The timer is in ``lrx_clk``. It counts while the forward
receiver is unlocked, and ``lrx_rst`` and lock clear it. ``lrx_clk`` is the
host's forwarded clock, so the timer stands still while that clock is
stopped, and a stop of 3.41 us or more clears it through the clock alarm's
reset. After T_fb it sets ``fallback``, which stays set until the receiver
locks or ``lrx_rst``. The return link trains while ``fallback`` is set. The
timer exists only for a double loss (below). A single loss must never reach
it, and a double loss must end within the 1 ms bound:

* lower bound, the longest forward retrain with the host's reaction, under
  121.6 us (retrain budget below). A stop of the host's clock adds nothing,
  because the timer does not count during the stop, so a 200 us or 300 us
  stop followed by a worst retrain counts at most 121.6 us;
* upper bound, 1 ms less the host's return retrain and a forward retrain,
  1,000 - 111.4 - 121.6 = 767 us (double loss below).

T_fb is 30,000 ``lrx_clk`` cycles (250 us), about twice the lower bound.

The receiver trains in four steps, all lanes in parallel:

1. Delay centring. The DELAYF of each lane is swept over its 128 taps. At
   each tap the lane is sampled for 32 words and the tap counts as good if
   the second block of the window repeats the first and holds rotations of
   ``0001`` (the exact rule is under *Link receiver*). The lane is set to
   the middle of its longest run of good taps.
2. Word alignment. ALIGNWD is pulsed until the lane reads ``0001``.
3. Deskew. Each lane finds the marker nibble ``0111`` and the lanes are
   delayed by 0 to 3 words so that the markers line up.
4. Check. The three IDLE words after an aligned marker must pass the header
   check. The receiver is then locked.

A locked receiver ignores a word equal to the training or marker word and
treats any other failed header as lost lock. It then retrains at once. The
forward receiver also retrains when ``core_clk`` logic sees ``lrx_clk`` stop.

A stop of the forwarded clock freezes the receiver, and the clock alarm of
the core side needs 3.41 us to see it. After a shorter stop the receiver
carries on from the word where it stopped, and it would not see the host
start again either, because a locked receiver ignores training words. The
host therefore sends ``STOP_ZEROS`` (30) all-zero words before any other
word after every stop of its forward clock, however short. A segment cut by
the stop has at most 29 payload words left, so at least one zero word falls
where a header is expected and fails the check. A phase jump does not
change this, because a lane with no edges reads zero at any delay. The
receiver drops its lock at that word, and both ends then see the retrain.

What the receiver sees of a stop, without the zero words:

.. list-table::
   :header-rows: 1

   * - Stop
     - Receiver
   * - under 3.41 us, no phase jump
     - stays locked. The words of the cut segment's remaining payload
       positions come from the host's next words, so the segment fails its
       payload CRC, and training words in header positions are ignored.
   * - under 3.41 us, phase jump of part of a bit
     - stays locked if the new sampling point is still inside the eye,
       otherwise sees bit errors and loses lock at the next bad header
   * - under 3.41 us, slip of whole bits
     - loses lock at the next header position, because no rotation of a
       training word passes the check
   * - 3.41 us or longer
     - reset by the clock alarm until 2.2 us after the clock returns

Retrain budget, from loss to lock, at most 1 ms:

* delay sweep, 128 taps x 46 cycles x 8.33 ns = 49.1 us (32 words of
  sampling and 14 cycles of moving and settling per tap)
* centring, 2,332 cycles = 19.4 us, because the lanes share one evaluator
  and are moved one MOVE pulse per 18 cycles
* alignment one lane at a time, deskew and check, under 21 us
* waiting at tap 0 for training blocks, under 22.1 us
* the host reacting to ``locked`` = 0 in a STATUS or IDLE word, taken as
  under 10 us (assumed)

That is under 121.6 us in all.

**Return-only loss.** When the host's return receiver loses lock, the host
keeps its forward traffic and clears bit 59 in its next IDLE word, at most
128 forward words later. The forward receiver decodes it, the host-lock flop
falls and the return link trains until an IDLE word reports the host's
receiver locked again. The forward link, its credits and its frames are not
touched.

**Double loss.** When the forward receiver and the host's return receiver
are lost together (for example a core reset while the return lanes are
cut), neither side can tell the other. The FPGA's STATUS and IDLE words with
the lock bit clear do not reach the unlocked host, which therefore does not
train, and the host's IDLE words with bit 59 clear do not reach the unlocked
forward receiver, so the host-lock flop still reads "locked". The link
recovers in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Time, at most
   * - the fallback timer expires and the return link trains
     - T_fb, 250 us
   * - the host's return receiver locks and reads bit 59 clear in the IDLE
       words of a training block
     - 111.4 us (assumed, a host receiver that trains as ours does)
   * - the host pauses and trains the forward link, and the forward
       receiver locks
     - 121.6 us
   * - total
     - 483 us

``fallback`` clears when the forward receiver locks. By then the host's
return receiver is locked, and its IDLE words keep the host-lock flop set.

Credits, epoch and register tags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These rules were checked by the link protocol model before their RTL was
written (see *Link protocol model*). Counters are modulo 2^24 and every
comparison is a signed difference.

Credit in normal operation:

* The host charges a frame's declared length to its port when it sends the
  first segment, and may send a first segment only while
  ``sent + length <= credit_limit``.
* The FPGA adds the declared length to ``accepted`` for every first segment
  whose header passes the check, even when its payload CRC then fails. It
  adds the declared length to ``released`` when the frame has been read out
  or discarded. ``credit_limit`` follows ``released + window`` and never
  moves back, except that a core reset clears it.
* A STATUS word carries ``credit_limit`` and ``accepted`` of one port. The
  FPGA sends one every 128 return link words, ports in turn, and only while
  it is not sending training. The first word after training is a STATUS
  word. A segment is never split, so a STATUS word whose slot falls inside
  a segment follows its last payload word, at most 29 words late, and the
  slots after it do not move. After a reset of the link transmitter the
  ports start again at port 0. Bit 48 is set when the forward receiver is
  locked and the packer has processed every segment entry written before
  the last loss. It is sampled together with ``credit_limit`` and
  ``accepted``.
* The host updates its copy of ``credit_limit`` from every STATUS word of a
  running port. It must never see ``accepted`` above its own ``sent``.

Loss, reset and restart:

* On a loss of the forward link the FPGA discards every partial frame
  (cause DISC_LINK, declared length released), steps the generation and
  drops every word until it has relocked on training. The generation steps
  once for each report of a loss that reaches the packer, an ABORT_LINK
  entry from the receiver or a rise of the core's clock alarm, so a long
  clock stop, which both report, steps it twice. A segment FIFO overflow
  is no loss and leaves it alone.
* A stop of the host's forward clock, of any length, is a loss of the
  forward link for the host. It pauses every port and forgets every
  partial frame, as on a report of the forward receiver not locked, and
  when the clock runs again it sends the 30 zero words of *Training*
  before any other word. It then trains and restarts by the rules that
  follow.
* A core reset empties the buffer, clears ``accepted``, ``released`` and
  ``credit_limit`` to 0, 0 and the window, steps the epoch, and makes the
  forward receiver drop lock, so no word sent before the reset reaches the
  new buffer. The host sees it as a loss of the forward link.
* When the host reads the lock bit clear in a STATUS or IDLE word, or in a
  training block, it pauses every port. It stops sending first segments,
  forgets every partial frame and trains the forward link. It does not pause
  on a loss of its own return receiver (*Training*).
* A paused host lets any outstanding register request complete, then
  sends a new request, for example a read of a status register. After the
  response to that request, each port restarts on its first STATUS word:
  the host loads ``sent = accepted`` and adopts ``credit_limit``. A STATUS
  word read before that response may predate segments the host sent before
  the pause, so it is not used. A new pause restarts the sequence.
* Epoch and generation tell the host that frames were lost. The credit
  rules above do not use them, so their wrap does no harm.
* The host sends an IDLE word at least once every 128 forward words, so
  that the FPGA learns the state of the return receiver.

Segments:

* A payload CRC error discards the frame (DISC_CRC, declared length
  released). The FPGA drops the rest of its segments up to its last one and
  the link stays up.
* Under these rules a first segment never arrives for a port with an open
  frame, and a later segment never arrives for a port without one. The FPGA
  still discards the open frame in the first case and drops the segment in
  the second, counting the discarded frame in DISC_LEN and both in
  LINK_LEN_ERR.

Register requests:

* The host keeps one register request outstanding, and its tag steps by one
  for each new request.
* The FPGA keeps the tag and the response of the last executed request. A
  request with that tag is answered from the saved response and not
  executed again. The saved tag is marked invalid at power-on only, so the
  first request is always executed, and retrains and core resets keep it.
* The host repeats a request with the same tag when it has had no response
  after 20 us or after a retrain. It drops every response whose tag is not
  that of its outstanding request.
