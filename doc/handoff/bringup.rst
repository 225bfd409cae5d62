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
   until the monitor has seen about 4 us of a running clock, and again
   whenever the clock stops for 3.41 us. A port whose PHY sends no RXC
   therefore waits in reset and shows its bit in STATUS.
#. The core fills its free page list, which takes 896 ``core_clk`` cycles
   (11.9 us). STATUS bit 3 is then set and the packer takes segments.
#. The link transmitter sends training blocks from its first cycle. The
   host trains the forward link while the FPGA reports its receiver not
   locked (bit 59 of IDLE, bit 48 of STATUS).
#. After the forward receiver locks and the host's IDLE words report
   ``peer_locked``, the return link leaves training. Its first word is a
   STATUS word.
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
     - 0x00010001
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

A board reset (``rst_n``) clears every counter and register again, except
PAGE_LIMIT, which keeps its value until the FPGA is configured again (see
*Known issues*). Software should write all eight limits after every board
reset. Limits must stay between 38 and 240 and sum to at most 896, and a
write that breaks either rule is refused, so the lowered limits go first.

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
     - the host's return receiver loses lock, and the return buffer and a
       response in flight are lost. The repeated request is answered from
       the saved response.
   * - 3
     - TX, the MAC line side
     - TX FIFO contents are lost, and a frame on the line ends cut off
   * - 15:8
     - receive path of PHY ``n``
     - the frame being received is lost, and the return path cuts a frame
       it had started (RET_CUT)

The full rules for each reset are under *Reset of one domain alone* in the
specification.
