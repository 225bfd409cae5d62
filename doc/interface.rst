Interface
=========

The FPGA has four interfaces: the forward link from the host, the return
link to the host, eight RGMII ports and one MDIO bus. Every register is
reached through CTRL words on the forward link and answered by RESP words on
the return link, so a testbench needs nothing but these pins. Pin names,
banks and I/O standards are in the specification's *Pins of hornfels_top*
and *Pin and bank plan*. This note is the only place where register
addresses are defined.

Links seen from the host
------------------------

Both links carry 72-bit words in the formats of the specification's *Link*
section. *Word formats* there gives the header check, the five word types,
the fields of IDLE, SEG, CTRL, STATUS and RESP words and the packing of
segment payload, and *Training* gives the training block. The rules the
host must obey for credits, pauses, restarts and register tags are those of
*Credits, epoch and register tags*, and they are not repeated here.

What the host sends
~~~~~~~~~~~~~~~~~~~

* Training blocks (*Training*) from the moment it reads the forward
  receiver unlocked (bit 48 of STATUS or bit 59 of IDLE clear, the IDLE
  words of a training block included) until it reads it locked again, and
  normal words otherwise. The host never trains because its own return
  receiver lost lock.
* An IDLE word at least once every 128 words, with ``peer_locked`` set when
  its own return receiver is locked. The FPGA holds the last ``peer_locked``
  it decoded while its forward receiver was locked, through every forward
  loss, and trains the return link while it is clear.
* SEG headers and payload for frames of 60 to 9,212 bytes without FCS,
  within the credit of the port.
* CTRL words, one outstanding at a time, with the tag stepping by one for
  each new request.
* After every stop of its forward clock, however short, 30 all-zero words
  before any other word, so that the forward receiver drops its lock
  (*Training* in the specification's *Link* section).

What the host receives
~~~~~~~~~~~~~~~~~~~~~~

The return link sends one word per ``ltx_clk`` cycle. At each word
boundary outside a segment, the first case in this table that applies
chooses the word.

.. list-table::
   :header-rows: 1

   * - Word
     - Sent when
   * - Training block, 16 words
     - the host-lock flop reads "unlocked" (from a reset of the link
       transmitter, or from the host's ``peer_locked`` clear) or the
       fallback timer has expired (*Training*), and until the block in
       progress is complete
   * - STATUS
     - its slot has come
   * - RESP
     - a response is waiting
   * - SEG header, then its payload
     - the return buffer offers a segment
   * - IDLE, bit 59 = forward receiver locked
     - nothing else is due

The payload words of a segment always follow their header without a gap.
Training blocks and STATUS words wait for the last payload word.

Return segments carry received frames without their FCS, in the SEG format
of the specification's *Word formats*. Every segment but the last of a
frame carries exactly 252 bytes, and the last carries 1 to 252. Only the
last header holds the frame length and the bad flag. The segments of one
port arrive in order, and ports interleave at segment boundaries. The host
rebuilds each frame from its first segment to its last and takes a frame
with the bad flag set as received in error. A frame that found its port's
share of the return buffer full, or whose receive path or the link
transmitter was reset under it, arrives cut with the bad flag (or not at
all if none of it was stored), and is counted in RET_OVERRUN or RET_CUT.

During a loss of the forward link the return link goes on as before. The
host receives return segments, responses, STATUS words with bit 48 clear
and IDLE words with bit 59 clear, and no training block. It must pause
every port, forget its partial frames and train the forward link, as on a
training block, while it keeps taking the return segments. The credits of
a STATUS word with bit 48 clear are not used. The host sees training on the
return link only in these cases:

* after a reset of the link transmitter (its receiver then loses lock and
  forgets its partial return frames);
* after it reported its return receiver unlocked in an IDLE word, until an
  IDLE word reports it locked;
* in a double loss, when the fallback time T_fb of *Training* has passed
  with the forward receiver unlocked. The IDLE words of those blocks carry
  bit 59 clear, so the host pauses and trains as above.

While the link transmitter is in reset, the return link sends training
words, so the first block after the reset can begin with more than 12 of
them. The return buffer is kept through training that the host's
``peer_locked`` clear asks for, so the segments of a frame continue after
it.

STATUS slots are 128 words apart. The first word after training is a STATUS
word and starts the slot count. A STATUS word whose slot falls inside a
segment follows the segment's last payload word, at most 29 words late, and
the next slot stays where it was. Ports are sent in turn, 0 to 7, and the
order starts again at port 0 after a reset of the link transmitter. STATUS
words take 1/128 of the return link (0.78 %) whenever the link is not
training.

Two timing properties of the STATUS word matter to the restart rules:

* Bit 48 is sampled together with ``credit_limit`` and ``accepted`` of the
  same word, from one snapshot of the core. It rises only after the packer
  has processed every segment entry written before the last loss. This
  costs no time in practice, because the ABORT entry that ``link_rx``
  writes at a loss precedes the relock by the whole training time (the
  delay sweep alone takes 48 us), and an entry crosses the segment FIFO in
  well under 1 us.
* The RESP to a request is followed only by STATUS words sampled after the
  request was executed. ``reg_bus`` holds every response for 16
  ``core_clk`` cycles (213 ns) after execution, which is longer than the
  oldest snapshot the link transmitter can hold (under 90 ns). The host's
  restart request, sent after its pause, is therefore followed by STATUS
  words that count every segment it sent before the pause.

Register requests
~~~~~~~~~~~~~~~~~

A CTRL word carries a tag, a write bit, a 16-bit byte address and 32 bits
of write data. The RESP word echoes the tag, the write bit and the address,
and sets the error bit (bit 50) in these cases:

* the address is not in the register map, or bits 1:0 are not zero (read
  data 0);
* a write to a read-only register (no effect, data is the current value);
* a page limit write that the queue manager refuses, or that meets a core
  reset (data is the limit in force);
* an MDIO command written while the previous one is still running (no
  effect).

For a read the data field holds the register. For a write it holds the
register value after the write, so a write-one-to-pulse register returns 0.

Requests are executed one at a time in arrival order. A response leaves
``reg_bus`` no earlier than 16 ``core_clk`` cycles after its request is
taken, and a page limit write adds the queue manager's answer time. The FPGA keeps the tag
and the response of the last executed request. A request carrying that tag
is answered with the saved response and is not executed. Only power-on
clears the saved tag.

RGMII
-----

Transmit
~~~~~~~~

Each port sends its frames as the specification's *Line format* states:
7 bytes of ``0x55``, the SFD ``0xD5``, the frame data, the FCS appended by
the MAC (least significant byte first) and at least 12 bytes of IFG. The IFG
is exactly 12 bytes when the next frame is waiting, so back-to-back 60-byte
frames leave every 84 byte times. The pins are driven as listed under *RGMII
transmit pins*. TXC lags the data by a DELAYF of 80 taps (about 2.0 ns) at
power-on, so the PHY must be strapped without its own transmit clock delay.
TX_DELAY trims that delay (*Delay trim* below).

A frame is never sent short with a good FCS. When a frame that has started
is cut off (a double-bit error in a frame already on the line, a TX FIFO
underrun, or a core or TX reset), the MAC sends four bytes with TX_ER
asserted that hold the inverse of the correct FCS of the bytes sent so far,
then the IFG, as *Cut-off* states. A frame cut in its preamble sends
``0xFF`` four times. Frames up to 2,000 bytes start only when whole in the
TX FIFO, so a bad frame of that size is dropped before its preamble and never
appears on the pins. Longer frames start at a fill of 1,024 data entries.

Every frame ends in exactly one of the counters frames sent, frames cut off
and bad frames dropped, except frames lost in a reset before they started.

Receive
~~~~~~~

Each port takes a frame from its RX pins as the specification's *MAC
receive* states: a preamble of one or more ``0x55`` bytes, the SFD
``0xD5``, then every byte up to the fall of RX_DV. The last four of those
bytes are the FCS. The PHY must have its receive clock delay on and its
transmit clock delay off (RGMII-RXID), by strapping or over MDIO before
traffic.

The same image serves grade-7 and grade-8 parts. The RXD and RX_CTL delays
of each port (22, 22, 22, 49, 57, 63, 96 and 101 taps of 25 ps for ports 0
to 7) take back the routed RXC path to the DDR registers, and they are
chosen so that every port's receive window closes with both the grade-7
and the grade-8 delays of the released placement in nextpnr's timing
model, taken as the slow and the fast end for parts of either grade
(*Receive timing budget* of the specification, with the release 1.1
figures in the hand-off notes). These are the power-on taps of RX_DELAY,
and a board whose eye sits elsewhere can move them (*Delay trim* below).

The frame data goes back to the host without the FCS, in the return
segments of the section *Return path*. Every frame that had an SFD ends in
one of these outcomes, the first that applies:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Frame on the RX pins
     - What the host receives
   * - overrun
     - the receive FIFO had no room for a data byte
     - the data up to the cut, flagged bad, or nothing
   * - length error
     - fewer than 64 bytes after the SFD, or more than 9,216
     - the data of a short frame, or its first 9,212 bytes, flagged bad,
       and nothing for fewer than 5 bytes
   * - RX_ER
     - RX_ER seen with RX_DV from the SFD on
     - the data, flagged bad
   * - FCS error
     - wrong FCS
     - the data, flagged bad
   * - good
     - none of the above
     - the data, 60 to 9,212 bytes, not flagged

Each outcome is counted in the port's receive registers, and the data bytes
of good frames in RX_BYTES. A bad frame never reaches the host as a clean
frame. A frame in flight when its port's receive path is reset is lost
without a count in these registers, while one cut by a reset of the link
transmitter is counted in RX_OVERRUN (*Receive registers*). If some of a
frame's data had already reached the return buffer, the return path cuts it
and counts it in RET_CUT.

Delay trim
~~~~~~~~~~

Each port has two trimmable delay lines, DELAYF cells of 128 taps of about
25 ps (assumed). The RX line is the five cells of RXD[3:0] and RX_CTL, which always
move together, and the TX line is the cell of TXC. RX_DELAY and TX_DELAY
hold the target tap of each line and report the tap in use. Their power-on
values are the taps of the released image, so an image that is never
trimmed behaves as release 1.1.

A write sets the target. One stepper in ``core_clk`` serves all sixteen
lines in turn and walks a line to its newest target one tap at a time
before it turns to the next line. Each tap is a MOVE pulse followed by a
settle time, 10 ``core_clk`` cycles (133 ns) in all, so the whole range of
127 taps takes about 17 us on an RX line. The tap field of the register
changes when a step has settled, and busy is set from the write until the
line has settled at the target.

What a port sees while its line moves:

* RX. There is no handshake. Frames received while the line moves may see
  a wrong sampling point. Such a frame ends as an FCS error, an RX_ER frame
  or a length error, is counted in RX_FCS_ERR, RX_ERR or RX_LEN_ERR and
  reaches the host flagged bad, never as a good frame. The other ports and
  the TX side of the port are not disturbed.
* TX. A change of the TXC delay would corrupt a frame at the PHY, where the
  MAC cannot see it, so the line moves only while the transmitter is
  paused. The stepper asks the port's transmitter to pause. The transmitter
  finishes the frame in flight, up to 74 us for a frame of 9,216 bytes,
  grants the pause once its last byte has left the pins, and then starts
  no frame until the walk has settled at the target. It then resumes with
  the frame that was held. No frame is cut, dropped or counted differently
  by a TXC move. The held frames wait in the TX FIFO and the buffer, so the
  port's latency bound does not hold during a TX walk, and other ports are
  not disturbed.

Other lines wait while a walk runs, including a TX walk that waits for its
frame in flight. A port whose transmitter is held in reset still grants
the pause, because its line is idle.

MDIO
~~~~

There is one Clause 22 bus. MDC is ``core_clk`` divided by 32, 2.34 MHz
(427 ns), and stays low between frames. A frame is 32 preamble ones, the
start ``01``, the operation (``10`` read, ``01`` write), the PHY address,
the register address, the turnaround and 16 data bits, most significant bit
first. MDIO changes on the falling edge of MDC. On a read the FPGA releases
MDIO from the first turnaround bit to the end of the frame, and takes each
data bit at the rising edge of MDC from the pin as it was 400 ns after the
previous rising edge, so the PHY may take up to 300 ns to drive. MDIO is
released between frames and needs the usual pull-up on the board.

Registers
---------

Every register is 32 bits wide and is read and written whole. The Bits
column gives the bits that hold the value. Other bits read as 0 and ignore
writes.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Power-on
     - Access
     - Meaning
   * - 0x0000
     - ID
     - 31:0
     - 0x484E4943
     - RO
     - identification, "HNIC"
   * - 0x0004
     - SCRATCH
     - 31:0
     - 0
     - RW
     - free for software
   * - 0x0008
     - VERSION
     - 31:0
     - 0x00010002
     - RO
     - major version in 31:16, minor in 15:0
   * - 0x000C
     - STATUS
     - 15:8, 4:0
     - inputs
     - RO
     - lock and alarm bits, table below
   * - 0x0010
     - SOFT_RESET
     - 15:8, 3:0
     - 0
     - W1P
     - soft resets, table below, reads 0
   * - 0x0014
     - EPOCH
     - 3:0
     - 0
     - RO
     - credit epoch, the value sent in STATUS words
   * - 0x0018
     - BUILD_ID
     - 31:0
     - 0xFFFFFFFF in simulation
     - RO
     - build identifier, fixed at synthesis
   * - 0x0020
     - ECC_SEC_COUNT
     - 31:0
     - 0
     - RO
     - corrected single-bit errors in the buffer
   * - 0x0024
     - ECC_DED_COUNT
     - 31:0
     - 0
     - RO
     - double-bit errors in the buffer
   * - 0x0028
     - ECC_STICKY
     - 0
     - 0
     - W1C
     - set by a double-bit error, cleared by writing 1
   * - 0x002C
     - ECC_DED_ADDR
     - 12:0
     - 0
     - RO
     - word address of the first double-bit error since bit 0 of
       ECC_STICKY was last clear
   * - 0x0030
     - MDIO_CMD
     - 31, 26:0
     - 0
     - RW
     - MDIO command, table below. A write starts a frame
   * - 0x0034
     - MDIO_DATA
     - 31, 15:0
     - 0
     - RO
     - 31 busy, 15:0 data of the last read
   * - 0x0040
     - LINK_HCHECK_ERR
     - 31:0
     - 0
     - RO
     - forward link words in a header position that failed the header
       check or had a type other than IDLE, SEG or CTRL
   * - 0x0044
     - LINK_CRC_ERR
     - 31:0
     - 0
     - RO
     - forward segments with a payload CRC error
   * - 0x0048
     - LINK_LEN_ERR
     - 31:0
     - 0
     - RO
     - forward length errors (section *Counter pulses* of the link
       receiver)
   * - 0x004C
     - LINK_OVERFLOW
     - 31:0
     - 0
     - RO
     - segment entries dropped because the segment FIFO was full

Port ``n`` (0 to 7) has the registers below at ``0x0100 + 0x40 * n`` plus
the offset. Offsets from 0x38 up are not mapped.

.. list-table:: Port registers
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Power-on
     - Access
     - Meaning
   * - 0x00
     - PAGE_LIMIT
     - 7:0
     - 112
     - RW
     - page limit, written through the queue manager, 38 to 240 and a sum
       of at most 896 over the ports
   * - 0x04
     - SHAPE_CTRL
     - 0
     - 0
     - RW
     - 1 enables the shaper
   * - 0x08
     - SHAPE_RATE
     - 15:0
     - 427
     - RW
     - bytes per 256 ``core_clk`` cycles (427 is about 1 Gb/s)
   * - 0x0C
     - SHAPE_BURST
     - 15:0
     - 9216
     - RW
     - bucket size in bytes. A port starts a frame only while its bucket
       holds tokens and then sends the frame whole, so it can go beyond its
       burst by up to one frame and the deficit is carried. 0 holds the
       port at its next frame
   * - 0x10
     - TX_OK
     - 31:0
     - 0
     - RO
     - frames sent with a good FCS
   * - 0x14
     - TX_CUT
     - 31:0
     - 0
     - RO
     - frames started and cut off
   * - 0x18
     - TX_DROP
     - 31:0
     - 0
     - RO
     - bad frames dropped before their start
   * - 0x1C
     - TX_BYTES
     - 31:0
     - 0
     - RO
     - data bytes of the frames in TX_OK, FCS excluded
   * - 0x20
     - DISC_CRC
     - 31:0
     - 0
     - RO
     - frames discarded for a payload CRC error
   * - 0x24
     - DISC_LEN
     - 31:0
     - 0
     - RO
     - frames discarded for a length error
   * - 0x28
     - DISC_LINK
     - 31:0
     - 0
     - RO
     - partial frames discarded at a link loss
   * - 0x2C
     - DISC_QUOTA
     - 31:0
     - 0
     - RO
     - frames discarded because the port could not take a page
   * - 0x30
     - DISC_OVERFLOW
     - 31:0
     - 0
     - RO
     - frames discarded because the segment FIFO overflowed
   * - 0x34
     - TX_DELAY
     - 30:24, 16, 6:0
     - tap 80
     - RW
     - TXC delay, table below

The receive side of port ``n`` has the registers below at
``0x0400 + 0x40 * n`` plus the offset. Offsets from 0x24 up are not
mapped.

.. list-table:: Receive registers
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Power-on
     - Access
     - Meaning
   * - 0x00
     - RX_OK
     - 31:0
     - 0
     - RO
     - good frames received
   * - 0x04
     - RX_BYTES
     - 31:0
     - 0
     - RO
     - data bytes of the frames in RX_OK, FCS excluded
   * - 0x08
     - RX_FCS_ERR
     - 31:0
     - 0
     - RO
     - frames with a wrong FCS
   * - 0x0C
     - RX_LEN_ERR
     - 31:0
     - 0
     - RO
     - frames of fewer than 64 or more than 9,216 bytes after the SFD
   * - 0x10
     - RX_ERR
     - 31:0
     - 0
     - RO
     - frames with RX_ER
   * - 0x14
     - RX_OVERRUN
     - 31:0
     - 0
     - RO
     - frames cut or dropped because the MAC's receive FIFO was full or
       closed, including a frame in flight when a reset of the link
       transmitter closes it
   * - 0x18
     - RET_OVERRUN
     - 31:0
     - 0
     - RO
     - frames cut because the return buffer was full
   * - 0x1C
     - RET_CUT
     - 31:0
     - 0
     - RO
     - frames cut in the return buffer by a reset of the receive path or a
       loss of its RX clock
   * - 0x20
     - RX_DELAY
     - 30:24, 16, 6:0
     - tap 22, 22, 22, 49, 57, 63, 96, 101 for ports 0 to 7
     - RW
     - RXD and RX_CTL delay, table below

A frame received on the RX pins is counted in exactly one of RX_OK,
RX_FCS_ERR, RX_LEN_ERR, RX_ERR and RX_OVERRUN, except a frame lost to a
reset of the port's receive path. RET_OVERRUN and RET_CUT count what the
return path does with a frame after that.

.. list-table:: RX_DELAY and TX_DELAY fields
   :header-rows: 1

   * - Bits
     - Write
     - Read
   * - 6:0
     - target tap, 0 to 127
     - tap in use by the line, as of the last settled step
   * - 16
     - ignored
     - busy: the line is not yet settled at the target, or the load after
       a board reset is running
   * - 30:24
     - ignored
     - target tap

A write is always taken and answered without the error bit, busy or not.
The response holds the register as read after the write, with the new
target and usually busy set. Software that needs the line settled polls
until bit 16 is clear. A higher tap means more delay. On RX it moves the
sampling point earlier in the data eye, and on TX it moves TXC later
against the data.

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - PLL A locked
   * - 1
     - PLL B locked
   * - 2
     - forward link receiver locked
   * - 3
     - queue manager ready (free page list filled)
   * - 4
     - forward link clock lost
   * - 15:8
     - receive clock of PHY ``n`` lost, bit ``8 + n``

.. list-table:: SOFT_RESET bits, write 1 to reset
   :header-rows: 1

   * - Bit
     - Domain
   * - 0
     - core (packer, queue manager, buffer, reader, MAC core side)
   * - 1
     - link receiver
   * - 2
     - link transmitter
   * - 3
     - TX (MAC line side)
   * - 15:8
     - receive path of PHY ``n``, bit ``8 + n``

Each bit written as 1 holds its domain in reset for 32 ``core_clk`` cycles
(427 ns), as the specification's *Reset structure* states, and what each
reset keeps and discards is under *Reset of one domain alone*.

.. list-table:: MDIO_CMD fields
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - busy (read only)
   * - 26
     - 1 read, 0 write
   * - 25:21
     - PHY address
   * - 20:16
     - register address
   * - 15:0
     - write data

The frame takes 64 MDC periods, 27.3 us. The host polls MDIO_DATA until bit
31 is clear and then takes the read data.

Version and build identifier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

VERSION reads 0x00010002, version 1.2. BUILD_ID is a constant that
synthesis takes from the commit of the tree it reads:

* bits 30:0 are the low 31 bits of the first eight hexadecimal digits of
  the commit hash;
* bit 31 is set when the tree had changes to tracked files under ``rtl/``,
  ``constraints/`` or ``scripts/``, or synthesis read a file that git does
  not track.

A build from a clean tree therefore always has bit 31 clear, and a hash
whose first digit is 8 to F reads with that digit lowered by 8. Commit
5f6a5bd3 reads 0x5F6A5BD3 from a clean tree and 0xDF6A5BD3 from a modified
one, and commit a0ab204e reads 0x20AB204E from a clean tree. The identifier depends on nothing else, so two
builds of one commit give the same value. Simulation and any netlist not
made by ``scripts/synth.sh`` read the default 0xFFFFFFFF, which no build
from a clean tree can carry.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counter
     - Width
     - At the top
     - Cleared by
   * - every counter register (ECC, link, port and receive counters,
       TX_BYTES and RX_BYTES included)
     - 32
     - wraps from 0xFFFFFFFF to 0
     - board reset
   * - EPOCH, and the epoch of STATUS words
     - 4
     - wraps from 15 to 0
     - board reset
   * - generation of STATUS words
     - 4
     - wraps from 15 to 0
     - core reset
   * - ``credit_limit`` and ``accepted`` of STATUS words
     - 24
     - wrap, compared as signed differences
     - core reset

No counter saturates.

The link counters count the pulses of the link receiver, and the MAC
counters (TX_OK to TX_DROP, RX_OK to RX_OVERRUN) those of the MACs. They
cross into ``core_clk`` through ``pulse_sync``. Two pulses less than four
``core_clk`` cycles apart may count once, so a burst of errors on the
forward link can be under-counted. MAC events come at most one per frame,
and only receive fragments of a few bytes with gaps of one or two byte
times can come that close. Every other event is already in ``core_clk`` and
is never lost.

TX_BYTES and RX_BYTES are kept in the MAC's own clock and copied into
``core_clk`` continuously. A read returns a copy at most about 10
``core_clk`` cycles (133 ns) old, so right after a frame it can lag the
frame counter of the same port.

Registers across resets
~~~~~~~~~~~~~~~~~~~~~~~

A board reset is ``rst_n`` held low or PLL A out of lock. Either one
asserts ``por``, which is the only reset of the register bus, the register
file, the counters, the MDIO master and the saved tag. The soft resets, a
core reset, the resets that follow a clock loss and a retrain of either
link keep every register but EPOCH and STATUS, as the table shows. What each
domain reset does to frames is given under *Reset of one domain alone* in
the specification.

.. list-table::
   :header-rows: 1

   * - Registers
     - Board reset
     - Core reset
     - Link receiver, link transmitter, TX or PHY RX reset, retrain
   * - ID, VERSION, BUILD_ID
     - constant
     - constant
     - constant
   * - SCRATCH, SHAPE_CTRL, SHAPE_RATE, SHAPE_BURST, ECC_STICKY,
       ECC_DED_ADDR, MDIO_CMD, MDIO_DATA
     - power-on value
     - kept
     - kept
   * - PAGE_LIMIT
     - 112
     - kept
     - kept
   * - EPOCH
     - 0
     - steps by one as the reset asserts
     - kept
   * - STATUS
     - follows its inputs
     - follows its inputs
     - follows its inputs
   * - every counter
     - 0
     - kept
     - kept
   * - RX_DELAY, TX_DELAY
     - power-on tap, and the cell is loaded to it
     - kept, and so is the cell
     - kept, and so is the cell

A soft reset of the core also resets the link receiver, and EPOCH steps
once. The core reset that follows a board reset does not step it.

A board reset ends an MDIO frame at once, with MDC low and MDIO released.
No other reset reaches the MDIO master.

The delay cells keep their tap through every reset, and only their LOADN
input returns them to the power-on tap. The stepper shares ``por`` with the
registers. LOADN of every cell is held low while ``por`` is asserted and
for 5 ``core_clk`` cycles after it, and the stepper loads RX_DELAY and
TX_DELAY with the power-on taps over the first 16 cycles. Every line reads
busy during those 16 cycles, and the cells have had 11 cycles to settle
when it clears. A line trimmed before a board reset is therefore back at its
power-on tap in both the register and the cell, and a write of the same
target afterwards gives the same tap as before. A soft reset of any domain
leaves the registers, the stepper and the cells alone, and a TX walk that a
TX reset meets goes on, because the paused line is idle.

The register bus clears its counter store after ``por`` is released, and
takes its first request 131 ``core_clk`` cycles (1.75 us) later. Every
counter read from then on returns 0 plus the events since the reset. At
the top level the forward link must train first, so no request arrives
that early.

The STATUS bits follow their sources through every reset:

* bit 1 is clear from a board reset until PLL B locks, and while PLL B is
  out of lock, which also resets the link transmitter;
* bit 2 is clear from a board reset, a core reset or a link receiver reset
  until the forward receiver has locked again, and during a retrain;
* bit 3 is clear from a board reset or a core reset until the free page
  list is filled, 896 ``core_clk`` cycles after the core reset ends;
* bits 4 and ``8 + n`` are set from a board reset until their clock has
  run for 264 of its cycles (2.2 us for ``lrx_clk``, 2.1 us for an RXC),
  and again from 3.4 us after the clock stops until it has run that long;
* bit 0 reads 1 whenever a request can be answered, since PLL A out of lock
  is a board reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A register read and an increment of the same counter in one cycle
     - A read samples its register in one cycle, the second after the CTRL
       word is taken from the control FIFO. An increment in that cycle is
       not in the value returned and is kept in the counter.
   * - A read of TX_BYTES or RX_BYTES and a frame counted at about the same
       time
     - The read returns the copy held in ``core_clk`` in its decode cycle,
       up to about 133 ns old. A frame already in TX_OK or RX_OK may be
       missing from the byte count, and is in it on a later read.
   * - A write of 1 to ECC_STICKY bit 0 and a new double-bit error in one
       cycle
     - The flag stays set and ECC_DED_ADDR takes the address of the new
       error. The response returns 1.
   * - A read of STATUS or EPOCH against a change of its inputs
     - The value in the cycle of execution is returned. The inputs are
       synchronized, so a change may show one or two cycles late.
   * - The packer's rewrite of a flushed tail word and a reader fetch of
       the same buffer word in one cycle
     - The buffer forwards the new data (*Write and read* of the buffer
       section). The committed bytes are equal in both writes, so the
       frame on the pins is the same either way.
   * - A page freed and a page taken in the same cycle
     - The take sees the free page list and ``held`` as they were before
       the frees of that cycle, and a page pushed by the reader can be taken
       from the next cycle on. A reader free and a discard free in one cycle
       are both taken, the reader's first (*Buffer pipeline model*,
       *Decisions*).
   * - A page limit lowered while the port has traffic
     - Takes effect at once and only withholds credit until the occupancy
       fits. No frame already credited is dropped.
   * - A page limit raised while the port has traffic
     - ``credit_limit`` grows only while the sum over ports of the largest
       of the effective limit, the held pages and the credited pages is at
       most 896. It never moves back. Credit that a lowered port was granted
       under its old limit counts until the port has used it.
   * - A write to SHAPE_CTRL, SHAPE_RATE or SHAPE_BURST while the port
       sends a frame
     - The frame in progress is never held. The bucket takes the new
       setting at once, and it decides the port's next frame start.
   * - A page limit write and a core reset
     - A write made while the core is in reset, or still unanswered when
       the core reset asserts, is answered with the error bit. The limit
       in force is returned and should be read back, because a reset that
       arrives after the queue manager applied the write leaves the new
       value.
   * - A soft reset and a register access
     - The register file and ``reg_bus`` are never soft reset. A reset of
       the link receiver loses requests still in the control FIFO, and the
       host repeats them with the same tag after its 20 us time-out. In a
       reset of the link transmitter, the response to the write that asked
       for it follows the training. A response already in the response FIFO
       is lost, and the host repeats that request with the same tag after
       its 20 us time-out. A repeated request is answered from the saved
       response.
   * - Two requests with the same tag
     - The second is answered from the saved response and not executed,
       across retrains and core resets. After power-on the first request
       is always executed, whatever its tag.
   * - Two MDIO commands
     - A command written while MDIO_DATA bit 31 is set is refused with the
       error bit and does not change MDIO_CMD.
   * - A write to RX_DELAY or TX_DELAY while the line is busy, during a
       step or while a TX walk waits for its frame in flight
     - The write is taken and sets a new target. A step in flight ends
       first and is recorded, and the line then walks to the newest target
       one tap at a time, never skipping a tap. Only the last target written
       counts, so a line may turn back before it reached an earlier one.
   * - Writes to the delays of several lines
     - The order is free. The stepper walks one line at a time and serves
       the lines in turn (RX of ports 0 to 7, then TX of ports 0 to 7,
       and round again), so a line waits for the walks of the lines before
       it. Only one line moves at any time.
   * - A read of RX_DELAY or TX_DELAY during a step
     - The tap field holds the last settled tap, one away from the cell
       while the step settles, and busy is set.
