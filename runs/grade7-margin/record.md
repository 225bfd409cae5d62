# Grade-7 margin

Release 1.2 asks for at least 5 % above every clock on the worst of four
grade-7 seeds (*Egress buffer FPGA architecture*, *Release 1.2*, *Margin on
grade 7*): `core_clk` 78.75 MHz, `lrx_sclk` and `ltx_sclk` 126.0 MHz,
`tx_clk` and every `rx_clk` 131.25 MHz. The release 1.1 build had 76.5,
123.8, 124.4, 137.1 and 136.8 MHz. After three rounds of RTL changes the worst
seeds give 87.7, 135.9, 128.6, 133.6 and 143.6 MHz, so every clock meets its
target on all four seeds. `ltx_sclk` keeps the least, 2.0 % above its target.

## How the paths were found

nextpnr reports one path per clock. We wrote the routed design of each
release 1.1 seed out again as SDF (`--no-pack --no-place --no-route --sdf`)
and timed it with a short script that ranks every endpoint per clock,
groups endpoints by source and destination register and names the RTL line
of each flop. It gives nextpnr's worst path on every seed to the
picosecond (13.07 ns on `core_clk` of seed 4). The script is kept in the
build folder. The groups that came within 10 % of the target on any seed:

| Clock | Path | Worst of four | Cause |
|---|---|---|---|
| `core_clk` | `page_ok` to the packer's `in_ready` | 13.07 ns, 10.32 routing | page take decided last in a cone of eleven LUTs |
| `core_clk` | queue manager credit to `page_ok` | 12.98 ns | credit subtraction, effective limit and margin, three carry chains in a row |
| `core_clk` | reader output to the eight shapers | 12.57 ns | token bucket of every port charged from the reader's output register |
| `core_clk` | packer entry to the free-page RAM read | 12.92 ns | `ram_read` and the direct push waited on the packer's take |
| `core_clk` | page limits to the window limits | 12.35 ns, 9.60 routing | both limit compares in front of the raise priority |
| `core_clk` | held pages to `raised_total` | 12.49 ns | increment, compare, subtraction and sum in series |
| `core_clk` | reader grant to the fetch flags | 11.64 ns | word count adder in front of the one-read test |
| `core_clk` | selected word to `lane_single` | 11.46 ns | see below |
| `lrx_sclk` | `link_rx_train` state flops to its state loads | 8.08 ns | nine LUT levels in the training state block |
| `ltx_sclk` | response FIFO pointers to the return reader | 8.04 ns | `rd_valid` a compare of two flops, then `link_tx_core`'s word choice, then the reader's pop |
| `ltx_sclk` | `ready_any` to the return reader's pick | 7.88 ns | round-robin pick of nine LUT levels |

Several cones were far deeper than their logic. The whole design is
flattened before mapping, and area recovery may deepen any cone that is
shorter than the longest one elsewhere. The return reader's pick became a
chain of nine LUTs and the reader's grant loop one of twelve, and the
syndrome trees of the packet buffer were chained to eleven levels.

## Changes

The port scheduler and the LUT RAM FIFOs now act a cycle later, as noted
below. Every other change keeps the cycle behaviour of its unit.

- Queue manager. The free-page head queue holds three pages, and the RAM
  read and the direct push are decided from registers only, so the packer's
  take only shifts the queue. `page_ok` is formed for both values the
  effective limit can take, and the growth test only picks one. The raise
  and lower compares of the page limits are flops loaded for the next
  cycle. The need compare is a difference and a decode.
- Segment packer. Every decision is formed as if the page take were
  granted, and a refused take only turns it into a quota discard. The
  entry's port is kept one-hot for the `page_ok` select.
- Port scheduler. The sent word is registered before the token bucket, so
  a word is charged a cycle later than before. A grant keeps its port in
  flight longer than that, so at most one grant is made on a level that
  misses a charge, as before.
- Response and receive FIFOs (`cdc_fifo`, LUT RAM form). `rd_valid` is a
  flop loaded from the next read pointer against the synchronized write
  pointer of this cycle, so an entry is offered one read cycle later than
  before.
- Reader and return reader. The prefix ORs of both round-robin picks are
  built from pairs and quads kept as nets, and the reader's one-read and
  two-read tests take a six-bit sum instead of the word count.
- Packet buffer. Each syndrome bit is the parity of four kept parts of 16
  data bits. The single-error table is read with a shift, because an
  indexed read of it became a ROM whose address flop synthesis moved behind
  the table, into the cycle of the parity trees.

The first attempt made the queue manager, packer, scheduler and FIFO
changes, and kept every bit of the return reader's prefix vectors as a net,
which forced a ripple of seven LUTs. The second built both picks from pairs
and quads and added the fetch flags, the syndrome parts and the split FIFO
compares. The third read the single-error table with a shift.

## Results

Fmax in MHz, grade 7, `PNR_JOBS=4 scripts/release_pnr.sh 7` with the
release settings. The `rx_clk` column is the slowest of eight ports.

| Build | Seed | `core_clk` | `lrx_sclk` | `ltx_sclk` | `tx_clk` | `rx_clk` | Hold | Pin budgets | nextpnr |
|---|---|---|---|---|---|---|---|---|---|
| release 1.1 | 1 | 79.0 | 123.8 | 135.7 | 137.1 | 136.8 | clean | pass | |
| release 1.1 | 2 | 77.8 | 141.3 | 124.4 | 138.3 | 140.6 | clean | pass | |
| release 1.1 | 3 | 82.7 | 126.2 | 138.2 | 146.8 | 154.4 | clean | pass | |
| release 1.1 | 4 | 76.5 | 126.5 | 133.3 | 146.1 | 158.3 | clean | pass | |
| attempt 1 | 1 | 85.8 | 147.3 | 132.5 | 144.9 | 150.8 | clean | fail | 3,091 s |
| attempt 1 | 2 | 87.2 | 144.4 | 141.5 | 145.4 | 142.0 | clean | pass | 1,458 s |
| attempt 1 | 3 | 85.8 | 142.0 | 137.3 | 143.7 | 156.3 | clean | pass | 1,395 s |
| attempt 1 | 4 | 88.6 | 143.1 | 134.6 | 141.6 | 145.1 | clean | pass | 1,446 s |
| attempt 2 | 1 | 92.1 | 138.3 | 142.3 | 141.7 | 143.1 | clean | pass | 896 s |
| attempt 2 | 2 | 91.6 | 147.9 | 137.9 | 149.5 | 140.9 | clean | pass | 1,008 s |
| attempt 2 | 3 | 93.6 | 138.5 | 147.1 | 130.1 | 143.6 | clean | pass | 956 s |
| attempt 2 | 4 | 89.3 | 150.0 | 131.7 | 142.5 | 146.0 | clean | pass | 989 s |
| attempt 3 | 1 | 87.7 | 143.2 | 130.9 | 140.9 | 156.9 | clean | pass | 936 s |
| attempt 3 | 2 | 94.5 | 144.4 | 133.1 | 133.6 | 152.7 | clean | pass | 1,645 s |
| attempt 3 | 3 | 90.3 | 135.9 | 137.3 | 145.6 | 146.2 | clean | pass | 1,053 s |
| attempt 3 | 4 | 90.1 | 137.3 | 128.6 | 138.9 | 143.6 | clean | pass | 1,827 s |

All 39 crossings stayed within bound on every seed. In attempt 2 the worst
`core_clk` path of seed 4 still ran from the selected word into the
single-error flag, through the ROM that synthesis had made of the table:

```
Info:   clk-to-q  0.46  0.46 Source u_core.u_buf.sel_word_TRELLIS_FF_Q_225.Q
Info:      setup  0.00  11.20 Source u_core.u_buf.lane_single_TRELLIS_FF_Q.DI
Info: 2.75 ns logic, 8.45 ns routing
```

In attempt 3 the worst `core_clk` paths on every seed are in the register
bus (the counter slot read and the response registers, 10.5 to 11.4 ns),
and `ltx_sclk` is limited on seed 4 by `link_tx_core`'s word choice into
the return reader's output word (7.78 ns, 5.86 ns of it routing):

```
Info: Max frequency for clock '$glbnet$ltx_sclk': 128.57 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock '$glbnet$core_clk': 90.07 MHz (PASS at 75.00 MHz)
```

Out of context on grade 7, seed 1 unless noted, in MHz:

| Unit | Placer, target | Release 1.1 | Now | Limit now |
|---|---|---|---|---|
| `queue_manager` | heap, 100 | 88.48, seed 2 89.45 | 106.88, seed 2 99.31 | effective limit into `page_ok` |
| `seg_packer` | heap, 100 | 113.40 | 109.54 | entry into the state store write |
| `pkt_buffer` | static, 100 | 107.19 | 108.92, seed 2 121.15 | syndrome into the error flags |
| `realign_reader` | static, 100 | 123.20 | 130.82 | fetch stage |
| `port_sched` | static, 100 | 122.49 | 122.77 | token bucket |
| `return_buffer` | static, 160 | 169.03 | 161.11, seed 2 157.41 | writer's state write, not changed |

## Unit growth

`make units` on the final tree, against release 1.0:

| Unit | LUTs 1.0 | LUTs now | Growth | Flip-flops now |
|---|---|---|---|---|
| page allocator and descriptor queues | 4,162 | 4,493 | +8.0 % | 1,902 |
| segment packer | 3,510 | 3,523 | +0.4 % | 1,557 |
| packet buffer | 3,089 | 3,102 | +0.4 % | 3,311 |
| realigning reader | 2,891 | 2,893 | +0.1 % | 1,131 |
| port scheduler, eight | 1,080 | 1,080 | 0 | 288 |
| MAC with its receive FIFO, eight | 13,456 | 13,648 | +1.4 % | 13,080 |
| link transmitter and return buffer | 3,403 | 3,424 | +0.6 % | 2,603 |
| whole design | 38,628 | 39,262 | +1.6 % | 30,174 |

No EBR was added. The queue manager was at +2.1 % in release 1.1 and has
85 LUTs left under the tenth.

## Checks

- The new queue manager ran in lockstep with the release 1.1 one in a bench
  kept in the build folder, with random takes, frees, releases, commits,
  limit writes and resets, and every output compared in every cycle. Eight
  runs of 365,000 to 434,000 cycles matched, three of them with the
  free-page FIFO empty for up to 67,000 cycles. Copies with one `page_ok`
  bound off by one and with a head queue of two pages differed within
  1,600 cycles.
- Two new simulation checks in the queue manager compare the limit flags
  with the limits and catch a head queue overflow. Each stopped a planted
  copy (a lower that misses the flag, a push into a full head queue).
- The one-read and two-read tests equal the old word-count tests for every
  start byte and length (a script over all 524,288 cases).
- Unit benches: `test-bufqm` 46 passed, `test-reader` 104, `test-ret` 37,
  `test-ret-holdoff` 20, `test-linktx` 38 (with `tb_reg_bus`), `test-mac`
  41, `test-platform` 25, `test-cdc` 11, `test-cmodel` 18, all with no
  failure. `make lint` passes. `make faults` caught 7 of 7.
- `tb-top-short` passed 57 of 57 on the final tree. The latency test gave
  752.8 to 930.7 ns for 64 frames, the same figures as the release 1.1 RTL
  in the same bench.
- The structural crossing check of the synthesized netlist passed (209
  crossings, 0 violations).

## Not met or not checked

- `tx_clk` missed 131.25 MHz on seed 3 of attempt 2 (130.06 MHz), and its
  worst in attempt 3 is 133.6 MHz, 1.8 % above the target. Synthesis merges
  the eight `line_rst` synchronizers of the MACs, which have the same
  input, into one, and on that seed its flop at X83/Y71 reached the TX FIFO
  of port 1 through 6.67 ns of routing. The fix belongs in `gmac_core`, one
  synchronizer per port that synthesis cannot merge. It was not changed
  here.
- `lrx_sclk` gained without any change in the link receiver. The training
  state block of `link_rx_train` is still nine LUT levels deep and limited
  release 1.1 at 8.08 ns, so it should be retimed if `lrx_sclk` drops again.
- Seed 1 of attempt 1 took 3,091 s to route, and the congestion moved the
  route of port 7's RXC. Its receive hold margin with the grade-7 model
  fell to -0.11 ns, and the pin budget failed. Attempt 2 routed every seed
  in under 1,010 s with the usual pin delays.
- The *Egress buffer FPGA specification* still gives the old timing in two
  places, and was not edited. A LUT RAM `cdc_fifo` now offers an entry one
  read cycle after its pointer arrives (*Clocks and resets*, *Clock-domain
  crossings*), and the shaper charges a word in the cycle after it leaves
  the reader (*MAC transmit*, *Port scheduler*).
- Grade 8 was not placed, the full-length runs and the netlist smoke test
  were not run, and hold was judged by nextpnr alone.

These runs were made on the core changes alone, before the return-link
training rule and the delay trim were merged. The release 1.2 build
measures the merged design (`runs/release-1.2`). `attempt3_summary.md` is
the summary of the third round's four seeds, and `placement.png` its seed 1.
The endpoint-ranking script was not committed.
