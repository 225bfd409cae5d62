# Structural clock-domain-crossing check of the synthesized netlist.

CROSS_NETLIST := $(BUILD)/synth/hornfels_top.json
CROSS_REPORT  := $(BUILD)/cdc/report.txt
CROSS_OUT     := $(BUILD)/cdc/tests
CROSS_CASES   := $(shell sed -n 's/^\([a-z_]\+\) .*/\1/p' tests/cases/cdc/cases.txt)
CROSS_RTL     := rtl/cdc/sync_bit.sv rtl/cdc/pulse_sync.sv rtl/cdc/reset_sync.sv rtl/cdc/cdc_fifo.sv \
                 rtl/cdc/cdc_snapshot.sv rtl/core/ebr_512x36.sv

.PHONY: cdc test-cdc cdc-probe

# FULL DESIGN
# pack takes the report as a prerequisite, so CI checks the netlist that pack
# synthesizes and no second make writes it at the same time.
cdc: $(CROSS_REPORT)
pack: $(CROSS_REPORT)

$(CROSS_REPORT): $(CROSS_NETLIST) scripts/cdc_check.py doc/spec/clocks_resets.rst
	@mkdir -p $(@D)
	@python3 scripts/cdc_check.py $< > $@.new 2>&1; status=$$?; \
	sed -n '/^VIOLATIONS/,/^cdc_check/p; /^FAILURES/,/^cdc_check/p' $@.new | grep -v '^cdc_check'; \
	tail -2 $@.new; \
	if [ $$status -eq 0 ]; then mv $@.new $@; \
	else echo "FAIL cdc (see $@.new)"; exit 1; fi

# CHECKS OF THE SCRIPT
# Each case synthesizes tests/cases/cdc/cdc_probe.sv from its own copy of the
# synchronizers, so that a mutation keeps the rtl/ source paths that the
# check reads from the netlist.
test: test-cdc

$(CROSS_OUT)/%.log: tests/cases/cdc/cases.txt tests/cases/cdc/cdc_probe.sv $(wildcard tests/cases/cdc/*.rst) \
                    $(CROSS_RTL) scripts/cdc_check.py
	@rm -rf $(CROSS_OUT)/$* && mkdir -p $(CROSS_OUT)/$*/rtl/cdc $(CROSS_OUT)/$*/rtl/core
	@set -f; set -- $$(grep "^$* " tests/cases/cdc/cases.txt); define=$$2; table=$$3; mutation=$$4; \
	shift 4; \
	for file in $(CROSS_RTL); do cp $$file $(CROSS_OUT)/$*/$$file; done; \
	if [ "$$mutation" != - ]; then sed -i "$${mutation#*:}" $(CROSS_OUT)/$*/rtl/cdc/$${mutation%%:*}; fi; \
	(cd $(CROSS_OUT)/$* && TMPDIR=/tmp yosys -q -l yosys.log -p "read_slang -D SYNTHESIS -D $$define \
	  $$(yosys-config --datdir)/ecp5/cells_bb.v $(CROSS_RTL) $(abspath tests/cases/cdc/cdc_probe.sv) \
	  --top cdc_probe; synth_ecp5 -nowidelut -top cdc_probe -json probe.json") > $@ 2>&1 \
	  || echo "SYNTHESIS FAILED" >> $@; \
	python3 scripts/cdc_check.py --spec tests/cases/cdc/$$table $(CROSS_OUT)/$*/probe.json >> $@ 2>&1; \
	echo "exit $$?" >> $@; \
	echo "$$*" > $(CROSS_OUT)/$*/expected

# A case passes when the clean probe passes the check and every planted
# fault is reported with its expected text.
cross_verdict = pass=0; fail=0; \
	for name in $(1); do \
	  log=$(CROSS_OUT)/$$name.log; expected=$$(cat $(CROSS_OUT)/$$name/expected); \
	  if grep -q "SYNTHESIS FAILED" $$log; then result="probe did not synthesize"; \
	  elif [ "$$expected" = "cdc_check: PASS" ]; then \
	    grep -qx "exit 0" $$log && grep -qxF "$$expected" $$log && result=ok || result="check did not pass"; \
	  else \
	    grep -qx "exit 1" $$log && grep -qF -- "$$expected" $$log && result=ok || result="fault not reported"; \
	  fi; \
	  if [ "$$result" = ok ]; then pass=$$((pass + 1)); echo "pass cdc $$name"; \
	  else fail=$$((fail + 1)); echo "FAIL cdc $$name: $$result (see $$log)"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]

# CHECKS OF THE DELAY BOUNDS
# Each case runs cdc_bounds.py on its own copy of a routed log, changed by
# the case's sed expression, against the probe table.
BOUNDS_OUT   := $(BUILD)/cdc/bounds
BOUNDS_CASES := $(shell sed -n 's/^\([a-z_]\+\) *|.*/\1/p' tests/cases/cdc/bounds_cases.txt)

$(BOUNDS_OUT)/%.log: tests/cases/cdc/bounds_cases.txt tests/cases/cdc/bounds.log $(wildcard tests/cases/cdc/*.rst) \
                     scripts/cdc_bounds.py scripts/cdc_check.py
	@mkdir -p $(BOUNDS_OUT)
	@grep "^$* *|" tests/cases/cdc/bounds_cases.txt | { IFS='|' read -r name table mutation expected; \
	table=$$(echo $$table); mutation=$$(echo "$$mutation" | sed 's/^ *//; s/ *$$//'); \
	cp tests/cases/cdc/bounds.log $(BOUNDS_OUT)/$*.pnr.log; \
	if [ "$$mutation" != - ]; then sed -i "$$mutation" $(BOUNDS_OUT)/$*.pnr.log; fi; \
	python3 scripts/cdc_bounds.py --spec tests/cases/cdc/$$table $(BOUNDS_OUT)/$*.pnr.log > $@ 2>&1; \
	echo "exit $$?" >> $@; \
	echo "$$expected" | sed 's/^ *//; s/ *$$//' > $(BOUNDS_OUT)/$*.expected; }

# A clean case must pass with its summary line, a faulty one must fail and
# name its fault.
bounds_verdict = pass=0; fail=0; \
	for name in $(1); do \
	  log=$(BOUNDS_OUT)/$$name.log; expected=$$(cat $(BOUNDS_OUT)/$$name.expected); \
	  case $$expected in \
	    "cdc_bounds: "*" within bound, 0 over, 0 table mismatches"*) code=0 ;; \
	    *) code=1 ;; \
	  esac; \
	  if grep -qx "exit $$code" $$log && grep -qF -- "$$expected" $$log; then \
	    pass=$$((pass + 1)); echo "pass cdc_bounds $$name"; \
	  else fail=$$((fail + 1)); echo "FAIL cdc_bounds $$name: expected exit $$code and '$$expected' (see $$log)"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]

test-cdc: $(addprefix $(CROSS_OUT)/,$(addsuffix .log,$(CROSS_CASES))) \
          $(addprefix $(BOUNDS_OUT)/,$(addsuffix .log,$(BOUNDS_CASES)))
	@{ $(call cross_verdict,$(CROSS_CASES)); } > $(CROSS_OUT)/verdict.txt; first=$$?; \
	{ $(call bounds_verdict,$(BOUNDS_CASES)); } > $(BOUNDS_OUT)/verdict.txt; second=$$?; \
	grep -v ' passed, ' $(CROSS_OUT)/verdict.txt $(BOUNDS_OUT)/verdict.txt | cut -d: -f2-; \
	cat $(CROSS_OUT)/verdict.txt $(BOUNDS_OUT)/verdict.txt | \
	  sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' | \
	  awk '{ p += $$1; f += $$2; n++ } END { printf "%d passed, %d failed\n", p, f + (n != 2) }'; \
	[ $$first -eq 0 ] && [ $$second -eq 0 ]

# The clean probe alone, for planted faults in the synchronizers
cdc-probe: $(CROSS_OUT)/clean.log
	@$(call cross_verdict,clean)
