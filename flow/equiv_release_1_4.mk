# Equivalence with release 1.4

# Release 1.4 is the RTL of commit 766ed78 (release 1.3) with the patch
# beside this file. Its lane and its chip top, with the lanes as black boxes,
# are synthesized from that commit's sources as the golden netlists.
# Melanite-CP's lane netlist, and its chip top synthesized at ID revision 3,
# must equal them. The chip top differs from release 1.4 by the repair of
# close sync edges alone, so the golden top's sources carry that repair's
# patch too, and the lane's do not need it.
RELEASE_1_4_COMMIT := 766ed78
RELEASE_1_4_EQUIV := build/equiv
RELEASE_1_4_OLD := $(RELEASE_1_4_EQUIV)/release-1.4
RELEASE_1_4_PATCH := flow/equiv_release_1_4/release-1.4-rtl.patch
RELEASE_1_4_SYNC_PATCH := flow/equiv_release_1_4/sync-repair.patch
RELEASE_1_4_EQUIV_REVISION ?= 3
RELEASE_1_4_EQUIV_PARAMETERS ?= REVISION=$(RELEASE_1_4_EQUIV_REVISION)

# Lists of a design description: $(call release_1_4_list,DESCRIPTION,KEY)
release_1_4_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))

# Release 1.4's sources, as they stand once taken from git
RELEASE_1_4_LANE_RTL = $(addprefix $(RELEASE_1_4_OLD)/,$(call release_1_4_list,$(RELEASE_1_4_OLD)/designs/lane.json,files))
RELEASE_1_4_LANE_SDC := $(addprefix $(RELEASE_1_4_OLD)/constraints/lane/,func.sdc boundary.sdc ports.sdc)
RELEASE_1_4_LANE_MACROS := RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
RELEASE_1_4_LANE_LIBS := $(CELL_SLOW_LIB) $(foreach macro,$(RELEASE_1_4_LANE_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
RELEASE_1_4_LANE_LEFS := $(TECH_LEF) $(CELL_LEF) $(foreach macro,$(RELEASE_1_4_LANE_MACROS),$(PLATFORM)/lef/$(macro).lef)
RELEASE_1_4_TOP_RTL = $(addprefix $(RELEASE_1_4_OLD)/,$(call release_1_4_list,$(RELEASE_1_4_OLD)/design.json,files))
RELEASE_1_4_TOP_SDC := $(RELEASE_1_4_OLD)/constraints/melanite/func.sdc

# Melanite-CP's side: the lane netlist of the flow, and the chip's RTL and
# constraints for a synthesis of its own
RELEASE_1_4_EQUIV_LANE ?= $(LANE_NETLIST)
RELEASE_1_4_EQUIV_DESIGN ?= design.json
RELEASE_1_4_EQUIV_RTL ?= $(call release_1_4_list,$(RELEASE_1_4_EQUIV_DESIGN),files)
RELEASE_1_4_EQUIV_INCLUDES ?= $(call release_1_4_list,$(RELEASE_1_4_EQUIV_DESIGN),inc)
RELEASE_1_4_EQUIV_SDC ?= constraints/melanite/func.sdc

# The chip top reads no view of the lane, which stays a black box
RELEASE_1_4_TOP_LIBS := $(CELL_SLOW_LIB) $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
RELEASE_1_4_TOP_LEFS := $(TECH_LEF) $(CELL_LEF) $(PLATFORM)/lef/sg13g2_io.lef
RELEASE_1_4_TOP_CLOCKS := clk link0_clk link1_clk link2_clk link3_clk spi_sclk

.PHONY: release-1.4-equiv release-1.4-equiv-lane release-1.4-equiv-top release-1.4-equiv-sources

release-1.4-equiv: release-1.4-equiv-lane release-1.4-equiv-top
	@echo "release-1.4-equiv: pass, the lane equals release 1.4's, and the chip top at revision $(RELEASE_1_4_EQUIV_REVISION) equals release 1.4's with the repair of close sync edges"

# Take release 1.4's sources from git and apply its RTL change. The SDC
# files source each other by paths from the project's root, so the copies
# are pointed at the copy's root.
release-1.4-equiv-sources:
	@test "$(PART)" = cp || { echo "release-1.4-equiv: FAIL, release 1.4 is Melanite-CP, so the proof runs with PART=cp"; exit 1; }
	@echo "release-1.4-equiv: taking the sources of commit $(RELEASE_1_4_COMMIT) from git"
	@git cat-file -e $(RELEASE_1_4_COMMIT)^{commit} 2>/dev/null \
	  || { echo "release-1.4-equiv: FAIL, commit $(RELEASE_1_4_COMMIT) is not in this checkout's history, and the proof needs a clone with the full history"; exit 1; }
	@rm -rf $(RELEASE_1_4_OLD) && mkdir -p $(RELEASE_1_4_OLD)
	@git archive $(RELEASE_1_4_COMMIT) rtl constraints design.json designs/lane.json | tar -x -C $(RELEASE_1_4_OLD)
	@patch -p1 --forward --no-backup-if-mismatch -r - -d $(RELEASE_1_4_OLD) < $(RELEASE_1_4_PATCH) > $(RELEASE_1_4_EQUIV)/patch.log 2>&1 \
	  || { echo "release-1.4-equiv: FAIL, $(RELEASE_1_4_PATCH) does not apply:"; cat $(RELEASE_1_4_EQUIV)/patch.log; exit 1; }
	@sed 's/^/  /' $(RELEASE_1_4_EQUIV)/patch.log
	@echo "release-1.4-equiv: applying the repair of close sync edges, the chip top's one change of function"
	@patch -p1 --forward --no-backup-if-mismatch -r - -d $(RELEASE_1_4_OLD) < $(RELEASE_1_4_SYNC_PATCH) > $(RELEASE_1_4_EQUIV)/sync-patch.log 2>&1 \
	  || { echo "release-1.4-equiv: FAIL, $(RELEASE_1_4_SYNC_PATCH) does not apply:"; cat $(RELEASE_1_4_EQUIV)/sync-patch.log; exit 1; }
	@sed 's/^/  /' $(RELEASE_1_4_EQUIV)/sync-patch.log
	@sed -i 's|^source constraints/|source $(RELEASE_1_4_OLD)/constraints/|' $(RELEASE_1_4_OLD)/constraints/*/*.sdc

# Synthesize one netlist of the proof:
# $(call release_1_4_synthesize,NAME,TOP,RTL,SDC,INCLUDES,PARAMETERS,BLACKBOXES)
release_1_4_synthesize = \
	echo "release-1.4-equiv: synthesizing $(1)"; \
	rm -rf $(RELEASE_1_4_EQUIV)/$(1) && mkdir -p $(RELEASE_1_4_EQUIV)/$(1); \
	$(call synthesize,$(2),rst_n,$(3),$(4),$(RELEASE_1_4_EQUIV)/$(1)/$(2).v,$(RELEASE_1_4_EQUIV)/$(1)/stages,$(RELEASE_1_4_EQUIV)/$(1)/synth.log,,$(5),$(6),$(7)) \
	  || $(call show_log,release-1.4-equiv $(1),$(RELEASE_1_4_EQUIV)/$(1)/synth.log); \
	$(call synthesis_summary,$(RELEASE_1_4_EQUIV)/$(1)/synth.log)

# Golden netlists from release 1.4's sources, and the ports of the lane as a
# black box from its RTL
$(RELEASE_1_4_EQUIV)/golden_lane/lane.v: SYNTH_LIBS = $(RELEASE_1_4_LANE_LIBS)
$(RELEASE_1_4_EQUIV)/golden_lane/lane.v: SYNTH_LEFS = $(RELEASE_1_4_LANE_LEFS)
$(RELEASE_1_4_EQUIV)/golden_lane/lane.v: release-1.4-equiv-sources
	@$(call release_1_4_synthesize,golden_lane,lane,$(RELEASE_1_4_LANE_RTL),$(RELEASE_1_4_LANE_SDC))

$(RELEASE_1_4_EQUIV)/golden_top/melanite.v: SYNTH_LIBS = $(RELEASE_1_4_TOP_LIBS)
$(RELEASE_1_4_EQUIV)/golden_top/melanite.v: SYNTH_LEFS = $(RELEASE_1_4_TOP_LEFS)
$(RELEASE_1_4_EQUIV)/golden_top/melanite.v: release-1.4-equiv-sources
	@$(call release_1_4_synthesize,golden_top,melanite,$(RELEASE_1_4_TOP_RTL),$(RELEASE_1_4_TOP_SDC),,,lane)
	@$(call equivalence_reference,melanite,$(RELEASE_1_4_TOP_RTL),$(RELEASE_1_4_EQUIV)/golden_top/reference.v,$(RELEASE_1_4_EQUIV)/golden_top/reference.log,,,,lane) \
	  || $(call show_log,release-1.4-equiv lane ports,$(RELEASE_1_4_EQUIV)/golden_top/reference.log)

# Melanite-CP's chip top at the revision of the proof
$(RELEASE_1_4_EQUIV)/candidate_top/melanite.v: SYNTH_LIBS = $(RELEASE_1_4_TOP_LIBS)
$(RELEASE_1_4_EQUIV)/candidate_top/melanite.v: SYNTH_LEFS = $(RELEASE_1_4_TOP_LEFS)
$(RELEASE_1_4_EQUIV)/candidate_top/melanite.v: release-1.4-equiv-sources
	@$(call release_1_4_synthesize,candidate_top,melanite,$(RELEASE_1_4_EQUIV_RTL),$(RELEASE_1_4_EQUIV_SDC),$(RELEASE_1_4_EQUIV_INCLUDES),$(RELEASE_1_4_EQUIV_PARAMETERS),lane)

# Prove one level in its real folder, with the inputs one folder below. Only
# exit 0 of the checker passes.
# $(call release_1_4_prove,LEVEL,TOP,GOLDEN,CANDIDATE,BOXES,CLOCKS)
release_1_4_prove = \
	echo "release-1.4-equiv: proving the $(1) equal to release 1.4's"; \
	rm -rf $(RELEASE_1_4_EQUIV)/$(1) && mkdir -p $(RELEASE_1_4_EQUIV)/$(1)/in; \
	cp $(3) $(RELEASE_1_4_EQUIV)/$(1)/in/golden.v; \
	cp $(4) $(RELEASE_1_4_EQUIV)/$(1)/in/candidate.v; \
	$(if $(5),cp $(5) $(RELEASE_1_4_EQUIV)/$(1)/in/boxes.v;) \
	$(call equivalence_netlists_job,$(2),in/golden.v,in/candidate.v,$(if $(5),in/boxes.v),$(6),$(RELEASE_1_4_EQUIV)/$(1)/job.yaml); \
	start=$$(date +%s); \
	$(call equivalence,$$(realpath $(RELEASE_1_4_EQUIV)/$(1)),job.yaml,run.log) \
	  && echo "release-1.4-equiv: $(1) pass in $$(( $$(date +%s) - start )) s" \
	  || { status=$$?; echo "release-1.4-equiv: $(1) FAIL with exit $$status, last lines of $(RELEASE_1_4_EQUIV)/$(1)/run.log:"; \
	       tail -n 12 $(RELEASE_1_4_EQUIV)/$(1)/run.log; exit 1; }; \
	$(call equivalence_verdict,$(RELEASE_1_4_EQUIV)/$(1)/run.log)

release-1.4-equiv-lane: SYNTH_LIBS = $(RELEASE_1_4_LANE_LIBS)
release-1.4-equiv-lane: $(RELEASE_1_4_EQUIV)/golden_lane/lane.v $(RELEASE_1_4_EQUIV_LANE)
	@$(call release_1_4_prove,lane,lane,$(RELEASE_1_4_EQUIV)/golden_lane/lane.v,$(RELEASE_1_4_EQUIV_LANE),,clk)

release-1.4-equiv-top: SYNTH_LIBS = $(RELEASE_1_4_TOP_LIBS)
release-1.4-equiv-top: $(RELEASE_1_4_EQUIV)/golden_top/melanite.v $(RELEASE_1_4_EQUIV)/candidate_top/melanite.v
	@$(call release_1_4_prove,chip_top,melanite,$(RELEASE_1_4_EQUIV)/golden_top/melanite.v,$(RELEASE_1_4_EQUIV)/candidate_top/melanite.v,$(RELEASE_1_4_EQUIV)/golden_top/reference.v.boxes,$(RELEASE_1_4_TOP_CLOCKS))
