RETTEST_OUT   := $(BUILD)/rettest
RETTEST_FAULT := $(RETTEST_OUT)/fault
RETTEST_SEEDS := 1 2 3
RETTEST_TB    := sim/ecp5/DP16KD.v tb/ret/tb_return_holdoff.sv
RETTEST_VFLAGS = --binary --timing -j 2 $(VERILATOR_UNROLL) -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
                 -Isim/ecp5 sim/ecp5/lint.vlt --top-module tb_return_holdoff

$(RETTEST_OUT)/sim/tb_return_holdoff: $(RET_RTL) $(RETTEST_TB) sim/ecp5/ebr_common.vh
	@mkdir -p $(@D)
	verilator $(RETTEST_VFLAGS) -Mdir $(@D) -o tb_return_holdoff $(RET_RTL) $(RETTEST_TB) \
	  > $(RETTEST_OUT)/build.log 2>&1 || { cat $(RETTEST_OUT)/build.log; exit 1; }

# PLANTED FAULT
# A copy of the RTL whose writer never holds a port off after a grant
$(RETTEST_FAULT)/sim/tb_return_holdoff: $(RET_RTL) $(RETTEST_TB) sim/ecp5/ebr_common.vh
	@rm -rf $(RETTEST_FAULT)/rtl
	@for f in $(RET_RTL); do mkdir -p $(RETTEST_FAULT)/$$(dirname $$f) && cp $$f $(RETTEST_FAULT)/$$f || exit 1; done
	sed -i 's/~held_off/~8'"'"'h00/' $(RETTEST_FAULT)/rtl/ret/return_writer.sv
	@if grep -q '~held_off' $(RETTEST_FAULT)/rtl/ret/return_writer.sv || \
	    [ $$(grep -o "~8'h00" $(RETTEST_FAULT)/rtl/ret/return_writer.sv | wc -l) -ne 1 ]; then \
	  echo "hold-off fault: the sed did not replace exactly one ~held_off"; exit 1; fi
	@mkdir -p $(@D)
	verilator $(RETTEST_VFLAGS) -Mdir $(@D) -o tb_return_holdoff $(addprefix $(RETTEST_FAULT)/,$(RET_RTL)) \
	  $(RETTEST_TB) > $(RETTEST_FAULT)/build.log 2>&1 || { cat $(RETTEST_FAULT)/build.log; exit 1; }

# Each seed adds its own test totals. The checker must fail on the
# corrupted byte and the fault copy must fail one of the single-port tests,
# and a run that prints no totals fails either way. The fault is only
# meaningful while the hold-off term appears exactly once in the writer.
# The fault copy runs with a high error limit because the writer's own
# pipeline assertion would otherwise stop it before the testbench checks
# could catch the fault from the ports.
.PHONY: test-ret-holdoff
test: test-ret-holdoff
test-ret-holdoff: $(RETTEST_OUT)/sim/tb_return_holdoff
	@pass=0; fail=0; \
	run() { \
	  name=$$1; kind=$$2; shift 2; log=$(RETTEST_OUT)/$$name.log; \
	  timeout 600 "$$@" > $$log 2>&1; status=$$?; \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -1); \
	  if [ -z "$$line" ]; then fail=$$((fail + 1)); echo "FAIL $$name: no totals, exit $$status (see $$log)"; return; fi; \
	  failed=$$(echo "$$line" | cut -d' ' -f3); \
	  if [ $$kind = expect-fail ]; then \
	    if grep -qE '^FAIL (one_port_64|one_port_burst|region_limit) ' $$log; then pass=$$((pass + 1)); \
	      echo "pass $$name: caught by $$(grep -oE '^FAIL (one_port_64|one_port_burst|region_limit)' $$log | cut -d' ' -f2 | paste -sd,)"; \
	    else fail=$$((fail + 1)); echo "FAIL $$name: not caught ($$line)"; fi; \
	    return; \
	  fi; \
	  grep -E '^(PASS|FAIL|ERROR|region_limit: after)|writes a cycle' $$log | sed "s/^/$$name: /"; \
	  pass=$$((pass + $$(echo "$$line" | cut -d' ' -f1))); fail=$$((fail + failed)); \
	  if [ $$status -ne 0 ] && [ $$failed -eq 0 ]; then fail=$$((fail + 1)); echo "FAIL $$name: exit $$status"; fi; \
	}; \
	for seed in $(RETTEST_SEEDS); do \
	  run tb_return_holdoff_seed$$seed clean $(RETTEST_OUT)/sim/tb_return_holdoff +seed=$$seed; \
	done; \
	run tb_return_holdoff_tamper expect-fail $(RETTEST_OUT)/sim/tb_return_holdoff +seed=1 +tamper=1 \
	  +test=one_port_64; \
	terms=$$(grep -o '~held_off' rtl/ret/return_writer.sv | wc -l); \
	if [ "$$terms" -ne 1 ]; then \
	  fail=$$((fail + 1)); echo "FAIL hold-off fault: ~held_off occurs $$terms times in rtl/ret/return_writer.sv, not once"; \
	elif ! $(MAKE) --no-print-directory $(RETTEST_FAULT)/sim/tb_return_holdoff > $(RETTEST_OUT)/fault_build.log 2>&1; then \
	  fail=$$((fail + 1)); echo "FAIL hold-off fault: copy did not build (see $(RETTEST_OUT)/fault_build.log)"; \
	else \
	  run tb_return_holdoff_fault expect-fail $(RETTEST_FAULT)/sim/tb_return_holdoff +seed=1 \
	    +test=one_port_64,one_port_burst,region_limit +verilator+error+limit+1000000; \
	fi; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]
