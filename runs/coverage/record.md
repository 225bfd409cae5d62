# Line coverage of the RTL

`make BUILD=build/coverage coverage` had never run on the whole design. We
ran it three times, each with every test of `TB_TOP_TESTS` and every case
file at short length, seed 1, four tests at a time.

| Run | Tree | Tests | Counted lines | Covered | Result |
|---|---|---|---|---|---|
| 1 | commit 5f6a5bd with the uncommitted RTL edits of that day, old script | 28 | 2,836 | 94.4 % | PASS, all 28 tests passed |
| 1, recounted by the rules below | same | 28 | 2,719 | 97.0 % | |
| 2 | working tree between commits 5f6a5bd and f1c62a5 | 39 | 2,715 | 97.8 % | FAIL, 3 tests of other units failed |
| 3 | the tree of commit f1c62a5 | 40 | 2,717 | 98.1 % | PASS, all 40 tests passed |

Run 3 took 18 min 16 s of wall time and 67 min of CPU with the model
already built. A fresh build of the coverage model takes about 5 minutes.

## Cause and fix

The flow ran as it was, but its build took 9 minutes in run 1 and 23
minutes once `tb_tests_cov.svh` was added, because the test coroutine was
compiled at -Os and then at -O2. With `--coverage-line` Verilator keeps
`tb_top` as its own class, so the coroutine sits in `Vtb_top_tb_top__0.cpp`
(195,048 lines) and not in the root files that the tb_top rule of
`mk/tb.mk` moves to the unoptimized classes. The coverage model is now
built by that rule with `--coverage-line` added, its file pattern takes
every generated file, and a model that is out of date is deleted before
the build, because the rule edits the generated makefile and a rebuild in
place failed to compile.

`scripts/coverage.py` passed a run in which a test failed, and
`verilator_coverage` drops a line it cannot read without a word. The script
now fails on both and reads every coverage file itself. It also leaves out
the code of `ifndef SYNTHESIS` (48 lines in run 3) and the bodies of
functions that only localparams call (77 lines), which Verilator evaluates
at elaboration, and writes `report.txt` and `uncovered.txt`.

Four tests were added for the blocks that stayed unreached after run 1:
`frame_rules`, `reg_errors`, `stuck_lane` and `free_collision`. Their
reasons and the blocks that remain are in the verification section of the
specification (*Line coverage*).

## Figures of run 3

| File | Lines | Covered | Cover | Left out, simulation only | Left out, constant functions |
|---|---|---|---|---|---|
| rtl/cdc/cdc_fifo.sv | 79 | 78 | 98.7 % | 0 | 0 |
| rtl/cdc/cdc_snapshot.sv | 16 | 16 | 100 % | 0 | 0 |
| rtl/cdc/clock_monitor.sv | 19 | 19 | 100 % | 0 | 0 |
| rtl/cdc/pulse_sync.sv | 8 | 8 | 100 % | 0 | 0 |
| rtl/cdc/reset_sync.sv | 4 | 4 | 100 % | 0 | 0 |
| rtl/cdc/sync_bit.sv | 3 | 3 | 100 % | 0 | 0 |
| rtl/clock_reset.sv | 8 | 8 | 100 % | 0 | 0 |
| rtl/hornfels_top.sv | 1 | 1 | 100 % | 0 | 0 |
| rtl/core/egress_core.sv | 14 | 14 | 100 % | 0 | 0 |
| rtl/core/pkt_buffer.sv | 85 | 85 | 100 % | 0 | 32 |
| rtl/core/port_sched.sv | 10 | 10 | 100 % | 0 | 0 |
| rtl/core/queue_manager.sv | 193 | 193 | 100 % | 15 | 0 |
| rtl/core/realign_reader.sv | 180 | 180 | 100 % | 2 | 0 |
| rtl/core/seg_packer.sv | 351 | 340 | 96.9 % | 13 | 0 |
| rtl/link_rx/link_rx_core.sv | 5 | 5 | 100 % | 0 | 0 |
| rtl/link_rx/link_rx_frame.sv | 280 | 275 | 98.2 % | 0 | 15 |
| rtl/link_rx/link_rx_train.sv | 274 | 268 | 97.8 % | 0 | 2 |
| rtl/link_tx/link_tx_core.sv | 72 | 72 | 100 % | 2 | 10 |
| rtl/mac/gmac_core.sv | 21 | 21 | 100 % | 0 | 0 |
| rtl/mac/gmac_gearbox.sv | 59 | 59 | 100 % | 2 | 0 |
| rtl/mac/gmac_rx.sv | 144 | 140 | 97.2 % | 0 | 0 |
| rtl/mac/gmac_tx.sv | 115 | 115 | 100 % | 2 | 0 |
| rtl/mac/gmac_tx_fifo.sv | 130 | 129 | 99.2 % | 2 | 0 |
| rtl/regs/mdio_master.sv | 40 | 40 | 100 % | 0 | 0 |
| rtl/regs/reg_bus.sv | 270 | 249 | 92.2 % | 0 | 0 |
| rtl/ret/return_arbiter.sv | 10 | 10 | 100 % | 0 | 0 |
| rtl/ret/return_buffer.sv | 20 | 20 | 100 % | 6 | 0 |
| rtl/ret/return_finish.sv | 31 | 31 | 100 % | 2 | 13 |
| rtl/ret/return_reader.sv | 125 | 125 | 100 % | 2 | 0 |
| rtl/ret/return_writer.sv | 150 | 147 | 98.0 % | 0 | 5 |
| **total** | **2,717** | **2,665** | **98.1 %** | **48** | **77** |

`dp16kd_bb`, `ebr_512x36`, `ebr_1024x18`, `hnic_pkg`, `link_rx`,
`link_tx`, `gmac` and `gmac_tx_ram` have no line points.

Lines not reached in run 3, from `uncovered.txt`:

    rtl/cdc/cdc_fifo.sv: 88
    rtl/core/seg_packer.sv: 360 362-363 381-386 470-471
    rtl/link_rx/link_rx_frame.sv: 437 599-600 602-603
    rtl/link_rx/link_rx_train.sv: 539-540 552-554 557
    rtl/mac/gmac_rx.sv: 125 131 236-237
    rtl/mac/gmac_tx_fifo.sv: 101
    rtl/regs/reg_bus.sv: 299-304 307-315 318-321 533 569
    rtl/ret/return_writer.sv: 340-342

Of these, 22 lines of `reg_bus` and `return_writer` are `case` arms ending
in `return`, which Verilator never counts. The block of `pick_words` ran
2,564,232 times in run 3 with its three arms at 0.

The four new tests took 22, 66, 83 and 132 s of wall time with coverage,
for 144, 402, 496 and 703 us of simulated time.

## Failed or not checked

- Run 2 failed on `pll_b_loss`, `rx_eye_setup` and `rx_eye_hold`, which
  were being written at the time. All three passed in run 3.
- The first `stuck_lane` forced the pins with `lrx_data & ~mask`. Its
  deskew case failed with no new sweep in 500 us, and the receiver stayed
  in the deskew with no marker on any lane, so the force did not act on
  one lane alone. The test now forces the output of the lane's delay cell.
- Only seed 1 was run. `free_collision` met both frees in 26 cycles, 2 of
  them on one port, with that seed.
- The coverage of the unit testbenches was not measured.
