# First grade-7 placement of the whole design

Commit 967de52, the same netlist as run six of the grade-8 closure, placed
with `scripts/release_pnr.sh 7` on seeds 1 to 4 side by side, so that the
grade-7 gap is measured beside grade 8.

| Seed | core_clk (75) | lrx_sclk (120) | ltx_sclk (120) | tx_clk (125) | slowest rx_clk (125) | rx_clk missed | hold | crossings |
|---|---|---|---|---|---|---|---|---|
| 1 | 69.7 FAIL | 141.1 | 96.4 FAIL | 129.9 | 94.6 FAIL | 3 | pass | 39 of 39 |
| 2 | 72.0 FAIL | 127.5 | 102.0 FAIL | 134.4 | 103.2 FAIL | 4 | pass | 39 of 39 |
| 3 | 76.5 | 121.4 | 108.2 FAIL | 140.0 | 94.5 FAIL | 3 | pass | 39 of 39 |
| 4 | 71.8 FAIL | 127.0 | 106.9 FAIL | 138.3 | 106.3 FAIL | 5 | pass | 39 of 39 |

Beside grade 8 on the same seeds, `core_clk` loses 7 to 13 %, `ltx_sclk`
6 to 12 % and the receive clocks 10 to 25 %. `lrx_sclk` and `tx_clk` keep
1 to 18 % and 4 to 12 % margin. The worst `core_clk` path of seed 1 is in
the reader (14.35 ns, 10.52 of it routing) and the worst `ltx_sclk` path
the finish queue's CRC rewind, which commit 286d9d2 rewrote after this
run. The same paths that miss on grade 8 miss here, so the grade-8 fixes
come first. The customer limits later pipeline growth to a tenth per unit,
and the unit counts this run starts from are in `runs/units/967de52.txt`.

Not checked: I/O timing, and grade 7 on any later commit.
