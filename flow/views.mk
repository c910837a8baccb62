# Hand-off views

VIEWS ?= build/views

# The chip's final layout and GDS, release 1.3's unless a release's targets
# name their own, and the suffix of the views' build stamps
VIEW_TOP_LAYOUT ?= $(MELANITE)/eco
VIEW_TOP_GDS ?= $(MELANITE_GDS)
VIEW_TOP_GDS_TARGET ?= melanite-gds
VIEW_STAMP ?=
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func bist shift
VIEW_LANE := $(VIEWS)/$(LANE_TOP)
VIEW_TOP := $(VIEWS)/$(CHIP_TOP)

.PHONY: handoff-views views-lane views-melanite views-readback views-readback-bad-input pad-table pad-table-check

handoff-views: views-readback views-readback-bad-input pad-table-check
	@echo "handoff-views: every view in $(VIEWS) was read back"

# Views of each corner. The pads' typical and fast Liberty are those at the
# core's supply, and the SRAMs' fast view is characterized at -55 C.
view_io_lib_slow_1p08V_125C := $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
view_io_lib_typ_1p20V_25C := $(PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
view_io_lib_fast_1p32V_m40C := $(PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
view_lane_libs_slow_1p08V_125C := $(LANE_SLOW_LIBS)
view_lane_libs_typ_1p20V_25C := $(LANE_TYP_LIBS)
view_lane_libs_fast_1p32V_m40C := $(LANE_FAST_LIBS)
view_top_libs = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(view_io_lib_$(1)) $(VIEW_LANE)/$(LANE_TOP)_$(1).lib

# Constraints of each mode, as sign-off reads them
view_lane_sdc = constraints/lane/$(1).sdc constraints/lane/boundary.sdc constraints/lane/ports.sdc
view_top_sdc = constraints/melanite/$(1).sdc

# SDF of each corner, timed in the functional mode. It is written in OpenSTA,
# as the flat timing is, because the router's own SDF differs from it
# (*Tools*, section Notes).
VIEW_SDF_MODE := func
write_sdf = VIEW_TOP=$(strip $(1)) VIEW_NETLIST=$(strip $(2)) VIEW_LIBS='$(strip $(3))' VIEW_SPEF=$(strip $(4)) \
	VIEW_SDC=$(strip $(5)) VIEW_SDF=$(strip $(6)) sta -no_splash -threads $(THREADS) -exit flow/views/sdf.tcl > $(7) 2>&1 \
	&& grep -q '^views: wrote' $(7)
lane_sdf = $(call write_sdf,$(LANE_TOP),$(VIEW_LANE)/$(LANE_TOP).v,$(view_lane_libs_$(1)),$(VIEW_LANE)/$(LANE_TOP)_$(1).spef, \
	$(VIEW_LANE)/$(LANE_TOP)_$(VIEW_SDF_MODE).sdc,$(VIEW_LANE)/$(LANE_TOP)_$(1).sdf,$(VIEW_LANE)/logs/sdf_$(1).log)
top_sdf = $(call write_sdf,$(CHIP_TOP),$(VIEW_TOP)/$(CHIP_TOP).v,$(call view_top_libs,$(1)),$(VIEW_TOP)/$(CHIP_TOP)_$(1).spef, \
	$(VIEW_TOP)/$(CHIP_TOP)_$(VIEW_SDF_MODE).sdc,$(VIEW_TOP)/$(CHIP_TOP)_$(1).sdf,$(VIEW_TOP)/logs/sdf_$(1).log)

# Lane views: the abstract, timing views, SPEF and netlist of the abstract
# step, the GDS and DEF, each mode's constraints written on the final lane,
# and each corner's SDF
VIEW_LANE_FILES := $(addprefix $(VIEW_LANE)/,$(LANE_TOP).gds $(LANE_TOP).def $(LANE_TOP).lef $(LANE_TOP).v \
	$(foreach corner,$(VIEW_CORNERS),$(LANE_TOP)_$(corner).lib $(LANE_TOP)_$(corner).spef $(LANE_TOP)_$(corner).sdf) \
	$(foreach mode,$(VIEW_MODES),$(LANE_TOP)_$(mode).sdc))
VIEW_LANE_INPUTS := $(LANE_GDS) $(LANE_ABSTRACT)/$(LANE_TOP).lef $(LANE_ABSTRACT)/$(LANE_TOP).v $(LANE)/eco.odb $(LANE)/eco.def \
	$(foreach corner,$(VIEW_CORNERS),$(LANE_ABSTRACT)/$(LANE_TOP)_$(corner).lib $(LANE_ABSTRACT)/$(LANE_TOP)_$(corner).spef) \
	$(wildcard constraints/lane/*.sdc) flow/lib/flow.tcl flow/views/sdc.tcl flow/views/sdf.tcl $(LANE_SLOW_LIBS) $(LANE_TYP_LIBS) $(LANE_FAST_LIBS)
views-lane: lane-abstract lane-gds
	@if $(call unchanged,views-$(LANE_TOP)$(VIEW_STAMP),$(VIEW_LANE_INPUTS),$(VIEW_LANE_FILES),); then \
	  echo "views-lane: up to date"; \
	else \
	  echo "views-lane: collecting the lane's views in $(VIEW_LANE)"; \
	  rm -rf $(VIEW_LANE) && mkdir -p $(VIEW_LANE)/logs; \
	  cp $(LANE_GDS) $(LANE_ABSTRACT)/$(LANE_TOP).lef $(LANE_ABSTRACT)/$(LANE_TOP).v $(VIEW_LANE)/; \
	  cp $(LANE)/eco.def $(VIEW_LANE)/$(LANE_TOP).def; \
	  for corner in $(VIEW_CORNERS); do \
	    cp $(LANE_ABSTRACT)/$(LANE_TOP)_$$corner.lib $(LANE_ABSTRACT)/$(LANE_TOP)_$$corner.spef $(VIEW_LANE)/; \
	  done; \
	  $(foreach mode,$(VIEW_MODES),echo "views-lane: constraints of $(mode)"; \
	    VIEW_DB=$(LANE)/eco.odb VIEW_MODE_SDC='$(call view_lane_sdc,$(mode))' VIEW_SDC=$(VIEW_LANE)/$(LANE_TOP)_$(mode).sdc \
	    FLOW_LIBS='$(LANE_SLOW_LIBS)' $(call layout,flow/views/sdc.tcl,$(VIEW_LANE)/logs/sdc_$(mode).log) \
	    || $(call show_log,views-lane $(mode),$(VIEW_LANE)/logs/sdc_$(mode).log);) \
	  $(foreach corner,$(VIEW_CORNERS),echo "views-lane: SDF at $(corner)"; \
	    $(call lane_sdf,$(corner)) || $(call show_log,views-lane SDF $(corner),$(VIEW_LANE)/logs/sdf_$(corner).log);) \
	  $(call record,views-$(LANE_TOP)$(VIEW_STAMP),$(VIEW_LANE_INPUTS),); \
	fi

# Chip views: the GDS with seal ring and fill, the final netlist and DEF, the
# final database extracted at each corner with the flow's rules, each mode's
# constraints and each corner's SDF. Every port's pin lies on its pad's bond
# pin with no wire of the router, so the extraction reports those nets open.
# It keeps them, and any other open net or fault of the extraction stops the
# build.
VIEW_TOP_FILES := $(addprefix $(VIEW_TOP)/,$(CHIP_TOP).gds $(CHIP_TOP).def $(CHIP_TOP).v \
	$(foreach corner,$(VIEW_CORNERS),$(CHIP_TOP)_$(corner).spef $(CHIP_TOP)_$(corner).sdf) \
	$(foreach mode,$(VIEW_MODES),$(CHIP_TOP)_$(mode).sdc))
VIEW_TOP_INPUTS := $(VIEW_TOP_GDS) $(VIEW_TOP_LAYOUT).odb $(VIEW_TOP_LAYOUT).v $(VIEW_TOP_LAYOUT).def $(MELANITE_SDC_FILES) \
	flow/lib/flow.tcl flow/views/extract.tcl flow/views/sdc.tcl flow/views/sdf.tcl $(EXTRACTION_RULES) \
	$(foreach corner,$(VIEW_CORNERS),$(call view_top_libs,$(corner)))
views-melanite: $(VIEW_TOP_GDS_TARGET) views-lane
	@if $(call unchanged,views-$(CHIP_TOP)$(VIEW_STAMP),$(VIEW_TOP_INPUTS),$(VIEW_TOP_FILES),); then \
	  echo "views-melanite: up to date"; \
	else \
	  echo "views-melanite: collecting the chip's views in $(VIEW_TOP)"; \
	  rm -rf $(VIEW_TOP) && mkdir -p $(VIEW_TOP)/logs; \
	  cp $(VIEW_TOP_GDS) $(VIEW_TOP)/$(CHIP_TOP).gds; \
	  cp $(VIEW_TOP_LAYOUT).v $(VIEW_TOP)/$(CHIP_TOP).v; \
	  cp $(VIEW_TOP_LAYOUT).def $(VIEW_TOP)/$(CHIP_TOP).def; \
	  sed -n 's/^    - \([^ ]*\) + NET .*/\1/p' $(VIEW_TOP_LAYOUT).def > $(VIEW_TOP)/logs/ports.txt; \
	  $(foreach corner,$(VIEW_CORNERS),echo "views-melanite: extracting at $(corner)"; \
	    VIEW_DB=$(VIEW_TOP_LAYOUT).odb VIEW_SPEF=$(VIEW_TOP)/$(CHIP_TOP)_$(corner).spef FLOW_RCX=$(EXTRACTION_RULES) FLOW_LEFS='$(TECH_LEF)' \
	    FLOW_LIBS='$(call view_top_libs,$(corner))' $(call layout,flow/views/extract.tcl,$(VIEW_TOP)/logs/extract_$(corner).log) \
	    || $(call show_log,views-melanite $(corner),$(VIEW_TOP)/logs/extract_$(corner).log); \
	    faults=$$(grep '\[\(WARNING\|ERROR\) RCX' $(VIEW_TOP)/logs/extract_$(corner).log \
	      | sed -n '/RCX-0570\] Net .* is open/!p; s/.*RCX-0570\] Net \(.*\) is open.*/\1/p' \
	      | grep -vxF -f $(VIEW_TOP)/logs/ports.txt || true); \
	    [ -z "$$faults" ] || { echo "views-melanite: extraction faults beyond the port nets at $(corner):"; \
	      echo "$$faults" | head -20; exit 1; }; \
	    echo "views-melanite: $$(grep -c 'RCX-0570' $(VIEW_TOP)/logs/extract_$(corner).log) port nets open at their bond pins, no other fault";) \
	  $(foreach mode,$(VIEW_MODES),echo "views-melanite: constraints of $(mode)"; \
	    VIEW_DB=$(VIEW_TOP_LAYOUT).odb VIEW_MODE_SDC='$(call view_top_sdc,$(mode))' VIEW_SDC=$(VIEW_TOP)/$(CHIP_TOP)_$(mode).sdc \
	    FLOW_LIBS='$(call view_top_libs,slow_1p08V_125C)' $(call layout,flow/views/sdc.tcl,$(VIEW_TOP)/logs/sdc_$(mode).log) \
	    || $(call show_log,views-melanite $(mode),$(VIEW_TOP)/logs/sdc_$(mode).log);) \
	  $(foreach corner,$(VIEW_CORNERS),echo "views-melanite: SDF at $(corner)"; \
	    $(call top_sdf,$(corner)) || $(call show_log,views-melanite SDF $(corner),$(VIEW_TOP)/logs/sdf_$(corner).log);) \
	  $(call record,views-$(CHIP_TOP)$(VIEW_STAMP),$(VIEW_TOP_INPUTS),); \
	fi

# Read-back of every view once: the abstract and the Liberty by the timer,
# each netlist with its SPEF at every corner and with each mode's
# constraints, each SDF on its netlist, each DEF by the layout tool against
# its database, and each GDS by the viewer against its outline, the chip's
# also over its keep-out
VIEW_READBACK := $(VIEWS)/readback/$(CHIP_TOP)
VIEW_READBACK_SCRIPTS := flow/views/read_abstract.tcl flow/views/read_netlist.tcl flow/views/read_gds.py \
	flow/views/read_sdf.tcl flow/views/read_def.tcl $(MELANITE_PART)
VIEW_READBACK_INPUTS := $(VIEW_LANE_FILES) $(VIEW_TOP_FILES) $(VIEW_READBACK_SCRIPTS) $(LANE)/eco.odb $(VIEW_TOP_LAYOUT).odb
view_lane_netlist_libs = $(view_lane_libs_$(1)) $(VIEW_LANE)/$(LANE_TOP)_$(1).lib
readback = { $(2) > $(VIEW_READBACK)/$(1).log 2>&1 && grep '^readback: pass' $(VIEW_READBACK)/$(1).log; } \
	|| { echo "readback: FAIL: $(1), last lines of $(VIEW_READBACK)/$(1).log:"; tail -n 5 $(VIEW_READBACK)/$(1).log; failed=1; }
read_abstract = VIEW_TOP=$(LANE_TOP) VIEW_TECH_LEF=$(TECH_LEF) VIEW_LEF=$(1) VIEW_DEF=$(LANE)/eco.def \
	VIEW_LIBS='$(foreach corner,$(VIEW_CORNERS),$(VIEW_LANE)/$(LANE_TOP)_$(corner).lib)' \
	openroad -no_init -no_splash -exit flow/views/read_abstract.tcl
read_netlist = VIEW_TOP=$(1) VIEW_NETLIST=$(2) VIEW_LIBS='$(3)' $(4) sta -no_splash -threads $(THREADS) -exit flow/views/read_netlist.tcl
read_sdf = VIEW_TOP=$(1) VIEW_NETLIST=$(2) VIEW_LIBS='$(strip $(3))' VIEW_SDF=$(strip $(4)) $(5) \
	sta -no_splash -threads $(THREADS) -exit flow/views/read_sdf.tcl
lane_read_sdf = $(call read_sdf,$(LANE_TOP),$(VIEW_LANE)/$(LANE_TOP).v,$(view_lane_libs_$(1)),$(or $(2),$(VIEW_LANE)/$(LANE_TOP)_$(1).sdf))
top_read_sdf = $(call read_sdf,$(CHIP_TOP),$(VIEW_TOP)/$(CHIP_TOP).v,$(call view_top_libs,$(1)),$(VIEW_TOP)/$(CHIP_TOP)_$(1).sdf, \
	VIEW_BLOCK=$(LANE_TOP))

VIEW_TOP_LEFS = $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(VIEW_LANE)/$(LANE_TOP).lef

# DEF read-back in two sessions of the layout tool, the database's first:
# $(call read_def,LOG,DATABASE,DEF,LEFS), where LOG.log gets the verdict
read_def = VIEW_DB=$(2) VIEW_FIGURES=$(1)_database.txt $(call layout,flow/views/read_def.tcl,$(1)_database.log) \
	&& VIEW_DEF=$(3) VIEW_LEFS='$(strip $(4))' VIEW_FIGURES=$(1)_database.txt $(call layout,flow/views/read_def.tcl,$(1).log)
readback_def = { $(call read_def,$(VIEW_READBACK)/$(1),$(2),$(3),$(4)) && grep '^readback: pass' $(VIEW_READBACK)/$(1).log; } \
	|| { echo "readback: FAIL: $(1), last lines of its logs:"; tail -n 5 $(VIEW_READBACK)/$(1)_database.log $(VIEW_READBACK)/$(1).log 2>&1 || true; failed=1; }
views-readback: views-lane views-melanite
	@if $(call unchanged,views-readback-$(CHIP_TOP)$(VIEW_STAMP),$(VIEW_READBACK_INPUTS),$(VIEW_READBACK)/summary.txt,); then \
	  echo "views-readback: up to date (passed)"; \
	else \
	  echo "views-readback: reading every view back"; \
	  rm -rf $(VIEW_READBACK) && mkdir -p $(VIEW_READBACK); \
	  failed=0; \
	  $(call readback,lane_abstract,$(call read_abstract,$(VIEW_LANE)/$(LANE_TOP).lef)); \
	  $(call readback,lane_gds,$${PYTHON_EXE:-python3} flow/views/read_gds.py --gds $(VIEW_LANE)/$(LANE_TOP).gds --top $(LANE_TOP) \
	    --lef $(VIEW_LANE)/$(LANE_TOP).lef); \
	  $(call readback,melanite_gds,$${PYTHON_EXE:-python3} flow/views/read_gds.py --gds $(VIEW_TOP)/$(CHIP_TOP).gds --top $(CHIP_TOP) \
	    --def $(VIEW_TOP_LAYOUT).def --block $(LANE_TOP) --block-lef $(VIEW_LANE)/$(LANE_TOP).lef --keepout $(MELANITE_PART)); \
	  $(foreach corner,$(VIEW_CORNERS), \
	    $(call readback,lane_spef_$(corner),$(call read_netlist,$(LANE_TOP),$(VIEW_LANE)/$(LANE_TOP).v, \
	      $(view_lane_libs_$(corner)),VIEW_SPEF=$(VIEW_LANE)/$(LANE_TOP)_$(corner).spef)); \
	    $(call readback,melanite_spef_$(corner),$(call read_netlist,$(CHIP_TOP),$(VIEW_TOP)/$(CHIP_TOP).v, \
	      $(call view_top_libs,$(corner)),VIEW_SPEF=$(VIEW_TOP)/$(CHIP_TOP)_$(corner).spef));) \
	  $(foreach mode,$(VIEW_MODES), \
	    $(call readback,lane_sdc_$(mode),$(call read_netlist,$(LANE_TOP),$(VIEW_LANE)/$(LANE_TOP).v,$(LANE_SLOW_LIBS), \
	      VIEW_SPEF=$(VIEW_LANE)/$(LANE_TOP)_slow_1p08V_125C.spef VIEW_SDC=$(VIEW_LANE)/$(LANE_TOP)_$(mode).sdc)); \
	    $(call readback,melanite_sdc_$(mode),$(call read_netlist,$(CHIP_TOP),$(VIEW_TOP)/$(CHIP_TOP).v, \
	      $(call view_top_libs,slow_1p08V_125C),VIEW_SPEF=$(VIEW_TOP)/$(CHIP_TOP)_slow_1p08V_125C.spef \
	      VIEW_SDC=$(VIEW_TOP)/$(CHIP_TOP)_$(mode).sdc));) \
	  $(foreach corner,$(VIEW_CORNERS), \
	    $(call readback,lane_sdf_$(corner),$(call lane_read_sdf,$(corner))); \
	    $(call readback,melanite_sdf_$(corner),$(call top_read_sdf,$(corner)));) \
	  $(call readback_def,lane_def,$(LANE)/eco.odb,$(VIEW_LANE)/$(LANE_TOP).def,$(LANE_LEFS)); \
	  $(call readback_def,melanite_def,$(VIEW_TOP_LAYOUT).odb,$(VIEW_TOP)/$(CHIP_TOP).def,$(VIEW_TOP_LEFS)); \
	  grep -h '^readback: \(pass\|FAIL\)' $(VIEW_READBACK)/*.log > $(VIEW_READBACK)/summary.txt || true; \
	  echo "views-readback: $$(grep -c ': pass' $(VIEW_READBACK)/summary.txt) passed, $$(grep -c ': FAIL' $(VIEW_READBACK)/summary.txt) failed"; \
	  [ $$failed -eq 0 ] || { rm -f $(VIEW_READBACK)/summary.txt; echo "views-readback: FAIL"; exit 1; }; \
	  $(call record,views-readback-$(CHIP_TOP)$(VIEW_STAMP),$(VIEW_READBACK_INPUTS),); \
	fi

# The read-back, seen to fail on bad copies of the lane's views: an abstract
# whose SIZE is 1 um wider than the lane (LEF and GDS read-backs), an SDF
# with one instance renamed, a DEF without one filler cell and a DEF whose
# die is 1 um wider. Each case must fail with its own message.
VIEW_BAD_INPUT := $(VIEWS)/bad_input/$(LANE_TOP)
VIEW_BAD_SDF := $(VIEW_BAD_INPUT)/$(LANE_TOP)_slow_1p08V_125C.sdf
bad_input_case = $(2) && status=0 || status=$$?; \
	grep '^readback: FAIL' $(VIEW_BAD_INPUT)/$(1).log || true; \
	if [ $$status -ne 0 ] && grep -q '^readback: FAIL: .*$(3)' $(VIEW_BAD_INPUT)/$(1).log; then \
	  echo "views-readback-bad-input: pass: the $(1) read-back refuses $(4)"; \
	else \
	  echo "views-readback-bad-input: FAIL: the $(1) read-back took $(4)"; failed=1; \
	fi
bad_def = VIEW_DEF=$(VIEW_BAD_INPUT)/$(1).def VIEW_LEFS='$(LANE_LEFS)' VIEW_FIGURES=$(VIEW_BAD_INPUT)/database.txt \
	$(call layout,flow/views/read_def.tcl,$(VIEW_BAD_INPUT)/$(1).log)
views-readback-bad-input: views-lane
	@rm -rf $(VIEW_BAD_INPUT) && mkdir -p $(VIEW_BAD_INPUT)
	@awk '$$1 == "SIZE" && !done { $$2 = sprintf("%.2f", $$2 + 1.0); done = 1 } { print }' $(VIEW_LANE)/$(LANE_TOP).lef \
	  > $(VIEW_BAD_INPUT)/$(LANE_TOP).lef
	@grep -m1 'SIZE' $(VIEW_LANE)/$(LANE_TOP).lef $(VIEW_BAD_INPUT)/$(LANE_TOP).lef
	@awk '/^ *\(INSTANCE [^)]/ && !done { sub(/\)$$/, "_renamed)"); done = 1 } { print }' $(VIEW_LANE)/$(LANE_TOP)_slow_1p08V_125C.sdf \
	  > $(VIEW_BAD_SDF)
	@diff $(VIEW_LANE)/$(LANE_TOP)_slow_1p08V_125C.sdf $(VIEW_BAD_SDF) > $(VIEW_BAD_INPUT)/sdf.diff || true
	@grep INSTANCE $(VIEW_BAD_INPUT)/sdf.diff
	@awk '/^    - FILLER_/ && !done { done = 1; next } $$1 == "COMPONENTS" { $$2 = $$2 - 1 } { print }' $(VIEW_LANE)/$(LANE_TOP).def \
	  > $(VIEW_BAD_INPUT)/missing_cell.def
	@awk '/^DIEAREA/ && !done { $$7 = $$7 + 1000; done = 1 } { print }' $(VIEW_LANE)/$(LANE_TOP).def > $(VIEW_BAD_INPUT)/wide_die.def
	@grep -h '^COMPONENTS\|^DIEAREA' $(VIEW_LANE)/$(LANE_TOP).def $(VIEW_BAD_INPUT)/missing_cell.def $(VIEW_BAD_INPUT)/wide_die.def
	@VIEW_DB=$(LANE)/eco.odb VIEW_FIGURES=$(VIEW_BAD_INPUT)/database.txt $(call layout,flow/views/read_def.tcl,$(VIEW_BAD_INPUT)/database.log) \
	  || $(call show_log,views-readback-bad-input database,$(VIEW_BAD_INPUT)/database.log)
	@failed=0; \
	$(call bad_input_case,abstract,$(call read_abstract,$(VIEW_BAD_INPUT)/$(LANE_TOP).lef) > $(VIEW_BAD_INPUT)/abstract.log 2>&1,SIZE,the wrong SIZE); \
	$(call bad_input_case,gds,$${PYTHON_EXE:-python3} flow/views/read_gds.py --gds $(VIEW_LANE)/$(LANE_TOP).gds --top $(LANE_TOP) \
	  --lef $(VIEW_BAD_INPUT)/$(LANE_TOP).lef > $(VIEW_BAD_INPUT)/gds.log 2>&1,LEF outline,the wrong SIZE); \
	$(call bad_input_case,sdf,$(call lane_read_sdf,slow_1p08V_125C,$(VIEW_BAD_SDF)) > $(VIEW_BAD_INPUT)/sdf.log 2>&1,match nothing,the renamed instance); \
	$(call bad_input_case,missing_cell,$(call bad_def,missing_cell),has instances,the DEF without a filler cell); \
	$(call bad_input_case,wide_die,$(call bad_def,wide_die),has die,the wider die); \
	[ $$failed -eq 0 ]

# Pad table of the interface document, from the chip's final DEF
# HR keeps Melanite-CP's leads on its own die, so its places are not compared
PAD_TABLE_ARGS = --def $(VIEW_TOP_LAYOUT).def --lef $(IO_LEF) --doc doc/interface.rst $(if $(filter melanite,$(CHIP_TOP)),,--order-only)
pad-table:
	python3 scripts/pad_table.py $(PAD_TABLE_ARGS) --update

pad-table-check: $(VIEW_TOP_LAYOUT).odb
	python3 scripts/pad_table.py $(PAD_TABLE_ARGS)
