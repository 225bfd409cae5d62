| grade | seed | core_clk | lrx_sclk | ltx_sclk | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | rx_clk[4] | rx_clk[5] | rx_clk[6] | rx_clk[7] | tx_clk | hold | crossings | pin budgets | bitstream | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 7 | 1 (committed) | 83.6 | 132.8 | 141.2 | 148.3 | 169.5 | 161.1 | 168.9 | 165.9 | 182.8 | 170.9 | 133.6 | 141.6 | PASS | 130 ok, 0 over | PASS | packs | PASS |
| 7 | 2 | 86.4 | 142.6 | 135.5 | 143.9 | 138.3 | 165.4 | 149.4 | 173.2 | 172.2 | 167.5 | 156.8 | 143.2 | PASS | 130 ok, 0 over | PASS | packs | PASS |
| 7 | 3 | 88.8 | 133.1 | 145.8 | 168.4 | 165.0 | 167.9 | 172.4 | 163.1 | 178.9 | 163.7 | 137.7 | 126.4 | PASS | 130 ok, 0 over | PASS | packs | PASS |
| 7 | 4 | 84.6 | 140.8 | 144.2 | 153.8 | 168.7 | 161.7 | 172.5 | 180.9 | 162.2 | 175.5 | 166.2 | 146.8 | PASS | 130 ok, 0 over | PASS | packs | PASS |
