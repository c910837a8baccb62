# Clock tree report

# Insertion delay and skew of every clock at every corner and mode, for the
# lane alone, the top with the lanes as timing views, and both levels flat.
# The top's netlist and parasitics come from a sign-off run of the top,
# like those of the flat timing, unless given: CLOCK_TOP_SPEF names each
# corner's file with % for the corner.
CLOCK_WORK ?= $(CHECKS)/clock_tree
CLOCK_TOP_NETLIST ?= $(MELANITE_SIGNOFF_OUT)/layout/final.v
CLOCK_TOP_SPEF ?= $(MELANITE_SIGNOFF_OUT)/parasitics/%.spef
CLOCK_LANE_NETLIST ?= $(LANE)/eco.v
CLOCK_LANE_SPEF_DIR ?= $(LANE_ABSTRACT)
CLOCK_MODES := func bist shift
CLOCK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Libraries of each corner. The SRAMs' fast views are characterized at -55 C.
clock_sram_libs = $(foreach macro,$(LANE_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(1).lib)
clock_cells_slow_1p08V_125C := $(CELL_SLOW_LIB)
clock_cells_typ_1p20V_25C := $(CELL_TYP_LIB)
clock_cells_fast_1p32V_m40C := $(CELL_FAST_LIB)
clock_io_slow_1p08V_125C := $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
clock_io_typ_1p20V_25C := $(PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
clock_io_fast_1p32V_m40C := $(PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
clock_sram_slow_1p08V_125C := $(call clock_sram_libs,slow_1p08V_125C)
clock_sram_typ_1p20V_25C := $(call clock_sram_libs,typ_1p20V_25C)
clock_sram_fast_1p32V_m40C := $(call clock_sram_libs,fast_1p32V_m55C)

# One session of a level, mode and corner
clock_session = CLOCK_TOP_MODULE=$(CHIP_TOP) CLOCK_LANE_MODULE=$(LANE_TOP) CLOCK_LEVEL=$(1) CLOCK_MODE=$(2) CLOCK_CORNER=$(3) CLOCK_LIBS='$(4)' CLOCK_NETLISTS='$(5)' \
	CLOCK_SDC='$(6)' CLOCK_SPEF='$(7)' sta -no_splash -threads $(THREADS) -exit scripts/clock_tree.tcl \
	> $(CLOCK_WORK)/$(1).$(2).$(3).log 2>&1 || { echo "clock-tree-report: $(1) $(2) $(3) stopped:"; \
	grep -v '^Warning' $(CLOCK_WORK)/$(1).$(2).$(3).log | tail -3; failed=1; }

.PHONY: clock-tree-report
clock-tree-report:
	@rm -rf $(CLOCK_WORK) && mkdir -p $(CLOCK_WORK); failed=0; \
	$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS), \
	  echo "clock-tree-report: $(mode) at $(corner)"; \
	  $(call clock_session,lane,$(mode),$(corner),$(clock_cells_$(corner)) $(clock_sram_$(corner)),$(CLOCK_LANE_NETLIST), \
	    constraints/lane/$(mode).sdc constraints/lane/boundary.sdc constraints/lane/ports.sdc, \
	    $(CLOCK_LANE_SPEF_DIR)/$(LANE_TOP)_$(corner).spef); \
	  $(call clock_session,top,$(mode),$(corner),$(clock_cells_$(corner)) $(clock_io_$(corner)) $(LANE_ABSTRACT)/$(LANE_TOP)_$(corner).lib, \
	    $(CLOCK_TOP_NETLIST),constraints/melanite/$(mode).sdc,$(patsubst %,$(CLOCK_TOP_SPEF),$(corner))); \
	  $(call clock_session,flat,$(mode),$(corner),$(clock_cells_$(corner)) $(clock_io_$(corner)) $(clock_sram_$(corner)), \
	    $(CLOCK_LANE_NETLIST) $(CLOCK_TOP_NETLIST),constraints/melanite/$(mode).sdc, \
	    $(patsubst %,$(CLOCK_TOP_SPEF),$(corner)) $(CLOCK_LANE_SPEF_DIR)/$(LANE_TOP)_$(corner).spef);)) \
	python3 scripts/clock_tree_summary.py --work $(CLOCK_WORK) --modes $(CLOCK_MODES) --corners $(CLOCK_CORNERS) \
	  --report $(CLOCK_WORK)/report.txt || failed=1; \
	[ $$failed -eq 0 ] && echo "clock-tree-report: pass, $(CLOCK_WORK)/report.txt" \
	  || { echo "clock-tree-report: FAIL"; exit 1; }
