# link_rx out of context

We timed `link_rx_core`, which is `link_rx` without its lane cells, at
160 MHz on LFE5U-85F grade 8. nextpnr cannot place DELAYF out of context
("DELAYF 'g_lane[9].u_delay' must be connected directly to top level input
or output"), so ECLKSYNCB, CLKDIVF, the 18 DELAYF and the 18 IDDRX2F are
left to the top-level run, together with the path from the IDDRX2F outputs
into the first fabric register. The unit runs at 120 MHz in service and
160 MHz is its margin target.

```
SRC="rtl/hnic_pkg.sv rtl/link_rx/link_rx_train.sv rtl/link_rx/link_rx_frame.sv rtl/link_rx/link_rx_core.sv"
scripts/ooc.sh link_rx_core 160 build/linkrx/ooc15 -- $SRC
scripts/ooc.sh link_rx_core 160 build/linkrx/ooc15s2 2 -- $SRC
scripts/ooc.sh link_rx_core 160 build/linkrx/ooc16 -- $SRC
```

## Cause and fix

The lane layer came first. Its first run gave 75.8 MHz with 3,075 LUT4 and
2,700 flops, mostly because the 16-word copy of each lane sat in flops and
an 18-input count of good lanes fed the sequencer directly. The copy moved
to one DPR16X4 per lane and the count became two registered steps. The
header check, written as the serial CRC-8 loop of the package, came out of
synthesis 16 LUTs deep, so the unit builds it as eight parities over
constant masks. A variable index into a two-dimensional history array
made a 72-to-1 mux in front of the deskew register, and a maximum over 18
lane arrivals fed the deskew delays. Each lane now has its own history, and
counts words from its marker to the last lane's, which needs no maximum.
The lane layer then reached 158.0 MHz.

With the framing the unit fell to 128.7 MHz. The worst paths were the
frame length arithmetic (a port mux, a 15-bit subtract and the length
compares in one cycle), the byte count of the last payload word feeding
the enables of the 144-bit entry register, and the mod 9 of the header
length feeding the byte enables of the last word. The length arithmetic
now starts in stage B with a forwarded copy of the port's count, the
payload registers load every cycle, and the byte enables come from the pad
register. The CRC was then the worst path, 72 data bits and 32 state bits
in one XOR tree behind the header mux, so the block share moved one stage
earlier. In the trainer the best-run compare and its increment were split
over two cycles, and the centre subtract over two more.

| Run | Change | Seed | MHz | LUT4 | CCU2C | Flops |
|---|---|---|---|---|---|---|
| 1 | lane layer, first version | 1 | 75.75 | 3,075 | 484 | 2,700 |
| 2 | block copy in LUT RAM, good lanes counted in two steps | 1 | 78.60 | 1,742 | 433 | 1,291 |
| 3 | payload counted in bytes, no divide | 1 | 84.04 | 1,743 | 414 | 1,295 |
| 4 | header check as parities over masks | 1 | 102.33 | 1,711 | 414 | 1,295 |
| 5 | history per lane | 1 | 110.28 | 1,714 | 414 | 1,295 |
| 6 | deskew delays counted, no maximum | 1 | 158.00 | 1,734 | 414 | 1,295 |
| 7 | framing added | 1 | 128.72 | 3,366 | 473 | 2,310 |
| 9 | stage B flags registered, data registers load every cycle | 1 | 140.53 | 3,360 | 452 | 2,328 |
| 11 | byte enables from the pad register | 1 | 140.83 | 3,389 | 452 | 2,319 |
| 12 | timer compares by bits, abort data not cleared | 1 | 139.61 | 3,184 | 446 | 2,319 |
| 12 | same | 2 | 140.73 | 3,184 | 446 | 2,319 |
| 13 | port count read in stage B, best run rated a cycle later | 1 | 149.61 | 3,309 | 446 | 2,335 |
| 14 | CRC split over two stages | 1 | 139.26 | 3,333 | 446 | 2,592 |
| 15 | centre subtract in its own cycle | 1 | 154.42 | 3,597 | 446 | 2,592 |
| 15 | same | 2 | 140.79 | 3,597 | 446 | 2,592 |
| 16 | unused training-failure pulse removed, as committed | 1 | 148.19 | 3,590 | 446 | 2,592 |

Runs 8 and 10 moved the length compare between stages and changed
nothing. In run 13 the worst path was the CRC tree (7 LUT levels from the
block register to the CRC register). In run 14 it was the centre subtract
of the trainer feeding the countdown register through the state mux. In
run 15 it is the output decision of stage E, 8 LUT levels from the segment
port register through the owed-abort bit of that port, ``seg_valid`` and
the frame state update:

```
Info: Max frequency for clock 'clk': 154.42 MHz (FAIL at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_frame.seg_port_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.48 Source u_frame.d_kind_TRELLIS_FF_DI_Q_LUT4_D_1_Z_TRELLIS_FF_Q.DI
Info: 	          TRELLIS_FF:    2592/  83640     3%
Info: 	        TRELLIS_COMB:    5097/  83640     6%
Info: 	        TRELLIS_RAMW:      18/  10455     0%
```

The same sources timed alone gave 152.42 MHz for `link_rx_train` and
153.44 MHz for `link_rx_frame` (run 11 sources), so each half is close to
the target and the combined unit loses about 10 MHz to placement.

## Timing and area closure

We reran the committed sources on seeds 1 and 2 (run 17) and then changed
the trainer and the framer in five steps, each timed on both seeds. The
sources of each run were copied next to its results, and the unit test
passed after every step.

```
SRC="rtl/hnic_pkg.sv rtl/link_rx/link_rx_train.sv rtl/link_rx/link_rx_frame.sv rtl/link_rx/link_rx_core.sv"
scripts/ooc.sh link_rx_core 160 build/linkrx2/r6_s1 1 -- $SRC
scripts/ooc.sh link_rx_core 160 build/linkrx2/r6_s2 2 -- $SRC
SPEED=7 scripts/ooc.sh link_rx_core 160 build/linkrx2/g7_s1 1 -- $SRC
SPEED=7 scripts/ooc.sh link_rx_core 160 build/linkrx2/g7_s2 2 -- $SRC
```

Run 17 failed on both seeds at the pad register, 8 and 9 levels from the
word register through the carry chains of the mod 9.

```
Info: Max frequency for clock 'clk': 144.01 MHz (FAIL at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_train.word_TRELLIS_FF_Q_58.Q
Info:      setup  0.00  6.94 Source u_frame.pad_TRELLIS_FF_Q_2.M
```

In run 18 the per-lane run tracking of the trainer went into a ring of 18
registers with one evaluator at its head, and the lanes are moved to their
centres by the same ring (see the specification, *Run ring*). The block pad
moved into the word stage, and stage E got a register for the owed-abort
bit of the segment's port. This took 721 LUT4 and 361 CCU2C out, but the
new register was fed through the port mux of the frame state, the header
abort and the whole owed update, 9 levels from ``e_port``. In run 19 the
frame state of a header's port is read in stage D, with the end of a
segment and a loss of lock forwarded, and the next owed bit is written out
so that only a header needs the port mux. The worst path was then the pad
table in the word stage on seed 2 (8 levels with two carry chains).

Run 20 split the pad into a table fold of the two low octal digits in the
word stage and a table over the fold and the top digit in stage B. The
same run made the lane history RAM serve both the block compare and the
deskew (each lane writes ahead by its delay) and aligned the lanes one at a
time, which removed the 4-word history flops and the per-lane alignment
counters. The lane select for the alignment came out as an 18-deep
priority chain (9 levels) and failed seed 1. Run 21 builds the select as an
AND-OR in two registered steps and registers the comparisons with it. Its
seed 1 failed at 157.48 MHz from the pointer through the read address
subtract, the LUT RAM and the block compare. Run 22 took the per-lane
sampling and delay registers off the asynchronous reset and counts the
delays in place, and run 23 reads the RAM at a registered address.

| Run | Change | Seed | MHz | LUT4 | CCU2C | DPR16X4 | Flops |
|---|---|---|---|---|---|---|---|
| 17 | committed sources | 1 | 148.19 | 3,590 | 446 | 18 | 2,592 |
| 17 | same | 2 | 144.01 | 3,590 | 446 | 18 | 2,592 |
| 18 | run ring, pad in the word stage, owed bit registered | 1 | 141.14 | 2,869 | 85 | 18 | 2,646 |
| 18 | same | 2 | 140.25 | 2,869 | 85 | 18 | 2,646 |
| 19 | header port state read in stage D, owed bit written out | 1 | 170.82 | 2,831 | 85 | 18 | 2,648 |
| 19 | same | 2 | 161.81 | 2,831 | 85 | 18 | 2,648 |
| 20 | pad folded over two stages, history RAM deskew, serial alignment | 1 | 146.11 | 2,680 | 79 | 18 | 2,248 |
| 20 | same | 2 | 153.89 | 2,680 | 79 | 18 | 2,248 |
| 21 | alignment select in two registered steps | 1 | 157.48 | 2,646 | 79 | 18 | 2,259 |
| 21 | same | 2 | 172.21 | 2,646 | 79 | 18 | 2,259 |
| 22 | lane registers without reset, delay counted in place | 1 | 171.00 | 2,621 | 79 | 18 | 2,223 |
| 22 | same | 2 | 165.76 | 2,621 | 79 | 18 | 2,223 |
| 23 | history read address from registers | 1 | 180.02 | 2,597 | 79 | 18 | 2,228 |
| 23 | same | 2 | 175.22 | 2,597 | 79 | 18 | 2,228 |

Run 23 is the state of the sources. Its worst paths run from a lane nibble
through the marker compare into the synchronous clear of a lane delay
(seed 1), and from the pad register through the byte shifter into the
entry data register (seed 2):

```
Info: Max frequency for clock 'clk': 180.02 MHz (PASS at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_train.nibble[1]_TRELLIS_FF_Q_3.Q
Info:      setup  0.29  5.55 Source u_train.lane_delay[0]_TRELLIS_FF_Q_3.LSR
Info: Max frequency for clock 'clk': 175.22 MHz (PASS at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_frame.pad_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.71 Source u_frame.c_data_TRELLIS_FF_Q_99.DI
Info: 	          TRELLIS_FF:    2228/  83640     2%
Info: 	        TRELLIS_COMB:    2943/  83640     3%
Info: 	        TRELLIS_RAMW:      18/  10455     0%
```

The same sources on grade 7 (``SPEED=7``, still asked for 160 MHz) gave
149.32 MHz on seed 1 and 152.81 MHz on seed 2. Both stay above 136 MHz,
the 160 MHz target less the 15 % of the slower grade, and 1.5 ns above
the 120 MHz of ``lrx_clk``. The worst paths are the lane delay clear
(seed 1) and the CRC compare into the frame state (seed 2).

| Run | Grade | Seed | MHz |
|---|---|---|---|
| 23 | 7 | 1 | 149.32 |
| 23 | 7 | 2 | 152.81 |

The shared evaluator makes the centring take 2,332 cycles instead of 516,
and the serial alignment up to 2,304 cycles instead of 512. The worst
retrain without the host is now 109.8 us, and the unit testbench locked in
72.4, 71.0 and 74.9 us on seed 1 and in 73.0, 71.4 and 72.1 us on seed 2
(67 passed, 0 failed each). The sweep itself did not change.

The unit is now inside its estimate of 3,000 LUTs: 2,597 LUT4, or 2,827
if each CCU2C counts as two LUTs and each DPR16X4 as four. The 18 DPR16X4
are LUT RAM, so the unit uses none of its 2 block RAMs.

## Not met, not checked

- The trainer still spends about 300 LUT4 on the per-lane block compare and
  rotation count, and about 130 on the header check and the training and
  marker compares. The framer's byte shifter and entry registers are about
  500 LUT4. We left the good-tap rule unchanged.
- The lane cells and the IDDRX2F to fabric paths are timed only in the
  top-level run.
- Hold is not reported by the out-of-context run.
- After a deskew, the history RAM returns words written under the old
  delays for up to 4 cycles. Those equal the correct words only while the
  host sends whole training blocks, which the link rules require. A host
  that broke them would cost a retrain, not a false lock, because the check
  needs three IDLE words with a good header check. No test breaks the rule.
- The register copies of stage E are checked by the unit testbench in
  every cycle of its traffic, not by a proof. Changing ``seg_owed`` to a
  constant in a copy of the framer made that check fail (30 wrong of
  37,083, 66 passed, 1 failed).

## CRC compare registered for the full device

In the first placement of the whole image `lrx_sclk` missed 120 MHz on
seeds 1 and 3 (119.7 and 119.1 MHz). The worst path ran from `crc_state`
through the 32-bit compare and the frame decision into the frame state,
8.35 ns of which 6.16 ns was routing. Out of context the same path never
showed, because the unit is placed in a small area there.

The framer now has a stage E between the CRC stage and the output stage,
which becomes stage F. Stage E registers the CRC compare against the
inverted CRC field of the header, which stage D keeps beside the CRC
register, and the three length checks of a header. It also writes the
bytes left of a header's port, so the forwarding into stage B is
unchanged, and it reads the frame state of a header's port for stage F.
Entries leave one `lrx_clk` cycle later.

We timed both versions at 200 MHz on seeds 1 and 2 (run 24 is the
committed sources of run 23) and counted LUT levels in the synthesized
netlist of seed 1, walking the Yosys JSON from the named source registers
to every register they reach. That walk is not kept in the repository.

```
SRC="rtl/hnic_pkg.sv rtl/link_rx/link_rx_train.sv rtl/link_rx/link_rx_frame.sv rtl/link_rx/link_rx_core.sv"
scripts/ooc.sh link_rx_core 200 build/closure/lrx1_s1 1 -- $SRC
scripts/ooc.sh link_rx_core 200 build/closure/lrx1_s2 2 -- $SRC
```

| Run | Change | Seed | MHz at 200 | LUT4 | Flops | Levels, `crc_state` to frame state |
|---|---|---|---|---|---|---|
| 24 | run 23 sources | 1 | 180.02 | 2,943 | 2,228 | 6 |
| 24 | same | 2 | 175.22 | 2,943 | 2,228 | 6 |
| 25 | compare and length checks in stage E | 1 | 174.31 | 3,058 | 2,371 | none (a register between) |
| 25 | same | 2 | 176.49 | 3,058 | 2,371 | none |

LUT4 here is TRELLIS_COMB as nextpnr reports it. Both run 25 seeds fail
200 MHz in the trainer, not in the framer:

```
ERROR: Max frequency for clock 'clk': 174.31 MHz (FAIL at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_train.enough_good_LUT4_B_D_LUT4_D_Z_TRELLIS_FF_DI.Q
Info:      setup  0.00  5.74 Source delay_move_TRELLIS_FF_Q_4.DI
ERROR: Max frequency for clock 'clk': 176.49 MHz (FAIL at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source ev_hcheck_LUT4_A_Z_LUT4_Z_1_D_LUT4_Z_B_LUT4_A_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.67 Source u_train.steady_TRELLIS_FF_Q_12.DI
```

In run 25 the compare itself is 5 levels from `crc_state` to
`f_crc_error` and the frame decision 5 levels from `f_crc_error`, each
between two registers. The unit testbench passed (67 passed, 0 failed).
With the forwarding of an ending segment into `f_state` deleted in a copy
of the framer, the same testbench failed (56 passed, 11 failed, register
copies 7 wrong of 37,082), so the copy check still sees the new stage.

The stage costs 115 LUT4 and 143 flops and moves the latency of a
64-byte frame by one `lrx_clk` cycle, 8.3 ns of the 2 us bound. Grade 7
was not rerun.

## Full device

We ran `scripts/synth.sh` and `PNR_JOBS=2 scripts/release_pnr.sh 8` on
the whole tree three times. The compare left the worst `lrx_sclk` paths,
but the clock still missed on every seed, now at the write side of the
segment FIFO (`u_core.u_seg_fifo`, a 32-entry `cdc_fifo` in LUT RAM). The
gray write pointer went through the full compare and the push into the
write enable of a RAM spread between the receiver and the packer:

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_seg_fifo.wr_gray_TRELLIS_FF_Q.Q
Info:    routing  1.95  7.29 Net u_core.u_seg_fifo.wr_push (74,56) -> (42,60)
Info:    routing  1.74  9.21 Net u_core.u_seg_fifo.wr_binary_LUT4_Z_2_D_LUT4_C_Z[0] (42,60) -> (80,60)
Info:      setup  0.27  9.48 Source u_core.u_seg_fifo.memory.0.45$DPRAM_COMB3.WRE
Info: 2.10 ns logic, 7.38 ns routing
```

For the second run `cdc_fifo` kept its write pointer in binary as well as
gray and registered its full flag. The path then started in the framer's
output decision and still ended at the RAM write enable, 9.65 ns on seed
1. For the third run the FIFO writes its RAM one cycle after the push from
registers and delays the pointer it sends by the same cycle (see the
specification, *Clock-domain crossings*), which adds one `lrx_clk` cycle
(8.3 ns) to the latency of every segment entry. The `cdc_fifo` testbench
passed under Icarus and Verilator after each step. Copies with the full
flag computed without the push, and with the pointer sent undelayed,
failed it (entries out of order).

| Run | Sources | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| first placement | before this work | 119.7 | 120.8 | 119.1 | 120.1 |
| 1 | CRC compare in stage E | 105.5 | 116.7 | 111.1 | 108.5 |
| 2 | and FIFO full flag registered | 103.6 | 116.5 | stopped | stopped |
| 3 | and FIFO write registered | 136.7 | 135.4 | 135.9 | not finished |

`lrx_sclk` in MHz against 120.02 MHz. The tree changed between runs
because other units were being changed at the same time, and `core_clk`
failed in every run. In run 3 the worst paths are in the trainer (seed 1)
and from the framer's `eos` flag into the registered full flag (seed 2),
both with more than 0.9 ns of slack. Seed 4 had not finished routing when
this record was written, and its placement estimate was 96.6 MHz, so it
may still fail. Hold and the clock crossings of run 3 were not looked at.

```
Info: Max frequency for clock '$glbnet$lrx_sclk': 136.67 MHz (PASS at 120.02 MHz)
Info:   clk-to-q  0.40  0.40 Source u_lrx.u_core.u_train.locked_TRELLIS_FF_Q_CE_...
Info:      setup  0.00  7.32 Source u_lrx.u_core.u_train.delay_loadn_TRELLIS_FF_Q_CE_..._TRELLIS_FF_Q_1.DI
Info: Max frequency for clock '$glbnet$lrx_sclk': 135.43 MHz (PASS at 120.02 MHz)
Info:   clk-to-q  0.40  0.40 Source u_lrx.u_core.u_frame.f_eos_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.38 Source u_core.u_seg_fifo.wr_full_TRELLIS_FF_Q.DI
```

## Margin for grade 7

In the second full placement `lrx_sclk` made 135.4 to 136.7 MHz on grade 8,
13 % above 120 MHz. Its worst paths left the unit. On seed 1 the trainer's
sequencer fed `delay_loadn` (7.32 ns, 4.94 ns of it routing), and on seed
2 the framer's `eos` flag fed the full flag of the segment FIFO (7.38 ns).
Both registers are pulled towards a far end, the 18 lane cells at the
bank 6 pins and the FIFO write side next to the core. Grade 7 is about
15 % slower, which would leave no margin. Out of context the unit made
154.5 MHz on grade 7 on both seeds, limited by the byte masking of stage
B (seed 1) and the block compare of the sweep (seed 2).

We changed the unit in five steps and timed each on seeds 1 and 2 on both
grades, still asked for 160 MHz:

1. LOADN, MOVE and ALIGNWD leave the trainer through one more register,
   and the settling waits are one cycle longer (a tap takes 46 cycles, an
   ALIGNWD pulse is followed by 10). Segment entries leave `link_rx_core`
   from an output register, which the framer sees as one more FIFO entry.
2. The eight check parities are summed in four registered parts of 16 bits
   from the history RAM output. The byte enables and the byte count of the
   next payload word are registered with `final_word`. The marker flags
   and their OR are registered, so the deskew window runs a cycle late.
3. The history read address is a register, and the flags of the sampling
   window are decoded a cycle ahead.
4. The run ring is cleared while a sweep loads tap 0, instead of masking
   its head during the first rating, and the increment and compare of the
   entry behind the head are registered as it moves up.
5. After the first full placement below: a failed lock check leaves
   through a RESTART state that clears the timer, so the word flags no
   longer reach the timer, the deskew judge reads a registered all-seen
   flag, and `ev_overflow` is decided a cycle after the drop from
   registers.

```
S=build/linkfix/after5
SRC="$S/hnic_pkg.sv $S/link_rx/link_rx_train.sv $S/link_rx/link_rx_frame.sv $S/link_rx/link_rx_core.sv"
scripts/ooc.sh link_rx_core 160 build/linkfix/ooc/after5_g8_s1 1 -- $SRC
SPEED=7 scripts/ooc.sh link_rx_core 160 build/linkfix/ooc/after5_g7_s2 2 -- $SRC
```

The sources of each step were copied under `build/linkfix/` before the
run, and the four seed and grade pairs ran side by side. `ooc.sh` stops
with an error when a run misses 160 MHz, so those figures were read from
the nextpnr log.

| Run | Change | Grade 8, seed 1 | Grade 8, seed 2 | Grade 7, seed 1 | Grade 7, seed 2 | LUT4 | Flops |
|---|---|---|---|---|---|---|---|
| 26 | sources of run 25 | 174.31 | 176.49 | 154.54 | 154.51 | 3,058 | 2,371 |
| 27 | step 1 | 165.78 | 174.67 | 150.76 | 154.51 | 3,006 | 2,593 |
| 28 | step 2 | 167.34 | 170.97 | 153.40 | 152.63 | 3,039 | 2,666 |
| 29 | step 3 | 178.28 | 186.85 | 158.96 | 156.01 | 3,004 | 2,668 |
| 30 | step 4 | 180.38 | 181.55 | 166.44 | 162.10 | 3,023 | 2,677 |
| 31 | step 5 | 183.18 | 192.49 | 156.69 | 167.73 | 3,012 | 2,697 |

MHz against 160 MHz. Step 1 shows nothing out of context, because there
the lane cells and the FIFO are not placed. Run 30 met 160 MHz on grade 7
on both seeds. Run 31, the sources as they stand, missed it on seed 1 at
156.69 MHz, in the sequencer's decode into a clock enable, and made
167.73 MHz on seed 2, where the worst path is the header pad table into
the byte enables:

```
ERROR: Max frequency for clock 'clk': 156.69 MHz (FAIL at 160.00 MHz)
Info:      setup  0.00  6.38 Source u_train.enough_good_LUT4_D_Z_LUT4_Z_2_D_TRELLIS_FF_Q_CE_TRELLIS_FF_CE.CE
Info: 1.50 ns logic, 4.88 ns routing
Info: Max frequency for clock 'clk': 167.73 MHz (PASS at 160.00 MHz)
Info:   clk-to-q  0.46  0.46 Source u_train.word_fold_TRELLIS_FF_Q_3.Q
Info: 1.86 ns logic, 4.11 ns routing
```

The unit gained 326 flops and lost 46 LUT4. Entries reach the segment FIFO
one `lrx_clk` cycle (8.3 ns) later, and the worst retrain without the host
grew from 109.8 to 111.4 us (128 cycles in the sweep, 63 in the wait at
tap 0). The unit testbench passed after each step, 112 checks in the last.

### Full device on grade 7

Out of context the unit cannot show the paths to the lane cells and the
segment FIFO, so we placed the whole design on grade 7. The tree of commit
3eed635 was taken with `git archive`, and for the later runs its
`rtl/link_rx` and `rtl/hnic_pkg.sv` were replaced by the new ones. The
other units are those of the commit, so `core_clk` fails as it does on
grade 8.

```
scripts/synth.sh synth
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 --placer static \
  --lpf constraints/hornfels.lpf --json synth/hornfels_top.json --report g7_s1.json --log g7_s1.log
```

| Sources | `lrx_sclk`, seed 1 | `lrx_sclk`, seed 2 | `ltx_sclk`, seeds 1 and 2 |
|---|---|---|---|
| commit 3eed635 | 115.62 FAIL | 110.99 FAIL | 143.86, 141.28 |
| steps 1 to 4 | 125.31 | 122.46 | 149.86, 137.10 |
| steps 1 to 5 | 130.01 | 135.45 | 147.36, 154.51 |

MHz against 120.02 MHz. With the committed sources the worst path on both
seeds ran from the word register of the trainer into stage B of the
framer, 8.65 and 9.01 ns with 6.5 to 6.9 ns of routing. With steps 1 to 4
it moved to the sequencer's timer, through the lock check flags (seed 1),
and to `ev_overflow` from the output decision of stage F (seed 2):

```
Info: Max frequency for clock '$glbnet$lrx_sclk': 125.31 MHz (PASS at 120.02 MHz)
Info:      setup  0.00  7.98 Source u_lrx.u_core.u_train.word_marker_LUT4_A_D_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_CCU2C_S0_B0_LUT4_D_Z_TRELLIS_FF_Q.DI
Info: 2.33 ns logic, 5.65 ns routing
Info: Max frequency for clock '$glbnet$lrx_sclk': 122.46 MHz (PASS at 120.02 MHz)
Info:   clk-to-q  0.46  0.46 Source u_lrx.u_core.u_frame.e_kind_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info: 2.33 ns logic, 5.83 ns routing
```

Step 5 took both paths apart, and `lrx_sclk` then closed on grade 7 with
8 % and 13 % to spare, against 13 % for the committed sources on grade 8.
On both seeds the worst path is now the output decision of stage F into
the owed-abort register, 9 cells deep:

```
Info: Max frequency for clock '$glbnet$lrx_sclk': 130.01 MHz (PASS at 120.02 MHz)
Info:   clk-to-q  0.46  0.46 Source u_lrx.u_core.u_frame.e_entry_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.69 Source u_lrx.u_core.u_frame.owed_TRELLIS_FF_Q_5.DI
Info: 2.33 ns logic, 5.36 ns routing
Info: Max frequency for clock '$glbnet$lrx_sclk': 135.45 MHz (PASS at 120.02 MHz)
Info:      setup  0.00  7.38 Source u_lrx.u_core.u_frame.owed_TRELLIS_FF_Q_3.DI
```

If more margin is needed, the next step is to decide the owed bits a cycle
later from registered drops, as `ev_overflow` now is.

## Not checked after this change

- Hold, the clock crossings and the other clocks of the grade 7 runs were
  not looked at, and no grade 8 full placement was made with the new
  sources.
- The full placements used the other units of commit 3eed635, not the
  tree as it stands, because those were being changed at the same time.
