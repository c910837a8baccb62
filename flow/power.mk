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

# Whole report of one level: $(call power_report,TOP)
power_report = rm -f $(POWER_WORK)/$(1).*; echo "power-breakdown: $(1) from $(power_out_$(1))"; \
	$(call power_level,$(1),$(power_out_$(1)),$(power_libs_$(1)),$(power_out_$(1))/activity/activity.tcl,$(POWER_WORK)/$(1)); \
	$(call power_groups,$(1),$(power_out_$(1)),$(power_clocks_$(1)),$(POWER_WORK)/$(1),$(strip \
	  $(if $(power_difference_$(1)),--known-difference '$(power_difference_$(1))') \
	  $(if $(power_partition_$(1)),--partition $(power_partition_$(1))=$(POWER_LANE_OUT)/report.json))) \
	  && $(call power_cells,$(1),$(power_clocks_$(1)),$(power_stages_$(1)),$(POWER_WORK)/$(1),$(strip \
	  $(if $(power_partition_$(1)),--partition $(power_partition_$(1))))) \
	  && cat $(POWER_WORK)/$(1).power.txt $(POWER_WORK)/$(1).cells.txt > $(POWER_WORK)/$(1).txt || failed=1

.PHONY: power-breakdown power-breakdown-test
power-breakdown:
	@mkdir -p $(POWER_WORK); failed=0; \
	$(call power_report,$(LANE_TOP)); \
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
	[ $$failed -eq 0 ] && echo "power-breakdown-test: pass" || { echo "power-breakdown-test: FAIL"; exit 1; }
