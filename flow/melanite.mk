# Melanite chip top

MELANITE := build/melanite

# The layout reads the flow platform's technology, cell and pad views, the
# ones that sign-off reads the DEF with
MELANITE_TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
MELANITE_CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
IO_LEF := $(PLATFORM)/lef/sg13g2_io.lef
IO_SLOW_LIB := $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# The lane is hardened, so the top reads its abstract and timing view
MELANITE_LANE_LEF := $(LANE)/abstract/lane.lef
MELANITE_LANE_LIB := $(LANE)/abstract/lane_slow_1p08V_125C.lib

MELANITE_LEFS := $(MELANITE_TECH_LEF) $(MELANITE_CELL_LEF) $(IO_LEF) $(MELANITE_LANE_LEF)
MELANITE_SLOW_LIBS := $(CELL_SLOW_LIB) $(IO_SLOW_LIB) $(MELANITE_LANE_LIB)

# The top's RTL; the lane stays a black box, taken from its timing view
MELANITE_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)
MELANITE_SDC_FILES := $(wildcard constraints/melanite/*.sdc)
MELANITE_FUNC_SDC := constraints/melanite/func.sdc
MELANITE_FLOW := flow/lib/flow.tcl flow/lib/scan.tcl flow/melanite/setup.tcl

melanite_flow_env = FLOW_LEFS='$(MELANITE_LEFS)' FLOW_LIBS='$(MELANITE_SLOW_LIBS)' \
	FLOW_SDC='$(MELANITE_FUNC_SDC)' FLOW_RC='$(WIRE_RC)' FLOW_RCX='$(EXTRACTION_RULES)' \
	FLOW_OUT='$(MELANITE)' FLOW_NETLIST='$(MELANITE)/synth/melanite.v'

.PHONY: melanite-synth melanite-floorplan melanite-pdn melanite-place melanite-picture \
	melanite-check melanite-early clean-melanite

# Synthesis at the slow corner
MELANITE_SYNTH_INPUTS := $(MELANITE_RTL) $(MELANITE_SDC_FILES) tools/synth.tcl tools/cell_counts.awk \
	$(MELANITE_SLOW_LIBS) $(MELANITE_LEFS)
MELANITE_SYNTH_SETTINGS := $(DONT_USE) $(THREADS)
melanite-synth: $(MELANITE)/synth/melanite.v
	@cat $(MELANITE)/synth/melanite.counts.txt
$(MELANITE)/synth/melanite.v: SYNTH_LIBS := $(MELANITE_SLOW_LIBS)
$(MELANITE)/synth/melanite.v: SYNTH_LEFS := $(MELANITE_LEFS)
$(MELANITE)/synth/melanite.v: $(LANE)/abstract/lane.lef FORCE
	@if $(call unchanged,melanite-synth,$(MELANITE_SYNTH_INPUTS),$@,$(MELANITE_SYNTH_SETTINGS)); then \
	  echo "melanite-synth: up to date"; \
	else \
	  echo "melanite-synth: synthesizing melanite from $(words $(MELANITE_RTL)) files, lane as a black box"; \
	  rm -rf $(MELANITE)/synth && mkdir -p $(MELANITE)/synth; \
	  start=$$(date +%s); \
	  $(call synthesize,melanite,rst_n,$(MELANITE_RTL),$(MELANITE_FUNC_SDC),$@,$(MELANITE)/synth/stages,$(MELANITE)/synth/synth.log) \
	    || $(call show_log,melanite-synth,$(MELANITE)/synth/synth.log); \
	  $(call count_cells,$(MELANITE)/synth/melanite.cells.txt,$(MELANITE)/synth/melanite.counts.txt); \
	  echo "melanite-synth: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,melanite-synth,$(MELANITE_SYNTH_INPUTS),$(MELANITE_SYNTH_SETTINGS)); \
	fi

# Die, pad ring, lanes, keep-out, window region and output flops
MELANITE_FLOORPLAN_INPUTS := $(MELANITE)/synth/melanite.v $(MELANITE_SDC_FILES) $(MELANITE_FLOW) \
	flow/melanite/floorplan.tcl flow/melanite/pads.tcl $(MELANITE_LEFS) $(MELANITE_SLOW_LIBS)
melanite-floorplan: $(MELANITE)/floorplan.odb
$(MELANITE)/floorplan.odb: $(MELANITE)/synth/melanite.v FORCE
	@if $(call unchanged,melanite-floorplan,$(MELANITE_FLOORPLAN_INPUTS),$@ $(MELANITE)/floorplan.def,$(THREADS)); then \
	  echo "melanite-floorplan: up to date"; \
	else \
	  echo "melanite-floorplan: die, pads, lanes, keep-out and regions"; \
	  start=$$(date +%s); \
	  $(melanite_flow_env) $(call layout,flow/melanite/floorplan.tcl,$(MELANITE)/floorplan.log) \
	    || $(call show_log,melanite-floorplan,$(MELANITE)/floorplan.log); \
	  echo "melanite-floorplan: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,melanite-floorplan,$(MELANITE_FLOORPLAN_INPUTS),$(THREADS)); \
	fi

# Power grid
MELANITE_PDN_INPUTS := $(MELANITE)/floorplan.odb $(MELANITE_SDC_FILES) $(MELANITE_FLOW) flow/melanite/pdn.tcl \
	$(MELANITE_SLOW_LIBS)
melanite-pdn: $(MELANITE)/pdn.odb
$(MELANITE)/pdn.odb: $(MELANITE)/floorplan.odb FORCE
	@if $(call unchanged,melanite-pdn,$(MELANITE_PDN_INPUTS),$@ $(MELANITE)/pdn.def,$(THREADS)); then \
	  echo "melanite-pdn: up to date"; \
	else \
	  echo "melanite-pdn: core ring, straps and lane connections"; \
	  start=$$(date +%s); \
	  $(melanite_flow_env) $(call layout,flow/melanite/pdn.tcl,$(MELANITE)/pdn.log) \
	    || $(call show_log,melanite-pdn,$(MELANITE)/pdn.log); \
	  echo "melanite-pdn: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,melanite-pdn,$(MELANITE_PDN_INPUTS),$(THREADS)); \
	fi

# Scan flops, global placement, chain segments, repair and detailed placement
MELANITE_PLACE_INPUTS := $(MELANITE)/pdn.odb $(MELANITE_SDC_FILES) $(MELANITE_FLOW) flow/melanite/place.tcl \
	$(MELANITE_SLOW_LIBS)
melanite-place: $(MELANITE)/place.odb
	@sed -n '/== report_wns/,/== report_check_types/p' $(MELANITE)/place.rpt | grep -v '^==' | grep .
$(MELANITE)/place.odb: $(MELANITE)/pdn.odb FORCE
	@if $(call unchanged,melanite-place,$(MELANITE_PLACE_INPUTS),$@ $(MELANITE)/place.def,$(THREADS)); then \
	  echo "melanite-place: up to date"; \
	else \
	  echo "melanite-place: scan flops, placement, chain segments and repair"; \
	  start=$$(date +%s); \
	  $(melanite_flow_env) $(call layout,flow/melanite/place.tcl,$(MELANITE)/place.log) \
	    || $(call show_log,melanite-place,$(MELANITE)/place.log); \
	  echo "melanite-place: done in $$(( $$(date +%s) - start )) s"; \
	  $(call record,melanite-place,$(MELANITE_PLACE_INPUTS),$(THREADS)); \
	fi

# Picture of the placed top
melanite-picture: $(MELANITE)/melanite_placed.png
$(MELANITE)/melanite_placed.png: $(MELANITE)/place.odb FORCE
	@if $(call unchanged,melanite-picture,$(MELANITE)/place.def flow/lib/picture.tcl,$@,); then \
	  echo "melanite-picture: up to date"; \
	else \
	  echo "melanite-picture: drawing $@"; \
	  FLOW_LEFS='$(MELANITE_LEFS)' PICTURE_DEF=$(MELANITE)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_init -no_splash -exit flow/lib/picture.tcl > $(MELANITE)/picture.log 2>&1 \
	    || $(call show_log,melanite-picture,$(MELANITE)/picture.log); \
	  $(call record,melanite-picture,$(MELANITE)/place.def flow/lib/picture.tcl,); \
	fi

# Floorplan and scan targets of the placed top
MELANITE_CHECK_ARGS = --level top --def $(MELANITE)/place.def --settings flow/melanite/setup.tcl \
	--lef $(MELANITE_LEFS) $(LANE_MACRO_LEFS) --lane-def $(LANE)/place.def --pad-order doc/interface.rst
melanite-check: $(MELANITE)/place.odb
	python3 scripts/check_floorplan.py $(MELANITE_CHECK_ARGS)

# Early sign-off of the constraints on the placed top
melanite-early: $(MELANITE)/place.odb
	signoff run signoff/melanite.toml --early $(MELANITE)/place.def --out build/signoff/melanite.early

clean-melanite:
	rm -rf $(MELANITE)/synth $(MELANITE)/*.odb $(MELANITE)/*.def $(MELANITE)/*.log $(MELANITE)/*.rpt \
	  $(STAMPS)/melanite-*
