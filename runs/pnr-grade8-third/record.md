# Third full placement, grade 8: segment FIFO in block RAM

Synthesis of commit 3eed635 with one change, then `scripts/release_pnr.sh 8`
on seeds 1 to 4 side by side (20 to 23 min a seed). Seed 4 had not finished
routing when the others had and is not reported.

## Cause and fix

The second placement's worst `core_clk` path ran from the read pointer of
the 256-entry segment FIFO through its LUT RAM select into the packer
(17.1 ns). The FIFO held 183-bit entries in 1,440 LUTs of distributed RAM
plus a 16-way read select, and the pointer was converted from gray code in
the same cycle.

The FIFO is now five PDPW16KD blocks of 512 x 36, 512 entries deep. An
abort entry carries its mask and cause in the low data bits, so an entry is
173 bits. The read side keeps its pointer in binary beside the gray copy and
fetches entries ahead into a three-entry queue of flops. An entry's RAM slot
is handed back as soon as it is fetched, and the queue head drives the
packer, so neither `rd_ready` nor the packer's state reaches the RAM. The
clock-crossing bench runs the same random traffic, resets and stopped
clocks on the block RAM version (`cdc_fifo_ebr`), and it caught a first
version that let `rd_valid` show during a read reset.

| Run | core_clk (75) | lrx_sclk (120) | ltx_sclk (120) | tx_clk (125) | rx_clk | hold | LUT4 | EBR |
|---|---|---|---|---|---|---|---|---|
| second, seeds 1 to 3 | 58.4 to 59.9 FAIL | 135.4 to 136.7 | 151.0 to 159.6 | 125.8 to 127.2 | pass | pass | 40,607 | 138 |
| third, seed 1 | 70.7 FAIL | 128.6 | 159.3 | 112.0 FAIL | pass | pass | 34,106 | 143 |
| third, seed 2 | 66.1 FAIL | 129.8 | 172.9 | 124.2 FAIL | pass | pass | 34,106 | 143 |
| third, seed 3 | 70.8 FAIL | 137.6 | 175.0 | 112.2 FAIL | pass | pass | 34,106 | 143 |

The design lost 6,500 LUTs, and all 23 clock crossings of seed 1 are within
their bounds.

## What the reports show next

The worst `core_clk` path on every seed is now inside the packer, from the
entry register through the decision to take the next FIFO entry, into the
port select that addresses the LUT RAM state store, and into the loaded
state (seed 1, 14.14 ns, 11.59 of it routing; the select crosses from
column 79 to column 54). The packer made only 98 to 104 MHz out of context,
and on the full device a unit keeps about two thirds of that.

`tx_clk` failed on two of three seeds with the same RTL as the second run,
which passed with under 2 % margin. Its worst path is a chain of about 14
LUTs in the MAC line logic, from the line state through the FIFO peek flag,
the end and start decodes and the pop into the counter enable, mostly
placed locally. The logic depth, not the distance, is the cause, so the
line logic needs registered decodes.

## Not checked

Seed 4, grade 7, and I/O timing at the pins.
