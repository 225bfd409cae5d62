# return_buffer out of context

We timed `return_buffer` at 160 MHz on LFE5U-85F grade 8, a third above
`ltx_clk`. A second top, `tb/ret/ooc_return_link.sv`, joins it to
`link_tx_core` so that the segment hand-over (`seg_valid`, `seg_ready`,
`seg_word`) is timed too. That result is also in the `link_tx` record.

```
SRC="$(yosys-config --datdir)/ecp5/cells_bb.v rtl/hnic_pkg.sv rtl/core/dp16kd_bb.sv \
  rtl/core/ebr_1024x18.sv rtl/ret/return_arbiter.sv rtl/ret/return_writer.sv \
  rtl/ret/return_finish.sv rtl/ret/return_reader.sv rtl/ret/return_buffer.sv"
scripts/ooc.sh return_buffer 160 build/ret/ooc/final_s1 1 -- $SRC
scripts/ooc.sh return_buffer 160 build/ret/ooc/final_s2 2 -- $SRC
scripts/ooc.sh return_buffer 160 build/ret/ooc/final_s3 3 -- $SRC
scripts/ooc.sh ooc_return_link 160 build/ret/ooc/final_link_s1 1 -- $SRC rtl/link_tx/link_tx_core.sv tb/ret/ooc_return_link.sv
scripts/ooc.sh ooc_return_link 160 build/ret/ooc/final_link_s2 2 -- $SRC rtl/link_tx/link_tx_core.sv tb/ret/ooc_return_link.sv
SPEED=7 scripts/ooc.sh return_buffer 160 build/ret/ooc/final_g7_s1 1 -- $SRC
```

The unit test (`make test-ret`) passed after every step below.

## Cause and fix

The first version made 85.6 MHz. The reader picked a port with a rotating
priority loop, encoded it and read that port's descriptor slot pointer in
the same cycle, 16 levels into `p1_slot`. A pick now waits until the two
descriptor stages are empty, the descriptor address has its own stage, the
read pointer and segment index move when a segment enters stage E, with an
adder per port, and the next port is chosen a cycle ahead. That is safe
because picks are at least three cycles apart.

Both round-robin arbiters were written as `x & -x`, which became two carry
chains in series and a third into the mask register. They now use prefix
ORs, and the mask for the next choice comes from the same prefix ORs.

In the writer, the segment decision followed the port-state LUT RAM read,
the increment of the word count and its compare with 28. The decision moved
into stage 1 as registered action bits, and the state keeps "full" and "one
short of full" flags. The port state and the region flags are now read in
the pop cycle. A port then waits two cycles after its pick instead of one,
which still lets it write 40 M words/s against the 13.9 M it needs.

The first combined run with `link_tx_core` made 66.4 MHz, through the divide
by 9 in `link_tx_core` (see the `link_tx` record). With a table instead,
the LUT RAM read of the payload FIFO in front of that table was the worst
path at 145.8 MHz, so `seg_word` is now a register loaded with the word due
in the next cycle.

Working out the reader's cycle budget then showed a rate fault that no test
had reached. The reader undid the extra CRC bytes one per cycle in stage E,
so a segment of one byte took ten cycles. Eight ports of 253-byte frames (a
full segment and one byte) need 140.8 M stage E cycles per second, against
120 M. With 253-byte and 64-byte frames added to the full-load test, every
port overran:

```
ERROR 2974542111 ps: full load: port 0 overran 25 times
full load: 3849 clean, 0 bad as sent, 0 cut, 0 dropped, high-water marks 120 120 120 117 120 120 120 120
FAIL eight ports at line rate, no overrun (8 errors)
```

The correction moved to a finish queue on the write side, two bytes per
cycle, at most 59.5 M cycles per second, and stage E now takes one cycle
more than the segment's words. A header that waited for its first reads to
land also cost stage E three cycles per short segment. Each header now
carries the count of payload words that must have been taken before it is
offered, and stage E pushes it at once. The test then passed with no
overrun, and no region above 52 words. A new test of 1- and 2-byte frames
without pacing fills the finish queue and holds the writer, which no other
test did (queue peak 6 of 16).

Runs 12 to 21 moved the worst path by a few hundred picoseconds at a time,
mostly in routing:

```
run 13, seed 3: Max frequency for clock 'clk': 146.39 MHz (FAIL at 160.00 MHz)
  u_writer.s1_port -> region_full mux -> begin_segment -> s2_ready_add, 1.94 ns logic, 4.89 ns routing
run 19, seed 1: Max frequency for clock 'clk': 124.97 MHz (FAIL at 160.00 MHz)
  u_finish queue count compare -> writer request -> arbiter, 2.21 ns logic, 5.79 ns routing
```

Run 18 met 160 MHz on three seeds but had the rate fault described above.
Run 21 registered the finish queue's step flags and came out slower on
every seed, so the committed sources are those of run 20, timed again as
the final run with the same results.

| Run | Change | Seeds | clk MHz | TRELLIS_COMB | FFs |
|---|---|---|---|---|---|
| 1 | first version | 1 | 85.58 | 3,008 | 760 |
| 2 | arbiter module, pick waits for P1 | 1 | 121.27 | 3,031 | 749 |
| 3 | descriptor address in its own stage | 1 | 130.67 | 3,005 | 743 |
| 4 | ready flags registered | 1, 2 | 123.64, 132.00 | 3,008 | 751 |
| 5 | arbiters on prefix ORs | 1, 2 | 136.13, 124.19 | 2,947 | 751 |
| 6 | writer decision in stage 1 | 1, 2 | 135.61, 145.77 | 2,862 | 767 |
| 7 | header offer from one running count | 1, 2 | 144.91, 144.74 | 2,865 | 774 |
| 8 | pointer adder per port | 1, 2 | 142.73, 136.44 | 3,076 | 780 |
| 9 | mask from the prefix ORs, reader decrements registered | 1, 2 | 154.51, 146.99 | 3,075 | 793 |
| 10 | full flags in the port state | 1, 2 | 160.69, 154.25 | 3,065 | 796 |
| 11 | reader choice a cycle ahead | 1, 2, 3 | 171.67, 168.75, 172.15 | 3,084 | 812 |
| 12 | `seg_word` registered | 1, 2, 3 | 170.39, 157.11, 178.19 | 3,137 | 884 |
| 13 | state CRC without a keep case | 1, 2, 3 | 153.42, 154.42, 146.39 | 3,085 | 885 |
| 14 | region flags selected one-hot | 1, 2, 3 | 167.20, 165.98, 158.53 | 3,092 | 893 |
| 15 | state read in the pop cycle | 1, 2, 3 | 151.81, 164.66, 165.26 | 3,112 | 946 |
| 16 | push and pop outcomes summed ahead | 1, 2, 3 | 162.50, 162.05, 160.05 | 3,136 | 946 |
| 17 | header offer from `pay_count - send_left` | 1, 2, 3 | 155.96, 159.39, 150.38 | 3,093 | 939 |
| 18 | header pushed once its reads land | 1, 2, 3 | 161.73, 168.80, 165.67 | 3,070 | 942 |
| 19 | finish queue, header targets | 1, 2, 3 | 124.97, 141.16, 133.74 | 3,338 | 1,016 |
| 20 | finish queue hold registered | 1, 2, 3 | 173.61, 170.30, 172.38 | 3,320 | 1,017 |
| 21 | finish step flags registered | 1, 2, 3 | 164.37, 157.53, 165.59 | 3,323 | 1,019 |
| final | run 20 sources | 1, 2, 3 | 173.61, 170.30, 172.38 | 3,320 | 1,017 |

With `link_tx_core` the final sources made 158.18 MHz on seed 1 (FAIL) and
166.17 MHz on seed 2. The seed 1 path is the finish queue's CRC loop, a
two-byte rewind and its select, 1.65 ns logic and 4.67 ns routing. On grade
7 the return buffer alone made 142.92 MHz (seed 1), against the same 160
MHz target.

## Size against the estimate

The requirements give the link transmitter 2,000 LUTs and 2 RAMs, and the
plan puts the 4-EBR return buffer in it. About a third of the buffer's
LUTs are the 78-bit 8-to-1 input mux and the two CRC-32 XOR trees of a
72-bit word, which any design that takes a word per cycle from eight FIFOs
and computes the CRC as it writes needs. The 107 DPR16X4 are the port
states, the descriptors, the finish queue and the two output FIFOs.

| Unit | LUTs | EBRs | Estimate |
|---|---|---|---|
| `return_buffer` | 3,320 TRELLIS_COMB (2,188 LUT4, 156 CCU2C and 107 DPR16X4 in synthesis) | 4 | in the link transmitter |
| `link_tx_core` | 698 TRELLIS_COMB | 0 | in the link transmitter |
| both, placed together | 3,992 TRELLIS_COMB | 4 | 2,000 LUTs, 2 RAMs |

## Not checked

Hold is not reported by this flow. The ports are unconstrained out of
context, so the writer's arbiter is timed from its own registers but not
from the receive FIFOs' `rd_valid` compare, and `in_ready` is not timed
into the FIFOs' read pointers. Both are left to the top-level run. The
combined run misses 160 MHz on seed 1, and grade 7 misses it too. Neither
was worked on further.
