# Chip testbench at several clock sets

# Every run of a design description (the part's, design.json or
# designs/melanite_hr.json, unless BENCH_CLOCKS_DESIGN names another) at each
# core/link period pair, on the RTL, and with
# bench-clocks-final on a chip netlist whose lanes run as RTL, as at the
# sign-off's gate simulation. A run passes when the simulator exits 0 and the
# last BENCH line of its log is BENCH PASS, with no BENCH FAIL and no error.
BENCH_CLOCKS_SETS ?= 10/10 8/8 8/10
BENCH_CLOCKS_DESIGN ?= $(MELANITE_DESIGN)
BENCH_CLOCKS_WORK ?= $(CHECKS)/bench_clocks
BENCH_CLOCKS_FINAL_WORK ?= $(CHECKS)/bench_clocks_final
BENCH_CLOCKS_TOP_NETLIST ?= $(MELANITE)/eco.v
BENCH_CLOCKS_SECONDS ?= 600
.PHONY: bench-clocks bench-clocks-final

# Sources and runs from a design description: $(call bench_design,DESIGN,EXPRESSION)
bench_design = $(shell python3 -c 'import json; design = json.load(open("$(1)")); print($(2))')
bench_design_count = $(call bench_design,$(1),len(design["bench"]["plusargs"]))
BENCH_CLOCKS_RTL := $(call bench_design,$(BENCH_CLOCKS_DESIGN)," ".join(design["files"]))
BENCH_CLOCKS_BENCH := $(call bench_design,$(BENCH_CLOCKS_DESIGN)," ".join(design["bench"]["files"]))
BENCH_CLOCKS_COUNT := $(call bench_design_count,$(BENCH_CLOCKS_DESIGN))
BENCH_CLOCKS_TOP := $(call bench_design,$(BENCH_CLOCKS_DESIGN),design["bench"]["top"])
BENCH_CLOCKS_INC := $(call bench_design,$(BENCH_CLOCKS_DESIGN)," ".join("-I" + folder for folder in design.get("inc", []) + design["bench"].get("inc", [])))

# Lane sources of a file list, also where they lie in a patched copy
bench_lane_rtl = $(strip $(foreach file,$(1),$(if $(findstring rtl/common/,$(file))$(findstring rtl/lane/,$(file)),$(file))))
BENCH_CLOCKS_LANE_RTL := $(call bench_lane_rtl,$(BENCH_CLOCKS_RTL))

# Lanes of the netlist runs: their RTL, as at the sign-off's gate simulation,
# or their hand-off netlist (build/lane/abstract/lane.v)
BENCH_CLOCKS_FINAL_LANES ?= $(BENCH_CLOCKS_LANE_RTL)
BENCH_CLOCKS_SRAM_MODEL ?= tb/melanite_sram_model.sv
BENCH_CLOCKS_MODELS = $(1)/cells.v $(IO_MODEL) $(or $(2),$(BENCH_CLOCKS_SRAM_MODEL))

# Verdict files of one work folder, with the runs of BENCH_CLOCKS_DESIGN or
# of DESIGN: $(call bench_clocks_runs,WORK[,DESIGN])
bench_clocks_runs = $(foreach set,$(subst /,_,$(BENCH_CLOCKS_SETS)), \
	$(foreach index,$(shell seq 1 $(or $(if $(2),$(call bench_design_count,$(2)),$(BENCH_CLOCKS_COUNT)),0)),$(1)/$(set)/run$(index).verdict))

# One run, named SET/runN in its work folder: $(call bench_clocks_run,NAME,WORK,SET/runN)
bench_clocks_run = \
	set=$(notdir $(patsubst %/,%,$(dir $(3)))); core=$${set%_*}; link=$${set\#*_}; \
	plusargs="$$(sed -n '$(patsubst run%,%,$(notdir $(3)))p' $(2)/plusargs.txt)"; \
	log=$(2)/$(3).log; start=$$(date +%s); status=0; \
	timeout $(BENCH_CLOCKS_SECONDS) $(call run_bench,$(2)/obj/bench,$$plusargs +link_period_ns=$$link +period_ns=$$core) \
	  > $$log 2>&1 || status=$$?; \
	last="$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1 || true)"; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	  verdict=pass; \
	else \
	  verdict="FAIL (exit $$status, $${last:-no BENCH line})"; \
	fi; \
	echo "$$verdict" > $(2)/$(3).verdict; \
	echo "$(1): core $$core ns, links $$link ns, $$plusargs: $$verdict in $$(( $$(date +%s) - start )) s"; \
	grep -E '^FIGURE|\] note:' $$log | sed 's/^/  /' || true

$(BENCH_CLOCKS_WORK)/%.verdict:
	@$(call bench_clocks_run,bench-clocks,$(BENCH_CLOCKS_WORK),$*)

$(BENCH_CLOCKS_FINAL_WORK)/%.verdict:
	@$(call bench_clocks_run,bench-clocks-final,$(BENCH_CLOCKS_FINAL_WORK),$*)

# Build once, run every set in parallel and count the verdicts. A run that
# was not built or not run counts as failed:
# $(call bench_clocks,NAME,WORK,FILES[,DESIGN])
bench_clocks = \
	rm -rf $(2) && mkdir -p $(2) $(foreach set,$(subst /,_,$(BENCH_CLOCKS_SETS)),$(2)/$(set)); \
	python3 -c 'import json; print("\n".join(json.load(open("$(or $(4),$(BENCH_CLOCKS_DESIGN))"))["bench"]["plusargs"]))' > $(2)/plusargs.txt; \
	python3 tests/scan/cell_models.py --liberty $(CELL_TYP_LIB) --out $(2)/cells.v > $(2)/cells.log 2>&1 \
	  || { echo "$(1): cell models failed"; cat $(2)/cells.log; }; \
	echo "$(1): building the testbench from $(words $(3)) files at commit $$(git rev-parse --short HEAD)"; \
	start=$$(date +%s); \
	if $(call verilate_bench,$(2)/obj,$(BENCH_CLOCKS_TOP),$(BENCH_CLOCKS_INC) $(3),$(2)/build.log) && [ -x $(2)/obj/bench ]; then \
	  echo "$(1): built in $$(( $$(date +%s) - start )) s, running $(if $(4),$(call bench_design_count,$(4)),$(BENCH_CLOCKS_COUNT)) runs at each of $(BENCH_CLOCKS_SETS) (core/link ns)"; \
	  $(MAKE) --no-print-directory -O -k -j $(THREADS) $(call bench_clocks_runs,$(2),$(4)) || true; \
	else \
	  echo "$(1): build failed, last lines of $(2)/build.log:"; tail -n 30 $(2)/build.log; \
	fi; \
	passed=0; failed=0; \
	for verdict in $(call bench_clocks_runs,$(2),$(4)); do \
	  if [ "$$(cat $$verdict 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  [ -f $$verdict ] || echo "$(1): $${verdict%.verdict} was not run"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Every run on the RTL
bench-clocks:
	@$(call bench_clocks,bench-clocks,$(BENCH_CLOCKS_WORK),$(call BENCH_CLOCKS_MODELS,$(BENCH_CLOCKS_WORK)) \
	  $(BENCH_CLOCKS_RTL) $(BENCH_CLOCKS_BENCH))

# Every run on the final chip netlist, its lanes as BENCH_CLOCKS_FINAL_LANES
bench-clocks-final:
	@[ -f $(BENCH_CLOCKS_TOP_NETLIST) ] || { echo "bench-clocks-final: missing netlist $(BENCH_CLOCKS_TOP_NETLIST)"; exit 1; }
	@echo "bench-clocks-final: $(BENCH_CLOCKS_TOP_NETLIST), written $$(date -r $(BENCH_CLOCKS_TOP_NETLIST) '+%Y-%m-%d %H:%M'), sha256 $$(sha256sum $(BENCH_CLOCKS_TOP_NETLIST) | cut -c1-16)"
	@$(call bench_clocks,bench-clocks-final,$(BENCH_CLOCKS_FINAL_WORK),$(call BENCH_CLOCKS_MODELS,$(BENCH_CLOCKS_FINAL_WORK)) \
	  $(abspath $(BENCH_CLOCKS_TOP_NETLIST)) $(BENCH_CLOCKS_FINAL_LANES) $(BENCH_CLOCKS_BENCH))
