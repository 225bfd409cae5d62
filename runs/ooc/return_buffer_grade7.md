# return_buffer out of context on grade 7, new writer

The return buffer made 142.9 MHz out of context on grade 7 at release 1.0
(`return_buffer.md`), against the aim of 160 MHz. This run times commit
5e0d6b7, in which every receive FIFO reaches the writer through
`return_port_stage` and the writer grants from registered requests with a
matrix arbiter and a hold-off per port. The finish queue and the return
reader are as at release 1.0.

```
SRC="$(yosys-config --datdir)/ecp5/cells_bb.v rtl/hnic_pkg.sv rtl/core/dp16kd_bb.sv \
  rtl/core/ebr_1024x18.sv rtl/ret/return_arbiter.sv rtl/ret/return_port_stage.sv \
  rtl/ret/return_writer.sv rtl/ret/return_finish.sv rtl/ret/return_reader.sv rtl/ret/return_buffer.sv"
SPEED=7 scripts/ooc.sh return_buffer 160 OUT/out1 1 -- $SRC    # seeds 1, 2, 3 side by side
```

| Seed | Release 1.0 | 5e0d6b7 |
|---|---|---|
| 1 | 142.9 MHz | 158.50 MHz |
| 2 | | 158.88 MHz |
| 3 | | 161.71 MHz |

The unit uses 3,396 TRELLIS_COMB, 2,374 flip-flops and 4 EBRs out of context
(3,320 LUTs at release 1.0 on grade 8). The stages add about 1,300
flip-flops, which the growth rule reports but does not judge.

The grant no longer limits. The worst path on seed 1 is the writer's own
stage 2, from `s2_begin` through the CRC of the next port state into the
LUT RAM that holds it, 6.31 ns with 1.50 ns of logic and 4.81 ns of routing
over six LUT levels:

```
Info:   clk-to-q  0.46  0.46 Source u_writer.s2_begin_TRELLIS_FF_Q.Q
Info:    routing  1.13  5.32 Net u_writer.state_wd_LUT4_Z_9_D[1] (52,49) -> (54,45)
Info:      setup  0.00  6.31 Source u_writer.state_ram.0.2$DPRAM_COMB3.WD
Info: 1.50 ns logic, 4.81 ns routing
```

Two of three seeds stay 1 % short of the aim. The state write could take
the CRC from a register a cycle later, since the hold-off keeps a port's
next read of its state at least seven cycles away, but that was not tried.
The finish queue's CRC rewind and the return reader were not changed in this
commit and were not timed alone. No full placement of this RTL has been run.

## Finish queue and return reader retimed

The finish queue now registers each close from the writer before its LUT
RAM, and keeps the rewind step and done flags as registered decodes of the
byte count, so its CRC loop is the rewind tree and one select. The return
reader keeps `e_left == 0` and `hdr_count == 0` as flags, and compares both
payload targets before selecting, so the header LUT RAM read is no longer in
series with the empty test. Same command and seeds as above, on the working
tree that became the release 1.1 commit.

| Seed | Release 1.0 | 5e0d6b7 | Finish and reader retimed |
|---|---|---|---|
| 1 | 142.9 MHz | 158.50 MHz | 169.03 MHz |
| 2 | | 158.88 MHz | 160.15 MHz |
| 3 | | 161.71 MHz | 160.33 MHz |

All three seeds now meet the 160 MHz aim, with 3,390 TRELLIS_COMB and
4 EBRs. The writer's state write still limits (seed 2, 6.24 ns, 1.50 ns of
logic and 4.74 ns of routing from `u_writer.s2_begin` into
`u_writer.state_ram`), with less than 0.1 % to spare on two seeds.

## Finish pipeline and two-cycle segments

Fragments of one or two data bytes on eight ports overran the return path:
the finish queue undid two zero bytes of the CRC per cycle, so a close took
up to five cycles, and the reader took a segment at most every third cycle.
The finish queue became a pipeline of a register and four rewind stages (8,
4, 2 and 1 bytes), which takes a close every cycle and never holds the
writer, and the reader picks every second cycle and loads stage E in the
cycle in which the previous header is pushed. Same command and seeds as
above, the committed tree before the change against the working tree with
it, run side by side.

| Seed | Before | Finish pipeline, two-cycle segments |
|---|---|---|
| 1 | 161.11 MHz | 168.98 MHz |
| 2 | 157.41 MHz | 159.01 MHz |
| 3 | 163.88 MHz | 159.64 MHz |

The unit grows from 3,378 to 3,586 TRELLIS_COMB (6.2 %), because the four
rewind trees are larger than the two of the old loop, less the 16-entry LUT
RAM queue. On the slowest seed the worst path is still the writer's state
write, from `u_writer.s2_begin` into `u_writer.state_ram` (6.19 ns), which
neither change touched.
Before the change seed 2 missed the 160 MHz aim by 1.6 %. After it seeds 2
and 3 miss it by 0.6 % and 0.2 %, so the unit is recorded short of its aim,
and the full design decides.
