# Grade-7 placement of the closed grade-8 design

Commit a0ab204, the netlist of run nine in `runs/pnr-grade8-final`, placed
with `scripts/release_pnr.sh 7` on seeds 1 to 4 at the same time as grade 8,
so that the grade-7 gap is measured on the design that closes grade 8.

| Run | Seed | core_clk (75) | lrx_sclk (120) | ltx_sclk (120) | tx_clk (125) | slowest rx_clk (125) | rx_clk missed | hold | crossings |
|---|---|---|---|---|---|---|---|---|---|
| six (967de52) | 1 to 4 | 69.7 to 76.5 | 121.4 to 141.1 | 96.4 to 108.2 | 129.9 to 140.0 | 94.5 to 106.3 | 3 to 5 | pass | 39 of 39 |
| seven (286d9d2) | 3 | 71.8 FAIL | 146.5 | 114.5 FAIL | 141.5 | 103.8 FAIL | 5 | pass | 39 of 39 |
| seven (286d9d2) | 4 | 69.7 FAIL | 144.5 | 107.2 FAIL | 146.7 | 109.9 FAIL | 4 | pass | 39 of 39 |
| eight (eac9bcc) | 1 | 70.5 FAIL | 133.2 | 110.3 FAIL | 146.6 | 99.2 FAIL | 2 | pass | 39 of 39 |
| eight (eac9bcc) | 2 | 65.1 FAIL | 137.0 | 113.0 FAIL | 140.7 | 118.0 FAIL | 3 | pass | 39 of 39 |
| eight (eac9bcc) | 4 | 65.1 FAIL | 133.6 | 113.9 FAIL | 144.6 | 109.5 FAIL | 2 | pass | 39 of 39 |
| nine (a0ab204) | 1 | 71.9 FAIL | 136.3 | 116.1 FAIL | 138.1 | 124.0 FAIL | 1 | pass | 39 of 39 |
| nine (a0ab204) | 2 | 74.5 FAIL | 126.7 | 109.7 FAIL | 141.3 | 133.0 | 0 | pass | 39 of 39 |
| nine (a0ab204) | 3 | 76.0 | 132.0 | 114.3 FAIL | 138.3 | 133.1 | 0 | pass | 39 of 39 |
| nine (a0ab204) | 4 | 72.2 FAIL | 144.6 | 120.8 | 150.3 | 136.8 | 0 | pass | 39 of 39 |

No seed meets every clock on grade 7 yet, but each clock is met on at least
one seed. The receive clocks, which missed on three to five ports per seed
in run six, now miss on one port of one seed by 1 MHz. Hold is clean and
every crossing is within bound on all four seeds.

Two paths are left, and both are routing more than logic:

```
core_clk, seed 1: 13.91 ns (2.54 logic, 11.37 routing)
  u_core.u_packer take decision -> u_qm.ram_read
core_clk, seed 4: 13.86 ns (3.70 logic, 10.16 routing)
  u_core.u_packer.entry -> tail merge and open-frame decision
ltx_sclk, seed 2:  9.12 ns (2.54 logic, 6.58 routing)
  u_ret.u_writer.cleared -> request -> round-robin arbiter -> cut_pending
```

The packer's take decision still reaches the free-page pool of the queue
manager in the same cycle, and the packer's merge and decision logic is
the deepest left in the core. The return writer's arbiter synthesizes to
about nine LUT levels from the request to the grant. Run ten
(`runs/pnr-grade8-final`) showed that taking the grant off `cut_pending`
alone does not help, so the arbiter itself has to be restructured or
pipelined next.

The grade-8 margins of this netlist are 7 to 19 % on `core_clk` and 5 to
15 % on `ltx_sclk`. On the same seeds grade 7 is 5 to 19 % slower on
`core_clk` and 4 to 20 % slower on `ltx_sclk`, so these clocks have no
room to spare on grade 7.

One more idea was tried and dropped before routing. ABC maps a flat
netlist against the depth of its deepest path, so logic of the 120 and
125 MHz domains may be mapped as deep as the 75 MHz core. A synthesis that
maps each unit on its own (`read_slang --best-effort-hierarchy`,
`synth_ecp5 -noflatten`, then `flatten`) was placed on both grades from
commit 446a83b. It used 470 more LUT4, and after placement nextpnr
estimated `core_clk` at 56.5 and 61.8 MHz on grade-8 seeds 3 and 4,
against 66.0 and 67.1 for run nine on the same seeds, while the return
buffer clock improved. Flattening after synthesis also renamed the clock
nets (`rx_clk[7]` became a net inside a pulse synchronizer), so the release
checks could not find them. The runs were stopped and the flow left as it
is.

Not checked: I/O timing. Seed 3 was stopped once after 721 s by a mistaken
kill and rerun with the same per-seed commands from the same netlist; the
summary was made again with `scripts/pnr_summary.py`.
