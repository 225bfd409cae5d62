-y sim/ecp5
-y rtl
-y rtl/cdc
-y rtl/core
-y rtl/link_rx
-y rtl/link_tx
-y rtl/mac
-y rtl/regs
-y rtl/ret
+libext+.sv+.v
+incdir+sim/ecp5
+incdir+cmodel
+incdir+tb/top
rtl/hnic_pkg.sv
tb/top/tb_pkg.sv
tb/top/link_serializer.sv
tb/top/link_deserializer.sv
tb/top/host_link.sv
tb/top/phy_model.sv
tb/top/rxc_delay.sv
tb/top/mdio_phy.sv
tb/top/tb_top.sv
