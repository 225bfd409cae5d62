# Place and route of the shaper and return-path fixes, both grades

The shaper change (a started frame is never held) and the return-path
change (a finish pipeline that takes a close every cycle, a pick every
second cycle, two-cycle segments in stage E) touch `core_clk` logic in
front of the reader's arbiter and the `ltx_clk` return buffer, whose grade-7
margin was the smallest in the design. Before committing them we placed
and routed the working tree that became commit 09e6267 (same RTL, less one
comment; BUILD_ID 84EC951C marks the uncommitted tree) on both grades, four
seeds each, with `scripts/release_pnr.sh` and the release settings. This
is a trial run to decide whether the fixes close. The release build of the
final commit repeats it.

| Grade | Seed | core_clk | lrx_sclk | ltx_sclk | tx_clk | slowest rx_clk | crossings | result |
|---|---|---|---|---|---|---|---|---|
| 8 | 1 (committed) | 87.7 | 163.3 | 158.1 | 166.0 | 159.1 | 130 ok | PASS |
| 8 | 2 | 84.4 | 147.1 | 150.6 | 167.4 | 159.8 | 130 ok | PASS |
| 8 | 3 | 98.7 | 152.2 | 138.1 | 172.7 | 143.7 | 130 ok | PASS |
| 8 | 4 | 99.6 | 146.6 | 157.9 | 152.6 | 158.3 | 130 ok | PASS |
| 7 | 1 (committed) | 83.6 | 132.8 | 141.2 | 141.6 | 133.6 | 130 ok | PASS |
| 7 | 2 | 86.4 | 142.6 | 135.5 | 143.2 | 138.3 | 130 ok | PASS |
| 7 | 3 | 88.8 | 133.1 | 145.8 | 126.4 | 137.7 | 130 ok | PASS |
| 7 | 4 | 84.6 | 140.8 | 144.2 | 146.8 | 153.8 | 130 ok | PASS |

Fmax in MHz against 75 (`core_clk`), 120.02 (link clocks) and 125. Every
seed of both grades meets every clock and hold, all 130 crossings within
their bounds, and closes its pin budgets. Against e3a7c91
(`runs/pnr-1.2-e3a7c91`), the worst grade-7 `ltx_sclk` rose from 125.0 to
135.5 MHz. Its worst path, on seed 2, runs from the register response
FIFO into the return reader's header selection (7.38 ns, 5.26 ns of it
routing), as at e3a7c91. The other worst paths:

```
grade 8 seed 2  core_clk: 11.85 ns (2.38 logic, 9.47 routing)
    from u_regs.cmd_address_TRELLIS_FF_Q_6
    to   u_trim.rd_line_..._TRELLIS_FF_Q
grade 7 seed 1  core_clk: 11.96 ns (2.69 logic, 9.27 routing)
    from g_mac[7].u_mac.u_core.u_gearbox.in_ready_..._TRELLIS_FF_Q
    to   u_core.u_reader.grant_port_TRELLIS_FF_Q
grade 7 seed 3  tx_clk: 7.91 ns (1.92 logic, 6.00 routing)
    from g_mac[6].u_mac.u_core.u_fifo.peek_good_TRELLIS_FF_Q
    to   g_mac[6].u_mac.u_core.u_tx.credit_TRELLIS_FF_Q_3
```

`core_clk` is limited by the register read of the delay-trim registers and,
on one seed, by the gearbox ready of port 7 into the reader's grant, which
passes the changed eligibility term. Both are three quarters routing. The
lowest `core_clk` on grade 8 fell from 93.5 to 84.4 MHz, on the trim read,
which the change does not touch.

Against the 5 % margin on grade 7 (78.75, 126.0 and 131.25 MHz), every
clock keeps it on every seed except `tx_clk` on seed 3, 126.4 MHz (1.1 %),
on the TX FIFO of port 6 at the bottom edge, which neither change touches.
nextpnr took 1,139 to 1,532 s a seed with the short top-level suite
running beside it (`timings.txt`). `placement.png` is grade-7 seed 1.

Not checked here: the second build, coverage, the smoke test and the
full-length runs, which are the release build's.
