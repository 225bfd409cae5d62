| grade | seed | core_clk | lrx_sclk | ltx_sclk | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | rx_clk[4] | rx_clk[5] | rx_clk[6] | rx_clk[7] | tx_clk | hold | crossings | pin budgets | bitstream | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 7 | 1 (committed) | 86.4 | 133.5 | 145.1 | 148.8 | 159.2 | 167.9 | 170.6 | 172.4 | 165.4 | 167.3 | 144.9 | 151.9 | PASS | 130 ok, 0 over | PASS | packs | PASS |
| 7 | 2 | 85.0 | 140.4 | 131.6 | 152.0 | 174.1 | 160.4 | 156.9 | 157.2 | 160.5 | 171.8 | 127.9 | 146.7 | PASS | 130 ok, 0 over | PASS | packs | PASS |
| 7 | 3 | 88.4 | 134.3 | 144.9 | 153.8 | 155.4 | 172.5 | 157.7 | 164.7 | 160.8 | 173.3 | 124.8 FAIL | 137.1 | PASS | 130 ok, 0 over | PASS | packs | FAIL nextpnr, pnr_report |
| 7 | 4 | 82.9 | 145.7 | 130.1 | 152.2 | 167.8 | 163.6 | 163.8 | 172.2 | 162.6 | 168.9 | 139.3 | 147.8 | PASS | 130 ok, 0 over | PASS | packs | PASS |

Fmax in MHz. Constraints: core_clk 75.00, lrx_sclk 120.02, ltx_sclk 120.02, rx_clk[0] 125.00, rx_clk[1] 125.00, rx_clk[2] 125.00, rx_clk[3] 125.00, rx_clk[4] 125.00, rx_clk[5] 125.00, rx_clk[6] 125.00, rx_clk[7] 125.00, tx_clk 125.00.

Grade 7: PASS. The committed seed is 1, the pin checks pass, and 3 of 4 seeds pass.
* grade 7 seed 1: ram_tile_resets: 1226 distributed-RAM tiles, 7 resets of more than 200 loads, 106 of their flip-flops in those tiles; moved 106 (1 with their LUT; total 334 tiles, farthest 13); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 7 seed 2: ram_tile_resets: 1226 distributed-RAM tiles, 7 resets of more than 200 loads, 181 of their flip-flops in those tiles; moved 181 (1 with their LUT; total 586 tiles, farthest 12); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 7 seed 3: ram_tile_resets: 1226 distributed-RAM tiles, 7 resets of more than 200 loads, 88 of their flip-flops in those tiles; moved 88 (0 with their LUT; total 270 tiles, farthest 16); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 7 seed 3: rx_clk[7]: setup fails, 124.77 MHz at 125.00 MHz
* grade 7 seed 4: ram_tile_resets: 1226 distributed-RAM tiles, 7 resets of more than 200 loads, 98 of their flip-flops in those tiles; moved 98 (2 with their LUT; total 311 tiles, farthest 13); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
