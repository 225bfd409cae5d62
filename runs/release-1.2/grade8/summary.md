| grade | seed | core_clk | lrx_sclk | ltx_sclk | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | rx_clk[4] | rx_clk[5] | rx_clk[6] | rx_clk[7] | tx_clk | hold | crossings | pin budgets | bitstream | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 (committed) | 104.3 | 157.0 | 149.8 | 173.5 | 199.7 | 183.3 | 208.2 | 191.7 | 186.7 | 190.1 | 156.5 | 158.3 | PASS | 130 ok, 0 over | PASS | packs | PASS |
| 8 | 2 | 104.8 | 169.9 | 147.8 | 166.5 | 181.2 | 192.5 | 201.0 | 200.8 | 184.1 | 200.0 | 160.7 | 168.0 | PASS | 130 ok, 0 over | PASS | packs | PASS |
| 8 | 3 | 96.0 | 170.8 | 171.6 | 181.5 | 192.1 | 188.2 | 198.5 | 190.9 | 207.4 | 204.3 | 153.5 | 165.0 | PASS | 130 ok, 0 over | PASS | packs | PASS |
| 8 | 4 | 99.3 | 161.1 | 147.6 | 156.7 | 204.2 | 181.8 | 196.6 | 196.1 | 193.0 | 189.3 | 177.5 | 168.7 | PASS | 130 ok, 0 over | PASS | packs | PASS |

Fmax in MHz. Constraints: core_clk 75.00, lrx_sclk 120.02, ltx_sclk 120.02, rx_clk[0] 125.00, rx_clk[1] 125.00, rx_clk[2] 125.00, rx_clk[3] 125.00, rx_clk[4] 125.00, rx_clk[5] 125.00, rx_clk[6] 125.00, rx_clk[7] 125.00, tx_clk 125.00.

Grade 8: PASS. The committed seed is 1, the pin checks pass, and 4 of 4 seeds pass.
* grade 8 seed 1: ram_tile_resets: 1226 distributed-RAM tiles, 7 resets of more than 200 loads, 154 of their flip-flops in those tiles; moved 154 (4 with their LUT; total 586 tiles, farthest 12); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 8 seed 2: ram_tile_resets: 1226 distributed-RAM tiles, 7 resets of more than 200 loads, 136 of their flip-flops in those tiles; moved 136 (9 with their LUT; total 487 tiles, farthest 15); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 8 seed 3: ram_tile_resets: 1226 distributed-RAM tiles, 7 resets of more than 200 loads, 106 of their flip-flops in those tiles; moved 106 (2 with their LUT; total 307 tiles, farthest 12); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 8 seed 4: ram_tile_resets: 1226 distributed-RAM tiles, 7 resets of more than 200 loads, 76 of their flip-flops in those tiles; moved 76 (4 with their LUT; total 329 tiles, farthest 14); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
