| grade | seed | core_clk | lrx_sclk | ltx_sclk | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | rx_clk[4] | rx_clk[5] | rx_clk[6] | rx_clk[7] | tx_clk | hold | crossings | pin budgets | bitstream | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 7 | 1 (committed) | 87.7 | 143.2 | 130.9 | 160.8 | 156.9 | 187.3 | 171.1 | 177.3 | 161.2 | 171.0 | 157.9 | 140.9 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 7 | 2 | 94.5 | 144.4 | 133.1 | 152.7 | 158.1 | 168.8 | 159.4 | 171.0 | 167.8 | 181.5 | 165.2 | 133.6 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 7 | 3 | 90.3 | 135.9 | 137.3 | 146.2 | 158.7 | 191.2 | 162.0 | 174.9 | 155.9 | 185.4 | 176.8 | 145.6 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 7 | 4 | 90.1 | 137.3 | 128.6 | 143.6 | 171.5 | 160.2 | 165.0 | 155.0 | 164.3 | 169.9 | 153.6 | 138.9 | PASS | 39 ok, 0 over | PASS | packs | PASS |

Fmax in MHz. Constraints: core_clk 75.00, lrx_sclk 120.02, ltx_sclk 120.02, rx_clk[0] 125.00, rx_clk[1] 125.00, rx_clk[2] 125.00, rx_clk[3] 125.00, rx_clk[4] 125.00, rx_clk[5] 125.00, rx_clk[6] 125.00, rx_clk[7] 125.00, tx_clk 125.00.
