# Release 1.1 build

`make release` (`scripts/release.sh`) ran on a fresh clone of commit
295f827 with an empty build folder and an empty `HOME`, on the 15-core
machine, with a few diagnostic placements and one testbench build sharing
it. The whole build took 4,103 s. Synthesis wrote BUILD_ID 295F827A, and
the image reads VERSION 0x00010001. Tools are in `tools.txt`, and the
record that the script wrote is `release_record.md`. The first build of
release 1.1, from 015fb79, failed on grade 7 and is kept in
`runs/release-1.1-015fb79`.

| Stage | Wall time | Result |
|---|---|---|
| synthesis | 119 s | pass |
| grade 8, four seeds | 1,076 s | pass, 4 of 4 seeds meet everything |
| grade 7, four seeds | 2,338 s | pass, 4 of 4 seeds meet everything |
| second build of the grade-7 committed seed | 1,115 s | same bitstream |
| unit growth (`make units`) | 197 s | pass, no row above 2.1 % in LUTs, no EBR added |
| link and MDIO budgets | 0 s | pass on grade 8 and on both models of grade 7 |
| simulation models | 806 s | pass |
| netlist smoke test | 70 s | pass, with its planted fault caught |
| line coverage | 855 s | pass, 98.2 % of 2,815 lines |
| full-length runs (`tb-top-full`) | 3,177 s | 71 of 71 pass |

The product image is the committed seed of grade 7, SHA-256
136d5ce84507762ed2853556f238cc549d29a80a152539ba9298f6c24fa4d893. The
second build synthesized the same commit in its own folder and placed that
seed again, and its bitstream has the same SHA-256. The grade-8 committed
seed, built for comparison, is
48df66d22fd3faed8e86dbba36a4417a9b600b71cf820b343e7d36439443a8fe.

## What changed since the first build

Three changes, each from the reports of the first build:

- The seeds that never finished routing were traced to reset nets of more
  than 200 loads in distributed-RAM tiles (`runs/unrouted-seeds`). A
  pre-route hook now moves those flip-flops out of the RAM tiles, and the
  register bus's command registers lost their reset. Every seed of both
  grades routed, in 743 to 1,004 s of nextpnr but one (grade 7 seed 4, 2,186 s).
- The queue manager counts a take a cycle late (`take_q`), so the packer's
  page decision no longer reaches the page counters of eight ports. The
  first build's grade-7 seed 2 missed `core_clk` on that path.
- `--tmg-ripup` in the release script (7b4b7f8).

## Grade 7 beside grade 8

Fmax in MHz against 75 (`core_clk`), 120.02 (link clocks) and 125. The
slowest `rx_clk` is given, and every column per port is in the summaries.

| Grade | Seed | `core_clk` | `lrx_sclk` | `ltx_sclk` | `tx_clk` | slowest `rx_clk` | Hold | Crossings | Pin budgets | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 (committed) | 94.6 | 147.1 | 156.2 | 152.6 | 173.1 | clean | 39 of 39 | pass | PASS |
| 8 | 2 | 93.2 | 153.6 | 156.2 | 161.5 | 170.0 | clean | 39 of 39 | pass | PASS |
| 8 | 3 | 93.7 | 164.0 | 154.8 | 164.1 | 180.5 | clean | 39 of 39 | pass | PASS |
| 8 | 4 | 96.2 | 139.3 | 163.3 | 158.7 | 178.3 | clean | 39 of 39 | pass | PASS |
| 7 | 1 (committed) | 79.0 | 123.8 | 135.7 | 137.1 | 136.8 | clean | 39 of 39 | pass, both models | PASS |
| 7 | 2 | 77.8 | 141.3 | 124.4 | 138.3 | 140.6 | clean | 39 of 39 | pass, both models | PASS |
| 7 | 3 | 82.7 | 126.2 | 138.2 | 146.8 | 154.4 | clean | 39 of 39 | pass, both models | PASS |
| 7 | 4 | 76.5 | 126.5 | 133.3 | 146.1 | 158.3 | clean | 39 of 39 | pass, both models | PASS |

Against the first build on grade 7, `core_clk` went from 77.5 and 74.3 MHz
to 76.5 to 82.7, and no seed was left unfinished. The margins left on
grade 7 are small: 2.0 % on `core_clk` (seed 4), 3.1 % on `lrx_sclk`
(seed 1) and 3.6 % on `ltx_sclk` (seed 2).

`core_clk` on grade 7 is now limited by the free-page head of the queue
manager and by the effective-limit sums into the reader. Seed 2, 12.86 ns:

```
Info:   clk-to-q  0.46  0.46 Source u_core.u_packer.entry_TRELLIS_FF_Q_3.Q
Info:    routing  1.78  11.44 Net u_core.u_qm.ram_read (54,73) -> (43,83)
Info: 3.39 ns logic, 9.47 ns routing
```

The pre-route hook moved 96 to 234 flip-flops a seed, 0 to 19 of them with
their LUT, at most 29 tiles; no flip-flop of a big reset was left in a RAM
tile on any seed (the summaries list the line of each seed).

`grade7/placement.png` and `grade8/placement.png` show the committed seeds,
with LUT RAM tiles in purple.

## Pin budgets over the range of both grades

With the taps of `hnic_pkg` (22, 22, 22, 49, 57, 63, 96 and 101) every
receive and transmit budget of all eight ports closes on all four grade-7
seeds with both models and on all four grade-8 seeds
(`grade7/io_budget.md`, `grade8/io_budget.md`). The pin paths are fixed by
the constraints, so the margins are those of the first build: 0.07 ns of
receive setup on port 7 with the grade-8 model and 0.08 ns of hold with
the grade-7 model, 0.30 ns on every transmit budget. The best taps over
the four grade-7 seeds and both models are exactly those of the netlist.

## Unit growth against release 1.0

`make units` on the release tree (`unit_growth.txt`):

| Unit | LUTs 1.0 | LUTs 1.1 | Growth | Flip-flops 1.0 | 1.1 | EBRs |
|---|---|---|---|---|---|---|
| link receiver | 2,852 | 2,891 | +1.4 % | 2,697 | 2,697 | 0 |
| link transmitter and return buffer | 3,403 | 3,425 | +0.6 % | 1,191 | 2,603 | 4 |
| segment packer | 3,510 | 3,510 | 0 | 1,549 | 1,549 | 0 |
| packet buffer | 3,089 | 3,089 | 0 | 3,315 | 3,315 | 112 |
| page allocator and descriptor queues | 4,162 | 4,251 | +2.1 % | 1,868 | 1,876 | 18 |
| realigning reader | 2,891 | 2,891 | 0 | 1,131 | 1,131 | 0 |
| port scheduler, eight | 1,080 | 1,080 | 0 | 224 | 232 | 0 |
| MAC with its receive FIFO, eight | 13,456 | 13,624 | +1.2 % | 12,984 | 13,072 | 8 |
| register bus and MDIO | 3,138 | 3,162 | +0.8 % | 1,844 | 1,844 | 0 |
| remainder | 1,047 | 1,049 | +0.2 % | 1,759 | 1,759 | 5 |
| whole design | 38,628 | 38,972 | +0.9 % | 28,562 | 30,078 | 147 |

No row adds an EBR. The return path stages add 1,412 flip-flops to the
link transmitter, which the rule reports and does not judge.

## Full-length runs

All 71 runs of `tb-top-full` passed, among them every planted fault of the
full-length list (`full_length.txt`). The eight parts of `random` checked
2,500 of 2,500 frames each, 20,000 in all, and `domain_resets` reached the
first-cycle transfer of every domain.

| Run | Result |
|---|---|
| `rate_64` | 1,488 frames a port per ms, every port |
| `duplex_64` | 1,488 frames a port per ms to the PHYs, line in use 99.99 to 100.00 % both ways, returned 99.93 to 100.06 % of the line |
| `duplex_mixed` | to and from the PHYs at 100.00 %, returned 99.87 to 100.17 % |
| `latency` | 64-byte frame to an idle port, 2,000 frames: 750.6 to 941.3 ns |
| `link_loss` | retrain 93.2 us after the forward clock stops |

Eight ports of 9,216-byte frames both ways (`duplex_jumbo`) came in after
this build, and ran at full length on the same RTL on its own
(`runs/full-length/duplex_jumbo.md`): 100.00 % line use both ways on every
port, no overrun, 99.95 to 100.15 % returned.

## What failed or was not checked

- Grade 7 seed 4 took 2,186 s of nextpnr, three times the others, with
  1,800 s of router1. A slow seed therefore
  remains possible; the register-bus tiles full of `por` flip-flops are
  the suspect (`runs/unrouted-seeds`).
- The release build's full-length list did not contain `duplex_jumbo`.
- The duplex tests of the release build ran with the testbench before the
  overrun printout of `duplex_jumbo`'s commit; that change only adds eight
  register reads after the rate window.
- Timing and pin budgets are nextpnr's model; Lattice's analyser was not
  run.
