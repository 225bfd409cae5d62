# realign_reader out of context

```
scripts/ooc.sh realign_reader 125 build/qmreader/rd_final_s1 1 -- rtl/hnic_pkg.sv rtl/core/realign_reader.sv
scripts/ooc.sh realign_reader 125 build/qmreader/rd_final_s2 2 -- rtl/hnic_pkg.sv rtl/core/realign_reader.sv
SPEED=7 scripts/ooc.sh realign_reader 125 build/qmreader/rd_final_g7_s1 1 -- rtl/hnic_pkg.sv rtl/core/realign_reader.sv
SPEED=7 scripts/ooc.sh realign_reader 125 build/qmreader/rd_final_g7_s2 2 -- rtl/hnic_pkg.sv rtl/core/realign_reader.sv
```

## Word count in the fetch stage (100 MHz target)

The first version passed 100 MHz at 113.8 MHz. Its worst path started at
the registered head descriptor, added the start byte and the length to get
the number of input words, compared that count with one to find the last
read, and ended in the write data of the per-port state RAM. We moved the
adder and the end alignment test into the fetch stage, where they are
computed from the descriptor head of the granted port and registered beside
it. The worst path then became the output byte count (the smaller of 32 and
the bytes left) and the subtraction of that count from the bytes left, again
into the state RAM, at 124.21 MHz on seed 1.

## Counts with last-word flags, one-hot arbiter (125 MHz target)

On the full device `core_clk` made 66 to 71 MHz, and a unit keeps about two
thirds of its out-of-context figure there, so the target is now 125 MHz.
The committed version at that target:

```
Info:   clk-to-q  0.40  0.40 Source fetch_busy_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.05 Source state_mem.0.5$DPRAM_COMB3.WD
Info: 2.85 ns logic, 5.20 ns routing
```

Run 1 replaces the bytes left by the output words left, the byte count of
the last output word and a flag for one word left. The input words left get
two flags, one read left and none left. Each flag for the next state is a
compare of the present count with two, made beside the decrement, so the
state write data passes no carry chain behind another. The fetch stage
forms the same fields from the descriptor head. That moved the worst path
into the round robin arbiter, where the rotating search from the last port
had become a carry chain:

```
Info:   clk-to-q  0.40  0.40 Source inflight_TRELLIS_FF_Q_7.Q
Info:    routing  0.82  4.24 Net grant_port_TRELLIS_FF_Q_LSR_LUT4_Z_A_CCU2C_A0_S1_LUT4_D_Z[1] (64,55) -> (65,57)
Info:      setup  0.00  8.30 Source pick_valid_TRELLIS_FF_CE_2.DI
Info: 3.04 ns logic, 5.26 ns routing
```

Run 2 keeps a register of the ports after the last grant and picks the
lowest requesting port among them, else the lowest requesting port. Both are
prefix ORs written as plain logic, and the pick is one-hot, so the
`inflight` update needs no decoder. The worst path moved to the fetch stage,
from `grant_port` through the 8:1 descriptor select, the word count adder
and the compare of the count with one.

Run 3 registers a one-hot copy of the grant for the descriptor select and
tests the word counts for one and two with equality logic on the adder
output, so one carry chain follows the select. The output word flags come
from the length bits alone. Run 4 is run 3 with the prefix ORs rewritten
with running variables, because Verilator `-Wall` reported `ALWCOMBORDER`
on the first form. It is the committed version, timed with
`scripts/ooc.sh`. Its worst path is still the fetch stage:

```
Info:   clk-to-q  0.40  0.40 Source grant_pick_TRELLIS_FF_Q_3.Q
Info:    routing  0.92  1.31 Net grant_pick[3] (71,64) -> (72,62)
Info:    routing  0.95  3.29 Net head[0] (72,62) -> (72,60)
Info:      setup  0.00  7.38 Source fetch_emit_first_TRELLIS_FF_Q.DI
Info: 2.49 ns logic, 4.89 ns routing
```

| Run | Change | Grade | Seed | clk MHz | LUTs | FFs | LUT RAM |
|---|---|---|---|---|---|---|---|
| committed | word count in fetch | 8 | 1 | 124.21 | 3,387 | 1,100 | 82 RAMW |
| committed | | 8 | 2 | 120.48 | 3,387 | 1,100 | 82 RAMW |
| committed | | 7 | 1 | 104.49 | 3,387 | 1,100 | 82 RAMW |
| 1 | word counts with last-word flags | 8 | 1 | 120.47 | 3,424 | 1,123 | 83 RAMW |
| 1 | | 8 | 2 | 118.86 | 3,424 | 1,123 | 83 RAMW |
| 2 | prefix-OR arbiter, one-hot pick | 8 | 1 | 131.23 | 3,404 | 1,123 | 83 RAMW |
| 2 | | 8 | 2 | 128.01 | 3,404 | 1,123 | 83 RAMW |
| 2 | | 7 | 1 | 115.55 | 3,404 | 1,123 | 83 RAMW |
| 3 | one-hot descriptor select, equality tests | 8 | 1 | 140.57 | 3,362 | 1,131 | 83 RAMW |
| 3 | | 8 | 2 | 138.91 | 3,362 | 1,131 | 83 RAMW |
| 3 | | 7 | 1 | 121.97 | 3,362 | 1,131 | 83 RAMW |
| 4 | run 3, lint-clean prefix ORs | 8 | 1 | 135.48 | 3,365 | 1,131 | 83 RAMW |
| 4 | | 8 | 2 | 139.96 | 3,365 | 1,131 | 83 RAMW |
| 4 | | 7 | 1 | 123.20 | 3,365 | 1,131 | 83 RAMW |
| 4 | | 7 | 2 | 122.82 | 3,365 | 1,131 | 83 RAMW |
| 4 | flip-flop on every port, `eligible` from `port_sched`'s rule | 8 | 1 | 133.39 | 3,374 | 2,009 | 83 RAMW |
| 4 | | 8 | 2 | 137.63 | 3,374 | 2,009 | 83 RAMW |

LUTs are the placed TRELLIS_COMB cells, which include the LUT RAMs. The
extra RAMW is the state word, which grew from 59 to 63 bits. Run 4 uses 22
LUTs fewer than the committed version and 31 more flip-flops. Runs 1 to 3
went through the same synthesis and nextpnr options as `scripts/ooc.sh`.

Out of context `eligible` is a primary input, so the loop from `inflight`
through `port_sched` back into the arbiter is not timed. The last two rows
place run 4 in a wrapper kept in the build folder, with a flip-flop on every
input and output and `eligible` formed from `inflight`, `busy` and the
registered descriptor, MAC and shaper bits as `port_sched` forms it. On
seed 1 that loop is the worst path at 7.50 ns (`desc_valid` to
`grant_port`), and on seed 2 the fetch stage is.

## Behaviour and checks

The port timing is unchanged. Every grant, read, link read, free, pop,
release and output word comes in the same cycle as before, and the reader
bench checks each of them against the reference model with its cycle. `make
test-reader` passes (104 passed, 0 failed), and every run log of the bench
is identical to that of the committed version, cycle counts included
(random seed 1: 3,000 frames, 76,126 grants, 1,396 flush grants, 155,028
cycles).

We also ran each version in lockstep with the committed RTL, in a bench kept
in the build folder that drives both with the same random eligibility,
descriptors (held until popped), link and read data and resets, and compares
every output in every cycle. Run 4 matched over 500,000 cycles (330,395
grants, 8,727 frames). A copy of run 4 whose arbiter mask took the OR of
both prefix vectors differed in 342,492 cycles, and a copy of run 2 with the
two-output-word flag set at three differed in 50,910.

## Not checked

- Hold time is not reported by this flow.
- The full device was not placed with this version.
- On grade 7 the reader makes 122.82 to 123.20 MHz, which by the two-thirds
  rule is about 82 MHz on the full device. The fetch stage remains the
  worst path. Registering each port's word count and end flags from its
  descriptor head, one cycle before any grant can fetch it, would leave only
  the select there. We estimate that at about 100 LUTs. The reader would
  then rely on `desc_head` being stable from the cycle `desc_valid` is seen
  until the pop, which the queue manager gives but the unit document does
  not yet state.
