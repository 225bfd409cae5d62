rtl/hnic_pkg.sv
tb/top/tb_pkg.sv
tb/top/loop/loop_pkg.sv
tb/top/link_serializer.sv
tb/top/link_deserializer.sv
tb/top/host_link.sv
tb/top/phy_model.sv
tb/top/loop/rgmii_source.sv
tb/top/loop/rgmii_sink.sv
tb/top/loop/fpga_bfm.sv
tb/top/loop/tb_loop.sv
