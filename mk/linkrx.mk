LINKRX_DIR        = $(BUILD)/linkrx
LINKRX_PRIMITIVES = $(addprefix sim/ecp5/,ECLKSYNCB.v CLKDIVF.v DELAYF.v IDDRX2F.v)
LINKRX_SOURCES    = rtl/hnic_pkg.sv $(sort $(wildcard rtl/link_rx/*.sv))
LINKRX_SEED      ?= 1
LINKRX_FAULTS    := 1 2 3 4 5

.PHONY: test-linkrx
test: test-linkrx

# A run with a planted fault (+fault=N) ends after the fallback timer test
# and passes only if it reports a failed check. A run that prints no totals
# fails either way.
test-linkrx:
	@mkdir -p $(LINKRX_DIR)
	@for f in $(LINKRX_PRIMITIVES); do test -f $$f || { echo "test-linkrx: $$f missing"; echo "0 passed, 1 failed"; exit 1; }; done
	iverilog -g2012 -Wall -Wno-timescale -o $(LINKRX_DIR)/tb_link_rx.vvp -s tb_link_rx \
	  $(LINKRX_PRIMITIVES) $(LINKRX_SOURCES) tb/link_rx/tb_link_rx.sv
	@pass=0; fail=0; \
	for fault in 0 $(LINKRX_FAULTS); do \
	  log=$(LINKRX_DIR)/tb_link_rx$${fault#0}.log; \
	  timeout 600 vvp -n $(LINKRX_DIR)/tb_link_rx.vvp +seed=$(LINKRX_SEED) +fault=$$fault > $$log 2>&1; \
	  status=$$?; \
	  result=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$log | tail -1); \
	  if [ -z "$$result" ]; then fail=$$((fail + 1)); echo "FAIL tb_link_rx fault $$fault: no totals, exit $$status (see $$log)"; continue; fi; \
	  failed=$$(echo "$$result" | cut -d' ' -f3); \
	  if [ $$fault -ne 0 ]; then \
	    if [ $$failed -gt 0 ]; then pass=$$((pass + 1)); echo "pass tb_link_rx fault $$fault: planted fault caught"; \
	    else fail=$$((fail + 1)); echo "FAIL tb_link_rx fault $$fault: planted fault not caught"; fi; \
	    continue; \
	  fi; \
	  grep -E "^(FAIL|.*locked .* us|.*cycles in sweep|fallback timer: set)" $$log; \
	  pass=$$((pass + $$(echo "$$result" | cut -d' ' -f1))); fail=$$((fail + failed)); \
	  if [ $$status -ne 0 ] && [ $$failed -eq 0 ]; then fail=$$((fail + 1)); echo "FAIL tb_link_rx: exit $$status"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]
