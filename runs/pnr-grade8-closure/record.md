# Core clock closure on grade 8, runs four to seven

Four full placements followed the third (`runs/pnr-grade8-third`), each on
grade 8 with `scripts/release_pnr.sh 8` (four seeds side by side, static
placer, no allow-fail option). Runs four and five were made from snapshots
of the working tree between commits 24da079 and 967de52, so they cannot be
rebuilt from a commit. Their seeds that did not finish routing within the
session's time were stopped and are not reported. Runs six and seven are
commits 967de52 and 503708a.

## Steps

**Run four** added the pipelined packer, the retimed MAC transmit and the
first version of the receive path. The packer now takes `in_ready` from a
register and reads its state stores at the FIFO head's port, so the take
decision no longer addresses the LUT RAM (130 MHz out of context, was 98).
`core_clk` reached 74.1 to 79.5 MHz and `tx_clk` 155 to 160 MHz. Two new
misses appeared with the receive path: `ltx_sclk` at 98 to 109 MHz, from
the eight receive FIFO flags through the return writer's round-robin pick,
and the bottom ports' `rx_clk`, from a 3.2 ns route between the pins on the
die edge and receive logic that the placer put beside the return buffer.
Seed 1 had not finished routing after an hour and was stopped.

**Run five** added the retimed reader and queue manager, the final return
buffer and a second register stage behind the receive pins. One grade-8
seed finished: `core_clk` 73.1 MHz on a packer merge path, `ltx_sclk` still
on the writer's pick, `rx_clk[7]` at 124.0 MHz.

**Run six** (commit 967de52) is the same RTL as committed. `core_clk` met
75 MHz on seeds 1 and 4 (77.4 and 78.0) and missed on seed 2 (73.9).
`ltx_sclk` missed on every seed, now also on the return buffer's finish
queue, whose CRC rewind had synthesized as a chain of 15 LUTs.

**Run seven** (commit 503708a) takes the FIFO flags of the previous cycle
into the writer's pick, writes the CRC rewind as fixed parity masks and
puts three registers behind the receive pins.
It had not finished routing when this record was written, and the end of
the session stops it, so it is not reported.

## Results

| Run | Seed | core_clk (75) | lrx_sclk (120) | ltx_sclk (120) | tx_clk (125) | slowest rx_clk (125) | hold | crossings |
|---|---|---|---|---|---|---|---|---|
| third (24da079) | 1 to 3 | 66.1 to 70.8 FAIL | 128.6 to 137.6 | 159.3 to 175.0 | 112.0 to 124.2 FAIL | pass | pass | 23 of 23 |
| four (snapshot) | 2 | 74.8 FAIL | 157.6 | 98.1 FAIL | 160.1 | 118.3 FAIL | pass | 39 of 39 |
| four (snapshot) | 3 | 74.1 FAIL | 159.1 | 108.5 FAIL | 155.0 | 114.2 FAIL | pass | 39 of 39 |
| four (snapshot) | 4 | 79.5 | 153.6 | 101.4 FAIL | 158.6 | 112.3 FAIL | pass | 39 of 39 |
| five (snapshot) | 4 | 73.1 FAIL | 157.6 | 109.8 FAIL | 160.5 | 124.0 FAIL | pass | 39 of 39 |
| six (967de52) | 1 | 77.4 | 161.9 | 113.3 FAIL | 156.9 | 104.8 FAIL | pass | 39 of 39 |
| six (967de52) | 2 | 73.9 FAIL | 170.9 | 108.3 FAIL | 164.2 | 121.0 FAIL | pass | 39 of 39 |
| six (967de52) | 3 | 88.0 | 150.1 | 122.2 | 152.5 | 116.2 FAIL | pass | 39 of 39 |
| six (967de52) | 4 | 78.0 | 168.5 | 115.0 FAIL | 163.3 | 134.4 | pass | 39 of 39 |

At 967de52 the design uses 44,716 LUT4 (53.5 %), 147 EBRs and 12 global
clocks as placed. `core_clk` met 75 MHz on three of four seeds, and seed 3
missed only `rx_clk[0]`. No seed met every clock.

Worst paths of run six, seed 1:

```
core_clk:  12.93 ns (3.50 logic, 9.43 routing), inside the queue manager
ltx_sclk:   8.83 ns (2.74 logic, 6.09 routing)
  u_ret.u_finish.f_crc -> 15 LUTs of the CRC rewind -> u_ret.u_finish.f_crc
rx_clk[7]:  9.54 ns (1.65 logic, 7.88 routing)
  g_mac[7].u_mac.u_rx.in_dv at (29,72) -> 4.07 ns route to (92,43)
  -> blocked -> receive FIFO full flag -> lane write -> out_data
```

## What failed or went unchecked

Seed 1 of run four and three seeds of run five were stopped unrouted. The
register slice between the receiver and its FIFO that the `rx_clk[7]`
path asks for was written and taken out again, because the receiver's
directed test for an end word meeting the next frame needs the receiver to
see the FIFO's ready directly. Run seven, with the last fixes, was not
finished. I/O timing at the pins was not analysed.
