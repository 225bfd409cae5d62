# link_tx out of context

We timed `link_tx_core`, which is `link_tx` without its clock and pin cells,
at 160 MHz on LFE5U-85F grade 8.

```
scripts/ooc.sh link_tx_core 160 build/linktx/ooc/link_tx_core 1 -- rtl/hnic_pkg.sv rtl/link_tx/link_tx_core.sv
scripts/ooc.sh link_tx_core 160 build/linktx/ooc/link_tx_core_s2 2 -- rtl/hnic_pkg.sv rtl/link_tx/link_tx_core.sv
```

The whole `link_tx` cannot be placed out of context. With the Yosys ECP5
black boxes read ahead of the design, synthesis passes, but nextpnr stops at
packing:

```
ERROR: ODDRX2F 'u_clk_oddr' Q output must be connected only to a top level output
```

Out of context the module ports are not pins, so the ECLKSYNCB, the CLKDIVF,
the 19 ODDRX2F cells and the short paths from the word register into them
are left to the top-level run. The early placement of the top level with
stub units already showed that one ECLKSYNCB drives ECLK0 of banks 2 and 3.

## Cause and fix

The first run of `link_tx_core` missed the target:

```
ERROR: Max frequency for clock 'clk': 97.81 MHz (FAIL at 160.00 MHz)
```

The critical path ran from the stage-1 word register through the header
check into the output word, 15 LUTs deep. The check was written as the
serial CRC-8 loop of `hnic_pkg::hcheck`, and synthesis kept much of that
chain. We now build, at elaboration, the set of word bits that feeds each
check bit and take each check bit as the parity of that set, which gives a
balanced XOR tree of three levels. `hcheck` itself is unchanged and the
unit testbench compares every header with it.

The worst path is now the word choice (lock inputs, segment valid) into the
STATUS field multiplexer of stage 1.

```
clk                                        192.53 MHz  target 160.00
TRELLIS_COMB                                  672 of 83640
TRELLIS_FF                                    166 of 83640
```

| Run | Seed | clk MHz | LUTs | FFs |
|---|---|---|---|---|
| serial check | 1 | 97.81 | 668 | 166 |
| parity check | 1 | 192.53 | 672 | 166 |
| parity check | 2 | 190.91 | 672 | 166 |

## With the return buffer

We timed `link_tx_core` again behind `return_buffer`, joined in the harness
`tb/ret/ooc_return_link.sv`, so that `seg_valid`, `seg_ready` and
`seg_word` run between registers (commands in the `return_buffer`
record).

The first joined run made 66.4 MHz:

```
ERROR: Max frequency for clock 'clk': 66.41 MHz (FAIL at 160.00 MHz)
Info: 5.91 ns logic, 9.15 ns routing
```

The payload word count of a header, `(len + 9) / 9` in `payload_words`,
had been built as a constant divider, several carry chains deep, between
`seg_word` and `payload_left`. In the runs above `seg_word` was an
unconstrained input, so the path was never timed. The count is now read
from a 256-entry table built at elaboration. The unit test passes
unchanged. The return buffer then registered `seg_word`, because its LUT
RAM read in front of the table was the next worst path.

| Run | Seed | clk MHz | LUTs | FFs |
|---|---|---|---|---|
| `link_tx_core` alone, table | 1 | 200.84 | 698 | 166 |
| `link_tx_core` alone, table | 2 | 201.57 | 698 | 166 |
| with `return_buffer`, divider | 1 | 66.41 | 3,692 | 978 |
| with `return_buffer`, table | 1 | 145.77 | 3,683 | 978 |
| with `return_buffer`, final sources | 1 | 158.18 | 3,992 | 1,183 |
| with `return_buffer`, final sources | 2 | 166.17 | 3,992 | 1,183 |

The joined run misses 160 MHz on seed 1, in the return buffer's finish
queue (see its record). `link_tx_core` alone meets it with 25 % to spare.

## Not checked

Hold is not reported by this flow. The credit, lock and response inputs
are unconstrained out of context, so their crossings are timed only in the
top-level run. The ODDRX2F load paths at 120 MHz and the 240 MHz edge
clock are not timed here.
