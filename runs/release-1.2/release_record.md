# Release build

Written by scripts/release.sh.

Commit 5729ddcf50e4db04aaabed02cde362a624903c09, BUILD_ID 5729DDCF.

| Stage | Wall time | Result |
|---|---|---|
| synth | 156 s | pass |
| pnr-grade8 | 1267 s | pass |
| pnr-grade7 | 1277 s | pass |
| rebuild | 1200 s | pass |
| units | 222 s | pass |
| budgets | 0 s | pass |
| models | 1257 s | pass |
| netlist-smoke | 51 s | pass |
| coverage | 1439 s | pass |
| tb-top-full | 4785 s | pass |

Total wall time 6200 s.

Product image, grade 7 committed seed: SHA-256 526f6812ce3782dacf0b4f9420924d6610ebd1545ef2de964b555f25fac82f1f.
Second build of the same commit: SHA-256 526f6812ce3782dacf0b4f9420924d6610ebd1545ef2de964b555f25fac82f1f, identical: yes.
Grade 8 committed seed, for comparison: SHA-256 72413bdb45f2394b48c410ffb53dcded00992301abf5986e0db1e1490ff907f4.

## Tools

    yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    nextpnr-ecp5: "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    ecppack: Version 1.4-12-ge821bcb
    verilator: Verilator 5.046 2026-02-28 rev conda-forge build 0
    iverilog: Icarus Verilog version 13.0 (stable) (v13_0)
    python3: Python 3.11.7
    g++: g++ (Debian 12.4.0-5) 12.4.0

## Place and route

| grade | seed | core_clk | lrx_sclk | ltx_sclk | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | rx_clk[4] | rx_clk[5] | rx_clk[6] | rx_clk[7] | tx_clk | hold | crossings | pin budgets | bitstream | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 (committed) | 104.3 | 157.0 | 149.8 | 173.5 | 199.7 | 183.3 | 208.2 | 191.7 | 186.7 | 190.1 | 156.5 | 158.3 | PASS | 130 ok, 0 over | PASS | packs | PASS |
| 8 | 2 | 104.8 | 169.9 | 147.8 | 166.5 | 181.2 | 192.5 | 201.0 | 200.8 | 184.1 | 200.0 | 160.7 | 168.0 | PASS | 130 ok, 0 over | PASS | packs | PASS |
| 8 | 3 | 96.0 | 170.8 | 171.6 | 181.5 | 192.1 | 188.2 | 198.5 | 190.9 | 207.4 | 204.3 | 153.5 | 165.0 | PASS | 130 ok, 0 over | PASS | packs | PASS |
| 8 | 4 | 99.3 | 161.1 | 147.6 | 156.7 | 204.2 | 181.8 | 196.6 | 196.1 | 193.0 | 189.3 | 177.5 | 168.7 | PASS | 130 ok, 0 over | PASS | packs | PASS |
| 7 | 1 (committed) | 86.4 | 133.5 | 145.1 | 148.8 | 159.2 | 167.9 | 170.6 | 172.4 | 165.4 | 167.3 | 144.9 | 151.9 | PASS | 130 ok, 0 over | PASS | packs | PASS |
| 7 | 2 | 85.0 | 140.4 | 131.6 | 152.0 | 174.1 | 160.4 | 156.9 | 157.2 | 160.5 | 171.8 | 127.9 | 146.7 | PASS | 130 ok, 0 over | PASS | packs | PASS |
| 7 | 3 | 88.4 | 134.3 | 144.9 | 153.8 | 155.4 | 172.5 | 157.7 | 164.7 | 160.8 | 173.3 | 124.8 FAIL | 137.1 | PASS | 130 ok, 0 over | PASS | packs | FAIL nextpnr, pnr_report |
| 7 | 4 | 82.9 | 145.7 | 130.1 | 152.2 | 167.8 | 163.6 | 163.8 | 172.2 | 162.6 | 168.9 | 139.3 | 147.8 | PASS | 130 ok, 0 over | PASS | packs | PASS |

Fmax in MHz. Constraints: core_clk 75.00, lrx_sclk 120.02, ltx_sclk 120.02, rx_clk[0] 125.00, rx_clk[1] 125.00, rx_clk[2] 125.00, rx_clk[3] 125.00, rx_clk[4] 125.00, rx_clk[5] 125.00, rx_clk[6] 125.00, rx_clk[7] 125.00, tx_clk 125.00.

Grade 8: PASS. The committed seed is 1, the pin checks pass, and 4 of 4 seeds pass.
* grade 8 seed 1: ram_tile_resets: 1226 distributed-RAM tiles, 7 resets of more than 200 loads, 154 of their flip-flops in those tiles; moved 154 (4 with their LUT; total 586 tiles, farthest 12); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 8 seed 2: ram_tile_resets: 1226 distributed-RAM tiles, 7 resets of more than 200 loads, 136 of their flip-flops in those tiles; moved 136 (9 with their LUT; total 487 tiles, farthest 15); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 8 seed 3: ram_tile_resets: 1226 distributed-RAM tiles, 7 resets of more than 200 loads, 106 of their flip-flops in those tiles; moved 106 (2 with their LUT; total 307 tiles, farthest 12); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 8 seed 4: ram_tile_resets: 1226 distributed-RAM tiles, 7 resets of more than 200 loads, 76 of their flip-flops in those tiles; moved 76 (4 with their LUT; total 329 tiles, farthest 14); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
Grade 7: PASS. The committed seed is 1, the pin checks pass, and 3 of 4 seeds pass.
* grade 7 seed 1: ram_tile_resets: 1226 distributed-RAM tiles, 7 resets of more than 200 loads, 106 of their flip-flops in those tiles; moved 106 (1 with their LUT; total 334 tiles, farthest 13); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 7 seed 2: ram_tile_resets: 1226 distributed-RAM tiles, 7 resets of more than 200 loads, 181 of their flip-flops in those tiles; moved 181 (1 with their LUT; total 586 tiles, farthest 12); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 7 seed 3: ram_tile_resets: 1226 distributed-RAM tiles, 7 resets of more than 200 loads, 88 of their flip-flops in those tiles; moved 88 (0 with their LUT; total 270 tiles, farthest 16); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 7 seed 3: rx_clk[7]: setup fails, 124.77 MHz at 125.00 MHz
* grade 7 seed 4: ram_tile_resets: 1226 distributed-RAM tiles, 7 resets of more than 200 loads, 98 of their flip-flops in those tiles; moved 98 (2 with their LUT; total 311 tiles, farthest 13); left 0 fed by a RAM, carry or mux in their slice, 0 with no site

## Pin budgets, grade 8

Pin budgets with nextpnr's timing model of grade 8, margins in ns

| Seed | Model | Port | RXC to DCCA | RXC less RXD | RXD taps | RX setup | RX hold | TXC less TXD routed | TXC taps | TX setup | TX hold |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 8 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 3 | 0.78 to 0.95 | 1.08 to 1.25 | 49 | 0.41 | 0.53 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 4 | 1.03 to 1.20 | 1.33 to 1.50 | 57 | 0.42 | 0.44 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 5 | 1.15 to 1.27 | 1.45 to 1.57 | 63 | 0.36 | 0.49 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 6 | 1.92 to 2.05 | 2.22 to 2.35 | 96 | 0.14 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 7 | 2.00 to 2.15 | 2.30 to 2.45 | 101 | 0.07 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 3 | 0.78 to 0.95 | 1.08 to 1.25 | 49 | 0.41 | 0.53 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 4 | 0.99 to 1.16 | 1.29 to 1.46 | 57 | 0.38 | 0.48 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 5 | 1.15 to 1.27 | 1.45 to 1.57 | 63 | 0.36 | 0.49 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 6 | 1.92 to 2.05 | 2.22 to 2.35 | 96 | 0.14 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 7 | 2.00 to 2.15 | 2.30 to 2.45 | 101 | 0.07 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 3 | 0.78 to 0.95 | 1.08 to 1.25 | 49 | 0.41 | 0.53 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 4 | 0.99 to 1.16 | 1.29 to 1.46 | 57 | 0.38 | 0.48 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 5 | 1.15 to 1.36 | 1.45 to 1.66 | 63 | 0.36 | 0.40 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 6 | 1.92 to 2.05 | 2.22 to 2.35 | 96 | 0.14 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 7 | 2.00 to 2.15 | 2.30 to 2.45 | 101 | 0.07 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 8 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 8 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 8 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 8 | 3 | 0.78 to 0.95 | 1.08 to 1.25 | 49 | 0.41 | 0.53 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 8 | 4 | 0.99 to 1.16 | 1.29 to 1.46 | 57 | 0.38 | 0.48 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 8 | 5 | 1.15 to 1.27 | 1.45 to 1.57 | 63 | 0.36 | 0.49 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 8 | 6 | 1.92 to 2.05 | 2.22 to 2.35 | 96 | 0.14 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 8 | 7 | 2.00 to 2.15 | 2.30 to 2.45 | 101 | 0.07 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |

| Seed | Model | Link RX clock to ECLKSYNCB | RX lane spread, ECLK less data | TX output spread, ECLK and output |
|---|---|---|---|---|
| 1 | 8 | 0.25 | 0.00 | 0.00 |
| 2 | 8 | 0.25 | 0.00 | 0.00 |
| 3 | 8 | 0.25 | 0.00 | 0.00 |
| 4 | 8 | 0.25 | 0.00 | 0.00 |

RXD taps that hold every seed and model above, against the taps of the netlist:

| Port | Best taps | Worst margin there | Netlist taps | Worst margin there |
|---|---|---|---|---|
| 0 | 22 | 0.69 | 22 | 0.69 |
| 1 | 22 | 0.69 | 22 | 0.69 |
| 2 | 22 | 0.69 | 22 | 0.69 |
| 3 | 47 | 0.47 | 49 | 0.41 |
| 4 | 56 | 0.41 | 57 | 0.38 |
| 5 | 62 | 0.38 | 63 | 0.36 |
| 6 | 91 | 0.27 | 96 | 0.14 |
| 7 | 95 | 0.25 | 101 | 0.07 |

Trim range of every delay line from its image tap, and the clean taps that the budget predicts over every seed and model above (first to last, and how many):

| Port | Line | Image tap | Trim down | Trim up | Clean taps, tap 20 to 30 ps | Clean taps, tap 25 ps |
|---|---|---|---|---|---|---|
| 0 | RXD | 22 | 22 (0.44 to 0.66 ns) | 105 (2.10 to 3.15 ns) | 0 to 45 (46) | 0 to 54 (55) |
| 0 | TXC | 80 | 80 (1.60 to 2.40 ns) | 47 (0.94 to 1.41 ns) | 65 to 90 (26) | 52 to 108 (57) |
| 1 | RXD | 22 | 22 (0.44 to 0.66 ns) | 105 (2.10 to 3.15 ns) | 0 to 45 (46) | 0 to 54 (55) |
| 1 | TXC | 80 | 80 (1.60 to 2.40 ns) | 47 (0.94 to 1.41 ns) | 65 to 90 (26) | 52 to 108 (57) |
| 2 | RXD | 22 | 22 (0.44 to 0.66 ns) | 105 (2.10 to 3.15 ns) | 0 to 45 (46) | 0 to 54 (55) |
| 2 | TXC | 80 | 80 (1.60 to 2.40 ns) | 47 (0.94 to 1.41 ns) | 65 to 90 (26) | 52 to 108 (57) |
| 3 | RXD | 49 | 49 (0.98 to 1.47 ns) | 78 (1.56 to 2.34 ns) | 23 to 62 (40) | 18 to 75 (58) |
| 3 | TXC | 80 | 80 (1.60 to 2.40 ns) | 47 (0.94 to 1.41 ns) | 65 to 90 (26) | 52 to 108 (57) |
| 4 | RXD | 57 | 57 (1.14 to 1.71 ns) | 70 (1.40 to 2.10 ns) | 36 to 69 (34) | 29 to 83 (55) |
| 4 | TXC | 80 | 80 (1.60 to 2.40 ns) | 47 (0.94 to 1.41 ns) | 65 to 90 (26) | 52 to 108 (57) |
| 5 | RXD | 63 | 63 (1.26 to 1.89 ns) | 64 (1.28 to 1.92 ns) | 43 to 74 (32) | 35 to 89 (55) |
| 5 | TXC | 80 | 80 (1.60 to 2.40 ns) | 47 (0.94 to 1.41 ns) | 65 to 90 (26) | 52 to 108 (57) |
| 6 | RXD | 96 | 96 (1.92 to 2.88 ns) | 31 (0.62 to 0.93 ns) | 78 to 100 (23) | 63 to 120 (58) |
| 6 | TXC | 80 | 80 (1.60 to 2.40 ns) | 47 (0.94 to 1.41 ns) | 65 to 90 (26) | 52 to 108 (57) |
| 7 | RXD | 101 | 101 (2.02 to 3.03 ns) | 26 (0.52 to 0.78 ns) | 83 to 103 (21) | 67 to 123 (57) |
| 7 | TXC | 80 | 80 (1.60 to 2.40 ns) | 47 (0.94 to 1.41 ns) | 65 to 90 (26) | 52 to 108 (57) |

## Pin budgets, grade 7 with the grade 7 and grade 8 models

Pin budgets with nextpnr's timing model of grade 7 and 8, margins in ns

| Seed | Model | Port | RXC to DCCA | RXC less RXD | RXD taps | RX setup | RX hold | TXC less TXD routed | TXC taps | TX setup | TX hold |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 7 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 7 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 7 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 7 | 3 | 0.86 to 1.06 | 1.16 to 1.36 | 49 | 0.49 | 0.42 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 7 | 4 | 1.03 to 1.23 | 1.33 to 1.53 | 57 | 0.42 | 0.41 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 7 | 5 | 1.22 to 1.40 | 1.52 to 1.70 | 63 | 0.43 | 0.36 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 7 | 6 | 1.99 to 2.28 | 2.29 to 2.58 | 96 | 0.21 | 0.14 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 7 | 7 | 2.12 to 2.44 | 2.42 to 2.74 | 101 | 0.19 | 0.08 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 3 | 0.78 to 0.95 | 1.08 to 1.25 | 49 | 0.41 | 0.53 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 4 | 1.02 to 1.19 | 1.32 to 1.49 | 57 | 0.41 | 0.45 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 5 | 1.15 to 1.27 | 1.45 to 1.57 | 63 | 0.36 | 0.49 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 6 | 1.92 to 2.05 | 2.22 to 2.35 | 96 | 0.14 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 7 | 2.00 to 2.15 | 2.30 to 2.45 | 101 | 0.07 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 7 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 7 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 7 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 7 | 3 | 0.86 to 1.06 | 1.16 to 1.36 | 49 | 0.49 | 0.42 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 7 | 4 | 1.03 to 1.23 | 1.33 to 1.53 | 57 | 0.42 | 0.41 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 7 | 5 | 1.27 to 1.56 | 1.57 to 1.86 | 63 | 0.48 | 0.20 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 7 | 6 | 1.99 to 2.28 | 2.29 to 2.58 | 96 | 0.21 | 0.14 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 7 | 7 | 2.12 to 2.44 | 2.42 to 2.74 | 101 | 0.19 | 0.08 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 3 | 0.78 to 0.95 | 1.08 to 1.25 | 49 | 0.41 | 0.53 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 4 | 1.02 to 1.19 | 1.32 to 1.49 | 57 | 0.41 | 0.45 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 5 | 1.14 to 1.35 | 1.44 to 1.65 | 63 | 0.35 | 0.41 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 6 | 1.92 to 2.05 | 2.22 to 2.35 | 96 | 0.14 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 7 | 2.00 to 2.15 | 2.30 to 2.45 | 101 | 0.07 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 7 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 7 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 7 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 7 | 3 | 0.86 to 1.06 | 1.16 to 1.36 | 49 | 0.49 | 0.42 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 7 | 4 | 1.03 to 1.23 | 1.33 to 1.53 | 57 | 0.42 | 0.41 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 7 | 5 | 1.22 to 1.40 | 1.52 to 1.70 | 63 | 0.43 | 0.36 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 7 | 6 | 1.99 to 2.28 | 2.29 to 2.58 | 96 | 0.21 | 0.14 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 7 | 7 | 2.12 to 2.44 | 2.42 to 2.74 | 101 | 0.19 | 0.08 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 3 | 0.78 to 0.95 | 1.08 to 1.25 | 49 | 0.41 | 0.53 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 4 | 1.02 to 1.19 | 1.32 to 1.49 | 57 | 0.41 | 0.45 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 5 | 1.15 to 1.27 | 1.45 to 1.57 | 63 | 0.36 | 0.49 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 6 | 1.92 to 2.05 | 2.22 to 2.35 | 96 | 0.14 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 7 | 2.00 to 2.15 | 2.30 to 2.45 | 101 | 0.07 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 7 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 7 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 7 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 7 | 3 | 0.86 to 1.06 | 1.16 to 1.36 | 49 | 0.49 | 0.42 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 7 | 4 | 1.03 to 1.23 | 1.33 to 1.53 | 57 | 0.42 | 0.41 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 7 | 5 | 1.22 to 1.40 | 1.52 to 1.70 | 63 | 0.43 | 0.36 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 7 | 6 | 1.99 to 2.28 | 2.29 to 2.58 | 96 | 0.21 | 0.14 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 7 | 7 | 2.12 to 2.44 | 2.42 to 2.74 | 101 | 0.19 | 0.08 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 8 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 8 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 8 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 8 | 3 | 0.78 to 0.95 | 1.08 to 1.25 | 49 | 0.41 | 0.53 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 8 | 4 | 1.02 to 1.19 | 1.32 to 1.49 | 57 | 0.41 | 0.45 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 8 | 5 | 1.15 to 1.27 | 1.45 to 1.57 | 63 | 0.36 | 0.49 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 8 | 6 | 1.92 to 2.05 | 2.22 to 2.35 | 96 | 0.14 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 4 | 8 | 7 | 2.00 to 2.15 | 2.30 to 2.45 | 101 | 0.07 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |

| Seed | Model | Link RX clock to ECLKSYNCB | RX lane spread, ECLK less data | TX output spread, ECLK and output |
|---|---|---|---|---|
| 1 | 7 | 0.25 | 0.00 | 0.00 |
| 1 | 8 | 0.25 | 0.00 | 0.00 |
| 2 | 7 | 0.25 | 0.00 | 0.00 |
| 2 | 8 | 0.25 | 0.00 | 0.00 |
| 3 | 7 | 0.25 | 0.00 | 0.00 |
| 3 | 8 | 0.25 | 0.00 | 0.00 |
| 4 | 7 | 0.25 | 0.00 | 0.00 |
| 4 | 8 | 0.25 | 0.00 | 0.00 |

RXD taps that hold every seed and model above, against the taps of the netlist:

| Port | Best taps | Worst margin there | Netlist taps | Worst margin there |
|---|---|---|---|---|
| 0 | 22 | 0.69 | 22 | 0.69 |
| 1 | 22 | 0.69 | 22 | 0.69 |
| 2 | 22 | 0.69 | 22 | 0.69 |
| 3 | 49 | 0.41 | 49 | 0.41 |
| 4 | 57 | 0.41 | 57 | 0.41 |
| 5 | 66 | 0.26 | 63 | 0.20 |
| 6 | 96 | 0.14 | 96 | 0.14 |
| 7 | 101 | 0.07 | 101 | 0.07 |

Trim range of every delay line from its image tap, and the clean taps that the budget predicts over every seed and model above (first to last, and how many):

| Port | Line | Image tap | Trim down | Trim up | Clean taps, tap 20 to 30 ps | Clean taps, tap 25 ps |
|---|---|---|---|---|---|---|
| 0 | RXD | 22 | 22 (0.44 to 0.66 ns) | 105 (2.10 to 3.15 ns) | 0 to 45 (46) | 0 to 54 (55) |
| 0 | TXC | 80 | 80 (1.60 to 2.40 ns) | 47 (0.94 to 1.41 ns) | 65 to 90 (26) | 52 to 108 (57) |
| 1 | RXD | 22 | 22 (0.44 to 0.66 ns) | 105 (2.10 to 3.15 ns) | 0 to 45 (46) | 0 to 54 (55) |
| 1 | TXC | 80 | 80 (1.60 to 2.40 ns) | 47 (0.94 to 1.41 ns) | 65 to 90 (26) | 52 to 108 (57) |
| 2 | RXD | 22 | 22 (0.44 to 0.66 ns) | 105 (2.10 to 3.15 ns) | 0 to 45 (46) | 0 to 54 (55) |
| 2 | TXC | 80 | 80 (1.60 to 2.40 ns) | 47 (0.94 to 1.41 ns) | 65 to 90 (26) | 52 to 108 (57) |
| 3 | RXD | 49 | 49 (0.98 to 1.47 ns) | 78 (1.56 to 2.34 ns) | 28 to 62 (35) | 23 to 75 (53) |
| 3 | TXC | 80 | 80 (1.60 to 2.40 ns) | 47 (0.94 to 1.41 ns) | 65 to 90 (26) | 52 to 108 (57) |
| 4 | RXD | 57 | 57 (1.14 to 1.71 ns) | 70 (1.40 to 2.10 ns) | 37 to 70 (34) | 30 to 84 (55) |
| 4 | TXC | 80 | 80 (1.60 to 2.40 ns) | 47 (0.94 to 1.41 ns) | 65 to 90 (26) | 52 to 108 (57) |
| 5 | RXD | 63 | 63 (1.26 to 1.89 ns) | 64 (1.28 to 1.92 ns) | 54 to 74 (21) | 43 to 89 (47) |
| 5 | TXC | 80 | 80 (1.60 to 2.40 ns) | 47 (0.94 to 1.41 ns) | 65 to 90 (26) | 52 to 108 (57) |
| 6 | RXD | 96 | 96 (1.92 to 2.88 ns) | 31 (0.62 to 0.93 ns) | 90 to 100 (11) | 72 to 120 (49) |
| 6 | TXC | 80 | 80 (1.60 to 2.40 ns) | 47 (0.94 to 1.41 ns) | 65 to 90 (26) | 52 to 108 (57) |
| 7 | RXD | 101 | 101 (2.02 to 3.03 ns) | 26 (0.52 to 0.78 ns) | 97 to 103 (7) | 78 to 123 (46) |
| 7 | TXC | 80 | 80 (1.60 to 2.40 ns) | 47 (0.94 to 1.41 ns) | 65 to 90 (26) | 52 to 108 (57) |

## Unit growth against release 1.0

                                                         LUTs                     FF                    EBR
unit                                      base     now      %    base     now      %    base     now      %
link receiver                             2852    2912   +2.1    2697    2698   +0.0       0       0    0.0
link transmitter and return buffer        3403    3690   +8.4    1191    2747 +130.6       4       4   +0.0
segment packer                            3510    3514   +0.1    1549    1557   +0.5       0       0    0.0
packet buffer                             3089    3094   +0.2    3315    3311   -0.1     112     112   +0.0
page allocator and descriptor queues      4162    4489   +7.9    1868    1902   +1.8      18      18   +0.0
realigning reader                         2891    2893   +0.1    1131    1131   +0.0       0       0    0.0
port scheduler                            1080    1080   +0.0     224     288  +28.6       0       0    0.0
MAC with its receive FIFO                13456   13720   +2.0   12984   13168   +1.4       8       8   +0.0
register bus and MDIO                     3138    3204   +2.1    1844    1845   +0.1       0       0    0.0
remainder                                 1047    1054   +0.7    1759    1761   +0.1       5       5   +0.0
whole design                             38628   39810   +3.1   28562   30502   +6.8     147     147   +0.0

new function                              LUTs      FF     EBR % LUTs
return link training rule                   39      23       0   0.10
RGMII delay trim                           121      71       0   0.30
together                                   160                   0.40

unit_growth: every row within 10 % in LUTs and EBRs

## Link and MDIO budgets

== grade8/seed1/io_delays_g8.json
PASS link_budget: 8 tables
== grade7/seed1/io_delays_g7.json
PASS link_budget: 8 tables
== grade7/seed1/io_delays_g8.json
PASS link_budget: 8 tables

## Coverage

total under rtl/                           2958   2890   97.7%        64        64
PASS coverage (97.7% of 2958 RTL lines)

## Netlist smoke test

PASS smoke
PASS smoke_fault_smoke_expect (planted fault caught)
2 passed, 0 failed

## Full-length runs

PASS full_queue
PASS crc_error
PASS length_mismatch
PASS limit_240
PASS rate_mixed
PASS latency
PASS rate_64
PASS core_reset
PASS page_cross
PASS rx_overrun
PASS limit_refuse
PASS ecc_double
PASS ecc_single
PASS link_loss
PASS counters
PASS mdio
PASS counters_rx
PASS late_response
PASS frame_rules
PASS duplex_mixed
PASS duplex_64
PASS reg_errors
PASS shaper
PASS rx_all_ports
PASS stuck_lane
PASS pll_b_loss
PASS rx_eye_setup
PASS rx_fifo_overrun
PASS free_collision
PASS rx_eye_hold
PASS rx_preamble
PASS pll_a_loss
PASS board_reset
PASS double_loss_64
PASS double_loss_mixed
PASS tx_trim
PASS shaper_jumbo
PASS fwd_loss_64
PASS rx_eye_scan
PASS fwd_loss_mixed
PASS rx_fragments
PASS trim_traffic
PASS back_to_back
PASS random_part_2
PASS random_part_3
PASS random_part_1
PASS random_part_4
PASS random_part_5
PASS rx_overrun_fault_hold_off (planted fault caught)
PASS case_link_cases_fault_case_length (planted fault caught)
PASS case_pipeline_cases_fault_case_length (planted fault caught)
PASS case_reader_cases_fault_case_length (planted fault caught)
PASS frame_rules_fault_len_event (planted fault caught)
PASS random_fault_idle_gap (planted fault caught)
PASS random_fault_restart_early (planted fault caught)
PASS core_reset_fault_reset_ready (planted fault caught)
PASS late_response_fault_late_response (planted fault caught)
PASS pll_b_loss_fault_regs_cleared (planted fault caught)
PASS random_part_6
PASS pll_b_loss_fault_overrun_uncounted (planted fault caught)
PASS pll_a_loss_fault_cut_lost (planted fault caught)
PASS board_reset_fault_regs_kept (planted fault caught)
PASS rx_eye_setup_fault_outside_eye (planted fault caught)
PASS rx_preamble_fault_false_carrier_dv (planted fault caught)
PASS duplex_jumbo
PASS rx_eye_hold_fault_outside_eye (planted fault caught)
PASS random_part_8
PASS fwd_loss_64_fault_train_rule (planted fault caught)
PASS random_part_7
PASS trim_traffic_fault_txc_unpaused (planted fault caught)
PASS double_loss_64_fault_host_trains (planted fault caught)
PASS shaper_jumbo_fault_in_frame_low (planted fault caught)
PASS duplex_64_fault_rx_lose (planted fault caught)
PASS rx_fragments_fault_return_stall (planted fault caught)
PASS tx_trim_fault_tx_window_edge (planted fault caught)
PASS rx_eye_scan_fault_rx_window_edge (planted fault caught)
PASS counters_fault_counter_event (planted fault caught)
PASS mdio_fault_mdio_late (planted fault caught)
PASS shaper_fault_shaper_rate (planted fault caught)
PASS random_part_1_fault_share_short (planted fault caught)
PASS duplex_64_fault_rx_gap (planted fault caught)
PASS rx_all_ports_fault_rx_line (planted fault caught)
PASS case_link_cases
PASS domain_resets
PASS case_tb_commands
PASS duplex_jumbo_fault_rx_gap (planted fault caught)
PASS case_reader_cases
PASS case_pipeline_cases
PASS trim_resets
PASS trim_resets_fault_loadn_stuck (planted fault caught)
PASS domain_resets_fault_first_cycle_idle (planted fault caught)
PASS xcheck
92 passed, 0 failed

random part 1 of 8: 2500 frames sent, 2500 checked
random part 1 of 40: 499 frames sent, 499 checked
random part 2 of 8: 2500 frames sent, 2500 checked
random part 3 of 8: 2500 frames sent, 2500 checked
random part 4 of 8: 2500 frames sent, 2500 checked
random part 5 of 8: 2500 frames sent, 2500 checked
random part 6 of 8: 2500 frames sent, 2500 checked
random part 7 of 8: 2500 frames sent, 2500 checked
random part 8 of 8: 2500 frames sent, 2500 checked
