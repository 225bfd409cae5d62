# Top-level testbench: model self-tests, short and full runs at the pins, and
# the four-state reset check.

TB_OUT := $(BUILD)/tb
TB_VERILATOR_FLAGS := --timing -j 4 $(VERILATOR_UNROLL) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
TB_VERILATOR := verilator --binary $(TB_VERILATOR_FLAGS)

# SELF-TESTS OF THE MODELS
TB_LOOP_SRC := $(shell cat tb/top/loop/files.f)
TB_LOOP_TESTS := random page_cross back_to_back full_queue limit_240 limit_refuse \
  length_mismatch crc_error latency rate_64 rate_mixed link_loss \
  rx_all_ports rx_overrun duplex_64 duplex_mixed duplex_jumbo
TB_LOOP_FAULTS := random:corrupt random:short random:ifg random:cut random:drop random:order \
  latency:late limit_240:credit \
  rx_all_ports:rx_corrupt rx_all_ports:rx_clean_bad rx_all_ports:rx_drop rx_all_ports:rx_seg_crc \
  rx_all_ports:rx_seg_size rx_all_ports:rx_precedence rx_all_ports:deskew rx_all_ports:status_slot \
  rx_overrun:rx_share rx_overrun:rx_uncounted rx_all_ports:rx_line rx_overrun:hold_off duplex_64:rx_gap

$(TB_OUT)/loop/tb_loop: $(TB_LOOP_SRC) tb/top/tb_tests.svh tb/top/tb_tests_rx.svh tb/top/tb_regs.svh
	@mkdir -p $(TB_OUT)/loop
	$(TB_VERILATOR) -DHNIC_LOOP --top-module tb_loop +incdir+tb/top -f tb/top/loop/files.f \
	  -Mdir $(TB_OUT)/loop -o tb_loop > $(TB_OUT)/loop_build.log 2>&1 \
	  || { cat $(TB_OUT)/loop_build.log; exit 1; }

$(TB_OUT)/xcheck_stub/clean $(TB_OUT)/xcheck_stub/planted: tb/top/tb_xcheck.sv tb/top/loop/xcheck_stub.v
	@mkdir -p $(TB_OUT)/xcheck_stub
	iverilog -g2012 -o $(TB_OUT)/xcheck_stub/clean -s tb_xcheck $^
	iverilog -g2012 -DXCHECK_PLANT -o $(TB_OUT)/xcheck_stub/planted -s tb_xcheck $^

$(TB_OUT)/ram_inject_test: tb/top/ram_inject.cpp tb/top/ram_inject_test.cpp
	@mkdir -p $(TB_OUT)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -o $@ $^

# The error hook and the four-state check each run once with a planted
# fault, which must be reported, and a case file with a line the reader does
# not know must fail.
.PHONY: test-tb
test: test-tb
test-tb: $(TB_OUT)/loop/tb_loop $(TB_OUT)/ram_inject_test $(TB_OUT)/xcheck_stub/clean
	@printf 'frame 0 60\nframes 1 60\n' > $(TB_OUT)/unknown_command.txt
	@pass=0; fail=0; \
	if $(TB_OUT)/ram_inject_test > $(TB_OUT)/ram_inject.log 2>&1; then \
	  pass=$$((pass + 1)); echo "PASS ram_inject"; \
	else fail=$$((fail + 1)); echo "FAIL ram_inject (see $(TB_OUT)/ram_inject.log)"; fi; \
	if ! $(TB_OUT)/ram_inject_test --plant > $(TB_OUT)/ram_inject_plant.log 2>&1 \
	   && grep -q '^FAIL' $(TB_OUT)/ram_inject_plant.log; then \
	  pass=$$((pass + 1)); echo "PASS ram_inject_fault (planted fault caught)"; \
	else fail=$$((fail + 1)); echo "FAIL ram_inject_fault (planted fault not caught)"; fi; \
	if timeout 60 vvp -n $(TB_OUT)/xcheck_stub/clean | grep -q '^PASS xcheck'; then \
	  pass=$$((pass + 1)); echo "PASS xcheck_stub"; \
	else fail=$$((fail + 1)); echo "FAIL xcheck_stub"; fi; \
	if timeout 60 vvp -n $(TB_OUT)/xcheck_stub/planted | grep -q '^FAIL xcheck'; then \
	  pass=$$((pass + 1)); echo "PASS xcheck_stub_fault (planted fault caught)"; \
	else fail=$$((fail + 1)); echo "FAIL xcheck_stub_fault (planted fault not caught)"; fi; \
	tb/top/run_tests.sh $(TB_OUT)/loop/tb_loop $(TB_OUT)/loop/runs 300 -- \
	  $(TB_LOOP_TESTS) $(TB_LOOP_FAULTS) case=tests/cases/tb_commands.txt \
	  badcase=$(TB_OUT)/unknown_command.txt > $(TB_OUT)/loop/summary.txt; \
	grep -E '^(PASS|FAIL)' $(TB_OUT)/loop/summary.txt; \
	pass=$$((pass + $$(grep -c '^PASS' $(TB_OUT)/loop/summary.txt))); \
	fail=$$((fail + $$(grep -c '^FAIL' $(TB_OUT)/loop/summary.txt))); \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]

# TOP LEVEL WITH THE RTL
# The RTL file list is tb/top/files.f. The C++ model comes from mk/cmodel.mk.
TB_TOP_TESTS := random page_cross back_to_back full_queue limit_240 limit_refuse \
  length_mismatch crc_error latency rate_64 rate_mixed link_loss core_reset domain_resets \
  ecc_single ecc_double rx_all_ports rx_overrun duplex_64 duplex_mixed shaper mdio counters \
  counters_rx
TB_CASES := $(sort $(wildcard tests/cases/*.txt))

# Planted faults of the control and receive tests and the case replay, each must fail.
# The short run takes those that end early, the full run every one.
TB_TOP_FAULTS_SHORT := core_reset:reset_ready rx_overrun:hold_off \
  $(foreach file,link_cases pipeline_cases reader_cases,casefault=tests/cases/$(file).txt:case_length)
TB_TOP_TESTS += late_response
TB_TOP_TESTS += frame_rules reg_errors stuck_lane free_collision
TB_TOP_FAULTS_SHORT += frame_rules:len_event
TB_TOP_FAULTS_SHORT += random:idle_gap random:restart_early late_response:late_response
TB_TOP_TESTS += pll_a_loss pll_b_loss board_reset rx_fifo_overrun rx_preamble
TB_TOP_FAULTS_SHORT += pll_a_loss:cut_lost pll_b_loss:regs_cleared board_reset:regs_kept \
  pll_b_loss:overrun_uncounted rx_preamble:false_carrier_dv
TB_TOP_TESTS += rx_eye_setup rx_eye_hold
TB_TOP_FAULTS_SHORT += rx_eye_setup:outside_eye rx_eye_hold:outside_eye
TB_TOP_TESTS += fwd_loss_64 fwd_loss_mixed double_loss_64 double_loss_mixed
TB_TOP_FAULTS_SHORT += fwd_loss_64:train_rule double_loss_64:host_trains duplex_64:rx_lose
TB_TOP_TESTS += rx_eye_scan tx_trim trim_traffic trim_resets
TB_TOP_FAULTS_SHORT += rx_eye_scan:rx_window_edge tx_trim:tx_window_edge trim_traffic:txc_unpaused \
  trim_resets:loadn_stuck
TB_TOP_TESTS += shaper_jumbo rx_fragments
TB_TOP_FAULTS_SHORT += shaper_jumbo:in_frame_low rx_fragments:return_stall
TB_TOP_FAULTS := $(TB_TOP_FAULTS_SHORT) shaper:shaper_rate mdio:mdio_late counters:counter_event \
  rx_all_ports:rx_line duplex_64:rx_gap
TB_SVDPI := $(shell verilator --getenv VERILATOR_ROOT 2>/dev/null)/include/vltstd

# The test sequence of tb_top is one coroutine with every task inlined, over
# 100,000 lines of C++ that gcc needs six minutes for at -Os and 40 s at -O0.
# So the model is verilated without --build, each generated file holding an
# initial-block coroutine of more than 10,000 lines is moved to the slow
# classes, which are compiled without optimization, and the rest is compiled
# at -O2. The tests then run 6 to 18 % faster than with everything at -Os.
# The folder is emptied first, because the file moves would otherwise also
# pick up generated files left from an earlier build.
$(TB_OUT)/top/tb_top: tb/top/files.f $(wildcard rtl/*.sv rtl/*/*.sv sim/ecp5/*.v sim/ecp5/*.vh) \
    $(wildcard tb/top/*.sv tb/top/*.svh) tb/top/ram_inject.cpp cmodel/egress_model_dpi.svh $(CMODEL_LIB)
	@rm -rf $(TB_OUT)/top
	@mkdir -p $(TB_OUT)/top
	( verilator --cc --exe --main $(TB_VERILATOR_FLAGS) -DHNIC_DUT -DHNIC_RAM_INJECT --top-module tb_top \
	    -f tb/top/files.f $(abspath tb/top/ram_inject.cpp) $(abspath $(CMODEL_LIB)) -CFLAGS -I$(TB_SVDPI) \
	    -Mdir $(TB_OUT)/top -o tb_top \
	  && cd $(TB_OUT)/top \
	  && for file in $$(awk '/^VlCoroutine .*_eval_initial_.*\) \{$$/ { start = FNR } \
	       /^}$$/ && start && FNR - start > 10000 { print FILENAME } /^}$$/ { start = 0 }' \
	       Vtb_top_*[0-9].cpp | sort -u); do \
	       sed -i "/^  $${file%.cpp} \\\\$$/d" Vtb_top_classes.mk; \
	       find . -maxdepth 1 -name 'Vtb_top_vm_classes_[0-9]*.cpp' -exec sed -i "/#include \"$$file\"/d" {} +; \
	       echo "VM_CLASSES_SLOW += $${file%.cpp}" >> Vtb_top_classes.mk; \
	     done \
	  && $(MAKE) -f Vtb_top.mk $(if $(findstring jobserver,$(MAKEFLAGS)),,-j 4) OPT_FAST=-O2 OPT_GLOBAL=-O2 ) \
	  > $(TB_OUT)/top_build.log 2>&1 \
	  || { grep -oE "(missing module/interface|Cannot find file containing module): '[A-Za-z0-9_]*'" $(TB_OUT)/top_build.log | sort -u; \
	       grep -m 10 '%Error' $(TB_OUT)/top_build.log; \
	       echo "FAIL tb_top (does not build, see $(TB_OUT)/top_build.log)"; echo "0 passed, 1 failed"; exit 1; }

# Icarus does not read every construct of the RTL, so yosys elaborates it
# (processes only, no mapping) and writes plain Verilog for Icarus. The ECP5
# models stay black boxes there and come back as Icarus sources, without the
# local parameters yosys would otherwise pass to them.
TB_LIBDIRS := $(wildcard $(shell sed -n 's/^-y //p' tb/top/files.f))
TB_PRIMS := $(basename $(notdir $(wildcard sim/ecp5/*.v)))
TB_LOCALPARAMS := $(sort $(shell sed -n 's/^ *localparam *[a-z]* *\([A-Z_0-9]*\) *=.*/\1/p' sim/ecp5/*.v))

$(TB_OUT)/xcheck/hornfels_top.v: $(wildcard rtl/*.sv rtl/*/*.sv sim/ecp5/*.v sim/ecp5/*.vh)
	@mkdir -p $(TB_OUT)/xcheck
	TMPDIR=/tmp yosys -q -l $(TB_OUT)/xcheck/yosys.log -p "read_slang \
	  $(addprefix --blackboxed-module ,$(TB_PRIMS)) $(addprefix -y ,$(TB_LIBDIRS)) \
	  --libext .sv --libext .v -I sim/ecp5 rtl/hnic_pkg.sv rtl/hornfels_top.sv --top hornfels_top; \
	  hierarchy -top hornfels_top; proc; bwmuxmap; bmuxmap; demuxmap; opt_clean; \
	  $(foreach name,$(TB_LOCALPARAMS),setparam -unset $(name) */t:*;) \
	  write_verilog -noattr $@" > /dev/null 2>&1 \
	  || { grep -E 'error|ERROR' $(TB_OUT)/xcheck/yosys.log | head -20; \
	       echo "FAIL xcheck (yosys does not elaborate the top level)"; echo "0 passed, 1 failed"; exit 1; }

$(TB_OUT)/xcheck/sim: $(TB_OUT)/xcheck/hornfels_top.v tb/top/tb_xcheck.sv
	iverilog -g2012 -o $@ -s tb_xcheck -I sim/ecp5 $< $(wildcard sim/ecp5/*.v) tb/top/tb_xcheck.sv \
	  > $(TB_OUT)/xcheck_build.log 2>&1 \
	  || { head -20 $(TB_OUT)/xcheck_build.log; \
	       echo "FAIL xcheck (Icarus does not build the top level)"; echo "0 passed, 1 failed"; exit 1; }

# A missing case directory counts as a failed check, not as an empty pass.
define tb_top_run
	@result=0; \
	tb/top/run_tests.sh $(TB_OUT)/top/tb_top $(TB_OUT)/top/$(1) $(2) "$(3)" -- \
	  $(4) $(addprefix case=,$(TB_CASES)) > $(TB_OUT)/top/$(1).txt; \
	grep -E '^(PASS|FAIL)' $(TB_OUT)/top/$(1).txt; \
	pass=$$(grep -c '^PASS' $(TB_OUT)/top/$(1).txt); fail=$$(grep -c '^FAIL' $(TB_OUT)/top/$(1).txt); \
	if [ -z "$(TB_CASES)" ]; then fail=$$((fail + 1)); echo "FAIL cases (no files in tests/cases)"; fi; \
	if timeout 600 vvp -n $(TB_OUT)/xcheck/sim > $(TB_OUT)/xcheck/run.log 2>&1 \
	   && grep -q '^PASS xcheck' $(TB_OUT)/xcheck/run.log; then \
	  pass=$$((pass + 1)); echo "PASS xcheck"; \
	else fail=$$((fail + 1)); echo "FAIL xcheck (see $(TB_OUT)/xcheck/run.log)"; fi; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
endef

.PHONY: tb-top-short tb-top-full
TB_SEED ?= 1

# The 20,000 frames of the full random run are sent in eight parts that run
# side by side, each with its own seed. A part of 2,500 frames takes 13 to
# 15 minutes, against nearly two hours for the whole run in one process.
# Set TB_JOBS to 8 or more, or the parts queue behind each other.
TB_RANDOM_PARTS := 8
TB_TOP_TESTS_FULL := $(filter-out random,$(TB_TOP_TESTS)) \
  $(foreach part,$(shell seq $(TB_RANDOM_PARTS)),random@$(part)/$(TB_RANDOM_PARTS))
TB_TOP_FAULTS += domain_resets:first_cycle_idle random@1/40:share_short

# duplex_jumbo runs at full length only. Its short form takes twice as long
# as that of duplex_64, because the frames queued at each link loss and at
# the end drain at 74 us each.
TB_TOP_TESTS_FULL += duplex_jumbo
TB_TOP_FAULTS += duplex_jumbo:rx_gap

tb-top-short: $(TB_OUT)/top/tb_top $(TB_OUT)/xcheck/sim
	$(call tb_top_run,short,900,+verilator+seed+$(TB_SEED),$(TB_TOP_TESTS) $(TB_TOP_FAULTS_SHORT))

tb-top-full: $(TB_OUT)/top/tb_top $(TB_OUT)/xcheck/sim
	$(call tb_top_run,full,7200,+full +verilator+seed+$(TB_SEED),$(TB_TOP_TESTS_FULL) $(TB_TOP_FAULTS))

full: tb-top-full
