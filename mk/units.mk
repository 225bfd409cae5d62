# Cells per unit and their growth against the release 1.0 baseline.

UNITS_OUT      := $(BUILD)/units
UNITS_BASELINE := runs/units/f1c62a5-baseline.json
UNITS_CASES    := tests/cases/units
UNITS_GROWTH   ?= scripts/unit_growth.py

.PHONY: units units-cases test-units

# FULL DESIGN
# Synthesizes the working tree, so it runs outside CI (about 5 minutes).
units:
	scripts/unit_area.sh $(UNITS_OUT)
	@python3 $(UNITS_GROWTH) $(UNITS_BASELINE) $(UNITS_OUT)/units.json > $(UNITS_OUT)/growth.txt; \
	status=$$?; cat $(UNITS_OUT)/growth.txt; exit $$status

# COMMITTED CASES
# Edited copies of the baseline. Rerun after the baseline changes.
units-cases:
	python3 $(UNITS_CASES)/make_cases.py $(UNITS_BASELINE) $(UNITS_CASES)

# CHECKS OF THE GROWTH SCRIPT
# Each case is judged against the baseline and must give the outcome and
# message of expected.txt. Every case logs to a file of its own, because CI
# takes each FAIL line here as a failure.
test: test-units
test-units:
	@mkdir -p $(UNITS_OUT)/test
	@pass=0; fail=0; \
	while read -r name outcome expected; do \
	  [ -n "$$name" ] || continue; \
	  log=$(UNITS_OUT)/test/$$name.log; \
	  if [ ! -f $(UNITS_CASES)/$$name.json ]; then \
	    fail=$$((fail + 1)); echo "FAIL case $$name: no $(UNITS_CASES)/$$name.json"; continue; \
	  fi; \
	  python3 $(UNITS_GROWTH) $(UNITS_BASELINE) $(UNITS_CASES)/$$name.json > $$log 2>&1; status=$$?; \
	  if [ $$outcome = pass ] && [ $$status -eq 0 ]; then \
	    pass=$$((pass + 1)); echo "pass $$name: $$(tail -1 $$log)"; \
	  elif [ $$outcome = fail ] && [ $$status -eq 1 ] && grep -Eq "^FAIL unit_growth: .*$$expected" $$log; then \
	    pass=$$((pass + 1)); echo "pass $$name: $$(grep -m1 '^FAIL unit_growth: ' $$log | sed 's/^FAIL unit_growth: //')"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL case $$name: expected $$outcome, exit $$status, see $$log"; \
	  fi; \
	done < $(UNITS_CASES)/expected.txt; \
	cases=$$((pass + fail)); \
	if [ $$cases -lt 10 ]; then \
	  fail=$$((fail + 1)); echo "FAIL test-units: $$cases cases in expected.txt, 10 wanted"; \
	fi; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
