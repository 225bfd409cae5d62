| grade | seed | core_clk | lrx_sclk | ltx_sclk | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | rx_clk[4] | rx_clk[5] | rx_clk[6] | rx_clk[7] | tx_clk | hold | crossings | pin budgets | bitstream | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 7 | 1 (committed) | 79.0 | 123.8 | 135.7 | 136.8 | 171.2 | 171.2 | 172.7 | 173.0 | 173.0 | 167.3 | 147.9 | 137.1 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 7 | 2 | 77.8 | 141.3 | 124.4 | 153.9 | 140.6 | 166.9 | 158.5 | 155.6 | 168.2 | 165.5 | 153.9 | 138.3 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 7 | 3 | 82.7 | 126.2 | 138.2 | 154.4 | 166.8 | 168.6 | 169.4 | 182.8 | 174.3 | 169.6 | 159.5 | 146.8 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 7 | 4 | 76.5 | 126.5 | 133.3 | 161.3 | 165.6 | 166.0 | 168.1 | 161.5 | 169.6 | 175.5 | 158.3 | 146.1 | PASS | 39 ok, 0 over | PASS | packs | PASS |

Fmax in MHz. Constraints: core_clk 75.00, lrx_sclk 120.02, ltx_sclk 120.02, rx_clk[0] 125.00, rx_clk[1] 125.00, rx_clk[2] 125.00, rx_clk[3] 125.00, rx_clk[4] 125.00, rx_clk[5] 125.00, rx_clk[6] 125.00, rx_clk[7] 125.00, tx_clk 125.00.

Grade 7: PASS. The committed seed is 1, the pin checks pass, and 4 of 4 seeds pass.
* grade 7 seed 1: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 234 of their flip-flops in those tiles; moved 234 (9 with their LUT; total 1076 tiles, farthest 13); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 7 seed 2: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 170 of their flip-flops in those tiles; moved 170 (4 with their LUT; total 593 tiles, farthest 19); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 7 seed 3: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 134 of their flip-flops in those tiles; moved 134 (12 with their LUT; total 421 tiles, farthest 29); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 7 seed 4: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 126 of their flip-flops in those tiles; moved 126 (19 with their LUT; total 398 tiles, farthest 13); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
