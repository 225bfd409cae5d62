# router2 against router1 on the release 1.0 netlist, grade 8

Seed 2 of grade 8 did not finish in the release 1.0 build. Router1 was
still routing after 6,001 s with about 40,000 arcs left, and its time per
1,000 iterations grew from about 2 s to 700 s after iteration 265,000. We
placed the same netlist (f1c62a5, `synth_ecp5 -nowidelut`, placer static)
again with `--router router2` on seeds 1 and 2 to judge router2 on routing
time, wire use and Fmax.

| Run | Wall time | Router time | Wires | core_clk | ltx_sclk | rx_clk[0] | tx_clk |
|---|---|---|---|---|---|---|---|
| seed 1, router1 (release build) | 3,204 s in nextpnr | not recorded | not recorded | 86.2 | 136.7 | met | met |
| seed 1, router2 | 18 min 10 s | 251 s, 45 iterations | 909,621 | 72.17 FAIL | 101.36 FAIL | 135.8 | 136.05 |
| seed 2, router1 (release build) | stopped at 100 min | not finished | | | | | |
| seed 2, router2 | 23 min 2 s | 562 s, 78 iterations | 933,547 | 71.72 FAIL | 124.97 | 108.90 FAIL | 146.09 |

Router2 routes the seed that router1 cannot finish, ten times faster, but
loses 15 to 25 % of Fmax on `core_clk` and `ltx_sclk`, so every clock
constraint that router1 meets fails. Each run used about 2.4 GB.

We keep router1. The release script now stops a seed after
`PNR_TIME_LIMIT` (5,400 s by default) and records it as unfinished with the
router's last progress line, so one stuck seed no longer holds up the
release. The cause of router1's stall on that seed, congestion that its
rip-up does not clear, was not traced further. Router2 followed by router1
was not tried. The routed designs and logs were on a machine that has since
been replaced, so only these figures remain.
