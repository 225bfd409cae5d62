| grade | seed | core_clk | lrx_sclk | ltx_sclk | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | rx_clk[4] | rx_clk[5] | rx_clk[6] | rx_clk[7] | tx_clk | hold | crossings | pin budgets | bitstream | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 7 | 1 (committed) | 77.5 | 151.0 | 125.2 | 142.3 | 148.4 | 156.7 | 149.8 | 167.4 | 170.2 | 173.3 | 172.4 | 140.6 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 7 | 2 | 74.3 FAIL | 153.7 | 133.2 | 149.8 | 177.7 | 144.2 | 162.6 | 162.2 | 173.9 | 176.1 | 144.2 | 137.1 | PASS | 39 ok, 0 over | PASS | packs | FAIL nextpnr, pnr_report |
| 7 | 3 | none | none | none | none | none | none | none | none | none | none | none | none | missing | 32 ok, 7 over | FAIL | FAIL | UNFINISHED |
| 7 | 4 | none | none | none | none | none | none | none | none | none | none | none | none | missing | 34 ok, 5 over | FAIL | FAIL | UNFINISHED |

Fmax in MHz. Constraints: core_clk 75.00, lrx_sclk 120.02, ltx_sclk 120.02, rx_clk[0] 125.00, rx_clk[1] 125.00, rx_clk[2] 125.00, rx_clk[3] 125.00, rx_clk[4] 125.00, rx_clk[5] 125.00, rx_clk[6] 125.00, rx_clk[7] 125.00, tx_clk 125.00.

Grade 7: FAIL. The committed seed is 1, the pin checks pass, and 1 of 4 seeds pass.
* grade 7 seed 2: $glbnet$core_clk: setup fails, 74.35 MHz at 75.00 MHz
* grade 7 seed 3: unfinished, stopped after 5400 s: Info:     303000 |    77684     223532 |  257   725 |     62937|      44.40    4798.54|
* grade 7 seed 3: cannot read the report JSON: [Errno 2] No such file or directory: 'build/pnr/grade7/seed3/report.json'
* grade 7 seed 4: unfinished, stopped after 5400 s: Info:     195000 |    44138     150319 |  551   449 |    108588|     131.24    4707.36|
* grade 7 seed 4: cannot read the report JSON: [Errno 2] No such file or directory: 'build/pnr/grade7/seed4/report.json'
