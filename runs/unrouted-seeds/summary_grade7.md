| grade | seed | core_clk | lrx_sclk | ltx_sclk | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | rx_clk[4] | rx_clk[5] | rx_clk[6] | rx_clk[7] | tx_clk | hold | crossings | pin budgets | bitstream | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 7 | 1 (committed) | 81.7 | 144.1 | 130.4 | 160.9 | 165.6 | 158.3 | 156.5 | 162.1 | 153.7 | 154.5 | 161.5 | 135.4 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 7 | 2 | 80.3 | 138.1 | 137.2 | 157.2 | 176.3 | 178.7 | 165.5 | 155.2 | 168.0 | 164.3 | 168.7 | 136.9 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 7 | 3 | 83.4 | 137.5 | 143.3 | 158.2 | 171.7 | 156.8 | 181.1 | 166.0 | 157.9 | 172.4 | 157.0 | 137.7 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 7 | 4 | 82.5 | 155.1 | 126.8 | 137.8 | 176.4 | 185.3 | 173.3 | 171.5 | 149.8 | 176.5 | 144.3 | 140.8 | PASS | 39 ok, 0 over | PASS | packs | PASS |

Fmax in MHz. Constraints: core_clk 75.00, lrx_sclk 120.02, ltx_sclk 120.02, rx_clk[0] 125.00, rx_clk[1] 125.00, rx_clk[2] 125.00, rx_clk[3] 125.00, rx_clk[4] 125.00, rx_clk[5] 125.00, rx_clk[6] 125.00, rx_clk[7] 125.00, tx_clk 125.00.

Grade 7: PASS. The committed seed is 1, the pin checks pass, and 4 of 4 seeds pass.
* grade 7 seed 1: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 127 of their flip-flops in those tiles; moved 127 (8 with their LUT; total 300 tiles, farthest 8); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 7 seed 2: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 206 of their flip-flops in those tiles; moved 206 (13 with their LUT; total 812 tiles, farthest 19); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 7 seed 3: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 159 of their flip-flops in those tiles; moved 159 (7 with their LUT; total 659 tiles, farthest 14); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 7 seed 4: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 159 of their flip-flops in those tiles; moved 159 (8 with their LUT; total 488 tiles, farthest 11); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
