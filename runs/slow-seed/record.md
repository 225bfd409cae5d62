# Slow route of grade 7 seed 4

In the release 1.1 build, grade 7 seed 4 spent 1,800 s in router1 against
337 to 356 s for the other three seeds. The register-bus tiles whose
flip-flops all sit on `por` are not the cause. The placer filled the middle
EBR row (Y 46) to all 52 sites, with 39 packet-buffer EBRs and 11 queue
manager EBRs side by side, and almost two thirds of the router's search went
into arcs ending in that row and the logic rows on either side of it. A trial
floorplan that gives each of the buffer's four rows of banks its own EBR row
routed seed 4 in 306,758 arcs and 516 s with every check passing. It is now
a pre-place step of the release flow (`scripts/ebr_floorplan.py`), and
`make test-ebr-floorplan` in CI shows it holding every bank of a small
design to its row, the same check failing without it, and the script
refusing a design without the buffer's EBRs.

## What the router did

Router1 has no overuse count. It rips up whatever holds a wire that it wants,
so we compare arcs routed, rip-ups and the nodes each search visits. Seed 4
routed more arcs per batch with rip-up from the start, and every batch of
1,000 arcs took two to three times as long:

```
seed 1  Info:     200000 |    38735     160030 |   98   892 |     77904|       0.72     180.96|
seed 4  Info:     200000 |    47471     151847 |  394   565 |    104949|       1.54     490.92|
```

The first pass of seed 4 ended at 382,279 arcs and 1,000 s with 19 arcs
below slack (packer paths into `core_clk`, outside the crowded row). The
timing rip-up then set off a second pass of 154,498 arcs and 800 s, in
which the queue grew from 1,103 to 20,096 arcs before it drained:

```
Info:     19 arcs ripped up due to negative slack WNS=-0.16ns TNS=-2.53ns.
Info:      49000 |   117149     314129 |  505   495 |     20096|       3.87    1276.16|
```

We ran the release command for seeds 1 and 4 again with `--debug-router`.
Both runs repeated the release counts exactly (on seed 4, 162,988 arcs
with rip-up and 373,789 without). Every arc's sink, visited nodes and
rip-ups were tallied, and each ripped wire was traced to the net that held
it by replaying the bind and unbind lines.

| | Seed 1 | Seed 4 |
|---|---|---|
| Arcs routed | 311,949 | 536,777 |
| Nodes visited | 90.0 M | 512.4 M |
| Nodes per arc | 288 | 955 |
| Wire rip-ups | 67,746 | 198,501 |
| Arcs ending in Y 45 to 47 | 12.7 % of the nodes | 62.5 % of the nodes |
| Searches of more than 20,000 nodes | 19 | 3,621, of which 3,182 end in Y 45 to 47 |
| Arcs ending in register-bus tiles on `por` | 7.8 % of the nodes | 3.7 % of the nodes |

In Y 45 to 47 of seed 4 the nets that ripped each other up were the
buffer's own. Of the 320 M nodes spent there, the bank outputs into the row
OR (`bank_q`) took 118 M and the write data (`row_wr_word`) 76 M. Most of the
rest went to the buffer addresses, the commit descriptors and the ring
pointers of the queue manager EBRs placed between buffer EBRs. Of the 44,856
wires ripped up in those rows, 17,834 belonged to `bank_q` and 6,467 to
`row_wr_word`. The longest searches were these:

```
Routing arc 0 on net u_core.u_qm.g_ring[7].rd_ptr[3] (3 arcs total):
  sink ..... X60/Y46/JADB8_EBR
  total number of visited nodes: 153105
Routing arc 16 on net u_core.u_buf.row_zero[1] (17 arcs total):
  sink ..... X75/Y46/JRSTB_EBR
  total number of visited nodes: 145789
```

| Placement | EBRs in Y 22 | Y 46 | Y 70 | Y 82 | Arcs routed | router1 |
|---|---|---|---|---|---|---|
| grade 7 seed 1 | 50 | 42 | 37 | 18 | 311,949 | 356 s |
| grade 7 seed 2 | 49 | 45 | 40 | 13 | 315,934 | 345 s |
| grade 7 seed 3 | 50 | 46 | 34 | 17 | 318,442 | 337 s |
| grade 7 seed 4 | 43 | 52 | 27 | 25 | 536,777 | 1,800 s |
| grade 8 seed 4 | 41 | 52 | 30 | 24 | 353,926 | 594 s |

Every row has 52 EBR sites. Grade 8 seed 4, the slowest grade-8 seed of the
same build, also filled Y 46 with 35 buffer and 16 queue manager EBRs.
`congestion.png` shows the nodes visited per tile for seed 1 (left) and
seed 4 (right), full red at 1 M, with buffer EBRs outlined in green and the
other EBRs in blue.

## Trials on the seed 4 placement

Each trial ran the release command with another pre-route script.

| Change before routing | First pass | Arcs routed | router1 |
|---|---|---|---|
| none (release) | 382,279 | 536,777 | 1,800 s |
| `por` cut from the LSR of all 2,155 register-bus flip-flops (changes the logic) | 375,154 | 375,154 | 1,359 s |
| six buffer EBRs of Y 46 (X 49 to 53 and 107 to 118) moved to Y 70 | 346,933 | 347,025 | 835 s |

Without any `por` load in the register bus the first pass was as slow as
before, so those tiles are not what holds the router up. Thinning the row
helped a little. The moved EBRs were away from the worst part, because the
searches crowd around X 55 to 75 and X 88 to 105, where the queue manager
EBRs (X 55 to 64 and 91 to 105) sit among buffer EBRs.

## Floorplan trial

The buffer already groups its 14 banks into four rows in the RTL
(`row_of_bank` in `pkt_buffer.sv`, banks 0 to 3, 4 to 6, 7 to 10 and 11 to 13),
and the OR of bank outputs and the kill of forwarded reads are per row. A
`--pre-place` script put the EBRs of row r into a region of EBR row r
(Y 22, 46, 70 and 82), which leaves 20 to 28 free sites in each row for the
other 35 EBRs. Nothing else was constrained. Grade 7, all four seeds, on the
same netlist (BUILD_ID 295F827A):

| Seed | Run | Arcs routed | router1 | nextpnr | `core_clk` | `lrx_sclk` | `ltx_sclk` | `tx_clk` | slowest `rx_clk` |
|---|---|---|---|---|---|---|---|---|---|
| 4 | release | 536,777 | 1,800 s | 2,186 s | 76.5 | 126.5 | 133.3 | 146.1 | 158.3 |
| 4 | release command again | 536,777 | 1,779 s | 2,187 s | 76.5 | 126.5 | 133.3 | 146.1 | 158.3 |
| 4 | floorplan | 306,758 | 516 s | 1,020 s | 77.9 | 134.2 | 129.5 | 139.1 | 139.1 |
| 1 | release | 311,949 | 356 s | 839 s | 79.0 | 123.8 | 135.7 | 137.1 | 136.8 |
| 1 | floorplan | 300,344 | 289 s | 754 s | 79.0 | 144.6 | 135.5 | 144.1 | 147.7 |
| 2 | release | 315,934 | 345 s | 743 s | 77.8 | 141.3 | 124.4 | 138.3 | 140.6 |
| 2 | floorplan | 312,184 | 383 s | 853 s | 80.8 | 140.0 | 130.9 | 137.3 | 139.9 |
| 3 | release | 318,442 | 337 s | 790 s | 82.7 | 126.2 | 138.2 | 146.8 | 154.4 |
| 3 | floorplan | 307,106 | 278 s | 616 s | 80.7 | 143.6 | 124.3 | 141.4 | 151.9 |

Fmax is in MHz against 75, 120.02 and 125. Every floorplan run passed
`pnr_report.py` (setup and hold), `cdc_bounds.py` (39 of 39 crossings) and
`io_budget.py` with grade 7 and grade 8 delays. No floorplan seed needed a
timing rip-up round. The smallest margins are 3.6 % on `ltx_sclk`
(seed 3, 124.32 MHz) and 3.8 % on `core_clk` (seed 4), against 3.6 % and
2.0 % in the release build. The worst `lrx_sclk` went from 123.75 to
134.16 MHz.

## What was not checked

- The trial runs used a trial script. The flow's `scripts/ebr_floorplan.py`
  places the same constraint and checks the bank counts; the release build
  that follows is its first full run.
- On grade 8 only seed 4 was run with the floorplan. It routed in 305,284
  arcs and 321 s of router1 (release 353,926 arcs and 594 s), with
  `core_clk` 92.8, `lrx_sclk` 166.0, `ltx_sclk` 154.9, `tx_clk` 172.8 and
  slowest `rx_clk` 160.6 MHz, and passed the same checks with grade 8
  delays. Seeds 1 to 3 of grade 8 were not run.
- No bitstream was packed from the trial runs, and the full-length,
  coverage and netlist runs were not repeated, since the netlist did not
  change.
- The trial runs shared the machine with other builds (load 9 to 15 on 15
  cores), so their seconds are only comparable with runs of the same time.
  The rerun of the release command for seed 4 ran beside the floorplan runs
  of seeds 1 to 3 and took 1,779 s of router1. Arc counts do not depend on
  load.
- Routing a saved placement with `--no-pack --no-place` loses the LPF
  frequencies of the promoted clock nets (every clock showed 12 MHz), so
  such a route is not timing-driven like the release run. Its first pass
  on seed 4 was still 383,220 arcs, which shows that the slowness comes with
  the placement. All numbers above come from complete runs of the release
  command.
- Synthesis merges the per-row copies of `row_wr_row`, `row_rd_row`,
  `row_wr_word` and `row_kill` in `pkt_buffer.sv` into one each, so every
  write-data bit still reaches 14 EBRs in all four rows and `row_kill[0]`
  has 1,152 loads. Keeping those copies would make the floorplan's rows
  independent. This was not tried.
