# queue_manager out of context

```
yosys -p "read_slang -D SYNTHESIS $(yosys-config --datdir)/ecp5/cells_bb.v rtl/hnic_pkg.sv \
  rtl/core/dp16kd_bb.sv rtl/core/ebr_512x36.sv rtl/core/ebr_1024x18.sv rtl/core/queue_manager.sv; \
  synth_ecp5 -nowidelut -top queue_manager -json queue_manager.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 125 \
  --seed N --placer heap --json queue_manager.json --report report.json
```

This is the synthesis and placement of `scripts/ooc.sh` with `--placer heap`.
The static placer of `scripts/ooc.sh` did not converge on this unit (after
4,796 iterations it still reported `RAM=27.8%` overlap). Runs 1 to 5 used
`--freq 100`, later runs `--freq 125`, and the grade 7 runs `--speed 7`.

## Limit check and credit (runs 1 to 5, 100 MHz target)

The first version checked a page limit write in one cycle, adding all eight
limits behind the write port mux (49.90 MHz). Run 2 keeps a running total
of the limits and checks a write over two cycles, so `limit_wr_done`
follows `limit_wr` by two cycles.

Run 2 raised `credit_limit` in the first cycle after a core reset, while
`window_limit` still held its reset value of 112, and credit never moves
back. The credit limit now waits for `limits_loaded`. A raised window
reached the sum of the needs four cycles later, so raises a few cycles apart
were each checked against the old total. We now raise the lowest port that
fits and hold off the next raise until the total counts it. The effective
limit took the old credit limit and dipped for one cycle after every
release, so it now takes the window limit in the cycle the credit limit
grows. Run 5 rounds the effective limit up with an OR of the low byte
instead of a 24-bit add. In simulation the queue manager checks each raise
against the live counters and stops with an error on a violation.

| Run | Change | clk MHz | LUTs | FFs |
|---|---|---|---|---|
| 1 | one cycle, sum of eight limits | 49.90 | 4,938 | 1,485 |
| 2 | two cycles, running total | 125.19 | 4,499 | 1,613 |
| 3 | raise hold-off, need summed in one cycle | 104.06 | 4,486 | 1,615 |
| 4 | hold-off, effective limit without dip | 113.16 | 4,574 | 1,616 |
| 5 | as 4, effective limit rounded with an OR | 108.94 | 4,327 | 1,616 |

## Retiming for 125 MHz (runs 6 to 15)

On the full device `core_clk` made 66 to 71 MHz and a unit keeps about two
thirds of its out-of-context figure there, so the target is now 125 MHz.
Run 5 makes 117.55 and 112.56 MHz at that target. Its worst path is the
credit test, in which the window limit minus two, the released bytes plus
the window and the difference from the credit limit are three carry chains
in a row before the credit limit enable:

```
Info:   clk-to-q  0.40  0.40 Source rd_release_valid_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_CCU2C_A1_S1_...
Info:      setup  0.00  8.51 Source credit_limit_TRELLIS_FF_Q_127.CE
Info: 3.28 ns logic, 5.23 ns routing
```

Every change below keeps every output in the same cycle as before. We made
one change at a time and moved to the next worst path:

- Run 6 held the outstanding credit in a register, with both of its next
  values formed in parallel, summed the needs in a tree and registered the
  window limit minus two. It cost 376 LUTs, and the raise test became worst.
- Run 7 keeps the credit test of run 5 with the registered window base. Each
  port's limit minus its need is registered, from the limit and need of the
  next cycle, so the raise test adds one term to the total.
- Run 8 writes the compare of a sum with NPAGES as plain logic (a compare
  with a constant maps to a carry chain), registers `settle == 0` and picks
  the port to raise with prefix ORs.
- Run 9 registers each port's whole raise sum, so the test is the compare
  with NPAGES alone. The limit of the next cycle then came from the write
  check, which became worst (`request_room` to `raised_total`, 8.38 ns).
- Run 10 checks a limit write in the cycle it arrives and registers the
  accepted port one-hot. The room left by the other limits was now formed in
  that cycle behind the port mux (`limit_value` to `request_take`, 8.27 ns).
- Run 11 keeps that room for every port in a register. A write changes the
  room of the other seven ports by the difference of new and old limit, in
  the cycle it is applied. The credit test was worst again (7.96 ns).
- Run 12 holds the outstanding credit in its own register and drops the
  released byte count. The credit grows when the window minus the
  outstanding credit is positive, so the test is one subtraction and a
  compare of two registers, and the new credit limit is the old one plus
  that difference.
- Run 13 wrote the raise sum as one expression, which Yosys merged with the
  need tree into an adder tree per port. It was slower and was dropped.
- Run 14 drops the zero test of run 12. A growth of zero changes neither
  the credit limit nor the outstanding credit, and the effective limit it
  loads equals the rounded one. The worst paths were the raise decision
  (nine LUT levels from `raised_total` to the window enable) and, on grade
  7, the need tree into `raised_total` (9.64 ns).
- Run 15 registers the needs in pairs, from the values of the next cycle,
  so the sum that the raise sums use is the same as before with one adder
  level less. The total fit and the hold-off are taken out of the priority
  chain, which is the same decision because they apply to every port.

Run 15 is the committed version. Its worst path runs from the effective
limit and held pages through the need compare (shared with `page_ok`), the
limit minus the need and the raise sum:

```
Info:   clk-to-q  0.40  0.40 Source page_ok_LUT4_Z_4_D_LUT4_Z_B_CCU2C_COUT_CIN_CCU2C_COUT_A1_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.29 Source raised_total[0]_TRELLIS_FF_Q_21.DI
Info: 3.16 ns logic, 4.13 ns routing
```

On grade 7 seed 2 the worst path is the descriptor ring read, from the EBR
output without its register to `desc_head`:

```
Info:   clk-to-q  5.05  5.05 Source g_ring[2].g_half[0].u_ram.u_ram.DOB7
Info:    routing  2.54  7.59 Net g_ring[2].ram_q[43] (69,22) -> (47,5)
Info:      setup  0.00  8.56 Source desc_head_TRELLIS_FF_Q_198.DI
Info: 5.46 ns logic, 3.10 ns routing
```

| Run | Change | Grade | Seed | clk MHz | LUTs | FFs |
|---|---|---|---|---|---|---|
| 5 | committed before | 8 | 1 | 117.55 | 4,318 | 1,616 |
| 5 | | 8 | 2 | 112.56 | 4,318 | 1,616 |
| 5 | | 7 | 1 | 94.40 | 4,318 | 1,616 |
| 6 | outstanding register, need tree, window base | 8 | 1 | 113.66 | 4,694 | 1,920 |
| 7 | run 5 credit test, registered limit minus need | 8 | 1 | 118.20 | 4,309 | 1,817 |
| 8 | raise test as logic, registered hold-off | 8 | 1 | 122.65 | 4,213 | 1,818 |
| 9 | registered raise sums | 8 | 1 | 119.37 | 4,214 | 1,823 |
| 10 | write checked on arrival | 8 | 1 | 120.96 | 4,218 | 1,827 |
| 11 | room register per port | 8 | 1 | 125.69 | 4,345 | 1,892 |
| 11 | | 8 | 2 | 120.12 | 4,345 | 1,892 |
| 11 | | 7 | 1 | 110.02 | 4,345 | 1,892 |
| 12 | outstanding credit register | 8 | 1 | 129.10 | 4,426 | 1,892 |
| 12 | | 8 | 2 | 125.28 | 4,426 | 1,892 |
| 12 | | 7 | 1 | 109.79 | 4,426 | 1,892 |
| 13 | raise sum as one expression | 8 | 1 | 118.72 | 4,420 | 1,892 |
| 13 | | 8 | 2 | 123.50 | 4,420 | 1,892 |
| 13 | | 7 | 1 | 102.67 | 4,420 | 1,892 |
| 14 | no zero test in the credit growth | 8 | 1 | 125.16 | 4,387 | 1,892 |
| 14 | | 8 | 2 | 124.98 | 4,387 | 1,892 |
| 14 | | 7 | 1 | 103.77 | 4,387 | 1,892 |
| 14 | | 7 | 2 | 113.68 | 4,387 | 1,892 |
| 15 | needs registered in pairs, shorter priority | 8 | 1 | 137.16 | 4,384 | 1,860 |
| 15 | | 8 | 2 | 137.70 | 4,384 | 1,860 |
| 15 | | 7 | 1 | 117.19 | 4,384 | 1,860 |
| 15 | | 7 | 2 | 116.75 | 4,384 | 1,860 |
| 16 | `page_ok` registered from next-cycle counts | 8 | 1 | 108.19 | 4,763 | 1,868 |
| 16 | | 8 | 2 | 111.07 | 4,763 | 1,868 |

LUTs are the placed TRELLIS_COMB cells. Every run also uses 18 EBRs: the
sixteen halves of the descriptor rings (PDPW16KD, 512 x 36), the free page
FIFO and the page link table (DP16KD, 1,024 x 18). Run 15 uses 57 LUTs more
than run 5 as recorded at 100 MHz (4,327), 1.3 % and within the tenth that
pipeline changes may add to a unit, and 244 flip-flops more.

## Behaviour and checks

No output moves by a cycle. We ran each version in lockstep with run 5, in
a bench kept in the build folder that drives both with the same random
allocations, frees, links, commits, releases, pops, limit writes (one at a
time, as `reg_bus` issues them) and core resets, and compares every output,
`held`, `effective` and `window_limit` in every cycle. Run 15 matched over
300,000 cycles with 11,731 limit writes accepted and 1,440 window raises. A
copy of run 15 that drops the release from the outstanding credit in a
cycle where the credit grows differed from the first such cycle on.

The packer and queue manager bench (`make test-bufqm`) gives a log identical
to that of run 5 when both are built with the same `seg_packer`. With the
`seg_packer` now in the tree both report 43 passed and 1 failed, the same
credit error in `reset_mid_traffic` (port 3, credit 225,259 against 34,651
in the model). With the earlier `seg_packer`, run 5 passed all 44.

## Not checked

- Hold time is not reported by this flow, and the full device was not
  placed with this version.
- On grade 7 the unit makes 116.75 to 117.19 MHz, which by the two-thirds
  rule is about 78 MHz on the full device, a small margin over 75. The next
  limits are the need compare into the raise sums and the descriptor ring
  read. The ring EBRs could use their output register, but the next head
  would then show a cycle later after a pop.
- `page_ok` is still a compare of `held` and the effective limit on the
  way out. Out of context the paths into `seg_packer` are not timed.

## Registered page room (run 16, commit a0ab204)

On the full device the worst `core_clk` path ran from the `page_ok`
compare through the packer's take decision back into the free-page pool
(`runs/pnr-grade8-final`, run eight). `page_ok` is now a register loaded
with `held < effective` for the next cycle. The margin of the next
effective limit over `held` is formed from registers, and the cycle's take
and frees only select the bound it must clear. `ram_count` selects between
precomputed sums. In simulation the queue manager compares `page_ok` with
the live counters every cycle and stops on a difference. With the bound
for a take planted one page off, the packer bench stopped at the first
take at the limit (`port 0 page_ok 1 with 38 pages held of 38`).

Alone the unit is slower, 108.19 and 111.07 MHz against the 125 MHz of
these runs, because the margin now follows the effective limit's growth
test and its own subtraction in one cycle (9.24 ns into `page_ok`). That
is still a third above `core_clk`, and on the full device the loop through
the packer, which it removes, was the longer path. The new worst path is
inside the unit and can be cut by keeping the margin itself as a counter
if grade 7 needs it.

The credit error of `reset_mid_traffic` named above was the packer bench
holding a reader release through the core reset, fixed in the bench.

## Page limits on por, reader strobes ignored in the fill (run 17)

Two defects were fixed in this run. The page limits and the room between
them had no reset, only their configuration values, so a board reset
(`rst_n`, which reaches the core only as `core_rst` through `por`) left
them as the host had last written them. They are now reset by `por`, which
reaches the queue manager as a new input through `egress_core`, and still
ignore `core_rst`. Reader frees and releases were also taken during the
free page fill after a core reset, so a stale strobe lowered `held` and
added to the new credit. Both are now gated with `ready`.

The synthesis and placement are those of runs 6 to 16 (`--placer heap`,
`--freq 125`). Run 16 was placed again from commit 5f6a5bd beside it and
gave the recorded figures exactly. The worst path of run 17
is the same one as in run 16, the growth test of the effective limit into
`page_ok`:

```
Info:   clk-to-q  0.40  0.40 Source effective_next_LUT4_Z_37_C_CCU2C_S0_B0_LUT4_C_Z_CCU2C_A0_S1_CCU2C_S1_7_B1_LUT4_Z_A_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  9.39 Source page_ok_TRELLIS_FF_Q_1.DI
Info: 3.17 ns logic, 6.22 ns routing
```

| Run | Change | Grade | Seed | clk MHz | LUTs | FFs |
|---|---|---|---|---|---|---|
| 16 | commit 5f6a5bd, placed again | 8 | 1 | 108.19 | 4,763 | 1,868 |
| 16 | | 8 | 2 | 111.07 | 4,763 | 1,868 |
| 17 | limits on `por`, strobes gated with `ready` | 8 | 1 | 106.54 | 4,764 | 1,868 |
| 17 | | 8 | 2 | 108.21 | 4,764 | 1,868 |

The flip-flop count is unchanged because the limit registers existed
before and only gained an asynchronous reset. The loss of 1.6 to 2.9 MHz
is within the spread of the seeds, and both seeds stay above the 100 MHz
target of `core_clk` units.

`scripts/ooc.sh` with its static placer was also run on run 17 for seeds
1 and 2. After 5,331 and 5,568 iterations it still reported `RAM=33.3%`
and `RAM=38.9%` overlap and was stopped, as in the earlier runs. Grade 7
and the full device were not placed with this version.
