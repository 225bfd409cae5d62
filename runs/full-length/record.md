# Full-length runs of the receive and duplex tests

The four receive-path tests were run at full length (`+full`, seed 1) on
the top-level testbench built from the tree of commit 5477c8c, one at a
time on a machine with a load average of 12 to 20. `tb-top-full` as a
whole target was not run. The simulation ran at 6 to 10 us of simulated
time per second of wall time.

| Test | Simulated | Wall | Result |
|---|---|---|---|
| `duplex_64` | 1.93 ms | 312 s | pass |
| `duplex_mixed` | 1.84 ms | 305 s | pass |
| `rx_all_ports` | 2.59 ms | 362 s | pass |
| `rx_overrun` | 0.42 ms | 109 s | pass |

Rates over a 1 ms window with all eight ports loaded in both directions:

| Run | To the PHYs | From the PHYs | Returned to the host |
|---|---|---|---|
| `duplex_64` | 100.00 % (1,488 frames a port) | 99.99 to 100.00 % | 99.99 to 100.06 % |
| `duplex_mixed` | 100.00 % | 100.00 % | 99.85 to 100.10 % |

The returned rate is measured over the same window as the received one, so
frames in flight at its edges move it a little above or below 100 %.

Latency:

- Return path, last FCS byte at the PHY to the last link word of the
  frame: 64-byte frames median 557 ns, 99th percentile 829 ns, maximum
  841 ns; mixed frames median 751 ns, maximum 1,947 ns.
- Forward path under full load: median 209 us, maximum 315 us, which is
  queueing behind the 28 KB credit window. The 2 us bound applies to an
  idle port and is checked by the `latency` test (755 to 922 ns).

Return buffer high-water marks (`u_dut.u_ret.high_water[n]`, of 128
words): 9 to 12 with 64-byte frames, 43 to 49 with mixed frames, 70 on the
port that `rx_overrun` overruns.

Link loss mid-frame, in each direction:

- Return link: the host drops its receiver lock in the middle of a
  segment. It relocked after 0.39 us; 4 (64-byte) and 8 (mixed) received
  frames were lost, with no overrun counted.
- Forward link: the host stops its clock for 20 us in the middle of a
  segment. The link was up again 103.5 us after the stop. During the
  retrain 1,046 (64-byte) and 88 (mixed) received frames found the return
  path full and were counted in RET_OVERRUN, which the test checks frame
  by frame.

Not run: `make full` as a whole, the netlist testbench and coverage.

## Rerun with the split receiver (commit 165dd4c)

The same four tests were run again at full length (`+full`, seed 1) on the
top-level testbench of the CI build of commit 165dd4c, whose RTL is that of
a0ab204 (receiver in framing and pack halves, registered `page_ok`), four at
a time on an otherwise quiet machine. All four passed.

| Test | Simulated | Wall | Result |
|---|---|---|---|
| `duplex_64` | 1.93 ms | 193 s | pass |
| `duplex_mixed` | 1.89 ms | 197 s | pass |
| `rx_all_ports` | 2.59 ms | 253 s | pass |
| `rx_overrun` | 0.42 ms | 46 s | pass |

| Run | To the PHYs | From the PHYs | Returned to the host |
|---|---|---|---|
| `duplex_64` | 99.99 to 100.00 % (1,488 frames a port) | 99.99 to 100.00 % | 99.99 to 100.06 % |
| `duplex_mixed` | 100.00 % | 100.00 % | 99.93 to 100.11 % |

- Return latency, 64-byte frames: median 543 ns, 99th percentile 831 ns,
  maximum 846 ns. Mixed frames: median 771 ns, maximum 2,152 ns.
- Return buffer high-water marks: 8 to 12 words (64-byte), 42 to 46
  (mixed), 44 to 47 in `rx_all_ports`, 63 on the overrun port at a 30 us
  hold-off, where 38 of 80 frames overran against 36 before.
- Link loss: the return link relocked after 0.43 us and 5 received frames
  were lost. The forward link was up again 103 us after its clock stopped,
  and 1,040 (64-byte) and 93 (mixed) received frames were counted in
  RET_OVERRUN meanwhile.

The forward path under full load is unchanged in kind (median 209 us,
maximum 315 us, queueing behind the credit window).

## Release build and the host model fix

`tb-top-full` ran as a whole target for the first time in the release build
of commit f1c62a5 (`runs/release-1.0`). `rate_64` and `duplex_64` failed
there with port 7 at 93.9 % of line rate to its PHY:

```
port 6: 1488 frames in 1000 us, 1.4880 Mframe/s, line in use 100.00%
port 7: 1397 frames in 1000 us, 1.3970 Mframe/s, line in use 93.86%
[1224150.0 ns] ERROR port 7 below line rate (93.86%)
```

The cause was the host model. It now sends an IDLE word at least every 128
forward words, and it chose the round-robin port before it found that an
IDLE word was due, so that port lost its turn. A 64-byte frame is an
8-word segment, so the 16th pick after each IDLE word needed the 128th word
and fell on the same port every time. A probe build showed port 7 losing
741 picks to IDLE words and the others 11 to 21, while port 7's credit room
grew to the whole 28 KB window and no port was refused credit. Commit
d105a0a keeps the turn of that port. The four line-rate tests were rerun
at full length on the testbench of d105a0a (RTL as in f1c62a5), seed 1, one
at a time beside other jobs:

| Test | Simulated | Wall | Result |
|---|---|---|---|
| `rate_64` | 1.58 ms | 288 s | pass, every port 1,488 frames per ms, 100.00 % |
| `rate_mixed` | 1.44 ms | 289 s | pass, every port 100.00 % |
| `duplex_64` | 1.93 ms | 364 s | pass, every port 100.00 % to the PHY, port 7 returned 100.06 % |
| `duplex_mixed` | 1.86 ms | 365 s | pass, 100.00 % both ways, 99.87 to 100.17 % returned |

The rest of `tb-top-full` was not rerun on d105a0a. In the release build
`domain_resets` at full length found no reader word offered to a MAC in
the first cycle after the MAC transmit reset, so it could not check that
case, and `random` at full length had not finished.
