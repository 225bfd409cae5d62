# Unit tests of the packet buffer, segment packer and queue manager.

BUFQM_OUT := $(BUILD)/bufqm
BUFQM_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1ps -Isim/ecp5 sim/ecp5/lint.vlt

$(BUFQM_OUT)/pkt_buffer/sim: rtl/hnic_pkg.sv rtl/core/ebr_512x36.sv rtl/core/pkt_buffer.sv \
    sim/ecp5/PDPW16KD.v tb/pkt_buffer/tb_pkt_buffer.sv
	@mkdir -p $(@D)
	$(BUFQM_VERILATOR) $(VERILATOR_UNROLL) +define+HNIC_BUF_INJECT --top-module tb_pkt_buffer -Mdir $(@D) -o sim \
	  $^ > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; exit 1; }

# The packer and queue manager run together against the C++ model.
BUFQM_MODEL_LIB := $(BUILD)/cmodel/libegress_model.a

# Compiled at -O0. Verilator inlines the whole test sequence into one
# coroutine of about 75,000 lines, which takes gcc about 8 minutes at -Os
# and 20 s at -O0, while the bench runs in 21 s instead of 3 s.
$(BUFQM_OUT)/packer_qm/sim: rtl/hnic_pkg.sv rtl/core/ebr_512x36.sv rtl/core/ebr_1024x18.sv \
    rtl/core/seg_packer.sv rtl/core/queue_manager.sv sim/ecp5/DP16KD.v sim/ecp5/PDPW16KD.v \
    tb/packer_qm/tb_packer_qm.sv $(BUFQM_MODEL_LIB)
	@mkdir -p $(@D)
	$(BUFQM_VERILATOR) $(VERILATOR_UNROLL) -CFLAGS -O0 -Icmodel --top-module tb_packer_qm -Mdir $(@D) -o sim \
	  $(filter-out $(BUFQM_MODEL_LIB),$^) $(abspath $(BUFQM_MODEL_LIB)) \
	  > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; exit 1; }

# Each bench prints its own totals, which are summed here. The packer bench
# also runs the directed cases of the buffer pipeline.
BUFQM_CASES := $(abspath tests/cases/pipeline_cases.txt)

.PHONY: test-bufqm
test: test-bufqm
test-bufqm: $(BUFQM_OUT)/pkt_buffer/sim $(BUFQM_OUT)/packer_qm/sim
	@pass=0; fail=0; \
	for bench in $(filter %/sim,$^); do \
	  log=$$bench.log; \
	  timeout 120 $$bench +cases=$(BUFQM_CASES) > $$log 2>&1; status=$$?; \
	  grep -E "^(FAIL|ERROR)" $$log | head -20; \
	  result=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$log | tail -1); \
	  if [ -z "$$result" ]; then echo "$$bench: no result line, exit $$status"; fail=$$((fail + 1)); continue; fi; \
	  echo "$$bench: $$result"; \
	  pass=$$((pass + $${result%% passed*})); \
	  failed=$${result#*, }; fail=$$((fail + $${failed%% failed})); \
	  if [ $$status -ne 0 ] && [ "$${failed%% failed}" = 0 ]; then fail=$$((fail + 1)); fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
