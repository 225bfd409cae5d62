# Grade 7 with the registered return path

Two placements taken before the release 1.1 build, each from its own
synthesis of a tree exported from the working copy. Both ran
`scripts/release_pnr.sh` with four seeds at a time and router1.

- **Run A**, the tree of commit 34d9601 (registered return writer, receive
  FIFO flags registered at both ends, finish queue and reader retimed) with
  VERSION 1.1. Grade 7 and grade 8, four seeds each, side by side.
- **Run B**, the tree of commit 015fb79, which adds the two fixes below.
  Grade 7 only.

## Cause and fix

Run A met every clock on all four grade-8 seeds, with `ltx_sclk` at 142.7
to 165.9 MHz where release 1.0 made 129.5 to 136.7. On grade 7 `ltx_sclk`
met on every finished seed (123.3 to 139.8 MHz), but `rx_clk[0]` missed on
seeds 1 and 2 and `rx_clk[6]` on seed 1. The path started at `out_valid` of
`gmac_rx`, which the placer puts beside the FIFO because it drives the
push, and ran through `out_free` and `blocked` into the pack lane enables:

```
Info:   clk-to-q  0.46  0.46 Source g_mac[0].u_rx_fifo.wr_push_LUT4_Z_C_TRELLIS_FF_Q.Q
Info:    routing  1.72  3.02 Net g_mac[0].u_rx_fifo.wr_push_LUT4_Z_C_LUT4_D_Z[2] (110,33) -> (86,28)
Info:    routing  1.33  5.13 Net g_mac[0].u_mac.u_rx.blocked (86,28) -> (88,37)
Info:      setup  0.00  8.55 Source g_mac[0].u_mac.u_rx.lane_write_LUT4_Z_1_C_TRELLIS_FF_Q.DI
Info: 1.92 ns logic, 6.63 ns routing
```

`out_free` became a register of its own and `blocked` no longer takes
`open_in` (commit 015fb79). In run B every `rx_clk` meets on both finished
seeds, the slowest at 137.1 MHz.

`core_clk` missed on seeds 1 and 2 of run A. On seed 2 the path ran from a
MAC gearbox's `in_ready` at the bottom edge into the reader's round-robin
pick, 2.64 ns of routing before eleven LUT levels. `egress_core` now
registers each `out_ready`. On seed 1 of both runs the path is the loop
between the packer's page decision and the queue manager's `page_ok`, which
the fix does not touch:

```
Info:   clk-to-q  0.46  0.46 Source u_core.u_packer.entry_TRELLIS_FF_Q_3.Q
Info:    routing  2.52  9.89 Net u_core.u_packer.link_we_..._LUT4_C_Z[3] (54,78) -> (81,90)
Info:      setup  0.00 13.39 Source u_core.u_packer.frame_open_next_..._TRELLIS_FF_Q_DI_...
Info: 3.60 ns logic, 9.79 ns routing
```

The offset sum of the packer (`seg_packer.sv`, the `offset_after` carry
chain) decides the page take, and the take selects the bound that each
port's `page_ok` must clear in the queue manager, which the placer put
across the die from the packer.

## Results

Fmax in MHz against 75 (`core_clk`), 120.02 (link clocks) and 125.

| Run | Grade | Seed | `core_clk` | `lrx_sclk` | `ltx_sclk` | `rx_clk` 0 | slowest other `rx_clk` | `tx_clk` | Result |
|---|---|---|---|---|---|---|---|---|---|
| A | 8 | 1 | 83.5 | 147.1 | 142.7 | 151.8 | 155.4 | 162.6 | PASS |
| A | 8 | 2 | 83.5 | 159.7 | 164.4 | 139.6 | 160.5 | 156.2 | PASS |
| A | 8 | 3 | 89.8 | 144.4 | 164.8 | 173.1 | 160.9 | 153.4 | PASS |
| A | 8 | 4 | 82.8 | 142.4 | 165.9 | 166.4 | 156.8 | 161.8 | PASS |
| A | 7 | 1 | 72.7 FAIL | 140.2 | 123.3 | 123.7 FAIL | 124.6 FAIL | 142.5 | FAIL |
| A | 7 | 2 | 74.4 FAIL | 143.7 | 138.1 | 117.0 FAIL | 139.1 | 142.8 | FAIL |
| A | 7 | 3 | 78.2 | 126.0 | 139.8 | 139.0 | 139.2 | 145.9 | PASS |
| A | 7 | 4 | | | | | | | not finished |
| B | 7 | 1 | 74.7 FAIL | 149.0 | 122.4 | 144.1 | 150.3 | 138.6 | FAIL |
| B | 7 | 2 | | | | | | | not finished |
| B | 7 | 3 | 78.0 | 134.6 | 117.0 FAIL | 137.1 | 156.9 | 148.2 | FAIL |
| B | 7 | 4 | | | | | | | not finished |

Hold was clean, all 39 crossings were within bound, every pin budget
closed with both the grade-7 and the grade-8 model (48 of 48 on run A's
three finished grade-7 seeds) and every finished seed packed. nextpnr took
733 to 1,533 s on a finished seed.

On run B seed 3 `ltx_sclk` missed through the register response FIFO: its
read-side valid, from the synchronized write pointer, selects the next
word of `link_tx_core` and the return reader's payload read (8.55 ns, 6.01
of it routing). On the other grade-7 seeds the limit moved between the
finish queue into the reader's choice (8.11 ns), the writer's state write
(7.2 ns) and the same response FIFO (8.17 ns). No single path limits
`ltx_sclk` any more.

## What failed or was not checked

- Seed 4 of run A and seeds 2 and 4 of run B did not route. They were
  stopped by hand at 2,805, 1,153 and 1,153 s, with 207,621, 168,325 and
  194,009 arcs still to route, while the finished seeds had routed every
  arc by then. In each, most batches of 1,000 arcs took about a second and
  some took 20 to 745 s, which points at a few arcs that the router cannot
  finish, not at general congestion: the placed wire length of the stuck
  seeds (331,331 to 346,586) is within 5 % of the finished ones, and the
  global clock buffers sit on the same sites in every seed. The arcs were
  not identified.
- The packer and queue manager loop was not changed.
- Run B's grade-8 seeds were not run, and its finished grade-7 seeds were
  not put through `make units`.

## Timing-driven rip-up

Seed 2 of grade 7 in the release 1.1 build of 015fb79 missed only
`core_clk`, at 74.35 MHz, on the packer's page decision with 10.70 of its
13.45 ns in routing. The same netlist and seed placed again with
`--tmg-ripup` added to the release command gave the same placement and
every other clock to the hundredth of a MHz, and `core_clk` 75.29 MHz,
which meets. Router1 took 404 s. The release script now passes
`--tmg-ripup`. This is one seed; its effect on the others, and on the
seeds that do not route, is for the next release build to show.

The growth table of the RTL of run B, which is the release 1.1 RTL, is in
`runs/release-1.1/record.md`.
