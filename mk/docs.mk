# HAND-OFF PIN TABLE
DOCS_OUT  := $(BUILD)/docs
PIN_TABLE := doc/handoff/pins_banks.rst
DOCS_LPF  := constraints/hornfels.lpf

.PHONY: pin-table check-pin-table
pin-table:
	python3 scripts/pin_table.py --lpf $(DOCS_LPF) --out $(PIN_TABLE)

# PLANTED INPUTS
# A pin missing from the database, an IOBUF without IO_TYPE, an output
# without SLEWRATE, and a hand edit of the committed table
$(DOCS_OUT)/unknown_pin.lpf: $(DOCS_LPF)
	@mkdir -p $(@D)
	sed 's/SITE "AD3"/SITE "AD99"/' $< > $@

$(DOCS_OUT)/no_io_type.lpf: $(DOCS_LPF)
	@mkdir -p $(@D)
	sed 's/^\(IOBUF PORT "lrx_clk"\) IO_TYPE=LVDS;/\1;/' $< > $@

$(DOCS_OUT)/no_slew.lpf: $(DOCS_LPF)
	@mkdir -p $(@D)
	sed 's/^\(IOBUF PORT "mdc" IO_TYPE=LVCMOS18\) SLEWRATE=FAST;/\1;/' $< > $@

$(DOCS_OUT)/edited.rst: $(PIN_TABLE)
	@mkdir -p $(@D)
	sed 's/AA22  4 /AA21  4 /' $< > $@

# The committed table must match the generator, and the generator must refuse
# every planted input. The planted runs write to logs of their own, because
# CI takes each FAIL line in this target's output as a failure.
DOCS_PLANTED := unknown_pin no_io_type no_slew edited

test: check-pin-table
check-pin-table: $(DOCS_OUT)/unknown_pin.lpf $(DOCS_OUT)/no_io_type.lpf $(DOCS_OUT)/no_slew.lpf \
                 $(DOCS_OUT)/edited.rst
	@pass=0; fail=0; \
	if python3 scripts/pin_table.py --check --lpf $(DOCS_LPF) --out $(PIN_TABLE); then \
	  pass=$$((pass + 1)); \
	else \
	  fail=$$((fail + 1)); echo "FAIL committed table, run make pin-table"; \
	fi; \
	for planted in $(DOCS_PLANTED); do \
	  case $$planted in \
	    edited) input=$(DOCS_OUT)/edited.rst; source=$(PIN_TABLE); args="--lpf $(DOCS_LPF) --out $$input" ;; \
	    *) input=$(DOCS_OUT)/$$planted.lpf; source=$(DOCS_LPF); args="--lpf $$input --out $(PIN_TABLE)" ;; \
	  esac; \
	  log=$(DOCS_OUT)/$$planted.log; \
	  if cmp -s $$input $$source; then \
	    fail=$$((fail + 1)); echo "FAIL planted $$planted, the edit did not apply"; \
	  elif python3 scripts/pin_table.py --check $$args > $$log 2>&1; then \
	    fail=$$((fail + 1)); echo "FAIL planted $$planted was accepted"; \
	  elif grep -q "^FAIL pin_table: " $$log; then \
	    pass=$$((pass + 1)); echo "pass planted $$planted: $$(sed 's/^FAIL pin_table: //' $$log)"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL planted $$planted stopped without a message, see $$log"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
