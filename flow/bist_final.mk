# BIST on the final netlists

# The routed chip with the lanes' hand-off netlist, cells built from the
# kit's Liberty. The run without a fault uses the kit's SRAM models, and the
# faulted run the bench's own, which injects the fault in BIST_FINAL_FAULT
# (lane, memory and kind, as the chip bench's +mem_faultN takes it).
BIST_FINAL_WORK ?= $(CHECKS)/bist_final
BIST_FINAL_TOP ?= $(MELANITE)/eco.v
BIST_FINAL_LANE ?= $(LANE)/abstract/$(LANE_TOP).v
BIST_FINAL_FAULT ?= 2:cal:stuck
BIST_FINAL_FAULT_MODEL ?= tb/melanite_sram_model.sv

# Bench and core period of the design description's first clock
BIST_FINAL_DESIGN ?= $(MELANITE_DESIGN)
BIST_FINAL_BENCH ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BIST_FINAL_DESIGN)"))["bench"]["files"]))')
BIST_FINAL_BENCH_TOP ?= $(shell python3 -c 'import json; print(json.load(open("$(BIST_FINAL_DESIGN)"))["bench"]["top"])')
BIST_FINAL_BENCH_INC ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BIST_FINAL_DESIGN)"))["bench"].get("inc") or []))')
BIST_FINAL_PERIOD ?= $(shell python3 -c 'import json; print(json.load(open("$(BIST_FINAL_DESIGN)"))["clocks"][0]["period_ns"])')
.PHONY: bist-final

# One simulation: $(call bist_final_run,NAME,SRAM_MODELS,PLUSARGS). It passes
# when the simulator exits 0 and the bench ends on BENCH PASS.
bist_final_run = \
	mkdir -p $(BIST_FINAL_WORK)/$(1); \
	{ echo +define+FUNCTIONAL; $(foreach folder,$(BIST_FINAL_BENCH_INC),echo +incdir+$(abspath $(folder));) printf '%s\n' $(abspath $(LIBERTY_CELL_MODELS) $(IO_MODEL) $(2) $(BIST_FINAL_LANE) \
	  $(BIST_FINAL_TOP) $(BIST_FINAL_BENCH)); } > $(BIST_FINAL_WORK)/$(1)/files.f; \
	echo "bist-final: $(1) run, +test=bist_run $(3) +period_ns=$(BIST_FINAL_PERIOD)"; \
	status=0; \
	$(call simulate,$(BIST_FINAL_WORK)/$(1)/files.f,$(BIST_FINAL_BENCH_TOP)) +test=bist_run $(3) +period_ns=$(BIST_FINAL_PERIOD) \
	  > $(BIST_FINAL_WORK)/$(1)/simulation.log 2>&1 || status=$$?; \
	grep -E '^memory fault|BIST run|^BENCH' $(BIST_FINAL_WORK)/$(1)/simulation.log | sed 's/^/  /'; \
	if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(BIST_FINAL_WORK)/$(1)/simulation.log \
	  || [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BIST_FINAL_WORK)/$(1)/simulation.log | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "bist-final: $(1) run failed (simulator exit $$status), see $(BIST_FINAL_WORK)/$(1)/simulation.log"; \
	  failed=1; \
	fi

bist-final: $(LIBERTY_CELL_MODELS)
	@[ -n "$(BIST_FINAL_PERIOD)" ] || { echo "bist-final: no core period in $(BIST_FINAL_DESIGN)"; exit 1; }
	@rm -rf $(BIST_FINAL_WORK) && mkdir -p $(BIST_FINAL_WORK)
	@for netlist in $(BIST_FINAL_TOP) $(BIST_FINAL_LANE); do \
	  [ -f $$netlist ] || { echo "bist-final: missing netlist $$netlist"; exit 1; }; \
	  echo "bist-final: $$netlist, written $$(date -r $$netlist '+%Y-%m-%d %H:%M') after commit" \
	    "$$(git log -1 --before="$$(date -r $$netlist -Iseconds)" --format=%h), sha256 $$(sha256sum $$netlist | cut -c1-16)"; \
	done
	@echo "bist-final: checkout at commit $$(git rev-parse --short HEAD)"
	@failed=0; \
	$(call bist_final_run,pass,$(SRAM_MODELS),+bist_runs=1); \
	$(call bist_final_run,fault,$(BIST_FINAL_FAULT_MODEL),+bist_runs=1 +mem_fault1=$(BIST_FINAL_FAULT)); \
	if [ $$failed -ne 0 ]; then echo "bist-final: FAIL"; exit 1; fi; \
	echo "bist-final: PASS"
