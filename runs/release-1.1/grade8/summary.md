| grade | seed | core_clk | lrx_sclk | ltx_sclk | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | rx_clk[4] | rx_clk[5] | rx_clk[6] | rx_clk[7] | tx_clk | hold | crossings | pin budgets | bitstream | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 (committed) | 88.2 | 159.5 | 148.4 | 170.0 | 196.2 | 201.1 | 194.6 | 197.4 | 180.2 | 199.7 | 201.6 | 163.2 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 2 | 85.4 | 158.4 | 144.1 | 163.4 | 185.9 | 190.4 | 194.2 | 186.2 | 187.8 | 188.1 | 177.6 | 159.7 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 3 | 89.2 | 169.6 | 142.6 | 191.1 | 174.6 | 165.7 | 185.3 | 186.7 | 187.4 | 199.8 | 187.4 | 165.8 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 4 | none | none | none | none | none | none | none | none | none | none | none | none | missing | 34 ok, 5 over | FAIL | FAIL | UNFINISHED |

Fmax in MHz. Constraints: core_clk 75.00, lrx_sclk 120.02, ltx_sclk 120.02, rx_clk[0] 125.00, rx_clk[1] 125.00, rx_clk[2] 125.00, rx_clk[3] 125.00, rx_clk[4] 125.00, rx_clk[5] 125.00, rx_clk[6] 125.00, rx_clk[7] 125.00, tx_clk 125.00.

Grade 8: PASS. The committed seed is 1, the pin checks pass, and 3 of 4 seeds pass.
* grade 8 seed 4: unfinished, stopped after 5400 s: Info:      56000 |    22633      33366 |  462   538 |    206186|      32.09    4808.10|
* grade 8 seed 4: cannot read the report JSON: [Errno 2] No such file or directory: 'build/pnr/grade8/seed4/report.json'
