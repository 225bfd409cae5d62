Written by scripts/release.sh in the release build of commit f1c62a5.

# Release build

Commit f1c62a52b5575c59db0eab39f817e257236c48b5, BUILD_ID 71C62A52.

| Stage | Wall time | Result |
|---|---|---|
| synth | 232 s | pass |
| pnr-grade8 | 6093 s | pass |
| pnr-grade7 | 2696 s | FAIL (1) |
| rebuild | 3649 s | pass |
| models | 1668 s | pass |
| netlist-smoke | 81 s | pass |
| coverage | 1288 s | pass |
| tb-top-full | 4427 s | FAIL (2) |

Total wall time 6328 s.

Grade 8 bitstream of the committed seed: SHA-256 b5f235e0a5f2f9357a297c544f8db7b6184718a6ca92d8e9461babffaf007aa5.
Second build of the same commit: SHA-256 b5f235e0a5f2f9357a297c544f8db7b6184718a6ca92d8e9461babffaf007aa5, identical: yes.

## Tools

    yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    nextpnr-ecp5: "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    ecppack: Version 1.4-12-ge821bcb
    prints no version
    verilator: Verilator 5.046 2026-02-28 rev conda-forge build 0
    iverilog: Icarus Verilog version 13.0 (stable) (v13_0)
    python3: Python 3.11.7
    g++: g++ (Debian 12.4.0-5) 12.4.0

## Place and route

| grade | seed | core_clk | lrx_sclk | ltx_sclk | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | rx_clk[4] | rx_clk[5] | rx_clk[6] | rx_clk[7] | tx_clk | hold | crossings | pin budgets | bitstream | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 (committed) | 86.2 | 151.8 | 136.7 | 156.0 | 164.4 | 158.5 | 150.9 | 160.6 | 165.7 | 148.8 | 163.9 | 159.8 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 2 | none | none | none | none | none | none | none | none | none | none | none | none | missing | 39 ok, 0 over | FAIL | FAIL | FAIL nextpnr, io_delays, ecppack, pnr_report, io_budget |
| 8 | 3 | 87.1 | 157.5 | 129.5 | 160.8 | 154.4 | 159.3 | 180.8 | 174.6 | 182.8 | 169.6 | 164.7 | 159.3 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 4 | 89.7 | 165.8 | 129.7 | 154.4 | 154.6 | 154.6 | 159.9 | 180.7 | 154.8 | 154.6 | 161.4 | 162.4 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 7 | 1 (committed) | 78.4 | 145.8 | 112.1 FAIL | 121.2 FAIL | 126.5 | 154.8 | 137.7 | 132.9 | 157.5 | 164.0 | 145.0 | 140.1 | PASS | 39 ok, 0 over | PASS | packs | FAIL nextpnr, pnr_report |
| 7 | 2 | 81.5 | 145.3 | 110.4 FAIL | 153.3 | 125.8 | 134.1 | 161.7 | 155.3 | 150.7 | 158.4 | 125.7 | 146.7 | PASS | 39 ok, 0 over | PASS | packs | FAIL nextpnr, pnr_report |
| 7 | 3 | 77.0 | 146.1 | 112.4 FAIL | 151.6 | 125.5 | 155.4 | 149.9 | 153.6 | 144.6 | 155.5 | 145.8 | 138.6 | PASS | 39 ok, 0 over | PASS | packs | FAIL nextpnr, pnr_report |
| 7 | 4 | 78.7 | 141.4 | 113.3 FAIL | 135.0 | 143.8 | 163.6 | 137.1 | 152.8 | 149.8 | 166.1 | 144.6 | 147.2 | PASS | 39 ok, 0 over | PASS | packs | FAIL nextpnr, pnr_report |

Fmax in MHz. Constraints: core_clk 75.00, lrx_sclk 120.02, ltx_sclk 120.02, rx_clk[0] 125.00, rx_clk[1] 125.00, rx_clk[2] 125.00, rx_clk[3] 125.00, rx_clk[4] 125.00, rx_clk[5] 125.00, rx_clk[6] 125.00, rx_clk[7] 125.00, tx_clk 125.00.

Grade 8: PASS. The committed seed is 1, the pin check passes, and 3 of 4 seeds pass.
* grade 8 seed 2: cannot read the report JSON: [Errno 2] No such file or directory: 'build/pnr/grade8/seed2/report.json'
Grade 7: FAIL. The committed seed is 1, the pin check passes, and 0 of 4 seeds pass.
* grade 7 seed 1: $glbnet$ltx_sclk: setup fails, 112.10 MHz at 120.02 MHz
* grade 7 seed 1: rx_clk[0]: setup fails, 121.18 MHz at 125.00 MHz
* grade 7 seed 2: $glbnet$ltx_sclk: setup fails, 110.40 MHz at 120.02 MHz
* grade 7 seed 3: $glbnet$ltx_sclk: setup fails, 112.41 MHz at 120.02 MHz
* grade 7 seed 4: $glbnet$ltx_sclk: setup fails, 113.28 MHz at 120.02 MHz

## Pin budgets, grade 8

no pin budget

## Pin figures, grade 7

Pin budgets on grade 7, nextpnr's timing model, margins in ns

| Seed | Port | RXC to DCCA | RXC less RXD | RXD taps | RX setup | RX hold | TXC less TXD routed | TXC taps | TX setup | TX hold |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.79 | 0.79 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.79 | 0.79 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.79 | 0.79 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 3 | 0.86 to 1.06 | 1.16 to 1.36 | 47 | 0.65 | 0.48 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 4 | 1.03 to 1.23 | 1.33 to 1.53 | 55 | 0.58 | 0.47 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 5 | 1.22 to 1.40 | 1.52 to 1.70 | 60 | 0.62 | 0.40 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 6 | 1.99 to 2.28 | 2.29 to 2.58 | 91 | 0.46 | 0.14 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 7 | 2.12 to 2.44 | 2.42 to 2.74 | 95 | 0.47 | 0.06 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.79 | 0.79 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.79 | 0.79 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.79 | 0.79 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 3 | 0.86 to 1.06 | 1.16 to 1.36 | 47 | 0.65 | 0.48 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 4 | 1.03 to 1.23 | 1.33 to 1.53 | 55 | 0.58 | 0.47 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 5 | 1.22 to 1.40 | 1.52 to 1.70 | 60 | 0.62 | 0.40 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 6 | 1.99 to 2.28 | 2.29 to 2.58 | 91 | 0.46 | 0.14 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 7 | 2.12 to 2.44 | 2.42 to 2.74 | 95 | 0.47 | 0.06 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.79 | 0.79 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.79 | 0.79 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.79 | 0.79 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 3 | 0.86 to 1.06 | 1.16 to 1.36 | 47 | 0.65 | 0.48 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 4 | 1.03 to 1.23 | 1.33 to 1.53 | 55 | 0.58 | 0.47 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 5 | 1.22 to 1.40 | 1.52 to 1.70 | 60 | 0.62 | 0.40 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 6 | 1.99 to 2.28 | 2.29 to 2.58 | 91 | 0.46 | 0.14 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 7 | 2.12 to 2.44 | 2.42 to 2.74 | 95 | 0.47 | 0.06 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.79 | 0.79 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.79 | 0.79 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.79 | 0.79 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 3 | 0.86 to 1.06 | 1.16 to 1.36 | 47 | 0.65 | 0.48 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 4 | 1.03 to 1.23 | 1.33 to 1.53 | 55 | 0.58 | 0.47 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 5 | 1.22 to 1.40 | 1.52 to 1.70 | 60 | 0.62 | 0.40 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 6 | 1.99 to 2.28 | 2.29 to 2.58 | 91 | 0.46 | 0.14 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 7 | 2.12 to 2.44 | 2.42 to 2.74 | 95 | 0.47 | 0.06 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |

| Seed | Link RX clock to ECLKSYNCB | RX lane spread, ECLK less data | TX output spread, ECLK and output |
|---|---|---|---|
| 1 | 0.25 | 0.00 | 0.00 |
| 2 | 0.25 | 0.00 | 0.00 |
| 3 | 0.25 | 0.00 | 0.00 |
| 4 | 0.25 | 0.00 | 0.00 |

## Coverage

total under rtl/                           2717   2665   98.1%        48        77
PASS coverage (98.1% of 2717 RTL lines)

## Netlist smoke test

PASS smoke_fault_smoke_expect (planted fault caught)
PASS smoke
2 passed, 0 failed

## Full-length runs

PASS full_queue
PASS limit_240
PASS length_mismatch
PASS crc_error
PASS page_cross
FAIL rate_64 (1 errors) (see build/tb/top/full/rate_64.log)
PASS limit_refuse
PASS latency
PASS rate_mixed
PASS core_reset
PASS ecc_single
PASS link_loss
PASS ecc_double
PASS rx_overrun
FAIL duplex_64 (1 errors) (see build/tb/top/full/duplex_64.log)
PASS rx_all_ports
PASS duplex_mixed
PASS counters
PASS mdio
PASS counters_rx
PASS late_response
PASS frame_rules
PASS reg_errors
PASS stuck_lane
PASS shaper
PASS pll_b_loss
PASS free_collision
PASS back_to_back
PASS pll_a_loss
PASS rx_fifo_overrun
PASS board_reset
PASS rx_eye_setup
PASS rx_preamble
PASS rx_eye_hold
PASS case_pipeline_cases_fault_case_length (planted fault caught)
PASS rx_overrun_fault_hold_off (planted fault caught)
PASS case_link_cases_fault_case_length (planted fault caught)
PASS case_reader_cases_fault_case_length (planted fault caught)
PASS random_fault_idle_gap (planted fault caught)
PASS random_fault_restart_early (planted fault caught)
PASS frame_rules_fault_len_event (planted fault caught)
PASS late_response_fault_late_response (planted fault caught)
PASS pll_b_loss_fault_regs_cleared (planted fault caught)
PASS rx_fifo_overrun_fault_overrun_uncounted (planted fault caught)
PASS board_reset_fault_regs_kept (planted fault caught)
PASS pll_a_loss_fault_cut_lost (planted fault caught)
PASS core_reset_fault_reset_ready (planted fault caught)
PASS rx_eye_setup_fault_outside_eye (planted fault caught)
PASS rx_eye_hold_fault_outside_eye (planted fault caught)
PASS rx_preamble_fault_false_carrier_dv (planted fault caught)
PASS counters_fault_counter_event (planted fault caught)
PASS mdio_fault_mdio_late (planted fault caught)
PASS shaper_fault_shaper_rate (planted fault caught)
PASS case_link_cases
PASS duplex_64_fault_rx_gap (planted fault caught)
PASS rx_all_ports_fault_rx_line (planted fault caught)
PASS case_tb_commands
PASS case_pipeline_cases
PASS case_reader_cases
FAIL domain_resets (1 errors) (see build/tb/top/full/domain_resets.log)
FAIL random (no result, exit 143, see build/tb/top/full/random.log)
PASS xcheck
58 passed, 4 failed
