# Release 1.0 build

`make release` (`scripts/release.sh`) ran on a fresh clone of commit
f1c62a5 with an empty build folder and an empty `HOME`, on the 15-core
machine, while CI runs and a few simulations shared it. The whole build took
6,328 s. Synthesis wrote
BUILD_ID 71C62A52 (the low 31 bits of f1c62a52, tree clean). Tools are in
`tools.txt`.

| Stage | Wall time | Result |
|---|---|---|
| synthesis | 232 s | pass, 45,036 LUT4, 28,394 FF, 147 EBR as placed |
| simulation models, one after another | 1,668 s | pass |
| grade 8, four seeds | 6,093 s | committed seed and two others pass, seed 2 stopped unfinished |
| grade 7, four seeds | 2,696 s | recorded, no seed meets every clock |
| second build of the committed seed | 3,649 s | same bitstream |
| netlist smoke test | 81 s | pass, with its planted fault caught |
| line coverage | 1,288 s | pass, 98.1 % of 2,717 lines, 40 tests |
| full-length runs (`tb-top-full`) | 4,427 s | 58 of 62 pass, with `random` stopped unfinished |

The grade 8 bitstream of the committed seed has SHA-256
b5f235e0a5f2f9357a297c544f8db7b6184718a6ca92d8e9461babffaf007aa5. The
second build synthesized the same commit again in its own folder (the
netlist came out byte-identical) and placed seed 1 again, and its
bitstream has the same SHA-256.

## Grade 8

| Seed | `core_clk` | `lrx_sclk` | `ltx_sclk` | `tx_clk` | slowest `rx_clk` | Hold | Crossings | Pin budgets | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 86.2 | 151.8 | 136.7 | 159.8 | 148.8 | clean | 39 of 39 | pass | PASS |
| 2 | | | | | | | | | not finished |
| 3 | 87.1 | 157.5 | 129.5 | 159.3 | 154.4 | clean | 39 of 39 | pass | PASS |
| 4 | 89.7 | 165.8 | 129.7 | 162.4 | 154.4 | clean | 39 of 39 | pass | PASS |

Fmax in MHz against 75 (`core_clk`), 120.02 (link clocks) and 125. Seeds
1, 3 and 4 took 3,204, 2,598 and 1,589 s. Seed 2 was still in routing
after 100 minutes, with about 500 wires overused and 1,000 router
iterations taking 12 minutes, and was stopped by hand so that the release
could be recorded. It is listed as not finished, not as a pass. The full table per clock is in
`grade8/summary.md` and in `release_record.md`, which `scripts/release.sh`
wrote once the stopped runs had ended, and the seed-1 excerpt is in
`grade8/report_excerpt.txt`.

## Grade 7

| Seed | `core_clk` | `lrx_sclk` | `ltx_sclk` | `tx_clk` | slowest `rx_clk` | Hold | Pin budgets |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 78.4 | 145.8 | 112.1 FAIL | 140.1 | 121.2 FAIL | clean | pass |
| 2 | 81.5 | 145.3 | 110.4 FAIL | 146.7 | 125.7 | clean | pass |
| 3 | 77.0 | 146.1 | 112.4 FAIL | 138.6 | 125.5 | clean | pass |
| 4 | 78.7 | 141.4 | 113.3 FAIL | 147.2 | 135.0 | clean | pass |

`core_clk` now meets 75 MHz on all four grade-7 seeds (71.9 to 76.0 in run
nine), after the queue manager changes of this release. `ltx_sclk` misses
on every seed, by 6 to 9 %, and `rx_clk[0]` on seed 1. All 39 crossings are
within bound and every bitstream packs.

## Pin delays and budgets

`scripts/io_delays.py` read the routed pin paths of every finished seed
(`grade8/io_delays_seed1.json`, `grade7/io_delays_seed1.json`) and
`scripts/io_budget.py` closed the RGMII budgets of all eight ports on every
one of them. On grade 8 the routed figures are those of run eleven to the
picosecond, and the worst receive margins were 0.35 ns setup and hold on
port 7, transmit 0.30 ns on every port. On grade 7 the fabric route of the
bottom receive clocks is slower, and port 7 kept only 0.06 ns of hold
margin with the taps of the grade 8 image.

A review of the new receive scheme after the build found that the budget
had no term for duty cycle distortion of RXC in the FPGA clock tree. With
+-0.1 ns added (assumed), `io_budget.py` run again on the same delay files
gives 0.25 ns on grade 8 port 7 and -0.04 ns of hold on grade 7 port 7,
which now fails (`grade8/io_budget.md`, `grade7/io_budget.md`, written by
that second run; the release build's own pass is the one above). On both
grades the script refused a copy of the committed seed with the route of
`rgmii_rxc[6]` removed (`io_delays_check.rc` 0).

## Full-length runs

58 of the 62 runs passed, the four-state run included. `random` at full
length (20,000 random frames) was still running after 74 minutes and was
stopped by hand (exit 143), so it counts as failed. Line rate with mixed frames held on every port in
both directions, the 64-byte latency to an idle port was 750.6 to 957.3 ns
over 2,000 frames, and the forward link retrained 93.2 us after a stop.

- `rate_64` and `duplex_64` failed with port 7 at 93.9 % of line rate to
  its PHY and every other port at 100.00 %. The host model of the testbench
  took a round-robin turn away from the port whose pick became a forced
  IDLE word, and with 64-byte segments that was port 7 every time. No port
  was refused credit, and port 7's host held a full 28 KB window while it
  starved. Commit d105a0a fixes the host model, and the four line-rate
  tests at full length then passed with every port at 100.00 % to its PHY
  (`runs/full-length`). The RTL is the same in both commits.
- `domain_resets` failed its check that a transfer is attempted in the
  first cycle after the MAC transmit reset: at full length no reader word
  was offered to a MAC in that cycle, so that case went unchecked. The short
  run checks it.

## Not checked

- Seed 2 of grade 8 and the full-length `random` run did not finish within
  the time of this release and were stopped by hand.
- Lattice's timing analyser was not run. Every delay is nextpnr's model.
- The full-length runs used seed 1 of the simulator only.
