# reg_bus out of context

We timed `reg_bus` with its `mdio_master` at 100 MHz on LFE5U-85F grade 8.

```
scripts/ooc.sh reg_bus 100 build/regarea/ooc/final_s1 1 -- rtl/hnic_pkg.sv rtl/regs/mdio_master.sv rtl/regs/reg_bus.sv
scripts/ooc.sh reg_bus 100 build/regarea/ooc/final_s2 2 -- rtl/hnic_pkg.sv rtl/regs/mdio_master.sv rtl/regs/reg_bus.sv
```

## Timing of the first version

The first run failed:

```
ERROR: Max frequency for clock 'clk': 53.79 MHz (FAIL at 100.00 MHz)
```

The read multiplexer indexed one flat array of 62 counters with
`6 + 7 * port + kind`. Synthesis turned the multiply by 7 into a
MULT18X18D (3.07 ns) in front of a 62-way select. The per-port counters were
then read through a two-dimensional view `[port][kind]`, so the port and the
offset select directly. That gave 105.59 MHz, and 106.30 MHz with the
16-cycle response hold added. The worst path then went from the registered
request address through the address decode to the enable of the response
data register, 1.65 ns of logic and 7.75 ns of routing, because the address
fans out to the whole read multiplexer.

The margin was placement noise. One more flop (the request enable after
power-on) moved the same path to 92.94 MHz:

```
ERROR: Max frequency for clock 'clk': 92.94 MHz (FAIL at 100.00 MHz)
```

We added a decode cycle. The address decode flags and the read value are
registered in it, so the control of the execute step no longer sees the
address decode, and a request takes one cycle more. A read returns the
register as it was in the decode cycle. That closed at 119.20 MHz with
4,876 LUTs, about twice the 2,500 of the resource estimate.

## Area

Of those 4,876 LUTs, the 62 counters of 32 bits took about 2,000 for their
incrementers and most of the rest went into their 62-way read multiplexer.
The unit without its counters synthesizes to 708 LUT4 and 13 CCU2C.

We moved the counts into LUT RAM, 64 entries of 39 bits (40 DPR16X4). One
entry is read, brought up to date and written back in every cycle. A scan
visits the 64 slots in turn, and a counter access takes the slot in its
decode cycle, so a read still returns the count as it was in the decode
cycle and an increment in that cycle is kept for later. Slots are numbered
`{port, kind}` for the port counters and `{n, 7}` for the six global ones, so
no multiply is needed.

Every counter input has its own free-running event count in flops. The RAM
entry holds the count and the event count it has already added, so an
update adds the difference. An entry read before the write of the previous
visit has landed still gives the right sum, because its two fields belong
together, so no forwarding is needed. Power-on clears the store in the
first scan, with the RAM output forced to zero. `ctrl_ready` stays low for
those 64 cycles.

The first version used 7-bit binary event counts and forwarded the slot in
flight. It came to 2,526 LUTs. Without the forwarding it was 2,487, just
inside the estimate, with the 62 incrementers (248 CCU2C) as the largest
part. We replaced them with 7-bit LFSRs (x^7 + x^6 + 1, period 127), which
need one LUT each, and convert the LFSR state back to a position through
one shared 128-entry table. The update was then three steps (read, convert,
add). Its worst path ran from the event state through the table into the
modulo-127 difference, 2.56 ns of logic and 5.82 ns of routing, and on
grade 7 seed 1 it missed 100 MHz:

```
ERROR: Max frequency for clock 'clk': 98.91 MHz (FAIL at 100.00 MHz)
```

Moving the difference into the add step passed grade 7 (101.35 and
111.47 MHz). We then rewrote the shaper register writes as a loop over the
ports, because the indexed write elaborated into a bit-wise multiplexer cell
that Icarus cannot simulate in the four-state netlist run. That cost 23 LUTs
and put grade 7 back below 100 MHz (97.11 and 98.44 MHz), with the
difference and the 32-bit add in series into the response data. The final
update has four steps (read, convert, subtract, add), and a counter access
takes its sum in the save cycle. The worst paths are now routing, from the
request tag to the enables of the shaper registers and from the slot select
through the 64-way event multiplexer.

```
Info:     Total LUT4s:      1824/83640     2%
Info:         logic LUTs:   1504/83640     1%
Info:         carry LUTs:     80/83640     0%
Info:           RAM LUTs:    160/10455     1%
Info:          RAMW LUTs:     80/20910     0%
clk                                        143.53 MHz  target 100.00
TRELLIS_COMB                                 1860 of 83640
TRELLIS_FF                                   1256 of 83640
TRELLIS_RAMW                                   40 of 10455
```

## Event rates

An update can add up to 126 events, so an input is safe if fewer than 127
cycles separate the visit that wrote the entry and the visit that reads it.
The scan comes round every 64 cycles. A host slot holds the scan for one
cycle, and host slots are at least 20 cycles apart (decode, execute, the
16-cycle response hold, the handshake and the next take), so at most 4 fall
in one round and visits are at most 68 cycles apart. The write of a visit
lands at the end of its fourth cycle, so a visit up to three cycles after
another visit of the same slot reads the entry from before that visit. The
window is therefore at most 71 cycles. The unit testbench checks every visit
against 126 cycles and printed a widest window of 70.

That covers one event per cycle on every input line at once, which is at
least what each source can produce:

| Input | Highest rate at `reg_bus` |
|---|---|
| `sec_event`, `ded_event` | one per cycle in a burst (one buffer read per cycle), never both |
| `ev_lrx[3:0]` | one per cycle each, because `pulse_sync` can give pulses in consecutive cycles when the link receiver pulses faster than every 4 cycles |
| `ev_tx_ok[n]` | one per 50.4 cycles (84 byte times per 60-byte frame, 1.488 M frames/s) |
| `ev_tx_cut[n]`, `ev_tx_drop[n]` | at most one per frame attempt, also through `pulse_sync` |
| `disc_valid` | one per 3 cycles (rewind, after, run), one counter each |

With every input at one event per cycle the testbench showed no loss. Only
the link counters can be short, and only by what `pulse_sync` merges before
`reg_bus`, as the interface document states.

## Runs

| Run | Seed | clk MHz | TRELLIS_COMB | FFs | RAMW |
|---|---|---|---|---|---|
| flat counter index | 1 | 53.79 | | | |
| port and kind select | 1 | 105.59 | 4691 | 2593 | |
| with response hold | 1 | 106.30 | 4709 | 2598 | |
| with response hold | 2 | 108.61 | 4709 | 2598 | |
| with request enable | 1 | 92.94 | | | |
| registered decode | 1 | 119.20 | 4876 | 2637 | |
| registered decode | 2 | 116.48 | 4876 | 2637 | |
| LUT RAM, binary event counts, forwarding | 1 | 143.27 | 2526 | 1152 | 40 |
| LUT RAM, binary event counts | 1 | 135.67 | 2487 | 1152 | 40 |
| LUT RAM, LFSR event counts | 1 | 114.04 | 1829 | 1204 | 40 |
| LUT RAM, LFSR event counts | 1 | 109.21 | 1829 | 1204 | 40 |
| LUT RAM, LFSR event counts | 2 | 117.74 | 1829 | 1204 | 40 |
| LFSR event counts, grade 7 | 1 | 98.91 | 1829 | 1204 | 40 |
| LFSR event counts, grade 7 | 2 | 101.00 | 1829 | 1204 | 40 |
| difference in the add step | 1 | 117.98 | 1837 | 1204 | 40 |
| difference in the add step | 2 | 124.94 | 1837 | 1204 | 40 |
| difference in the add step, grade 7 | 1 | 101.35 | 1837 | 1204 | 40 |
| difference in the add step, grade 7 | 2 | 111.47 | 1837 | 1204 | 40 |
| shaper writes in a loop | 1 | 122.80 | 1860 | 1204 | 40 |
| shaper writes in a loop | 2 | 114.05 | 1860 | 1204 | 40 |
| shaper writes in a loop, grade 7 | 1 | 97.11 | 1860 | 1204 | 40 |
| shaper writes in a loop, grade 7 | 2 | 98.44 | 1860 | 1204 | 40 |
| four-step update | 1 | 143.53 | 1860 | 1256 | 40 |
| four-step update | 2 | 153.33 | 1860 | 1256 | 40 |
| four-step update, grade 7 | 1 | 133.32 | 1860 | 1256 | 40 |
| four-step update, grade 7 | 2 | 139.12 | 1860 | 1256 | 40 |

The four-step update rows were the committed RTL until the receive
counters below, in `build/regarea/ooc/final_s1`, `final_s2`, `final_g7_s1`
and `final_g7_s2`. The grade-7 runs used `SPEED=7 scripts/ooc.sh` with the
same arguments.

The three LFSR runs differ among themselves only in writing the RAM data as
a concatenation instead of a named assignment pattern, which Icarus does not
accept, and in one unused parameter. The run at 109.21 MHz was not
reproduced. Its netlist was deleted before we compared it, and two repeated
place-and-route runs of a later netlist on seed 1 both gave 114.04 MHz, so
we could not tell what changed. Synthesis of one RTL gave the same netlist
in two runs.

## Not checked

Hold is not reported by this flow, and the input ports (events, status bits,
the queue manager answer, `ctrl_word`) are unconstrained out of context. The
slot lookup of a counter address is computed from `ctrl_word` as the request
is taken, so it adds a few LUT levels behind the control FIFO output in the
full design. The unit was not run in the top-level testbench after this
change, and the top-level four-state run does not elaborate at present,
because its file list has no `rtl/regs`. The LUT RAM has no reset. We
elaborated the unit alone with yosys (`proc`, as the four-state flow does)
and ran the netlist under Icarus for 300 events and one read. It returned
300 and no control output was unknown. That small check is not part of
`make test`.

## Receive counters and byte counts

The receive side added seven counters a port (RX_OK, RX_FCS_ERR,
RX_LEN_ERR, RX_ERR, RX_OVERRUN, RET_OVERRUN, RET_CUT) and a fifth discard
cause (DISC_OVERFLOW), 126 counters in all, so the store grew to 128 slots
of 40 bits. Slots are now `{port, kind}` with kinds 0 to 14 and `{n, 15}`
for the globals. TX_BYTES and RX_BYTES are not counters here. They are read
from the MACs' `core_clk` copies through the read multiplexer.

A scan round is now 128 cycles, plus up to 7 host slots, and a visit can
read an entry from three cycles before the last visit, so the window grows
to 138 cycles. The 7-bit LFSR takes at most 126 events, and SEC, DED and
the link counters can pulse in every cycle. We checked this with the 7-bit
count put back in a copy of the new RTL. The full-rate test of the unit
testbench then failed on every counter it read:

```
ERROR 208323749 ps: full rate, aimed: counter 14 at 0400 reads 59, expected 186
ERROR 208603763 ps: full rate: counter 21 at 0150 reads 81, expected 208
```

The event counts are therefore 8-bit LFSRs (x^8 + x^6 + x^5 + x^4 + 1,
period 255), and an update adds up to 254 events. The testbench now checks
every visit against 254 cycles and printed a widest window of 137. The
arithmetic is in the specification, unit `reg_bus`.

```
scripts/ooc.sh reg_bus 100 build/macrx/ooc/regs_s1 1 -- rtl/hnic_pkg.sv rtl/regs/mdio_master.sv rtl/regs/reg_bus.sv
scripts/ooc.sh reg_bus 100 build/macrx/ooc/regs_s2 2 -- rtl/hnic_pkg.sv rtl/regs/mdio_master.sv rtl/regs/reg_bus.sv
```

From `build/macrx/ooc/regs_s1/pnr.log`:

```
Info:     Total LUT4s:      3439/83640     4%
Info:         logic LUTs:   2877/83640     3%
Info:         carry LUTs:     82/83640     0%
Info:           RAM LUTs:    320/10455     3%
Info:          RAMW LUTs:    160/20910     0%
Info: Max frequency for clock 'clk': 128.16 MHz (PASS at 100.00 MHz)
```

| Run | Seed | clk MHz | TRELLIS_COMB | FFs | RAMW |
|---|---|---|---|---|---|
| four-step update, 64 slots | 1 | 143.53 | 1860 | 1256 | 40 |
| 128 slots, 8-bit LFSR, byte counts | 1 | 128.16 | 3473 | 1841 | 80 |
| same | 2 | 130.24 | 3473 | 1841 | 80 |
| same, grade 7 | 1 | 112.12 | 3473 | 1841 | 80 |
| same, grade 7 | 2 | 110.49 | 3473 | 1841 | 80 |

The worst path on both grade-8 seeds runs from the slot select through the
128-way event state multiplexer into the read register, 1.65 ns of logic
and 6.15 ns of routing.

We split the growth with yosys alone (`synth_ecp5 -nowidelut`, `stat`,
logic LUT4 only):

| Version | LUT4 | CCU2C | DPR16X4 | Flops |
|---|---|---|---|---|
| 64 slots, before this change | 1,535 | 40 | 40 | 1,256 |
| 128 slots, 7-bit LFSR (loses events) | 2,614 | 41 | 80 | 1,709 |
| 128 slots, 8-bit LFSR, no byte counts | 2,419 | 41 | 80 | 1,841 |
| committed, with byte counts | 2,877 | 41 | 80 | 1,841 |

The 7-bit row includes the byte counts. They cost 458 LUT4, for the 16
inputs of 32 bits in the read multiplexer. The eighth LFSR bit costs about
260 LUT4 and 130 flops, and the second half of the store with its event
logic about 620 LUT4 and 40 more DPR16X4 (240 LUT4 as nextpnr counts
them).

| Unit | Estimate | Now |
|---|---|---|
| Register bus and MDIO | 2,500 | 3,439 LUT4 (nextpnr total), 3,473 TRELLIS_COMB |
| Gigabit MAC with RGMII and counters, a port | 2,000 | about 1,830 LUT4 for `gmac` (record of `gmac_rx`) plus 15 counters of the store |

The register bus is 38% over its estimate. Most of the growth is counters
that the estimate splits between the MACs and the register bus: 120 of the
126 counters belong to the ports. We made no change to fit the figure.

Not checked here: hold, the unconstrained inputs as above, and the unit in
the top-level testbench, whose top level does not yet connect the new
inputs.
