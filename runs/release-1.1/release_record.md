# Release build

Written by scripts/release.sh.

Commit 295f827a42f1cc3dd7faf17ff3c9b004ddfb7603, BUILD_ID 295F827A.

| Stage | Wall time | Result |
|---|---|---|
| synth | 119 s | pass |
| pnr-grade8 | 1076 s | pass |
| pnr-grade7 | 2338 s | pass |
| rebuild | 1115 s | pass |
| units | 197 s | pass |
| budgets | 0 s | pass |
| models | 806 s | pass |
| netlist-smoke | 70 s | pass |
| coverage | 855 s | pass |
| tb-top-full | 3177 s | pass |

Total wall time 4103 s.

Product image, grade 7 committed seed: SHA-256 136d5ce84507762ed2853556f238cc549d29a80a152539ba9298f6c24fa4d893.
Second build of the same commit: SHA-256 136d5ce84507762ed2853556f238cc549d29a80a152539ba9298f6c24fa4d893, identical: yes.
Grade 8 committed seed, for comparison: SHA-256 48df66d22fd3faed8e86dbba36a4417a9b600b71cf820b343e7d36439443a8fe.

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
| 8 | 1 (committed) | 94.6 | 147.1 | 156.2 | 177.9 | 173.1 | 194.8 | 205.0 | 204.8 | 213.8 | 207.8 | 188.2 | 152.6 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 2 | 93.2 | 153.6 | 156.2 | 202.0 | 170.0 | 185.5 | 189.9 | 192.4 | 202.5 | 212.1 | 185.8 | 161.5 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 3 | 93.7 | 164.0 | 154.8 | 180.5 | 188.6 | 202.1 | 191.9 | 194.9 | 186.3 | 204.6 | 181.8 | 164.1 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 4 | 96.2 | 139.3 | 163.3 | 178.3 | 189.7 | 203.3 | 207.7 | 180.0 | 189.8 | 190.6 | 188.9 | 158.7 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 7 | 1 (committed) | 79.0 | 123.8 | 135.7 | 136.8 | 171.2 | 171.2 | 172.7 | 173.0 | 173.0 | 167.3 | 147.9 | 137.1 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 7 | 2 | 77.8 | 141.3 | 124.4 | 153.9 | 140.6 | 166.9 | 158.5 | 155.6 | 168.2 | 165.5 | 153.9 | 138.3 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 7 | 3 | 82.7 | 126.2 | 138.2 | 154.4 | 166.8 | 168.6 | 169.4 | 182.8 | 174.3 | 169.6 | 159.5 | 146.8 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 7 | 4 | 76.5 | 126.5 | 133.3 | 161.3 | 165.6 | 166.0 | 168.1 | 161.5 | 169.6 | 175.5 | 158.3 | 146.1 | PASS | 39 ok, 0 over | PASS | packs | PASS |

Fmax in MHz. Constraints: core_clk 75.00, lrx_sclk 120.02, ltx_sclk 120.02, rx_clk[0] 125.00, rx_clk[1] 125.00, rx_clk[2] 125.00, rx_clk[3] 125.00, rx_clk[4] 125.00, rx_clk[5] 125.00, rx_clk[6] 125.00, rx_clk[7] 125.00, tx_clk 125.00.

Grade 8: PASS. The committed seed is 1, the pin checks pass, and 4 of 4 seeds pass.
* grade 8 seed 1: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 257 of their flip-flops in those tiles; moved 257 (12 with their LUT; total 1279 tiles, farthest 16); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 8 seed 2: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 137 of their flip-flops in those tiles; moved 137 (4 with their LUT; total 446 tiles, farthest 15); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 8 seed 3: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 147 of their flip-flops in those tiles; moved 147 (6 with their LUT; total 453 tiles, farthest 22); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 8 seed 4: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 96 of their flip-flops in those tiles; moved 96 (0 with their LUT; total 223 tiles, farthest 13); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
Grade 7: PASS. The committed seed is 1, the pin checks pass, and 4 of 4 seeds pass.
* grade 7 seed 1: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 234 of their flip-flops in those tiles; moved 234 (9 with their LUT; total 1076 tiles, farthest 13); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 7 seed 2: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 170 of their flip-flops in those tiles; moved 170 (4 with their LUT; total 593 tiles, farthest 19); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 7 seed 3: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 134 of their flip-flops in those tiles; moved 134 (12 with their LUT; total 421 tiles, farthest 29); left 0 fed by a RAM, carry or mux in their slice, 0 with no site
* grade 7 seed 4: ram_tile_resets: 1232 distributed-RAM tiles, 7 resets of more than 200 loads, 126 of their flip-flops in those tiles; moved 126 (19 with their LUT; total 398 tiles, farthest 13); left 0 fed by a RAM, carry or mux in their slice, 0 with no site

## Pin budgets, grade 8

Pin budgets with nextpnr's timing model of grade 8, margins in ns

| Seed | Model | Port | RXC to DCCA | RXC less RXD | RXD taps | RX setup | RX hold | TXC less TXD routed | TXC taps | TX setup | TX hold |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 8 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 3 | 0.78 to 0.95 | 1.08 to 1.25 | 49 | 0.41 | 0.53 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 1 | 8 | 4 | 0.99 to 1.16 | 1.29 to 1.46 | 57 | 0.38 | 0.48 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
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
| 2 | 8 | 7 | 2.08 to 2.31 | 2.38 to 2.61 | 101 | 0.15 | 0.21 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 3 | 0.78 to 0.95 | 1.08 to 1.25 | 49 | 0.41 | 0.53 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 4 | 0.99 to 1.16 | 1.29 to 1.46 | 57 | 0.38 | 0.48 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 5 | 1.15 to 1.27 | 1.45 to 1.57 | 63 | 0.36 | 0.49 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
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
| 4 | 55 | 0.44 | 57 | 0.38 |
| 5 | 60 | 0.43 | 63 | 0.36 |
| 6 | 91 | 0.27 | 96 | 0.14 |
| 7 | 98 | 0.15 | 101 | 0.07 |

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
| 2 | 7 | 5 | 1.22 to 1.40 | 1.52 to 1.70 | 63 | 0.43 | 0.36 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 7 | 6 | 1.99 to 2.28 | 2.29 to 2.58 | 96 | 0.21 | 0.14 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 7 | 7 | 2.12 to 2.44 | 2.42 to 2.74 | 101 | 0.19 | 0.08 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 0 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 1 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 2 | 0.25 to 0.25 | 0.55 to 0.55 | 22 | 0.69 | 0.69 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 3 | 0.78 to 0.95 | 1.08 to 1.25 | 49 | 0.41 | 0.53 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 4 | 1.02 to 1.19 | 1.32 to 1.49 | 57 | 0.41 | 0.45 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 2 | 8 | 5 | 1.15 to 1.27 | 1.45 to 1.57 | 63 | 0.36 | 0.49 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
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
| 5 | 63 | 0.36 | 63 | 0.36 |
| 6 | 96 | 0.14 | 96 | 0.14 |
| 7 | 101 | 0.07 | 101 | 0.07 |

## Unit growth against release 1.0

  u_status_snap                               3      3      0       0    792    0     0
whole design                              38972  30432   3036    1234  30078  147   206
Baseline commit f1c62a5 (release 1.0)
Now      commit 295f827

                                                         LUTs                     FF                    EBR
unit                                      base     now      %    base     now      %    base     now      %
link receiver                             2852    2891   +1.4    2697    2697   +0.0       0       0    0.0
link transmitter and return buffer        3403    3425   +0.6    1191    2603 +118.6       4       4   +0.0
segment packer                            3510    3510   +0.0    1549    1549   +0.0       0       0    0.0
packet buffer                             3089    3089   +0.0    3315    3315   +0.0     112     112   +0.0
page allocator and descriptor queues      4162    4251   +2.1    1868    1876   +0.4      18      18   +0.0
realigning reader                         2891    2891   +0.0    1131    1131   +0.0       0       0    0.0
port scheduler                            1080    1080   +0.0     224     232   +3.6       0       0    0.0
MAC with its receive FIFO                13456   13624   +1.2   12984   13072   +0.7       8       8   +0.0
register bus and MDIO                     3138    3162   +0.8    1844    1844   +0.0       0       0    0.0
remainder                                 1047    1049   +0.2    1759    1759   +0.0       5       5   +0.0
whole design                             38628   38972   +0.9   28562   30078   +5.3     147     147   +0.0

unit_growth: every row within 10 % in LUTs and EBRs

## Link and MDIO budgets

== grade8/seed1/io_delays_g8.json
PASS link_budget: 8 tables
== grade7/seed1/io_delays_g7.json
PASS link_budget: 8 tables
== grade7/seed1/io_delays_g8.json
PASS link_budget: 8 tables

## Coverage

total under rtl/                           2815   2763   98.2%        59        77
PASS coverage (98.2% of 2815 RTL lines)

## Netlist smoke test

PASS smoke_fault_smoke_expect (planted fault caught)
PASS smoke
2 passed, 0 failed

## Full-length runs

PASS full_queue
PASS crc_error
PASS limit_240
PASS length_mismatch
PASS latency
PASS rate_64
PASS rate_mixed
PASS core_reset
PASS page_cross
PASS rx_overrun
PASS limit_refuse
PASS ecc_single
PASS ecc_double
PASS link_loss
PASS counters
PASS mdio
PASS counters_rx
PASS late_response
PASS frame_rules
PASS reg_errors
PASS rx_all_ports
PASS shaper
PASS duplex_64
PASS stuck_lane
PASS duplex_mixed
PASS pll_b_loss
PASS rx_eye_setup
PASS free_collision
PASS rx_eye_hold
PASS rx_fifo_overrun
PASS rx_preamble
PASS board_reset
PASS pll_a_loss
PASS random_part_2
PASS random_part_3
PASS random_part_4
PASS random_part_1
PASS random_part_5
PASS random_part_6
PASS case_pipeline_cases_fault_case_length (planted fault caught)
PASS rx_overrun_fault_hold_off (planted fault caught)
PASS case_link_cases_fault_case_length (planted fault caught)
PASS random_fault_idle_gap (planted fault caught)
PASS frame_rules_fault_len_event (planted fault caught)
PASS case_reader_cases_fault_case_length (planted fault caught)
PASS random_fault_restart_early (planted fault caught)
PASS late_response_fault_late_response (planted fault caught)
PASS pll_b_loss_fault_regs_cleared (planted fault caught)
PASS back_to_back
PASS rx_fifo_overrun_fault_overrun_uncounted (planted fault caught)
PASS core_reset_fault_reset_ready (planted fault caught)
PASS pll_a_loss_fault_cut_lost (planted fault caught)
PASS board_reset_fault_regs_kept (planted fault caught)
PASS rx_preamble_fault_false_carrier_dv (planted fault caught)
PASS rx_eye_setup_fault_outside_eye (planted fault caught)
PASS rx_eye_hold_fault_outside_eye (planted fault caught)
PASS mdio_fault_mdio_late (planted fault caught)
PASS counters_fault_counter_event (planted fault caught)
PASS shaper_fault_shaper_rate (planted fault caught)
PASS random_part_1_fault_share_short (planted fault caught)
PASS random_part_8
PASS random_part_7
PASS duplex_64_fault_rx_gap (planted fault caught)
PASS case_tb_commands
PASS rx_all_ports_fault_rx_line (planted fault caught)
PASS case_link_cases
PASS case_reader_cases
PASS case_pipeline_cases
PASS domain_resets
PASS domain_resets_fault_first_cycle_idle (planted fault caught)
PASS xcheck
71 passed, 0 failed

random part 1 of 8: 2500 frames sent, 2500 checked
random part 1 of 40: 499 frames sent, 499 checked
random part 2 of 8: 2500 frames sent, 2500 checked
random part 3 of 8: 2500 frames sent, 2500 checked
random part 4 of 8: 2500 frames sent, 2500 checked
random part 5 of 8: 2500 frames sent, 2500 checked
random part 6 of 8: 2500 frames sent, 2500 checked
random part 7 of 8: 2500 frames sent, 2500 checked
random part 8 of 8: 2500 frames sent, 2500 checked
