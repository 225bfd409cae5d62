| grade | seed | core_clk | lrx_sclk | ltx_sclk | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | rx_clk[4] | rx_clk[5] | rx_clk[6] | rx_clk[7] | tx_clk | hold | crossings | pin budgets | bitstream | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 (committed) | 86.2 | 151.8 | 136.7 | 156.0 | 164.4 | 158.5 | 150.9 | 160.6 | 165.7 | 148.8 | 163.9 | 159.8 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 2 | none | none | none | none | none | none | none | none | none | none | none | none | missing | no result | FAIL | FAIL | FAIL nextpnr, io_delays, ecppack, pnr_report, cdc_bounds, io_budget |
| 8 | 3 | 87.1 | 157.5 | 129.5 | 160.8 | 154.4 | 159.3 | 180.8 | 174.6 | 182.8 | 169.6 | 164.7 | 159.3 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 4 | 89.7 | 165.8 | 129.7 | 154.4 | 154.6 | 154.6 | 159.9 | 180.7 | 154.8 | 154.6 | 161.4 | 162.4 | PASS | 39 ok, 0 over | PASS | packs | PASS |

Fmax in MHz. Constraints: core_clk 75.00, lrx_sclk 120.02, ltx_sclk 120.02, rx_clk[0] 125.00, rx_clk[1] 125.00, rx_clk[2] 125.00, rx_clk[3] 125.00, rx_clk[4] 125.00, rx_clk[5] 125.00, rx_clk[6] 125.00, rx_clk[7] 125.00, tx_clk 125.00.

Grade 8: PASS. The committed seed is 1, the pin check passes, and 3 of 4 seeds pass.
