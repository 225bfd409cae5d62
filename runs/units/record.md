# Unit growth baseline of release 1.0

The earlier `scripts/unit_area.sh` summed cells by module name. The eight
receive FIFOs (`g_mac[n].u_rx_fifo`) and the segment, control and response
FIFOs fell into one clock-crossing row that no unit owned, so a register
stage added beside a receive FIFO would have shown no unit growth. The
script now writes the netlist as JSON, and `scripts/unit_area.py` walks it
from `hornfels_top` and gives every leaf cell to exactly one row of the
unit table of the specification (*Unit growth*) by its instance path.
Whatever no unit pattern covers goes to the remainder, which is listed by
instance and judged like a unit. A named cell also takes the generate scope
of its name, because yosys keeps the RXC buffers of `g_mac[n]` and the
`sent` decode of `g_port[n]` as cells of the enclosing module.

The baseline was made from `git archive f1c62a5`, unpacked outside the
checkout, with the new scripts copied in and the RTL left as it was:

    scripts/unit_area.sh OUTDIR "commit f1c62a5 (release 1.0)"

Synthesis took 3 min 35 s. The rows add up to the totals of yosys `stat`
for every cell type (63,361 cells). The result is committed as
`f1c62a5-baseline.txt` and `f1c62a5-baseline.json`.

| Row | LUTs | FF | EBR | Estimate of the requirements, LUTs and RAMs |
|---|---|---|---|---|
| link receiver | 2,852 | 2,697 | 0 | 3,000, 2 |
| link transmitter and return buffer | 3,403 | 1,191 | 4 | 2,000, 2 without the return buffer |
| segment packer | 3,510 | 1,549 | 0 | 6,000, 0 |
| packet buffer | 3,089 | 3,315 | 112 | 2,500, 112 |
| page allocator and descriptor queues | 4,162 | 1,868 | 18 | 4,500, 20 |
| realigning reader | 2,891 | 1,131 | 0 | 7,000, 0 |
| port scheduler, 8 | 1,080 | 224 | 0 | 4,800, 0 |
| MAC with its receive FIFO, 8 | 13,456 | 12,984 | 8 | 16,000, 8 |
| register bus and MDIO | 3,138 | 1,844 | 0 | 2,500, 0 |
| remainder | 1,047 | 1,759 | 5 | |
| whole design | 38,628 | 28,562 | 147 | |

Each MAC is 1,682 LUTs, of which its receive FIFO is 95. The remainder is
`u_clk` (630 LUTs), the segment FIFO (202 LUTs, 5 EBRs), the control and
response FIFOs (66 each), the event synchronizers (60 in all) and 23 LUTs
of glue in `u_core` and the status snapshot. These figures come from a
synthesis that keeps the hierarchy. They are compared only with each
other, never with the flat netlist that is placed.

## Growth of the grade-7 tree

`make units` on the working tree of commit 5e0d6b7 with the uncommitted
RTL changes of that day (receive FIFO, MAC receiver and finish queue):

    unit                                      base     now      %    base     now      %    base     now      %
    link receiver                             2852    2895   +1.5    2697    2697   +0.0       0       0    0.0
    link transmitter and return buffer        3403    3444   +1.2    1191    2601 +118.4       4       4   +0.0
    MAC with its receive FIFO                13456   13592   +1.0   12984   13064   +0.6       8       8   +0.0
    remainder                                 1047    1049   +0.2    1759    1759   +0.0       5       5   +0.0
    whole design                             38628   38839   +0.5   28562   30052   +5.2     147     147   +0.0
    unit_growth: every row within 10 % in LUTs and EBRs

Every other row is within 0.2 %. The port stages of the return path add
1,410 flip-flops and 41 LUTs to the link transmitter row.

The link receiver grew by 43 LUTs (all in `u_lrx.u_core.u_frame`) with no
change to its RTL, so ABC mapping moves an unchanged unit by about 1.5 %
when the rest of the design changes. That part of the 10 % margin is not
available to real growth.

## Checks of the scripts

`make test-units` judges ten edited copies of the baseline (in
`tests/cases/units`, written by `make units-cases`) and passes 10 of 10.
The packer at exactly +10 % in LUTs and the MACs at +50 % in flip-flops
pass. The packer at +11 % in LUTs, the packet buffer at 124 EBRs, the
remainder at 6 EBRs, the packer given its first EBR, a missing remainder
row, rows that do not add up to the total, and a truncated file each fail
with their own message. With a growth script that judges nothing, the same
target failed on 4 cases, and with the sum check removed it failed on 1.

`scripts/unit_area.py` was run by hand on broken copies of the baseline
netlist, and stopped on each:

| Input | Message |
|---|---|
| one LUT4 taken out of the packer | 63360 leaf cells in the netlist walk, 63361 in stat |
| `u_core.u_packer` renamed | segment packer: 0 instances found for u_core.u_packer, expected 1 |
| stat without its design hierarchy section | has no design hierarchy section |
| `u_core` added to the reader's patterns | u_core.g_port[0] matches more than one unit |

With the MAC narrowed to `g_mac[n].u_mac` the receive FIFOs reappear in the
remainder, 95 LUTs each, rather than vanishing. These checks of
`unit_area.py` need a synthesized netlist of 64 MB and are not part of CI.
