# Speed grade timing

# The final layouts at another core and link period, from a copy of the
# constraints. The inputs default to this checkout's build.
SPEED_PERIOD ?= 8.0
SPEED_MARGIN ?= 1.0
SPEED_OUT ?= build/speed_grade/$(CHIP_TOP)
SPEED_TOP_NETLIST ?= build/signoff/$(CHIP_TOP)/layout/final.v
SPEED_TOP_SPEF ?= build/signoff/$(CHIP_TOP)/parasitics/%.spef
SPEED_LANE_NETLIST ?= $(LANE)/eco.v
SPEED_LANE_VIEWS ?= $(LANE_ABSTRACT)
SPEED_LANE_REPORT ?= build/signoff/$(LANE_TOP)/report.json
SPEED_TOP_REPORT ?= build/signoff/$(CHIP_TOP)/report.json
SPEED_MODES := func bist shift
SPEED_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SPEED_WORK = $(SPEED_OUT)/period_$(SPEED_PERIOD)

# Libraries of each corner. The cells are the PDK's, which sign-off reads,
# and the SRAMs' fast views are characterized at -55 C.
speed_cells = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib
speed_srams = $(foreach macro,$(LANE_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(1).lib)
speed_io_slow_1p08V_125C := $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
speed_io_typ_1p20V_25C := $(PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
speed_io_fast_1p32V_m40C := $(PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
speed_sram_corner_slow_1p08V_125C := slow_1p08V_125C
speed_sram_corner_typ_1p20V_25C := typ_1p20V_25C
speed_sram_corner_fast_1p32V_m40C := fast_1p32V_m55C
speed_lane_libs = $(call speed_cells,$(1)) $(call speed_srams,$(speed_sram_corner_$(1)))
speed_top_libs = $(call speed_cells,$(1)) $(speed_io_$(1)) $(SPEED_LANE_VIEWS)/$(LANE_TOP)_$(1).lib
speed_flat_libs = $(call speed_cells,$(1)) $(speed_io_$(1)) $(call speed_srams,$(speed_sram_corner_$(1)))

# One session: $(call speed_session,LEVEL,MODE,CORNER,LIBS,NETLISTS,SDC,SPEF,LANE_SPEF,PATHS)
speed_session = SPEED_TOP_MODULE=$(CHIP_TOP) SPEED_LANE_MODULE=$(LANE_TOP) SPEED_LEVEL=$(1) SPEED_MODE=$(2) SPEED_CORNER=$(3) SPEED_LIBS='$(strip $(4))' \
	SPEED_NETLISTS='$(strip $(5))' SPEED_SDC='$(strip $(6))' SPEED_SDC_ROOT=$(abspath $(SPEED_WORK)) \
	SPEED_SPEF='$(strip $(7))' SPEED_LANE_SPEF='$(strip $(8))' SPEED_OUT=$(SPEED_WORK)/$(1)/$(2)/$(3) \
	SPEED_PATHS='$(strip $(9))' SPEED_MARGIN=$(SPEED_MARGIN) \
	sta -no_splash -threads $(THREADS) -exit scripts/speed_grade_timing.tcl \
	> $(SPEED_WORK)/$(1).$(2).$(3)$(if $(9),.paths).log 2>&1 \
	|| { echo "speed-grade-timing: $(1) $(2) $(3) stopped:"; grep -v '^Warning' $(SPEED_WORK)/$(1).$(2).$(3)$(if $(9),.paths).log | tail -3; failed=1; }

# All three levels of a mode and corner: $(call speed_levels,MODE,CORNER,PATHS)
speed_levels = \
	$(call speed_session,lane,$(1),$(2),$(call speed_lane_libs,$(2)),$(SPEED_LANE_NETLIST), \
	  constraints/lane/$(1).sdc constraints/lane/boundary.sdc constraints/lane/ports.sdc, \
	  $(SPEED_LANE_VIEWS)/$(LANE_TOP)_$(2).spef,,$(if $(3),$(SPEED_WORK)/lane/$(1)/$(2)/worst_paths.tsv)); \
	$(call speed_session,top,$(1),$(2),$(call speed_top_libs,$(2)),$(SPEED_TOP_NETLIST), \
	  constraints/melanite/$(1).sdc,$(patsubst %,$(SPEED_TOP_SPEF),$(2)),,$(if $(3),$(SPEED_WORK)/top/$(1)/$(2)/worst_paths.tsv)); \
	$(call speed_session,flat,$(1),$(2),$(call speed_flat_libs,$(2)),$(SPEED_LANE_NETLIST) $(SPEED_TOP_NETLIST), \
	  constraints/melanite/$(1).sdc,$(patsubst %,$(SPEED_TOP_SPEF),$(2)),$(SPEED_LANE_VIEWS)/$(LANE_TOP)_$(2).spef, \
	  $(if $(3),$(SPEED_WORK)/flat/$(1)/$(2)/worst_paths.tsv))

.PHONY: speed-grade-timing
speed-grade-timing:
	@rm -rf $(SPEED_WORK) && mkdir -p $(SPEED_WORK); failed=0; \
	echo "speed-grade-timing: constraints at $(SPEED_PERIOD) ns in $(SPEED_WORK)"; \
	python3 scripts/speed_grade_constraints.py --out $(SPEED_WORK) --period $(SPEED_PERIOD) \
	  --list $(SPEED_WORK)/substitutions.txt > $(SPEED_WORK)/constraints.log \
	  || { cat $(SPEED_WORK)/constraints.log; exit 1; }; \
	tail -n 1 $(SPEED_WORK)/constraints.log; \
	$(foreach mode,$(SPEED_MODES),$(foreach corner,$(SPEED_CORNERS), \
	  echo "speed-grade-timing: $(mode) at $(corner)"; \
	  $(call speed_levels,$(mode),$(corner));)) \
	echo "speed-grade-timing: grouping the failing paths"; \
	python3 scripts/speed_grade_paths.py causes --work $(SPEED_WORK) --modes $(SPEED_MODES) \
	  --corners $(SPEED_CORNERS) || failed=1; \
	$(foreach mode,$(SPEED_MODES),$(foreach corner,$(SPEED_CORNERS), \
	  echo "speed-grade-timing: worst paths of each cause, $(mode) at $(corner)"; \
	  $(call speed_levels,$(mode),$(corner),paths);)) \
	python3 scripts/speed_grade_paths.py summary --work $(SPEED_WORK) --modes $(SPEED_MODES) \
	  --corners $(SPEED_CORNERS) --period $(SPEED_PERIOD) --margin $(SPEED_MARGIN) \
	  --signoff lane=$(SPEED_LANE_REPORT) top=$(SPEED_TOP_REPORT) \
	  --report $(SPEED_WORK)/report.txt || failed=1; \
	[ $$failed -eq 0 ] && echo "speed-grade-timing: done, $(SPEED_WORK)/report.txt" \
	  || { echo "speed-grade-timing: FAIL"; exit 1; }
