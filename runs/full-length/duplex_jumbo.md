# Eight ports of maximum-length frames both ways

`duplex_jumbo` drives every port at line rate in both directions with
frames of 9,216 bytes on the wire (9,212 data bytes to the PHYs, and 9,216
wire bytes from them, which return as 37 segments of the return link).
It ran at full length (2 ms of traffic, 3.28 ms simulated) on the RTL of
295f827, which is the RTL of the release 1.1 build, with the testbench of
the commit that adds it, alone with `tb/top/run_tests.sh` and
`+full +verilator+seed+1`. It took 465 s. The release build's own
`tb-top-full` did not include it, because the test came in after.

| Port | Frames to the PHY | Line use | Frames from the PHY | Line use | Returned | RX_OVERRUN |
|---|---|---|---|---|---|---|
| 0 | 27 | 100.00 % | 27 | 100.00 % | 100.05 % | 0 |
| 1 to 5 | 27 | 100.00 % | 27 | 100.00 % | 99.95 % | 0 |
| 6 | 27 | 100.00 % | 27 | 100.00 % | 100.05 % | 0 |
| 7 | 27 | 100.00 % | 27 | 100.00 % | 100.15 % | 0 |

The returned share is measured over the rate window, so a frame that ends
just inside or outside it moves the figure by about 0.1 %. The return
buffer filled to 45 to 53 of its 128 words a port, and the return latency
(last FCS byte to the last link word) was 1.77 us median and 2.35 us at
most. The planted fault `duplex_jumbo:rx_gap` (one idle byte more per 64
line bytes, 98.5 % line use) made every port fail the line-rate check.

```
duplex jumbo: return buffer high-water marks per port, words of 9 bytes: 53 45 48 52 50 52 49 52
return latency under load, last FCS byte to last link word: 216 frames, min 986.3, median 1773.6, 90% 2197.6, 99% 2335.7, max 2346.4, mean 1756.7 ns
returned frames: 288 clean, 8 bad, 16 lost as allowed, 0 under 5 bytes not returned; 11049 segments, 8 partial frames forgotten
PASS duplex_jumbo
```

The 8 bad and 16 lost frames are those cut by the test's two link losses,
each counted in RET_OVERRUN or the receive counters, which the test
matches exactly. The eight PHYs start their frames within 20 ns of each
other and drift by less than 1 us, so other alignments of the ports are
not covered.
