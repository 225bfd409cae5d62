# Lint, synthesis, packing and planted faults.

RTL_FILES := rtl/hnic_pkg.sv $(filter-out rtl/hnic_pkg.sv,$(sort $(wildcard rtl/*.sv rtl/*/*.sv)))
SYNTH_OUT := $(BUILD)/synth

.PHONY: lint synth pack faults ci

# LINT
lint: $(BUILD)/lint/verilator.ok $(BUILD)/lint/slang.ok

$(BUILD)/lint/verilator.ok: $(RTL_FILES) $(wildcard sim/ecp5/*.v)
	@mkdir -p $(@D)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL \
	  -Wno-UNUSEDPARAM -Wno-ZERODLY -Wno-SYNCASYNCNET --timescale 1ps/1ps -Isim/ecp5 sim/ecp5/lint.vlt \
	  --top-module hornfels_top $(RTL_FILES) $(wildcard sim/ecp5/*.v)
	@touch $@

$(BUILD)/lint/slang.ok: $(RTL_FILES)
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_slang -D SYNTHESIS $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  $(RTL_FILES) --top hornfels_top; hierarchy -check -top hornfels_top"
	@touch $@

# SYNTHESIS AND PACKING
synth: $(SYNTH_OUT)/hornfels_top.json

# The netlist carries BUILD_ID, so a new commit or a change to the tree
# rebuilds it even when no RTL file is newer.
$(SYNTH_OUT)/build_id.stamp: synth-id-force
	@mkdir -p $(@D)
	@scripts/synth.sh --build-id $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: synth-id-force
synth-id-force:

$(SYNTH_OUT)/hornfels_top.json: $(RTL_FILES) scripts/synth.sh $(SYNTH_OUT)/build_id.stamp
	scripts/synth.sh $(SYNTH_OUT) $(RTL_FILES)
	@grep -A40 "Printing statistics" $(SYNTH_OUT)/stat.txt | grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD|EHXPLLL" || true

pack: $(SYNTH_OUT)/hornfels_top.json constraints/hornfels.lpf
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/hornfels.lpf \
	  --json $(SYNTH_OUT)/hornfels_top.json --pack-only --log $(SYNTH_OUT)/pack.log > /dev/null
	@grep -E "Device utilisation" -A30 $(SYNTH_OUT)/pack.log | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|EHXPLLL|DCCA|TRELLIS_IO" || true

# PLANTED FAULTS
faults:
	python3 scripts/faults.py run --build $(BUILD)/faults

ci:
	scripts/ci.sh

# The LPF must match what its generator writes from the pin plan
.PHONY: check-pins
check-pins:
	python3 scripts/pinplan.py --check
