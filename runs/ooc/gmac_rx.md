# gmac_rx out of context

We timed `gmac_rx` alone at 166 MHz (`rx_clk` at 125 MHz plus a third) on
LFE5U-85F grade 8. The IDDRX1F cells, the event crossings and the byte count
snapshots are in `gmac` and are not part of this run.

```
scripts/ooc.sh gmac_rx 166 build/macrx/ooc/rx2_s1 1 -- rtl/mac/gmac_rx.sv
scripts/ooc.sh gmac_rx 166 build/macrx/ooc/rx2_s2 2 -- rtl/mac/gmac_rx.sv
```

## Cause and fix

The first version missed 166 MHz on both seeds. Its worst paths ran from
the frame byte count through 14-bit compares (at least four bytes held, at
the 9,216-byte limit) and the pack count compare into the clock enables and
the synchronous clear of the 72-bit pack register:

```
Info:   clk-to-q  0.40  0.40 Source wire_count_TRELLIS_FF_Q_8.Q
Info:                          Sink pack_data_TRELLIS_FF_Q_17.LSR
Info:      setup  0.29  6.47 Source pack_data_TRELLIS_FF_Q_17.LSR
ERROR: Max frequency for clock 'clk': 154.68 MHz (FAIL at 166.00 MHz)
```

We made the length tests flags that are set one byte early (four bytes
held, at the limit, short of 64 bytes), kept the filled lanes of the pack as
a flag each, and stopped clearing the pack when a word starts. Each lane is
written only with its own enable, and the stale lanes are masked to zero as
the end word moves to the output register. The worst path is now from the
limit flag through a lane enable into the output data, 1.12 ns of logic and
3.27 ns of routing.

| Run | Change | Seed | clk MHz | LUT4 | Flops |
|---|---|---|---|---|---|
| 1 | first version | 1 | 163.93 | 283 | 301 |
| 1 | same | 2 | 154.68 | 283 | 301 |
| 2 | length flags, lane flags, no pack clear | 1 | 228.21 | 301 | 314 |
| 2 | same | 2 | 231.70 | 301 | 314 |
| 2 | same, grade 7 | 1 | 199.36 | 301 | 314 |
| 2 | same, grade 7 | 2 | 211.28 | 301 | 314 |

LUT4 is the total of logic and carry LUTs (229 and 72 in run 2). Run 2 is
the committed RTL. From `build/macrx/ooc/rx2_s1/pnr.log`:

```
Info:     Total LUT4s:       301/83640     0%
Info: 	          TRELLIS_FF:     314/  83640     0%
Info: 	        TRELLIS_COMB:     319/  83640     0%
Info: Max frequency for clock 'clk': 228.21 MHz (PASS at 166.00 MHz)
```

The grade-7 runs used `SPEED=7 scripts/ooc.sh` with the same arguments.

Icarus needs an explicit cast where the hunt state picks its next state with
a conditional operator. Written with the cast, the unit gave the same figures
as run 2 on both seeds (`rx4_s1`, `rx4_s2`). Written as an if and else of the
same step, it mapped to 379 LUT4 (307 logic), with 243.90 and 199.24 MHz, so
we kept the cast.

## Area

The estimate is 2,000 LUTs a port for the whole MAC with its counters. The
receive logic takes 301 LUT4 of it. We also synthesized the whole `gmac`
with yosys (`synth_ecp5 -nowidelut`, then `stat`), with the transmit sources
in the tree at the time, which another change was still retiming:

```
     1106   LUT4
      152   CCU2C
       70   TRELLIS_DPR16X4
        1   PDPW16KD
     1425   TRELLIS_FF
```

Counted as nextpnr counts LUT4 (two for a CCU2C, six for a DPR16X4), that
is about 1,830 a port, inside the estimate. It was not placed, because
nextpnr cannot place the TXC DELAYG out of context. The counters themselves
are in the register bus, whose record gives their cost.

## Testbench

`make BUILD=build/macrx test-mac` passed, 32 passed and 0 failed, including
the 12 tests of `tb_gmac_rx` and the three runs with a planted fault
(`+fault=1` takes every FCS as good, `+fault=2` ignores `rx_ready`,
`+fault=3` never flags a short frame), each caught.

The heavy back-pressure test found a fault in an earlier version: when a
nine-byte end word left in the cycle the next frame's first data byte
arrived, it was written as a full word without `rx_end`. A directed test
now holds `rx_ready` low until exactly that cycle. With the fault put back
in a copy of the RTL, that test failed with four frames of wrong length.

## Not checked

- Hold is not reported by this flow.
- The pin cells and the receive timing at the pins are not part of this
  run. The receive budget in the specification is built on assumed figures
  and does not close for ports 6 and 7.
- The paths from `gmac_rx` into the `pulse_sync` and `cdc_snapshot`
  crossings are not bounded here.

## Framing and pack halves (commit a0ab204)

On the full device the receive logic sits beside its crossing FIFO near the
return buffer, and the route from the bottom pins of port 7 landed in front
of six LUT levels on two seeds (`runs/pnr-grade8-final`, run seven). The
receiver is now split: the framing half takes the samples with the byte
compares and the CRC term of the byte taken a stage early, and hands data
bytes and frame ends to the pack half through flops. The output register
loads whenever it is free and a word leaves.

```
scripts/ooc.sh gmac_rx 166 build/s3ooc/rx_s1 1 -- rtl/mac/gmac_rx.sv
scripts/ooc.sh gmac_rx 166 build/s3ooc/rx_s2 2 -- rtl/mac/gmac_rx.sv
clk                                        258.53 MHz  target 166.00
TRELLIS_COMB                                  349 of 83640
TRELLIS_FF                                    379 of 83640
```

Both seeds gave the same placement and the same figure. The unit is 48
LUT4 and 65 flip-flops larger than run 2. `test-mac` passes 34 of 34 with
its four planted faults caught, and the full-device receive clocks made
136.6 MHz and above on all four grade-8 seeds of run nine.
