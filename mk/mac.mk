MAC_OUT := $(BUILD)/mac

MAC_RTL := rtl/hnic_pkg.sv rtl/cdc/sync_bit.sv rtl/cdc/pulse_sync.sv rtl/cdc/reset_sync.sv \
  rtl/cdc/cdc_snapshot.sv rtl/mac/gmac_tx_ram.sv rtl/mac/gmac_tx_fifo.sv rtl/mac/gmac_gearbox.sv \
  rtl/mac/gmac_tx.sv rtl/mac/gmac_core.sv rtl/mac/gmac_rx.sv rtl/mac/gmac.sv
MAC_MODELS := sim/ecp5/PDPW16KD.v sim/ecp5/ODDRX1F.v sim/ecp5/IDDRX1F.v sim/ecp5/DELAYF.v
# The DDR models drive their output from both clock edges, which the lint
# reports as MULTIDRIVEN in the module that instantiates them. The delay of
# the DELAYF model follows its tap, which the lint reports as ZERODLY.
MAC_LINT := -Wall -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD -Wno-PINCONNECTEMPTY -Wno-MULTIDRIVEN -Wno-ZERODLY
MAC_TB_FLAGS := --binary --timing -j 2 $(VERILATOR_UNROLL) -Wno-fatal -Wno-lint -Wno-style \
  -Isim/ecp5 sim/ecp5/lint.vlt

.PHONY: test-mac
test: test-mac

$(MAC_OUT)/gmac/Vtb_gmac: $(MAC_RTL) $(MAC_MODELS) tb/mac/tb_gmac.sv
	@mkdir -p $(MAC_OUT)
	verilator $(MAC_TB_FLAGS) --top-module tb_gmac -Mdir $(MAC_OUT)/gmac \
	  $(MAC_RTL) $(MAC_MODELS) tb/mac/tb_gmac.sv > $(MAC_OUT)/gmac_build.log 2>&1 \
	  || { cat $(MAC_OUT)/gmac_build.log; exit 1; }

$(MAC_OUT)/gmac_rx/Vtb_gmac_rx: $(MAC_RTL) rtl/cdc/cdc_fifo.sv $(MAC_MODELS) tb/mac/tb_gmac_rx.sv
	@mkdir -p $(MAC_OUT)
	verilator $(MAC_TB_FLAGS) --top-module tb_gmac_rx -Mdir $(MAC_OUT)/gmac_rx \
	  $(MAC_RTL) rtl/cdc/cdc_fifo.sv $(MAC_MODELS) tb/mac/tb_gmac_rx.sv > $(MAC_OUT)/gmac_rx_build.log 2>&1 \
	  || { cat $(MAC_OUT)/gmac_rx_build.log; exit 1; }

# The receive FIFO on its own, with a writer that pushes two cycles after
# wr_ready as gmac_rx does. Built once with the margin of the top level and
# once with a margin one entry short, which must lose a push.
$(MAC_OUT)/fifo_late%/Vtb_cdc_fifo: rtl/cdc/cdc_fifo.sv tb/cdc/tb_cdc_fifo.sv
	@mkdir -p $(MAC_OUT)
	verilator $(MAC_TB_FLAGS) --top-module tb_cdc_fifo -GREADY_FREE=$* -GWRITER_LAG=2 -Mdir $(MAC_OUT)/fifo_late$* \
	  rtl/cdc/cdc_fifo.sv tb/cdc/tb_cdc_fifo.sv > $(MAC_OUT)/fifo_late$*_build.log 2>&1 \
	  || { cat $(MAC_OUT)/fifo_late$*_build.log; exit 1; }

$(MAC_OUT)/trim/Vtb_rgmii_trim: rtl/hnic_pkg.sv rtl/mac/rgmii_trim.sv sim/ecp5/DELAYF.v tb/mac/tb_rgmii_trim.sv
	@mkdir -p $(MAC_OUT)
	verilator $(MAC_TB_FLAGS) --top-module tb_rgmii_trim -Mdir $(MAC_OUT)/trim \
	  $^ > $(MAC_OUT)/trim_build.log 2>&1 || { cat $(MAC_OUT)/trim_build.log; exit 1; }

$(MAC_OUT)/sched/Vtb_port_sched: rtl/core/port_sched.sv tb/mac/tb_port_sched.sv
	@mkdir -p $(MAC_OUT)
	verilator $(MAC_TB_FLAGS) --top-module tb_port_sched -Mdir $(MAC_OUT)/sched \
	  rtl/core/port_sched.sv tb/mac/tb_port_sched.sv > $(MAC_OUT)/sched_build.log 2>&1 \
	  || { cat $(MAC_OUT)/sched_build.log; exit 1; }

# Every step runs even if an earlier one fails, so the totals count them all.
# A testbench that exits non-zero or prints no totals counts as a failure. A
# run with a planted fault (+fault=N) counts as one pass only if it reports a
# failed test. Fault 6 trips the assertion of cdc_fifo, so its run raises the
# error limit to reach its totals.
MAC_BENCHES := $(MAC_OUT)/gmac/Vtb_gmac $(MAC_OUT)/gmac_rx/Vtb_gmac_rx $(MAC_OUT)/sched/Vtb_port_sched \
  $(MAC_OUT)/trim/Vtb_rgmii_trim \
  $(MAC_OUT)/fifo_late3/Vtb_cdc_fifo $(MAC_OUT)/fifo_late2/Vtb_cdc_fifo

test-mac: $(MAC_BENCHES)
	@pass=0; fail=0; \
	lint() { \
	  if verilator --lint-only $(MAC_LINT) -Isim/ecp5 sim/ecp5/lint.vlt --top-module $$1 $$2 \
	       > $(MAC_OUT)/lint_$$1.log 2>&1; then pass=$$((pass + 1)); echo "pass lint $$1"; \
	  else fail=$$((fail + 1)); echo "FAIL lint $$1 (see $(MAC_OUT)/lint_$$1.log)"; fi; \
	}; \
	run() { \
	  name=$$1; fault=$$2; shift 2; log=$(MAC_OUT)/$$name.log; \
	  timeout 300 "$$@" > $$log 2>&1; status=$$?; \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -1); \
	  if [ -z "$$line" ]; then fail=$$((fail + 1)); echo "FAIL $$name: no totals, exit $$status (see $$log)"; return; fi; \
	  failed=$$(echo "$$line" | cut -d' ' -f3); \
	  if [ $$fault -ne 0 ]; then \
	    if [ $$failed -gt 0 ]; then pass=$$((pass + 1)); echo "pass $$name: planted fault caught"; \
	    else fail=$$((fail + 1)); echo "FAIL $$name: planted fault not caught"; fi; \
	    return; \
	  fi; \
	  grep -E '^(PASS|FAIL|ERROR|line rate|almost full|overrun|fragments)' $$log; \
	  pass=$$((pass + $$(echo "$$line" | cut -d' ' -f1))); fail=$$((fail + failed)); \
	  if [ $$status -ne 0 ] && [ $$failed -eq 0 ]; then fail=$$((fail + 1)); echo "FAIL $$name: exit $$status"; fi; \
	}; \
	fifo() { \
	  name=$$1; want=$$2; log=$(MAC_OUT)/$$name.log; \
	  timeout 300 $(MAC_OUT)/$$name/Vtb_cdc_fifo +verilator+error+limit+100000 > $$log 2>&1; \
	  verdict=$$(grep -oE '^TEST (PASSED|FAILED)' $$log | tail -1); \
	  if [ "$$verdict" = "TEST $$want" ]; then pass=$$((pass + 1)); echo "pass $$name: TEST $$want"; \
	  else fail=$$((fail + 1)); echo "FAIL $$name: expected TEST $$want, got '$$verdict' (see $$log)"; fi; \
	}; \
	lint gmac "$(MAC_RTL) $(MAC_MODELS)"; \
	lint port_sched rtl/core/port_sched.sv; \
	lint rgmii_trim "rtl/hnic_pkg.sv rtl/mac/rgmii_trim.sv"; \
	run tb_gmac 0 $(MAC_OUT)/gmac/Vtb_gmac; \
	run tb_gmac_fault1 1 $(MAC_OUT)/gmac/Vtb_gmac +fault=1; \
	run tb_gmac_fault2 2 $(MAC_OUT)/gmac/Vtb_gmac +fault=2; \
	run tb_gmac_rx 0 $(MAC_OUT)/gmac_rx/Vtb_gmac_rx; \
	run tb_gmac_rx_fault1 1 $(MAC_OUT)/gmac_rx/Vtb_gmac_rx +fault=1; \
	run tb_gmac_rx_fault2 2 $(MAC_OUT)/gmac_rx/Vtb_gmac_rx +fault=2; \
	run tb_gmac_rx_fault3 3 $(MAC_OUT)/gmac_rx/Vtb_gmac_rx +fault=3; \
	run tb_gmac_rx_fault4 4 $(MAC_OUT)/gmac_rx/Vtb_gmac_rx +fault=4; \
	run tb_gmac_rx_fault5 5 $(MAC_OUT)/gmac_rx/Vtb_gmac_rx +fault=5; \
	run tb_gmac_rx_fault6 6 $(MAC_OUT)/gmac_rx/Vtb_gmac_rx +fault=6 +verilator+error+limit+100000; \
	run tb_gmac_rx_fault7 7 $(MAC_OUT)/gmac_rx/Vtb_gmac_rx +fault=7; \
	run tb_gmac_rx_fault8 8 $(MAC_OUT)/gmac_rx/Vtb_gmac_rx +fault=8; \
	run tb_port_sched 0 $(MAC_OUT)/sched/Vtb_port_sched; \
	run tb_rgmii_trim 0 $(MAC_OUT)/trim/Vtb_rgmii_trim; \
	for n in 1 2 3 4 5 6 7 8; do \
	  run tb_rgmii_trim_fault$$n $$n $(MAC_OUT)/trim/Vtb_rgmii_trim +fault=$$n; \
	done; \
	fifo fifo_late3 PASSED; \
	fifo fifo_late2 FAILED; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]
