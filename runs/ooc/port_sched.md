# port_sched out of context

```
scripts/ooc.sh port_sched 100 build/mac/ooc/port_sched 1 -- rtl/core/port_sched.sv
```

One run at 100 MHz, seed 1, on LFE5U-85F grade 8. It passed at the first try,
so there is no fix to record. The worst path is the 27-bit token update
(add the rate, subtract the word, compare with the ceiling) into the
registered level flag.

```
clk                                        145.01 MHz  target 100.00
TRELLIS_COMB                                  143 of 83640
TRELLIS_FF                                     28 of 83640
```

| Run | Seed | clk MHz | LUTs | FFs |
|---|---|---|---|---|
| 1 | 1 | 145.01 | 143 | 28 |

Only one seed was run, and hold time is not reported by this flow. The
`eligible` output is combinational in `inflight`, `has_work` and `out_ready`,
so its path into the reader's arbiter is timed only in the core run.

## A started frame eligible at any level

The scheduler gained the `in_frame` input, ORed with the token level in
`eligible`, so only the first grant of a frame waits for the bucket. Same
command at 5729ddc, seed 1, on both grades.

| Run | Grade | Seed | clk MHz | LUTs | FFs |
|---|---|---|---|---|---|
| 2 | 8 | 1 | 147.28 | 143 | 35 |
| 3 | 7 | 1 | 134.10 | 143 | 35 |

The LUT count is unchanged. As before, the path from `eligible` into the
reader's arbiter is timed only in the full design.
