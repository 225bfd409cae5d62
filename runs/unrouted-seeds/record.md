# Seeds that do not route

One seed in four or more never finishes routing: seed 2 of grade 8 in the
release 1.0 build, seed 3 of grade 8 in the build of ef1a7d4, seed 4 of
grade 7 in run A and seeds 2 and 4 of grade 7 in run B
(`runs/grade7-registered-return`), and seeds 3 and 4 of grade 7 and seed 4
of grade 8 in the release 1.1 build. router2 on the release 1.0 netlist
finished such a seed but missed `core_clk` (`runs/router2`).

## What the router does

On a stuck seed router1 goes through most batches of 1,000 arcs in about a
second, as on a good seed, and a few batches take 20 to 745 s:

```
Info:      24000 |     4191      19808 |  138   862 |    196529|       0.84      52.75|
Info:      27000 |     5485      21514 |  359   641 |    196416|      22.22     194.12|
```

The placed wire length of a stuck seed is within 5 % of a good one, and the
global clock buffers sit on the same sites in every seed, so the placement
is not congested as a whole.

We placed seed 2 of run B again with `--debug-router` and logged every line
that came more than 0.3 s after the one before it. Until it was stopped,
after a few minutes of routing, 241 such pauses were logged, and 156 of them end in the rip-up of a
slice LSR input in one of three tiles: X91/Y64 (121 times), X84/Y67 (19)
and X77/Y63 (16). Each of those searches visits 85,000 to 250,000 routing
nodes. A second placement of the same seed, stopped before routing by a
`--pre-route` script, lists what those tiles hold. X91/Y64 and X84/Y67 each
hold a distributed RAM of the register request FIFO (`u_ctrl_fifo`, slices
A and B as storage and slice C as write port) together with flip-flops of
`reg_bus` reset by `por` in the same slices, and the tile beside X84/Y67
holds byte counters of two MACs reset by `tx_por`:

```
84 67 0  TRELLIS_COMB u_ctrl_fifo.g_lut.memory.0.11$DPRAM_COMB0
84 67 18 TRELLIS_RAMW u_ctrl_fifo.g_lut.memory.0.11$RAMW_SLICE
84 67 1  TRELLIS_FF   u_regs.cmd_address_TRELLIS_FF_Q_13 {'LSR': 'por', 'CE': 'u_ctrl_fifo.rd_pop', ...}
84 67 17 TRELLIS_FF   u_regs.saved_resp_TRELLIS_FF_Q_45  {'LSR': 'por', 'CE': 'u_regs.state[5]', ...}
```

The write enable of a distributed RAM reaches the RAM through the tile's
LSR1 and its write clock through CLK1, and nextpnr's tile check
(`slices_compatible` in its ECP5 `arch.cc`, read in the public source)
compares only the inversion of those with the flip-flops, not their nets.
These two tiles therefore need two LSR nets, two clocks and two clock
enables through the tile's few control inputs. The design has 275 distinct
LSR nets: 34 asynchronous resets (on 7,557 flip-flops) and 232 synchronous
ones that synthesis took into LSR (on 4,425 flip-flops).

This does not explain the stuck seeds by itself. The finished seed 1 of
run B has 532 flip-flops in distributed RAM tiles whose reset is not the
RAM's write enable, 58 of them in slice C, and it routed in 733 s. Our
reading is that some tiles of this kind leave the router too few ways in,
and router1 rips the same few LSR arcs up without end. That rests on the
router log and the cell lists above. Which tile property makes the
difference was not found, and the stuck seeds of the earlier builds were
not examined the same way.

## Cause

In an ECP5 logic tile the write enable of a distributed RAM is wired to the
tile's LSR1 (the Trellis database's PLC2 tile has a fixed connection from
LSR1 to the RAM's WRE inputs), and each slice picks LSR0 or LSR1 through its
own mux. A reset flip-flop in a RAM tile therefore needs LSR0, and each of
LSR0 and LSR1 is reached from only 19 wires (H02 and V00 wires and seven
global branches). The design has 1,232 distributed RAMs. The deciding
property is the size of the reset net: seven resets have more than 200 loads
(`por` 2,914, `core_rst` 1,887, `ltx_rst` 1,212, the buffer's `row_kill[0]`
1,152, `lrx_rst` 440, the trainer's `ring_clear` 423 and `tx_por` 392), and
router1 rips up a whole net when it needs a wire that net holds, so each
conflict in a RAM tile sent a few thousand arcs back to the queue.

We placed grade-7 seeds 1 and 2 of the 7b4b7f8 netlist again without
routing (the static placer gives the same placement as in the stuck
release runs) and routed the saved placements with a pre-route script that
disconnected the LSR of chosen flip-flops in RAM tiles. This changes the
logic, so it only tells where the router is held up:

| Placement | LSR cut in RAM tiles | router1 |
|---|---|---|
| seed 1 | none | 45,000 arcs after 432 s, batches up to 44 s, stopped |
| seed 1 | resets of 200 loads or fewer (296 flip-flops) | 46,000 arcs after 432 s, stopped |
| seed 1 | resets of more than 200 loads (320 flip-flops) | routed in 488 s |
| seed 1 | all (616 flip-flops) | 13,300 arcs left after 725 s, stopped |
| seed 2 | resets of more than 200 loads (367 flip-flops) | 14,193 arcs left after 931 s, batches of 93 s, stopped |
| seed 2 | all (664 flip-flops) | 32,000 arcs after 432 s, stopped |

Seed 2 kept a second hold-up. A `--debug-router` trace of it, with the
flip-flops moved as below, shows the long searches ending in the LSR inputs
of plain register-bus tiles (X82/Y61, X82/Y64, X83/Y64, X84/Y55, X90/Y64,
X91/Y61), which hold no RAM but only flip-flops on `por` (counter read
values, update counts and read entries). That placement also kept 57
command-register flip-flops on `por` in the request FIFO's RAM tiles, which
the move cannot take, and the fix below removes those.

## Fix

- `scripts/ram_tile_resets.py` runs as nextpnr's pre-route hook in
  `release_pnr.sh`. It moves every flip-flop of a reset of more than 200
  loads out of the RAM tiles, with its LUT when that feeds it in the slice,
  to the nearest free site that nextpnr's tile check accepts in a tile
  without a RAM, and writes one line per seed into the release summary.
  A flip-flop fed by the RAM itself cannot leave its slice and is counted as
  left.
- The register bus's command registers (`cmd_tag`, `cmd_write`,
  `cmd_address`, `cmd_data`), loaded straight from the request FIFO's LUT
  RAM, no longer have a reset, so nothing is left in a RAM tile on a big
  reset.
- `make test-ram-tile` (in CI) plants reset flip-flops in a LUT RAM's tile
  of a small design; the tile check passes after the move and fails without
  it.

A first version moved every flip-flop whose LSR was not the write enable,
small resets included (289 moved, 327 left). It routed seed 1 in a full run
(849 s of routing, `core_clk` 75.47 MHz, `ltx_sclk` 120.70 MHz) but left
the RAM-fed flip-flops and moved more cells than needed, so only the big
resets are moved now.

## Result

Working-tree netlist of 295f827 (same logic, another BUILD_ID), four seeds
on each grade with `release_pnr.sh`:

| Grade | Seed | Moved (with LUT) | Farthest, tiles | router1 | core_clk | ltx_sclk | slowest rx_clk | Result |
|---|---|---|---|---|---|---|---|---|
| 7 | 1 | 127 (8) | 8 | 336 s | 81.7 | 130.4 | 153.7 | PASS |
| 7 | 2 | 206 (13) | 19 | 372 s | 80.3 | 137.2 | 155.2 | PASS |
| 7 | 3 | 159 (7) | 14 | 375 s | 83.4 | 143.3 | 156.8 | PASS |
| 7 | 4 | 159 (8) | 11 | 427 s | 82.5 | 126.8 | 137.8 | PASS |
| 8 | 1 | 168 (8) | 12 | 434 s | 91.0 | 158.1 | 172.3 | PASS |
| 8 | 2 | 163 (5) | 16 | 342 s | 92.5 | 159.5 | 158.1 | PASS |
| 8 | 3 | 113 (4) | 13 | 377 s | 92.8 | 142.0 | 164.5 | PASS |
| 8 | 4 | 209 (4) | 15 | 1,195 s | 90.1 | 146.6 | 170.4 | PASS |

All eight seeds pass every check of the release script (hold, 39 of 39
crossings, pin budgets over both grade models on grade 7, bitstream).
Before the fix, finished seeds spent 733 to 3,060 s in router1. Grade 8
seed 4 was the slow one: 21,217 arcs were left after 760 s, in batches of
20 to 24 s, and it finished after 1,195 s (1,671 s of nextpnr). So the move
clears the RAM-tile hold-up, but a slower seed remains possible; the
register-bus tiles full of `por` flip-flops are the suspect and are not
changed.

Tried and not taken: the three biggest resets (`por`, `core_rst`,
`ltx_rst`) on global buffers (DCCA) of their own. nextpnr gave them globals
4 to 6 and both grade-7 seeds routed in about 360 s, but the receive clocks
moved to other globals and the receive hold budget of ports 3 and 4 failed by
up to 4.8 ns with the committed taps, and `core_clk` was lower (76.9 and
79.9 MHz).

`placement_grade7_seed1.png` shows seed 1 of grade 7 from the table, with
LUT RAM tiles in purple, block RAMs in green and I/O in blue.

Report lines (grade 7 seed 1):

```
Info:          0 |    53256     245662 |   66   870 |         0|       2.10     336.49|
Info: Max frequency for clock '$glbnet$core_clk': 81.70 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock '$glbnet$ltx_sclk': 130.40 MHz (PASS at 120.02 MHz)
```
