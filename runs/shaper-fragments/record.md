# Shaped jumbo frames and receive fragments, before and after the fixes

Two defects lost frames that no error, reset or host overrun caused. The
tests `shaper_jumbo` and `rx_fragments` were written from the interface
document and the specification and added to the top-level testbench. We
ran the final test code on the RTL before the fixes (commit 04ec951, with
the one line of the planted fault `in_frame_low` removed, because that
scheduler input does not exist there) and on the RTL of commit 09e6267,
seed 1, short form.

| Test | 04ec951 | 09e6267 |
|---|---|---|
| `shaper_jumbo` | FAIL, frames 2 and 3 cut after 8,704 and 1,856 bytes, TX_OK 1, TX_CUT 2 | PASS, TX_OK 3, TX_CUT 0, frame 3 at 157.46 us (allowed 156.60 to 158.70) |
| `rx_fragments` | FAIL, RX_OK 0 on every port, RX_OVERRUN 35 to 39 a port, 567 errors | PASS, RX_OK 3 and RX_LEN_ERR 150 a port, no overrun, return regions at most 25 words |
| `shaper_jumbo:in_frame_low` | | caught |
| `rx_fragments:return_stall` | | caught |
| `shaper` | PASS | PASS, 9 frames of 1,000 bytes at -0.03 % of the rate |

```
04ec951  ERROR port 2: frame id 2 cut off after 8704 of 9212 bytes
04ec951  ERROR port 2: TX_OK stepped by 1 and TX_CUT by 2 for 3 shaped jumbo frames
04ec951  port 0: RX_OK 0, RX_LEN_ERR 114, RX_OVERRUN 39, RET_OVERRUN 0
09e6267  shaper_jumbo: frame 3 starts 157.46 us after the first, allowed 156.60 to 158.70 us
09e6267  port 0: RX_OK 3, RX_LEN_ERR 150, RX_OVERRUN 0, RET_OVERRUN 0
09e6267  rx_fragments: 24 frames returned clean, 1200 bad, 150 fragments and 3 good frames sent per port
```

Cause and fix are in the commit message of 09e6267 and in *Port scheduler*
and *Return buffer rate* of the specification. `rx_fifo_overrun`, which had
overrun the receive FIFOs with runts of 5 bytes at the standard spacing,
passed on 04ec951 only because of the slow return path. On 09e6267 such
runts no longer overrun anything, so the test now sends them with a
one-byte preamble and gap and overruns the return buffer (RET_OVERRUN 68 a
port in the short form), and the planted fault `overrun_uncounted` moved to
`pll_b_loss`. With the fixed RTL a receive FIFO overruns on rate only in a
burst of several hundred such runts, which the short suite does not send.

Not run: `rx_fragments` with other seeds, and the new tests at full length
outside the release build.
