Reset and bring-up
------------------

Every clock domain has its own reset. Each is asserted asynchronously and
released by two flops in its own clock, so a domain whose clock has not
started, or has stopped, stays in reset until the clock runs. The register
file and the register bus see only the power-on reset ``por``, which
``rst_n`` and PLL A lock control. Soft resets, link retrains and losses of a
PHY clock never touch the registers.

Order after configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

#. While ``rst_n`` is low, ``por`` holds every domain in reset. PLL A has
   no reset, so ``core_clk`` and ``tx_clk`` run as soon as it locks.
#. PLL B leaves reset when PLL A locks. ``por`` ends two ``core_clk``
   cycles after ``rst_n`` is high with PLL A locked. The core and TX
   resets end two cycles of their own clocks later, and the link
   transmitter reset once PLL B has locked.
#. The forward link receiver and each PHY receive path stay in reset while
   their clock monitor raises its alarm. An alarm is raised from power-on
   until the monitor has seen 264 cycles (about 2.1 us) of a running clock,
   and again whenever the clock stops for 3.41 us. A port whose PHY sends no
   RXC therefore waits in reset and shows its bit in STATUS.
#. The core fills its free page list, which takes 896 ``core_clk`` cycles
   (11.9 us). STATUS bit 3 is then set and the packer takes segments.
#. The link transmitter sends training blocks from its first cycle, until
   an IDLE word decoded by the locked forward receiver reports the host's
   return receiver locked. The host trains the forward link from the first
   STATUS, IDLE or training word it reads with the lock bit clear (bit 59
   of IDLE, bit 48 of STATUS) until it reads the bit set.
#. After the forward receiver locks and the host's IDLE words report
   ``peer_locked``, the return link leaves training. Its first word is a
   STATUS word. Later losses of the forward link alone do not make the
   return link train again, so received frames keep flowing through them.
#. The host restarts by the rules of *Credits, epoch and register tags* in
   the specification. It sends a register request, for example a read of
   ID, and after the response it starts each port from that port's next
   STATUS word, with ``sent = accepted`` and the ``credit_limit`` of the
   word.
#. Before any port receives traffic, every PHY must have its RGMII receive
   clock delay on and its transmit clock delay off. Where the strapping
   does not set both, the host keeps the PHY from linking (held in its
   power-down state), writes the delay controls over MDIO (MDIO_CMD, with
   the registers and bits that the PHY's data sheet gives), reads them
   back, and only then lets the PHY link. Frames received before that come
   back with a bad FCS. The RXD taps of the FPGA assume that delay (section *Receive
   timing budget* of the specification), and without it every port samples
   at the edge of its eye.

RGMII delay trim and eye scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The image's RXD and TXC taps close the pin budgets on nextpnr's model with
assumed PHY and tap figures, with as little as 0.07 ns on port 7. A board
whose eye sits elsewhere is trimmed through RX_DELAY and TX_DELAY instead
of a new image. The taps return to the image's values at every board
reset, so software that trims a port writes its taps again after each one.
We scan each port once at bring-up with the PHY in loopback:

#. Put the port's PHY into loopback over MDIO (BMCR, register 0, bit 14,
   with the speed bits at 1000 Mb/s), so that frames the FPGA sends come
   back on the port's RX pins.
#. Receive scan. For each RX_DELAY tap from 0 to 127: write the tap, poll
   until busy (bit 16) is clear, send 64 frames of 1,518 bytes to the port,
   and read RX_OK, RX_FCS_ERR, RX_LEN_ERR and RX_ERR. A tap is clean when
   all 64 frames count in RX_OK and none in the others.
#. Write RX_DELAY to the middle of the widest run of clean taps.
#. Transmit scan. The same over TX_DELAY, with RX_DELAY at its new tap. A
   TXC move waits for the frame in flight, so each write is polled until
   busy clears before the frames are sent.
#. Write TX_DELAY to the middle of the widest clean run, take the PHY out
   of loopback and record both taps for the board.

If no RX tap is clean at the image's TXC tap, the transmit side is the
suspect. Scan TX_DELAY in steps of 8 taps at the image's RX tap first,
then run the steps above.

Each tap takes the 64 frames, 0.79 ms at line rate, plus a move of one tap
(133 ns) and a few register accesses, so a scan of 128 taps takes about
0.1 s per direction and 0.2 s per port. The ports have their own PHYs and
delay lines, so all eight can be scanned together, while the stepper moves
one line at a time.

The static budget predicts these clean windows, from the release 1.2
routed delays of all four seeds over both grades' models (the trim table of
``scripts/io_budget.py``). The first column takes the tap at its assumed
spread of 20 to 30 ps and the second at its nominal 25 ps. A scan that
finds its window well away from these taps points to the board or the
PHY figures rather than to the FPGA.

.. list-table::
   :header-rows: 1

   * - Port
     - Line
     - Image tap
     - Trim range, down and up
     - Clean taps, 20 to 30 ps
     - Clean taps, 25 ps
   * - 0 to 2
     - RXD
     - 22
     - 22 and 105 taps
     - 0 to 45
     - 0 to 54
   * - 3
     - RXD
     - 49
     - 49 and 78
     - 28 to 62
     - 23 to 75
   * - 4
     - RXD
     - 57
     - 57 and 70
     - 37 to 70
     - 30 to 84
   * - 5
     - RXD
     - 63
     - 63 and 64
     - 54 to 74
     - 43 to 89
   * - 6
     - RXD
     - 96
     - 96 and 31
     - 90 to 100
     - 72 to 120
   * - 7
     - RXD
     - 101
     - 101 and 26 (0.52 to 0.78 ns)
     - 97 to 103
     - 78 to 123
   * - every port
     - TXC
     - 80
     - 80 and 47
     - 65 to 90
     - 52 to 108

The ports of the lower RX taps reach tap 0 inside their window, so their
scan finds the window's upper edge only. Port 7 can add at most 26 taps,
0.52 to 0.78 ns, so a board whose receive clock arrives more than that
late against the model needs the PHY's receive clock delay moved instead.

Link training
~~~~~~~~~~~~~

Both ends send blocks of 12 training words (``0001`` on every lane), one
marker word (``0111``) and three IDLE words. The forward receiver sweeps
every lane over 128 delay taps, centres it, aligns its words, deskews the
lanes on the marker and locks after the three IDLE words pass the header
check. The steps take at most 13,366 ``lrx_sclk`` cycles (111.4 us) without
the host, and about 121 us with a host that reacts within the 10 us assumed
in the specification.

.. list-table::
   :header-rows: 1

   * - Measured
     - Time to lock
     - Run
   * - From reset, unit testbench
     - 73.4 us
     - ``make test-linkrx``, seed 1 (*Retrain time* of *Link receiver*)
   * - After a 20 us stop of the forward clock mid-frame, full load
     - 103 us from the stop
     - ``duplex_64`` at full length, commit 165dd4c (``runs/full-length``)
   * - Return link after the host drops its receiver lock
     - 0.43 us
     - same

The host must send 30 all-zero words after every stop of its forward clock,
however short, before any other word. Without them a short stop leaves the
receiver locked on a stream it no longer follows.

Register defaults
~~~~~~~~~~~~~~~~~

The register map is in the interface document. After configuration every
register reads 0 except:

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Value
   * - ID
     - 0x0000
     - 0x484E4943 ("HNIC")
   * - VERSION
     - 0x0008
     - 0x00010002
   * - STATUS
     - 0x000C
     - the live lock and alarm bits
   * - PAGE_LIMIT of port ``n``
     - 0x0100 + 0x40 n
     - 112
   * - SHAPE_RATE of port ``n``
     - 0x0108 + 0x40 n
     - 427 (about 1 Gb/s)
   * - SHAPE_BURST of port ``n``
     - 0x010C + 0x40 n
     - 9216
   * - TX_DELAY of port ``n``
     - 0x0134 + 0x40 n
     - tap 80 in bits 6:0 and 30:24
   * - RX_DELAY of port ``n``
     - 0x0420 + 0x40 n
     - taps 22, 22, 22, 49, 57, 63, 96 and 101 for ports 0 to 7, in bits 6:0
       and 30:24

A board reset (``rst_n``) clears every counter and register again.
Software should write all eight limits after every board reset. Limits must
stay between 38 and 240 and sum to at most 896, and a write that breaks
either rule is refused, so the lowered limits go first. A raise takes effect
once the lowered ports have used the credit of their old limits, so
software then writes SOFT_RESET bit 0, after which every port starts at its
own window.

With all eight PHYs sending RXC and both links locked, STATUS reads
0x0000000F: both PLLs locked, the forward receiver locked, the free page
list filled, and no clock alarm.

Soft resets
~~~~~~~~~~~

Writing 1 to a bit of SOFT_RESET holds that domain in reset for 32
``core_clk`` cycles (427 ns). What the host sees:

.. list-table::
   :header-rows: 1

   * - Bit
     - Domain
     - Seen by the host
   * - 0
     - core
     - every buffered frame is lost, the epoch steps, the forward link
       drops lock and the host restarts as after a loss. A frame on an
       RGMII line ends cut off and counts in TX_CUT.
   * - 1
     - link receiver
     - open frames are discarded (DISC_LINK), a request still in the
       control FIFO is lost and repeated after the 20 us time-out, and the
       forward link retrains
   * - 2
     - link transmitter
     - the host's return receiver loses lock and the return buffer is lost.
       The response to the write that asked for it follows the training. A
       response already in the response FIFO is lost, and the host repeats
       that request with the same tag after its 20 us time-out. The repeated
       request is answered from the saved response.
   * - 3
     - TX, the MAC line side
     - TX FIFO contents are lost, and a frame on the line ends cut off
   * - 15:8
     - receive path of PHY ``n``
     - the frame being received is lost, and the return path cuts a frame
       it had started (RET_CUT)

The full rules for each reset are under *Reset of one domain alone* in the
specification.
