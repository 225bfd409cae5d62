Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and were given only the requirements and the
plan. A second round of cases was worked through later on the same basis,
and rows T1 to T6 come from a review of the receive capture with the PHY's
receive delay and the RXD taps, given only the requirements, the budgets
and the code of that change. Rows H1 to H5 come from a review of the plan
of release 1.2 (the return link through a forward retrain, and the RGMII
delay trim) on the same basis. Rows S1 to S6 come from a review of the
shaper rule that never holds a started frame and of the return path that
takes a fragment every two cycles, given the requirements, the changed
sections and the RTL change. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that
covers it. A row stays open until
that test or run exists and passes.

Row R1 is closed as an unmet board constraint with its arithmetic in the
pin plan.
Every other row has its test or run in the repository: the link protocol
and buffer pipeline models (``make model``), the C++ model's tests
(``test-cmodeltest``), the unit benches, the top-level tests of
``tb-top-short`` (``full_queue``, ``limit_240``, ``limit_refuse``,
``length_mismatch``, ``link_loss``, ``core_reset``, ``domain_resets``,
``page_cross``, ``back_to_back``) and the record of the first full
placement.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight RGMII ports need 96 pins on the top and bottom edges, which have
       72 top pins, 14 in bank 4 and 13 configuration pins in bank 8. All
       eight clock-capable inputs of those edges are on the top, which six
       PHYs fill.
     - high
     - Bank 8 is used as user I/O after configuration. The two bottom PHYs
       take RXC on general bank 4 and bank 8 pins routed to the global
       network. With the PHY's receive clock delay on, a DELAYG of 91 and
       95 taps on their RXD and RX_CTL takes back the routed clock path.
       The board rule that every receive clock is on a clock-capable input
       is recorded as unmet for 2 of 8 ports.
     - placement of the top level (bank 8 accepted, bottom RXC on the
       global network), receive budget of every port from routed delays
       (``runs/release-1.0``), ``rx_eye_setup`` and ``rx_eye_hold``
   * - R2
     - A port empty at byte 255 of a page receives its full 28,672 bytes of
       credit and needs 114 pages against a limit of 112, so a credited
       frame is discarded.
     - high
     - The prefetched page and the reader's stop page count in the limit,
       and the window is (limit - 2) x 256 bytes, 28,160 by default.
     - full-queue test from a write pointer at byte 255
   * - R3
     - A page reused from another port still carries its old link when the
       reader enters it before the next frame commits. The reader follows
       the stale link and sends the other port's data with clean ECC.
     - high
     - The link of a page is written when the writer enters it, and the
       reader reloads its next page at every frame start.
     - buffer pipeline model, frames ending at bytes 231 and 255
   * - R4
     - A core reset alone clears the TX FIFO write pointer while the MAC
       keeps its read pointer, so the MAC sends stale bytes with a valid FCS.
     - high
     - A reset on either side of a crossing clears both pointers, the other
       side stays not ready until a reset-done handshake, and a frame in
       flight ends cut off.
     - each domain reset alone in mid-traffic, clock-crossing unit tests
   * - R5
     - A level soft-reset bit of the link receiver can never be cleared,
       because the write that would clear it arrives over that link.
     - high
     - Soft-reset bits are write-one-to-pulse, stretched in the power-on
       domain, and the register file is outside every soft-reset domain.
     - each soft reset, then a register access in the first cycle after it
   * - R6
     - After a core reset the credit counters restart while the host's sent
       counters do not, so the port never sends again.
     - high
     - A core reset makes the forward receiver drop lock, so the host sees
       a link loss and pauses. It restarts each port from the first STATUS
       word after the response to a new register request, loading
       ``sent = accepted``. The epoch still steps, to tell the host that
       frames were lost. The link protocol model showed that restarting on
       the epoch alone lets the host overrun.
     - link protocol model, core reset in mid-traffic
   * - R7
     - With a 256-page limit, 60-byte frames fill the 1,024-entry
       descriptor ring before the pages.
     - medium
     - The limit is at most 240 pages, so at most 1,015 frames fit, and
       limits summing above 896 are refused.
     - one port at limit 240 with 60-byte frames, refused limit write
   * - R8
     - The return link put the total length in the first header, long
       before it is known, and a frame of exactly 256 more bytes needs an
       empty segment for its status.
     - medium
     - Length and status go in the last header only, and a segment leaves
       only when its end is known.
     - ``test-ret`` (frames of 252, 253, 256, 260, 504, 516, 1,028 and
       1,518 bytes, bad frames, overrun and cut), the top-level
       ``rx_all_ports`` and ``rx_overrun``
   * - R9
     - Eight 512-byte LUT RAM return FIFOs cost about 3,500 LUTs that no
       unit estimate holds.
     - medium
     - Small LUT RAM crossings feed a shared return buffer of 4 EBRs.
     - ``test-ret`` full load: eight ports at line rate with 9,073 to
       9,208-byte and short frames, no overrun, at most 52 of 128 words
       held per port; the top-level ``duplex_64`` and ``duplex_mixed`` at
       full length, 1 ms at line rate both ways with no frame lost and at
       most 12 and 49 of 128 words held per port
   * - R10
     - The right-side edge clocks had no PLL reference pin.
     - medium
     - Superseded by S3. PLL B is now fed from ``core_clk``.
     - placement of the top level
   * - R11
     - A forward frame whose segments do not add up to its declared length
       had no defined outcome.
     - medium
     - The frame is discarded, counted as a length error, and its declared
       length is released as credit.
     - length-mismatch test
   * - R12
     - Two segments of one port back to back reload the held tail before
       the first has written it back.
     - medium
     - The reload takes the written-back value through a bypass.
     - buffer pipeline model, back-to-back same-port test
   * - S1
     - A discard returns the page that ``link[start page]`` names. The next
       frame of the port crosses from the start page and the reader follows
       that stale link into a page another port now owns, with a good FCS.
     - high
     - On a discard the page named by the start page's link stays with the
       port as its prefetched page. Only later pages are returned.
     - buffer pipeline model, discard tests of the reference model
   * - S2
     - A lowered limit only withholds credit, so raising another port's
       limit at once grants credit for pages still held.
     - high
     - Raised credit is granted only while the sum over ports of the largest
       of the effective limit, the pages held and the pages already credited
       is at most 896.
     - limit change under traffic test
   * - S3
     - PLL B divided 25 MHz by 5, which puts its phase detector at 5 MHz,
       below the 10 MHz minimum.
     - medium
     - PLL B takes ``core_clk`` with CLKI_DIV 5, CLKFB_DIV 16 and
       CLKOP_DIV 3 (15 MHz phase detector, 720 MHz VCO).
     - placement of the top level
   * - S4
     - Bytes sent while the link is down are never credited, so every link
       loss shrinks the host's window until a jumbo frame can never be sent.
     - high
     - After a loss the host pauses, sends a new register request, and
       restarts each port from the first STATUS word after its response,
       loading ``sent = accepted``. Bytes that never arrived are then no
       longer charged.
     - link protocol model, repeated link loss test
   * - S5
     - A page limit below 38 gives a window under 9,212 bytes, and a jumbo
       frame then never completes and never returns credit.
     - medium
     - Limits below 38 are refused.
     - refused limit write test
   * - T1
     - nextpnr gives the DCCA and the global spines no delay. Any clock delay
       of the silicon beyond its model comes straight off the receive hold
       margin, 0.69 ns on ports 0 to 2 and 0.25 ns on ports 6 and 7.
     - high
     - None in release 1.0. The figure must come from the vendor's analyser
       before the board, and the taps should become trimmable at bring-up
       (DELAYF with a register).
     - open, README known issues
   * - T2
     - With the grade 8 taps, grade 7 ports 6 and 7 keep 0.04 and -0.04 ns
       of hold margin, and a PHY with 1.0 ns of hold breaks both.
     - high for grade 7
     - A grade 7 image takes 97 and 103 taps on those ports. Grade 7 is not
       part of release 1.0.
     - ``runs/release-1.0``, grade 7 pin budget
   * - T3
     - The receive budget had no term for duty cycle distortion of RXC in
       the FPGA clock tree, which the falling-edge capture sees.
     - medium
     - +-0.1 ns (assumed) added. Grade 8 port 7 keeps 0.25 ns.
     - ``scripts/io_budget.py``
   * - T4
     - "RGMII-ID" usually turns on both PHY delays. With the PHY's transmit
       delay on as well, TXC lands about 4 ns after the data and both
       transmit margins are about -1 ns.
     - medium
     - Every document asks for the receive delay on and the transmit delay
       off (RGMII-RXID), read back over MDIO.
     - *Reset and bring-up* of the hand-off notes
   * - T5
     - A PHY without its receive delay, or frames before MDIO sets it, put
       the sampling point 0.25 ns ahead of setup on ports 0 to 2, so frames
       arrive with bad FCS.
     - medium
     - Board rule in the hand-off notes: the PHY must not link before its
       delay is set and read back.
     - none at the pins
   * - T6
     - The grade 8 release budget lists seeds 1, 3 and 4 only.
     - low
     - Seed 2 did not finish and is reported as such. The per-seed check
       fails a seed without its delay file.
     - ``runs/release-1.0``
   * - G1
     - With the return writer fed through register stages, its copy of a
       port's flags is several cycles old. A port alone with 64-byte frames
       is granted again on a stale valid and the same word is written up to
       four times, and a port at 127 of 128 words writes over its oldest
       unsent segment.
     - high
     - A port is held off after each grant until the done bit of its stage,
       toggled when the grant reaches the FIFO, comes back with the flags
       after the pop (seven cycles). Every earlier word of the port has then
       passed the region and slot counts, which a simulation check in the
       writer confirms. A port alone gets 17.1 M writes a second against
       13.9 M.
     - ``make test-ret-holdoff`` (fails on a writer without the hold-off),
       ``make test-ret``
   * - G2
     - Receive taps taken from grade-7 delays leave no setup margin on a
       grade-8 part or a fast grade-7 part, and nothing on the board tells
       the grades apart.
     - high
     - One image for both. The taps are chosen over the grade-8 and grade-7
       model delays of the same placement (22, 22, 22, 49, 57, 63, 96, 101).
       On the release 1.1 grade-7 placement they are again the best taps of
       every port, worst margin 0.07 ns on port 7.
     - ``scripts/io_budget.py`` with both models in the release build
       (``runs/release-1.1``); ``rx_eye_setup`` and ``rx_eye_hold`` with
       these taps
   * - G3
     - The growth rule counted the receive FIFOs and any new stage in a
       crossing row, so every unit would show no growth.
     - medium
     - Every cell is assigned by instance path to a unit or to the
       remainder, and the rows must add up to the whole netlist. Baseline on
       release 1.0.
     - ``runs/units/f1c62a5-baseline.txt``, ``make test-units``
   * - G4
     - The out-of-context aim of 160 MHz already failed on unchanged
       ``ltx_clk`` logic (return buffer 142.9 MHz on grade 7).
     - medium
     - Every ``ltx_clk`` unit that limits is covered. With the new writer
       and the reader keeping its empty tests as flags, and the finish
       queue as a pipeline that takes a close every cycle, the return
       buffer makes 159.0 to 169.0 MHz on three seeds, short of the aim by
       up to 0.6 % on two. The writer's port state write limits.
     - ``runs/ooc/return_buffer_grade7.md``, ``runs/grade7-registered-return``
   * - H1
     - ``link_loss`` stops the forward clock, the clock alarm resets
       ``link_rx`` after 3.41 us, ``peer_locked`` clears and the return
       link trains for the whole 93 us retrain. A port receiving 64-byte
       frames loses about 120 of them against its region of 18.
     - high
     - The host's reported return lock is held in ``link_tx_host_lock`` in
       ``ltx_clk``, set only from IDLE words decoded while locked and
       cleared only by ``ltx_rst``. The return link trains only on it or
       on the fallback timer.
     - ``fwd_loss_64`` and ``fwd_loss_mixed`` (bad header, 2 us and 10 us
       stops, core reset, RET_OVERRUN 0 on every port, no return training),
       failing with the release 1.1 rule planted (``train_rule``);
       ``forward_loss_return_runs`` in the link cases
   * - H2
     - A core reset with a 5 us return cut, and a testbench host that
       trains on the loss of its own return receiver. The FPGA relocks in
       about 75 us, before its fallback, and never trains the return link,
       so the host's receiver never relocks.
     - high
     - The host never trains on its own return loss (specification, link
       model, testbench host). The testbench keeps the old behaviour only
       as a planted fault.
     - ``double_loss_64`` and ``double_loss_mixed`` (both links back
       within 1 ms, measured), failing with ``host_trains``; the link case
       ``double_loss``
   * - H3
     - In the link model the host paused only on a training word, and a
       STATUS word from an unlocked FPGA was an error. Without training on
       a single loss the host would never pause, and liveness would pass
       through the free-choice time-out alone.
     - high
     - The model's host pauses on STATUS and IDLE words with the lock
       clear, the time-out may fire only after a return loss or a link
       transmitter reset, an assertion stops on any return training
       without one, and liveness is checked in a copy with at most two
       faults, so no later fault can rescue a stuck state.
     - ``make model``; ``make model-selftest`` rejects a host that ignores
       the STATUS lock bit and the release 1.1 training rule
       (``runs/model/link.md``)
   * - H4
     - Port 7 is trimmed from 101 to 110 taps, a reset returns the register
       to 101 while the DELAYF stays at 110, and a write of 110 steps the
       line to 119 taps while it reads 110.
     - high
     - DEL_VALUE is the release tap. The stepper shares ``por`` with the
       registers, holds LOADN low through ``por`` and busy until every
       line is back at DEL_VALUE. Soft resets reach neither.
     - ``trim_resets`` (every port trimmed, each domain reset alone in
       mid-traffic, taps written again and each DELAYF model's tap
       checked), ``tb_rgmii_trim`` in ``make test-mac``
   * - H5
     - The host stops its forward clock for 200 us. The receiver relocks 75
       to 111 us after it returns, so a 250 us fallback timer that counts
       in ``ltx_clk`` would expire in a single loss and train the return
       link.
     - medium
     - The fallback timer counts ``lrx_clk`` cycles, so it stands still
       while the host's clock is stopped, and the clock alarm's reset
       clears it.
     - ``fwd_loss_64`` and ``fwd_loss_mixed`` with a 300 us stop, no
       return training and RET_OVERRUN 0; ``make test-linkrx`` (the timer
       holds through a stop twice its limit)
   * - S1
     - ``rx_fifo_overrun`` sent runts of 5 bytes at the standard spacing,
       which the faster return path now carries, so no receive FIFO
       overran and the test failed. The PHY model also raised every gap
       below 12 bytes to 12.
     - high
     - The PHY model takes gaps down to one byte. The test sends runts
       with a one-byte preamble and gap, which overrun the return buffer,
       and accepts either overrun. ``overrun_uncounted`` is caught by
       ``pll_b_loss``, which counts frames started into a closed FIFO.
     - ``rx_fifo_overrun``, ``pll_b_loss:overrun_uncounted``
   * - S2
     - SHAPE_RATE 300 with frames of 2,000 and 2,001 bytes. The shorter
       frame starts only when whole in the TX FIFO (about 9.2 us after its
       first grant), the longer at 1,024 entries (4.7 us), so the bytes
       between preambles miss the rate by about 400 against a stated
       bound of 145.
     - medium
     - The mixed-length tolerance of *Port scheduler* adds 9.5 us at the
       rate, the longest time to fill the TX FIFO.
     - Arithmetic in *Port scheduler*. No top-level test runs mixed
       lengths on a shaped port.
   * - S3
     - The return buffer misses its out-of-context aim of 160 MHz on two
       of three grade-7 seeds (159.0 and 159.6 MHz).
     - medium
     - None in this change. The writer's state write limits, as before it,
       and the full design meets ``ltx_sclk`` on every seed of both grades.
     - ``runs/ooc/return_buffer_grade7.md``, ``runs/pnr-1.2-fixes``
   * - S4
     - A core reset empties the bucket of a port one frame in deficit, so
       across the reset the port can send a frame more than the stated
       bound.
     - low
     - *Port scheduler* states that a core reset drops the deficit and
       bounds only intervals without one.
     - Text only.
   * - S5
     - A frame dropped whole for a double-bit error is charged but never
       starts at the PHY, which breaks the tolerance between preambles.
     - low
     - The tolerance holds while no frame is dropped before its start.
     - Text only.
   * - S6
     - The budget kept the three-cycle minimum of stage E, the interface
       document did not say what a shaper write does to a frame in
       progress, and *Read side* did not say that a port alone is picked
       at most every third cycle.
     - low
     - The budget gives 9,073 bytes as the worst case (115.0 M of 120 M
       cycles), the interface document a row of *Requests that meet* and
       the SHAPE_BURST behaviour, and *Read side* the single-port rate.
     - Text only; ``rx_fragments`` and ``fragments at line rate`` in
       ``make test-ret`` run the fragment rate.
