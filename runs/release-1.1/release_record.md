# Release build

Written by scripts/release.sh.

Commit 015fb79eda2c4d4a5b7b8911abc5e812ae197b50, BUILD_ID 015FB79E.

| Stage | Wall time | Result |
|---|---|---|
| synth | 140 s | pass |
| pnr-grade8 | 5434 s | pass |
| pnr-grade7 | 5434 s | FAIL (1) |
| rebuild | 1146 s | pass |
| units | 167 s | pass |
| budgets | 1 s | pass |
| models | 879 s | pass |
| netlist-smoke | 51 s | pass |
| coverage | 863 s | pass |
| tb-top-full | 3898 s | pass |

Total wall time 5575 s.

Product image, grade 7 committed seed: SHA-256 f265e039f20fe77b32e28bc26dbef3d9a442b1ab6b0a60b7dde51653d09eddba.
Second build of the same commit: SHA-256 f265e039f20fe77b32e28bc26dbef3d9a442b1ab6b0a60b7dde51653d09eddba, identical: yes.
Grade 8 committed seed, for comparison: SHA-256 56cfceeab2b881f3a1c6efec7b098e0602140a5e9c4875c9277d4293857b8894.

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
| 8 | 1 (committed) | 88.2 | 159.5 | 148.4 | 170.0 | 196.2 | 201.1 | 194.6 | 197.4 | 180.2 | 199.7 | 201.6 | 163.2 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 2 | 85.4 | 158.4 | 144.1 | 163.4 | 185.9 | 190.4 | 194.2 | 186.2 | 187.8 | 188.1 | 177.6 | 159.7 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 3 | 89.2 | 169.6 | 142.6 | 191.1 | 174.6 | 165.7 | 185.3 | 186.7 | 187.4 | 199.8 | 187.4 | 165.8 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 8 | 4 | none | none | none | none | none | none | none | none | none | none | none | none | missing | 34 ok, 5 over | FAIL | FAIL | UNFINISHED |
| 7 | 1 (committed) | 77.5 | 151.0 | 125.2 | 142.3 | 148.4 | 156.7 | 149.8 | 167.4 | 170.2 | 173.3 | 172.4 | 140.6 | PASS | 39 ok, 0 over | PASS | packs | PASS |
| 7 | 2 | 74.3 FAIL | 153.7 | 133.2 | 149.8 | 177.7 | 144.2 | 162.6 | 162.2 | 173.9 | 176.1 | 144.2 | 137.1 | PASS | 39 ok, 0 over | PASS | packs | FAIL nextpnr, pnr_report |
| 7 | 3 | none | none | none | none | none | none | none | none | none | none | none | none | missing | 32 ok, 7 over | FAIL | FAIL | UNFINISHED |
| 7 | 4 | none | none | none | none | none | none | none | none | none | none | none | none | missing | 34 ok, 5 over | FAIL | FAIL | UNFINISHED |

Fmax in MHz. Constraints: core_clk 75.00, lrx_sclk 120.02, ltx_sclk 120.02, rx_clk[0] 125.00, rx_clk[1] 125.00, rx_clk[2] 125.00, rx_clk[3] 125.00, rx_clk[4] 125.00, rx_clk[5] 125.00, rx_clk[6] 125.00, rx_clk[7] 125.00, tx_clk 125.00.

Grade 8: PASS. The committed seed is 1, the pin checks pass, and 3 of 4 seeds pass.
* grade 8 seed 4: unfinished, stopped after 5400 s: Info:      56000 |    22633      33366 |  462   538 |    206186|      32.09    4808.10|
* grade 8 seed 4: cannot read the report JSON: [Errno 2] No such file or directory: 'build/pnr/grade8/seed4/report.json'
Grade 7: FAIL. The committed seed is 1, the pin checks pass, and 1 of 4 seeds pass.
* grade 7 seed 2: $glbnet$core_clk: setup fails, 74.35 MHz at 75.00 MHz
* grade 7 seed 3: unfinished, stopped after 5400 s: Info:     303000 |    77684     223532 |  257   725 |     62937|      44.40    4798.54|
* grade 7 seed 3: cannot read the report JSON: [Errno 2] No such file or directory: 'build/pnr/grade7/seed3/report.json'
* grade 7 seed 4: unfinished, stopped after 5400 s: Info:     195000 |    44138     150319 |  551   449 |    108588|     131.24    4707.36|
* grade 7 seed 4: cannot read the report JSON: [Errno 2] No such file or directory: 'build/pnr/grade7/seed4/report.json'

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
| 1 | 8 | 7 | 2.08 to 2.31 | 2.38 to 2.61 | 101 | 0.15 | 0.21 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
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
| 3 | 8 | 5 | 1.15 to 1.27 | 1.45 to 1.57 | 63 | 0.36 | 0.49 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 6 | 1.92 to 2.05 | 2.22 to 2.35 | 96 | 0.14 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |
| 3 | 8 | 7 | 2.00 to 2.15 | 2.30 to 2.45 | 101 | 0.07 | 0.37 | 0.00 to 0.00 | 80 | 0.30 | 0.30 |

| Seed | Model | Link RX clock to ECLKSYNCB | RX lane spread, ECLK less data | TX output spread, ECLK and output |
|---|---|---|---|---|
| 1 | 8 | 0.25 | 0.00 | 0.00 |
| 2 | 8 | 0.25 | 0.00 | 0.00 |
| 3 | 8 | 0.25 | 0.00 | 0.00 |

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

| Seed | Model | Link RX clock to ECLKSYNCB | RX lane spread, ECLK less data | TX output spread, ECLK and output |
|---|---|---|---|---|
| 1 | 7 | 0.25 | 0.00 | 0.00 |
| 1 | 8 | 0.25 | 0.00 | 0.00 |
| 2 | 7 | 0.25 | 0.00 | 0.00 |
| 2 | 8 | 0.25 | 0.00 | 0.00 |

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
whole design                              38886  30436   2991    1234  30070  147   206
Baseline commit f1c62a5 (release 1.0)
Now      commit 015fb79

                                                         LUTs                     FF                    EBR
unit                                      base     now      %    base     now      %    base     now      %
link receiver                             2852    2895   +1.5    2697    2697   +0.0       0       0    0.0
link transmitter and return buffer        3403    3425   +0.6    1191    2603 +118.6       4       4   +0.0
segment packer                            3510    3510   +0.0    1549    1549   +0.0       0       0    0.0
packet buffer                             3089    3089   +0.0    3315    3315   +0.0     112     112   +0.0
page allocator and descriptor queues      4162    4158   -0.1    1868    1868   +0.0      18      18   +0.0
realigning reader                         2891    2891   +0.0    1131    1131   +0.0       0       0    0.0
port scheduler                            1080    1080   +0.0     224     232   +3.6       0       0    0.0
MAC with its receive FIFO                13456   13624   +1.2   12984   13072   +0.7       8       8   +0.0
register bus and MDIO                     3138    3165   +0.9    1844    1844   +0.0       0       0    0.0
remainder                                 1047    1049   +0.2    1759    1759   +0.0       5       5   +0.0
whole design                             38628   38886   +0.7   28562   30070   +5.3     147     147   +0.0

unit_growth: every row within 10 % in LUTs and EBRs

## Link and MDIO budgets

== grade8/seed1/io_delays_g8.json
================  ===  ====  ===================  =================  ====================
================  ===  ====  ===================  =================  ====================
================  ===  ====  ===================  =================  ====================
PASS link_budget: 8 tables
== grade7/seed1/io_delays_g7.json
================  ===  ====  ===================  =================  ====================
================  ===  ====  ===================  =================  ====================
================  ===  ====  ===================  =================  ====================
PASS link_budget: 8 tables
== grade7/seed1/io_delays_g8.json
================  ===  ====  ===================  =================  ====================
================  ===  ====  ===================  =================  ====================
================  ===  ====  ===================  =================  ====================
PASS link_budget: 8 tables

## Coverage

total under rtl/                           2812   2760   98.2%        54        77
PASS coverage (98.2% of 2812 RTL lines)

## Netlist smoke test

PASS smoke
PASS smoke_fault_smoke_expect (planted fault caught)
2 passed, 0 failed

## Full-length runs

PASS full_queue
PASS crc_error
PASS limit_240
PASS length_mismatch
PASS latency
PASS rate_mixed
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
PASS duplex_64
PASS reg_errors
PASS shaper
PASS rx_all_ports
PASS duplex_mixed
PASS stuck_lane
PASS pll_b_loss
PASS rx_eye_setup
PASS rx_eye_hold
PASS free_collision
PASS rx_fifo_overrun
PASS rx_preamble
PASS pll_a_loss
PASS board_reset
PASS random_part_3
PASS random_part_2
PASS random_part_4
PASS random_part_6
PASS random_part_5
PASS random_part_1
PASS case_pipeline_cases_fault_case_length (planted fault caught)
PASS rx_overrun_fault_hold_off (planted fault caught)
PASS case_link_cases_fault_case_length (planted fault caught)
PASS case_reader_cases_fault_case_length (planted fault caught)
PASS frame_rules_fault_len_event (planted fault caught)
PASS random_fault_idle_gap (planted fault caught)
PASS random_fault_restart_early (planted fault caught)
PASS late_response_fault_late_response (planted fault caught)
PASS pll_b_loss_fault_regs_cleared (planted fault caught)
PASS back_to_back
PASS rx_fifo_overrun_fault_overrun_uncounted (planted fault caught)
PASS board_reset_fault_regs_kept (planted fault caught)
PASS rx_preamble_fault_false_carrier_dv (planted fault caught)
PASS core_reset_fault_reset_ready (planted fault caught)
PASS pll_a_loss_fault_cut_lost (planted fault caught)
PASS rx_eye_setup_fault_outside_eye (planted fault caught)
PASS rx_eye_hold_fault_outside_eye (planted fault caught)
PASS counters_fault_counter_event (planted fault caught)
PASS mdio_fault_mdio_late (planted fault caught)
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
