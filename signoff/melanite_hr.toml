# Melanite-CP HR chip top
include = ["signoff/melanite_hr.limits.toml", "signoff/melanite/chip.toml"]
design = "designs/melanite_hr.json"

[files]
synth = "build/melanite_hr/synth/melanite_hr.v"
def = "build/melanite_hr/eco.def"
gds = "build/melanite_hr/melanite_hr.gds"

# Hardened lane of the 64 x 64 grid, placed four times
[[macro]]
name = "lane_hr"
lef = "build/lane_hr/abstract/lane_hr.lef"
gds = "build/lane_hr/lane_hr.gds"
lib = { slow = "build/lane_hr/abstract/lane_hr_slow_1p08V_125C.lib", typical = "build/lane_hr/abstract/lane_hr_typ_1p20V_25C.lib", fast = "build/lane_hr/abstract/lane_hr_fast_1p32V_m40C.lib" }
report = "build/signoff/lane_hr/report.json"

# Crystal map inside the lanes, four entries a word
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = "tb/melanite_sram_model.sv"

# Power from the sustained workload, as for Melanite-CP
[power]
mode = "func"
workload = "+test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Core supply feeds: the joints where each core supply pad's own strap meets
# the core ring, from the grid step's supply_sources.txt. The pad ring's
# rails are not counted on. The two lines are written by
# scripts/supply_sources.py.
sources.VDD = [["TopMetal1", 2735.24, 399.73], ["TopMetal1", 2735.24, 418.18], ["TopMetal1", 2735.24, 449.40], ["TopMetal2", 289.33, 273.40], ["TopMetal2", 313.00, 273.40], ["TopMetal2", 336.67, 273.40], ["TopMetal2", 751.32, 273.40], ["TopMetal2", 784.11, 273.40], ["TopMetal2", 2097.33, 273.40], ["TopMetal2", 2121.00, 273.40], ["TopMetal2", 2144.66, 273.40], ["TopMetal2", 2554.39, 273.40], ["TopMetal2", 2588.18, 273.40], ["TopMetal1", 271.00, 399.73], ["TopMetal1", 271.00, 418.18], ["TopMetal1", 271.00, 449.40]]
sources.VSS = [["TopMetal1", 2719.24, 295.40], ["TopMetal1", 2719.24, 323.40], ["TopMetal2", 400.67, 289.40], ["TopMetal2", 426.00, 289.40], ["TopMetal2", 451.33, 289.40], ["TopMetal2", 870.00, 289.40], ["TopMetal2", 905.50, 289.40], ["TopMetal2", 2230.00, 289.40], ["TopMetal2", 2263.50, 289.40], ["TopMetal2", 2670.00, 289.40], ["TopMetal2", 2709.50, 289.40], ["TopMetal1", 287.00, 295.40], ["TopMetal1", 287.00, 323.40]]

# Planted faults of the project's checks on HR's layout, as for Melanite-CP
[[fault]]
name = "supply_pad_unjoined"
build = "python3 tests/faults/unjoin_supply_pad.py build/melanite_hr/place.def"
command = "make PART=hr -o build/melanite_hr/place.odb melanite-check"
says = "FAIL  supply_pad             u_pad_ring.u_pad_east_vss"
needs = ["build/melanite_hr/place.def", "build/melanite_hr/place.odb", "build/lane_hr/place.def", "build/lane_hr/abstract/lane_hr.lef"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/break_scan_chain.py --cut build/melanite_hr/eco.v --lane-netlist build/lane_hr/abstract/lane_hr.v --top-module melanite_hr --lane-module lane_hr"
command = "make PART=hr scan-shift-check THREADS=1"
says = "FAIL: chain 2 trace"
needs = ["build/melanite_hr/eco.v", "build/lane_hr/abstract/lane_hr.v"]

[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/break_scan_chain.py --swap build/melanite_hr/eco.v --lane-netlist build/lane_hr/abstract/lane_hr.v --top-module melanite_hr --lane-module lane_hr"
command = "make PART=hr scan-shift-check THREADS=1"
says = "10 on no chain"
needs = ["build/melanite_hr/eco.v", "build/lane_hr/abstract/lane_hr.v"]

[[fault]]
name = "first_stage_on_chain"
build = "python3 tests/faults/break_scan_chain.py --plant build/melanite_hr/eco.v --lane-netlist build/lane_hr/abstract/lane_hr.v --top-module melanite_hr --lane-module lane_hr"
command = "make PART=hr scan-shift-check THREADS=1"
says = "FAIL: first stages: 1 synchronizer first stage on the chains"
needs = ["build/melanite_hr/eco.v", "build/lane_hr/abstract/lane_hr.v"]

[[fault]]
name = "tm2_line_too_close"
build = "python3 tests/faults/tm2_close_line.py build/melanite_hr/melanite_hr.gds"
command = "python3 scripts/check_tm2_spacing.py build/melanite_hr/melanite_hr.gds"
says = "FAIL  tm2_spacing"
needs = ["build/melanite_hr/melanite_hr.gds"]

[[fault]]
name = "bist_write_pin_cut"
build = "python3 -c \"p = 'build/lane_hr/abstract/lane_hr.v'; s = open(p).read(); i = s.index('.A_BIST_WEN(', s.index('RM_IHPSG13_1P_256x48_c2_bm_bist ')); k = s.index(')', i); open(p, 'w').write(s[:i] + '.A_BIST_WEN(1' + chr(39) + 'b0' + s[k:])\""
command = "make PART=hr bist-final THREADS=1"
says = "bist-final: FAIL"
needs = ["build/melanite_hr/eco.v", "build/lane_hr/abstract/lane_hr.v"]

[[fault]]
name = "flat_lane_parasitics_tripled"
build = "python3 tests/faults/damage_spef.py --scale 3 build/lane_hr/abstract/lane_hr_slow_1p08V_125C.spef"
command = "bash tests/faults/views_as_signoff_out.sh build/checks_work/flat_views_hr build/views/melanite_hr && make PART=hr melanite-flat-timing MELANITE_SIGNOFF_OUT=build/checks_work/flat_views_hr THREADS=1"
says = "flat: FAIL func slow_1p08V_125C"
needs = ["build/views/melanite_hr/melanite_hr.v", "build/views/melanite_hr/melanite_hr_slow_1p08V_125C.spef", "build/views/melanite_hr/melanite_hr_fast_1p32V_m40C.spef", "build/lane_hr/abstract/lane_hr.v", "build/lane_hr/abstract/lane_hr_slow_1p08V_125C.spef", "build/lane_hr/abstract/lane_hr_fast_1p32V_m40C.spef"]
release = true

# Planted fault of the merge's unit testbench
[[fault]]
name = "merge_entry_cleared_at_pop"
patch = "tests/faults/merge_entry_cleared_at_pop.patch"
command = "make merge-check THREADS=1"
says = "the single popped two cycles earlier was"
