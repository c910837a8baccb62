# Project checks outside sign-off

CHECKS := build/checks/$(CHIP_TOP)
.PHONY: scan-shift-check xcheck

# Kit models for simulation, with the cells built from their Liberty functions
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(LANE_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)
IO_MODEL := $(KIT)/sg13g2_io/verilog/sg13g2_io.v
LIBERTY_CELL_MODELS := $(CHECKS)/cells.v
$(LIBERTY_CELL_MODELS): $(CELL_TYP_LIB) tests/scan/cell_models.py
	@mkdir -p $(CHECKS)
	python3 tests/scan/cell_models.py --liberty $(CELL_TYP_LIB) --out $@

# Scan shift through the eight chains of the latest chip netlist and the
# lanes' hand-off netlist. Every synchronizer first stage must lie off the
# chains.
SCAN_TOP_NETLISTS ?= $(MELANITE)/eco.v $(MELANITE)/route.v \
	$(MELANITE)/cts.v $(MELANITE)/place.v
SCAN_LANE_NETLISTS ?= $(LANE)/abstract/$(LANE_TOP).v $(LANE)/eco.v
SCAN_FIRST_STAGE_RULE := --no-first-stages
SCAN_WORK ?= $(CHECKS)/scan
scan-shift-check: $(LIBERTY_CELL_MODELS)
	@rm -rf $(SCAN_WORK) && mkdir -p $(SCAN_WORK)
	python3 tests/scan/scan_shift.py --top $(SCAN_TOP_NETLISTS) --lane $(SCAN_LANE_NETLISTS) \
	  --top-module $(CHIP_TOP) --lane-module $(LANE_TOP) --liberty $(CELL_TYP_LIB) --models $(LIBERTY_CELL_MODELS) $(IO_MODEL) $(SRAM_MODELS) \
	  --bench tests/scan/scan_shift_tb.sv --work $(SCAN_WORK) $(SCAN_FIRST_STAGE_RULE) $(SCAN_ARGS) \
	  --simulate '$(call simulate,$(SCAN_WORK)/files.f,scan_shift_tb)'

# Control outputs of the chip RTL after reset, in four states and from random
# two-state starts
XCHECK_WORK ?= $(CHECKS)/xcheck
XCHECK_SEEDS := 1 2 3
KIT_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
XCHECK_DESIGN ?= $(MELANITE_DESIGN)

# Identifier that the bench expects, as +chip_id=HEX, where a release reads
# another one than the bench's own
XCHECK_PLUSARGS ?=
xcheck:
	@rm -rf $(XCHECK_WORK) && mkdir -p $(XCHECK_WORK)
	python3 tests/xcheck/run_xcheck.py --design $(XCHECK_DESIGN) --models $(KIT_CELL_MODELS) $(IO_MODEL) $(SRAM_MODELS) \
	  --bench tests/xcheck/xcheck_tb.sv --work $(XCHECK_WORK) $(XCHECK_ARGS) \
	  --run 'four_state=$(call simulate,$(XCHECK_WORK)/files.f,xcheck_tb)$(if $(XCHECK_PLUSARGS), $(XCHECK_PLUSARGS))' \
	  $(foreach seed,$(XCHECK_SEEDS),--run 'random_$(seed)=$(call simulate_random,$(XCHECK_WORK)/files.f,xcheck_tb,$(CHIP_TOP),$(seed))$(if $(XCHECK_PLUSARGS), $(XCHECK_PLUSARGS))')
