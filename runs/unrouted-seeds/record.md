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

## Fix

Not made. Candidates, none tried: flip-flops without reset where the reset
is not needed (the `reg_bus` request registers above are loaded before
they are read), synthesis that keeps synchronous resets out of LSR, or a
pre-route step (nextpnr's `--pre-route` hook can unbind and bind cells)
that moves reset flip-flops out of distributed RAM tiles whose control
inputs are all taken.
The default placer (HeAP, with its control-set awareness) was run instead
of the static one on seeds 1 and 2 of grade 7 with the netlist of 7b4b7f8,
whose static placements had both stuck. Neither finished: after 2,200 and
2,430 s of router1 they still had 139,601 and 80,898 arcs to route, with
batches of up to 117 s, and both were stopped. So the placer alone is not
the fix.

Until then a stuck seed is ended by `PNR_TIME_LIMIT` (5,400 s) and recorded
as unfinished, and with three seeds of eight stuck in the release 1.1 build
the rule of the committed seed and one other is at risk on each grade.
