# Tests and proofs of the chip's surviving mutants, and the merge check

# The mutant tests are runs of the chip testbench (+test=NAME), so that the
# sign-off's mutant check counts them too: the BIST start sweep over the
# merge's last single, in the bist run, and the link receiver resets in
# mid-traffic, in the link run. mutant-tests builds the testbench of the
# part's design description (MUTANT_TESTS_DESIGN) and runs each test at
# MUTANT_TESTS_PERIOD (ns) for the core and the links. A run passes when the
# simulator exits 0 within MUTANT_TESTS_SECONDS, its last BENCH line is
# BENCH PASS and no line reports a failure. mutant-tests-kill applies each
# test's mutant patch to a copy of the RTL and passes only where that test
# then fails.
MUTANT_TESTS_WORK ?= $(CHECKS)/mutant_tests
MUTANT_TESTS_PERIOD ?= 8
MUTANT_TESTS_SECONDS ?= 120
MUTANT_TESTS_DESIGN ?= $(MELANITE_DESIGN)
MUTANT_TESTS := bist_start link_reset
mutant_patch_bist_start := tests/faults/merge_empty_ignores_select.patch
mutant_patch_link_reset := tests/faults/link2_reset_release_kept.patch
mutant_design = $(shell python3 -c 'import json; design = json.load(open("$(MUTANT_TESTS_DESIGN)")); print($(1))')
MUTANT_TESTS_RTL := $(call mutant_design," ".join(design["files"]))
MUTANT_TESTS_INC := $(call mutant_design," ".join(design.get("inc", [])))
MUTANT_TESTS_BENCH := $(call mutant_design," ".join(design["bench"]["files"]))
MUTANT_TESTS_BENCH_INC := $(call mutant_design," ".join(design["bench"].get("inc", [])))
MUTANT_TESTS_TOP := $(call mutant_design,design["bench"]["top"])

# Chip testbench on an RTL tree: $(call mutant_test_files,ROOT) with ROOT
# empty for the checkout or a copy's folder with a trailing slash
mutant_test_files = $(MUTANT_TESTS_WORK)/cells.v $(IO_MODEL) tb/melanite_sram_model.sv \
	$(addprefix -I$(1),$(MUTANT_TESTS_INC)) $(addprefix -I,$(MUTANT_TESTS_BENCH_INC)) \
	$(addprefix $(1),$(MUTANT_TESTS_RTL)) $(MUTANT_TESTS_BENCH)
.PHONY: mutant-tests mutant-tests-kill mutant-tests-models merge-check merge-check-kill

mutant-tests-models:
	@[ -n "$(MUTANT_TESTS_RTL)" ] || { echo "mutant-tests: FAIL, no RTL files in $(MUTANT_TESTS_DESIGN)"; exit 1; }
	@mkdir -p $(MUTANT_TESTS_WORK)
	@python3 tests/scan/cell_models.py --liberty $(CELL_TYP_LIB) --out $(MUTANT_TESTS_WORK)/cells.v > $(MUTANT_TESTS_WORK)/cells.log 2>&1 \
	  || { echo "mutant-tests: FAIL, cell models"; tail -n 20 $(MUTANT_TESTS_WORK)/cells.log; exit 1; }

# Build a testbench: $(call mutant_test_build,NAME,FOLDER,TOP,FILES). The
# recipe line leaves status 0 when the program was built.
mutant_test_build = folder=$(2); mkdir -p $$folder; start=$$(date +%s); status=0; \
	echo "$(1): building $(3) in $$folder"; \
	if ! { $(call verilate_bench,$$folder/obj,$(3),$(4),$$folder/build.log) && [ -x $$folder/obj/bench ]; }; then \
	  echo "$(1): FAIL, build, last lines of $$folder/build.log:"; tail -n 30 $$folder/build.log; status=1; \
	else \
	  echo "$(1): built in $$(( $$(date +%s) - start )) s"; \
	fi

# Run one test of a built testbench: $(call mutant_test_run,NAME,FOLDER,PLUSARGS).
# The recipe line leaves status 0 for a pass and 1 for any failure.
mutant_test_run = folder=$(2); start=$$(date +%s); status=0; \
	echo "$(1): running $(3) at $(MUTANT_TESTS_PERIOD) ns"; \
	timeout $(MUTANT_TESTS_SECONDS) $(call run_bench,$$folder/obj/bench,$(3) +period_ns=$(MUTANT_TESTS_PERIOD)) 2>&1 | tee $$folder/run.log \
	  | grep --line-buffered -E '^\[|^BENCH|^FIGURE|%Error' | sed -u 's/^/  /' || status=$$?; \
	last="$$(grep -E '^BENCH (PASS|FAIL)' $$folder/run.log | tail -n 1 || true)"; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$folder/run.log; then \
	  echo "$(1): pass in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "$(1): FAIL (exit $$status, $${last:-no BENCH line}) in $$(( $$(date +%s) - start )) s"; status=1; \
	fi

mutant-tests: mutant-tests-models
	@failed=0; \
	$(call mutant_test_build,mutant-tests,$(MUTANT_TESTS_WORK)/bench,$(MUTANT_TESTS_TOP),$(call mutant_test_files,)); \
	if [ $$status -ne 0 ]; then failed=$(words $(MUTANT_TESTS)); else \
	$(foreach t,$(MUTANT_TESTS), \
	  $(call mutant_test_run,mutant-tests: $(t),$(MUTANT_TESTS_WORK)/bench,+test=$(t)); \
	  [ $$status -eq 0 ] || failed=$$((failed + 1)); ) \
	fi; \
	[ $$failed -eq 0 ] && echo "mutant-tests: pass" || { echo "mutant-tests: FAIL, $$failed of $(words $(MUTANT_TESTS)) tests"; exit 1; }

# Each mutant on its own copy of the RTL
mutant-tests-kill: mutant-tests-models
	@failed=0; \
	$(foreach t,$(MUTANT_TESTS), \
	  copy=$(MUTANT_TESTS_WORK)/kill_$(t); rm -rf $$copy && mkdir -p $$copy; \
	  cp --parents $(MUTANT_TESTS_RTL) $(foreach folder,$(MUTANT_TESTS_INC),$(wildcard $(folder)/*.svh)) $$copy/; \
	  echo "mutant-tests-kill: $(t) on the RTL with $(mutant_patch_$(t))"; \
	  if ! patch -d $$copy -p1 --quiet < $(mutant_patch_$(t)); then \
	    echo "mutant-tests-kill: FAIL, $(mutant_patch_$(t)) does not apply"; failed=$$((failed + 1)); \
	  else \
	    $(call mutant_test_build,mutant-tests-kill: $(t),$$copy/run,$(MUTANT_TESTS_TOP),$(call mutant_test_files,$(MUTANT_TESTS_WORK)/kill_$(t)/)); \
	    if [ $$status -ne 0 ]; then \
	      echo "mutant-tests-kill: $(t) FAIL, the mutant was not built"; failed=$$((failed + 1)); \
	    elif $(call mutant_test_run,mutant-tests-kill: $(t),$$copy/run,+test=$(t)); [ $$status -eq 0 ]; then \
	      echo "mutant-tests-kill: $(t) FAIL, the test passes on its mutant"; failed=$$((failed + 1)); \
	    else \
	      echo "mutant-tests-kill: $(t) fails on its mutant, as it must"; \
	    fi; \
	  fi; ) \
	[ $$failed -eq 0 ] && echo "mutant-tests-kill: pass" || { echo "mutant-tests-kill: FAIL, $$failed of $(words $(MUTANT_TESTS)) mutants not caught"; exit 1; }

# Merge unit testbench: every single popped from a merge FIFO must leave on
# fwd_single in the cycle after the select stage, while the lanes refill the
# freed entry at the earliest moment that the credits allow. merge-check-kill
# runs it on the RTL with MERGE_CHECK_PATCH, where it must fail.
MERGE_CHECK_WORK ?= $(CHECKS)/merge_check
MERGE_CHECK_RTL := rtl/common/clock_gate.sv rtl/top/merge_fifo.sv rtl/top/merge.sv
MERGE_CHECK_PATCH := tests/faults/merge_entry_cleared_at_pop.patch
merge_check_files = $(MUTANT_TESTS_WORK)/cells.v $(addprefix $(1),$(MERGE_CHECK_RTL)) tests/merge/merge_tb.sv

merge-check: mutant-tests-models
	@rm -rf $(MERGE_CHECK_WORK)/design; \
	$(call mutant_test_build,merge-check,$(MERGE_CHECK_WORK)/design,merge_tb,$(call merge_check_files,)); \
	[ $$status -ne 0 ] || { $(call mutant_test_run,merge-check,$(MERGE_CHECK_WORK)/design,+seed=1); }; \
	[ $$status -eq 0 ] && echo "merge-check: pass" || { echo "merge-check: FAIL"; exit 1; }

merge-check-kill: mutant-tests-models
	@copy=$(MERGE_CHECK_WORK)/kill; rm -rf $$copy && mkdir -p $$copy; \
	cp --parents $(MERGE_CHECK_RTL) $$copy/; \
	echo "merge-check-kill: the merge on the RTL with $(MERGE_CHECK_PATCH)"; \
	patch -d $$copy -p1 --quiet < $(MERGE_CHECK_PATCH) || { echo "merge-check-kill: FAIL, $(MERGE_CHECK_PATCH) does not apply"; exit 1; }; \
	$(call mutant_test_build,merge-check-kill,$$copy/run,merge_tb,$(call merge_check_files,$(MERGE_CHECK_WORK)/kill/)); \
	[ $$status -eq 0 ] || { echo "merge-check-kill: FAIL, the broken merge was not built"; exit 1; }; \
	$(call mutant_test_run,merge-check-kill,$$copy/run,+seed=1); \
	if [ $$status -eq 0 ]; then echo "merge-check-kill: FAIL, the merge check passes on the broken merge"; exit 1; \
	else echo "merge-check-kill: the merge check fails on the broken merge, as it must"; fi

# Proof that a mutant changes no output. The proof's top is synthesized
# from the RTL and from a copy with each mutant's patch, and the netlists
# are proved equal from reset with test_mode held at 0. mutant-proof-kill
# runs the same proof on a patch that changes the pairs, where it must fail.
# The top is the merge with the coincidence window, the only reader of the
# merge's fwd_epoch and fwd_single. The same proof of the chip top with the lanes as black
# boxes did not finish (see the record of the release 2.0 chip mutants).
MUTANT_PROOF_WORK ?= $(CHECKS)/mutant_proof
MUTANT_PROOF_PATCHES ?= tests/faults/fwd_epoch_loaded_always.patch tests/faults/fwd_single_hold_inverted.patch
MUTANT_PROOF_BAD_PATCH ?= tests/faults/fwd_epoch_inverted.patch
MUTANT_PROOF_SECONDS ?= 600
MUTANT_PROOF_TOP ?= merge_window
MUTANT_PROOF_RTL ?= rtl/common/clock_gate.sv rtl/top/merge_fifo.sv rtl/top/merge.sv rtl/top/pair_fifo.sv \
	rtl/top/coinc_window.sv tests/equiv/merge_window.sv
MUTANT_PROOF_INC ?=
MUTANT_PROOF_BOXES ?=
MUTANT_PROOF_SDC ?=
MUTANT_PROOF_CLOCKS ?= clk
MUTANT_PROOF_LIBS ?= $(CELL_SLOW_LIB)
MUTANT_PROOF_LEFS ?= $(MELANITE_TECH_LEF) $(MELANITE_CELL_LEF)
MUTANT_PROOF_CONSTANTS ?= {test_mode: 0}
.PHONY: mutant-proof mutant-proof-kill mutant-proof-design

# Synthesize one side of the proof: $(call mutant_proof_synthesize,NAME,ROOT)
# with ROOT empty for the checkout or a copy's folder with a trailing slash
mutant_proof_synthesize = \
	echo "mutant-proof: synthesizing $(MUTANT_PROOF_TOP) $(1)$(if $(MUTANT_PROOF_BOXES),$(comma) $(MUTANT_PROOF_BOXES) as a black box)"; \
	rm -rf $(MUTANT_PROOF_WORK)/$(1) && mkdir -p $(MUTANT_PROOF_WORK)/$(1); \
	$(call synthesize,$(MUTANT_PROOF_TOP),rst_n,$(addprefix $(2),$(MUTANT_PROOF_RTL)),$(MUTANT_PROOF_SDC),$(MUTANT_PROOF_WORK)/$(1)/$(MUTANT_PROOF_TOP).v,$(MUTANT_PROOF_WORK)/$(1)/stages,$(MUTANT_PROOF_WORK)/$(1)/synth.log,,$(addprefix $(2),$(MUTANT_PROOF_INC)),,$(MUTANT_PROOF_BOXES)) \
	  || $(call show_log,mutant-proof $(1),$(MUTANT_PROOF_WORK)/$(1)/synth.log); \
	$(call synthesis_summary,$(MUTANT_PROOF_WORK)/$(1)/synth.log)

# Prove a patched copy of the RTL equal to the design:
# $(call mutant_proof_run,NAME,PATCH), status 0 for a proof
mutant_proof_run = \
	copy=$(MUTANT_PROOF_WORK)/$(1)_rtl; rm -rf $$copy && mkdir -p $$copy; \
	cp --parents $(MUTANT_PROOF_RTL) $(foreach folder,$(MUTANT_PROOF_INC),$(wildcard $(folder)/*.svh)) $$copy/; \
	echo "mutant-proof: $(1), the RTL with $(2)"; \
	patch -d $$copy -p1 --quiet < $(2) || { echo "mutant-proof: FAIL, $(2) does not apply"; exit 1; }; \
	$(call mutant_proof_synthesize,$(1),$(MUTANT_PROOF_WORK)/$(1)_rtl/); \
	folder=$(MUTANT_PROOF_WORK)/$(1)_proof; rm -rf $$folder && mkdir -p $$folder/in; \
	cp $(MUTANT_PROOF_WORK)/design/$(MUTANT_PROOF_TOP).v $$folder/in/golden.v; \
	cp $(MUTANT_PROOF_WORK)/$(1)/$(MUTANT_PROOF_TOP).v $$folder/in/candidate.v; \
	$(if $(MUTANT_PROOF_BOXES),cp $(MUTANT_PROOF_WORK)/design/reference.v.boxes $$folder/in/boxes.v;) \
	$(call equivalence_reset_job,$(MUTANT_PROOF_TOP),in/golden.v,in/candidate.v,$(if $(MUTANT_PROOF_BOXES),in/boxes.v),$(MUTANT_PROOF_CLOCKS),$(MUTANT_PROOF_CONSTANTS),$(MUTANT_PROOF_SECONDS),$$folder/job.yaml); \
	echo "mutant-proof: proving $(1) equal to the design from reset, inputs held at $(MUTANT_PROOF_CONSTANTS)"; \
	start=$$(date +%s); status=0; \
	$(call equivalence,$$(realpath $$folder),job.yaml,run.log) || status=$$?; \
	echo "mutant-proof: $(1) exit $$status in $$(( $$(date +%s) - start )) s"; \
	$(call equivalence_verdict,$$folder/run.log)

mutant-proof-design: SYNTH_LIBS = $(MUTANT_PROOF_LIBS)
mutant-proof-design: SYNTH_LEFS = $(MUTANT_PROOF_LEFS)
mutant-proof-design:
	@mkdir -p $(MUTANT_PROOF_WORK)
	@$(call mutant_proof_synthesize,design,)
	@$(if $(MUTANT_PROOF_BOXES),$(call equivalence_reference,$(MUTANT_PROOF_TOP),$(MUTANT_PROOF_RTL),$(MUTANT_PROOF_WORK)/design/reference.v,$(MUTANT_PROOF_WORK)/design/reference.log,,,$(MUTANT_PROOF_INC),$(MUTANT_PROOF_BOXES)) \
	  || $(call show_log,mutant-proof black boxes,$(MUTANT_PROOF_WORK)/design/reference.log),true)

mutant-proof: SYNTH_LIBS = $(MUTANT_PROOF_LIBS)
mutant-proof: SYNTH_LEFS = $(MUTANT_PROOF_LEFS)
mutant-proof: mutant-proof-design
	@$(foreach patch,$(MUTANT_PROOF_PATCHES),$(call mutant_proof_one,$(basename $(notdir $(patch))),$(patch));) true

# Prove one mutant: $(call mutant_proof_one,NAME,PATCH)
mutant_proof_one = \
	$(call mutant_proof_run,$(1),$(2)); \
	[ $$status -eq 0 ] && echo "mutant-proof: pass, $(2) changes no output of $(MUTANT_PROOF_TOP) with $(MUTANT_PROOF_CONSTANTS)" \
	  || { echo "mutant-proof: FAIL, no proof for $(2), last lines of $(MUTANT_PROOF_WORK)/$(1)_proof/run.log:"; \
	       tail -n 12 $(MUTANT_PROOF_WORK)/$(1)_proof/run.log; exit 1; }

mutant-proof-kill: SYNTH_LIBS = $(MUTANT_PROOF_LIBS)
mutant-proof-kill: SYNTH_LEFS = $(MUTANT_PROOF_LEFS)
mutant-proof-kill: mutant-proof-design
	@$(call mutant_proof_run,bad,$(MUTANT_PROOF_BAD_PATCH)); \
	if [ $$status -eq 1 ]; then echo "mutant-proof-kill: the proof finds the difference of $(MUTANT_PROOF_BAD_PATCH), as it must"; \
	else echo "mutant-proof-kill: FAIL, exit $$status on $(MUTANT_PROOF_BAD_PATCH), where a difference must be found"; exit 1; fi
