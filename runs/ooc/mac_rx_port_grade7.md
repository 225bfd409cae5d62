# Receive port out of context on grade 7

At release 1.0 the worst `rx_clk[0]` path of the grade-7 placement ran from
the receive FIFO's write-side flags into the pack lane enables of
`gmac_rx`, 6.34 ns of it routing, because the FIFO sat away from the MAC.
The FIFO now registers `wr_ready` and `wr_active` (`READY_FREE` 3 holds
three entries free), and `gmac_rx` registers both again and pushes a cycle
after it decides, so no flag reaches the lane logic without a flop at each
end. A push that meets a full FIFO stops simulation with an error.

`scripts/ooc/mac_rx_port.sv` is `gmac_rx` with its crossing FIFO, connected
as in the top level. `scripts/ooc.sh` takes one frequency for both clocks,
so the read side (`ltx_clk`) was also run at 166 MHz.

```
SRC="$(yosys-config --datdir)/ecp5/cells_bb.v rtl/hnic_pkg.sv rtl/cdc/sync_bit.sv \
  rtl/mac/gmac_rx.sv rtl/cdc/cdc_fifo.sv scripts/ooc/mac_rx_port.sv"
SPEED=7 scripts/ooc.sh mac_rx_port 166 OUT/s1 1 -- $SRC    # seeds 1 and 2 side by side
```

| Seed | `rx_clk` | `ltx_clk` | LUT4 | Flops | LUT RAM |
|---|---|---|---|---|---|
| 1 | 204.37 MHz | 267.81 MHz | 559 | 527 | 20 |
| 2 | 215.56 MHz | 260.42 MHz | 559 | 527 | 20 |

Both seeds clear the 166 MHz aim by more than a fifth. The worst `rx_clk`
path on seed 1 is inside the FIFO, from the write pointer through the gray
increment carry chain into the full flag:

```
Info:   clk-to-q  0.46  0.46 Source u_rx_fifo.wr_binary_TRELLIS_FF_Q_2.Q
Info:                          Sink u_rx_fifo.wr_full_TRELLIS_FF_Q.DI
Info: 1.83 ns logic, 3.06 ns routing
```

The FIFO and the MAC receiver are placed together here by construction, so
this run says nothing about the distance between a port's pins and its
FIFO in the full design. The full placements decide that.
