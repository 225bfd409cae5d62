# seg_packer out of context

Runs 1 and 2 went through `scripts/ooc.sh`, later runs used the same
synthesis and the same nextpnr options with `--placer heap` and two seeds
side by side:

```
yosys -p "read_slang -D SYNTHESIS rtl/hnic_pkg.sv rtl/core/seg_packer.sv; \
  synth_ecp5 -nowidelut -top seg_packer -json seg_packer.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 100 \
  --seed N --placer heap --json seg_packer.json --report report.json
```

## Bypass select and write enable (runs 1 and 2)

The first run's worst path started at the entry register, ran through the
length check (a 15-bit carry chain), the discard decision and the store
write enable, and ended at the bypass mux of the loaded state. The enable
fanned out to 597 mux bits, so routing took 11.4 ns (69.62 MHz).

We took the discard decision out of the bypass select. The static placer did
not converge on that version (COMB overlap stayed at 9.9% for several
minutes), so run 2 used `--placer heap`. The worst path was still the bypass
select, now the port compare of the incoming entry, with 10.3 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source entry_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  12.46 Source loaded_TRELLIS_FF_Q_288.DI
Info: 2.19 ns logic, 10.27 ns routing
```

## Saved tail store and no bypass (run 3)

The port state carried the tail saved at the frame start (256 bits) through
the working register, the loaded register, the bypass and the discard
record. We moved it to its own LUT RAM, written at the first entry of a
frame and read only for a rewind. The loaded register is now a plain read
of the state store. A segment that starts on the port merged last takes the
working register instead, which already holds the merge result, so no
bypass into the loaded state is needed. The select between the two is
decided a cycle ahead from the segment FIFO output and registered. The
discard record keeps the 62 bits that a rewind needs.

The area fell from 7,800 to 4,488 LUTs, but the worst path moved to the
length check, which ended in the select of the buffer write data (256 bits):

```
Info:   clk-to-q  0.40  0.40 Source entry_TRELLIS_FF_Q_5.Q
Info:    routing  1.73  11.86 Net next_LUT4_Z_292_B_LUT4_C_Z[3] (24,13) -> (46,21)
Info:      setup  0.00  12.66 Source wr_data_TRELLIS_FF_Q_153.DI
Info: 3.07 ns logic, 9.59 ns routing
```

## Remaining length and unconditional write data (run 4)

The state holds the bytes still owed to the declared length instead of the
bytes received, so the length check is a 5-bit compare and the commit check
an equality, with no carry chain in front of the discard decision. Every
write in the run phase is the low word of the merge (a partial tail at a
commit lies in the word the entry did not complete), so the write data and
address are loaded every cycle and only the enable depends on the checks.
The worst path became the merge itself, ending at the write data of the
state store through the mux of the rewind and initial values:

```
Info:   clk-to-q  0.40  0.40 Source use_work_TRELLIS_FF_Q.Q
Info:    routing  1.74  2.14 Net use_work[0] (47,15) -> (20,11)
Info:      setup  0.00 10.32 Source store.0.34$DPRAM_COMB1.WD
Info: 2.02 ns logic, 8.31 ns routing
```

## Restored ports (runs 5 and 6)

A rewind and the initial pages no longer write a tail into the state store.
They set a per-port restored bit, and a restored port loads its tail from
the saved tail store (the initial pages write zero there). The tail input of
the state store is the merge result alone. Run 5 also tried 17 registered
copies of the select, but synthesis merged them into one flip-flop, so run 6
is the same netlist without them (3 LUTs fewer). The merge loop is no
longer the worst path. The worst path is now the segment FIFO handshake
(`hold`, `in_ready`) into the read address of the state stores and on to
the loaded register:

```
Info:   clk-to-q  0.40  0.40 Source entry_TRELLIS_FF_Q.Q
Info:    routing  0.51  4.07 Net in_ready (28,5) -> (26,5)
Info:    routing  0.63  6.31 Net load_port[0] (21,13) -> (23,11)
Info:    routing  1.88  9.65 Net store.0.14_DO[2] (20,14) -> (45,18)
Info:      setup  0.00  9.95 Source loaded_TRELLIS_FF_Q_282.DI
Info: 2.02 ns logic, 7.93 ns routing
```

| Run | Change | Placer | Seed | clk MHz | LUTs | FFs | LUT RAM |
|---|---|---|---|---|---|---|---|
| 1 | first version | static | 1 | 69.62 | 6,958 | 2,466 | 149 RAMW |
| 2 | port compare only in the bypass select | heap | 1 | 80.24 | 7,800 | 2,466 | 149 RAMW |
| 3 | saved tail store, no bypass | heap | 1 | 79.00 | 4,488 | 1,696 | 149 RAMW |
| 3 | | heap | 2 | 79.62 | 4,488 | 1,696 | 149 RAMW |
| 4 | remaining length, write data from the merge | heap | 1 | 96.89 | 4,022 | 1,576 | 149 RAMW |
| 4 | | heap | 2 | 100.96 | 4,022 | 1,576 | 149 RAMW |
| 5 | restored bit, 17 select copies (merged) | heap | 1 | 108.20 | 4,238 | 1,581 | 149 RAMW |
| 5 | | heap | 2 | 100.50 | 4,238 | 1,581 | 149 RAMW |
| 5 | | static (`scripts/ooc.sh`) | 1 | 94.09 | 4,238 | 1,581 | 149 RAMW |
| 6 | one select flip-flop | heap | 1 | 104.44 | 4,235 | 1,581 | 149 RAMW |
| 6 | | heap | 2 | 97.83 | 4,235 | 1,581 | 149 RAMW |

LUTs are the TRELLIS_COMB count of nextpnr, which includes the two LUTs of
every LUT RAM slice. The static placer converged on run 5 but missed 100 MHz
on the same path as the heap runs. Run 6 met 100 MHz on seed 1 and missed
it on seed 2 (97.83 MHz), again on the handshake path.

## Registered take and store address (runs 7 to 11)

On the full device `core_clk` made 66 to 71 MHz against 75, and on every
finished seed the worst path was this handshake path with a 2 ns route to
the state store. A unit keeps about two thirds of its out-of-context figure
on the full device, so from run 7 on the target is 125 MHz (`--freq 125`).
Run 7 is run 6 with the overflow discard cause and the second generation
step added, and the same path is worst:

```
Info:    routing  0.63  4.10 Net in_ready (32,5) -> (25,5)
Info:    routing  0.93  6.42 Net load_port[2] (22,12) -> (22,7)
Info:    routing  1.94  9.90 Net store.0.14_DO[2] (16,13) -> (43,18)
Info:      setup  0.00  10.19 Source loaded_TRELLIS_FF_Q_298.DI
Info: 2.02 ns logic, 8.18 ns routing
```

Run 8 makes `in_ready` a register. Its next value is formed from the next
phase, the next scan mask and the `frame_open` bit of the next entry, and
`frame_open` of the entry in hand is registered as well (`open_q`). The
store read address is `in_entry.port` while `in_ready` is high, and
otherwise a register that holds `entry.port`, or during a capture the port
that the scan picked. The restored flag moved from a register vector into
the state store, so the tail select arrives with the read data. The take no
longer reaches the stores. The worst path became the commit check (the
subtraction of the count and a zero test) into `frame_open` and the enable
of the descriptor register.

Run 9 compares the bytes owed with the count before the subtraction, and
loads the discard record and the descriptor in every run cycle, so no frame
check drives a wide enable. The worst path moved to the write data of the
state store, where the length check still chose the next page behind the
`use_work` mux, and run 9 is slower than run 8:

```
Info:   clk-to-q  0.40  0.40 Source use_work_next_TRELLIS_FF_DI.Q
Info:    routing  1.63  6.30 Net next_LUT4_Z_138_B[2] (5,6) -> (35,5)
Info:      setup  0.00  9.60 Source store.0.79$DPRAM_COMB1.WD
Info: 2.57 ns logic, 7.03 ns routing
```

Run 10 chooses every field of the port state except the tail a cycle ahead,
into the `selected` register, so only the tail still passes the `use_work`
mux. Run 11 adds two flags, set when the bytes owed and the declared length
of the entry taken are below 32, and writes the initial and rewind values
through a single mux behind the merge. Both seeds pass 125 MHz. The worst
paths end in single flip-flops, `in_ready` on seed 1 and the owed flag on
seed 2:

```
Info:   clk-to-q  0.40  0.40 Source entry_TRELLIS_FF_Q_5.Q
Info:    routing  0.86  5.34 Net frame_open_next_LUT4_Z_4_C[3] (58,5) -> (57,4)
Info:      setup  0.00  7.72 Source in_ready_TRELLIS_FF_Q.DI
Info: 2.02 ns logic, 5.70 ns routing
```

The static placer of `scripts/ooc.sh` gives 130.87 MHz on seed 1. On grade 7
(`--speed 7`) run 11 makes 113.40 and 110.50 MHz, against 88.68 and 86.02
MHz for run 7. The grade 7 worst paths are the owed flag (9.05 ns) and the
merge of the entry into the tail, from the fill through the byte shifter to
the write data of the state store (8.82 ns).

We also placed run 11 with a flip-flop on every port of the packer, in a
wrapper kept in the build folder, because out of context the paths from the
segment FIFO and the queue manager are not timed. It makes 123.62 and 126.58
MHz, and its worst path is the same merge into the state store (8.09 ns).
None of the boundary paths is worst.

| Run | Change | Placer | Seed | clk MHz | LUTs | FFs | LUT RAM |
|---|---|---|---|---|---|---|---|
| 7 | run 6 with the overflow cause, 125 MHz target | heap | 1 | 98.10 | 4,231 | 1,585 | 149 RAMW |
| 7 | | heap | 2 | 95.44 | 4,231 | 1,585 | 149 RAMW |
| 8 | registered `in_ready`, `open_q` and read address | heap | 1 | 110.44 | 4,060 | 1,587 | 150 RAMW |
| 8 | | heap | 2 | 109.10 | 4,060 | 1,587 | 150 RAMW |
| 9 | length compare before the subtraction, records loaded every cycle | heap | 1 | 104.11 | 4,040 | 1,552 | 150 RAMW |
| 9 | | heap | 2 | 106.28 | 4,040 | 1,552 | 150 RAMW |
| 10 | `selected` register | heap | 1 | 129.99 | 4,366 | 1,547 | 150 RAMW |
| 10 | | heap | 2 | 123.40 | 4,366 | 1,547 | 150 RAMW |
| 11 | owed and frame length flags, one store mux | heap | 1 | 129.55 | 4,380 | 1,549 | 150 RAMW |
| 11 | | heap | 2 | 132.43 | 4,380 | 1,549 | 150 RAMW |
| 11 | | static (`scripts/ooc.sh`) | 1 | 130.87 | 4,380 | 1,549 | 150 RAMW |
| 7 | grade 7 | heap | 1 | 88.68 | 4,231 | 1,585 | 149 RAMW |
| 7 | grade 7 | heap | 2 | 86.02 | 4,231 | 1,585 | 149 RAMW |
| 11 | grade 7 | heap | 1 | 113.40 | 4,380 | 1,549 | 150 RAMW |
| 11 | grade 7 | heap | 2 | 110.50 | 4,380 | 1,549 | 150 RAMW |
| 11 | flip-flop on every port | heap | 1 | 123.62 | 4,378 | 2,164 | 150 RAMW |
| 11 | flip-flop on every port | heap | 2 | 126.58 | 4,378 | 2,164 | 150 RAMW |

Run 11 is the committed version. It uses 4,380 LUTs against 4,231 before
(3.5 % more), within the tenth that pipeline changes may add to a unit.
The extra RAMW is the restored flag, which makes the state word 341 bits.

## Behaviour and checks

None of these changes adds a stage or a bypass to the buffer pipeline. The
stores are still read in the cycle of the take and written at the end of a
segment, and the working register is still the only bypass. `in_ready`
takes the same value in every cycle as before, so the buffer pipeline model
was neither changed nor rerun. `make test-bufqm` passes (44 passed, 0
failed), and the packer bench reports exactly the counts of the version
before the change (48,404 writes, 1,805 commits, 222 discards, 311 flush
stall cycles), which it would not if a take had moved by a cycle.

In simulation the packer compares every lookahead register with the value
that its combinational form gives and stops with `$error` on a difference.
Each check was seen to fail on a copy of the RTL with one fault, switched by
a plusarg. Every faulty run stopped at the first difference with exit status
1 and no result line, which `make test-bufqm` counts as a failure, and the
copy with no fault switched on passed all 37 cases:

| Fault in the copy | Check that fired |
|---|---|
| `in_ready` low in the cycle after `S_FLUSH` | `in_ready` against phase, scan and entry |
| `open_q` taken from the old `frame_open` | `open_q` against `frame_open` |
| `selected` ignores the merge of the cycle | `selected` against `use_work ? work : loaded` |
| owed flag set below 64 instead of 32 | same check, owed flag |
| frame length flag never set | frame length flag |
| read address ignores the port picked by a scan | capture address against `disc_port_q` |

The bench never sends a first segment for a port whose frame is still open,
so it does not reach the hold path, and its directed cases cannot describe
one, because the bench records a frame at its last segment. We ran a copy of
the bench that records a frame at its first segment, with three such cases
(the open frame one segment long, one entry long, and past a page end).
All three passed with no check firing, and the copy also passed the 37
committed cases with the same counts. The copy and its cases are not
committed.

## What is left

- The merge of the entry into the tail (the byte shifter driven by the fill,
  then the tail select) is now the longest internal path. Taking it off the
  store write data would need the tail written back a cycle later through a
  new bypass, which the buffer pipeline model must check first.
- On grade 7 the out-of-context figure is 110.50 to 113.40 MHz, which by the
  two-thirds rule leaves little or no margin on the full device. The owed
  flag could be formed without the subtraction, from a second flag for 32
  to 63 bytes owed. That was not tried.
- The committed bench does not reach the hold path. Recording a frame at its
  first segment in the bench and adding the three hold cases would cover it.
- The full device was not placed with this version.
- The queue manager's `alloc_valid` and `page_ok` still feed the page take
  and the store write data in the same cycle. Out of context this path is
  not timed, and the wrapper runs time it only from a register.
- Hold is not reported by these runs.
