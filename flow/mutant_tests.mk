# Tests of the chip's surviving mutants and the merge check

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
