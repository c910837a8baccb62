# Power breakdown

# Sign-off output of each level and the build that holds its stage netlists.
# The session reads the inputs of the sign-off power run: the typical
# libraries, with the macros' views as that run wrote them, the typical
# parasitics, its port loads and its activity.
POWER_TOP_OUT ?= build/signoff/$(CHIP_TOP)
POWER_LANE_OUT ?= build/signoff/$(LANE_TOP)
POWER_BUILD ?= build
POWER_WORK ?= $(CHECKS)/power
POWER_CELL_LIB := $(CELL_TYP_LIB)
POWER_IO_LIB := $(PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
POWER_LANE_LIBS = $(POWER_CELL_LIB) $(sort $(wildcard $(POWER_LANE_OUT)/power/macro*.lib))
POWER_TOP_LIBS = $(POWER_CELL_LIB) $(POWER_IO_LIB) $(sort $(wildcard $(POWER_TOP_OUT)/power/macro*.lib))
POWER_LANE_CLOCKS := clk
POWER_TOP_CLOCKS := clk link0_clk link1_clk link2_clk link3_clk spi_sclk out_clk
POWER_LANE_STAGES ?= place cts route eco
POWER_TOP_STAGES ?= place cts route eco_func eco_shift eco_fast_func eco

# Stage netlists in flow order, as STAGE=NETLIST
POWER_LANE_STAGE_FILES ?= $(foreach stage,$(POWER_LANE_STAGES),$(stage)=$(POWER_BUILD)/$(LANE_TOP)/$(stage).v)
POWER_TOP_STAGE_FILES ?= $(foreach stage,$(POWER_TOP_STAGES),$(stage)=$(POWER_BUILD)/$(CHIP_TOP)/$(stage).v)

# A difference from the sign-off total that is understood, as MW=REASON
POWER_LANE_DIFFERENCE ?=
POWER_TOP_DIFFERENCE ?=

# Timer session of one level: $(call power_level,TOP,OUT,LIBS,ACTIVITY,PREFIX)
power_level = POWER_TOP=$(1) POWER_LIBS='$(3)' POWER_NETLIST=$(2)/layout/final.v \
	POWER_SPEF=$(2)/parasitics/typ_1p20V_25C.spef POWER_SDC=$(2)/power/ports.sdc POWER_ACTIVITY=$(4) \
	POWER_INSTANCES=$(5).instances.tsv POWER_PINS=$(5).pins.tsv \
	$(call power_session,scripts/power_breakdown.tcl,$(5).log) \
	|| { echo "power-breakdown: $(1) session stopped:"; grep -v '^Warning' $(5).log | tail -3; failed=1; }

# Groups of one level: $(call power_groups,TOP,OUT,CLOCKS,PREFIX,EXTRA)
power_groups = python3 scripts/power_breakdown.py --level $(1) --instances $(4).instances.tsv --pins $(4).pins.tsv \
	--figures $(2)/report.json --clocks $(3) --clock-nets $(4).clock_nets.tsv --out $(4).power.txt $(5)

# Clock and hold cells of one level: $(call power_cells,TOP,CLOCKS,STAGE_FILES,PREFIX,EXTRA)
power_cells = python3 scripts/clock_cells.py --level $(1) --instances $(4).instances.tsv --pins $(4).pins.tsv \
	--clocks $(2) --library $(POWER_CELL_LIB) $(foreach stage,$(3),--stage $(stage)) \
	--out $(4).cells.txt $(5)

# Inputs of each level by its top's name
power_out_$(LANE_TOP) = $(POWER_LANE_OUT)
power_out_$(CHIP_TOP) = $(POWER_TOP_OUT)
power_libs_$(LANE_TOP) = $(POWER_LANE_LIBS)
power_libs_$(CHIP_TOP) = $(POWER_TOP_LIBS)
power_clocks_$(LANE_TOP) = $(POWER_LANE_CLOCKS)
power_clocks_$(CHIP_TOP) = $(POWER_TOP_CLOCKS)
power_stages_$(LANE_TOP) = $(POWER_LANE_STAGE_FILES)
power_stages_$(CHIP_TOP) = $(POWER_TOP_STAGE_FILES)
power_difference_$(LANE_TOP) = $(POWER_LANE_DIFFERENCE)
power_difference_$(CHIP_TOP) = $(POWER_TOP_DIFFERENCE)
power_partition_$(CHIP_TOP) = $(LANE_TOP)

# Lanes at the chip's workload. The chip testbench's workload run repeats on
# the final netlists of the chip and its lanes and traces the window of the
# chip's sign-off power run. Each lane instance then has a timer session of
# its own with its share of the trace, and the chip's core power counts the
# lanes at that power. The top keeps the sign-off activity, and the same
# trace, read at the top, must give the chip's sign-off power.
POWER_WORKLOAD_WORK := $(POWER_WORK)/workload
POWER_WORKLOAD_LANES ?= u_lane0 u_lane1 u_lane2 u_lane3
POWER_WORKLOAD_DESIGN ?= $(MELANITE_DESIGN)
POWER_WORKLOAD_RUN ?= $(POWER_TOP_OUT)/activity/run.log
POWER_WORKLOAD_PLUSARGS ?= +test=workload
power_workload_design = $(shell python3 -c 'import json; design = json.load(open("$(POWER_WORKLOAD_DESIGN)")); print($(1))')
POWER_WORKLOAD_BENCH_TOP := $(call power_workload_design,design["bench"]["top"])
POWER_WORKLOAD_PERIOD := $(call power_workload_design,design["clocks"][0]["period_ns"])
POWER_WORKLOAD_INC := $(call power_workload_design," ".join("-I" + folder for folder in design.get("inc", []) + design["bench"].get("inc", [])))
POWER_WORKLOAD_FILES = $(LIBERTY_CELL_MODELS) $(IO_MODEL) tb/melanite_sram_model.sv scripts/power_workload/map_access_count.sv \
	$(POWER_TOP_OUT)/layout/final.v $(POWER_LANE_OUT)/layout/final.v \
	$(call power_workload_design," ".join(design["bench"]["files"]))
POWER_WORKLOAD_SCOPE := TOP/$(POWER_WORKLOAD_BENCH_TOP)/dut
POWER_WORKLOAD_SAIF := $(POWER_WORKLOAD_WORK)/workload.saif
POWER_WORKLOAD_LOG := $(POWER_WORKLOAD_WORK)/simulation.log

# Window of the sign-off power run, as FROM TO in ns: $(call power_window,LOG)
power_window = $$(sed -n 's/^FIGURE workload_from_ns //p' $(1)) $$(sed -n 's/^FIGURE workload_to_ns //p' $(1))

# Activity of one instance from the trace: $(call power_trace_activity,SCOPE,OUT)
power_trace_activity = python3 scripts/power_workload/saif_activity.py --saif $(POWER_WORKLOAD_SAIF) --scope $(1) \
	--from-ns $$from --to-ns $$to --out $(2)

# Build and run the chip testbench with the trace, and check that it ran the
# sign-off's workload: the same window figures and a passing bench
power_workload_trace = rm -rf $(POWER_WORKLOAD_WORK) && mkdir -p $(POWER_WORKLOAD_WORK); \
	set -- $(call power_window,$(POWER_WORKLOAD_RUN)); from=$$1; to=$$2; \
	if [ -z "$$from" ] || [ -z "$$to" ]; then echo "power-breakdown: no workload window in $(POWER_WORKLOAD_RUN)"; failed=1; \
	else \
	  echo "power-breakdown: tracing $(POWER_WORKLOAD_PLUSARGS) from $$from to $$to ns on $(POWER_TOP_OUT)/layout/final.v and $(POWER_LANE_OUT)/layout/final.v"; \
	  if ! $(call verilate_saif_bench,$(POWER_WORKLOAD_WORK)/obj,$(POWER_WORKLOAD_BENCH_TOP),$(POWER_WORKLOAD_INC) $(POWER_WORKLOAD_FILES),scripts/power_workload/saif_window.cpp,$(POWER_WORKLOAD_WORK)/build.log); then \
	    echo "power-breakdown: the traced testbench did not build:"; tail -5 $(POWER_WORKLOAD_WORK)/build.log; failed=1; \
	  else \
	    start=$$(date +%s); status=0; \
	    $(call run_bench,$(POWER_WORKLOAD_WORK)/obj/bench,$(POWER_WORKLOAD_PLUSARGS) +period_ns=$(POWER_WORKLOAD_PERIOD) \
	      +saif_file=$(POWER_WORKLOAD_SAIF) +saif_from_ns=$$from +saif_to_ns=$$to) > $(POWER_WORKLOAD_LOG) 2>&1 || status=$$?; \
	    echo "power-breakdown: workload run ended with exit $$status in $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -ne 0 ] || [ "$$(grep -E '^BENCH (PASS|FAIL)' $(POWER_WORKLOAD_LOG) | tail -n 1)" != "BENCH PASS" ] \
	      || grep -qE 'BENCH FAIL|%Error|Assertion failed' $(POWER_WORKLOAD_LOG); then \
	      echo "power-breakdown: the traced workload run failed, see $(POWER_WORKLOAD_LOG)"; failed=1; \
	    elif [ "$$(grep '^FIGURE workload_' $(POWER_WORKLOAD_LOG))" != "$$(grep '^FIGURE workload_' $(POWER_WORKLOAD_RUN))" ]; then \
	      echo "power-breakdown: the traced run's window differs from the sign-off run's:"; grep '^FIGURE workload_' $(POWER_WORKLOAD_LOG); failed=1; \
	    else grep '^MAP_ACCESS' $(POWER_WORKLOAD_LOG) | sed 's/^/  /'; fi; \
	  fi; \
	fi

# Each lane at the workload, after the top's check on the trace
power_workload_lanes = \
	$(call power_trace_activity,$(POWER_WORKLOAD_SCOPE),$(POWER_WORKLOAD_WORK)/$(CHIP_TOP).activity.tcl) \
	  && { $(call power_level,$(CHIP_TOP),$(POWER_TOP_OUT),$(POWER_TOP_LIBS),$(POWER_WORKLOAD_WORK)/$(CHIP_TOP).activity.tcl,$(POWER_WORKLOAD_WORK)/$(CHIP_TOP)); } \
	  && $(call power_groups,$(CHIP_TOP),$(POWER_TOP_OUT),$(POWER_TOP_CLOCKS),$(POWER_WORKLOAD_WORK)/$(CHIP_TOP),--partition $(LANE_TOP)=$(POWER_LANE_OUT)/report.json) \
	  || { echo "power-breakdown: the trace does not give the chip's sign-off power"; failed=1; }; \
	for lane in $(POWER_WORKLOAD_LANES); do \
	  prefix=$(POWER_WORKLOAD_WORK)/$$lane; \
	  $(call power_trace_activity,$(POWER_WORKLOAD_SCOPE)/$$lane,$$prefix.activity.tcl) || { failed=1; continue; }; \
	  $(call power_level,$(LANE_TOP),$(POWER_LANE_OUT),$(POWER_LANE_LIBS),$$prefix.activity.tcl,$$prefix); \
	  $(call power_groups,$(LANE_TOP),$(POWER_LANE_OUT),$(POWER_LANE_CLOCKS),$$prefix,--workload "$$lane at the chip's workload") \
	    || failed=1; \
	done

# The chip's lanes at the workload, for its groups' report
power_workload_args = $(foreach lane,$(POWER_WORKLOAD_LANES),--workload-lane $(lane)=$(POWER_WORKLOAD_WORK)/$(lane)) \
	--map-accesses $(POWER_WORKLOAD_LOG) --workload-window "$$from to $$to ns of $(POWER_WORKLOAD_PLUSARGS)"

# Whole report of one level: $(call power_report,TOP)
power_report = rm -f $(POWER_WORK)/$(1).*; echo "power-breakdown: $(1) from $(power_out_$(1))"; \
	$(call power_level,$(1),$(power_out_$(1)),$(power_libs_$(1)),$(power_out_$(1))/activity/activity.tcl,$(POWER_WORK)/$(1)); \
	$(call power_groups,$(1),$(power_out_$(1)),$(power_clocks_$(1)),$(POWER_WORK)/$(1),$(strip \
	  $(if $(power_difference_$(1)),--known-difference '$(power_difference_$(1))') \
	  $(if $(power_partition_$(1)),--partition $(power_partition_$(1))=$(POWER_LANE_OUT)/report.json $(power_workload_args)))) \
	  && $(call power_cells,$(1),$(power_clocks_$(1)),$(power_stages_$(1)),$(POWER_WORK)/$(1),$(strip \
	  $(if $(power_partition_$(1)),--partition $(power_partition_$(1))))) \
	  && cat $(POWER_WORK)/$(1).power.txt $(POWER_WORK)/$(1).cells.txt > $(POWER_WORK)/$(1).txt || failed=1

.PHONY: power-breakdown power-breakdown-test
power-breakdown: $(LIBERTY_CELL_MODELS)
	@mkdir -p $(POWER_WORK); failed=0; \
	$(call power_report,$(LANE_TOP)); \
	$(call power_workload_trace); \
	if [ $$failed -eq 0 ]; then $(call power_workload_lanes); fi; \
	$(call power_report,$(CHIP_TOP)); \
	[ $$failed -eq 0 ] && echo "power-breakdown: pass, $(POWER_WORK)/$(LANE_TOP).txt $(POWER_WORK)/$(CHIP_TOP).txt" \
	  || { echo "power-breakdown: FAIL"; exit 1; }

# The lane's check on two bad inputs: the activity without the lines of one
# module, whose pins then take propagated or default activity, and a cut
# instance table. Each must fail with its own message. The module's activity
# must move the lane's power by more than the check's 1%. On lane_hr the map
# reads take most of it, and u_position's does not.
POWER_TEST_WORK := $(POWER_WORK)/test
POWER_TEST_MODULE := $(if $(filter lane_hr,$(LANE_TOP)),u_lookup,u_position)
POWER_TEST_ACTIVITY := $(POWER_TEST_WORK)/activity.tcl
POWER_TEST_SUM := sum check on the activity without $(POWER_TEST_MODULE)
power_expect = if grep -q '$(2)' $(1); then echo "power-breakdown-test: pass, $(3)"; \
	else echo "power-breakdown-test: FAIL, $(3) gave:"; tail -3 $(1); failed=1; fi

# The workload's checks on four bad inputs, from the trace that
# power-breakdown left: the trace cut in half, a window that is not the
# trace's, a lane's activity without its clock nets, and the chip's lanes
# with one of them left out. Each must fail with its own message.
POWER_TEST_LANE := $(firstword $(POWER_WORKLOAD_LANES))
POWER_TEST_DROPPED := $(lastword $(POWER_WORKLOAD_LANES))
power_workload_test = \
	if [ ! -f $(POWER_WORKLOAD_SAIF) ] || [ ! -f $(POWER_WORKLOAD_WORK)/$(POWER_TEST_LANE).instances.tsv ]; then \
	  echo "power-breakdown-test: FAIL, no workload trace in $(POWER_WORKLOAD_WORK): run make power-breakdown first"; failed=1; \
	else \
	  set -- $(call power_window,$(POWER_WORKLOAD_RUN)); from=$$1; to=$$2; \
	  lines=$$(wc -l < $(POWER_WORKLOAD_SAIF)); head -n $$(( lines / 2 )) $(POWER_WORKLOAD_SAIF) > $(POWER_TEST_WORK)/cut.saif; \
	  echo "power-breakdown-test: trace cut at $$(( lines / 2 )) of $$lines lines"; \
	  if python3 scripts/power_workload/saif_activity.py --saif $(POWER_TEST_WORK)/cut.saif --scope $(POWER_WORKLOAD_SCOPE)/$(POWER_TEST_LANE) \
	    --from-ns $$from --to-ns $$to --out $(POWER_TEST_WORK)/cut.activity.tcl > $(POWER_TEST_WORK)/cut.saif.out; then \
	    echo "power-breakdown-test: FAIL, the cut trace was read"; failed=1; \
	  else $(call power_expect,$(POWER_TEST_WORK)/cut.saif.out,is truncated,cut trace); fi; \
	  if python3 scripts/power_workload/saif_activity.py --saif $(POWER_WORKLOAD_SAIF) --scope $(POWER_WORKLOAD_SCOPE)/$(POWER_TEST_LANE) \
	    --from-ns $$from --to-ns $$(( to + 1000 )) --out $(POWER_TEST_WORK)/late.activity.tcl > $(POWER_TEST_WORK)/late.out; then \
	    echo "power-breakdown-test: FAIL, a window 1 us longer than the trace was taken"; failed=1; \
	  else $(call power_expect,$(POWER_TEST_WORK)/late.out,the trace ends at,window longer than the trace); fi; \
	  prefix=$(POWER_TEST_WORK)/$(POWER_TEST_LANE); \
	  grep -v '^set "::workload::net(clknet' $(POWER_WORKLOAD_WORK)/$(POWER_TEST_LANE).activity.tcl > $$prefix.activity.tcl || true; \
	  echo "power-breakdown-test: $(POWER_TEST_LANE)'s activity without $$(( $$(wc -l < $(POWER_WORKLOAD_WORK)/$(POWER_TEST_LANE).activity.tcl) - $$(wc -l < $$prefix.activity.tcl) )) clock nets"; \
	  $(call power_level,$(LANE_TOP),$(POWER_LANE_OUT),$(POWER_LANE_LIBS),$$prefix.activity.tcl,$$prefix); \
	  if $(call power_groups,$(LANE_TOP),$(POWER_LANE_OUT),$(POWER_LANE_CLOCKS),$$prefix,--workload "$(POWER_TEST_LANE) without its clock nets") > $$prefix.out; then \
	    echo "power-breakdown-test: FAIL, the lane passed without its clock nets' activity"; failed=1; \
	  else $(call power_expect,$$prefix.out,pins$(comma) under,lane activity without its clock nets); fi; \
	  cp $(POWER_WORK)/$(CHIP_TOP).instances.tsv $(POWER_TEST_WORK)/chip.instances.tsv; \
	  cp $(POWER_WORK)/$(CHIP_TOP).pins.tsv $(POWER_TEST_WORK)/chip.pins.tsv; \
	  if $(call power_groups,$(CHIP_TOP),$(POWER_TOP_OUT),$(POWER_TOP_CLOCKS),$(POWER_TEST_WORK)/chip,--partition $(LANE_TOP)=$(POWER_LANE_OUT)/report.json \
	    $(foreach lane,$(filter-out $(POWER_TEST_DROPPED),$(POWER_WORKLOAD_LANES)),--workload-lane $(lane)=$(POWER_WORKLOAD_WORK)/$(lane))) \
	    > $(POWER_TEST_WORK)/dropped.out; then \
	    echo "power-breakdown-test: FAIL, the chip passed without $(POWER_TEST_DROPPED)"; failed=1; \
	  else $(call power_expect,$(POWER_TEST_WORK)/dropped.out,no workload power for $(POWER_TEST_DROPPED),chip without $(POWER_TEST_DROPPED)); fi; \
	fi

power-breakdown-test:
	@rm -rf $(POWER_TEST_WORK) && mkdir -p $(POWER_TEST_WORK); failed=0; prefix=$(POWER_TEST_WORK)/lane; \
	grep -v '^set "::so::activity($(POWER_TEST_MODULE)\.' $(POWER_LANE_OUT)/activity/activity.tcl \
	  > $(POWER_TEST_ACTIVITY) || true; \
	removed=$$(( $$(wc -l < $(POWER_LANE_OUT)/activity/activity.tcl) - $$(wc -l < $(POWER_TEST_ACTIVITY)) )); \
	echo "power-breakdown-test: activity without $$removed lines of $(POWER_TEST_MODULE)"; \
	[ $$removed -gt 0 ] || { echo "power-breakdown-test: FAIL, no line of $(POWER_TEST_MODULE) to remove"; exit 1; }; \
	$(call power_level,$(LANE_TOP),$(POWER_LANE_OUT),$(POWER_LANE_LIBS),$(POWER_TEST_ACTIVITY),$$prefix); \
	[ $$failed -eq 0 ] || { echo "power-breakdown-test: FAIL, the session did not run"; exit 1; }; \
	if $(call power_groups,$(LANE_TOP),$(POWER_LANE_OUT),$(POWER_LANE_CLOCKS),$$prefix) > $$prefix.out; then \
	  echo "power-breakdown-test: FAIL, the check passed on the activity without $(POWER_TEST_MODULE)"; failed=1; \
	else $(call power_expect,$$prefix.out,the groups differ from sign-off power_mw,$(POWER_TEST_SUM)); fi; \
	head -n 1000 $$prefix.instances.tsv > $(POWER_TEST_WORK)/cut.instances.tsv; \
	cp $$prefix.pins.tsv $(POWER_TEST_WORK)/cut.pins.tsv; \
	echo "power-breakdown-test: instance table cut at 1000 lines"; \
	if $(call power_groups,$(LANE_TOP),$(POWER_LANE_OUT),$(POWER_LANE_CLOCKS),$(POWER_TEST_WORK)/cut) > $$prefix.cut.out; then \
	  echo "power-breakdown-test: FAIL, the check passed on the cut table"; failed=1; \
	else $(call power_expect,$$prefix.cut.out,is truncated: no end line,cut instance table); fi; \
	$(call power_workload_test); \
	[ $$failed -eq 0 ] && echo "power-breakdown-test: pass" || { echo "power-breakdown-test: FAIL"; exit 1; }
