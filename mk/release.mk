# Release runs outside CI: place and route on four seeds and both speed
# grades, line coverage, the smoke test on the synthesized netlist, and the
# checks of the report scripts themselves.

PNR_OUT      := $(BUILD)/pnr
COVERAGE_OUT := $(BUILD)/coverage
NETLIST_OUT  := $(BUILD)/netlist
RELEASE_OUT  := $(BUILD)/release/tests
YOSYS_DATA   := $(shell yosys-config --datdir 2>/dev/null)
ECP5_CELLS   := $(YOSYS_DATA)/ecp5
TB_TOP_SRC   := $(wildcard rtl/*.sv rtl/*/*.sv sim/ecp5/*.v sim/ecp5/*.vh tb/top/*.sv tb/top/*.svh)

.PHONY: pnr-grade8 pnr-grade7 coverage netlist-smoke test-release

# PLACE AND ROUTE
# Both grades use the same LPF, so grade 7 keeps the grade 8 pinout. The
# grade 7 run adds its rows beside those of grade 8 in pnr/summary.md.
pnr-grade8: $(SYNTH_OUT)/hornfels_top.json
	scripts/release_pnr.sh 8 $(PNR_OUT)/grade8 $<

pnr-grade7: $(SYNTH_OUT)/hornfels_top.json
	@status=0; scripts/release_pnr.sh 7 $(PNR_OUT)/grade7 $< || status=1; \
	if [ -d $(PNR_OUT)/grade8 ]; then \
	  python3 scripts/pnr_summary.py --out $(PNR_OUT)/summary.md $(PNR_OUT)/grade8 $(PNR_OUT)/grade7 \
	    > /dev/null || status=1; \
	else echo "FAIL grade 8 has not been run, so pnr/summary.md lacks it"; status=1; fi; \
	exit $$status

# LINE COVERAGE OF THE RTL
# The model is built by the tb_top rule of mk/tb.mk in a folder of its own,
# with --coverage-line added to its flags, so the test coroutine is compiled
# without optimization as there. That rule edits the generated makefile, so
# a model that is out of date is deleted and built afresh rather than
# rebuilt in place. COVERAGE_FLAGS goes ahead of the file list, for example
# to put a library directory in front of those of tb/top/files.f.
COVERAGE_FLAGS ?=
COVERAGE_JOBS ?= 4
COVERAGE_MODEL = --no-print-directory TB_OUT=$(COVERAGE_OUT) \
  TB_VERILATOR_FLAGS='$(TB_VERILATOR_FLAGS) --coverage-line $(COVERAGE_FLAGS)' $(COVERAGE_OUT)/top/tb_top

.PHONY: coverage-model
coverage-model: $(CMODEL_LIB)
	@$(MAKE) -q $(COVERAGE_MODEL) || rm -rf $(COVERAGE_OUT)/top
	@$(MAKE) $(COVERAGE_MODEL) || { echo "FAIL coverage (the testbench does not build)"; exit 1; }

coverage: coverage-model
	python3 scripts/coverage.py $(COVERAGE_OUT)/top/tb_top $(COVERAGE_OUT) 900 --min 90 --prefix rtl/ \
	  --plusargs "+verilator+seed+$(TB_SEED)" --jobs $(COVERAGE_JOBS) -- \
	  $(TB_TOP_TESTS) $(addprefix case=,$(TB_CASES))

# SMOKE TEST ON THE NETLIST
# The cells that synth_ecp5 maps to are modelled by common_sim.vh and
# ccu2c_sim.vh of the installed yosys. Its cells_sim.v is not read, because
# the DP16KD there is an empty blackbox, which Verilator accepts and which
# leaves every output at 0. DP16KD and the primitives that the RTL
# instantiates come from sim/ecp5, and the MDIO tristate from simcells.v.
# trim_params.py drops the vendor parameters that our models lack and fails
# on any cell type without a model body.
NETLIST_TEST ?= smoke smoke:smoke_expect
NETLIST_MODELS := $(ECP5_CELLS)/common_sim.vh $(ECP5_CELLS)/ccu2c_sim.vh $(YOSYS_DATA)/simcells.v
NETLIST_TB := rtl/hnic_pkg.sv tb/top/tb_pkg.sv tb/top/link_serializer.sv tb/top/link_deserializer.sv \
  tb/top/host_link.sv tb/top/phy_model.sv tb/top/rxc_delay.sv tb/top/mdio_phy.sv tb/netlist/tb_netlist.sv

$(NETLIST_OUT)/hornfels_top.v: $(SYNTH_OUT)/hornfels_top.json scripts/trim_params.py $(wildcard sim/ecp5/*.v)
	@mkdir -p $(NETLIST_OUT)
	python3 scripts/trim_params.py sim/ecp5 $< $(NETLIST_OUT)/trimmed.json $(NETLIST_MODELS)
	TMPDIR=/tmp yosys -q -l $(NETLIST_OUT)/yosys.log -p "read_json $(NETLIST_OUT)/trimmed.json; write_verilog -noattr $@"

# The root classes, about 170 MB of C++, are compiled at -O1. The test then
# runs three times as fast as at -O0, for half as long again in the build.
# The slow classes, mostly initial values, stay at -O0.
$(NETLIST_OUT)/obj/tb_netlist: $(NETLIST_OUT)/hornfels_top.v $(NETLIST_TB) $(wildcard tb/top/*.svh tb/netlist/*.svh)
	$(TB_VERILATOR) -DHNIC_NETLIST --top-module tb_netlist -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  +incdir+$(ECP5_CELLS) +incdir+sim/ecp5 +incdir+tb/top +incdir+tb/netlist -y sim/ecp5 +libext+.v \
	  $(NETLIST_MODELS) $(NETLIST_TB) $< \
	  -Mdir $(NETLIST_OUT)/obj -o tb_netlist > $(NETLIST_OUT)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(NETLIST_OUT)/build.log; \
	       echo "FAIL netlist-smoke (the netlist testbench does not build, see $(NETLIST_OUT)/build.log)"; exit 1; }

# BUILD_ID is checked against the value that synthesis wrote beside the netlist
netlist-smoke: $(NETLIST_OUT)/obj/tb_netlist
	@test -s $(SYNTH_OUT)/build_id.txt \
	  || { echo "FAIL netlist-smoke (no $(SYNTH_OUT)/build_id.txt from synthesis)"; exit 1; }
	tb/top/run_tests.sh $< $(NETLIST_OUT)/runs 1800 \
	  "+verilator+seed+$(TB_SEED) +build_id=$$(cat $(SYNTH_OUT)/build_id.txt)" -- $(NETLIST_TEST)

# FULL-SIZE RUNS
# Use make -k full to get every result when one of them fails. The
# four-state run is part of tb-top-full.
full: tb-top-full coverage netlist-smoke pnr-grade8 pnr-grade7

# CHECKS OF THE REPORT SCRIPTS
test: test-release
test-release:
	scripts/test_release.sh $(RELEASE_OUT)

# RELEASE BUILD
# From a clean checkout and an empty build folder: synthesis, both grades
# on four seeds, a second build of the committed seed, the netlist smoke
# test, coverage and the full-length runs, with BUILD/release/record.md.
.PHONY: release
release:
	scripts/release.sh
