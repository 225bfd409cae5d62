# Forward link, return link and MDIO budgets from routed pin delays.

BUDGETS_OUT     := $(BUILD)/budgets
BUDGETS_DOC     := doc/spec/budgets.rst
BUDGETS_RELEASE := runs/release-1.2/grade7/io_delays_seed1_g7.json
BUDGETS_CASES   := tests/cases/budgets

.PHONY: budgets test-budgets

# RELEASE PLACEMENT
# The tables printed must stand in the specification exactly as printed, so
# a placement that moves a figure fails here until the document follows it.
budgets:
	@[ -n "$(IO_DELAYS)" ] || { echo "FAIL budgets: give IO_DELAYS=path of io_delays.json"; exit 1; }
	python3 scripts/link_budget.py $(IO_DELAYS) --doc $(BUDGETS_DOC)

# PLANTED INPUTS
$(BUDGETS_OUT)/text_delay.json: $(BUDGETS_CASES)/io_delays_good.json
	@mkdir -p $(@D)
	sed 's/"pin": "lrx_data\[5\]", "data": {"min_ns": 0.02, "max_ns": 0.04}/"pin": "lrx_data[5]", "data": {"min_ns": 0.02, "max_ns": "0.04"}/' $< > $@
	@! cmp -s $< $@ || { echo "FAIL budgets: text_delay.json was not changed"; exit 1; }

$(BUDGETS_OUT)/late_pair.json: $(BUDGETS_CASES)/io_delays_good.json
	@mkdir -p $(@D)
	sed 's/"output": {"min_ns": 0.12, "max_ns": 0.15}/"output": {"min_ns": 0.12, "max_ns": 1.5}/' $< > $@
	@! cmp -s $< $@ || { echo "FAIL budgets: late_pair.json was not changed"; exit 1; }

$(BUDGETS_OUT)/edited.rst: $(BUDGETS_DOC)
	@mkdir -p $(@D)
	sed 's/at most 21\.19 ns/at most 21.91 ns/' $< > $@
	@! cmp -s $< $@ || { echo "FAIL budgets: edited.rst was not changed"; exit 1; }

# CHECKS
# The hand-written case must give its hand-worked figures and the committed
# release delays the tables of the specification. The planted runs log to
# files of their own, because CI takes every FAIL line here as a failure.
test: test-budgets
test-budgets: $(BUDGETS_OUT)/text_delay.json $(BUDGETS_OUT)/late_pair.json $(BUDGETS_OUT)/edited.rst
	@pass=0; fail=0; \
	log=$(BUDGETS_OUT)/good.log; \
	if python3 scripts/link_budget.py $(BUDGETS_CASES)/io_delays_good.json > $$log 2>&1; then \
	  missing=$$(while IFS= read -r pattern; do grep -Eq -- "$$pattern" $$log || echo "$$pattern"; done \
	    < $(BUDGETS_CASES)/expected_good.txt); \
	  if [ -z "$$missing" ]; then \
	    pass=$$((pass + 1)); echo "pass good case: $$(wc -l < $(BUDGETS_CASES)/expected_good.txt) figures as worked by hand"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL good case: not printed: $$missing"; \
	  fi; \
	else \
	  fail=$$((fail + 1)); echo "FAIL good case rejected, see $$log"; \
	fi; \
	log=$(BUDGETS_OUT)/release.log; \
	if python3 scripts/link_budget.py $(BUDGETS_RELEASE) --doc $(BUDGETS_DOC) > $$log 2>&1; then \
	  pass=$$((pass + 1)); echo "pass release delays against the specification: $$(tail -1 $$log)"; \
	else \
	  fail=$$((fail + 1)); echo "FAIL release delays, see $$log"; \
	fi; \
	for planted in no_ltx_data11 text_delay late_pair edited; do \
	  case $$planted in \
	    no_ltx_data11) args="$(BUDGETS_CASES)/io_delays_no_ltx_data11.json"; expected="link_tx: no entry for ltx_data\[11\]" ;; \
	    text_delay) args="$(BUDGETS_OUT)/text_delay.json"; expected="lrx_data\[5\]: data max_ns not parsed" ;; \
	    late_pair) args="$(BUDGETS_OUT)/late_pair.json"; expected="return link: valid window -" ;; \
	    edited) args="$(BUDGETS_RELEASE) --doc $(BUDGETS_OUT)/edited.rst"; expected="does not hold the table starting" ;; \
	  esac; \
	  log=$(BUDGETS_OUT)/$$planted.log; \
	  if python3 scripts/link_budget.py $$args > $$log 2>&1; then \
	    fail=$$((fail + 1)); echo "FAIL planted $$planted was accepted"; \
	  elif grep -q "^FAIL link_budget: .*$$expected" $$log; then \
	    pass=$$((pass + 1)); echo "pass planted $$planted: $$(grep -m1 '^FAIL link_budget: ' $$log | sed 's/^FAIL link_budget: //')"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL planted $$planted stopped without its message, see $$log"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
