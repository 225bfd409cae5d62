| grade | seed | core_clk | lrx_sclk | ltx_sclk | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | rx_clk[4] | rx_clk[5] | rx_clk[6] | rx_clk[7] | tx_clk | hold | crossings | pin budgets | bitstream | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 (committed) | 94.6 | 147.1 | 156.2 | 177.9 | 173.1 | 194.8 | 205.0 | 204.8 | 213.8 | 207.8 | 188.2 | 152.6 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 2 | 93.2 | 153.6 | 156.2 | 202.0 | 170.0 | 185.5 | 189.9 | 192.4 | 202.5 | 212.1 | 185.8 | 161.5 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 3 | 93.7 | 164.0 | 154.8 | 180.5 | 188.6 | 202.1 | 191.9 | 194.9 | 186.3 | 204.6 | 181.8 | 164.1 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 4 | 96.2 | 139.3 | 163.3 | 178.3 | 189.7 | 203.3 | 207.7 | 180.0 | 189.8 | 190.6 | 188.9 | 158.7 | PASS | 39 ok, 0 over | PASS | packs | PASS |

Fmax in MHz. Constraints: core_clk 75.00, lrx_sclk 120.02, ltx_sclk 120.02, rx_clk[0] 125.00, rx_clk[1] 125.00, rx_clk[2] 125.00, rx_clk[3] 125.00, rx_clk[4] 125.00, rx_clk[5] 125.00, rx_clk[6] 125.00, rx_clk[7] 125.00, tx_clk 125.00.

Grade 8: PASS. The committed seed is 1, the pin checks pass, and 4 of 4 seeds pass.
* grade 8 seed 1: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 257 of their flip-flops in those tiles; moved 257 (12 with their LUT; total 1279 tiles, farthest 16); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 8 seed 2: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 137 of their flip-flops in those tiles; moved 137 (4 with their LUT; total 446 tiles, farthest 15); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 8 seed 3: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 147 of their flip-flops in those tiles; moved 147 (6 with their LUT; total 453 tiles, farthest 22); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 8 seed 4: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 96 of their flip-flops in those tiles; moved 96 (0 with their LUT; total 223 tiles, farthest 13); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
