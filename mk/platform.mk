# Clock-crossing library, ECP5 primitive models, clocks and resets, pin plan.

PLATFORM_OUT := $(BUILD)/platform/tests

CDC_TESTS    := cdc_fifo cdc_fifo_ebr pulse_sync cdc_snapshot sync_bit
ECP5_TESTS   := $(patsubst tb/ecp5/tb_%.sv,%,$(filter-out tb/ecp5/tb_vl_%,$(wildcard tb/ecp5/tb_*.sv)))
ECP5_VL_ONLY := $(patsubst tb/ecp5/tb_%.sv,%,$(wildcard tb/ecp5/tb_vl_*.sv))
CLOCK_TESTS  := $(patsubst tb/clock/tb_%.sv,%,$(wildcard tb/clock/tb_*.sv))

CDC_SRC   := rtl/cdc/sync_bit.sv rtl/cdc/pulse_sync.sv rtl/cdc/cdc_snapshot.sv rtl/cdc/cdc_fifo.sv \
             rtl/cdc/reset_sync.sv rtl/cdc/clock_monitor.sv
ECP5_SRC  := $(wildcard sim/ecp5/*.v)
CLOCK_SRC := $(CDC_SRC) rtl/clock_reset.sv $(ECP5_SRC)

PLATFORM_RUNS := \
  $(foreach t,$(CDC_TESTS) $(ECP5_TESTS) $(CLOCK_TESTS),$(PLATFORM_OUT)/$(t).icarus.log $(PLATFORM_OUT)/$(t).verilator.log) \
  $(foreach t,$(ECP5_VL_ONLY),$(PLATFORM_OUT)/$(t).verilator.log) \
  $(PLATFORM_OUT)/pinplan.check.log $(PLATFORM_OUT)/lint.check.log

VERILATOR_TB := verilator --binary --timing -j 2 $(VERILATOR_UNROLL) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-ZERODLY -CFLAGS -O0 -DHNIC_RAM_INJECT -Isim/ecp5

tb_source = $(strip \
  $(if $(filter cdc_fifo_ebr,$(1)),tb/cdc/tb_cdc_fifo_ebr.sv tb/cdc/tb_cdc_fifo.sv $(CDC_SRC) \
    rtl/core/ebr_512x36.sv $(ECP5_SRC), \
  $(if $(filter $(1),$(CDC_TESTS)),tb/cdc/tb_$(1).sv $(CDC_SRC), \
  $(if $(filter $(1),$(CLOCK_TESTS)),tb/clock/tb_$(1).sv $(CLOCK_SRC), \
  tb/ecp5/tb_$(1).sv $(ECP5_SRC)))))

.PHONY: test-platform platform-force
test: test-platform

$(PLATFORM_OUT)/%.icarus.log: platform-force
	@mkdir -p $(PLATFORM_OUT)
	@(iverilog -g2012 -Isim/ecp5 -o $(PLATFORM_OUT)/$*.vvp $(call tb_source,$*) && \
	  timeout 120 vvp -n $(PLATFORM_OUT)/$*.vvp) > $@ 2>&1 || echo "RUN FAILED" >> $@

$(PLATFORM_OUT)/%.verilator.log: platform-force
	@mkdir -p $(PLATFORM_OUT)
	@rm -rf $(PLATFORM_OUT)/v_$*
	@($(VERILATOR_TB) --top-module tb_$* -Mdir $(PLATFORM_OUT)/v_$* -o sim \
	    $(call tb_source,$*) tb/ecp5/ram_inject.cpp && \
	  timeout 120 $(PLATFORM_OUT)/v_$*/sim) > $@ 2>&1 || echo "RUN FAILED" >> $@

$(PLATFORM_OUT)/pinplan.check.log: platform-force
	@mkdir -p $(PLATFORM_OUT)
	@(python3 scripts/pinplan.py --check && echo "TEST PASSED pinplan") > $@ 2>&1 || echo "RUN FAILED" >> $@

$(PLATFORM_OUT)/lint.check.log: platform-force
	@mkdir -p $(PLATFORM_OUT)
	@(verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-ZERODLY \
	    --timescale 1ps/1ps -Isim/ecp5 --top-module clock_reset sim/ecp5/lint.vlt $(CLOCK_SRC) && \
	  for top in cdc_fifo pulse_sync cdc_snapshot sync_bit reset_sync clock_monitor; do \
	    verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $$top $(CDC_SRC) || exit 1; \
	  done && echo "TEST PASSED lint") > $@ 2>&1 || echo "RUN FAILED" >> $@

test-platform: $(PLATFORM_RUNS)
	@pass=0; fail=0; \
	for log in $(PLATFORM_RUNS); do \
	  name=$$(basename $$log .log); \
	  if grep -q "^TEST PASSED" $$log && ! grep -q -e "^TEST FAILED" -e "RUN FAILED" -e "^ERROR" $$log; then \
	    pass=$$((pass + 1)); echo "pass $$name"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL $$name (see $$log)"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]

platform-force:
