# Melanite-CP build

include tools/tools.mk

SHELL := /bin/bash
.DEFAULT_GOAL := lane
.SHELLFLAGS := -e -o pipefail -c
THREADS := 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# Part: cp builds Melanite-CP (lane, melanite), hr builds Melanite-CP HR
# (lane_hr, melanite_hr), both from one RTL
PART ?= cp
LANE_TOP := $(if $(filter hr,$(PART)),lane_hr,lane)
CHIP_TOP := $(if $(filter hr,$(PART)),melanite_hr,melanite)

# Kit views. The layout reads the flow platform's technology and cell views,
# the ones that sign-off reads a DEF with, and the PDK's Liberty.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_TYP_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
WIRE_RC := $(PLATFORM)/setRC.tcl
EXTRACTION_RULES := $(PLATFORM)/IHP_rcx_patterns.rules

# The SDC sources the port budget procedures of the sign-off command
SDC_HELPER_DIR := /opt/signoff

# Pads and the bus holder never serve as logic, and scan flops are swapped in
# after the floorplan
DONT_USE := sg13g2_IOPad* sg13g2_sighold sg13g2_sdf*

# Lane design of the part. Its sources, include folders and macros come from
# the part's design description.
LANE := build/$(LANE_TOP)
LANE_DESIGN := designs/$(LANE_TOP).json
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(1) $(2) 2>/dev/null)
LANE_MACROS := $(call design_list,$(LANE_DESIGN),macros)
LANE_MACRO_LEFS := $(foreach macro,$(LANE_MACROS),$(PLATFORM)/lef/$(macro).lef)
LANE_MACRO_SLOW_LIBS := $(foreach macro,$(LANE_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
LANE_LEFS := $(TECH_LEF) $(CELL_LEF) $(LANE_MACRO_LEFS)
LANE_SLOW_LIBS := $(CELL_SLOW_LIB) $(LANE_MACRO_SLOW_LIBS)

# The macros' fast views are characterized at -55 C
LANE_TYP_LIBS := $(CELL_TYP_LIB) $(foreach macro,$(LANE_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
LANE_FAST_LIBS := $(CELL_FAST_LIB) $(foreach macro,$(LANE_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
LANE_RTL ?= $(call design_list,$(LANE_DESIGN),files)
LANE_INC ?= $(call design_list,$(LANE_DESIGN),inc)
LANE_HEADERS := $(foreach folder,$(LANE_INC),$(wildcard $(folder)/*.svh $(folder)/*.vh))
LANE_NETLIST := $(LANE)/synth/$(LANE_TOP).v
LANE_FUNC_SDC := constraints/lane/func.sdc constraints/lane/boundary.sdc constraints/lane/ports.sdc
LANE_FLOW := tools/tools.mk flow/lib/flow.tcl flow/lib/scan.tcl flow/lane/setup.tcl flow/lane/$(LANE_TOP).tcl

# Content stamps, a folder for each part. A stage runs again only when the
# digest of its input files and settings differs from the one that it
# recorded, or an output is missing.
STAMPS := build/stamps/$(PART)
digest = { printf '%s\n' '$(2)'; sha256sum $(1) </dev/null; } | sha256sum | cut -d' ' -f1
unchanged = [ -f $(STAMPS)/$(1) ] && ls $(3) >/dev/null 2>&1 && [ "$$($(call digest,$(2),$(4)))" = "$$(cat $(STAMPS)/$(1))" ]
record = mkdir -p $(STAMPS) && $(call digest,$(2),$(3)) > $(STAMPS)/$(1)
show_log = { echo "$(1) failed, last lines of $(2):"; tail -n 30 $(2); exit 1; }

# Layout steps read their inputs from the environment
lane_flow_env = FLOW_LEFS='$(LANE_LEFS)' FLOW_LIBS='$(LANE_SLOW_LIBS)' FLOW_SDC='$(LANE_FUNC_SDC)' \
	FLOW_RC='$(WIRE_RC)' FLOW_RCX='$(EXTRACTION_RULES)' FLOW_OUT='$(LANE)' FLOW_NETLIST='$(LANE_NETLIST)' FLOW_TOP=$(LANE_TOP)

.PHONY: ci signoff views runs-pictures floorplan-check-test lane-check lane lane-synth lane-equiv lane-equiv-place lane-floorplan lane-place lane-cts lane-route lane-eco lane-gds lane-abstract lane-views lane-signoff lane-supply-sources lane-picture lane-routed-picture lane-early clean-lane FORCE
FORCE:

# Lane through placement, with both equivalence checks and the picture
lane: lane-equiv lane-place lane-equiv-place lane-picture

# Synthesis at the slow corner, macros' views last
$(LANE_NETLIST) lane-equiv: SYNTH_LIBS = $(LANE_SLOW_LIBS)
$(LANE_NETLIST) lane-equiv: SYNTH_LEFS = $(LANE_LEFS)
LANE_SYNTH_INPUTS := $(LANE_RTL) $(LANE_HEADERS) $(LANE_FUNC_SDC) tools/tools.mk tools/synth.tcl tools/cell_counts.awk $(LANE_SLOW_LIBS) $(LANE_LEFS)
LANE_SYNTH_SETTINGS := $(LANE_TOP) $(LANE_INC) $(DONT_USE) $(THREADS)
lane-synth: $(LANE_NETLIST)
	@cat $(LANE)/synth/$(LANE_TOP).counts.txt
$(LANE_NETLIST): FORCE
	@if $(call unchanged,lane-synth,$(LANE_SYNTH_INPUTS),$@,$(LANE_SYNTH_SETTINGS)); then \
	  echo "lane-synth: up to date"; \
	else \
	  echo "lane-synth: synthesizing $(LANE_TOP) from $(words $(LANE_RTL)) files"; \
	  rm -rf $(LANE)/synth && mkdir -p $(LANE)/synth; \
	  start=$$(date +%s); \
	  $(call synthesize,$(LANE_TOP),rst_n,$(LANE_RTL),$(LANE_FUNC_SDC),$@,$(LANE)/synth/stages,$(LANE)/synth/synth.log,,$(LANE_INC)) \
	    || $(call show_log,lane-synth,$(LANE)/synth/synth.log); \
	  $(call count_cells,$(LANE)/synth/$(LANE_TOP).cells.txt,$(LANE)/synth/$(LANE_TOP).counts.txt); \
	  echo "lane-synth: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,lane-synth,$(LANE_SYNTH_INPUTS),$(LANE_SYNTH_SETTINGS)); \
	fi

# Equivalence of the synthesized netlist with the RTL. The checker refuses
# paths through links, so it runs in the real build folder.
LANE_EQUIV := $(LANE)/equivalence
LANE_EQUIV_INPUTS := $(LANE_RTL) $(LANE_HEADERS) $(LANE_NETLIST) tools/tools.mk tools/equiv_job.yaml.in $(LANE_SLOW_LIBS)
lane-equiv: $(LANE_NETLIST) FORCE
	@if $(call unchanged,lane-equiv,$(LANE_EQUIV_INPUTS),$(LANE_EQUIV)/report.json,$(THREADS)); then \
	  echo "lane-equiv: up to date (passed)"; \
	else \
	  echo "lane-equiv: proving the synthesized $(LANE_TOP) equal to its RTL"; \
	  rm -rf $(LANE_EQUIV) && mkdir -p $(LANE_EQUIV)/in; \
	  start=$$(date +%s); \
	  $(call equivalence_reference,$(LANE_TOP),$(LANE_RTL),$(LANE_EQUIV)/in/reference.v,$(LANE_EQUIV)/reference.log,,,$(LANE_INC)) \
	    || $(call show_log,lane-equiv reference,$(LANE_EQUIV)/reference.log); \
	  cp $(LANE_NETLIST) $(LANE_EQUIV)/in/$(LANE_TOP).v; \
	  cp -r $(LANE)/synth/stages $(LANE_EQUIV)/in/stages; \
	  $(call equivalence_job,$(LANE_TOP),in/reference.v,in/$(LANE_TOP).v,in/stages,$(LANE_EQUIV)/job.yaml); \
	  $(call equivalence,$$(realpath $(LANE_EQUIV)),job.yaml,run.log) \
	    && echo "lane-equiv: pass in $$(( $$(date +%s) - start )) s" \
	    || { status=$$?; echo "lane-equiv: FAIL with exit $$status"; tail -n 30 $(LANE_EQUIV)/run.log; exit 1; }; \
	  $(call record,lane-equiv,$(LANE_EQUIV_INPUTS),$(THREADS)); \
	fi

# Equivalence of the placed netlist, with its scan chains, with the RTL. Shift
# is held off, and the scan outputs, which the RTL ties low, are compared in
# neither design.
LANE_EQUIV_PLACE := $(LANE)/equivalence_place
LANE_EQUIV_PLACE_INPUTS := $(LANE_RTL) $(LANE_HEADERS) $(LANE)/place.v tools/tools.mk tools/equiv_job.yaml.in tools/drop_ports.awk $(LANE_SLOW_LIBS)
$(LANE)/place.v: $(LANE)/place.odb
lane-equiv-place: SYNTH_LIBS = $(LANE_SLOW_LIBS)
lane-equiv-place: $(LANE)/place.v FORCE
	@if $(call unchanged,lane-equiv-place,$(LANE_EQUIV_PLACE_INPUTS),$(LANE_EQUIV_PLACE)/report.json,$(THREADS)); then \
	  echo "lane-equiv-place: up to date (passed)"; \
	else \
	  echo "lane-equiv-place: proving the placed $(LANE_TOP) equal to its RTL"; \
	  rm -rf $(LANE_EQUIV_PLACE) && mkdir -p $(LANE_EQUIV_PLACE)/in; \
	  start=$$(date +%s); \
	  $(call equivalence_reference,$(LANE_TOP),$(LANE_RTL),$(LANE_EQUIV_PLACE)/in/reference.v,$(LANE_EQUIV_PLACE)/reference.log,scan_out,,$(LANE_INC)) \
	    || $(call show_log,lane-equiv-place reference,$(LANE_EQUIV_PLACE)/reference.log); \
	  $(call equivalence_netlist,$(LANE)/place.v,$(LANE_EQUIV_PLACE)/in/$(LANE_TOP).v,scan_out); \
	  cp -r $(LANE)/synth/stages $(LANE_EQUIV_PLACE)/in/stages; \
	  $(call equivalence_job,$(LANE_TOP),in/reference.v,in/$(LANE_TOP).v,in/stages,$(LANE_EQUIV_PLACE)/job.yaml,{scan_en: 0}); \
	  $(call equivalence,$$(realpath $(LANE_EQUIV_PLACE)),job.yaml,run.log) \
	    && echo "lane-equiv-place: pass in $$(( $$(date +%s) - start )) s" \
	    || { status=$$?; echo "lane-equiv-place: FAIL with exit $$status"; tail -n 30 $(LANE_EQUIV_PLACE)/run.log; exit 1; }; \
	  $(call record,lane-equiv-place,$(LANE_EQUIV_PLACE_INPUTS),$(THREADS)); \
	fi

# Floorplan, pins, scan flops and grid
LANE_FLOORPLAN_INPUTS := $(LANE_NETLIST) $(LANE_FUNC_SDC) $(LANE_FLOW) flow/lane/floorplan.tcl $(LANE_LEFS) $(LANE_SLOW_LIBS)
lane-floorplan: $(LANE)/floorplan.odb
$(LANE)/floorplan.odb: $(LANE_NETLIST) FORCE
	@if $(call unchanged,lane-floorplan,$(LANE_FLOORPLAN_INPUTS),$@ $(LANE)/floorplan.def,$(THREADS)); then \
	  echo "lane-floorplan: up to date"; \
	else \
	  echo "lane-floorplan: floorplan, pins, scan flops and grid"; \
	  start=$$(date +%s); \
	  $(lane_flow_env) $(call layout,flow/lane/floorplan.tcl,$(LANE)/floorplan.log) \
	    || $(call show_log,lane-floorplan,$(LANE)/floorplan.log); \
	  echo "lane-floorplan: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,lane-floorplan,$(LANE_FLOORPLAN_INPUTS),$(THREADS)); \
	fi

# Global placement, scan stitching, repair and detailed placement
LANE_PLACE_INPUTS := $(LANE)/floorplan.odb $(LANE_FUNC_SDC) $(LANE_FLOW) flow/lane/place.tcl $(LANE_SLOW_LIBS)
lane-place: $(LANE)/place.odb
	@for report in place place_func; do echo "$$report:"; sed -n '/== report_wns/,/== report_check_types/p' $(LANE)/$$report.rpt | grep -v '^==' | grep . | sed 's/^/  /'; done
$(LANE)/place.odb: $(LANE)/floorplan.odb FORCE
	@if $(call unchanged,lane-place,$(LANE_PLACE_INPUTS),$@ $(LANE)/place.def,$(THREADS)); then \
	  echo "lane-place: up to date"; \
	else \
	  echo "lane-place: placement, scan chains and repair"; \
	  start=$$(date +%s); \
	  $(lane_flow_env) $(call layout,flow/lane/place.tcl,$(LANE)/place.log) \
	    || $(call show_log,lane-place,$(LANE)/place.log); \
	  echo "lane-place: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,lane-place,$(LANE_PLACE_INPUTS),$(THREADS)); \
	fi

# Clock tree and routing
LANE_CTS_INPUTS := $(LANE)/place.odb $(LANE_FUNC_SDC) $(LANE_FLOW) flow/lane/cts.tcl $(LANE_SLOW_LIBS)
lane-cts: $(LANE)/cts.odb
$(LANE)/cts.odb: $(LANE)/place.odb FORCE
	@if $(call unchanged,lane-cts,$(LANE_CTS_INPUTS),$@,$(THREADS)); then \
	  echo "lane-cts: up to date"; \
	else \
	  echo "lane-cts: clock tree and repair"; \
	  start=$$(date +%s); \
	  $(lane_flow_env) $(call layout,flow/lane/cts.tcl,$(LANE)/cts.log) || $(call show_log,lane-cts,$(LANE)/cts.log); \
	  echo "lane-cts: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,lane-cts,$(LANE_CTS_INPUTS),$(THREADS)); \
	fi

LANE_ROUTE_INPUTS := $(LANE)/cts.odb $(LANE_FUNC_SDC) $(LANE_FLOW) flow/lane/route.tcl $(LANE_SLOW_LIBS)
lane-route: $(LANE)/route.odb
$(LANE)/route.odb: $(LANE)/cts.odb FORCE
	@if $(call unchanged,lane-route,$(LANE_ROUTE_INPUTS),$@,$(THREADS)); then \
	  echo "lane-route: up to date"; \
	else \
	  echo "lane-route: global and detailed routing"; \
	  start=$$(date +%s); \
	  $(lane_flow_env) $(call layout,flow/lane/route.tcl,$(LANE)/route.log) || $(call show_log,lane-route,$(LANE)/route.log); \
	  echo "lane-route: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,lane-route,$(LANE_ROUTE_INPUTS),$(THREADS)); \
	fi

# Repairs on the extracted routed lane, with an optional change script in
# LANE_ECO: limits, setup, hold at the fast corner and antennas
LANE_ECO_INPUTS := $(LANE)/route.odb $(LANE_FUNC_SDC) $(LANE_FLOW) flow/lane/eco.tcl $(LANE_SLOW_LIBS) $(LANE_FAST_LIBS) $(LANE_ECO)
lane-eco: $(LANE)/eco.odb
$(LANE)/eco.odb: $(LANE)/route.odb FORCE
	@if $(call unchanged,lane-eco,$(LANE_ECO_INPUTS),$@ $(LANE)/eco.def $(LANE)/eco.v,$(THREADS)); then \
	  echo "lane-eco: up to date"; \
	else \
	  echo "lane-eco: change $(or $(LANE_ECO),none) and repairs on the routed lane"; \
	  start=$$(date +%s); \
	  FLOW_ECO='$(LANE_ECO)' FLOW_FAST_LIBS='$(LANE_FAST_LIBS)' $(lane_flow_env) \
	    $(call layout,flow/lane/eco.tcl,$(LANE)/eco.log) || $(call show_log,lane-eco,$(LANE)/eco.log); \
	  echo "lane-eco: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,lane-eco,$(LANE_ECO_INPUTS),$(THREADS)); \
	fi

# GDS of the final lane: the DEF streamed with the kit's cell and SRAM
# layouts in place of their abstracts
LANE_GDS := $(LANE)/$(LANE_TOP).gds
LANE_CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
LANE_MACRO_GDS := $(foreach macro,$(LANE_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
LANE_GDS_INPUTS := $(LANE)/eco.def flow/lane/stream.py $(LANE_LEFS) $(LANE_CELL_GDS) $(LANE_MACRO_GDS) \
	$(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map
lane-gds: $(LANE_GDS)
$(LANE_GDS): $(LANE)/eco.odb FORCE
	@if $(call unchanged,lane-gds,$(LANE_GDS_INPUTS) flow/lane/fill.py,$@,); then \
	  echo "lane-gds: up to date"; \
	else \
	  echo "lane-gds: streaming $(LANE)/eco.def"; \
	  start=$$(date +%s); \
	  klayout -zz -r flow/lane/stream.py -rd def_file=$(LANE)/eco.def -rd out_file=$(LANE)/gds/unfilled.gds -rd top=$(LANE_TOP) \
	    -rd work_dir=$(LANE)/gds -rd technology=$(PLATFORM)/sg13g2.lyt -rd map_file=$(PLATFORM)/sg13g2.map \
	    -rd lef_files='$(LANE_LEFS)' -rd gds_files='$(LANE_CELL_GDS) $(LANE_MACRO_GDS)' \
	    > $(LANE)/gds.log 2>&1 || $(call show_log,lane-gds,$(LANE)/gds.log); \
	  echo "lane-gds: metal, Activ and GatPoly fill"; \
	  $${PYTHON_EXE:-python3} flow/lane/fill.py $(LANE)/gds/unfilled.gds $@ --inset 3.0 --block 'RM_IHPSG13_*' \
	    --threads $(THREADS) > $(LANE)/fill.log 2>&1 || $(call show_log,lane-gds fill,$(LANE)/fill.log); \
	  echo "lane-gds: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,lane-gds,$(LANE_GDS_INPUTS) flow/lane/fill.py,); \
	fi

# Abstract and timing views of the routed lane for the top, one session a
# corner, from the constraints without the boundary's drivers and loads
LANE_ABSTRACT := $(LANE)/abstract
LANE_VIEW_SDC := $(filter-out constraints/lane/boundary.sdc,$(LANE_FUNC_SDC))
LANE_ABSTRACT_INPUTS := $(LANE)/eco.odb $(LANE_VIEW_SDC) $(LANE_FLOW) flow/lane/abstract.tcl \
	$(LANE_SLOW_LIBS) $(LANE_TYP_LIBS) $(LANE_FAST_LIBS)
lane_view = FLOW_VIEW_SDC='$(LANE_VIEW_SDC)' FLOW_LIBS='$(2)' FLOW_VIEW=$(LANE_ABSTRACT)/$(LANE_TOP)_$(1).lib $(3) \
	$(call layout,flow/lane/abstract.tcl,$(LANE_ABSTRACT)/$(1).log) || $(call show_log,lane-abstract $(1),$(LANE_ABSTRACT)/$(1).log)
lane-abstract: $(LANE_ABSTRACT)/$(LANE_TOP).lef
$(LANE_ABSTRACT)/$(LANE_TOP).lef: $(LANE)/eco.odb FORCE
	@if $(call unchanged,lane-abstract,$(LANE_ABSTRACT_INPUTS),$@ $(LANE_ABSTRACT)/$(LANE_TOP)_*.lib,$(THREADS)); then \
	  echo "lane-abstract: up to date"; \
	else \
	  echo "lane-abstract: abstract and timing views at three corners"; \
	  start=$$(date +%s); \
	  rm -rf $(LANE_ABSTRACT) && mkdir -p $(LANE_ABSTRACT); \
	  $(lane_flow_env) $(call lane_view,slow_1p08V_125C,$(LANE_SLOW_LIBS),FLOW_VIEW_LEF=$@); \
	  $(lane_flow_env) $(call lane_view,typ_1p20V_25C,$(LANE_TYP_LIBS)); \
	  $(lane_flow_env) $(call lane_view,fast_1p32V_m40C,$(LANE_FAST_LIBS)); \
	  echo "lane-abstract: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,lane-abstract,$(LANE_ABSTRACT_INPUTS),$(THREADS)); \
	fi

# Hand-off views of the lane for the top: abstract, Liberty at three
# corners, SPEF and netlist from the abstract step, and the GDS
lane-views: lane-abstract lane-gds
	@ls $(LANE_ABSTRACT)/$(LANE_TOP).lef $(LANE_ABSTRACT)/$(LANE_TOP)_*.lib $(LANE_ABSTRACT)/$(LANE_TOP)_*.spef $(LANE_ABSTRACT)/$(LANE_TOP).v $(LANE_GDS)

# Supply feed points of the lane's sign-off. The top joins the lane's
# TopMetal1 straps from its TopMetal2 straps, 8 um wide and 60 um apart in
# each net. The first VDD strap's centre lies 18 um below the core's lower
# edge (the core ring's offset of 8 um, ring widths of 10 um and spacing of
# 6 um, then the straps' offset of 12 um and half width), and each VSS strap
# 30 um above a VDD strap. Over u_lane0 at 1383.48 um in Melanite-CP's core
# from 302.40 um, and at 1663.20 um in HR's, that puts a VDD strap at 40.92
# and 1.20 um in the lane's frame. The other lanes see the same pitch at
# another offset.
LANE_TOP_STRAP_PITCH := 60.0
LANE_TOP_STRAPS_cp := VDD=40.92 VSS=10.92
LANE_TOP_STRAPS_hr := VDD=1.20 VSS=31.20
LANE_SOURCES := signoff/$(LANE_TOP).sources.toml
lane-supply-sources: $(LANE)/eco.odb
	python3 flow/lane/supply_sources.py --def $(LANE)/eco.def --pitch $(LANE_TOP_STRAP_PITCH) \
	  $(addprefix --strap ,$(LANE_TOP_STRAPS_$(PART))) --out $(LANE_SOURCES) \
	  --note "Made by make PART=$(PART) lane-supply-sources: every crossing of the lane's TopMetal1 straps" \
	  --note "with the top's TopMetal2 straps of the same net over u_lane0, $(LANE_TOP_STRAP_PITCH) um apart, $(LANE_TOP_STRAPS_$(PART))."

# Whole sign-off of the lane. SIGNOFF_FLAGS=--record renews the level's
# row of runs/signoff.csv.
SIGNOFF_FLAGS ?=
lane-signoff: lane-gds
	signoff run -j $(THREADS) signoff/$(LANE_TOP).toml --out build/signoff/$(LANE_TOP) $(SIGNOFF_FLAGS)

# Picture of the routed lane
lane-routed-picture: $(LANE)/$(LANE_TOP)_routed.png
$(LANE)/$(LANE_TOP)_routed.png: $(LANE)/eco.odb FORCE
	@if $(call unchanged,lane-routed-picture,$(LANE)/eco.def flow/lib/picture.tcl,$@,); then \
	  echo "lane-routed-picture: up to date"; \
	else \
	  echo "lane-routed-picture: drawing $@"; \
	  FLOW_LEFS='$(LANE_LEFS)' PICTURE_DEF=$(LANE)/eco.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_init -no_splash -exit flow/lib/picture.tcl > $(LANE)/routed_picture.log 2>&1 \
	    || $(call show_log,lane-routed-picture,$(LANE)/routed_picture.log); \
	  $(call record,lane-routed-picture,$(LANE)/eco.def flow/lib/picture.tcl,); \
	fi

# Picture of the placed lane
lane-picture: $(LANE)/$(LANE_TOP)_placed.png
$(LANE)/$(LANE_TOP)_placed.png: $(LANE)/place.odb FORCE
	@if $(call unchanged,lane-picture,$(LANE)/place.def flow/lib/picture.tcl,$@,); then \
	  echo "lane-picture: up to date"; \
	else \
	  echo "lane-picture: drawing $@"; \
	  FLOW_LEFS='$(LANE_LEFS)' PICTURE_DEF=$(LANE)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_init -no_splash -exit flow/lib/picture.tcl > $(LANE)/picture.log 2>&1 \
	    || $(call show_log,lane-picture,$(LANE)/picture.log); \
	  $(call record,lane-picture,$(LANE)/place.def flow/lib/picture.tcl,); \
	fi

# Early sign-off of the constraints on the placed lane
lane-early: $(LANE)/place.odb
	signoff run -j $(THREADS) signoff/$(LANE_TOP).toml --early $(LANE)/place.def --out build/signoff/$(LANE_TOP).early

clean-lane:
	rm -rf $(LANE) $(STAMPS)/lane-*

# Chip top
# Floorplan and scan targets of the placed lane
lane-check: $(LANE)/place.odb
	python3 scripts/check_floorplan.py $(LANE_CHECK_ARGS)

# Checks of every landing
ci:
	bash scripts/run_checks.sh scripts/ci_checks.txt

# Small copies of the routed pictures for runs/, which are committed
runs-pictures: lane-routed-picture melanite-routed-picture melanite-clock-picture
	mkdir -p runs/$(LANE_TOP) runs/$(CHIP_TOP)
	convert $(LANE)/$(LANE_TOP)_routed.png -resize 640x -colors 128 PNG8:runs/$(LANE_TOP)/$(LANE_TOP)_routed.png
	convert $(MELANITE)/melanite_routed.png -resize 800x -colors 128 PNG8:runs/$(CHIP_TOP)/$(CHIP_TOP)_routed.png
	convert $(MELANITE)/melanite_clock.png -resize 800x -colors 128 PNG8:runs/$(CHIP_TOP)/$(CHIP_TOP)_clock.png

# Hand-off views of both levels
views: handoff-views

# Every level of both parts to GDS with its sign-off run, and the project's
# own checks
signoff:
	bash scripts/run_checks.sh scripts/signoff_checks.txt

-include flow/melanite.mk
-include flow/checks.mk
-include flow/views.mk
-include flow/bist_final.mk
-include flow/clock_report.mk
-include flow/power.mk
-include flow/bench_clocks.mk
-include flow/speed_grade.mk
-include flow/idle_expiry.mk
-include flow/pad_settling.mk
-include flow/mutant_tests.mk
-include flow/equiv_release_1_4.mk

# The floorplan check, seen to fail on broken copies of both placed levels
LANE_CHECK_ARGS = --level lane --def $(LANE)/place.def --settings flow/lane/setup.tcl flow/lane/$(LANE_TOP).tcl --lef $(LANE_LEFS)
floorplan-check-test: lane-check melanite-check
	python3 tests/check_floorplan_bad_input.py --lane "$(LANE_CHECK_ARGS)" --top "$(MELANITE_CHECK_ARGS)"


