Verification
------------

The top-level testbench drives ``hornfels_top`` at its pins. A host model
sends and receives the two links bit by bit, eight PHY models check what
leaves on RGMII, and the reference model of the section *Reference model*
is compared with the packer, the queue manager and the reader through
hierarchical probes. Every named test ends with one ``PASS`` or ``FAIL``
line, and a run prints ``N passed, N failed``.

The testbench is SystemVerilog under Verilator 5 with ``--timing``. The
only C++ is the RAM error hook and the model's own DPI wrapper. A short
Icarus run checks the outputs for unknown values after reset.

Structure
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/top/tb_top.sv``
     - clocks, board reset, ``hornfels_top``, the host and eight PHYs
   * - ``tb/top/link_serializer.sv``, ``link_deserializer.sv``
     - 18 lanes and a forwarded clock in each direction
   * - ``tb/top/host_link.sv``
     - training, segments, credits, register requests, STATUS and RESP, and
       the return segments rebuilt into frames
   * - ``tb/top/phy_model.sv``
     - RGMII transmit checker and receive frame generator of one port
   * - ``tb/top/tb_pkg.sv``
     - frames, the CRC-32 and the scoreboard
   * - ``tb/top/tb_regs.svh``
     - register addresses, the only place they are written
   * - ``tb/top/tb_probes.svh``
     - comparison with the model, planted RAM errors, reset probes and the
       events of directed cases
   * - ``tb/top/tb_tests.svh``
     - the named tests and the replay of ``tests/cases``
   * - ``tb/top/tb_tests_rx.svh``
     - the return scoreboard, the receive path tests and the runs with
       both directions at line rate
   * - ``tb/top/tb_tests_ctl.svh``
     - shaper, MDIO and counter tests, reset probe checks, and the replay
       of directed cases
   * - ``tb/top/tb_tests_board.svh``
     - PLL lock losses and the board reset in mid-traffic, receive FIFO
       overruns, preambles and false carrier
   * - ``tb/top/tb_tests_cov.svh``
     - tests of broken frame rules, register errors, a stuck lane in
       training and frees that meet, written for line coverage
   * - ``tb/top/mdio_phy.sv``
     - a Clause 22 PHY at ``mdc`` and ``mdio`` with its own registers
   * - ``tb/top/ram_inject.cpp``
     - ``hnic_ram_read_mask`` for the DP16KD model
   * - ``tb/top/tb_xcheck.sv``
     - the four-state check under Icarus
   * - ``tb/top/loop/``
     - a behavioural FPGA used to test the models above against each other
   * - ``tb/top/files.f``
     - the RTL and primitive library directories, the one file list

Clocks
~~~~~~

``ref_clk`` is 25 MHz. The host's link clock runs at 240 MHz with a random
error of up to +-100 ppm against it, and each PHY's RXC at 125 MHz with its
own random error of up to +-100 ppm. The errors and the lane skews are drawn
once per run from the Verilator seed (``+verilator+seed+N``, ``TB_SEED`` in
make, 1 by default) and printed.

Host model
~~~~~~~~~~

The serializer drives bit ``w[4L]`` of each word first on lane ``L`` and
the forwarded clock as ``0101``, edge-aligned. Every lane lags the clock by
whole bits (0 to 7) plus a fraction of a bit. The fractions are drawn from
three values per run, so lanes with the same fraction change together and
the serializer needs only four timed processes. Stopping the clock holds
every line at its last level.

The host trains exactly as the section *Link* states. It sends training
blocks from the first STATUS, IDLE or training word it reads with the lock
bit clear until it reads the bit set, and it reports its own return
receiver in ``peer_locked`` of its IDLE words without training on its
loss. The old behaviour, training while its own receiver is unlocked, is
kept only as the planted fault ``host_trains``. The
return receiver samples each lane in the middle of the bit, finds the
``0001 0001 0111`` marker sequence on every lane, aligns the lanes on it and
locks after the three IDLE words that follow pass the header check. A word
that is neither training nor marker and fails the check drops the lock.
STATUS words must come exactly 128 words apart, ports in turn, while the
receiver stays locked.

Frames are split into segments of ``seg_min`` to ``seg_max`` bytes (1 to 256
unless a test sets them) and interleaved across ports at random, round
robin, or one whole frame at a time. The host applies the credit, epoch and
generation rules of *Credits, epoch and register tags*:

* The host pauses at power-on, at a stop of its clock and whenever it
  reads a word that reports the forward receiver unlocked. A pause blocks
  every port and abandons every partial frame after the segment on the
  wire.
* After a pause the host lets an outstanding request complete and then
  reads STATUS, unless a test has sent a request first. Each port restarts
  on its first STATUS word after the response to a request first sent
  after the pause, with ``sent = accepted``. A new pause starts this again.
* A segment on the wire is always finished, so training starts only between
  segments. After a stop of its clock the host sends the 30 zero words of
  *Training* before anything else.
* An IDLE word goes out before any segment, request or training block that
  would otherwise leave 128 words without one.
* The host keeps one register request outstanding and repeats it after
  20 us or after a retrain. A response to the outstanding request is taken
  even when the repeat has been decided. Tags start at 1 after power-on
  and step by one.

Frames carry their own identity in the first bytes (``02``, port, a 32-bit
frame number), so a PHY can match any frame it sees, cut-off frames
included.

Frame expectations
~~~~~~~~~~~~~~~~~~

Each frame the host starts is queued for its PHY with one of four fates.

.. list-table::
   :header-rows: 1

   * - Fate
     - Meaning
     - Used for
   * - OK
     - must arrive intact and in order
     - every frame by default
   * - DROP
     - must never arrive
     - bad CRC, length errors, frames open at a link loss
   * - CUT
     - dropped or cut off, never clean
     - a double error in a frame over 2,000 bytes
   * - MAYBE
     - may be missing or cut off, intact if clean
     - frames in flight at a core or TX reset, frames completed within 2 us
       before a loss

The 2 us are counted back from the first loss. A second loss before every
port has restarted, as when the forward receiver drops lock again during
its retrain, keeps the time of the first.

A frame that arrives skips every frame ahead of it in its port's queue.
Skipping an OK frame is an error. A clean frame must have the expected
length and bytes. A cut-off frame must end with four bytes under TX_ER
holding the inverse of the correct FCS of the bytes sent, and must be
shorter than the frame. Four ``0xFF`` bytes under TX_ER with no SFD are
taken as a frame cut in its preamble. Any other ending is an error.

PHY checks
~~~~~~~~~~

The PHY samples ``rgmii_txd`` and ``rgmii_tx_ctl`` 1 ns after each TXC
edge, which is inside the eye both with the 2 ns TXC delay of the MAC and
with an undelayed clock. It checks:

* TXC period 8.00 ns within 10 ps while TXC runs,
* seven bytes of ``0x55`` and the SFD ``0xD5`` with TX_ER low,
* at least 12 idle bytes between frames,
* no TX_ER outside a frame,
* the FCS, TX_ER and frame content rules above.

Received frames
~~~~~~~~~~~~~~~

Each PHY sends the frames that a test queues for it on its own drifting
RXC. RXD and RX_CTL change a quarter period after each RXC edge, as from a
PHY with its receive clock delay on, so every edge is in the middle of its
eye. A frame is 7 bytes of ``0x55``, the SFD, the bytes queued (FCS
included) and at least 12 idle bytes. One byte may be sent under RX_ER, and
RXC may be stopped at a given byte for a given time, after which the frame
ends. Frames carry their identity in the first bytes, as on the forward
link, with numbers from ``0x01000000`` up.

A test can also shape the next frame of a PHY. Its preamble can have 0 to
15 bytes of ``0x55``, and one of them can be sent as ``0x5D`` or under
RX_ER. False carrier (RX_DV low, RX_ER high, RXD ``0x0E``) can come just
before the preamble with no idle byte between, and carrier extension
(RX_DV low, RX_ER high, RXD ``0x0F``) just after the FCS. Between frames
RXD can carry in-band status instead of zero.

The host checks every return segment: the header check, the CRC-32 of the
payload, exactly 252 bytes and zero length and bad fields in every segment
but the last of a frame, 1 to 252 bytes in the last, the first flag against
the open frame of the port, and the frame length in the last header. It
rebuilds the frames of each port and hands them to the return scoreboard.
A relock of its return receiver forgets the partial frames, and every port
skips segments up to its next first segment, because a first segment may
have been lost while the receiver was unlocked. A first segment for a
port whose frame was open across training also ends that frame without an
error, because a reset of the link transmitter empties the return buffer
behind its training. A STATUS word may come up to 29 words after its slot
only when the slot fell inside a segment, and the next slot stays where it
was.

The host sends an IDLE word as soon as the lock it reports changes,
because IDLE words are rare while the forward link is full. A test can
hold the return link off by reporting the return receiver unlocked while
it stays locked. The FPGA then sends training, which the host skips.

A second receiver on the return pins, which never loses its lock unless
the FPGA trains, records every frame that leaves the FPGA, whole or cut, and
every training run with its time. The loss tests and the duplex tests use it
to account for every received frame. A frame sent clean must come back
clean and in order, or have left the FPGA cut or not at all, which must
match the step of RET_OVERRUN exactly, or have crossed the return link
while the host's receiver was unlocked. Any other frame fails the test.

Every frame a PHY sends is expected with one of four fates:

.. list-table::
   :header-rows: 1

   * - Fate
     - Frames
     - Must
   * - clean
     - 64 to 9,216 bytes on the wire with a good FCS and no RX_ER
     - come back clean, intact and in order on its own port
   * - bad
     - runts of 5 to 63 bytes, oversize frames, RX_ER, a bad FCS, and
       frames cut by a receive reset or an RXC stop
     - come back flagged bad, holding the first bytes sent, and with every
       data byte unless oversize or cut
   * - none
     - fewer than 5 bytes after the SFD
     - never come back
   * - maybe
     - frames around a return link hold-off, a link loss or a reset
     - be missing or come back bad, or come back intact

A frame that comes back skips every frame ahead of it on its port, and
skipping a clean or bad frame is an error. A returned frame too short to
hold its identity is matched to the first frame that may come back. Every
frame with an SFD steps one receive counter, by the precedence overrun,
length, RX_ER, FCS, else RX_OK. The tests read the eight receive counters
of every port before and after and compare the steps exactly. A frame cut
by a receive reset or an RXC stop may step any one of the five frame
counters, or none.

MDIO
~~~~

The MDIO PHY model answers at address 9. It drives read data 300 ns after
each rising edge of MDC, the latest the interface document allows, and
checks:

* MDC high and low for 213.3 ns within 1 ns during a frame, and low
  between frames,
* 32 preamble ones, the start bits and a known operation,
* every change of MDIO from the FPGA with MDC low and within a quarter
  period of its falling edge,
* the FPGA's MDIO pad released from the first turnaround bit to the end of
  a read, taken from the pad's output enable because a two-state simulator
  shows a released line at the level of its pull-up.

Model comparison
~~~~~~~~~~~~~~~~

The probes sample the core at the falling edge of ``core_clk``, half a
cycle after the RTL has updated, so each handshake is seen once. Within
one cycle the model is called in this order: grants, free pushes, limit
writes, the link loss alarm, packer entries. A grant cannot see a commit
made in the same cycle, so this is the order the RTL takes them in.

.. list-table::
   :header-rows: 1

   * - Probe
     - Model call
     - Compared
   * - ``core_rst`` falling
     - ``hnic_model_reset``
     - unmatched predictions are dropped first
   * - ``u_reader.grant_valid``, ``grant_port``
     - ``hnic_model_grant``
     - a grant to a port without work is an error
   * - ``u_qm.free_push_valid``, ``free_push_page``
     - ``hnic_model_free_push``
     - must be expected. Pushes while ``u_qm.ready`` is low are the fill
       after reset, which the model implies, and are skipped.
   * - ``u_qm.limit_wr``, ``limit_wr_done``
     - ``hnic_model_write_limit``
     - ``limit_wr_ok`` against the model's outcome, in order
   * - ``u_packer.link_lost`` rising
     - ``hnic_model_link_lost``
     - none
   * - ``u_packer.in_valid`` and ``in_ready``
     - ``hnic_model_entry``
     - none
   * - ``u_buf.wr_en``
     - ``hnic_model_pop_write``
     - address and 256 data bits, in order
   * - ``u_packer.link_we``
     - ``hnic_model_pop_link``
     - page and next page, in order
   * - ``u_packer.commit_valid``
     - ``hnic_model_pop_commit``
     - the 36-bit descriptor, in order per port
   * - ``u_packer.disc_valid``
     - ``hnic_model_pop_discard``
     - port and cause, in order
   * - ``u_reader.buf_rd_en``
     - read grants
     - the word address of each read, in grant order
   * - ``u_reader.out_valid``
     - output words of the grants
     - port, count, sof, eof, bad, ``out_len`` on sof, and the bytes below
       the count, in grant order

Two probes watch the link protocol. At the framer of the link receiver,
every IDLE word taken while locked must follow the previous one within 128
words, and ``peer_locked`` must equal bit 59 of the last one. The
specification gives the receiver no reaction to a host that stops sending
IDLE words, because ``peer_locked`` only keeps its last value, so this probe
is the only place where such a host is seen. At the host, every port
restart must follow the response to a request first sent after the last
pause.

Two more probes check that no port takes a transfer while the logic behind
it is in reset. The packer must take no entry while ``core_rst`` is high,
and the write side of the segment FIFO must take none from the fourth
``lrx_clk`` cycle of ``core_rst`` on.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Before a soft reset is written, the test arms a probe on each handshake
into or out of that domain. In the first cycle of the probe's clock after
the reset ends, a transfer is attempted there. Either the side outside the
reset still holds it, or the probe forces valid for that one cycle and then
hands the signal back to its driver. The probe records ready in that cycle
and counts the cycles until ready rises. The specification refuses each of
these transfers until the handshake of the crossing has reopened it, so
ready must be low in the first cycle and must rise within the bound.

.. list-table::
   :header-rows: 1

   * - Reset
     - Handshake and clock
     - Attempt
     - Ready low for
   * - core
     - packer entry, ``core_clk``
     - forced
     - 896 to 1,792 cycles, the free page fill
   * - core, link receiver
     - segment and control FIFO writes, ``lrx_clk``
     - forced
     - 1 to 200 cycles
   * - link transmitter
     - response FIFO write, ``core_clk``
     - the response to the SOFT_RESET write, held by ``reg_bus``
     - 1 to 200 cycles
   * - link transmitter
     - receive FIFO write of every port, ``rx_clk[n]``
     - forced
     - 1 to 200 cycles
   * - TX
     - reader words to the MACs, ``core_clk``
     - a port with a frame waiting (``has_work``)
     - 1 to 200 cycles
   * - PHY RX ``n``
     - receive FIFO write of port ``n``, ``rx_clk[n]``
     - forced
     - 1 to 200 cycles

At the end of a test every queue of predictions must be empty, and
``accepted`` and ``credit_limit`` of the last STATUS word of each port must
equal the model's. Check bits are not compared here, because ``wr_data``
carries none.

Board events
~~~~~~~~~~~~

``pll_a_loss`` and ``board_reset`` take the FPGA through power-on in
mid-traffic:

* The host pauses at the loss and abandons its partial frames. Every
  frame it has started may be lost or cut off, and frames it has queued
  but not started are held back until the registers have been read.
* Each PHY has at most one frame queued then, and none longer than 200
  bytes, so the PHYs are idle before ``por`` ends and no counter steps
  between power-on and the register reads. Every received frame not yet
  returned may be lost.
* ``hnic_model_power_on`` is called as ``por`` rises.
* The host restarts as after any pause, and the retrain is timed from the
  release of ``rst_n`` or the return of ``ref_clk``.

In ``pll_b_loss`` the falls and rises of ``rx_open`` of every port are
recorded. A received frame that ends more than 100 ns before the first
fall keeps its counter and may be lost in the return buffer. A frame whose
SFD reaches the pins more than 100 ns after a fall and more than 100 ns
before the next rise must step RX_OVERRUN and never come back, which is
the rule of *MAC receive* (*Resets*) for a frame that starts while the
FIFO is closed. Any other frame up to 100 ns after the last rise may step
any one of the five frame counters or none, and RET_CUT may step by one.

RAM error hook
~~~~~~~~~~~~~~

With ``+define+HNIC_RAM_INJECT`` the DP16KD model XORs every read with
``hnic_ram_read_mask(string path, int addr)``, declared to return
``longint``, of which bits 35:0 are used. ``addr`` is the word row of the
read. Only instances whose path contains ``u_buf`` are affected. The last
two bracketed indices of the path are the bank and the column (as in
``g_bank[3].g_col[2]``), and a single index is read as bank * 8 + column.
Stored word ``a`` is row ``a % 512`` of bank ``a / 512``, and column ``k``
holds stored bits ``36k+35`` to ``36k``.

A test arms an error on the n-th buffer write after it queues a frame, with
nothing else in flight. The hook then flips stored bit 77 (lane 1, data bit
5), and for a double error also bit 81, and the same mask is given to the
model. The mask stays until the test clears it after the frame has left.
A test in which no read met the planted error fails.

Register addresses
~~~~~~~~~~~~~~~~~~

The testbench uses the registers below, taken from the interface document
and kept in ``tb/top/tb_regs.svh`` only. Per-port registers are at
``0x100 + 0x40 * port`` plus the offset.

.. list-table::
   :header-rows: 1

   * - Register
     - Address or offset
     - Use in the tests
   * - scratch
     - ``0x004``
     - kept over a link loss and every reset
   * - soft reset
     - ``0x010``
     - bit 0 core, 1 link receiver, 2 link transmitter, 3 TX, 8 + n PHY RX n
   * - SEC count, DED count
     - ``0x020``, ``0x024``
     - step by one per planted error
   * - DED flag and address
     - ``0x028`` (bit 0, write 1 to clear), ``0x02C``
     - set by a double error, address of the word
   * - page limit
     - ``+0x00``
     - refusals, limit 240
   * - shaper enable, rate, burst
     - ``+0x04``, ``+0x08``, ``+0x0C``
     - rate 0 and burst 0 hold a port
   * - discards by CRC, length, link, quota
     - ``+0x20`` to ``+0x2C``
     - deltas over a test

Counters are free-running and not cleared on read, so the tests compare
differences.

Named tests
~~~~~~~~~~~

Each test is selected with ``+test=NAME`` and runs short by default or at
full length with ``+full``. Every test waits for all eight ports to be
unblocked, runs, lets the traffic drain and then checks that every OK
frame arrived, that ``sent`` equals ``accepted`` on every port and, where
the limits were not changed, that the idle window is 28,160 bytes. Every
64-byte frame sent to an idle port in any test has its latency checked.

.. list-table::
   :header-rows: 1

   * - Test
     - Drives
     - Checks and figures
   * - ``random``
     - 150 frames (20,000 full) of 60 to 9,212 bytes, random ports and
       segments of 1 to 256 bytes
     - frames intact and in order
   * - ``page_cross``
     - segments of 200 to 256 bytes, frames ending at byte 231 or 255 of a
       page. Half of them wait for the port to go idle first, so the reader
       has caught up with the writer.
     - as above
   * - ``back_to_back``
     - whole frames in segments of 1 to 20 bytes, then frames in segments of
       1 or 2 bytes, one port at a time
     - as above
   * - ``full_queue``
     - one 255-byte frame per port, so the write pointer sits at byte 255,
       then ports held by shaping and each sent three 9,212-byte frames and
       one of 524 bytes
     - no credit left on any port, no frame lost
   * - ``limit_240``
     - ports 1 to 7 at 93 pages, port 0 at 240 and held, then 60-byte
       frames while credit allows
     - exactly 1,015 frames fit, all arrive, no credit left
   * - ``limit_refuse``
     - limits 241, 37, 225 (sum 1,009), then 38 and 186 (sum 896)
     - the first three refused with RESP error set and the value unchanged,
       the last two accepted, read back
   * - ``length_mismatch``
     - declared lengths off by -300, -1, +1 or +200, declared 59 or 9,213,
       mixed with good frames
     - bad frames never arrive, length discards counted exactly per port
   * - ``crc_error``
     - a third of 40 frames (400 full) with a wrong CRC in one segment
     - those frames never arrive, CRC discards counted exactly per port, no
       retrain and no new generation
   * - ``latency``
     - 64 (2,000 full) single 64-byte frames to idle ports
     - bound 2 us, prints the minimum, mean and maximum
   * - ``rate_64``, ``rate_mixed``
     - all eight ports held while each takes about 12 KB, then released and
       kept fed with 60-byte or mixed frames in 256-byte segments
     - line use of each port over 60 us (1 ms full) at least 99.5%, printed
       per port
   * - ``link_loss``
     - scratch and a port limit written, frames open on every port, host
       clock stopped for 5 to 20 us, then restarted
     - retrain time from restart to ``locked`` under 1 ms (printed),
       registers kept, open frames never arrive, link discards counted and
       no more than the open frames, later traffic intact
   * - ``core_reset``
     - soft reset of the core in mid-traffic with register reads running
       across it
     - epoch stepped on every port, frames after it intact, scratch kept
   * - ``domain_resets``
     - the same for the link receiver, the link transmitter, TX and the
       receive path of every PHY, with received frames around the resets of
       the return side and of each PHY
     - generation stepped by the link receiver reset only, epoch unchanged,
       register reads answered, later traffic intact, the reset probes
   * - ``ecc_single``
     - a single error planted in a middle word of four 1,000-byte frames
     - frames intact, SEC count up by 4
   * - ``ecc_double``
     - a double error in a 1,000-byte frame, then at about byte 3,000 of a
       5,000-byte frame
     - the first dropped, the second cut off, DED flag and address set,
       DED count up by 2
   * - ``shaper``
     - port 5 shaped to rate 214 with a burst of 2,048 bytes and fed
       1,000-byte frames, the other seven kept at line rate with 64-byte
       frames after about 6 KB each was queued
     - rate of port 5 between first preambles over about 160 us (1 ms
       full) within the tolerance of *Port scheduler*, which is about 1 % here,
       and line use of the others at least 99.5 %
   * - ``shaper_jumbo``
     - port 2 shaped to rate 200 with its power-on burst of 9,216 bytes,
       then three 9,212-byte frames sent back to back with no other traffic
     - every frame whole and counted in TX_OK, TX_CUT unchanged. Against
       the first preamble, a later frame starts no earlier than the burst,
       the rate, one frame and one word allow. It starts within 1 us of
       the line being free and of the rate having earned the frames before
       it less the burst plus one word, whichever is later.
   * - ``mdio``
     - three writes and four reads of the registers of the PHY model, a
       command while busy, a read of an address with no PHY
     - data both ways, the refusal with MDIO_CMD unchanged, 0xFFFF from the
       pull-up, 64 MDC edges a frame, and the checks of *MDIO*
   * - ``counters``
     - a known pattern: ``p + 1`` good frames on port ``p``, payload CRC and
       length errors, one single and two double errors, a frame over the
       credit of a held port, and a bad header check with one frame open
     - every transmit, discard, buffer and link counter stepped by exactly
       its events in the pattern, the others by 0
   * - ``counters_rx``
     - ``p + 1`` good frames each way on port ``p``, and received frames
       that are too short, have a bad FCS or carry RX_ER
     - TX_BYTES and every receive counter stepped by exactly its events,
       the overrun and cut counters by 0
   * - ``rx_all_ports``
     - on every port in random order: 12 back-to-back 64-byte frames,
       random lengths, 256, 260, 516, 1,028 and 1,518 bytes (one with a bad
       FCS), 252 x 1 to 8 data bytes, 9,216, 9,217 and 9,300 to 9,800 bytes
       on two ports each, bad FCS, RX_ER, both, runts of 5 to 63 bytes and
       of 0 to 4 bytes (ten rounds full). Then a receive reset and a 6 us
       RXC stop in mid-frame on two ports while the others receive.
     - the fate of every frame, the receive counters exactly, RET_CUT by
       one on the two ports, later frames intact, high-water marks printed
   * - ``rx_overrun``
     - port 0 takes 40, then 80 back-to-back 64-byte frames while the host
       holds the return link off for 2 us, then 30 us. The other ports take
       64 to 254 bytes at one eighth of the line.
     - no overrun at 2 us. At 30 us, port 0 overruns on at least
       ``stall / 672 ns - 21`` frames, RET_OVERRUN equals its frames lost
       or returned bad, and the other ports lose nothing.
   * - ``duplex_64``, ``duplex_mixed``
     - ``rate_64`` or ``rate_mixed`` with every PHY also sending 64-byte or
       mixed frames back to back, then the host's return receiver dropped
       in mid-segment and the host clock stopped for 20 us in mid-segment
     - line use at least 99.5 % to and from every PHY over 60 us (1 ms
       full), under 1,548 received bytes of a port not yet returned, no
       frame lost, RX_OVERRUN and RET_OVERRUN of every port up to the first
       loss, both latency distributions and the high-water marks printed.
       RET_OVERRUN stays at 0 over the return lock drop and over the
       forward loss, and every received frame is accounted for. The
       returned share of each port is within 1,548 + 48 bytes of its
       received share. DISC_LINK of a port steps by no more than its frames
       open at the stop or sent in the 2 us before it. Later traffic
       intact, receive counters exact.
   * - ``duplex_jumbo``
     - as ``duplex_64`` with 9,212-byte frames to the PHYs (9,216 bytes on
       the line) and 9,216 wire bytes from them, the longest frames that
       the link and the receive path accept. Each comes back as 1,024
       words of the return buffer in 37 segments, which loads the return
       writer and the return link within 0.1 % of their worst cases under
       *Return buffer rate*.
     - as ``duplex_64``, over 2 ms at full length (27 frames a port each
       way) and 150 us short
   * - ``fwd_loss_64``, ``fwd_loss_mixed``
     - duplex line-rate traffic on all eight ports, 64-byte or mixed frames,
       through five forward losses in turn: a bad header, host clock stops
       of 2, 10 and 300 us, and a core reset
     - each loss relocks within 1 ms, no training word on the return link
       from the loss to 20 us after the relock, RET_OVERRUN 0 on every
       port, no received frame lost, SCRATCH and a page limit kept, TX_CUT
       equal to the frames seen cut. Fails with the release 1.1 training
       rule planted (``train_rule``).
   * - ``double_loss_64``, ``double_loss_mixed``
     - the same traffic, a core reset with the return lanes cut at once,
       then a 5 us cut of the return lanes alone
     - no return training before the 250 us fallback, return link and then
       forward link locked again, both within 1 ms of the loss. In the
       return-only cut the FPGA trains and the host does not. Every
       received frame accounted for. Fails with a host that trains on the
       loss of its own return receiver (``host_trains``).
   * - ``rx_eye_scan``
     - the PHYs of ports 7 and 5 move RXC so that the release taps sample
       in the data change, then RX_DELAY is swept over the link (every
       tap at full length), a few frames at each tap
     - frames fail their FCS at the release taps, the widest clean window
       is found and printed, its middle is set, and every frame is then
       received intact with the skew drifted each way. Fails when the
       edge of the window is set (``rx_window_edge``).
   * - ``tx_trim``
     - the PHY models of ports 7 and 5 see TXC outside the eye of their
       setup and hold checks at the release tap, and TX_DELAY is swept
     - as ``rx_eye_scan`` for the transmit side, with no setup or hold
       violation at the PHY pins after the middle is set
       (``tx_window_edge``)
   * - ``trim_traffic``
     - traffic both ways on every port while one port's RX_DELAY and
       TX_DELAY move
     - the other seven ports' frames intact, no bad frame of the moving
       port returned as good, no transmit frame cut by the TXC move.
       Fails when the transmitter is not paused (``txc_unpaused``).
   * - ``trim_resets``
     - every RX and TX line trimmed away from its release tap, then the
       core, link receiver, link transmitter and one MAC receive path
       reset alone in mid-traffic (every domain at full length), and a
       board reset
     - after each soft reset the registers and the tap of every DELAYF
       model keep the trimmed value, and writing it again moves nothing.
       After the board reset the registers read the release taps with
       busy until the lines are there, and every model is back at
       DEL_VALUE. Fails with LOADN held high (``loadn_stuck``).
   * - ``late_response``
     - a write-one-to-pulse request while the return link is held off, with
       IDLE words queued so that its response arrives after the 20 us
       repeat decision but before the repeat can leave
     - the request completed by that response, one pulse, one response
   * - ``pll_a_loss``
     - SCRATCH, a page limit and shaper registers of two ports set, then
       traffic both ways with frames of up to 6,000 bytes, and ``ref_clk``
       held for 4 us while a frame is in its data on some TX pins
     - that frame cut off, forward link locked within 1 ms of the
       oscillator's return, every register at its power-on value, later
       traffic intact, receive counters exact
   * - ``board_reset``
     - as ``pll_a_loss``, with ``rst_n`` held low for 4 us
     - as ``pll_a_loss``, from the release of ``rst_n``
   * - ``pll_b_loss``
     - traffic both ways, every PHY sending 64-byte frames back to back,
       and the RST input of the PLL B model held for 4 us
     - forward frames intact, SCRATCH, PAGE_LIMIT, EPOCH and TX_CUT kept,
       every receive FIFO closed and open again, the fates and counters of
       *Board events*, later received frames intact
   * - ``rx_fifo_overrun``
     - 150 runts of 5 bytes on every port with a preamble and a gap of one
       byte each (2,000 full), then four frames a port
     - every runt in RX_LEN_ERR or RX_OVERRUN and returned bad or not at
       all, RX_OVERRUN plus RET_OVERRUN equal to the runts not returned, at
       least one overrun of either kind, later frames intact, counters
       exact
   * - ``rx_fragments``
     - 150 fragments of 1 or 2 data bytes (5 or 6 wire bytes, full
       preamble, 12-byte gap) on every port at once, and a good frame of
       60 to 200 data bytes after every 50
     - every fragment returned bad with its data bytes and counted once in
       RX_LEN_ERR, every good frame intact and in RX_OK, RX_OVERRUN and
       RET_OVERRUN 0, counters exact
   * - ``rx_preamble``
     - on every port in random order: preambles of 1 to 6 and of 12 bytes,
       RX_ER on a preamble byte, an SFD with no preamble, a preamble byte
       of ``0x5D``, false carrier before a preamble, carrier extension
       after an FCS, a bad FCS after a 2-byte preamble. Ports 4 to 7 carry
       in-band status ``0xDD`` between frames.
     - frames without a valid preamble not returned and not counted, the
       others returned and counted as any frame, counters exact
   * - ``case``
     - one file of ``tests/cases`` (``+case=FILE``)
     - as the file says, plus the common checks

The latency runs from the end of the frame's last word on the forwarded
clock lane to the TXC edge of its first preamble byte. Data lanes lag that
clock by up to 8 bits (17 ns), which the figure leaves in. Line use counts
the byte times with TX_EN plus 12 per frame ended, over all byte times of
the window.

Every run also prints the number of frames checked, cut off and dropped as
expected, the host's retrains, return link relocks, repeated register
requests and abandoned frames, and on the top level the buffer writes,
grants and output words compared with the model. ``core_reset`` prints the
cycles from the end of the core reset to the first packer entry.

Case files
~~~~~~~~~~

A case file is a list of commands, one per line. Blank lines and lines
starting with ``#`` are skipped, and any other line that does not parse
fails the test.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``frame PORT LENGTH [DECLARED]``
     - queue a frame. A declared length other than the real one, or outside
       60 to 9,212, makes the frame expected as discarded. Segments are
       random, 1 to 256 bytes.
   * - ``wait US``
     - let traffic run
   * - ``idle PORT``
     - wait until the port has nothing outstanding
   * - ``loss US``
     - stop the host's link clock, restart it and wait for lock. The FPGA
       sees a stop only after 3.41 us, and a shorter one leaves the host
       waiting for a new generation.
   * - ``limit PORT PAGES REFUSED``
     - write a page limit, expecting refusal if ``REFUSED`` is 1
   * - ``reset BIT``
     - write one soft-reset bit (numbered as in the register table, 0 core,
       1 link receiver) and wait 20 us. Frames in flight at a core or TX
       reset may be lost.

A file whose first command is ``case NAME`` holds directed cases, each up
to its ``end``. The pipeline and reader cases have the format of *Buffer
pipeline model* (*Directed cases*), and the reader cases add ``ded`` and
``expect bad``. At the top level:

* Traffic lines become segments on the forward link, back to back in the
  order given. The host charges its credit as usual and waits for it,
  except on a port whose case expects a quota discard.
* Every port of the case is held by shaping (rate and burst 0) until
  ``drain`` or ``grant P continuous``, so the reader reads where the case
  says.
* A case with page numbers in its expect lines, or with a ``limit`` line,
  starts from a core reset, which restores the reset allocation of pages.
  Any other case first moves each of its ports to byte 0 of a page with a
  filler frame.
* Frames under 60 bytes cannot cross the link, so they are lengthened by
  256 bytes. Every start and end byte stays where it was in its page, and
  the expected lengths follow. Page numbers after such a frame move, so a
  case with one compares no page numbers.
* ``idle N`` waits N ``core_clk`` cycles after the last word on the wire.
* ``ded`` plants a double error in the second word of the frame, found
  from its descriptor at commit. Such a frame must be dropped if it has up
  to 2,000 bytes and cut off otherwise.
* The probes log descriptors, link writes, frees, discards, frames out and
  grants that read nothing. The expect lines are matched against them at
  the end of the case, in order for each kind and, for the reader's
  events, for each port.
* Short runs take the first, middle and last value of a sweep.

Link cases are prose. ``tb/top/tb_tests_ctl.svh`` holds a task for each
that runs its steps at the pins and checks its expect lines. The text of
every case is hashed, and a case whose text differs from the one its task
was written from fails, so an edited case must be translated again. In the
tasks:

* Lanes of either link are cut by holding them at 0.
* Core resets are SOFT_RESET writes. In ``restart_after_stale_lock`` the
  second one is written once port 0 has restarted on a STATUS word of the
  first relock, right behind the 1,000-byte frame that port 0 then sends.
* Pauses and restarts are the host's own, as described under *Host model*.
* In ``return_loss_only`` and ``register_response_lost`` the host keeps
  sending while its return receiver is unlocked and reports that only in
  its IDLE words. Otherwise it trains, as described under *Host model*.
* The write-one-to-pulse bit is the receive reset of PHY 7, and its pulses
  are counted in ``reg_bus``.
* ``register_first_after_power_on`` pulls the board reset, so the FPGA
  starts from power-on. Its write with tag 0 is the host's request after
  the pause, and every PAGE_LIMIT must then read 112, including those the
  link cases set to 38.
* The page limits of ports 0 to 6 stay at 38 from the first link case that
  names a port to the end of the file, so one core reset sets the window
  for all of them.

Running
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make test-tb``
     - the self-tests below, about six minutes on two cores
   * - ``make tb-top-short``
     - every named test and case short, and the Icarus check
   * - ``make tb-top-full``
     - the same at full length, and ``duplex_jumbo``
   * - ``make full``
     - includes ``tb-top-full``

``duplex_jumbo`` is left out of ``tb-top-short``. Its short form simulates
1.4 ms against 0.8 ms for ``duplex_64``, because the jumbo frames queued
at each link loss and at the end drain at 74 us each.

The top is built from ``tb/top/files.f`` with ``-DHNIC_DUT
-DHNIC_RAM_INJECT`` and the model library of ``make cmodel``. A test with
no result line, a crash or a time-out counts as failed, and so does an
empty ``tests/cases``.

The Icarus check drives idle links and PHYs, releases the board reset,
waits 60 us and then samples every output for 20 us at 1 ns steps. Any
unknown bit on ``ltx_clk``, ``ltx_data``, ``rgmii_txc``, ``rgmii_tx_ctl``,
``rgmii_txd`` or ``mdc``, or an unknown ``mdio``, fails it.

Icarus does not read every construct of the RTL (assignment patterns with
member names, packed two-dimensional parameters), so yosys elaborates the
top level with ``read_slang`` and writes it out as plain Verilog after
``proc`` and ``opt_clean``, with no technology mapping. The ECP5 models
are black boxes in that step and are compiled by Icarus from ``sim/ecp5``.
The processes written by yosys can turn an unknown ``if`` or ``case``
select into an unknown result where the RTL would take a branch, so this
check can report unknowns that a run of the RTL would not.

Self-tests
~~~~~~~~~~

``make test-tb`` runs the host and PHY models against a behavioural FPGA
(``tb/top/loop``). It decodes the forward link, keeps credits, answers
registers, refuses bad limits and sends committed frames through
behavioural MACs. It also receives the PHYs' frames and returns them by the
rules of *Return path*, with 128 words and eight segments per port, on a
return link with its own clock error and lane skews. It trains the return
link while its forward receiver is unlocked or the host reports its return
receiver unlocked. Every loopback-capable test above runs on it, and each
check of the scoreboard and the host is shown to fail once on a planted
fault, selected with ``+fault=``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Caught by
   * - ``corrupt``, a flipped byte
     - ``random``
     - byte compare
   * - ``short``, a clean frame 8 bytes short
     - ``random``
     - length compare
   * - ``ifg``, 11-byte gaps
     - ``random``
     - gap check
   * - ``cut``, a proper cut-off of a good frame
     - ``random``
     - fate check
   * - ``drop``, ``order``
     - ``random``
     - order check
   * - ``late``, one frame held 3 us
     - ``latency``
     - latency bound
   * - ``credit``, the host over its credit
     - ``limit_240``
     - the behavioural FPGA and the credit count
   * - ``rx_corrupt``, a flipped byte in a returned frame
     - ``rx_all_ports``
     - byte compare
   * - ``rx_clean_bad``, bad frames returned without the bad flag
     - ``rx_all_ports``
     - fate check
   * - ``rx_drop``, a good frame not returned
     - ``rx_all_ports``
     - order check
   * - ``rx_seg_crc``, a wrong payload CRC in the header
     - ``rx_all_ports``
     - segment CRC check
   * - ``rx_seg_size``, a segment of 243 bytes before the last
     - ``rx_all_ports``
     - segment size check
   * - ``rx_precedence``, FCS taken ahead of RX_ER in the counters
     - ``rx_all_ports``
     - receive counters
   * - ``deskew``, the host aligns every return lane on lane 0
     - ``rx_all_ports``
     - lock within 2 ms
   * - ``status_slot``, STATUS slots moved by a late STATUS word
     - ``rx_all_ports``
     - STATUS slot check
   * - ``rx_share``, shares and slots eight times larger
     - ``rx_overrun``
     - least overrun by the numbers
   * - ``rx_uncounted``, overruns not counted
     - ``rx_overrun``
     - RET_OVERRUN against the frames lost

The top-level tests of the control side and the case replay each have a
planted fault of their own, which must make them fail. ``tb-top-short``
runs those of ``core_reset``, the host, the case files and the board
events, and ``tb-top-full`` runs them all:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Caught by
   * - ``shaper_rate``, the shaper of port 5 runs 12.5 % fast
     - ``shaper``
     - rate tolerance
   * - ``mdio_late``, the PHY drives read data 420 ns after the rising edge
     - ``mdio``
     - read data compare
   * - ``counter_event``, one extra CRC discard event of port 3 at the
       register bus
     - ``counters``
     - DISC_CRC of port 3
   * - ``rx_gap``, every PHY adds one idle byte to the gap after a frame
       for each 64 bytes of the frame
     - ``duplex_64``, ``duplex_jumbo``
     - line use from the PHY
   * - ``reset_ready``, ready of the segment, control and receive FIFO
       writes forced high in the first cycle after a reset
     - ``core_reset``
     - reset probes
   * - ``case_length``, the last segment of every injected frame one byte
       short
     - ``case``, each of the three files of directed cases
     - expect lines and scoreboard, the replay stops at the first case
       that fails
   * - ``idle_gap``, the host sends IDLE words only when it has nothing
       else to send or its reported lock changes
     - ``random``
     - IDLE probe at the framer, the run stops at the first gap
   * - ``restart_early``, the host restarts a port on any STATUS word with
       ``locked`` set after a pause
     - ``random``
     - restart probe, the run stops at the first restart, at power-on
   * - ``late_response``, the host drops a response that arrives after it
       decided to repeat the request
     - ``late_response``
     - the host's tag check and the response count
   * - ``cut_lost``, TX_CTL of every port held low from a PLL A loss to
       1.5 us after the oscillator returns
     - ``pll_a_loss``
     - PHY frame check, the frame on the pins not cut off
   * - ``regs_kept``, SCRATCH held over the board reset
     - ``board_reset``
     - power-on values
   * - ``regs_cleared``, SCRATCH cleared during the PLL B loss
     - ``pll_b_loss``
     - SCRATCH kept
   * - ``overrun_uncounted``, the overrun events of every MAC held low
     - ``pll_b_loss``
     - RX_OVERRUN against the frames started into a closed receive FIFO
   * - ``false_carrier_dv``, every MAC receiver takes RX_ER with RX_DV low
       as a carrier
     - ``rx_preamble``
     - fates and receive counters
   * - ``in_frame_low``, the ``in_frame`` input of the scheduler of port 2
       held low, so every grant waits for a positive level
     - ``shaper_jumbo``
     - scoreboard and TX_CUT, the second frame cut off
   * - ``return_stall``, the return writer grants nothing in three cycles
       of four
     - ``rx_fragments``
     - fates and receive counters

The RAM hook has its own C++ test, run once as is and once with a planted
fault. The four-state check runs on a stand-in top level
(``tb/top/loop/xcheck_stub.v``) once clean and once with ``mdc`` unknown
for half of the time, which must fail.

Line coverage
~~~~~~~~~~~~~

``make coverage`` builds ``tb_top`` with ``--coverage-line`` and runs every
test of ``TB_TOP_TESTS`` and every case file at short length, seed 1, four
at a time. Each test writes its own coverage file, and a line of ``rtl/``
counts as covered when a line or branch point that spans it was reached in
any test. The release needs 90 %. A test that fails, leaves no coverage
file or writes a line the script cannot parse fails the target, and the
figure is still printed.

Verilator places points on procedural code only: ``always`` blocks,
functions and the arms of ``if`` and ``case``. Continuous assignments,
port maps and instances carry none, so the files that hold only those
(``hnic_pkg``, ``link_rx``, ``link_tx``, ``gmac``, ``gmac_tx_ram``,
``ebr_512x36``, ``ebr_1024x18``) count no lines. ``dp16kd_bb`` is read by
synthesis only. Three kinds of code are instrumented and left out of the
count:

* The ECP5 models of ``sim/ecp5`` and the testbench, because they are not
  part of the FPGA.
* Lines between ```ifndef SYNTHESIS`` and its ```endif``. These are the
  run-time checks that report an impossible state with ``$error``, and the
  high-water marks of the return buffer, which the tests read. None is
  built into the FPGA, and the checks never fire in a passing test.
* The bodies of functions that only ``localparam`` declarations and other
  such functions call (the CRC and check-bit tables, for example). Verilator
  evaluates them while it elaborates the model, so no test can reach them.
  The script fails if one of these lines is reached, because the function
  would then be used at run time.

Tests for coverage
^^^^^^^^^^^^^^^^^^

The tests below are in ``tb/top/tb_tests_cov.svh``. Each reaches blocks
that the other tests left unreached, and each checks the outcome that the
interface document or the section *Link receiver* gives.

.. list-table::
   :header-rows: 1

   * - Test
     - Drives
     - Checks
   * - ``frame_rules``
     - on port 2, a first segment on an open frame, then a middle and a
       last segment with no open frame, each followed by a good frame
     - LINK_LEN_ERR up by 3, DISC_LEN of port 2 up by 1, the good frames
       intact, no loss of lock
   * - ``reg_errors``
     - reads and writes of unaligned and unmapped addresses, writes to
       ID, VERSION, EPOCH, BUILD_ID, TX_BYTES, RX_BYTES and a counter, and
       two page limit writes that meet a core reset, one while ``reg_bus``
       decodes it and one while the queue manager answers it
     - the error bit and the data of every response, VERSION, BUILD_ID
       (all ones in simulation) and EPOCH read back, both limit writes
       refused, the limit after the first still 112, traffic intact after
   * - ``stuck_lane``
     - one data lane held at 0 behind its delay cell through a whole
       sweep, then from the start of the alignment, then from the start of
       the deskew
     - a new sweep from the centre search, the alignment and the deskew in
       turn, lock within 1 ms of the lane's release, traffic intact after
   * - ``free_collision``
     - 64 frames of 4,000 to 9,216 bytes on random ports, every second one
       with a bad CRC in its last segment
     - DISC_CRC exactly per port, and at least one cycle in which a page
       freed by a discard and one freed by the reader reach the queue
       manager together

The limit write that meets a core reset cannot be made with a SOFT_RESET
request, because only one request is outstanding. The test drives the
soft-reset pulse of the core for one cycle while the write is in the
chosen state, as the link cases do. The write refused while the queue
manager answers it came back with 112 and left 100 in force in the run of
``runs/coverage``, which the interface document allows.

``frame_rules`` has the planted fault ``len_event``, which holds the link
receiver's length error pulse low and must make it fail (run by
``tb-top-short``).

Lines not reached
^^^^^^^^^^^^^^^^^

These blocks stay unreached in the run of ``runs/coverage``, which lists
their line numbers. They are counted as missed.

.. list-table::
   :header-rows: 1

   * - Block
     - Reason
   * - ``default`` arms of the write state of ``cdc_fifo`` and
       ``gmac_tx_fifo``, the sequencer of ``link_rx_train``, the request
       state of ``reg_bus`` and the phase of ``seg_packer``
     - cannot be reached. Each state register is reset and every arm
       assigns a listed state, so the unused codes never occur.
   * - ``default`` arm of the port register write in ``reg_bus``
     - cannot be reached. A write gets there only for a writable offset
       other than the page limit, which is 0x04, 0x08 or 0x0C.
   * - ``seg_packer``, a first segment on its open frame and a segment of
       a port with no open frame
     - cannot be reached at the pins. The link receiver writes an
       ABORT_LEN abort ahead of a first segment on an open frame and no
       entries for a segment with no open frame (*Frame rules* of the link
       receiver), so the packer never meets either. The packer unit
       testbench drives them, with its coverage not measured.
   * - ``case`` arms that end in ``return`` in ``counter_lookup`` of
       ``reg_bus`` and ``pick_words`` of ``return_writer``
     - a fault of the measurement. Verilator places the point of such an
       arm after its ``return``, so it never counts, although the functions
       run on every counter access and every return segment.
   * - ``link_rx_frame``, an entry dropped at a full segment FIFO
       (SEG_OVERFLOW, and the segment lost or marked)
     - reachable only when the packer stalls for longer than the 512
       entries of the FIFO last, which needs a host that breaks the frame
       rules (*Segment FIFO full*). No top-level test does so. Open.
   * - ``link_rx_train``, a word after the marker that is not a good IDLE
       word in the lock check, and the restart state after it
     - reachable only by a bit error in the three IDLE words after the
       marker. The host model cannot place one there, and a lane held at 0
       spoils the marker as well, which ends in the 64-cycle timeout
       instead. Open.
   * - ``gmac_rx``, a carrier that starts without a preamble byte, a
       preamble broken by a byte other than 0x55 or the SFD, and a data
       byte that meets a full receive FIFO before the frame end is marked
     - reachable at the pins. The preamble and receive FIFO tests did not
       reach them in this run. Open.

Not checked
~~~~~~~~~~~

* An overrun of a receive FIFO while the return link is held off. The
  return writer keeps draining every receive FIFO while the port's share
  of the return buffer is full and drops the frames into RET_OVERRUN, so a
  hold-off never fills a receive FIFO. Runts with a preamble and a gap of
  one byte come at 15.6 M a second a port, against the 15 M words a
  second the writer gives each of eight busy ports, so they fill a FIFO
  only over a burst of several hundred. ``rx_fifo_overrun`` overruns the
  return buffer with them instead, and ``pll_b_loss`` closes the receive
  FIFOs, which overruns them.
* A PLL lock loss with the PLL's outputs still running. Both losses are
  made so that the outputs stop with the lock, ``ref_clk`` held for PLL A
  and the RST input of the PLL B model for PLL B, which has no pin.
* A transfer in the first cycle after a board reset or a PLL lock loss.
  The reset probes are armed for soft resets only.
* The return rate of a short duplex run is printed, not checked, because
  60 us holds too few mixed frames. The backlog bound stands in for it.
* In ``duplex_jumbo`` the eight PHYs start their frames within 20 ns of
  each other and drift apart by under 1 us in the run, so the frames of
  all ports end close together at the return writer. Other alignments of
  jumbo frames are met only in ``duplex_mixed``.
* A loss of the return link is made by the host dropping its own lock. No
  fault on the FPGA's return lanes is modelled.
* The host receiver samples in the middle of each bit and does not sweep a
  delay, so the return link's eye is not measured.
* A forced transfer in the first cycle after a reset lasts that cycle
  only. The data of a transfer accepted in the cycle a crossing reopens is
  checked only where traffic happens to meet it.
* The link cases take the order of events at the pins as it comes. In
  ``restart_after_stale_lock`` the second core reset comes a few words
  after port 0 restarts rather than as soon as the FPGA reports
  ``locked`` = 1, because the host's read after the first pause is still
  outstanding then, and ``register_repeat_in_flight`` sends its repeat four
  words behind the first request rather than 1 us, so that it is certain
  to arrive before the response.
* The smoke test of the synthesized netlist is two-state and zero-delay,
  and resets no domain in mid-traffic.
* ``domain_resets`` at full length in the release build saw no reader word
  offered to a MAC in the first cycle after the MAC transmit reset, so that
  access is checked by the short run only.
* The check bits written to the buffer, except through the errors planted.
