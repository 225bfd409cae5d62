# Release 1.1 build

`make release` (`scripts/release.sh`) ran on a fresh clone of commit
015fb79 with an empty build folder and an empty `HOME`, on the 15-core
machine, with a few out-of-context and diagnostic runs sharing it. The
whole build took 5,575 s. Synthesis wrote BUILD_ID 015FB79E, and the image
reads VERSION 0x00010001. Tools are in `tools.txt`, and the record that the
script wrote is `release_record.md`.

| Stage | Wall time | Result |
|---|---|---|
| synthesis | 140 s | pass |
| grade 8, four seeds | 5,434 s | pass: committed seed and seeds 2 and 3, seed 4 unfinished |
| grade 7, four seeds | 5,434 s | FAIL: committed seed passes, seed 2 misses `core_clk`, seeds 3 and 4 unfinished |
| second build of the grade-7 committed seed | 1,146 s | same bitstream |
| unit growth (`make units`) | 167 s | pass, no row above 1.5 % in LUTs, no EBR added |
| link and MDIO budgets | 1 s | pass on grade 8 and on both models of grade 7 |
| simulation models | 879 s | pass |
| netlist smoke test | 51 s | pass, with its planted fault caught |
| line coverage | 863 s | pass, 98.2 % of 2,812 lines |
| full-length runs (`tb-top-full`) | 3,898 s | 71 of 71 pass |

The product image is the committed seed of grade 7, SHA-256
f265e039f20fe77b32e28bc26dbef3d9a442b1ab6b0a60b7dde51653d09eddba. The
second build synthesized the same commit in its own folder and placed that
seed again, and its bitstream has the same SHA-256. The grade-8 committed
seed, built for comparison, is
56cfceeab2b881f3a1c6efec7b098e0602140a5e9c4875c9277d4293857b8894.

## Grade 7 beside grade 8

Fmax in MHz against 75 (`core_clk`), 120.02 (link clocks) and 125. The
slowest `rx_clk` is given, and every column per port is in the summaries.

| Grade | Seed | `core_clk` | `lrx_sclk` | `ltx_sclk` | `tx_clk` | slowest `rx_clk` | Hold | Crossings | Pin budgets | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 (committed) | 88.2 | 159.5 | 148.4 | 163.2 | 170.0 | clean | 39 of 39 | pass | PASS |
| 8 | 2 | 85.4 | 158.4 | 144.1 | 159.7 | 163.4 | clean | 39 of 39 | pass | PASS |
| 8 | 3 | 89.2 | 169.6 | 142.6 | 165.8 | 165.7 | clean | 39 of 39 | pass | PASS |
| 8 | 4 | | | | | | | | | unfinished |
| 7 | 1 (committed) | 77.5 | 151.0 | 125.2 | 140.6 | 142.3 | clean | 39 of 39 | pass, both models | PASS |
| 7 | 2 | 74.3 FAIL | 153.7 | 133.2 | 137.1 | 144.2 | clean | 39 of 39 | pass, both models | FAIL |
| 7 | 3 | | | | | | | | | unfinished |
| 7 | 4 | | | | | | | | | unfinished |

Against release 1.0 on grade 7 (`runs/release-1.0`), `ltx_sclk` went from
110.4 to 113.3 MHz to 125.2 and 133.2, and the slowest `rx_clk` from 121.2
to 142.3 and 144.2. `core_clk` did not move (77.0 to 81.5 then, 77.5 and
74.3 now). Seeds 3 and 4 of grade 7 and seed 4 of grade 8 were stopped by
the script's time limit with 62,937, 108,588 and 206,186 arcs still to
route (`runs/unrouted-seeds`).

Seed 2 of grade 7 misses on the packer's page decision into the queue
manager, 13.45 ns of which 10.70 ns is routing:

```
Info:   clk-to-q  0.46  0.46 Source u_core.u_packer.open_q_..._TRELLIS_FF_Q_DI_...
Info:    routing  3.27  3.73 Net u_core.u_packer.open_q_...
Info: 2.75 ns logic, 10.70 ns routing
```

## Pin budgets over the range of both grades

`scripts/io_delays.py` read the grade-7 placements with the grade-7 and
the grade-8 models. With the taps of `hnic_pkg` (22, 22, 22, 49, 57, 63, 96
and 101) every receive and transmit budget of all eight ports closes on
both finished grade-7 seeds with both models, and on the three finished
grade-8 seeds (`grade7/io_budget.md`, `grade8/io_budget.md`). The smallest
margins are on port 7: 0.07 ns of receive setup with the grade-8 model and
0.08 ns of hold with the grade-7 model. Transmit keeps 0.30 ns on every
port. The taps were taken again from this placement: the best taps over both
finished grade-7 seeds and both models (`grade7/io_budget.md`) are exactly
those of the netlist on every port, so the eye tests, which use the taps of
`hnic_pkg`, ran with the taps of the release image.

## Unit growth against release 1.0

`make units` on the release tree (`unit_growth.txt`):

| Unit | LUTs 1.0 | LUTs 1.1 | Growth | Flip-flops 1.0 | 1.1 | EBRs |
|---|---|---|---|---|---|---|
| link receiver | 2,852 | 2,895 | +1.5 % | 2,697 | 2,697 | 0 |
| link transmitter and return buffer | 3,403 | 3,425 | +0.6 % | 1,191 | 2,603 | 4 |
| segment packer | 3,510 | 3,510 | 0 | 1,549 | 1,549 | 0 |
| packet buffer | 3,089 | 3,089 | 0 | 3,315 | 3,315 | 112 |
| page allocator and descriptor queues | 4,162 | 4,158 | -0.1 % | 1,868 | 1,868 | 18 |
| realigning reader | 2,891 | 2,891 | 0 | 1,131 | 1,131 | 0 |
| port scheduler, eight | 1,080 | 1,080 | 0 | 224 | 232 | 0 |
| MAC with its receive FIFO, eight | 13,456 | 13,624 | +1.2 % | 12,984 | 13,072 | 8 |
| register bus and MDIO | 3,138 | 3,165 | +0.9 % | 1,844 | 1,844 | 0 |
| remainder | 1,047 | 1,049 | +0.2 % | 1,759 | 1,759 | 5 |
| whole design | 38,628 | 38,886 | +0.7 % | 28,562 | 30,070 | 147 |

No row adds an EBR. The return path stages add 1,412 flip-flops to the
link transmitter, which the rule reports and does not judge.

## Full-length runs

All 71 runs of `tb-top-full` passed, among them every planted fault of the
full-length list (`full_length.txt`). The eight parts of `random` checked
2,500 of 2,500 frames each, 20,000 in all, and `domain_resets` reached the
first-cycle transfer of every domain.

| Run | Result |
|---|---|
| `rate_64` | 1,488 frames a port per ms, every port, line in use 99.99 to 100.00 % |
| `rate_mixed` | 100 to 129 frames a port per ms, line in use 100.00 % |
| `duplex_64` | 1,488 frames a port per ms to the PHYs, returned 99.93 to 100.06 % of the line |
| `duplex_mixed` | to and from the PHYs at 100.00 %, returned 99.87 to 100.17 % |
| `latency` | 64-byte frame to an idle port, 2,000 frames: 750.6 to 941.3 ns |
| `link_loss` | retrain 93.2 us after the forward clock stops |

A run at line rate both ways with 9,217-byte frames alone was not part of
the list and was not run; the jumbo frames of the receive tests and of
`duplex_mixed` are the only ones at full length.

## What failed or was not checked

- Grade 7 fails the release rule: only the committed seed meets every
  clock. Seed 2 misses `core_clk` by 0.9 %, and two seeds did not route.
- The link budget stage printed its tables' rule lines into the record
  (`release_record.md`, "Link and MDIO budgets"), because its filter took
  every line starting with `==`. The filter was fixed after the build.
- A second release build of 7b4b7f8, which adds `--tmg-ripup`, was stopped
  by hand after 30 minutes, when its committed grade-7 seed and the second
  build of that seed were stuck in routing. Seeds 3 and 4 of its grade 7
  had met every clock with hold clean, every crossing in bound and every
  pin budget closed (`core_clk` 79.76 and 79.28, `ltx_sclk` 129.55 and
  122.13 MHz), and seeds 2 and 3 of its grade 8 likewise (`core_clk` 86.18
  and 86.92 MHz). Its simulation stages were stopped with it.
