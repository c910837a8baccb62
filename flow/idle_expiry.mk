# Window idle expiry sweep

# The sweep's own testbench on the chip RTL, built once and run at each core
# period of IDLE_EXPIRY_PERIODS (ns), with the links at the core period. A run
# passes when the simulator exits 0, its last BENCH line is BENCH PASS, no
# line reports a failure and its sweep line counts every point.
IDLE_EXPIRY_WORK ?= $(CHECKS)/idle_expiry
IDLE_EXPIRY_PERIODS ?= 8 10
IDLE_EXPIRY_SECONDS ?= 120
IDLE_EXPIRY_POINTS := 15
IDLE_EXPIRY_TB ?= tb
IDLE_EXPIRY_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
IDLE_EXPIRY_INC := $(shell python3 -c 'import json; print(" ".join("-I" + folder for folder in json.load(open("design.json")).get("inc", [])))')
IDLE_EXPIRY_FILES = $(IDLE_EXPIRY_WORK)/cells.v $(IO_MODEL) $(IDLE_EXPIRY_TB)/melanite_sram_model.sv $(IDLE_EXPIRY_INC) $(IDLE_EXPIRY_RTL) \
	$(IDLE_EXPIRY_TB)/melanite_tb_pkg.sv tests/idle_expiry/idle_expiry_tb.sv
.PHONY: idle-expiry

idle-expiry:
	@rm -rf $(IDLE_EXPIRY_WORK) && mkdir -p $(IDLE_EXPIRY_WORK)
	@[ -n "$(IDLE_EXPIRY_RTL)" ] || { echo "idle-expiry: FAIL, no RTL files in design.json"; exit 1; }
	@python3 tests/scan/cell_models.py --liberty $(CELL_TYP_LIB) --out $(IDLE_EXPIRY_WORK)/cells.v > $(IDLE_EXPIRY_WORK)/cells.log 2>&1 \
	  || { echo "idle-expiry: FAIL, cell models"; tail -n 20 $(IDLE_EXPIRY_WORK)/cells.log; exit 1; }
	@echo "idle-expiry: building the testbench from $(words $(IDLE_EXPIRY_FILES)) files"
	@start=$$(date +%s); \
	$(call verilate_bench,$(IDLE_EXPIRY_WORK)/obj,idle_expiry_tb,$(IDLE_EXPIRY_FILES),$(IDLE_EXPIRY_WORK)/build.log) && [ -x $(IDLE_EXPIRY_WORK)/obj/bench ] \
	  || { echo "idle-expiry: FAIL, build, last lines of $(IDLE_EXPIRY_WORK)/build.log:"; tail -n 30 $(IDLE_EXPIRY_WORK)/build.log; exit 1; }; \
	echo "idle-expiry: built in $$(( $$(date +%s) - start )) s"
	@set -o pipefail; failed=0; \
	for period in $(IDLE_EXPIRY_PERIODS); do \
	  log=$(IDLE_EXPIRY_WORK)/run_$${period}ns.log; start=$$(date +%s); status=0; \
	  echo "idle-expiry: running at $$period ns"; \
	  timeout $(IDLE_EXPIRY_SECONDS) $(call run_bench,$(IDLE_EXPIRY_WORK)/obj/bench,+period_ns=$$period) 2>&1 | tee $$log | sed 's/^/  /' \
	    || status=$$?; \
	  last="$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1 || true)"; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log \
	     && grep -q "sweep: $(IDLE_EXPIRY_POINTS) of $(IDLE_EXPIRY_POINTS) points passed" $$log; then \
	    echo "idle-expiry: $$period ns pass in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "idle-expiry: $$period ns FAIL (exit $$status, $${last:-no BENCH line}) in $$(( $$(date +%s) - start )) s"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "idle-expiry: pass" || { echo "idle-expiry: FAIL, $$failed of $(words $(IDLE_EXPIRY_PERIODS)) periods"; exit 1; }
