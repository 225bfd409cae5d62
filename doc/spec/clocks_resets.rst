Clocks and resets
-----------------

PLL A is the upper-left PLL, fed from ``ref_clk`` on its dedicated input
(C2). With CLKI_DIV 1 and CLKFB_DIV 3 its phase detector runs at 25 MHz and
its VCO at 750 MHz. CLKOP divides by 10 for ``core_clk`` and CLKOS by 6 for
``tx_clk``. PLL A has no reset input in use, so ``core_clk`` runs during a
board reset and every reset synchronizer can release cleanly.

PLL B takes ``core_clk`` as its reference and makes ``ltx_eclk`` with the
dividers given under *Clocks*. It is held in reset while PLL A is out of
lock. The placer puts it in the upper-right corner, and the one edge clock
it drives is promoted to ECLK0 of both bank 2 and bank 3, so the link
transmitter needs no ECLKBRIDGECS.

The 240 MHz edge clocks are divided by CLKDIVF inside ``link_rx`` and
``link_tx``. The CLKDIVF reset of each must never be driven by the reset of
the domain it clocks, because that reset is released by flops on the
divided clock and would then never end.

Reset structure
~~~~~~~~~~~~~~~

Every domain reset is asserted asynchronously and released by two flops in
its own clock (``reset_sync``). A domain whose clock has stopped therefore
stays in reset until the clock returns. The sources are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
   * - ``por``
     - ``core_clk``
     - ``rst_n`` low, PLL A out of lock
   * - ``core_rst``
     - ``core_clk``
     - ``por``, soft reset of the core
   * - ``tx_rst``
     - ``tx_clk``
     - ``por``, soft reset of TX
   * - ``lrx_rst``
     - ``lrx_clk``
     - ``por``, soft reset of the link receiver or of the core, ``lrx_lost``
   * - ``ltx_rst``
     - ``ltx_clk``
     - ``por``, soft reset of the link transmitter, PLL B out of lock
   * - ``rx_rst[n]``
     - ``rx_clk[n]``
     - ``por``, soft reset of PHY RX ``n``, ``rx_lost[n]``

``reg_bus`` and the register file use ``por`` only, so link retrains,
soft resets and datapath resets keep the register state.

Soft-reset bits are write-one-to-pulse. The register bus gives a one-cycle
pulse in ``core_clk``. A counter in the ``por`` domain holds the target
reset for 32 ``core_clk`` cycles (427 ns) and then lets it go, so a reset
of the link receiver always ends, and the write that started it is
answered. A second pulse during the stretch restarts it.

Clock monitors
~~~~~~~~~~~~~~

``lrx_clk`` and every ``rx_clk[n]`` have a monitor in ``core_clk``. The
watched clock runs a 4-bit counter without reset, and bit 3 (a toggle every
8 watched cycles, 64 ns at 125 MHz) goes through three synchronizer flops.
The alarm (``lrx_lost``, ``rx_lost[n]``) is raised when no toggle has been
seen for 256 ``core_clk`` cycles (3.41 us) and cleared on the 33rd toggle in
a row, 264 watched cycles (2.1 us at 125 MHz, 2.2 us at 120 MHz). The
counter has no reset because the alarm resets the watched domain, and a
counter held in that reset would never clear the alarm. The alarm is
asserted from power-on until the clock has been seen.

A forward link clock loss is therefore seen within 3.5 us and the link
receiver is reset until the clock is back. This fits the 1 ms retrain
budget of the link. A shorter stop raises no alarm. The link receiver then
sees it through the zero words that the host sends after every stop of its
clock, which fail the header check (see *Link*, *Training*).

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every ``cdc_fifo`` follows one reset rule. A reset of either side, or the
``peer_lost`` input of either side, closes both sides. The write side drops
``wr_ready`` and the read side drops ``rd_valid``, and each pointer is
cleared only once the other side has been seen closed. The sides reopen
after a request and acknowledge handshake in which each sees the other's
pointer at zero. Entries in the FIFO when either side closes are discarded.
A side whose own reset is asserted is closed at once. A side whose peer is
reset stops accepting within three of its own cycles, and a transfer it
accepted in that window is discarded with the rest. ``peer_lost`` is the
clock monitor alarm of the other side's clock, synchronized into the side's
own clock, and it keeps the side closed while it is high.

Each pointer is a gray register without reset, so an increment cut by an
asynchronous reset changes at most one bit, and the other side never sees
a pointer that was not really held. The first transfer after a reset is
accepted in the cycle ``wr_ready`` rises. A writer that holds ``wr_valid``
from the first cycle after its reset loses nothing. In the LUT RAM form
``rd_valid`` is a flop, loaded from the next read pointer against the
synchronized write pointer, so an entry is offered one read cycle after its
write pointer has crossed.

The write side keeps the LUT RAM write away from ``wr_valid``, because the
RAM of a wide FIFO spreads between the writer and the reader:

* The full flag is a register, computed for the write pointer after each
  push against the read pointer as synchronized one cycle earlier.
  ``wr_ready`` can therefore rise one write cycle late, and every FIFO still
  holds ``2**DEPTH_LOG2`` entries.
* A push is written into the RAM one write cycle later from registers, and
  the pointer sent to the read side is delayed by the same cycle, so an
  entry is never visible before it is written. Every transfer through a
  ``cdc_fifo`` takes one write cycle longer than the synchronizers alone.
* With ``READY_FREE`` above one (the receive FIFOs use 3), ``wr_ready`` and
  ``wr_active`` are registers. ``wr_ready`` falls once fewer than
  ``READY_FREE`` entries would be free after the push of that cycle, so a
  writer may push up to ``READY_FREE - 1`` cycles after the ``wr_ready`` it
  acted on. A push is taken whenever the side is open and the FIFO is not
  full, without ``wr_ready``, and both flags close one write cycle later
  than in the other FIFOs. A push that meets a full FIFO is lost, and
  simulation stops on it with an error.
* Each side also keeps its pointer in binary, so the RAM addresses come
  straight from registers.

With ``BLOCK_RAM`` set the entries are held in PDPW16KD blocks of 512 x 36
written in ``wr_clk`` and read in ``rd_clk``, 512 deep. The read side keeps
a binary copy of its pointer and fetches entries ahead into a queue of
three registers. An entry counts as read, and its slot goes back to the
writer, when it is fetched. ``rd_data`` comes from the queue, so the reader
never waits on the RAM, and three entries keep one pop per cycle with the
fetch decided on registered counts. The queue is emptied whenever the read
side closes. Only the segment FIFO uses this form.

``pulse_sync`` and ``cdc_snapshot`` use toggles without reset, so a reset
of either side alone never makes a false pulse or stalls the snapshot. A
pulse sent while the source is in reset, or arriving while the destination
is in reset, is dropped. A snapshot taken while the source is in reset
carries the source's reset values.

The delay bound of a crossing is the routed delay from the launching flop
to the first synchronizer flop (or, for FIFO data, to the reading flop).
For every crossing below it is the period of the faster of the two clocks,
which keeps gray pointer bits from arriving a whole source cycle apart and
keeps FIFO and snapshot data settled before the synchronized pointer or
acknowledge lets it be used.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Synchronizer
     - Instance
     - Bound
   * - Segment FIFO
     - ``lrx_clk``
     - ``core_clk``
     - ``cdc_fifo``, 173 bits, 512 entries in five EBRs
     - ``u_core.u_seg_fifo``
     - 8.33 ns
   * - Control words
     - ``lrx_clk``
     - ``core_clk`` (``por``)
     - ``cdc_fifo``, 64 bits, 4 entries
     - ``u_ctrl_fifo``
     - 8.33 ns
   * - Register responses
     - ``core_clk`` (``por``)
     - ``ltx_clk``
     - ``cdc_fifo``, 64 bits, 4 entries
     - ``u_resp_fifo``
     - 8.33 ns
   * - Credits, epoch, generation, forward lock
     - ``core_clk``
     - ``ltx_clk``
     - ``cdc_snapshot``, 393 bits
     - ``u_status_snap``
     - 8.33 ns
   * - TX FIFO
     - ``core_clk``
     - ``tx_clk``
     - ``gmac_tx_fifo``, one EBR with gray pointers
     - ``g_mac[n].u_mac.u_core.u_fifo``
     - 8.00 ns
   * - Received words
     - ``rx_clk[n]``
     - ``ltx_clk``
     - ``cdc_fifo``, 78 bits, 16 entries
     - ``g_mac[n].u_rx_fifo``
     - 8.00 ns
   * - MAC counter events
     - ``tx_clk``
     - ``core_clk``
     - ``pulse_sync``
     - ``g_mac[n].u_mac.u_core.u_ev_ok``, ``u_ev_cut``, ``u_ev_drop``
     - 8.00 ns
   * - MAC receive events
     - ``rx_clk[n]``
     - ``core_clk`` (``por``)
     - ``pulse_sync``
     - ``g_mac[n].u_mac.g_rx_event[i].u_sync``
     - 8.00 ns
   * - MAC transmit byte count
     - ``tx_clk``
     - ``core_clk`` (``por``)
     - ``cdc_snapshot``, 32 bits
     - ``g_mac[n].u_mac.u_tx_bytes``
     - 8.00 ns
   * - MAC receive byte count
     - ``rx_clk[n]``
     - ``core_clk`` (``por``)
     - ``cdc_snapshot``, 32 bits
     - ``g_mac[n].u_mac.u_rx_bytes``
     - 8.00 ns
   * - TXC pause request
     - ``core_clk`` (``por``)
     - ``tx_clk``
     - ``sync_bit``
     - ``g_mac[n].u_mac.u_core.u_pause_request``
     - 8.00 ns
   * - TXC pause grant
     - ``tx_clk``
     - ``core_clk`` (``por``)
     - ``sync_bit``
     - ``g_mac[n].u_mac.u_core.u_pause_ack``
     - 8.00 ns
   * - RXD and RX_CTL delay control
     - ``core_clk`` (``por``)
     - ``rx_clk[n]``
     - ``DELAYF``, delay control
     - ``g_mac[n].u_mac.g_rx_delay[i].u_delay``
     - not timed
   * - TXC delay control
     - ``core_clk`` (``por``)
     - ``tx_clk``
     - ``DELAYF``, delay control
     - ``g_mac[n].u_mac.u_txc_delay``
     - not timed
   * - Link receiver events
     - ``lrx_clk``
     - ``core_clk``
     - ``pulse_sync``
     - ``g_lrx_event[i].u_sync``
     - 8.33 ns
   * - Return buffer events
     - ``ltx_clk``
     - ``core_clk``
     - ``pulse_sync``
     - ``g_ret_event[n].u_overrun``, ``u_cut``
     - 8.33 ns
   * - Forward link clock monitor
     - ``lrx_clk``
     - ``core_clk``
     - ``sync_bit``, 3 stages
     - ``u_clk.g_monitor[0].u_monitor.u_sync``
     - 8.00 ns
   * - PHY receive clock monitors
     - ``rx_clk[n]``
     - ``core_clk``
     - ``sync_bit``, 3 stages
     - ``u_clk.g_monitor[i].u_monitor.u_sync``
     - 8.00 ns
   * - Forward lock
     - ``lrx_clk``
     - ``core_clk``
     - ``sync_bit``
     - ``u_locked_core``
     - 8.33 ns
   * - Host receiver lock
     - ``lrx_clk``
     - ``ltx_clk``
     - ``sync_bit``
     - ``u_peer_locked``
     - 8.33 ns
   * - Host IDLE seen
     - ``lrx_clk``
     - ``ltx_clk``
     - ``sync_bit``
     - ``u_peer_seen``
     - 8.33 ns
   * - Fallback timer expired
     - ``lrx_clk``
     - ``ltx_clk``
     - ``sync_bit``
     - ``u_fallback``
     - 8.33 ns
   * - PLL A lock flag
     - ``u_clk.u_pll_a.LOCK``
     - ``core_clk``
     - ``sync_bit``
     - ``u_clk.u_lock_a``
     - 13.33 ns
   * - PLL B lock flag
     - ``u_clk.u_pll_b.LOCK``
     - ``core_clk``
     - ``sync_bit``
     - ``u_clk.u_lock_b``
     - 13.33 ns
   * - RX clock alarms
     - ``core_clk``
     - ``ltx_clk``
     - ``sync_bit``
     - ``u_clk.g_rx[n].u_rx_lost``
     - 8.33 ns
   * - PLL B alarm
     - ``core_clk``
     - ``rx_clk[n]``
     - ``sync_bit``
     - ``u_clk.g_rx[n].u_ltx_lost``
     - 8.00 ns
   * - MDIO read data
     - ``mdio``
     - ``core_clk``
     - ``mdio_master``, two flops
     - ``u_regs.u_mdio``
     - pin, not timed
   * - Power-on reset
     - ``rst_n``, ``u_clk.u_pll_a.LOCK``
     - ``core_clk``
     - ``reset_sync``
     - ``u_clk.u_por_sync``
     - asynchronous assert, not timed
   * - TX reset
     - ``core_clk``
     - ``tx_clk``
     - ``reset_sync``
     - ``u_clk.u_tx_sync``
     - asynchronous assert, not timed
   * - Link receiver reset
     - ``core_clk``
     - ``lrx_clk``
     - ``reset_sync``
     - ``u_clk.u_lrx_sync``
     - asynchronous assert, not timed
   * - Link transmitter reset
     - ``core_clk``, ``u_clk.u_pll_b.LOCK``
     - ``ltx_clk``
     - ``reset_sync``
     - ``u_clk.u_ltx_sync``
     - asynchronous assert, not timed
   * - PHY RX resets
     - ``core_clk``
     - ``rx_clk[n]``
     - ``reset_sync``
     - ``u_clk.g_rx[n].u_rx_sync``
     - asynchronous assert, not timed
   * - Power-on for the byte counts
     - ``core_clk``
     - ``tx_clk``
     - ``reset_sync``
     - ``g_mac[n].u_mac.u_tx_por``
     - asynchronous assert, not timed
   * - Power-on for the byte counts
     - ``core_clk``
     - ``rx_clk[n]``
     - ``reset_sync``
     - ``g_mac[n].u_mac.u_rx_por``
     - asynchronous assert, not timed

Each row names one synchronizer module and the full path of each instance.
An index ``[n]`` is the port, and it must be the same in the instance and in
``rx_clk[n]``, while ``[i]`` stands for any index. For ``cdc_fifo``,
``gmac_tx_fifo`` and ``cdc_snapshot`` the row gives the direction of the data,
and it also covers the pointers and acknowledges that return the other way.

A delay control row names the DELAYF cells whose LOADN, MOVE and DIRECTION
come from ``core_clk`` flops of ``rgmii_trim``, registered again in each
MAC beside its pins. The line of a DELAYF belongs
to the system clock of the DDR register beside it (``rx_clk[n]`` for RXD and
RX_CTL, ``tx_clk`` for TXC). These controls have no synchronizer, and that
is safe for three reasons:

* The cell acts on LOADN and MOVE asynchronously, so there is no capture
  flop to go metastable. Each control is a static level or a pulse of a
  controlled width (MOVE two ``core_clk`` cycles high, then at least six
  low, with DIRECTION steady from a cycle before the pulse until after the
  settle), straight from a flop, so no glitch reaches it.
* TXC moves only while its transmitter is paused between frames, so no
  frame sees the move.
* A receive move can corrupt only the frames received during it. They fail
  their FCS and are counted, and they never leave as good frames.

The link receiver drives its own DELAYF controls from ``lrx_clk`` flops, the
clock of its IDDRX2F system side, so they cross no clock and need no row.

``scripts/cdc_check.py`` reads this table and checks the synthesized netlist
against it, as part of ``make pack`` or alone as ``make cdc``. It traces the
clock of every flop, RAM port and DDR register back to a pin, a PLL output
or a CLKDIVF output through DCCA and ECLKSYNCB. It then follows the
combinational fan-in of every register and RAM input to the registers and
RAMs that launch it. A path between two clocks is accepted when it ends on
the first stage of a listed synchronizer, or when it runs from the RAM of a
listed FIFO or the hold register of a listed snapshot into that instance's
read clock. A data pin may feed a DDR input register directly. A first
stage may feed only the next stage of its own module, and every asynchronous
reset must come from a ``reset_sync`` output in the register's own clock.
Every DELAYF control must come straight from a flop or a constant, and one
from a flop of another clock than its line is a crossing of the delay control
kind, which must be listed under ``DELAYF``. A DELAYF with no DDR register
beside it fails the check, because the clock of its line is unknown.
Every crossing found must match a row and every row must match a crossing,
so the table and the netlist cannot drift apart. The
netlist calls the divided link clocks ``lrx_sclk`` and ``ltx_sclk``, and the
script reports them as ``lrx_clk`` and ``ltx_clk``, as this document does. A
clock that cannot be traced, a cell type the script does not know or a row
it cannot parse fails the check. The check is structural only. Whether a
handshake is correct is left to the unit tests of the synchronizers, and the
routed delay of each crossing to ``scripts/cdc_bounds.py``.

No path inside one clock is declared multicycle or false.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

**Link receiver.** The register file, the buffer, committed frames, the
return link and the host-lock flop of the link transmitter are kept, so the
return link does not train. The training state of ``link_rx`` and the
contents of the segment and control FIFOs are discarded. After its reset ``link_rx``
trains from the delay sweep, and its first entry into the segment FIFO is an
ENTRY_ABORT with ``abort_mask`` 0xFF and cause ABORT_LINK, so the packer
discards every open frame (cause DISC_LINK). The core sees the segment FIFO
empty and closed until the handshake ends, and the register bus loses any
request in the control FIFO, which the host repeats after its 20 us
timeout. The link transmitter reports ``fwd_locked`` = 0 in STATUS words
until lock returns. In the first cycle after the reset the receiver is
training and the FIFO write side is not ready.

**Core.** The register file and both link state machines are kept. The
soft reset of the core also asserts ``lrx_rst``, with the effects above, so
the forward link retrains while the return link keeps running. Every
buffered frame, descriptor, credit counter and the free page list are
discarded, and the register bus steps the credit epoch as ``core_rst``
asserts. Frames lost in a core reset count in no discard counter. The link
receiver sees the segment FIFO not ready and counts what it cannot push as
overflow. Each MAC ends a frame in flight as cut off, with the FCS inverted
and TX_ER asserted, and counts it. The host sees the new epoch in the next
STATUS word and forgets its partial frames. In the first cycle after the
reset the segment FIFO is closed, and the packer stays not ready until the
free page FIFO is full (896 cycles).

**TX.** The core, its buffer and frames not yet in a TX FIFO are kept. The
TX FIFO contents are discarded, both pointers cleared. A frame in flight on
RGMII must not end as a clean short frame. The MAC therefore drives its
TX_CTL output from a stage outside ``tx_rst`` that ends a frame in flight
with the four cut-off bytes of *Cut-off*, and the core side counts the frame
as cut off. In the first cycle after the reset the MAC waits for a start
entry.

**PHY RX ``n``.** Everything but that port's receive path is kept. The
frame being received and the port's receive FIFO are discarded. The return
path sees the FIFO close and ends the port's open return frame with the bad
flag in its last segment header, and the frame is counted. The MAC counts
nothing for that frame and keeps its counters and byte counts. In the first
cycle after the reset the receiver waits for a sample with RX_DV low, then
for a preamble.

**Link transmitter.** The register file, the buffer and the forward link
are kept. The return buffer, the response FIFO and the read side of every
receive FIFO are discarded. The reset clears the host-lock flop, so the
return link trains until an IDLE word decoded by the locked forward
receiver reports the host's receiver locked. The host's receiver loses lock
and forgets partial return frames. A MAC whose receive FIFO closes drops
the frame it is receiving and every frame that starts during the closure,
and counts each in RX_OVERRUN. The response to the write that asked for
the reset follows the training. A response already in the response FIFO is
lost, and the host repeats that request with the same tag after its 20 us
time-out. In the first cycle after the reset the transmitter sends
training.

**PLL A lock loss.** ``por`` asserts, so every domain is reset, the
register file included, and all buffered frames are lost. PLL B is held in
reset and the return link stops. Both links retrain after PLL A relocks.

**PLL B lock loss.** Only the link transmitter is reset, as above. The
write sides of the response FIFO and the receive FIFOs see ``ltx_lost`` as
``peer_lost`` and stop accepting at once.

**RGMII delay trim.** The DELAYF cells keep their tap through every reset.
A board reset (``por``) returns RX_DELAY, TX_DELAY and every cell to
DEL_VALUE, the cells through LOADN, and the lines read busy until they are
there. A soft reset of any domain, the core included, leaves the registers,
the cells and a walk in progress alone.
