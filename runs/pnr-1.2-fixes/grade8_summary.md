| grade | seed | core_clk | lrx_sclk | ltx_sclk | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | rx_clk[4] | rx_clk[5] | rx_clk[6] | rx_clk[7] | tx_clk | hold | crossings | pin budgets | bitstream | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 (committed) | 87.7 | 163.3 | 158.1 | 177.8 | 185.2 | 189.2 | 205.6 | 191.8 | 199.0 | 197.7 | 159.1 | 166.0 | PASS | 130 ok, 0 over | PASS | packs | PASS |
| 8 | 2 | 84.4 | 147.1 | 150.6 | 159.8 | 181.0 | 189.9 | 203.4 | 196.2 | 200.8 | 192.2 | 182.9 | 167.4 | PASS | 130 ok, 0 over | PASS | packs | PASS |
| 8 | 3 | 98.7 | 152.2 | 138.1 | 179.2 | 201.9 | 178.2 | 180.4 | 189.3 | 185.7 | 195.8 | 143.7 | 172.7 | PASS | 130 ok, 0 over | PASS | packs | PASS |
| 8 | 4 | 99.6 | 146.6 | 157.9 | 182.3 | 179.9 | 188.4 | 197.5 | 198.7 | 186.1 | 204.5 | 158.3 | 152.6 | PASS | 130 ok, 0 over | PASS | packs | PASS |
