# Netlist smoke test

The smoke test of the synthesized netlist had never passed. Its gate-level
run of `random` reached about 1.5 us of simulated time per second. We
synthesized the tree of commit 5f6a5bd with the uncommitted BUILD_ID and
receive-delay changes (BUILD_ID DF6A5BD3, 29,690 LUT4, 28,386
TRELLIS_FF, 141 PDPW16KD, 6 DP16KD) and ran the netlist at the pins with
Verilator 5.046, seed 1, on the shared 15-core machine at a load of 13 to 24.

## Cause

The netlist testbench read the yosys `cells_sim.v`, which in yosys 0.69
declares DP16KD as an empty `(* blackbox *)` module. It is read ahead of
`sim/ecp5`, so our DP16KD model was never used, and Verilator builds the
blackbox without a word. Every DP16KD output is then 0. The six RAMs are
the free-page and link RAMs of the queue manager and the four RAMs of the
return buffer, so pages were chained wrongly and every return segment
carried zeros. This is the new test on the committed flow:

```
[  87754.2 ns] ERROR port 0: return segment of 60 bytes has CRC 04128908, header says 7907272d
[  88297.7 ns] ERROR port 3: frame id 4 not expected (out of order, duplicate or wrong port)
[  89137.7 ns] ERROR port 7: frame id 22 differs at byte 32 (3b, sent 4b)
```

That run used a first synthesis of the same tree, made before the
receive-delay change.

The length came from the test as well. `random` needs 353 us on the RTL,
and a run that loses frames waits for the 3 ms drain limit or the 5 ms test
limit. The C++ of the 40 MB netlist was compiled at -O0, and a profile
showed about a quarter of the time in trigger and coroutine helpers that
-O0 leaves as calls.

## Fix

* The LUT, flip-flop, carry and LUT-RAM cells now come from `common_sim.vh`
  and `ccu2c_sim.vh` of yosys, and DP16KD from `sim/ecp5`.
  `scripts/trim_params.py` fails on any cell type whose first definition is
  a blackbox or that has no model.
* A new test `smoke` covers link training and lock, SCRATCH written and
  read, VERSION (0x00010000), BUILD_ID against `build_id.txt` of the
  synthesis, three frames to and two frames from every PHY, and one MDIO
  write and read, all in 166.5 us. A smoke run stops itself at 1 ms.
* The root classes are compiled at -O1.

| | Committed flow, new test | After |
|---|---|---|
| Cell models | `cells_sim.v`, DP16KD blackbox | `common_sim.vh`, `ccu2c_sim.vh`, `sim/ecp5` |
| C++ of the root classes | -O0 | -O1 |
| Model build | 7 min 21 s (8 jobs) | 11 min 38 s and 12 min 56 s (4 jobs) |
| Smoke test | FAIL, 61 errors, stopped at 1 ms | PASS at 166.5 us |
| Simulation speed | 0.86 us/s | 1.93 to 2.34 us/s |
| Run wall time | 1,165 s | 71 to 87 s |
| `make netlist-smoke` | | 17 min 29 s with synthesis, 13 min 55 s and 14 min 16 s without |

Each `make netlist-smoke` runs the test and its planted fault side by side.
The last of the three runs took the testbench with the RXC delay moved into
its own module, and passed as the others did. With the new
models the test ran at 0.73 us/s at -O0 and at 2.25 us/s at -O1 under the
same load. The same testbench on the RTL passed at 7.6 us/s with the same
event times: link up at 85.9 us and 64-byte latency of 755.1 to 767.1 ns.
Seed 2 passed on the netlist as well.

```
[  85900.0 ns] link up, test smoke
[  87900.0 ns] registers: SCRATCH 315c4a0d, VERSION 00010000, BUILD_ID df6a5bd3
[ 146000.0 ns] MDIO: wrote and read 4335 at PHY 9 register 17, 128 MDC edges
[ 146500.0 ns] frames: 24 forward and 16 returned intact over 8 ports
PASS smoke
```

## Planted faults

| Fault | Result |
|---|---|
| `smoke_expect`, one expected byte of a returned frame flipped (every run) | FAIL, port 3 frame differs at byte 654 |
| `+build_id` one off | FAIL, BUILD_ID reads df6a5bd3, expected df6a5bd2 |
| no `+build_id` | FAIL |
| `trim_params.py` given `cells_sim.v` | exit 1, DP16KD has only a blackbox |
| netlist with one LUT inverted (port 5, TX FIFO write data bit 5) | FAIL at the 1 ms stop, frames 16 to 18 of port 5 owed, 450 s |

## Not checked

* Verilator is two-state, so the run shows no X propagation. The
  four-state run is of the RTL.
* The run has no timing, and RAM behaviour rests on our own DP16KD and
  PDPW16KD models, which the RTL runs use as well.
* Synthesis warns 27 times that an asynchronous load value is missing
  (registers assigned in an asynchronous-reset process but not in its reset
  branch, in the packer, the queue manager, the link framer and the MAC
  receivers). Their value during reset is free in the netlist. The smoke
  test does not reset a domain in mid-traffic, so it does not look at this.
* Only seeds 1 and 2 were run. No error frames, resets or link loss are
  part of the smoke test.
