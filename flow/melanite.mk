# Melanite chip top

# Every name follows the part's chip top, CHIP_TOP, and the lane it places,
# LANE_TOP: melanite with lane, melanite_hr with lane_hr
MELANITE := build/$(CHIP_TOP)
MELANITE_DESIGN := $(if $(filter melanite,$(CHIP_TOP)),design.json,designs/$(CHIP_TOP).json)

# The layout reads the flow platform's technology, cell and pad views, the
# ones that sign-off reads the DEF with
MELANITE_TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
MELANITE_CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
IO_LEF := $(PLATFORM)/lef/sg13g2_io.lef
IO_SLOW_LIB := $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# The lane is hardened, so the top reads its abstract and timing views. A
# trial floorplan can name a folder with views of a planned outline.
MELANITE_LANE_VIEWS ?= $(LANE)/abstract
MELANITE_LANE_LEF := $(MELANITE_LANE_VIEWS)/$(LANE_TOP).lef
MELANITE_LANE_LIB := $(MELANITE_LANE_VIEWS)/$(LANE_TOP)_slow_1p08V_125C.lib

MELANITE_LEFS := $(MELANITE_TECH_LEF) $(MELANITE_CELL_LEF) $(IO_LEF) $(MELANITE_LANE_LEF)
MELANITE_SLOW_LIBS := $(CELL_SLOW_LIB) $(IO_SLOW_LIB) $(MELANITE_LANE_LIB)
MELANITE_FAST_LIBS := $(CELL_FAST_LIB) $(PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(MELANITE_LANE_VIEWS)/$(LANE_TOP)_fast_1p32V_m40C.lib

# The top's RTL from the design description, without the lane's files: the
# lane stays a black box, taken from its timing view. The include folders
# hold the body that both parts' top modules share.
MELANITE_RTL ?= $(filter-out rtl/lane/%,$(call design_list,$(MELANITE_DESIGN),files))
MELANITE_INC ?= $(call design_list,$(MELANITE_DESIGN),inc)
MELANITE_HEADERS := $(filter-out rtl/lane/%,$(wildcard $(addsuffix /*.svh,$(MELANITE_INC))))
MELANITE_SDC_FILES := $(wildcard constraints/melanite/*.sdc)
MELANITE_FUNC_SDC := constraints/melanite/func.sdc
MELANITE_PART := flow/melanite/$(CHIP_TOP).tcl
MELANITE_FLOW := flow/lib/flow.tcl flow/lib/scan.tcl flow/melanite/setup.tcl $(MELANITE_PART)
MELANITE_NETLIST := $(MELANITE)/synth/$(CHIP_TOP).v

melanite_flow_env = FLOW_TOP=$(CHIP_TOP) FLOW_LANE=$(LANE_TOP) FLOW_LEFS='$(MELANITE_LEFS)' FLOW_LIBS='$(MELANITE_SLOW_LIBS)' \
	FLOW_SDC='$(MELANITE_FUNC_SDC)' FLOW_RC='$(WIRE_RC)' FLOW_RCX='$(EXTRACTION_RULES)' \
	FLOW_OUT='$(MELANITE)' FLOW_NETLIST='$(MELANITE_NETLIST)'

.PHONY: melanite-synth melanite-floorplan melanite-pdn melanite-place melanite-picture \
	melanite-check melanite-early clean-melanite melanite-cts melanite-route melanite-eco melanite-gds \
	melanite-routed-picture melanite-final-check melanite-flat-timing melanite-signoff-backend melanite-signoff

# Synthesis at the slow corner
MELANITE_BASE_DEFINES :=
MELANITE_SYNTH_INPUTS := $(MELANITE_RTL) $(MELANITE_HEADERS) $(MELANITE_SDC_FILES) tools/synth.tcl tools/cell_counts.awk \
	$(MELANITE_SLOW_LIBS) $(MELANITE_LEFS)
MELANITE_SYNTH_SETTINGS := $(DONT_USE) $(THREADS) $(MELANITE_BASE_DEFINES) $(MELANITE_INC)
melanite-synth: $(MELANITE_NETLIST)
	@cat $(MELANITE)/synth/$(CHIP_TOP).counts.txt
$(MELANITE_NETLIST): SYNTH_LIBS := $(MELANITE_SLOW_LIBS)
$(MELANITE_NETLIST): SYNTH_LEFS := $(MELANITE_LEFS)
$(MELANITE_NETLIST): $(MELANITE_LANE_LEF) FORCE
	@if $(call unchanged,$(CHIP_TOP)-synth,$(MELANITE_SYNTH_INPUTS),$@,$(MELANITE_SYNTH_SETTINGS)); then \
	  echo "melanite-synth: $(CHIP_TOP) up to date"; \
	else \
	  echo "melanite-synth: synthesizing $(CHIP_TOP) from $(words $(MELANITE_RTL)) files, $(LANE_TOP) as a black box"; \
	  rm -rf $(MELANITE)/synth && mkdir -p $(MELANITE)/synth; \
	  start=$$(date +%s); \
	  $(call synthesize,$(CHIP_TOP),rst_n,$(MELANITE_RTL),$(MELANITE_FUNC_SDC),$@,$(MELANITE)/synth/stages,$(MELANITE)/synth/synth.log,$(MELANITE_BASE_DEFINES),$(MELANITE_INC)) \
	    || $(call show_log,melanite-synth,$(MELANITE)/synth/synth.log); \
	  $(call count_cells,$(MELANITE)/synth/$(CHIP_TOP).cells.txt,$(MELANITE)/synth/$(CHIP_TOP).counts.txt); \
	  echo "melanite-synth: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,$(CHIP_TOP)-synth,$(MELANITE_SYNTH_INPUTS),$(MELANITE_SYNTH_SETTINGS)); \
	fi

# Die, pad ring, lanes, keep-out, window region and output flops
MELANITE_FLOORPLAN_INPUTS := $(MELANITE_NETLIST) $(MELANITE_SDC_FILES) $(MELANITE_FLOW) \
	flow/melanite/floorplan.tcl flow/melanite/pads.tcl $(MELANITE_LEFS) $(MELANITE_SLOW_LIBS)
melanite-floorplan: $(MELANITE)/floorplan.odb
$(MELANITE)/floorplan.odb: $(MELANITE_NETLIST) FORCE
	@if $(call unchanged,$(CHIP_TOP)-floorplan,$(MELANITE_FLOORPLAN_INPUTS),$@ $(MELANITE)/floorplan.def,$(THREADS)); then \
	  echo "melanite-floorplan: up to date"; \
	else \
	  echo "melanite-floorplan: die, pads, lanes, keep-out and regions"; \
	  start=$$(date +%s); \
	  $(melanite_flow_env) $(call layout,flow/melanite/floorplan.tcl,$(MELANITE)/floorplan.log) \
	    || $(call show_log,melanite-floorplan,$(MELANITE)/floorplan.log); \
	  echo "melanite-floorplan: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,$(CHIP_TOP)-floorplan,$(MELANITE_FLOORPLAN_INPUTS),$(THREADS)); \
	fi

# Power grid
MELANITE_PDN_INPUTS := $(MELANITE)/floorplan.odb $(MELANITE_SDC_FILES) $(MELANITE_FLOW) flow/melanite/pdn.tcl \
	$(MELANITE_SLOW_LIBS)
melanite-pdn: $(MELANITE)/pdn.odb
$(MELANITE)/pdn.odb: $(MELANITE)/floorplan.odb FORCE
	@if $(call unchanged,$(CHIP_TOP)-pdn,$(MELANITE_PDN_INPUTS),$@ $(MELANITE)/pdn.def,$(THREADS)); then \
	  echo "melanite-pdn: up to date"; \
	else \
	  echo "melanite-pdn: core ring, straps and lane connections"; \
	  start=$$(date +%s); \
	  $(melanite_flow_env) $(call layout,flow/melanite/pdn.tcl,$(MELANITE)/pdn.log) \
	    || $(call show_log,melanite-pdn,$(MELANITE)/pdn.log); \
	  echo "melanite-pdn: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,$(CHIP_TOP)-pdn,$(MELANITE_PDN_INPUTS),$(THREADS)); \
	fi

# Supply sources of the sign-off configuration against the grid's joints
.PHONY: melanite-supply-sources
melanite-supply-sources: $(MELANITE)/pdn.odb
	python3 scripts/supply_sources.py $(MELANITE)/supply_sources.txt signoff/$(CHIP_TOP).toml

# Scan flops, global placement, chain segments, repair and detailed placement
MELANITE_PLACE_INPUTS := $(MELANITE)/pdn.odb $(MELANITE_SDC_FILES) $(MELANITE_FLOW) flow/melanite/place.tcl \
	$(MELANITE_SLOW_LIBS)
melanite-place: $(MELANITE)/place.odb
	@sed -n '/== report_wns/,/== report_check_types/p' $(MELANITE)/place.rpt | grep -v '^==' | grep .
$(MELANITE)/place.odb: $(MELANITE)/pdn.odb FORCE
	@if $(call unchanged,$(CHIP_TOP)-place,$(MELANITE_PLACE_INPUTS),$@ $(MELANITE)/place.def,$(THREADS)); then \
	  echo "melanite-place: up to date"; \
	else \
	  echo "melanite-place: scan flops, placement, chain segments and repair"; \
	  start=$$(date +%s); \
	  $(melanite_flow_env) $(call layout,flow/melanite/place.tcl,$(MELANITE)/place.log) \
	    || $(call show_log,melanite-place,$(MELANITE)/place.log); \
	  echo "melanite-place: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,$(CHIP_TOP)-place,$(MELANITE_PLACE_INPUTS),$(THREADS)); \
	fi

# Clock trees and repair against them
MELANITE_CTS_INPUTS := $(MELANITE)/place.odb $(MELANITE_SDC_FILES) $(MELANITE_FLOW) flow/melanite/cts.tcl \
	$(MELANITE_SLOW_LIBS)
melanite-cts: $(MELANITE)/cts.odb
	@sed -n '/== report_wns/,/== report_check_types/p' $(MELANITE)/cts.rpt | grep -v '^==' | grep .
$(MELANITE)/cts.odb: $(MELANITE)/place.odb FORCE
	@if $(call unchanged,$(CHIP_TOP)-cts,$(MELANITE_CTS_INPUTS),$@ $(MELANITE)/cts.def,$(THREADS)); then \
	  echo "melanite-cts: up to date"; \
	else \
	  echo "melanite-cts: output branch, clock trees and repair"; \
	  start=$$(date +%s); \
	  $(melanite_flow_env) $(call layout,flow/melanite/cts.tcl,$(MELANITE)/cts.log) \
	    || $(call show_log,melanite-cts,$(MELANITE)/cts.log); \
	  echo "melanite-cts: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,$(CHIP_TOP)-cts,$(MELANITE_CTS_INPUTS),$(THREADS)); \
	fi

# Lane edge diodes, global and detailed routing, fill cells
MELANITE_ROUTE_INPUTS := $(MELANITE)/cts.odb $(MELANITE_SDC_FILES) $(MELANITE_FLOW) flow/melanite/route.tcl \
	$(MELANITE_SLOW_LIBS)
melanite-route: $(MELANITE)/route.odb
	@sed -n '/== report_wns/,/== report_check_types/p' $(MELANITE)/route.rpt | grep -v '^==' | grep .
$(MELANITE)/route.odb: $(MELANITE)/cts.odb FORCE
	@if $(call unchanged,$(CHIP_TOP)-route,$(MELANITE_ROUTE_INPUTS),$@ $(MELANITE)/route.def,$(THREADS)); then \
	  echo "melanite-route: up to date"; \
	else \
	  echo "melanite-route: diodes, global and detailed routing"; \
	  start=$$(date +%s); \
	  $(melanite_flow_env) $(call layout,flow/melanite/route.tcl,$(MELANITE)/route.log) \
	    || $(call show_log,melanite-route,$(MELANITE)/route.log); \
	  echo "melanite-route: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,$(CHIP_TOP)-route,$(MELANITE_ROUTE_INPUTS),$(THREADS)); \
	fi

# Repairs on the routed database, with an optional change script, in the
# functional mode and then in scan shift at the slow corner, then hold alone
# in both modes at the fast corner
MELANITE_ECO ?=
MELANITE_ECO_INPUTS := $(MELANITE)/route.odb $(MELANITE_SDC_FILES) $(MELANITE_FLOW) flow/melanite/eco.tcl \
	$(MELANITE_SLOW_LIBS) $(MELANITE_FAST_LIBS) $(MELANITE_ECO)
melanite-eco: $(MELANITE)/eco.odb
	@sed -n '/== report_wns/,/== report_check_types/p' $(MELANITE)/eco.rpt | grep -v '^==' | grep .
$(MELANITE)/eco.odb: $(MELANITE)/route.odb FORCE
	@if $(call unchanged,$(CHIP_TOP)-eco,$(MELANITE_ECO_INPUTS),$@ $(MELANITE)/eco.def,$(THREADS)); then \
	  echo "melanite-eco: up to date"; \
	else \
	  echo "melanite-eco: change $(or $(MELANITE_ECO),none) and repairs on the routed top"; \
	  start=$$(date +%s); \
	  FLOW_ECO='$(MELANITE_ECO)' FLOW_ECO_FROM=route FLOW_ECO_TO=eco_func $(melanite_flow_env) \
	    $(call layout,flow/melanite/eco.tcl,$(MELANITE)/eco_func.log) || $(call show_log,melanite-eco,$(MELANITE)/eco_func.log); \
	  FLOW_ECO_FROM=eco_func FLOW_ECO_TO=eco_shift $(melanite_flow_env) FLOW_SDC=constraints/melanite/shift.sdc \
	    $(call layout,flow/melanite/eco.tcl,$(MELANITE)/eco_shift.log) || $(call show_log,melanite-eco shift,$(MELANITE)/eco_shift.log); \
	  FLOW_ECO_FROM=eco_shift FLOW_ECO_TO=eco_fast_func FLOW_HOLD_ONLY=1 FLOW_CORNER=fast \
	    $(melanite_flow_env) FLOW_LIBS='$(MELANITE_FAST_LIBS)' \
	    $(call layout,flow/melanite/eco.tcl,$(MELANITE)/eco_fast_func.log) || $(call show_log,melanite-eco fast func,$(MELANITE)/eco_fast_func.log); \
	  FLOW_ECO_FROM=eco_fast_func FLOW_ECO_TO=eco FLOW_HOLD_ONLY=1 FLOW_CORNER=fast \
	    $(melanite_flow_env) FLOW_LIBS='$(MELANITE_FAST_LIBS)' FLOW_SDC=constraints/melanite/shift.sdc \
	    $(call layout,flow/melanite/eco.tcl,$(MELANITE)/eco.log) || $(call show_log,melanite-eco fast shift,$(MELANITE)/eco.log); \
	  echo "melanite-eco: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,$(CHIP_TOP)-eco,$(MELANITE_ECO_INPUTS),$(THREADS)); \
	fi

# GDS of the chip: the final DEF streamed with the kit's cell and pad layouts
# and the lanes' own stream, the kit's seal ring at the die edge, and the
# kit's metal fill. Its Activ and GatPoly fill had not ended after 20 minutes
# on this die, so it is left out.
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
kit_klayout = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
MELANITE_GDS := $(MELANITE)/$(CHIP_TOP).gds
MELANITE_CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MELANITE_IO_GDS := $(PLATFORM)/gds/sg13g2_io.gds
MELANITE_GDS_INPUTS = flow/melanite/stream.py flow/melanite/fill.py $(MELANITE_PART) $(MELANITE_LEFS) \
	$(LANE_GDS) $(MELANITE_CELL_GDS) $(MELANITE_IO_GDS) $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map flow/lane/fill.py

# One layout to GDS: $(call melanite_stream,NAME,DEF,GDS,WORK)
melanite_stream = \
	if $(call unchanged,$(1),$(2) $(MELANITE_GDS_INPUTS),$(3),); then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): streaming $(2) with the lanes, seal ring and fill"; \
	  start=$$(date +%s); \
	  rm -rf $(4) && mkdir -p $(4); \
	  die=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ).*/\1 \2/p' $(2)); \
	  set -- $$die; \
	  $(kit_klayout) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$(( $$2 / 1000 )) -rd height=$$(( $$1 / 1000 )) \
	    -rd output=$(4)/sealring.gds > $(4)/sealring.log 2>&1 \
	    || $(call show_log,$(1) seal ring,$(4)/sealring.log); \
	  klayout -zz -r flow/melanite/stream.py -rd def_file=$(2) -rd out_file=$(4)/unfilled.gds \
	    -rd top=$(CHIP_TOP) -rd work_dir=$(4) -rd technology=$(PLATFORM)/sg13g2.lyt -rd map_file=$(PLATFORM)/sg13g2.map \
	    -rd lef_files='$(MELANITE_LEFS)' -rd block_files='$(LANE_GDS)' \
	    -rd gds_files='$(MELANITE_CELL_GDS) $(MELANITE_IO_GDS)' -rd seal_file=$(4)/sealring.gds \
	    > $(4)/stream.log 2>&1 || $(call show_log,$(1) stream,$(4)/stream.log); \
	  $${PYTHON_EXE:-python3} flow/melanite/fill.py $(4)/unfilled.gds $(3) --settings $(MELANITE_PART) \
	    --block $(LANE_TOP) --threads $(THREADS) > $(4)/fill.log 2>&1 || $(call show_log,$(1) fill,$(4)/fill.log); \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,$(1),$(2) $(MELANITE_GDS_INPUTS),); \
	fi

melanite-gds: $(MELANITE_GDS)
$(MELANITE_GDS): $(MELANITE)/eco.odb $(LANE_GDS) FORCE
	@$(call melanite_stream,$(CHIP_TOP)-gds,$(MELANITE)/eco.def,$@,$(MELANITE)/gds)

# Picture of the placed top
melanite-picture: $(MELANITE)/melanite_placed.png
$(MELANITE)/melanite_placed.png: $(MELANITE)/place.odb FORCE
	@if $(call unchanged,$(CHIP_TOP)-picture,$(MELANITE)/place.def flow/lib/picture.tcl,$@,); then \
	  echo "melanite-picture: up to date"; \
	else \
	  echo "melanite-picture: drawing $@"; \
	  FLOW_LEFS='$(MELANITE_LEFS)' PICTURE_DEF=$(MELANITE)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_init -no_splash -exit flow/lib/picture.tcl > $(MELANITE)/picture.log 2>&1 \
	    || $(call show_log,melanite-picture,$(MELANITE)/picture.log); \
	  $(call record,$(CHIP_TOP)-picture,$(MELANITE)/place.def flow/lib/picture.tcl,); \
	fi

# Floorplan and scan targets of the placed top, with every synchronizer
# first stage off the chains. The part's settings follow the common ones.
MELANITE_CHECK_ARGS = --level top --def $(MELANITE)/place.def --settings flow/melanite/setup.tcl $(MELANITE_PART) \
	--lef $(MELANITE_LEFS) $(LANE_MACRO_LEFS) --lane-def $(LANE)/place.def --pad-order doc/interface.rst --no-first-stages
melanite-check: $(MELANITE)/place.odb
	python3 scripts/check_floorplan.py $(MELANITE_CHECK_ARGS)

# Early sign-off of the constraints on the placed top
melanite-early: $(MELANITE)/place.odb
	signoff run signoff/$(CHIP_TOP).toml --early $(MELANITE)/place.def --out build/signoff/$(CHIP_TOP).early

clean-melanite:
	rm -rf $(MELANITE)/synth $(MELANITE)/*.odb $(MELANITE)/*.def $(MELANITE)/*.log $(MELANITE)/*.rpt \
	  $(MELANITE)/*.v $(MELANITE)/gds $(MELANITE)/flat $(MELANITE_GDS) $(STAMPS)/$(CHIP_TOP)-*

# Flat timing of the chip with both levels' final netlists and parasitics,
# each mode at the slow and the fast corner. The top's come from its
# sign-off run, the lane's from its hand-off views.
MELANITE_SIGNOFF_OUT ?= build/signoff/$(CHIP_TOP).backend
FLAT_LANE_NETLIST ?= $(LANE)/abstract/$(LANE_TOP).v
FLAT_LANE_SPEF_DIR ?= $(LANE)/abstract
FLAT_WORK ?= $(MELANITE)/flat
FLAT_SRAM_LIBS = $(foreach macro,$(LANE_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(1).lib)
flat_libs_slow_1p08V_125C = $(CELL_SLOW_LIB) $(IO_SLOW_LIB) $(call FLAT_SRAM_LIBS,slow_1p08V_125C)
flat_libs_fast_1p32V_m40C = $(CELL_FAST_LIB) $(PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(call FLAT_SRAM_LIBS,fast_1p32V_m55C)
melanite-flat-timing:
	@mkdir -p $(FLAT_WORK); failed=0; \
	for mode in func bist shift; do \
	  for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    libs="$(flat_libs_slow_1p08V_125C)"; [ $$corner = fast_1p32V_m40C ] && libs="$(flat_libs_fast_1p32V_m40C)"; \
	    FLAT_TOP=$(CHIP_TOP) FLAT_LANE=$(LANE_TOP) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    FLAT_SDC=constraints/melanite/$$mode.sdc \
	    FLAT_TOP_NETLIST=$(MELANITE_SIGNOFF_OUT)/layout/final.v FLAT_TOP_SPEF=$(MELANITE_SIGNOFF_OUT)/parasitics/$$corner.spef \
	    FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_DIR)/$(LANE_TOP)_$$corner.spef \
	      sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(FLAT_WORK)/$$mode.$$corner.log 2>&1 \
	      || failed=1; \
	    grep '^flat: .*\(WNS\|FAIL\|pass\)' $(FLAT_WORK)/$$mode.$$corner.log \
	      || { echo "flat: $$mode $$corner stopped, last lines:"; tail -5 $(FLAT_WORK)/$$mode.$$corner.log; failed=1; }; \
	  done; \
	done; \
	[ $$failed -eq 0 ] && echo "melanite-flat-timing: pass" || { echo "melanite-flat-timing: FAIL"; exit 1; }

# Picture of the routed top
melanite-routed-picture: $(MELANITE)/melanite_routed.png
$(MELANITE)/melanite_routed.png: $(MELANITE)/eco.odb FORCE
	@if $(call unchanged,$(CHIP_TOP)-routed-picture,$(MELANITE)/eco.def flow/lib/picture.tcl,$@,); then \
	  echo "melanite-routed-picture: up to date"; \
	else \
	  echo "melanite-routed-picture: drawing $@"; \
	  FLOW_LEFS='$(MELANITE_LEFS)' PICTURE_DEF=$(MELANITE)/eco.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_init -no_splash -exit flow/lib/picture.tcl > $(MELANITE)/routed_picture.log 2>&1 \
	    || $(call show_log,melanite-routed-picture,$(MELANITE)/routed_picture.log); \
	  $(call record,$(CHIP_TOP)-routed-picture,$(MELANITE)/eco.def flow/lib/picture.tcl,); \
	fi

# Picture of the routed top's clock nets
.PHONY: melanite-clock-picture
melanite-clock-picture: $(MELANITE)/melanite_clock.png
$(MELANITE)/melanite_clock.png: $(MELANITE)/eco.odb FORCE
	@if $(call unchanged,$(CHIP_TOP)-clock-picture,$(MELANITE)/eco.def flow/lib/picture.tcl,$@,); then \
	  echo "melanite-clock-picture: up to date"; \
	else \
	  echo "melanite-clock-picture: drawing $@"; \
	  FLOW_LEFS='$(MELANITE_LEFS)' PICTURE_DEF=$(MELANITE)/eco.def PICTURE_PNG=$@ PICTURE_CLOCK=1 QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_init -no_splash -exit flow/lib/picture.tcl > $(MELANITE)/clock_picture.log 2>&1 \
	    || $(call show_log,melanite-clock-picture,$(MELANITE)/clock_picture.log); \
	  $(call record,$(CHIP_TOP)-clock-picture,$(MELANITE)/eco.def flow/lib/picture.tcl,); \
	fi

# Floorplan, keep-out and layer checks of the final layout, and the
# TopMetal2 spacing of the GDS
MELANITE_FINAL_DEF ?= $(MELANITE)/eco.def
MELANITE_FINAL_GDS ?= $(MELANITE_GDS)
MELANITE_TM2_REPORT ?= $(MELANITE)/tm2_spacing.txt
MELANITE_FINAL_CHECK_ARGS = $(subst $(MELANITE)/place.def,$(MELANITE_FINAL_DEF),$(MELANITE_CHECK_ARGS))
melanite-final-check: $(MELANITE_FINAL_GDS)
	python3 scripts/check_floorplan.py $(MELANITE_FINAL_CHECK_ARGS)
	python3 scripts/check_tm2_spacing.py $(MELANITE_FINAL_GDS) --report $(MELANITE_TM2_REPORT)

# Sign-off of the back end, and the whole run
melanite-signoff-backend: $(MELANITE_GDS)
	signoff run signoff/$(CHIP_TOP).toml --only layout,decks,timing,logic --out $(MELANITE_SIGNOFF_OUT) -j $(THREADS)

melanite-signoff: $(MELANITE_GDS)
	signoff run signoff/$(CHIP_TOP).toml --out build/signoff/$(CHIP_TOP) -j $(THREADS) $(SIGNOFF_FLAGS)
