# gmac out of context

We timed `gmac_core`, which is `gmac` without its pin cells, at 166 MHz on
LFE5U-85F grade 8. nextpnr cannot place the DELAYG of TXC out of context
("DELAYG 'u_txc_delay' must be connected directly to top level input or
output"), so the ODDRX1F, DELAYG and IDDRX1F cells and the short paths from
the output byte register into the ODDRs are left to the top-level run.
`scripts/ooc.sh` takes one frequency for all clocks, so `core_clk` (75 MHz in
use, 100 MHz unit target) was also run at 166 MHz.

```
SRC="rtl/hnic_pkg.sv rtl/cdc/sync_bit.sv rtl/cdc/pulse_sync.sv \
  /usr/local/share/yosys/lattice/cells_bb_ecp5.v rtl/mac/gmac_tx_ram.sv \
  rtl/mac/gmac_tx_fifo.sv rtl/mac/gmac_gearbox.sv rtl/mac/gmac_tx.sv rtl/mac/gmac_core.sv"
scripts/ooc.sh gmac_core 166 build/mac/ooc/gmac5_s1 1 -- $SRC
scripts/ooc.sh gmac_core 166 build/mac/ooc/gmac5_s2 2 -- $SRC
```

The Yosys ECP5 black-box file is read ahead of the design because `read_slang`
elaborates before `synth_ecp5` loads its cell library, and it declares
PDPW16KD, ODDRX1F, IDDRX1F and DELAYG with their parameters.

## Cause and fix

The first run gave 148 MHz for `tx_clk`. The critical path went from the head
pointer of the skid buffer, through its LUT RAM read and a 9-bit compare of
the entry code, to the state and CRC enables of the line logic (10 levels).
We made the skid buffer a shift register, so the head entry is a flop, and
decoded the entry kind (start, good end, bad end) when an entry enters it.
The last-byte test became a flag set one byte early, and the line logic acts
on a closed FIFO one cycle late, which is safe because closing also empties
the skid buffer.

On the core side the FIFO room test (a 10-bit subtract) fed the gearbox step,
its slot pop and the load of the 256-bit work register. The room flag is now
registered and allows for a write in the same cycle, which costs one of the
512 words.

The last change made the FIFO request a flop of its own. It had been a decode
of the write state, and the two state bits change together between request
and open, so the synchronized copy could have seen a false close.

| Run | Change | Seed | tx_clk MHz | core_clk MHz |
|---|---|---|---|---|
| 1 | first version | 1 | 148.13 | 127.15 |
| 2 | skid shift register, registered room | 1 | 159.16 | 170.27 |
| 3 | entry kinds decoded at the skid | 1 | 157.13 | 160.57 |
| 4 | abort registered, last byte flagged | 1 | 166.20 | 140.98 |
| 4 | same | 2 | 166.33 | 151.52 |
| 5 | request flop | 1 | 179.53 | 157.48 |
| 5 | same | 2 | 169.23 | 162.92 |

Run 5 is the current RTL. From `build/mac/ooc/gmac5_s1/pnr.log`:

```
Info: Max frequency for clock   'tx_clk': 179.53 MHz (PASS at 166.00 MHz)
ERROR: Max frequency for clock 'core_clk': 157.48 MHz (FAIL at 166.00 MHz)
Info: 	              DP16KD:       1/    208     0%
Info: 	          TRELLIS_FF:     701/  83640     0%
Info: 	        TRELLIS_COMB:    1373/  83640     1%
```

`tx_clk` meets 166 MHz on both seeds. `core_clk` misses 166 MHz on both seeds
and meets its 100 MHz unit target with more than 50% to spare. Its worst path
runs from the room flag through the gearbox step to the load of the work
register. The script exits non-zero for every run because of `core_clk`.

## Not checked

- The pin cells and the TXC delay are not placed here.
- Hold time is not reported by this flow.
- Paths between `core_clk` and `tx_clk` are the gray pointers, the handshake
  flops and the event toggles. nextpnr reports them as cross-clock paths and
  does not constrain them, and no bound on their routed delay was set here.

## Line queue for the full device

In the first placement of the whole image `tx_clk` missed 125 MHz on all
four seeds (111.4 to 122.9 MHz). The worst path of seed 1 ran from the
line state back to itself, 8.14 ns of which 5.29 ns was routing, and an
earlier trial showed the line state into the skid position registers. The
pop of the line logic drove the skid buffer, and the skid head, the peek
result and the EBR read enable all fed the line state, so the placer had
to pull each MAC between its pins on the top or bottom edge and its EBR.

The FIFO now hands the head of its skid buffer through a register into a
line queue of three flop entries, against credits that return through a
register. The line logic pops only the line queue, whose valid flag is a
flop. The peek request and address are registered on their way to the EBR,
and the peek result comes back as a registered good-end flag. The start
compares of S_WAIT are registered, and the byte count of S_DATA no longer
has the pop in its enable. Run 6 had the queue alone and lost speed to a
7-level path from the line state through the pop into the count enable,
which run 7 removed.

```
SRC="rtl/hnic_pkg.sv rtl/cdc/sync_bit.sv rtl/cdc/pulse_sync.sv \
  /usr/local/share/yosys/lattice/cells_bb_ecp5.v rtl/mac/gmac_tx_ram.sv \
  rtl/mac/gmac_tx_fifo.sv rtl/mac/gmac_gearbox.sv rtl/mac/gmac_tx.sv rtl/mac/gmac_core.sv"
scripts/ooc.sh gmac_core 200 build/closure/mac2_s1 1 -- $SRC
scripts/ooc.sh gmac_core 200 build/closure/mac2_s2 2 -- $SRC
```

The levels below were counted in the synthesized netlist of seed 1 from
the line state to the skid registers, and from the skid and EBR output
registers to the line state.

| Run | Change | Seed | tx_clk MHz at 200 | core_clk MHz | LUT4 | Flops | Levels, state to skid | Levels, skid to state |
|---|---|---|---|---|---|---|---|---|
| 5 | committed sources | 1 | 179.53 | 157.48 | 1,373 | 701 | 6 | 6 |
| 5 | same | 2 | 169.23 | 162.92 | 1,373 | 701 | | |
| 6 | line queue, registered peek and start compares | 1 | 155.21 | 186.25 | 1,444 | 819 | no path | no path |
| 6 | same | 2 | 155.28 | 168.24 | | | | |
| 7 | valid flag as a flop, count enable without the pop | 1 | 166.14 | 168.63 | 1,450 | 820 | no path | no path |
| 7 | same | 2 | 175.81 | 186.88 | 1,450 | 820 | | |

Out of context the line state was the worst path of run 5 (seed 2 ended
at the EBR read enable). In run 7 the worst path on both seeds stays at
the EBR, from the read pointer through the level subtract to the read
enable, which is placed next to the block RAM in the full device too:

```
ERROR: Max frequency for clock   'tx_clk': 166.14 MHz (FAIL at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_fifo.rd_ptr_TRELLIS_FF_Q_1.Q
Info:      setup  0.26  6.02 Source u_fifo.u_ram.u_ebr.CEB
```

`make test-mac` passed (17 passed, 0 failed), with line rate unchanged at
1.4881 Mframe/s for back-to-back 60-byte frames. A simulation check in the
FIFO reports an entry sent to a full line queue. With the credit test
taken out of the send condition in a copy of the FIFO, the MAC testbench
stopped on that check and exited 1.

The queue, the peek registers and the registered compare add five
`tx_clk` cycles (40 ns) before the preamble of a frame of up to 2,000
bytes. The change costs 77 LUT4 and 119 flops per MAC, about 620 LUT4 and 950
flops over eight. Grade 7 was not rerun, and hold is not reported
by this flow.

## Full device

The same three full runs as in the link receiver record
(`scripts/synth.sh`, then `PNR_JOBS=2 scripts/release_pnr.sh 8`) carried
run 7 of the MAC unchanged. Run 1 met `tx_clk` on all four seeds. In run 2
the worst path of both seeds was inside the line logic of MAC 0, 11 LUT
levels from the line state through the pop into its own synchronous reset,
with no routing hop longer than 0.81 ns, so the queue kept the EBR off the
path but the state logic itself was mapped deeper than out of context
(7 levels):

```
Info:   clk-to-q  0.40  0.40 Source g_mac[0].u_mac.u_core.u_tx.state_TRELLIS_FF_Q_1.Q
Info:      setup  0.29  8.34 Source g_mac[0].u_mac.u_core.u_tx.state_TRELLIS_FF_Q_3.LSR
Info: 2.66 ns logic, 5.68 ns routing
```

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| first placement, before this work | 122.9 | 111.4 | 115.1 | 115.2 |
| 1 | 128.1 | 126.5 | 126.8 | 129.1 |
| 2 | 119.9 | 124.8 | stopped | stopped |
| 3 | 127.2 | 125.8 | 127.2 | not finished |

`tx_clk` in MHz against 125 MHz. The MAC sources were the same in all
three runs, so the spread between runs 1 and 2 is the mapping and
placement of the rest of the tree. In run 3 the worst path is again the
line state into its own reset, 7.95 ns on seed 2, and the margin is a few
percent at best. Seed 4 had not finished routing when this record was
written, and its placement estimate was 119.6 MHz:

```
Info: Max frequency for clock   '$glbnet$tx_clk': 125.79 MHz (PASS at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source g_mac[4].u_mac.u_core.u_tx.state_TRELLIS_FF_Q_2.Q
Info:      setup  0.29  7.95 Source g_mac[4].u_mac.u_core.u_tx.state_TRELLIS_FF_Q_2.LSR
Info: 2.48 ns logic, 5.47 ns routing
```

The next step is a state register the synthesis can treat as one-hot, or
head flags from the line queue that take the state decode out of the pop.

## Start gate by the FIFO, one-hot line state

In the second full placement `tx_clk` made 125.8 to 127.2 MHz against
125 MHz, and the third placement, with the same MAC sources, failed on two
of three seeds (112.0 to 124.2 MHz). Its worst path ran through about 14
LUTs of the line logic, from the line state through the peek flag, the
entry decodes and the pop into a counter enable. The line state made the
start decisions itself, so it took the FIFO level, the peek result and the
skid buffer as inputs. The start, length, level compare and peek of the
next frame also took 11 of the 12 IFG cycles, which left no cycle for
another register.

We moved the start rules into a start gate next to the FIFO read port. The
gate pops the skid buffer, reads the start and length entries, compares the
level, peeks at the end entry and hands the frame to the line queue as a
start token, the data with the last byte flagged, and the end entry. A
dropped frame leaves only a drop marker. The gate works on the next frame
while the line still sends the one ahead, so the IFG no longer holds the
decision. The line state is now one-hot, seven flops, and reads only the
head of its own queue and a registered abort.

- Run 8 had the gate, the one-hot line and the EBR output register. In
  the nextpnr timing model the output register takes the EBR
  clock-to-output from 4.26 to 0.72 ns on grade 8 and from 5.05 to 0.84 ns
  on grade 7. The worst path then ran from the EBR through the pad decode
  into the skid buffer load.
- Run 9 decodes pads and entry kinds into a register stage after the EBR,
  and the skid buffer grew from four to five entries for the third read in
  flight. A trace of back-to-back 60-byte frames showed the start token
  reaching the line in the last cycle of the IFG. The credit loop held the
  line queue to one entry, and the three pads of the last word took three
  read cycles before the next start.
- Run 10 hands a decision on in the cycle it is made and has a line queue
  of six, so the gate runs two entries ahead of the line. The line now
  takes the start token at least three cycles before the IFG ends. The
  decision reached the byte count enable, and grade 7 fell to 186 MHz.
- Run 11 loads the byte count in G_LEN_HI and gives back the skid slot of
  a pad from the register stage.
- Run 12 adds a register without logic between the line byte and the
  outputs, so the line state need not sit at the pins (see the floorplan
  runs below).
- Run 13 carries word numbers instead of entry positions through the
  prefetch, because the gate needs the position of a start only, and a
  start is entry 0 of its word. That saves 16 flops.

All runs used `gmac_core.sv` and `gmac_gearbox.sv` of commit 3eed635 with
the new transmit files, at 190 MHz, about 50 % above 125 MHz:

```
SRC="rtl/hnic_pkg.sv rtl/cdc/sync_bit.sv rtl/cdc/pulse_sync.sv \
  /usr/local/share/yosys/lattice/cells_bb_ecp5.v rtl/mac/gmac_tx_ram.sv \
  rtl/mac/gmac_tx_fifo.sv rtl/mac/gmac_gearbox.sv rtl/mac/gmac_tx.sv rtl/mac/gmac_core.sv"
SPEED=8 scripts/ooc.sh gmac_core 190 build/txmargin/ooc/final2_g8_s1 1 -- $SRC
SPEED=8 scripts/ooc.sh gmac_core 190 build/txmargin/ooc/final2_g8_s2 2 -- $SRC
SPEED=7 scripts/ooc.sh gmac_core 190 build/txmargin/ooc/final2_g7_s1 1 -- $SRC
SPEED=7 scripts/ooc.sh gmac_core 190 build/txmargin/ooc/final2_g7_s2 2 -- $SRC
```

| Run | Change | Grade 8, seed 1 | Grade 8, seed 2 | Grade 7, seed 1 | Grade 7, seed 2 | LUTs | Flops |
|---|---|---|---|---|---|---|---|
| 7 | committed sources | 166.14 | 175.81 | 150.01 | 151.72 | 1,450 | 820 |
| 8 | start gate, one-hot line, EBR output register | 209.73 | 208.86 | 171.61 | 173.16 | 1,428 | 813 |
| 9 | decode register, skid of five | 220.80 | 214.04 | 190.51 | 200.52 | 1,458 | 863 |
| 10 | decision pushed at once, line queue of six | 199.00 | 210.48 | 186.25 | 186.29 | 1,491 | 897 |
| 11 | byte count loaded early, pad slot from s3 | 237.19 | 217.53 | 206.14 | 197.90 | 1,491 | 893 |
| 12 | output register stage | 232.67 | 223.11 | 191.79 | 174.73 | 1,493 | 903 |
| 13 | word numbers in the prefetch | 220.07 | 235.24 | 198.14 | 203.54 | 1,480 | 883 |

`tx_clk` in MHz at a 190 MHz target. LUTs are `TRELLIS_COMB` as nextpnr
counts them. Run 13 is the current RTL. It meets 190 MHz on both grades and
both seeds. Against run 7 it has 30 more LUTs (2.1 %) and 63 more flops
(7.7 %). Its worst `tx_clk` path runs from the EBR output register through
the length-entry decode (2 LUTs, 3.11 of 4.54 ns routing), and
`core_clk` made 141.6 to 168.5 MHz against its 100 MHz unit target. From
`build/txmargin/ooc/final2_g8_s1/pnr.log`:

```
Info: Max frequency for clock   'tx_clk': 220.07 MHz (PASS at 190.00 MHz)
Info:   clk-to-q  0.72  0.72 Source u_fifo.u_ram.u_ebr.DOB5
Info:      setup  0.00  4.54 Source u_fifo.length_entries_TRELLIS_FF_Q_1.DI
Info: 1.44 ns logic, 3.11 ns routing
Info: 	        TRELLIS_COMB:    1480/  83640     1%
```

### Floorplan like the full device

`scripts/ooc.sh` takes no placement constraints, so nextpnr-ecp5 was run by
hand on the synthesized netlist with the options of the script and a
pre-place script. In nextpnr 0.11 both the static and the heap placer honour
`ctx.createRectangularRegion` with `ctx.constrainCellToRegion`, and a `BEL`
attribute set with `setAttr` fixes the EBR. `ctx.getBels()` cannot be
iterated from Python in this build, so the EBR sites were found by trying
names. They are `X<x>/Y<y>/EBR<z>` in rows 22, 46, 70 and 82, and a wrong
name aborts the static placer on an assertion. The script puts the ten
output registers at the top-left corner, where PHY 0 has its pins, and the
EBR in the middle row and column:

```
ctx.createRectangularRegion("phy_corner", 4, 1, 12, 3)
outputs = 0
ebr = 0
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and name.startswith(("u_tx.txd_", "u_tx.tx_en_", "u_tx.tx_er_")):
        ctx.constrainCellToRegion(name, "phy_corner")
        outputs += 1
    if name == "u_fifo.u_ram.u_ebr":
        cell.setAttr("BEL", "X62/Y46/EBR2")
        ebr += 1
if outputs != 10 or ebr != 1:
    raise RuntimeError("floorplan: %d output registers and %d EBRs matched" % (outputs, ebr))
```

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 190 --seed 1 \
  --placer static --pre-place floorplan.py --json gmac_core.json --write placed.json \
  --report report.json
```

| Sources | Grade 8, seed 1 | Grade 8, seed 2 | Grade 7, seed 1 | Grade 7, seed 2 |
|---|---|---|---|---|
| run 7, committed | 121.85 | 123.50 | 107.12 | 112.99 |
| run 10 | 158.38 | 159.69 | | |
| run 12 | 232.29 | 224.16 | 190.88 | 206.19 |
| run 13 | 216.22 | 228.41 | 193.05 | 198.85 |

With the committed sources the corner and the middle alone take `tx_clk`
below 125 MHz, as in the full device. The worst path ran from a line queue
flag through the pop and the state decode to `tx_er` at the corner, 8.21 ns
of which 6.73 ns was routing. In run 10 the placer pulled the line state
toward the EBR and the path from it through the byte select to `txd` at the
corner crossed the die, which the output register of run 12 removed.

We listed every `tx_clk` net of the placed netlists whose driver and a load
are 20 tiles or more apart. With the committed sources there are 36 such
nets of up to 72 tiles, 23 of them from a LUT to a LUT. In run 13 there
are ten, the line byte, enable and error flops into the output registers,
all flop to flop. Grade 7 seed 1 adds the FIFO open flag into the LUT in
front of the line abort.

### Full device

Commit 3eed635 with the run 12 transmit files was synthesized
(`scripts/synth.sh`) and placed on grade 8 with `scripts/release_pnr.sh 8`,
four seeds side by side (74 to 85 min a seed). The run 13 change came after
this synthesis and was not placed on the full device.

| Seed | tx_clk (125) | core_clk (75) | hold | clock crossings |
|---|---|---|---|---|
| second placement, seeds 1 to 3 | 125.8 to 127.2 | 58.4 to 59.9 FAIL | pass | 23 within bound |
| 1 | 165.67 | 60.27 FAIL | pass | 23 within bound |
| 2 | 164.53 | 63.57 FAIL | pass | 23 within bound |
| 3 | 168.66 | 63.83 FAIL | pass | 23 within bound |
| 4 | 174.61 | 53.55 FAIL | pass | 23 within bound |

`tx_clk` now has 32 to 40 % margin on grade 8. `core_clk` fails as before,
on the segment FIFO path into the packer. The design has 41,109 LUTs and
20,351 flops. The second placement was made from commit 4b44db9, which
differs in the link receiver too, so its counts are not compared here. The
worst `tx_clk` paths stay inside one MAC: on seed 2 from
the peek result through the start decision into the credit count of MAC 6
(6.08 ns), and on seed 4 from the EBR of MAC 5 through the length-entry
decode (5.73 ns, 4.11 ns routing).

```
Info: Max frequency for clock   '$glbnet$tx_clk': 164.53 MHz (PASS at 125.00 MHz)
hold: PASS, post-route analysis ran and reported no violation
```

### Latency, IFG and tests

A copy of `tb_gmac` with a monitor added (not committed) measured the start
of a 60-byte frame on an idle port, from the write pointer step at the read
side to TX_EN at the `gmac_core` output. It also counted the cycles that
the line waits in S_HOLD before the IFG ends, with frames of 60 to 67, 1,500,
1,999 to 2,003, 4,096 and 9,212 bytes back to back.

| Sources | Idle port start | Spare IFG cycles, fewest | Frame periods off 12 bytes of IFG |
|---|---|---|---|
| run 7 | 10 cycles | 1 | 0 |
| run 13 | 12 cycles | 3 | 0 |

The two extra cycles are 16 ns against the 2 us bound. `make test-mac` was
run in a copy of commit 3eed635 with the new transmit files and passed
(17 passed, 0 failed), with 1.4881 Mframe/s for back-to-back 60-byte
frames. On the checkout with the MAC receive path added it passed 34 of 34.
`make tb-top-short` in the same copy passed 18 of 21, including
`latency`, `rate_64`, `rate_mixed`, `core_reset`, `domain_resets` and the
four-state check. The three failures are the case files that the top level
cannot replay yet. The `latency` test measured 64 frames at 718.0 ns
minimum, 848.6 ns mean and 892.5 ns maximum, and `rate_64` counted 89 or
90 frames a port in its 60 us window, with the line in use 99.87 to
100.08 % of the time.

The FIFO now checks in simulation that no entry is pushed into a full skid
buffer, and the line queue check moved with the queue into `gmac_tx`. With
the skid room test relaxed to six entries in a copy of the FIFO, the MAC
testbench stopped on the skid check at 629 ns and exited 1. With the
credit test taken out of the gate in a copy of `gmac_tx`, it stopped on the
line queue check at 869 ns and exited 1.

### Not checked

- Grade 7 on the full device was not run.
- Hold is not reported by the out-of-context flow, and the pin cells are not
  placed there.
- The monitor for latency and IFG spare is not part of `make test-mac`.
  The testbench checks the 84-byte period of back-to-back 60-byte frames
  and an IFG of at least 12 bytes, not the spare cycles.
- No testbench case drops a bad frame of 2,001 to about 2,040 bytes, which
  is above the whole-frame limit but still fits in the FIFO and is peeked.
