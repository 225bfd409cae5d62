MAC transmit
------------

Each ``gmac`` takes the reader's output words for its port in ``core_clk``,
cuts them into TX FIFO entries, and sends the frames on RGMII in ``tx_clk``.
The MAC appends the FCS. The host sends frames of 60 to 9,212 bytes without
FCS, so the MAC never pads. The logic sits in ``gmac_core`` (gearbox, TX FIFO,
line logic, counter events) and ``gmac`` adds the DDR pin cells.

Gearbox
~~~~~~~

The gearbox holds two input slots of one reader word each and a work register.
The reader keeps at most one grant per port in flight, and that word may
arrive in the cycle the scheduler sees the port free again. ``in_ready`` is
therefore asserted only while both slots are empty, which leaves room for the
word in flight and for one more grant. A word that arrives with both slots
full is a protocol error of the reader. It is lost, and simulation reports it.

Every cycle in which the FIFO has room, the gearbox writes one 36-bit word of
four entries in the format of the section *TX FIFO*:

* a start write, before the first data of a frame, with the length from
  ``in_len``;
* data writes of four bytes, byte 0 of the word first;
* a tail write with the last 0 to 3 bytes, the end entry (good, or bad when
  ``in_bad`` is set on the last word) and pads.

A 32-byte word takes eight writes, so the gearbox moves 4 bytes per
``core_clk`` cycle (300 MB/s at 75 MHz) against 125 MB/s on the line. A word
that is not the last of its frame and is not a multiple of 4 bytes is padded
out. The reader never sends one, and the line side skips the pads anyway.

TX FIFO
~~~~~~~

The FIFO is one PDPW16KD with a 512 x 36 write port in ``core_clk`` and a
2048 x 9 read port in ``tx_clk``, read through its output register. Entry
``k`` of the word written at row ``W`` is read at entry address ``4W + k``
and holds write bits ``[9k+8:9k]``. We take this order from the Yosys ECP5
block RAM mapping and the nextpnr lowering of PDPW16KD to DP16KD. It has not
been checked against the Lattice memory usage guide or on hardware.

* The write pointer counts 36-bit words and the read pointer counts entries.
  Both cross as gray codes through two flops. The write side counts a word as
  free once all four of its entries have been read.
* The write side registers its room flag, so at most 511 of the 512 words are
  used. A frame of 2,000 bytes needs 502 words including its start write.
* The read side reads ahead into a skid buffer of five entries. An entry
  leaves the EBR output register two cycles after its read, and a register
  stage after that drops pads and holds the decoded kind (start, good end,
  bad end). The skid buffer counts the three reads on their way, so five
  entries keep one entry per ``tx_clk`` cycle flowing.
* The two entries after a start are length bytes and are never taken for a
  pad, start or end, because a length such as 2,047 (``0x7FF``) or 688
  (``0x2B0``) holds those codes.
* A start gate pops the skid buffer and applies the rules of *Start rules*.
  It hands each frame on through a send register into a line queue of six
  entries in flops, against credits that come back through two registers.
  The round trip is four cycles, so the queue runs two entries ahead of the
  line while data flows at one entry per cycle.
* The line logic pops only the line queue, and its output byte passes a
  second register on the way to the ODDRs.

The split is made for placement. Each MAC has its pins on the top or bottom
edge, and its EBR may be placed in the middle rows. The gate, the skid
buffer, the peek and the level compare stay by the EBR, and the line state
takes no input from that side except through flops. A path that crosses
the die therefore runs flop to flop (credit return, line byte to output
register) or has one LUT at its far end (send register into the line
queue, FIFO open flag into the line abort).

A reset of either side clears both pointers in a handshake. The pointers have
no reset of their own. The write side closes, clears its pointer once the read
side is seen closed, and then requests. The read side, once it has seen the
request and both pointers at zero, opens and acknowledges. Until then the
write side accepts nothing and ``in_ready`` stays low.

Start rules
~~~~~~~~~~~

The start gate reads a start entry and the length, then waits until enough of
the frame is in the FIFO:

.. list-table::
   :header-rows: 1

   * - Frame length
     - Starts when
     - Bad end before the start
   * - up to 2,000 bytes
     - its end entry is in the FIFO
     - dropped whole, ``ev_tx_drop``
   * - above 2,000 bytes
     - 1,024 data entries are in the FIFO
     - dropped whole if the end entry is already in the FIFO at that point,
       otherwise cut off at the end

The gate registers the number of entries of the frame in the FIFO and then
registers its compare with the start level, so it decides on a level two
cycles old. A level that lags never starts a frame early. Whenever the end
entry is in the FIFO at the start decision, the gate reads it out of order
first (a peek). A frame that may start is passed to the line queue as a
start token followed by its data and end entries, with the last data byte
flagged from the length. A dropped frame leaves a drop marker in the queue,
which the line counts as ``ev_tx_drop``, and the rest of the frame is
skipped at one entry per ``tx_clk`` cycle. A dropped 2,000-byte frame
therefore holds back the frame behind it by 16 us. A frame on the line is
never held back by the one behind it.

Latency
~~~~~~~

On an idle port, the first preamble byte of a frame of up to 2,000 bytes
reaches the DDR registers 12 ``tx_clk`` cycles (96 ns) after the read side
sees the write pointer step that brings in its end entry. This counts
against the 2 us latency bound of a 64-byte frame.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``tx_clk`` cycles
   * - level subtract and registered start compare
     - 2
   * - peek request, EBR read through the output register, registered result
     - 4
   * - send register, line queue
     - 2
   * - ``S_HOLD``, ``S_PRE``
     - 2
   * - line byte register, output register
     - 2

When the next frame is already in the FIFO, the gate clears it while the
line still sends the frame ahead. The line takes its start token at least
three cycles before the IFG ends, so back-to-back frames leave with an IFG
of exactly 12 bytes. The tightest case is a frame whose last word
leaves three pads (60 or 64 bytes, for example), because the pads take
read cycles between its end entry and the next start.

Line format
~~~~~~~~~~~

A frame is sent as 7 bytes of ``0x55``, the SFD ``0xD5``, the data, the FCS
(IEEE 802.3 CRC-32 of the data, least significant byte first) and at least 12
idle bytes of IFG. Back-to-back 60-byte frames therefore leave every 84 byte
times, 1.488 Mframe/s at 125 MHz.

Cut-off
~~~~~~~

A frame that has started is cut off when its end entry is bad, when the FIFO
runs empty before its last byte or its end entry (underrun), when an entry out
of place is found, and when either side is reset. The cut-off sends four bytes
with TX_ER asserted, holding the CRC register of the bytes sent so far without
the final inversion, which is the inverse of the correct FCS. The IFG follows,
and ``ev_tx_cut`` counts the frame. A frame cut in its preamble sends
``0xFF`` four times. The rest of a frame cut by an underrun or an entry out of
place is read from the FIFO and discarded up to its end entry, and a start
entry ends that discard early.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - What the MAC does
   * - ``core_rst`` alone
     - The gearbox and the write side close at once. The line side sees the
       FIFO close about three ``tx_clk`` cycles later and cuts off a frame in
       flight. Frames waiting in the FIFO are discarded without a count.
   * - ``tx_rst`` alone
     - The line logic acts on ``tx_rst`` through a two-flop synchronizer, so a
       frame in flight still sends its cut-off bytes. The write side closes,
       ``in_ready`` drops, and the gearbox discards the rest of the frame in
       progress and every word up to the next ``in_sof``.
   * - either, after it ends
     - ``in_ready`` stays low until the handshake of *TX FIFO* completes, a
       few cycles of each clock. Its first word must carry ``in_sof``.

``tx_rst`` must last at least three ``tx_clk`` cycles to be seen. The line
logic and the counter event crossings have no reset and start from their
configuration values. A cut caused by a core reset is therefore still
counted by the power-on register domain.

Counter events
~~~~~~~~~~~~~~

The events are single ``core_clk`` pulses, carried from ``tx_clk`` by
``pulse_sync``. Every frame ends in exactly one of them, except frames lost
by a reset before they started.

.. list-table::
   :header-rows: 1

   * - Event
     - Frame
   * - ``ev_tx_ok``
     - sent with a good FCS
   * - ``ev_tx_cut``
     - started and cut off
   * - ``ev_tx_drop``
     - bad and dropped before its start

RGMII transmit pins
~~~~~~~~~~~~~~~~~~~

Every pin is driven by an ODDRX1F on ``tx_clk``. The line logic registers one
byte per cycle, and a second register without logic feeds the ODDRs.

.. list-table::
   :header-rows: 1

   * - Pin
     - Rising edge (D0)
     - Falling edge (D1)
   * - ``rgmii_txd[3:0]``
     - byte bits 3:0
     - byte bits 7:4
   * - ``rgmii_tx_ctl``
     - TX_EN
     - TX_EN xor TX_ER
   * - ``rgmii_txc``
     - 1
     - 0

TXC passes a DELAYF whose image tap (DEL_VALUE) is 80. At the nominal step
of 25 ps (assumed) it lags the data by 2.0 ns, the middle of the 4.0 ns half period, so the PHY must
be strapped without its own transmit clock delay.

The transmit budget below is the data eye at the PHY pins for one edge. The
routed part is the path of ``tx_clk`` to each ODDRX1F and from the ODDRX1F
to its pin, in nextpnr's model as for the receive side. Every pin of a port
takes ``tx_clk`` from the same row branch of the global network and its
ODDRX1F sits beside the pad, so TXC less TXD is 0.00 ns on every seed of
both grades. The figures marked (assumed) must be replaced by the PHY and
ECP5 data sheet values before sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Half period of ``tx_clk`` at 125 MHz
     - 4.0 ns
   * - TXC delay, 80 taps, with a tap of 20 to 30 ps (assumed)
     - 1.6 to 2.4 ns
   * - TXC less TXD, ``tx_clk`` to ODDRX1F to pin, routed
     - 0.00 ns
   * - ODDRX1F clock to output, one pin against another (assumed, not in
       nextpnr's model)
     - +-0.1 ns
   * - Board trace mismatch, TXC against data (assumed)
     - +-0.1 ns
   * - Duty cycle error of ``tx_clk`` (assumed)
     - +-0.1 ns
   * - PHY setup at its pins (assumed, RGMII figure for a PHY without delay)
     - 1.0 ns
   * - PHY hold at its pins (assumed, as above)
     - 1.0 ns
   * - Setup margin, 1.6 + 0.00 - 0.1 - 0.1 - 0.1 - 1.0
     - 0.3 ns
   * - Hold margin, 4.0 - 2.4 - 0.00 - 0.1 - 0.1 - 0.1 - 1.0
     - 0.3 ns

The margins are small because the tap spread is taken wide. With the nominal
2.0 ns delay both margins are 0.7 ns.

Port scheduler
~~~~~~~~~~~~~~

``eligible`` is ``has_work`` and ``out_ready`` and not ``inflight``, and with
shaping on also a positive token level or a frame in progress (``busy`` of
the reader). It is combinational in ``inflight``, so a port granted in one
cycle is not granted again in the next.

The shaper counts tokens in 1/256 byte. Every ``core_clk`` cycle it adds
``shape_rate`` and takes ``256 * sent_count`` for each word sent, and the
level never rises above ``256 * shape_burst``. With shaping off the bucket is
held full, so turning it on allows a full burst at once. Only the first grant
of a frame waits for a positive level. The rest of the frame is read at the
reader's pace, because once the MAC has started a frame the TX FIFO must not
run empty, and its words are charged as they leave the reader. The level
can therefore fall below zero by up to one frame, and the deficit is carried,
so the long-term rate is exact. A word is charged in the cycle after it
leaves the reader, where the sent word is registered before the bucket, so a
frame can start on a level that still misses the charge of the previous
frame's last word. Over any interval without a core reset a port sends at
most its burst, the rate times the interval, one frame and one word
(32 bytes), counted as the reader passes them. A core reset empties the
bucket and drops any deficit. With ``shape_burst`` 0 the level is never
taken as positive, so the port finishes a frame in progress and starts no
other. Only frame bytes are counted (no preamble, FCS or IFG). A rate of
427 is about 1 Gb/s of frame data at 75 MHz.

No other tolerance for the rate is specified, so we derive one from these
rules for verification. A port always has a frame waiting and has spent its
burst, no frame is dropped before its start, and the rate is below the line
rate of its shortest frame. Between the first preambles of two of its
frames at the PHY, the bytes of the frames that started in that interval
differ from ``SHAPE_RATE * 75e6 / 256`` bytes per second times the elapsed
time by at most 32 bytes plus 1 us at that rate. With frames of different
lengths the bound grows by the difference between the longest and the
shortest frame, 24 bytes, and 9.5 us at that rate.

* A frame starts on a level between zero and one word below zero, which
  gives the 32 bytes.
* The microsecond covers the round robin wait, the reader pipeline, the
  gearbox and the TX FIFO crossing. For frames of one length the time from
  a frame's first grant to its first preamble, which also holds the time
  to read the frame into the TX FIFO, is the same for every frame to well
  under 1 us.
* With different lengths that time differs. A port is granted a word every
  11 cycles, so a frame of up to 2,000 bytes, which starts only when it is
  whole in the TX FIFO, waits up to 9.5 us (64 reads), and a longer frame,
  which starts at 1,024 entries, about 4.7 us. A frame can also wait on the
  line behind a longer one, which the difference in length and the 24 bytes
  of preamble, FCS and IFG cover.

MAC receive
-----------

Each ``gmac`` receives the frames of its PHY in that PHY's own ``rx_clk``,
checks and strips the FCS, and writes the data nine bytes a word into the
port's receive FIFO (``u_rx_fifo``, a ``cdc_fifo`` of 78 bits and 16
entries) on the way to the return buffer. The logic sits in ``gmac_rx``.
``gmac`` adds the IDDRX1F cells, the counter crossings and the byte counts.

Line decode
~~~~~~~~~~~

Every RXD and RX_CTL pin is captured by an IDDRX1F on ``rx_clk``. The
rising-edge sample (Q0) and the falling-edge sample after it (Q1) come out
together. We take:

* the byte as ``{Q1, Q0}`` of ``rgmii_rxd[3:0]``, low nibble first on the
  line;
* RX_DV as Q0 of RX_CTL;
* RX_ER as Q0 xor Q1 of RX_CTL.

The IDDRX1F cells and the first register of ``gmac_rx`` have no reset, so
the receiver always works on real line samples, three ``rx_clk`` cycles
after the pins.

The pins are on the die edge and the return buffer is near the middle, so
the placer has to cut a long route somewhere between them. The write side
of the crossing FIFO belongs with the receiver, and its flags reach the
receiver through a register at each end: the FIFO registers ``wr_ready``
and ``wr_active``, and ``gmac_rx`` registers both again before any logic
uses them. The receiver pushes a word in the cycle after it has seen
``rx_ready`` high, so a push can follow the FIFO's decision by up to two
cycles. The FIFO therefore lowers ``wr_ready`` once fewer than three
entries would be free after the push of that cycle (``READY_FREE`` 3), and
every push finds room. The receiver is built so that any cut lands in
front of shallow logic. A framing half takes the line samples (state, wire
count, CRC and the four-byte delay) with the byte compares and the CRC term
of the byte taken a stage early. It hands data bytes and frame ends through
flops to a pack half one cycle later, which holds the pack, the output
register and the events. A cut of the pack half reaches the framing half a
cycle later through a flop, and the pack half drops whatever the framing
half still sends of that frame.

Framing
~~~~~~~

After ``rx_rst`` the receiver waits for a sample with RX_DV low, so a frame
already on the line when the reset ends is never picked up in the middle.
It then hunts for a frame:

* A frame starts at the SFD ``0xD5`` after one or more ``0x55`` bytes, with
  RX_DV high throughout. Any other byte before the SFD makes the receiver
  wait for RX_DV low again, so a ``0x55 0xD5`` pair inside frame data never
  starts a frame. Preambles of one or more bytes are taken.
* The frame bytes are the bytes after the SFD up to the last one with
  RX_DV high. Their number, FCS included, is the wire length.
* RX_ER is counted against the frame if it is seen in any cycle from the
  SFD on. RX_ER with RX_DV low (false carrier, carrier extension) is
  ignored.
* The CRC register starts at all ones and takes every frame byte, least
  significant bit first. A good frame leaves ``0xDEBB20E3`` in it.

Bytes pass through a delay of four bytes. A byte becomes data once four more
frame bytes have followed it, so the last four, the FCS, are never written.
A frame of fewer than 5 wire bytes therefore has no data byte and writes
nothing.

Output words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``rx_valid``
     - a push, high for one cycle a word, issued only after ``rx_ready`` was seen high
   * - ``rx_ready``
     - registered in the FIFO, low while fewer than three entries would be free
   * - ``rx_open``
     - the FIFO's write side is open, registered in the FIFO, and words held while it is low are dropped
   * - ``rx_data[71:0]``
     - byte ``i`` of the word at ``[8i+7:8i]``, zero above ``rx_count``
   * - ``rx_count[3:0]``
     - data bytes in the word, 9 in every word but the end word, 1 to 9 there
   * - ``rx_end``
     - the word holds the last data byte of the frame
   * - ``rx_bad``
     - with ``rx_end`` only, the frame is bad (any event but ``ev_rx_ok``)

Data bytes collect in a pack register of nine byte lanes. A full pack is
written when the next data byte arrives, because only then is it known not
to be the end word. The end word is written once the frame has ended or has
been cut. Both go through an output register that holds the word until
``rx_ready``. An end word that finds the output register busy waits in the
pack, so a frame that has fully arrived is never lost to back-pressure.
``rx_valid`` rises for the end word five ``rx_clk`` cycles after the first
sample of RX_DV low at the pins if the output register is free.

Status and cut-off
~~~~~~~~~~~~~~~~~~

Every frame that had an SFD ends in exactly one counter event, the first
that applies in this order:

.. list-table::
   :header-rows: 1

   * - Event
     - Frame
     - Words written
   * - ``ev_rx_overrun``
     - a data byte found no room, see below, or the FIFO closed under the
       frame or before it (*Resets*)
     - the words up to the cut, the last one with ``rx_bad``, or none
   * - ``ev_rx_len``
     - fewer than 64 wire bytes, or more than 9,216
     - all data bytes of a short frame, the first 9,212 of a long one, the
       end word with ``rx_bad``, none below 5 wire bytes
   * - ``ev_rx_err``
     - RX_ER seen from the SFD on
     - all data bytes, the end word with ``rx_bad``
   * - ``ev_rx_fcs``
     - CRC residue wrong
     - all data bytes, the end word with ``rx_bad``
   * - ``ev_rx_ok``
     - none of the above, 64 to 9,216 wire bytes (60 to 9,212 data bytes)
     - all data bytes, the end word without ``rx_bad``

Two rules cut a frame before RX_DV falls. The rest of a cut frame is dropped
and the receiver waits for RX_DV low.

* Oversize. The 9,217th frame byte cuts the frame at once. The pack holds
  data bytes 9,208 to 9,212 at that point and is written as the bad end
  word, so no frame on the return path is longer than 9,212 data bytes.
* Overrun. The output register gives one word of slack. A data byte that
  arrives while the pack is full, or still holds the end word of the
  previous frame, and the output register still waits for ``rx_ready``,
  has nowhere to go. A full pack is then marked as the bad end word of its
  frame and written as soon as the output register is free. If the pack
  holds the previous frame's end word, that word keeps its own status and
  the new frame is dropped whole, with nothing written.

A cut frame therefore never appears on the return path as a clean short
frame. Overrun cannot happen while the FIFO takes every word at most four
``rx_clk`` cycles after it is offered. The tightest case is an end word
behind a full word, followed by a gap and a preamble of one byte time each,
where the next frame's first data byte comes seven cycles after the end.
The unit testbench holds ``rx_ready`` low for up to 4 cycles at a time and
sees no overrun.

Counter events and byte counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The five receive events are one-cycle pulses in ``rx_clk``, each carried to
``core_clk`` by its own ``pulse_sync`` (destination reset ``por``). Their
flops see power-on only, so an event raised just before ``rx_rst`` still
arrives. The counters are in the register bus, port register block
*Receive* of the interface document.

``gmac`` also keeps two 32-bit byte counts that wrap and are cleared only by
``por``, which ``reset_sync`` releases into each clock:

* ``rx_bytes``, in ``rx_clk``, adds the data bytes (wire length less 4) of
  every frame that ends in ``ev_rx_ok``.
* ``tx_bytes``, in ``tx_clk``, adds the length of every frame that ends in
  ``ev_tx_ok``, FCS excluded. The length is taken from the TX_EN run on the
  line less 12 bytes of preamble, SFD and FCS, so the count does not depend
  on the pipeline of the line logic.

Each is carried to ``core_clk`` as one 32-bit value by a ``cdc_snapshot``,
so a read returns a count that was true at most about 10 ``core_clk``
cycles earlier.

A ``pulse_sync`` merges two pulses less than about four ``core_clk`` cycles
(53 ns) apart. Receive events are at least one frame apart, and only
fragments of a few bytes with gaps of one or two byte times can come that
close. In the unit testbench 100 fragments at one per 3 to 7 byte times
were all counted, but this is not guaranteed.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - What the receiver does
   * - ``rx_rst`` alone
     - The frame in flight and a word waiting in the pack or the output
       register are lost without an event. ``rx_valid`` is low during the
       reset and in the first cycle after it. Afterwards the receiver waits
       for RX_DV low, then hunts for a preamble. Counters and byte counts
       are kept.
   * - ``ltx_rst`` or ``ltx_lost``
     - The FIFO write side closes (``rx_open`` low, ``rx_ready`` low). The
       receiver drops the words it holds and the rest of the frame in
       flight, counts that frame once in ``ev_rx_overrun``, then waits for
       RX_DV low and hunts for a preamble. A frame whose SFD arrives while the FIFO is closed is
       dropped whole and counted once in ``ev_rx_overrun``, whatever its
       length. One whose SFD arrives within a few cycles of the opening is
       either received normally or dropped and counted in that way. The
       return buffer cuts the frame whose start it already holds and counts
       it in RET_CUT.
   * - ``por``
     - Resets the byte counts and the event crossings too.

The FIFO empties when it opens again, so a word held across the closure
would arrive as the tail of a frame whose start was discarded, possibly
with a good end word. ``rx_open`` is the FIFO's write-side open flag
(``wr_active``) for that reason, and the receiver treats its fall like
``rx_rst`` for the data path while keeping the counters.

RGMII receive pins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Rising edge of RXC (Q0)
     - Falling edge of RXC (Q1)
   * - ``rgmii_rxd[3:0]``
     - byte bits 3:0
     - byte bits 7:4
   * - ``rgmii_rx_ctl``
     - RX_DV
     - RX_DV xor RX_ER
   * - ``rgmii_rxc``
     - ``rx_clk`` through a DCCA onto the global network
     -

Receive timing budget
~~~~~~~~~~~~~~~~~~~~~

Every PHY must have its receive clock delay on and its transmit clock delay
off (RGMII-RXID), set by strapping or over MDIO at bring-up. The PHY then launches RXD and RX_CTL at least
1.2 ns before each RXC edge and holds them at least 1.2 ns after it.

In the FPGA the clock reaches the IDDRX1F later than the data. From PCLK
pins (ports 0 to 2) the clock has a dedicated path to its DCCA. From GR_PCLK
pins (ports 3 to 5) and from the general pins of ports 6 and 7 it reaches
the DCCA through fabric routing, 0.8 to 2.2 ns in nextpnr's model. Each RXD
and RX_CTL input therefore passes a DELAYF that delays the data by about the
routed clock path less the data path, so that the sampling point stays
where the PHY put it. The image taps (DEL_VALUE) are set per port in the
top level, and software can move them through RX_DELAY (*Delay trim* in the
interface document).

.. list-table::
   :header-rows: 1

   * - Ports
     - 0 to 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - RXD and RX_CTL taps
     - 22
     - 49
     - 57
     - 63
     - 96
     - 101

One image serves both speed grades, so the taps are chosen over the whole
range from the grade-8 to the grade-7 delays of the same placement, and
every budget below must close at both ends.

The routed figures are the delays of nextpnr's timing model for the speed
grade, not those of Lattice's timing analyser, which was not run.
``scripts/io_delays.py`` runs inside nextpnr on each routed design and sums
the pip delays from every pin to its IDDRX1F, and ``scripts/io_budget.py``
computes the margins below for every seed. nextpnr gives no delay to the
input buffer, the DCCA, the DELAYF taps or the IDDRX1F, and its global
network joins the spine wires of a quadrant by name, with no delay. Those
items are taken as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - PHY setup before RXC, TsetupT (assumed, RGMII figure with the delay
       at the source)
     - 1.2 ns
   * - PHY hold after RXC, TholdT (assumed, as above)
     - 1.2 ns
   * - Board trace mismatch, RXC against data (assumed)
     - +-0.1 ns
   * - Duty cycle distortion of RXC in the DCCA and the global network
       (assumed)
     - +-0.1 ns
   * - IDDRX1F setup and hold (assumed)
     - 0.2 ns each
   * - DELAYF tap (assumed, nominal 25 ps)
     - 20 to 30 ps
   * - RXC less RXD, pin to IDDRX1F, routed
     - per port and seed

The setup margin is 1.2 - 0.1 - 0.1 - 0.2 plus the smallest routed clock
less data, less the taps at 30 ps. The hold margin is 1.2 - 0.1 - 0.1 - 0.2
less the largest routed clock less data, plus the taps at 20 ps. The table
gives the worst for each port over the four grade-7 seeds of the
release 1.1 build (``runs/release-1.1``), each timed with the grade-7 and
the grade-8 model, and the transmit margins of the next section beside
them. The smallest receive margins, 0.07 ns of setup and 0.08 ns of hold
on port 7, come from the grade-8 and the grade-7 model in turn, which is
why the two bottom ports take 96 and 101 taps rather than the 91 and 98
that grade 8 alone would want.

.. list-table::
   :header-rows: 1

   * - Port
     - RXC less RXD, routed
     - RXD taps
     - RX setup
     - RX hold
     - TX setup
     - TX hold
   * - 0
     - 0.55 to 0.55 ns
     - 22
     - 0.69 ns
     - 0.69 ns
     - 0.30 ns
     - 0.30 ns
   * - 1
     - 0.55 to 0.55 ns
     - 22
     - 0.69 ns
     - 0.69 ns
     - 0.30 ns
     - 0.30 ns
   * - 2
     - 0.55 to 0.55 ns
     - 22
     - 0.69 ns
     - 0.69 ns
     - 0.30 ns
     - 0.30 ns
   * - 3
     - 1.08 to 1.36 ns
     - 49
     - 0.41 ns
     - 0.42 ns
     - 0.30 ns
     - 0.30 ns
   * - 4
     - 1.32 to 1.53 ns
     - 57
     - 0.41 ns
     - 0.41 ns
     - 0.30 ns
     - 0.30 ns
   * - 5
     - 1.45 to 1.70 ns
     - 63
     - 0.36 ns
     - 0.36 ns
     - 0.30 ns
     - 0.30 ns
   * - 6
     - 2.22 to 2.58 ns
     - 96
     - 0.14 ns
     - 0.14 ns
     - 0.30 ns
     - 0.30 ns
   * - 7
     - 2.30 to 2.74 ns
     - 101
     - 0.07 ns
     - 0.08 ns
     - 0.30 ns
     - 0.30 ns

Only the fabric route between a pin and its DCCA could move between seeds,
because nextpnr places each DCCA at the clock buffer nearest its pin and
the global network and data paths are fixed. In the release 1.1 build
port 7's clock route differed between the grade-8 seeds by up to 0.16 ns
and every other pin path came out the same to the picosecond, so no LOCATE
constraint is placed beyond the pins. The range
in the table runs from the smallest to the largest delay that nextpnr's
model gives each pip of the route, over the five receive pins of a port.

The receive clocks of ports 6 and 7 remain on general pins (review row R1).
Their routed path to the DCCA is 1.9 to 2.4 ns against 0.25 ns from a PCLK
pin, and 96 and 101 taps of DELAYF take that back. The board constraint that
every receive clock is on a clock-capable input stays unmet for these two
ports.

The top-level tests ``rx_eye_setup`` and ``rx_eye_hold`` move RXC on every
port so that the data at each IDDRX1F changes exactly 0.2 ns before the
clock edge, or 0.2 ns before the next data change, the two ends of the eye
that the budget allows. The testbench adds the routed clock less data path
of each port to RXC, since the simulation of the RTL has none, and the
DELAYF models delay the data by 25 ps a tap. Frames of 64 to 1,518 bytes
must come back intact on all eight ports, and a planted fault that moves
the edge of port 6 out of the eye must fail the test.
