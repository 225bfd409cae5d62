# Grade-8 closure with the receive path, runs seven to ten

Four more full placements followed run six (`runs/pnr-grade8-closure`),
each made from a commit with `scripts/release_pnr.sh` on seeds 1 to 4 side
by side, static placer, no allow-fail option. Runs eight to ten placed
grade 8 and grade 7 from the same netlist at the same time, twelve or more
nextpnr processes on the 15-core machine, so the run times below are long.

## Steps

**Run seven** (RTL of commit 286d9d2, placed from the tree of c01e35a) had
the writer's pick on registered FIFO flags, the finish-queue CRC rewind as
parity masks and three registers behind the receive pins. `ltx_sclk` met
120 MHz on every finished seed (125.0 to 131.3) and `core_clk` made 82.5
to 88.7 MHz. Seed 4 met every clock. Seeds 1 and 3 missed `rx_clk[7]`:

```
rx_clk[7]: 8.97 ns (1.66 logic, 7.31 routing)
  g_mac[7].u_mac.u_rx.in_dv at (32,72) -> 4.01 ns route to (93,43)
  -> have_data -> blocked (4 LUTs) -> lane_write -> pack_data enable
```

The receive logic of every port sits beside its crossing FIFO, next to the
return writer at x 106 to 114, because the 78-bit word to the FIFO is the
widest bundle of the receiver. Port 7's pins are at x 12 to 50 on the
bottom edge. The three registers behind the pins are free to sit anywhere
on the way, and the placer left the last one near the pins, so the route
across the die landed in front of six LUT levels. A deeper pipeline of
plain registers does not help for that reason. Seed 2 was stopped after
52 minutes in routing to free its core for run eight.

**Run eight** (commit eac9bcc) splits the receiver in two. The framing half
takes the line samples with the byte compares and the CRC term of the byte
taken a stage early, and hands data bytes and frame ends through flops to
the pack half a cycle later. Wherever the long route lands, only shallow
logic follows it. The LUT form of `cdc_fifo` also keeps its read
pointer in binary, which took a four-level gray-to-binary chain out of the
worst `ltx_sclk` path of run seven (rd_gray to the writer's s1_word). The
receive clocks came up to 124.8 MHz and more on the slowest port and 145 to
186 MHz on most. `core_clk`, whose logic did not change, fell to 74.97 and
75.54 MHz on seeds 3 and 4 on a loop between two units:

```
core_clk: 13.34 ns (3.77 logic, 9.56 routing)
  u_qm held/effective compare (page_ok, carry chain)
  -> u_packer take decision -> alloc_pop
  -> u_qm head_after_pop -> ram_read -> 11-bit ram_count adder
```

Seeds 1 and 2 were stopped after 57 minutes, still routing, with placement
estimates of 62.6 and 58.7 MHz for `core_clk`.

**Run nine** (commit a0ab204) makes `page_ok` a register, loaded with
`held < effective` for the next cycle. The margin between the next
effective limit and `held` is formed from registers, and the cycle's take
and frees only select the bound it must clear. `ram_count` selects between
precomputed sums. Both are exact retimings, and a simulation check compares
`page_ok` with the live counters in every cycle. The receiver's output
register also loads whenever it is free and a word leaves, which took the
cut decision out of its enable (the worst `rx_clk[0]` path of run eight).

Run nine met every clock on all four grade-8 seeds, with hold clean and
39 of 39 crossings within bound: `core_clk` 80.2 to 89.2 MHz, `ltx_sclk`
125.9 to 137.9, `lrx_sclk` 156.6 to 175.1, `tx_clk` 159.3 to 165.3 and the
slowest `rx_clk` 136.6 to 150.4. On the committed seed 1 the tightest paths
are:

```
ltx_sclk:  7.30 ns, slack 1.03 ns (2.38 logic, 4.93 routing)
  u_ret.u_writer.cleared -> request -> round-robin arbiter -> cut_pending
rx_clk[4]: 6.93 ns, slack 1.07 ns (1.66 logic, 5.28 routing)
  g_mac[4].u_rx_fifo.request -> lane_write
core_clk: 12.02 ns, slack 1.32 ns (2.38 logic, 9.64 routing)
  u_core.u_packer take decision -> u_qm descriptor ring of port 5
```

The grade-7 placement of the same netlist is in `runs/pnr-grade7-final`.

**Run ten** (commit 2623c6d) tried a rewrite of the return writer's
request for grade 7: the grant reached `cut_pending` through `grant_q`
and the request was registered apart from `grant_q` and the finish queue's
hold. It gained nothing. `ltx_sclk` made 137.9 and 125.8 MHz on grade-8
seeds 2 and 4 (run nine: 137.9 and 125.9) and 113.8 MHz on grade-7 seed 1,
where the worst path is now the arbiter alone, nine LUT levels from the
request to the grant. The rewrite was taken back in commit 446a83b, whose
RTL is that of a0ab204, and the other seeds of run ten were stopped.

## Results

| Run | Seed | core_clk (75) | lrx_sclk (120) | ltx_sclk (120) | tx_clk (125) | slowest rx_clk (125) | hold | crossings |
|---|---|---|---|---|---|---|---|---|
| six (967de52) | 1 to 4 | 73.9 to 88.0, FAIL on 2 | 150.1 to 170.9 | 108.3 to 122.2, FAIL on 3 | 152.5 to 164.2 | 104.8 to 134.4, FAIL on 3 | pass | 39 of 39 |
| seven (286d9d2) | 1 | 87.9 | 180.9 | 131.3 | 159.0 | 111.5 FAIL | pass | 39 of 39 |
| seven (286d9d2) | 3 | 88.7 | 155.6 | 125.0 | 160.0 | 123.4 FAIL | pass | 39 of 39 |
| seven (286d9d2) | 4 | 82.5 | 167.2 | 125.5 | 160.7 | 131.3 | pass | 39 of 39 |
| eight (eac9bcc) | 3 | 74.97 FAIL | 166.5 | 125.6 | 165.2 | 124.8 FAIL | pass | 39 of 39 |
| eight (eac9bcc) | 4 | 75.54 | 174.1 | 134.4 | 152.9 | 125.4 | pass | 39 of 39 |
| nine (a0ab204) | 1 | 83.2 | 175.1 | 136.9 | 159.3 | 144.2 | pass | 39 of 39 |
| nine (a0ab204) | 2 | 87.8 | 166.2 | 137.9 | 165.3 | 136.6 | pass | 39 of 39 |
| nine (a0ab204) | 3 | 80.2 | 161.8 | 131.1 | 160.9 | 143.7 | pass | 39 of 39 |
| nine (a0ab204) | 4 | 89.2 | 156.6 | 125.9 | 164.5 | 150.4 | pass | 39 of 39 |
| ten (2623c6d) | 2 | 81.3 | 167.3 | 137.9 | 157.6 | 140.9 | pass | 39 of 39 |
| ten (2623c6d) | 4 | 89.6 | 170.5 | 125.8 | 144.1 | 141.2 | pass | 39 of 39 |

Every clock in MHz, with its constraint in the heading. The per-clock
table of run nine, its utilisation, tightest paths and crossings are in
`report_excerpt.txt`, and `placement.png` is its seed 1.

At run nine the design uses 44,958 LUT4 (53.8 %), 28,383 flip-flops
(33.9 %), 147 of 208 EBRs, 1,232 LUT-RAM cells and 12 global clocks as
placed, 325 LUT4 more than run seven (the receiver's two halves and the
queue manager's page margin). Cells per unit are in `runs/units/a0ab204.txt`.
The queue manager grew from 3,857 to 4,160 LUTs (7.9 %), the eight MACs
went from 13,096 to 12,680 and the return buffer did not change.

No floorplan was used. Placement was the cause of the receive misses, and
the fix that held on every seed was to make the receiver tolerate a long
route anywhere behind its pins. A region keeping the receiver near its pins
was not tried, because by the same wirelength argument it would move the
long route onto the 78-bit FIFO words.

## What failed or went unchecked

- Runs eight and nine each ran about twelve nextpnr processes at once, so
  the run times (up to 3,740 s for a seed) say nothing about a quiet
  machine.
- Seeds 1 and 2 of grade 8 and seed 3 of grade 7 of run nine were stopped
  after 721 s by a mistaken kill aimed at run eight, and rerun with the
  same per-seed commands as `scripts/release_pnr.sh` from the same netlist.
  The 721 s lines in the stage times are the stopped attempts. The summary
  was then made again with `scripts/pnr_summary.py`.
- Seed 2 of run seven, seeds 1 and 2 of run eight and seeds 1 and 3 of run
  ten were stopped unfinished. Grade 7 of runs seven to nine is in
  `runs/pnr-grade7-final`.
- I/O timing at the pins was not analysed, as before.
