# Regions for the receivers of ports 6 and 7, grade 7, not adopted

The release build of 5729ddc missed `rx_clk[7]` on grade-7 seed 3 by
0.2 % (124.77 MHz). The path is two routes across the die inside port 7's
receiver, with one LUT stranded between them:

```
clk-to-q  0.46  g_mac[7].u_mac.u_rx.in_dv            (34,78)
routing   3.91  -> g_mac[7].u_mac.u_rx.frame_start LUT (72,44)
routing   3.08  -> g_mac[7].u_mac.u_rx.crc LSR          (15,45)
1.02 ns logic, 6.99 ns routing
```

Port 7's pins are at the bottom left (X 4 to 18, Y 95), but the placer
spread its receiver over X 6 to 108 and Y 28 to 90 and put its receive FIFO
at X 83 to 113, Y 25 to 42, near the return buffer. As a trial we held the
receiver and the receive FIFO of port 7 to X 2 to 40, Y 70 to 95 and those
of port 6 to X 86 to 124, Y 70 to 95 (1,020 and 1,019 cells), in the
pre-place step beside the EBR floorplan, and placed the release netlist
again on grade 7.

| Seed | core_clk | ltx_sclk | rx_clk[6] | rx_clk[7] | slowest other rx_clk |
|---|---|---|---|---|---|
| 1, release | 86.4 | 145.1 | 167.3 | 144.9 | 148.8 |
| 1, regions | 82.4 | 141.2 | 188.9 | 186.7 | 143.6 |
| 2, release | 85.0 | 131.6 | 171.8 | 127.9 | 152.0 |
| 2, regions | 76.4 | 137.6 | 190.5 | 199.4 | 131.4 |
| 3, release | 88.4 | 144.9 | 173.3 | 124.8 | 153.8 |
| 3, regions | 75.4 | 130.7 | 183.6 | 193.7 | 130.2 |

The regions lift both bottom receivers above 183 MHz, but `core_clk` falls
to 75.4 MHz on seed 3, 0.5 % above its clock. On all three seeds its worst
path is now the delay-trim stepper, which drives the DELAYF controls of
every port from one place:

```
seed 3  core_clk: 13.27 ns (2.12 logic, 11.14 routing)
    from u_trim.line_TRELLIS_FF_Q_1
    to   u_trim.select_TRELLIS_FF_Q_7
```

We did not adopt the regions. The release rule is met without them (the
committed seed and two others of grade 7, all four of grade 8), and they
would trade the one miss for a `core_clk` margin under 2 % on every seed.
Registering the stepper's line select per port would be the next step and
needs an RTL change. Seed 4 was stopped unfinished. `placement.png` is seed
3 with the regions.
