# Full-length loss and trim runs on e3a7c91

`tb/top/run_tests.sh` with `+full +verilator+seed+1`, six at a time, on the
top-level testbench built from commit e3a7c91 (the final RTL of release
1.2). All six passed.

| Test | Result | Figures |
|---|---|---|
| `fwd_loss_64` | PASS | 3,024 frames a port from the PHYs, all returned clean, RET_OVERRUN 0, no return training; relock 70.8 us after a bad header, 70.6, 75.2 and 75.2 us after 2, 10 and 300 us stops, 73.5 us after a core reset |
| `fwd_loss_mixed` | PASS | 0 received frames in RET_OVERRUN, 0 lost on the return link |
| `double_loss_64` | PASS | return link back 250.7 us and forward link 310.8 us after the core reset with the return cut; 5.1 us after a return-only cut |
| `double_loss_mixed` | PASS | |
| `duplex_64` | PASS | |
| `trim_traffic` | PASS | |

Report lines:

    fwd_loss_64: header: forward link locked again 70.8 us after the loss, every port restarted after 80.1 us
    fwd_loss_64: 300 us clock stop: forward link locked again 75.2 us after the restart, every port restarted after 83.5 us
    fwd_loss_64: 0 received frames counted in RET_OVERRUN, 0 lost on the return link
    double_loss_64: return link locked again 250.7 us and forward link 310.8 us after the core reset and return cut

Not run on this commit at full length: the rest of the full-length list,
among them `rx_eye_scan`, `tx_trim`, `trim_resets` and `duplex_jumbo`,
which ran at full length on earlier RTL of the same work.
