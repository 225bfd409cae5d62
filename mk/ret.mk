# Unit test of the return buffer, with link_tx_core taking its segments.

RET_OUT   := $(BUILD)/ret
RET_RTL   := rtl/hnic_pkg.sv rtl/core/ebr_1024x18.sv rtl/ret/return_arbiter.sv rtl/ret/return_port_stage.sv rtl/ret/return_writer.sv \
             rtl/ret/return_finish.sv rtl/ret/return_reader.sv rtl/ret/return_buffer.sv
RET_LINT  := -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD
RET_SEEDS := 1 2 3

$(RET_OUT)/sim/tb_return_buffer: $(RET_RTL) rtl/link_tx/link_tx_host_lock.sv rtl/link_tx/link_tx_core.sv sim/ecp5/DP16KD.v \
    sim/ecp5/ebr_common.vh tb/ret/tb_return_buffer.sv
	@mkdir -p $(@D)
	verilator --binary --timing -j 2 $(VERILATOR_UNROLL) -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  -Isim/ecp5 sim/ecp5/lint.vlt --top-module tb_return_buffer -Mdir $(@D) -o tb_return_buffer \
	  $(RET_RTL) rtl/link_tx/link_tx_host_lock.sv rtl/link_tx/link_tx_core.sv sim/ecp5/DP16KD.v tb/ret/tb_return_buffer.sv \
	  > $(RET_OUT)/build.log 2>&1 || { cat $(RET_OUT)/build.log; exit 1; }

# Each seed is a clean run that adds its own totals. A run with a planted
# fault (+fault=N) counts as one pass only if it reports a failed test, and
# a run that prints no totals is a failure either way.
.PHONY: test-ret
test: test-ret
test-ret: $(RET_OUT)/sim/tb_return_buffer
	@pass=0; fail=0; \
	if verilator --lint-only $(RET_LINT) -Isim/ecp5 sim/ecp5/lint.vlt --top-module return_buffer \
	     $(RET_RTL) sim/ecp5/DP16KD.v > $(RET_OUT)/lint.log 2>&1; then \
	  pass=$$((pass + 1)); echo "pass lint return_buffer"; \
	else fail=$$((fail + 1)); echo "FAIL lint return_buffer (see $(RET_OUT)/lint.log)"; fi; \
	run() { \
	  name=$$1; fault=$$2; shift 2; log=$(RET_OUT)/$$name.log; \
	  timeout 300 "$$@" > $$log 2>&1; status=$$?; \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -1); \
	  if [ -z "$$line" ]; then fail=$$((fail + 1)); echo "FAIL $$name: no totals, exit $$status (see $$log)"; return; fi; \
	  failed=$$(echo "$$line" | cut -d' ' -f3); \
	  if [ $$fault -ne 0 ]; then \
	    if [ $$failed -gt 0 ]; then pass=$$((pass + 1)); echo "pass $$name: planted fault caught"; \
	    else fail=$$((fail + 1)); echo "FAIL $$name: planted fault not caught"; fi; \
	    return; \
	  fi; \
	  grep -E '^(PASS|FAIL|ERROR|full load)' $$log | sed "s/^/$$name: /"; \
	  pass=$$((pass + $$(echo "$$line" | cut -d' ' -f1))); fail=$$((fail + failed)); \
	  if [ $$status -ne 0 ] && [ $$failed -eq 0 ]; then fail=$$((fail + 1)); echo "FAIL $$name: exit $$status"; fi; \
	}; \
	for seed in $(RET_SEEDS); do \
	  run tb_return_buffer_seed$$seed 0 $(RET_OUT)/sim/tb_return_buffer +verilator+seed+$$seed; \
	done; \
	run tb_return_buffer_fault1 1 $(RET_OUT)/sim/tb_return_buffer +fault=1; \
	run tb_return_buffer_fault2 2 $(RET_OUT)/sim/tb_return_buffer +fault=2; \
	run tb_return_buffer_fault3 3 $(RET_OUT)/sim/tb_return_buffer +fault=3; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]
