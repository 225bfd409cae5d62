# Unit tests of the return link transmitter and the register bus.

LINKTX_OUT    := $(BUILD)/linktx
LINKTX_MODELS := sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v sim/ecp5/ODDRX2F.v
LINKTX_RTL    := rtl/hnic_pkg.sv rtl/link_tx/link_tx_host_lock.sv rtl/link_tx/link_tx_core.sv rtl/link_tx/link_tx.sv
REGS_RTL      := rtl/hnic_pkg.sv rtl/regs/mdio_master.sv rtl/regs/reg_bus.sv
LINKTX_LINT   := -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD

$(LINKTX_OUT)/tb_link_tx.vvp: $(LINKTX_MODELS) $(LINKTX_RTL) tb/link_tx/tb_link_tx.sv
	@mkdir -p $(@D)
	iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array -o $@ -s tb_link_tx $^ \
	  > $(LINKTX_OUT)/tb_link_tx_build.log 2>&1 || { cat $(LINKTX_OUT)/tb_link_tx_build.log; exit 1; }

# Compiled at -O0, which halves the build. Each run still takes under a second.
$(LINKTX_OUT)/regs/Vtb_reg_bus: $(REGS_RTL) tb/regs/tb_reg_bus.sv
	@mkdir -p $(@D)
	verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module tb_reg_bus \
	  -Mdir $(@D) $^ > $(LINKTX_OUT)/regs_build.log 2>&1 || { cat $(LINKTX_OUT)/regs_build.log; exit 1; }

# A clean run adds its own totals. A run with a planted fault (+fault=N)
# counts as one pass only if it reports a failed test. A run that prints no
# totals is a failure either way.
.PHONY: test-linktx
test: test-linktx
test-linktx: $(LINKTX_OUT)/tb_link_tx.vvp $(LINKTX_OUT)/regs/Vtb_reg_bus
	@pass=0; fail=0; \
	lint() { \
	  if verilator --lint-only $(LINKTX_LINT) -Isim/ecp5 sim/ecp5/lint.vlt --top-module $$1 $$2 \
	       > $(LINKTX_OUT)/lint_$$1.log 2>&1; then pass=$$((pass + 1)); echo "pass lint $$1"; \
	  else fail=$$((fail + 1)); echo "FAIL lint $$1 (see $(LINKTX_OUT)/lint_$$1.log)"; fi; \
	}; \
	run() { \
	  name=$$1; fault=$$2; shift 2; log=$(LINKTX_OUT)/$$name.log; \
	  timeout 300 "$$@" > $$log 2>&1; status=$$?; \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -1); \
	  if [ -z "$$line" ]; then fail=$$((fail + 1)); echo "FAIL $$name: no totals, exit $$status (see $$log)"; return; fi; \
	  failed=$$(echo "$$line" | cut -d' ' -f3); \
	  if [ $$fault -ne 0 ]; then \
	    if [ $$failed -gt 0 ]; then pass=$$((pass + 1)); echo "pass $$name: planted fault caught"; \
	    else fail=$$((fail + 1)); echo "FAIL $$name: planted fault not caught"; fi; \
	    return; \
	  fi; \
	  grep -E '^(PASS|FAIL|ERROR|status share|MDC)' $$log; \
	  pass=$$((pass + $$(echo "$$line" | cut -d' ' -f1))); fail=$$((fail + failed)); \
	  if [ $$status -ne 0 ] && [ $$failed -eq 0 ]; then fail=$$((fail + 1)); echo "FAIL $$name: exit $$status"; fi; \
	}; \
	lint link_tx "$(LINKTX_RTL) $(LINKTX_MODELS)"; \
	lint reg_bus "$(REGS_RTL)"; \
	run tb_link_tx 0 vvp -n $(LINKTX_OUT)/tb_link_tx.vvp; \
	run tb_link_tx_fault1 1 vvp -n $(LINKTX_OUT)/tb_link_tx.vvp +fault=1; \
	run tb_link_tx_fault2 2 vvp -n $(LINKTX_OUT)/tb_link_tx.vvp +fault=2; \
	run tb_link_tx_fault3 3 vvp -n $(LINKTX_OUT)/tb_link_tx.vvp +fault=3; \
	run tb_link_tx_fault4 4 vvp -n $(LINKTX_OUT)/tb_link_tx.vvp +fault=4; \
	run tb_link_tx_fault5 5 vvp -n $(LINKTX_OUT)/tb_link_tx.vvp +fault=5; \
	run tb_link_tx_fault6 6 vvp -n $(LINKTX_OUT)/tb_link_tx.vvp +fault=6; \
	run tb_link_tx_fault7 7 vvp -n $(LINKTX_OUT)/tb_link_tx.vvp +fault=7; \
	run tb_link_tx_fault8 8 vvp -n $(LINKTX_OUT)/tb_link_tx.vvp +fault=8; \
	run tb_reg_bus 0 $(LINKTX_OUT)/regs/Vtb_reg_bus; \
	run tb_reg_bus_fault1 1 $(LINKTX_OUT)/regs/Vtb_reg_bus +fault=1; \
	run tb_reg_bus_fault2 2 $(LINKTX_OUT)/regs/Vtb_reg_bus +fault=2; \
	run tb_reg_bus_fault3 3 $(LINKTX_OUT)/regs/Vtb_reg_bus +fault=3; \
	run tb_reg_bus_fault4 4 $(LINKTX_OUT)/regs/Vtb_reg_bus +fault=4; \
	run tb_reg_bus_fault5 5 $(LINKTX_OUT)/regs/Vtb_reg_bus +fault=5; \
	run tb_reg_bus_fault6 6 $(LINKTX_OUT)/regs/Vtb_reg_bus +fault=6; \
	run tb_reg_bus_fault7 7 $(LINKTX_OUT)/regs/Vtb_reg_bus +fault=7; \
	run tb_reg_bus_fault8 8 $(LINKTX_OUT)/regs/Vtb_reg_bus +fault=8; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]
