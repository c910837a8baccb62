# Tool commands of the make flow

# Synthesis, with top parameters such as REVISION=3 and modules left as black
# boxes: $(call synthesize,TOP,RESET,RTL,SDC,NETLIST,STAGES,LOG,DEFINES,INCLUDE_FOLDERS,PARAMETERS,BLACKBOXES)
synthesize = SYNTH_TOP='$(1)' SYNTH_DEFINES='$(8)' SYNTH_INCLUDES='$(9)' SYNTH_PARAMETERS='$(10)' SYNTH_BLACKBOXES='$(11)' SYNTH_RESET='$(2)' SYNTH_RTL='$(3)' SYNTH_SDC='$(4)' SYNTH_OUT='$(5)' SYNTH_STAGES='$(6)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_THREADS=$(THREADS) SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' \
	gatesyn tools/synth.tcl > $(7) 2>&1

# Cell counts of a synthesized netlist: $(call count_cells,REPORT,SUMMARY)
count_cells = awk -f tools/cell_counts.awk $(1) > $(2)

# Cells, registers and timing estimate of a synthesis log, on stdout:
# $(call synthesis_summary,LOG)
synthesis_summary = grep -h '^Note: \[FLOW-040\]' $(1) | sed 's/^Note: /  /'

# Reference of the RTL for the equivalence check, without the outputs that
# the netlist doesn't compare. REFERENCE.boxes gets the ports of the black boxes.
# $(call equivalence_reference,TOP,RTL,REFERENCE,LOG,REMOVED,DEFINES,INCLUDE_FOLDERS,BLACKBOXES)
equivalence_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(5)) $(addprefix -D ,$(6)) $(addprefix -I ,$(7)) \
	$(addprefix --blackbox ,$(8)) \
	--findings $(3).findings -o $(3) $(2) > $(4) 2>&1

# Copy of a netlist without the outputs that the check doesn't compare:
# $(call equivalence_netlist,NETLIST,COPY,REMOVED)
equivalence_netlist = awk -v ports='$(3)' -f tools/drop_ports.awk $(1) > $(2)

# Equivalence job from the template, with inputs held at constants such as
# {scan_en: 0}: $(call equivalence_job,TOP,REFERENCE,NETLIST,STAGES,JOB,CONSTANTS)
equivalence_job = sed -e 's|@TOP@|$(1)|g' -e 's|@REFERENCE@|$(2)|g' -e 's|@NETLIST@|$(3)|g' \
	-e 's|@STAGES@|$(4)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(SYNTH_LIBS))|g' \
	-e 's|@CONSTANTS@|$(or $(6),{})|g' -e 's|@THREADS@|$(THREADS)|g' tools/equiv_job.yaml.in > $(5)

# Equivalence job of two netlists, the golden first, with the black boxes'
# ports from a reference's .boxes file and control_rule off where there are
# several clocks: $(call equivalence_netlists_job,TOP,GOLDEN,CANDIDATE,BOXES,CLOCKS,JOB)
equivalence_netlists_job = sed -e 's|@TOP@|$(1)|g' -e "s|@GOLDEN@|$(call quoted_list,$(2) $(4))|g" \
	-e "s|@CANDIDATE@|$(call quoted_list,$(3) $(4))|g" -e "s|@CLOCKS@|$(call quoted_list,$(5))|g" \
	-e 's|@CONTROL_RULE@|$(if $(word 2,$(5)),off,on)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(SYNTH_LIBS))|g' \
	-e 's|@THREADS@|$(THREADS)|g' tools/equiv_netlists_job.yaml.in > $(6)
quoted_list = [$(subst $(space),$(comma) ,$(foreach word,$(1),'$(word)'))]

# Equivalence job of a changed netlist against the design's, both from the
# reset on rst_n, with inputs held at constants such as {test_mode: 0}, a
# budget in seconds and control_rule off where there are several clocks:
# $(call equivalence_reset_job,TOP,GOLDEN,CANDIDATE,BOXES,CLOCKS,CONSTANTS,BUDGET,JOB)
equivalence_reset_job = sed -e 's|@TOP@|$(1)|g' -e "s|@GOLDEN@|$(call quoted_list,$(2) $(4))|g" \
	-e "s|@CANDIDATE@|$(call quoted_list,$(3) $(4))|g" -e "s|@CLOCKS@|$(call quoted_list,$(5))|g" \
	-e 's|@CONTROL_RULE@|$(if $(word 2,$(5)),off,on)|g' \
	-e 's|@CONSTANTS@|$(or $(6),{})|g' -e 's|@BUDGET@|$(or $(7),1800)|g' \
	-e 's|@LIBS@|$(subst $(space),$(comma) ,$(SYNTH_LIBS))|g' -e 's|@THREADS@|$(THREADS)|g' tools/equiv_mutant_job.yaml.in > $(8)

# Equivalence check, run in its own real folder: $(call equivalence,FOLDER,JOB,LOG)
equivalence = ( cd $(1) && eqcheck --config $(2) > $(3) 2>&1 )

# Verdict line of an equivalence log, on stdout: $(call equivalence_verdict,LOG)
equivalence_verdict = grep -h 'Verdict' $(1) | sed 's/^.*Verdict/  Verdict/'

# Layout step: $(call layout,SCRIPT,LOG)
layout = laypnr -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1


comma := ,
space := $(subst ,, )

# Simulation in four states, output on stdout: $(call simulate,FILE_LIST,TOP)
simulate = poppy sim -f $(1) --top $(2) --threads $(THREADS)

# Simulation from a random two-state start of one module and its children:
# $(call simulate_random,FILE_LIST,TOP,MODULE,SEED)
simulate_random = $(call simulate,$(1),$(2)) --seed $(4) --two-state=random:$(4) --two-state-module $(3)

# Power session: $(call power_session,SCRIPT,LOG). It runs in OpenSTA,
# whose power matches the sign-off's, where the layout tool's does not.
power_session = sta -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Testbench built in the simulator's Verilator mode, with the options of the
# sign-off's bench check: $(call verilate_bench,FOLDER,TOP,FILES,LOG). The
# program is FOLDER/bench.
verilate_bench = poppy verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	--cc --main --exe --build -j $(THREADS) --Mdir $(1) -o bench --top-module $(2) $(3) > $(4) 2>&1

# The same testbench with its own C++ main, which traces a window of the run
# into SAIF: $(call verilate_saif_bench,FOLDER,TOP,FILES,MAIN,LOG). The
# program is FOLDER/bench, and the model's class Vbench.
verilate_saif_bench = poppy verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	--trace-saif --trace-underscore --prefix Vbench \
	--cc --exe --build -j $(THREADS) --Mdir $(1) -o bench --top-module $(2) $(3) $(abspath $(4)) > $(5) 2>&1

# One run of a built testbench, output on stdout: $(call run_bench,PROGRAM,PLUSARGS)
run_bench = $(1) +verilator+seed+1 $(2)
