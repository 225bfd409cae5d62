# Release 1.2 build

`make release` (`scripts/release.sh`) ran on a fresh clone of commit
5729ddc with an empty build folder and an empty `HOME`, on the 15-core
machine. For part of the grade-7 placement one diagnostic placement of four
seeds shared it (`runs/rx-region-trial`). The whole build took 6,200 s.
Synthesis wrote BUILD_ID 5729DDCF, and the image reads VERSION 0x00010002.
Tools are in `tools.txt`, and the record that the script wrote is
`release_record.md`. Release 1.2 keeps received frames flowing through a
forward retrain, makes every RGMII delay trimmable, never holds a shaped
frame that has started, and returns eight ports of receive fragments. The
build of 841418c, stopped on grade 7, is in `runs/release-1.2-841418c`.

| Stage | Wall time | Result |
|---|---|---|
| synthesis | 156 s | pass |
| grade 8, four seeds | 1,267 s | pass, 4 of 4 seeds meet everything |
| grade 7, four seeds | 1,277 s | pass, committed seed and seeds 2 and 4 meet everything, seed 3 misses `rx_clk[7]` by 0.2 % |
| second build of the grade-7 committed seed | 1,200 s | same bitstream |
| unit growth (`make units`) | 222 s | pass, largest 8.4 % in LUTs (link transmitter with the return buffer), no EBR added |
| link and MDIO budgets | 0 s | pass on grade 8 and on both models of grade 7, the specification's tables unchanged |
| simulation models | 1,257 s | pass |
| netlist smoke test | 51 s | pass, with its planted fault caught |
| line coverage | 1,439 s | pass, 97.7 % of 2,958 lines |
| full-length runs (`tb-top-full`) | 4,785 s | 92 of 92 pass: 59 runs and 33 planted faults caught |

The product image is the committed seed of grade 7, SHA-256
526f6812ce3782dacf0b4f9420924d6610ebd1545ef2de964b555f25fac82f1f. The
second build synthesized the same commit in its own folder and placed that
seed again, and its bitstream has the same SHA-256. The grade-8 committed
seed, built for comparison, is
72413bdb45f2394b48c410ffb53dcded00992301abf5986e0db1e1490ff907f4.

## Grade 7 beside grade 8

Fmax in MHz against 75 (`core_clk`), 120.02 (link clocks) and 125. The
slowest `rx_clk` is given, and every column per port is in the summaries.

| Grade | Seed | `core_clk` | `lrx_sclk` | `ltx_sclk` | `tx_clk` | slowest `rx_clk` | Hold | Crossings | Pin budgets | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 (committed) | 104.3 | 157.0 | 149.8 | 158.3 | 156.5 | clean | 130 of 130 | pass | PASS |
| 8 | 2 | 104.8 | 169.9 | 147.8 | 168.0 | 160.7 | clean | 130 of 130 | pass | PASS |
| 8 | 3 | 96.0 | 170.8 | 171.6 | 165.0 | 153.5 | clean | 130 of 130 | pass | PASS |
| 8 | 4 | 99.3 | 161.1 | 147.6 | 168.7 | 156.7 | clean | 130 of 130 | pass | PASS |
| 7 | 1 (committed) | 86.4 | 133.5 | 145.1 | 151.9 | 144.9 | clean | 130 of 130 | pass, both models | PASS |
| 7 | 2 | 85.0 | 140.4 | 131.6 | 146.7 | 127.9 | clean | 130 of 130 | pass, both models | PASS |
| 7 | 3 | 88.4 | 134.3 | 144.9 | 137.1 | 124.8 (`rx_clk[7]`) | clean | 130 of 130 | pass, both models | FAIL |
| 7 | 4 | 82.9 | 145.7 | 130.1 | 147.8 | 139.3 | clean | 130 of 130 | pass, both models | PASS |

Seed 3 of grade 7 misses `rx_clk[7]` at 124.77 MHz. The path is two routes
inside port 7's receiver with one LUT placed across the die (6.99 ns of
routing in 8.01 ns), from `g_mac[7].u_mac.u_rx.in_dv` to its CRC register.
Regions that hold the receivers of ports 6 and 7 at their pins fixed it in
a trial but moved `core_clk` onto the delay-trim stepper, down to 75.4 MHz,
and were not adopted (`runs/rx-region-trial`). The release rule, the
committed seed and one other, holds on both grades.

Against the 5 % margin on grade 7 (78.75, 126.0 and 131.25 MHz), the
passing seeds keep it on every clock but `rx_clk[7]` on seed 2, 127.9 MHz
(2.3 %). The worst link clock is 130.1 MHz and the worst `core_clk` 82.9.
The trial placement of the same RTL before the build
(`runs/pnr-1.2-fixes`) passed all four grade-7 seeds with `rx_clk[7]` at
133.6 MHz or more. The two netlists differ only in BUILD_ID, so the spread
is the placer's.

## Full-length runs

Every run of `tb-top-full` passed (`full_length.txt`). Figures of this
build that the README cites:

| Run | Figure |
|---|---|
| `duplex_64` | 1,488 frames a port per ms to the PHYs at 100.00 % of the line, 99.93 to 100.06 % of the line returned |
| `duplex_mixed` | 100.00 % to the PHYs, 99.96 to 100.18 % returned |
| `duplex_jumbo` | 100.00 % both ways, 99.95 to 100.15 % returned |
| `latency` | 2,000 frames of 64 bytes, 750.6 to 941.3 ns |
| `link_loss` | retrain 93.2 us from the stop of the forward clock |
| `fwd_loss_64` | 3,024 frames a port returned clean through five losses, relock 70.6 to 75.2 us |
| `double_loss_64` | return link back 250.7 us and forward link 310.8 us after a double loss, return-only cut back in 5.1 us |
| `random` | eight parts of 2,500 frames, 20,000 of 20,000 checked |
| `shaper` | 61 frames of 1,000 bytes at -0.01 % of the rate, bound 94.7 bytes |
| `shaper_jumbo` | three 9,212-byte frames whole, frame 3 at 157.46 us (allowed 156.60 to 158.70) |
| `rx_fragments` | 1,200 fragments in RX_LEN_ERR, 24 good frames clean, no overrun |
| `rx_fifo_overrun` | 2,000 runts a port at 8 byte times, 538 receive and 7,723 return overruns, each runt counted once |
| `rx_eye_scan`, `tx_trim` | receive window of port 7 taps 24 to 87, transmit window of port 5 taps 12 to 67 |

`shaper_jumbo` and `rx_fragments` run the same sequence at full length as
in the short suite.

## Not run or not checked here

- Lattice's timing analyser. Pin and link budgets rest on nextpnr's model
  and assumed figures, as in release 1.1.
- The link and buffer pipeline models (`make model`) were not run again;
  their RTL-facing rules did not change.
- Out-of-context runs of this commit: the return buffer and the port
  scheduler were timed on the same RTL (`runs/ooc`), the other units not.
