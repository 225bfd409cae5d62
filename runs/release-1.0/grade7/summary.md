| grade | seed | core_clk | lrx_sclk | ltx_sclk | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | rx_clk[4] | rx_clk[5] | rx_clk[6] | rx_clk[7] | tx_clk | hold | crossings | pin budgets | bitstream | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 7 | 1 (committed) | 78.4 | 145.8 | 112.1 FAIL | 121.2 FAIL | 126.5 | 154.8 | 137.7 | 132.9 | 157.5 | 164.0 | 145.0 | 140.1 | PASS | 39 ok, 0 over | PASS | packs | FAIL nextpnr, pnr_report |
| 7 | 2 | 81.5 | 145.3 | 110.4 FAIL | 153.3 | 125.8 | 134.1 | 161.7 | 155.3 | 150.7 | 158.4 | 125.7 | 146.7 | PASS | 39 ok, 0 over | PASS | packs | FAIL nextpnr, pnr_report |
| 7 | 3 | 77.0 | 146.1 | 112.4 FAIL | 151.6 | 125.5 | 155.4 | 149.9 | 153.6 | 144.6 | 155.5 | 145.8 | 138.6 | PASS | 39 ok, 0 over | PASS | packs | FAIL nextpnr, pnr_report |
| 7 | 4 | 78.7 | 141.4 | 113.3 FAIL | 135.0 | 143.8 | 163.6 | 137.1 | 152.8 | 149.8 | 166.1 | 144.6 | 147.2 | PASS | 39 ok, 0 over | PASS | packs | FAIL nextpnr, pnr_report |

Fmax in MHz. Constraints: core_clk 75.00, lrx_sclk 120.02, ltx_sclk 120.02, rx_clk[0] 125.00, rx_clk[1] 125.00, rx_clk[2] 125.00, rx_clk[3] 125.00, rx_clk[4] 125.00, rx_clk[5] 125.00, rx_clk[6] 125.00, rx_clk[7] 125.00, tx_clk 125.00.

Grade 7: FAIL. The committed seed is 1, the pin check passes, and 0 of 4 seeds pass.
* grade 7 seed 1: $glbnet$ltx_sclk: setup fails, 112.10 MHz at 120.02 MHz
* grade 7 seed 1: rx_clk[0]: setup fails, 121.18 MHz at 125.00 MHz
* grade 7 seed 2: $glbnet$ltx_sclk: setup fails, 110.40 MHz at 120.02 MHz
* grade 7 seed 3: $glbnet$ltx_sclk: setup fails, 112.41 MHz at 120.02 MHz
* grade 7 seed 4: $glbnet$ltx_sclk: setup fails, 113.28 MHz at 120.02 MHz
