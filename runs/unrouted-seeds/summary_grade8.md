| grade | seed | core_clk | lrx_sclk | ltx_sclk | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | rx_clk[4] | rx_clk[5] | rx_clk[6] | rx_clk[7] | tx_clk | hold | crossings | pin budgets | bitstream | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 (committed) | 91.0 | 167.1 | 158.1 | 185.6 | 190.5 | 195.7 | 188.8 | 203.7 | 176.7 | 176.7 | 172.3 | 156.2 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 2 | 92.5 | 182.8 | 159.5 | 158.1 | 179.7 | 207.4 | 180.7 | 188.5 | 196.2 | 192.7 | 188.6 | 162.7 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 3 | 92.8 | 165.9 | 142.0 | 164.5 | 184.6 | 185.3 | 189.3 | 202.9 | 201.4 | 198.4 | 175.5 | 147.6 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 4 | 90.1 | 167.9 | 146.6 | 171.7 | 180.4 | 209.6 | 170.4 | 191.5 | 195.9 | 186.4 | 183.3 | 173.9 | PASS | 39 ok, 0 over | PASS | packs | PASS |

Fmax in MHz. Constraints: core_clk 75.00, lrx_sclk 120.02, ltx_sclk 120.02, rx_clk[0] 125.00, rx_clk[1] 125.00, rx_clk[2] 125.00, rx_clk[3] 125.00, rx_clk[4] 125.00, rx_clk[5] 125.00, rx_clk[6] 125.00, rx_clk[7] 125.00, tx_clk 125.00.

Grade 8: PASS. The committed seed is 1, the pin checks pass, and 4 of 4 seeds pass.
* grade 8 seed 1: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 168 of their flip-flops in those tiles; moved 168 (8 with their LUT; total 563 tiles, farthest 12); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 8 seed 2: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 163 of their flip-flops in those tiles; moved 163 (5 with their LUT; total 512 tiles, farthest 16); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 8 seed 3: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 113 of their flip-flops in those tiles; moved 113 (4 with their LUT; total 368 tiles, farthest 13); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 8 seed 4: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 209 of their flip-flops in those tiles; moved 209 (4 with their LUT; total 598 tiles, farthest 15); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
