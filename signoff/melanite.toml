# Melanite-CP chip top
include = ["signoff/melanite.limits.toml", "signoff/melanite/chip.toml"]
design = "design.json"

[files]
synth = "build/melanite/synth/melanite.v"
def = "build/melanite/eco.def"
gds = "build/melanite/melanite.gds"

# Hardened lane, placed four times
[[macro]]
name = "lane"
lef = "build/lane/abstract/lane.lef"
gds = "build/lane/lane.gds"
lib = { slow = "build/lane/abstract/lane_slow_1p08V_125C.lib", typical = "build/lane/abstract/lane_typ_1p20V_25C.lib", fast = "build/lane/abstract/lane_fast_1p32V_m40C.lib" }
report = "build/signoff/lane/report.json"

# Crystal map inside the lanes
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
model = "tb/melanite_sram_model.sv"

# Power from the sustained workload with SPI at its specified 100 ns. The
# window is the first case's traffic on all four links after the loads, as
# the bench prints it.
[power]
mode = "func"
workload = "+test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Core supply feeds: the joints where each core supply pad's own strap meets
# the core ring, from the grid step's supply_sources.txt. The pad ring's
# rails are not counted on. The two lines are written by
# scripts/supply_sources.py.
sources.VDD = [["TopMetal1", 2672.36, 354.95], ["TopMetal1", 2672.36, 397.45], ["TopMetal2", 286.33, 273.40], ["TopMetal2", 310.00, 273.40], ["TopMetal2", 333.67, 273.40], ["TopMetal2", 726.33, 273.40], ["TopMetal2", 750.00, 273.40], ["TopMetal2", 773.66, 273.40], ["TopMetal2", 2046.33, 273.40], ["TopMetal2", 2070.00, 273.40], ["TopMetal2", 2093.66, 273.40], ["TopMetal2", 2486.33, 273.40], ["TopMetal2", 2510.00, 273.40], ["TopMetal2", 2533.66, 273.40], ["TopMetal1", 271.00, 354.95], ["TopMetal1", 271.00, 397.45]]
sources.VSS = [["TopMetal1", 2656.36, 292.80], ["TopMetal1", 2656.36, 315.60], ["TopMetal2", 394.67, 289.40], ["TopMetal2", 420.00, 289.40], ["TopMetal2", 445.33, 289.40], ["TopMetal2", 833.50, 289.40], ["TopMetal2", 870.00, 289.40], ["TopMetal2", 2153.50, 289.40], ["TopMetal2", 2190.00, 289.40], ["TopMetal2", 2593.50, 289.40], ["TopMetal2", 2625.75, 289.40], ["TopMetal2", 2647.25, 289.40], ["TopMetal1", 287.00, 292.80], ["TopMetal1", 287.00, 315.60]]

# Planted faults of the project's own checks

[[fault]]
name = "irq_status_reset_lost"
patch = "tests/faults/xcheck_irq_status_reset.patch"
command = "make xcheck THREADS=1"
says = "FAIL: four_state: with every interrupt unmasked"

[[fault]]
name = "supply_pad_unjoined"
build = "python3 tests/faults/unjoin_supply_pad.py build/melanite/place.def"
command = "make -o build/melanite/place.odb melanite-check"
says = "FAIL  supply_pad             u_pad_ring.u_pad_east_vss"
needs = ["build/melanite/place.def", "build/melanite/place.odb", "build/lane/place.def", "build/lane/abstract/lane.lef"]

# Planted faults of the project's checks on the final layout
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/break_scan_chain.py --cut build/melanite/eco.v --lane-netlist build/lane/abstract/lane.v"
command = "make scan-shift-check THREADS=1"
says = "FAIL: chain 2 trace"
needs = ["build/melanite/eco.v", "build/lane/abstract/lane.v"]

[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/break_scan_chain.py --swap build/melanite/eco.v --lane-netlist build/lane/abstract/lane.v"
command = "make scan-shift-check THREADS=1"
says = "10 on no chain"
needs = ["build/melanite/eco.v", "build/lane/abstract/lane.v"]

[[fault]]
name = "tm2_line_too_close"
build = "python3 tests/faults/tm2_close_line.py build/melanite/melanite.gds"
command = "python3 scripts/check_tm2_spacing.py build/melanite/melanite.gds"
says = "FAIL  tm2_spacing"
needs = ["build/melanite/melanite.gds"]

[[fault]]
name = "flat_lane_parasitics_tripled"
build = "python3 tests/faults/damage_spef.py --scale 3 build/lane/abstract/lane_slow_1p08V_125C.spef"
command = "bash tests/faults/views_as_signoff_out.sh build/checks_work/flat_views && make melanite-flat-timing MELANITE_SIGNOFF_OUT=build/checks_work/flat_views THREADS=1"
says = "flat: FAIL func slow_1p08V_125C"
needs = ["build/views/melanite/melanite.v", "build/views/melanite/melanite_slow_1p08V_125C.spef", "build/views/melanite/melanite_fast_1p32V_m40C.spef", "build/lane/abstract/lane.v", "build/lane/abstract/lane_slow_1p08V_125C.spef", "build/lane/abstract/lane_fast_1p32V_m40C.spef"]
release = true

[[fault]]
name = "clock_report_net_unextracted"
build = "python3 tests/faults/damage_spef.py --drop-net build/lane/abstract/lane_slow_1p08V_125C.spef"
command = "make clock-tree-report CLOCK_TOP_NETLIST=build/views/melanite/melanite.v CLOCK_TOP_SPEF=build/views/melanite/melanite_%.spef THREADS=1"
says = "drivers without parasitics"
needs = ["build/lane/eco.v", "build/lane/abstract/lane_slow_1p08V_125C.spef", "build/lane/abstract/lane_typ_1p20V_25C.spef", "build/lane/abstract/lane_fast_1p32V_m40C.spef", "build/lane/abstract/lane_slow_1p08V_125C.lib", "build/lane/abstract/lane_typ_1p20V_25C.lib", "build/lane/abstract/lane_fast_1p32V_m40C.lib", "build/views/melanite/melanite.v", "build/views/melanite/melanite_slow_1p08V_125C.spef", "build/views/melanite/melanite_typ_1p20V_25C.spef", "build/views/melanite/melanite_fast_1p32V_m40C.spef"]
release = true

[[fault]]
name = "bist_write_pin_cut"
build = "python3 -c \"p = 'build/lane/abstract/lane.v'; s = open(p).read(); i = s.index('.A_BIST_WEN(', s.index('RM_IHPSG13_1P_256x48_c2_bm_bist ')); k = s.index(')', i); open(p, 'w').write(s[:i] + '.A_BIST_WEN(1' + chr(39) + 'b0' + s[k:])\""
command = "make bist-final THREADS=1"
says = "bist-final: FAIL"
needs = ["build/melanite/eco.v", "build/lane/abstract/lane.v"]

[[fault]]
name = "first_stage_on_chain"
build = "python3 tests/faults/break_scan_chain.py --plant build/melanite/eco.v --lane-netlist build/lane/abstract/lane.v"
command = "make scan-shift-check THREADS=1"
says = "FAIL: first stages: 1 synchronizer first stage on the chains"
needs = ["build/melanite/eco.v", "build/lane/abstract/lane.v"]

[[fault]]
name = "idle_expiry_drops_singles"
patch = "tests/faults/idle_expiry_drops_singles.patch"
command = "make idle-expiry THREADS=1"
says = "(WIN_IDLE + 1): pairs received 1, expected 3"

[[fault]]
name = "merge_empty_ignores_select"
patch = "tests/faults/merge_empty_ignores_select.patch"
command = "make mutant-tests MUTANT_TESTS=bist_start THREADS=1"
says = "cycles after the first delay and refused at"

[[fault]]
name = "link2_reset_release_kept"
patch = "tests/faults/link2_reset_release_kept.patch"
command = "make mutant-tests MUTANT_TESTS=link_reset THREADS=1"
says = "lane 2 accepted 11 events, expected 9"

# Planted fault of the merge's unit testbench
[[fault]]
name = "merge_entry_cleared_at_pop"
patch = "tests/faults/merge_entry_cleared_at_pop.patch"
command = "make merge-check THREADS=1"
says = "the single popped two cycles earlier was"
