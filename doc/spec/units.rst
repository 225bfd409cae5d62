Units
-----

Every reset input is active high, asserted asynchronously and released in its
own clock. Types are those of ``hnic_pkg``. ``[8]`` marks an unpacked array
indexed by port.

.. list-table:: Hierarchy
   :header-rows: 1

   * - Instance
     - Module
     - Clocks
   * - ``u_clk``
     - ``clock_reset``
     - all
   * - ``u_lrx``
     - ``link_rx``
     - ``lrx_eclk``, ``lrx_clk``
   * - ``u_core``
     - ``egress_core``: ``u_seg_fifo`` (``cdc_fifo``), ``u_packer``,
       ``u_qm``, ``u_buf``, ``u_reader``, ``g_port[n].u_sched``
     - ``lrx_clk`` write side, ``core_clk``
   * - ``u_regs``
     - ``reg_bus`` with ``u_mdio`` (``mdio_master``)
     - ``core_clk``, power-on reset
   * - ``g_mac[n].u_mac``
     - ``gmac``
     - ``core_clk``, ``tx_clk``, ``rx_clk[n]``
   * - ``u_ltx``
     - ``link_tx``
     - ``ltx_eclk``, ``ltx_clk``

Pins of ``hornfels_top``
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``ref_clk``
     - in
     - 25 MHz oscillator
   * - ``rst_n``
     - in
     - board reset, low active
   * - ``lrx_clk``, ``lrx_data[17:0]``
     - in
     - forward link, LVDS
   * - ``ltx_clk``, ``ltx_data[17:0]``
     - out
     - return link, LVDS
   * - ``rgmii_txc[7:0]``, ``rgmii_tx_ctl[7:0]``, ``rgmii_txd[31:0]``
     - out
     - RGMII transmit, port ``n`` on ``txd[4n+3:4n]``
   * - ``rgmii_rxc[7:0]``, ``rgmii_rx_ctl[7:0]``, ``rgmii_rxd[31:0]``
     - in
     - RGMII receive
   * - ``mdc``, ``mdio``
     - out, inout
     - management

Shared library
~~~~~~~~~~~~~~

``sync_bit #(STAGES=2)`` (``clk``, ``rst``, ``d``, ``q``),
``pulse_sync`` (``src_clk``, ``src_rst``, ``src_pulse``, ``dst_clk``,
``dst_rst``, ``dst_pulse``; pulses at least 4 destination cycles apart),
``cdc_snapshot #(WIDTH)`` (``src_clk``, ``src_rst``, ``src_data``,
``dst_clk``, ``dst_rst``, ``dst_data``; a consistent copy refreshed by
request and acknowledge) and
``cdc_fifo #(WIDTH, DEPTH_LOG2, BLOCK_RAM)`` (``wr_clk``, ``wr_rst``,
``wr_peer_lost``, ``wr_valid``, ``wr_ready``, ``wr_data``, ``rd_clk``,
``rd_rst``, ``rd_peer_lost``, ``rd_valid``, ``rd_ready``, ``rd_data``,
``rd_active``, which is high while the read side is open). A
reset on either side of a ``cdc_fifo`` clears both pointers, and neither
side is ready until both resets have ended and each side has seen the
other's reset end. ``wr_peer_lost`` (in ``wr_clk``) and ``rd_peer_lost``
(in ``rd_clk``) act as a reset of the other side when its clock has
stopped.

``seg_packer``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - ``core_clk``, core reset
   * - ``in_valid``, ``in_ready``, ``in_entry``
     - in, out, in
     - segment entries, ``seg_entry_t``
   * - ``link_lost``
     - in
     - forward link clock lost, discard every open frame
   * - ``qm_ready``
     - in
     - free page FIFO filled
   * - ``ready``
     - out
     - initial pages taken, link may report ready
   * - ``alloc_valid``, ``alloc_page``, ``alloc_pop``, ``alloc_port``
     - in, in, out, out
     - head of the free page FIFO, taken in the cycle of ``alloc_pop``
   * - ``page_ok[7:0]``
     - in
     - port may take another page
   * - ``link_we``, ``link_page``, ``link_next``
     - out
     - ``link[link_page] = link_next``
   * - ``walk_en``, ``walk_page``, ``walk_valid``, ``walk_next``
     - out, out, in, in
     - link table read for the discard walk, ``walk_valid`` with the result
   * - ``free_valid``, ``free_ready``, ``free_page``, ``free_port``
     - out, in, out, out
     - page returned by a discard
   * - ``commit_valid``, ``commit_port``, ``commit_desc``
     - out
     - descriptor push, ``desc_t``
   * - ``accept_valid``, ``accept_port``, ``accept_len``
     - out
     - first segment accepted
   * - ``release_valid``, ``release_port``, ``release_len``
     - out
     - declared length of a discarded frame
   * - ``gen_step``
     - out
     - a link loss has been processed
   * - ``wr_en``, ``wr_addr``, ``wr_data[255:0]``
     - out
     - buffer write
   * - ``disc_valid``, ``disc_port``, ``disc_cause``
     - out
     - discard counter event

An entry taken at a clock edge is merged in the next cycle. The state of its
port is read from the LUT RAM stores in the cycle of the take, addressed by
``in_entry.port``, so the segment FIFO must give that field from its output
registers. ``in_ready`` is a register and never depends on ``in_valid``. It
is high in the run phase while no discard scan is pending and the entry in
hand is not a first segment for a port whose frame is still open, because
that frame is discarded first. ``commit_desc`` and ``commit_port`` are valid
only with ``commit_valid``.

``queue_manager``
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - ``core_clk``, core reset
   * - ``por``
     - in
     - power-on reset, for the page limits only
   * - ``ready``
     - out
     - free page FIFO filled
   * - allocation, ``page_ok``, link write, walk, packer free, commit,
       accept, release
     - in or out
     - the packer's ports above, same names with the opposite direction
   * - ``rd_link_en``, ``rd_link_page``, ``rd_link_next``
     - in, in, out
     - reader link read, result two cycles later
   * - ``rd_free_valid``, ``rd_free_page``, ``rd_free_port``
     - in
     - page freed by the reader, always taken, before a packer free in the
       same cycle
   * - ``rd_release_valid``, ``rd_release_port``, ``rd_release_len``
     - in
     - frame read out
   * - ``desc_valid[7:0]``, ``desc_head[8]``
     - out
     - head descriptor of each ring
   * - ``desc_pop``, ``desc_pop_port``
     - in
     - head taken
   * - ``limit_wr``, ``limit_wr_port``, ``limit_wr_value``, ``limit_wr_done``,
       ``limit_wr_ok``
     - in, in, in, out, out
     - page limit write and its outcome
   * - ``limit[8]``
     - out
     - page limits
   * - ``credit_limit[8]``, ``accepted[8]``, ``generation[3:0]``
     - out
     - STATUS word fields
   * - ``gen_step``
     - in
     - from the packer
   * - ``free_push_valid``, ``free_push_page``
     - internal
     - every push into the free page FIFO, for the testbench

The page limits and the room each port has left are register state. They
are reset by ``por`` alone, so a core reset keeps them and a board reset or
a loss of PLL A lock sets every limit back to 112.

While ``ready`` is low, during the free page fill after a core reset, the
queue manager ignores ``rd_free_valid`` and ``rd_release_valid``. Such a
strobe pushes no page and changes neither ``held`` nor the credit.

``pkt_buffer``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - ``core_clk``, core reset
   * - ``wr_en``, ``wr_addr``, ``wr_data[255:0]``
     - in
     - write, check bits made inside
   * - ``rd_en``, ``rd_addr``, ``rd_tag[TAG_W-1:0]``
     - in
     - read
   * - ``rd_valid``, ``rd_data[255:0]``, ``rd_tag_out``, ``rd_sec``,
       ``rd_ded``
     - out
     - ``BUF_RD_LATENCY`` cycles after the read, data corrected
   * - ``sec_event``, ``ded_event``, ``err_addr``
     - out
     - counter events and the failing word address

``realign_reader``
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - ``core_clk``, core reset
   * - ``eligible[7:0]``
     - in
     - from the port schedulers
   * - ``busy[7:0]``, ``inflight[7:0]``
     - out
     - frame in progress, grant in the pipeline
   * - ``desc_valid``, ``desc_head``, ``desc_pop``, ``desc_pop_port``
     - in, in, out, out
     - descriptor heads
   * - ``rd_link_en``, ``rd_link_page``, ``rd_link_next``
     - out, out, in
     - link read
   * - ``buf_rd_en``, ``buf_rd_addr``, ``buf_rd_tag``, ``buf_rd_valid``,
       ``buf_rd_data``, ``buf_rd_tag_out``, ``buf_rd_ded``
     - out, out, out, in, in, in, in
     - buffer read
   * - ``rd_free_valid``, ``rd_free_page``, ``rd_free_port``
     - out
     - page freed
   * - ``rd_release_valid``, ``rd_release_port``, ``rd_release_len``
     - out
     - frame read out
   * - ``out_valid``, ``out_port``, ``out_data[255:0]``, ``out_count[5:0]``,
       ``out_sof``, ``out_eof``, ``out_bad``, ``out_len``
     - out
     - output word, byte 0 at bits 7:0, ``out_len`` on ``out_sof``
   * - ``grant_valid``, ``grant_port``
     - internal
     - every grant, for the testbench

The reader picks a port in cycle ``t`` from ``eligible`` and shows the grant
on ``grant_valid`` in ``t+1``. The grant's buffer read, link read, page free,
descriptor pop and release are all asserted in ``t+3``, and its output word,
if it has one, is on ``out_valid`` in ``t+11``. ``inflight`` of the port is
high from ``t+1`` and low again in ``t+11``, so a port is granted at most
once every 11 cycles. That is 6.8 M grants a second against the 4.5 M that a
port needs for 60-byte frames at line rate, which take up to three grants
each.

* ``rd_link_next`` is taken in the second cycle after ``rd_link_en``.
* ``buf_rd_data`` and ``buf_rd_ded`` are taken exactly ``BUF_RD_LATENCY``
  cycles after ``buf_rd_en``. ``buf_rd_tag`` carries the port, and
  ``buf_rd_valid`` and ``buf_rd_tag_out`` are only checked in simulation.
* ``rd_release_valid`` comes with the grant that emits the frame's last
  word, which is never before the frame's last page free.
* ``out_len`` is zero on every word but the first, and bytes at and above
  ``out_count`` are zero.
* A frame of any length from 1 byte is read correctly.
* A grant to a port with no frame in progress and no descriptor does
  nothing. The port scheduler never makes one.

``port_sched``
~~~~~~~~~~~~~~

``clk``, ``rst``, ``has_work`` (descriptor or frame in progress),
``in_frame`` (frame in progress),
``out_ready`` (the MAC can take a word), ``inflight``, ``shape_enable``,
``shape_rate[15:0]`` (bytes per 256 cycles), ``shape_burst[15:0]`` (bytes),
``sent_valid``, ``sent_count[5:0]`` (word emitted for this port), and the
output ``eligible``. With shaping off a port is limited only by its MAC.

``gmac``
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``por``
     - in
     - power-on, asserted asynchronously, resets the byte counts
   * - ``core_clk``, ``core_rst``
     - in
     - core side
   * - ``in_valid``, ``in_data``, ``in_count``, ``in_sof``, ``in_eof``,
       ``in_bad``, ``in_len``, ``in_ready``
     - in, out for ``in_ready``
     - the reader's output word for this port. ``in_ready`` means room for
       one more word besides any still in the reader pipeline
   * - ``tx_clk``, ``tx_rst``, ``rgmii_txc``, ``rgmii_txd[3:0]``,
       ``rgmii_tx_ctl``
     - in, out
     - transmit pins, DDR inside
   * - ``rx_clk``, ``rx_rst``, ``rgmii_rxd[3:0]``, ``rgmii_rx_ctl``
     - in
     - receive pins, DDR inside
   * - ``rx_valid``, ``rx_ready``, ``rx_data[71:0]``, ``rx_count[3:0]``,
       ``rx_end``, ``rx_bad``
     - out, in, out
     - received bytes for the return path, ``rx_clk`` domain
   * - ``rx_open``
     - in
     - write side of the receive FIFO open (its ``wr_active``)
   * - ``ev_tx_ok``, ``ev_tx_cut``, ``ev_tx_drop``
     - out
     - ``core_clk`` pulses: frame sent, frame cut off, bad frame dropped
   * - ``ev_rx_ok``, ``ev_rx_fcs``, ``ev_rx_len``, ``ev_rx_err``,
       ``ev_rx_overrun``
     - out
     - ``core_clk`` pulses, one per received frame (*MAC receive*)
   * - ``tx_bytes[31:0]``, ``rx_bytes[31:0]``
     - out
     - ``core_clk`` copies of the byte counts of good frames

``link_tx``
~~~~~~~~~~~

``ltx_eclk`` and ``rst`` in, ``ltx_clk`` out, pins ``ltx_clk_pin`` and
``ltx_data_pin[17:0]``. In ``ltx_clk``: ``credit_limit[8]``, ``accepted[8]``,
``epoch``, ``generation``, ``fwd_locked``, ``peer_seen``, ``peer_locked``
and ``fallback`` (synchronized from ``link_rx``, they drive the host-lock
flop and the return training rule of *Training*), ``resp_valid``,
``resp_ready``, ``resp_word[63:0]``, and ``seg_valid``, ``seg_ready``,
``seg_word[71:0]`` for return segments.

``link_tx`` computes the header check of every header word it sends, so
``resp_word`` and the header in ``seg_word`` need none, and bits 71:64 of a
segment header are ignored. Once ``link_tx`` takes a SEG header it takes the
segment's ``ceil(n/9)`` payload words in the following cycles, so the return
buffer must offer a segment only when it holds all of it and keep
``seg_valid`` high up to its last payload word. The word logic is in
``link_tx_core``, and the host-lock flop in ``link_tx_host_lock`` below it.

``return_buffer``
~~~~~~~~~~~~~~~~~

In ``ltx_clk`` with ``ltx_rst``: ``in_valid[7:0]``, ``in_ready[7:0]``,
``in_word[8]`` and ``in_open[7:0]`` from the eight receive FIFOs (their
``rd_valid``, ``rd_ready``, ``rd_data`` and ``rd_active``), ``seg_valid``,
``seg_ready`` and ``seg_word[71:0]`` to ``link_tx``, and the pulses
``ev_overrun[7:0]`` and ``ev_cut[7:0]``, which cross into ``core_clk``
through ``pulse_sync`` in the top level. The section *Return path* gives
the rules.

``link_rx``
~~~~~~~~~~~

Pins ``lrx_clk_pin`` and ``lrx_data_pin[17:0]``, ``rst`` in, ``lrx_clk``
out. In ``lrx_clk``: ``seg_valid``, ``seg_ready``, ``seg_entry``
(``seg_entry_t``), ``ctrl_valid``, ``ctrl_ready``, ``ctrl_word[63:0]``,
``locked``, ``peer_seen``, ``peer_locked``, ``fallback``, and the pulses
``ev_hcheck``, ``ev_crc``, ``ev_len``, ``ev_overflow``.

``reg_bus``
~~~~~~~~~~~

Every port is in ``core_clk`` and every flop is reset by ``por`` only. The
register map is in the interface document.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``por``
     - in
     - ``core_clk``, power-on reset
   * - ``core_rst``
     - in
     - steps ``epoch`` as it asserts, refuses a page limit write while high
   * - ``ctrl_valid``, ``ctrl_ready``, ``ctrl_word[63:0]``
     - in, out, in
     - CTRL word without its check, from the control FIFO
   * - ``resp_valid``, ``resp_ready``, ``resp_word[63:0]``
     - out, in, out
     - RESP word without its check, to the response FIFO
   * - ``soft_lrx``, ``soft_core``, ``soft_tx``, ``soft_ltx``,
       ``soft_rx[7:0]``
     - out
     - one-cycle pulses, stretched by ``clock_reset``
   * - ``limit_wr``, ``limit_wr_port[2:0]``, ``limit_wr_value[7:0]``
     - out
     - page limit write. ``limit_wr`` is a one-cycle pulse, port and value
       are held until ``limit_wr_done``, and no second write is issued
       before it
   * - ``limit_wr_done``, ``limit_wr_ok``
     - in
     - one-cycle answer, ``limit_wr_ok`` valid with it
   * - ``limit[8]``
     - in
     - page limits held by ``queue_manager``
   * - ``shape_enable[7:0]``, ``shape_rate[8]``, ``shape_burst[8]``
     - out
     - shaper settings, ``[15:0]`` each
   * - ``ev_lrx[3:0]``
     - in
     - link receiver pulses ``{overflow, len, crc, hcheck}``
   * - ``ev_tx_ok[7:0]``, ``ev_tx_cut[7:0]``, ``ev_tx_drop[7:0]``,
       ``ev_rx_ok[7:0]``, ``ev_rx_fcs[7:0]``, ``ev_rx_len[7:0]``,
       ``ev_rx_err[7:0]``, ``ev_rx_overrun[7:0]``
     - in
     - MAC pulses
   * - ``ev_ret_overrun[7:0]``, ``ev_ret_cut[7:0]``
     - in
     - return path pulses
   * - ``disc_valid``, ``disc_port[2:0]``, ``disc_cause[2:0]``
     - in
     - one discard, causes 0 to 4
   * - ``tx_bytes[8]``, ``rx_bytes[8]``
     - in
     - byte counts from the MACs, ``[31:0]`` each, read as they are
   * - ``sec_event``, ``ded_event``, ``err_addr``
     - in
     - buffer errors, ``err_addr`` (``waddr_t``) valid with ``ded_event``
   * - ``epoch[3:0]``
     - out
     - credit epoch
   * - ``core_ready``, ``fwd_locked``, ``pll_a_locked``, ``pll_b_locked``,
       ``lrx_lost``, ``rx_lost[7:0]``
     - in
     - status bits, already in ``core_clk``
   * - ``mdc``, ``mdio_out``, ``mdio_oe``, ``mdio_in``
     - out, out, out, in
     - MDIO, the top level makes the tristate

The queue manager must answer every ``limit_wr`` while ``core_rst`` is low.
If ``core_rst`` asserts before the answer, ``reg_bus`` stops waiting and
answers the request as refused.

The 126 counters (six global and fifteen a port) are kept in a LUT RAM of
128 slots and brought up to date one at a time. Slot ``{port, kind}`` holds
a port counter and slot ``{n, 15}`` global counter ``n``. Every counter
input has its own 8-bit LFSR event count (x^8 + x^6 + x^5 + x^4 + 1,
period 255), and a slot adds the events since its last visit, at most 254.
A scan visits the slots in turn, and a counter access takes a visit in its
decode cycle, which gives the read outcome of the interface document. The
store is cleared by the first scan after ``por``, so ``ctrl_ready`` stays
low for 128 cycles after ``por`` is released.

An input is safe while fewer than 255 events fall between the visit that
wrote a slot and the visit that reads it:

* The scan comes round every 128 cycles. A host slot holds it for one
  cycle, and host slots are at least 20 cycles apart, so at most 7 fall in
  one round (eight would need 140 cycles from the first to the last, and
  such a round lasts 136) and visits are at most 135 cycles apart.
* A visit up to three cycles after another visit of the same slot reads the
  entry from before that visit, so the window is at most 138 cycles.
* SEC and DED (one buffer read per cycle) and the link counters (through
  ``pulse_sync``) can pulse in every cycle, 138 events in a window. MAC
  and return path events are at least one frame apart.

138 is inside 254. The 7-bit count of the 64-slot store took at most 126
events, which one event per cycle exceeds in a 128-cycle round, so the count
grew to 8 bits. The unit testbench checks every visit against 254 cycles and
measured a widest window of 137 with every input pulsing at once.

Unit growth
~~~~~~~~~~~

The grade-7 changes may grow no unit by more than 10 % in LUTs or in EBRs
over release 1.0 (commit ``f1c62a5``). ``make units`` synthesizes the tree
with its hierarchy kept (``synth_ecp5 -nowidelut -noflatten``), assigns
every cell to one row by its instance path and compares the rows with
``runs/units/f1c62a5-baseline.json``. LUTs are counted as LUT4 plus two for
every ``CCU2C`` and every ``TRELLIS_DPR16X4``. Flip-flops are reported
beside them and not judged.

.. list-table:: Rows and the instances they hold
   :header-rows: 1

   * - Row
     - Instances under ``hornfels_top``
   * - link receiver
     - ``u_lrx``
   * - link transmitter and return buffer
     - ``u_ltx``, ``u_ret``
   * - segment packer
     - ``u_core.u_packer``
   * - packet buffer
     - ``u_core.u_buf``
   * - page allocator and descriptor queues
     - ``u_core.u_qm``
   * - realigning reader
     - ``u_core.u_reader``
   * - port scheduler
     - ``u_core.g_port[n]``, eight instances
   * - MAC
     - ``g_mac[n]`` with its receive FIFO ``u_rx_fifo`` and RXC buffer,
       eight instances
   * - register bus and MDIO
     - ``u_regs``
   * - remainder
     - every other cell: ``u_clk``, the segment FIFO, the control and
       response FIFOs, the status snapshot, the event synchronizers and the
       own cells of ``u_core`` and the top level

A register stage between a receive FIFO and the return writer must be
placed inside ``u_ret`` or ``g_mac[n]`` so that it counts in the link
transmitter or the MAC. Logic added anywhere else falls into the remainder,
which is judged by the same rule. The remainder holds 5 EBRs (the segment
FIFO), so it can take no further block RAM.

The count fails when a cell matches two rows, when a unit has the wrong
number of instances, or when the rows do not add up, cell type by cell type,
to the whole-design totals that ``stat`` in yosys gives. The growth check
fails on a file it cannot read, on a missing or extra row and on a row that
grows from zero.
