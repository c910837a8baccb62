# Release 1.1: the metal change on the routed base
design = "design.json"

[files]
synth = "build/melanite/synth_1_1/melanite.v"
def = "build/melanite/metal_eco.def"
gds = "build/melanite/melanite.gds"

# The change uses spare cells and wiring alone. The changed nets are mended
# on Metal1 to Metal3 where their wires lie there, and on Metal4 and Metal5
# where their old routes do, so the top metals and their vias stay as the
# base has them.
[frozen]
start = "build/melanite/eco.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.1 changes the identifier's revision, the energy window's reset and the scan stitch by rewiring spare cells and existing gates"

# Planted faults of the project's checks on release 1.1's layout. The base
# GDS is streamed again in the fault's copy, which holds only the files that
# this run reads.
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/break_scan_chain.py --cut build/melanite/metal_eco.v --lane-netlist build/lane/abstract/lane.v"
command = "make scan-shift-check THREADS=1"
says = "FAIL: chain 2 trace"
needs = ["build/melanite/metal_eco.v", "build/lane/abstract/lane.v"]

[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/break_scan_chain.py --swap build/melanite/metal_eco.v --lane-netlist build/lane/abstract/lane.v"
command = "make scan-shift-check THREADS=1"
says = "10 on no chain"
needs = ["build/melanite/metal_eco.v", "build/lane/abstract/lane.v"]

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
needs = ["build/melanite/metal_eco.v", "build/lane/abstract/lane.v"]

[[fault]]
name = "first_stage_on_chain"
build = "python3 tests/faults/break_scan_chain.py --plant build/melanite/metal_eco.v --lane-netlist build/lane/abstract/lane.v"
command = "make scan-shift-check THREADS=1"
says = "FAIL: first stages: 1 synchronizer first stage on the chains"
needs = ["build/melanite/metal_eco.v", "build/lane/abstract/lane.v"]

[[fault]]
name = "base_layer_changed"
build = "python3 tests/faults/add_gds_shape.py build/melanite/melanite.gds"
command = "make -o build/melanite/eco.odb -o build/melanite/melanite.gds -o build/lane/lane.gds melanite-masks"
says = "differs and is not among the allowed layers"
needs = ["build/melanite/melanite.gds", "build/melanite/eco.def", "build/lane/lane.gds"]
