# Pin delays from the routed design, run eleven

Run eleven placed the RTL of commit 5f6a5bd with one change, a DELAYG on
every RXD and RX_CTL input with taps per port, on grade 8 with
`scripts/release_pnr.sh` (seeds 1 to 4 side by side, static placer). It was
the first run with `scripts/io_delays.py`, which reloads each routed design
into nextpnr and sums the pip delays of its timing model along every pin
path, and with `scripts/io_budget.py`, which turns them into the RGMII
budgets. A first launch of this run used the script as a post-route hook
and lost all four seeds to it: with the DELAYG packed into the IOLOGIC the
pin arrives on INDD rather than PADDI, the hook failed after routing and
nextpnr then wrote no output. The flow now writes every routed design and
extracts the delays in a second nextpnr process, so a failed extraction
fails the pin budget of that seed and not its bitstream.

## Cause

The receive budget of the specification rested on an assumed clock path
of 1.5 to 2.5 ns from pin to IDDRX1F, with the PHYs strapped without their
receive clock delay. The routed figures of the committed seed of run nine,
read with the same script before this run, were different:

| Path in nextpnr's grade 8 model | Ports 0 to 2 (PCLK) | 3 to 5 (GR_PCLK) | 6 and 7 (general pins) |
|---|---|---|---|
| RXC pin to DCCA | 0.25 ns | 0.78 to 1.36 ns | 1.92 to 2.15 ns |
| DCCA to IDDRX1F over the global network | 0.30 ns | 0.30 ns | 0.30 ns |
| RXD pin to IDDRX1F | 0.05 ns | 0.05 ns | 0.05 ns |

On that model a PHY without its delay would leave ports 0 to 2 sampling
0.5 ns after the data changes (setup margin below zero), and ports 3 to 7
would spread over 1.0 to 2.4 ns. The GR_PCLK pins of ports 3 to 5 reach
their DCCA through fabric too, which the old budget did not say.

## Fix

Every PHY now has its receive clock delay on (RGMII-ID, setup and hold of
1.2 ns at its pins, assumed), and the FPGA delays the data by its own routed
clock less data path. The taps of this run were 20, 20, 20, 44, 53, 60, 89
and 93. The commit that follows sets 22, 22, 22, 47, 55, 60, 91 and 95,
which balance the setup and hold margins of the table below (each tap moves
setup by -30 ps and hold by +20 ps at the ends of the assumed tap spread).

## Result

| | Run nine, seed 1 | Run eleven, seeds 1 to 4 |
|---|---|---|
| `core_clk` (75 MHz) | 89.2 | 84.1 to 95.0 |
| `lrx_sclk`, `ltx_sclk` (120 MHz) | 175.1, 137.9 | 154.1 to 165.3, 133.4 to 138.9 |
| slowest `rx_clk` (125 MHz) | 150.4 | 145.4 to 151.5 |
| `tx_clk` (125 MHz) | 165.3 | 157.6 to 166.1 |
| hold, crossings | clean, 39 of 39 | clean, 39 of 39 on every seed |
| Worst RX setup, hold margin | not computed | 0.41 ns, 0.31 ns (port 7) |
| TX setup, hold margin | not computed | 0.30 ns, 0.30 ns every port |

All four seeds meet every clock and close every pin budget
(`io_budget.md`). The pin paths came out the same on all four seeds to the
picosecond: each DCCA goes to the clock buffer nearest its pin and the
fabric route between them did not change, so no LOCATE constraint was
added for the DCCAs. The link figures show no spread between lanes in the
model. nextpnr places the link's edge clock on the bank spine, which it
joins by name with no delay, so those rows say little.

```
Info: Max frequency for clock '$glbnet$core_clk': 89.49 MHz (PASS at 75.00 MHz)
Info: 	        TRELLIS_COMB:   44951/  83640    53%
Info: 	              DP16KD:     147/    208    70%
```

Wall time 22 to 52 minutes a seed (`timings.txt` of the run), with other
simulations on the machine.

## Not checked

- The figures are those of nextpnr's model, not Lattice's timing analyser,
  which was not run. nextpnr gives the input buffer, the DCCA, the DELAYG
  taps and the IDDRX1F no delay, and the budget takes them as assumed.
- The check that the delay script refuses an unrouted pin path was first
  written against an RXD net, which has no pip once the DELAYG sits in the
  IOLOGIC, so it passed that input. It now strips the route of the RXC net
  of port 6 and was seen to fail on this run's seed 1.
- Grade 7 was not placed in this run.
