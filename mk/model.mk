# Murphi protocol models, run outside CI.
MODEL_OUT := $(BUILD)/linkmodel/model
MODEL_SELFTEST := $(MODEL_OUT)/selftest

.PHONY: model model-link model-link-limited model-pipeline model-selftest

model: model-link model-link-limited model-pipeline

model-link:
	scripts/run_murphi.sh model/link.m $(MODEL_OUT)/link

# At most two faults in a run, which may also end early, so the liveness
# property must hold with no further fault. With faults unlimited a later
# fault can rescue a stuck state.
LINK_LIMITED := s/^  FAULT_LIMIT: 0; /  FAULT_LIMIT: 2; /

model-link-limited:
	mkdir -p $(MODEL_OUT)/limited
	sed '$(LINK_LIMITED)' model/link.m > $(MODEL_OUT)/limited/link_limited.m
	! cmp -s model/link.m $(MODEL_OUT)/limited/link_limited.m
	scripts/run_murphi.sh $(MODEL_OUT)/limited/link_limited.m $(MODEL_OUT)/limited

model-pipeline:
	scripts/run_murphi.sh model/pipeline.m $(MODEL_OUT)/pipeline

# PLANTED FAULTS
# Each copy of the link model must differ from it in exactly the lines
# named, and the checker must reject it with the message given.
PLANT_NOCREDIT := s/difference(host_limit\[p\], host_sent\[p\]) >= length/true/
PLANT_STATUS_LOCK := $(LINK_LIMITED);/^procedure host_status/,/^end;/ s/^  if !w.locked then$$/  if false then/
PLANT_RELEASE_11 := s/^  return !fpga_host_lock | fpga_fallback;$$/  return !fpga_rx | !fpga_host_lock;/;/^procedure host_status/,/^end;/ s/^  if !w.locked then$$/  if false then/
PLANT_LOSS_CLEARS := /^procedure forward_down/,/^end;/ s/^  fpga_rx := false;$$/  fpga_rx := false;\n  fpga_host_lock := false;/

# name, sed script, lines changed, message
define model_plant
	sed '$(2)' model/link.m > $(MODEL_SELFTEST)/link_$(1).m
	test "$$(diff model/link.m $(MODEL_SELFTEST)/link_$(1).m | grep -c '^>')" = $(3)
	! scripts/run_murphi.sh $(MODEL_SELFTEST)/link_$(1).m $(MODEL_SELFTEST)
	grep -Eq '$(4)' $(MODEL_SELFTEST)/link_$(1).log
	@echo "model-selftest: link_$(1) rejected at $$(grep -Eo '[0-9]+ states' $(MODEL_SELFTEST)/link_$(1).log | tail -1):" \
	  "$$(grep -m1 -E 'Assertion failed|liveness property' $(MODEL_SELFTEST)/link_$(1).log | sed 's/.*\.m:[0-9.-]*: //; s/^[[:space:]]*//')"
endef

model-selftest:
	mkdir -p $(MODEL_SELFTEST)
	$(call model_plant,nocredit,$(PLANT_NOCREDIT),1,Assertion failed.*(host overran the credit window|FPGA accepted more than was sent))
	$(call model_plant,status_lock,$(PLANT_STATUS_LOCK),2,liveness property "credit returns and requests complete" violated)
	$(call model_plant,release_11,$(PLANT_RELEASE_11),2,Assertion failed.*return link trains after a forward loss alone)
	$(call model_plant,loss_clears,$(PLANT_LOSS_CLEARS),1,Assertion failed.*return link trains after a forward loss alone)
