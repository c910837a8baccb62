# Lane sign-off
include = ["signoff/lane.limits.toml", "signoff/lane.sources.toml"]
design = "designs/lane.json"

[files]
synth = "build/lane/synth/lane.v"
def = "build/lane/eco.def"
gds = "build/lane/lane.gds"

# The ECO stage only repairs the routed lane: buffers and sizes may change,
# the logic, ports, pins, outline and clock tree may not
[frozen]
start = "build/lane/route.def"
keep = ["logic", "ports", "pins", "outline", "clock_tree"]

# Cell Liberty of every corner from the PDK, the revision that synthesis, the
# layout and the hand-off views read. The flow platform's copy is an older one.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# Kit macros. Their fast views are characterized at -55 C, so each view is
# named by its role.
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
[macro.lib]
slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib"
fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
[macro.lib]
slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib"
fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[macro.lib]
slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

# Port budgets of the partition. The top reaches every port from a flop up
# to about 1 mm away and keeps 60% of the period (4.8 ns) for it, and the
# lane's own path to or from its boundary flop has the rest.
[[timing.port]]
name = "*"
input_ns = [0.2, 4.8]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 20

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc", "constraints/lane/boundary.sdc", "constraints/lane/ports.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lane/bist.sdc", "constraints/lane/boundary.sdc", "constraints/lane/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc", "constraints/lane/boundary.sdc", "constraints/lane/ports.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Supply feed points, every crossing of the top's TopMetal2 straps with the
# lane's TopMetal1 straps, in signoff/lane.sources.toml
[power]
# The random run is the lane's sustained event stream
workload = "test=random,module=3"

# Planted fault of the project's own floorplan check
[[fault]]
name = "singles_buffer_turned"
build = "python3 tests/faults/turn_lane_sram.py build/lane/place.def"
command = "make -o build/lane/place.odb lane-check"
says = "FAIL  macro_orientation"
needs = ["build/lane/place.def", "build/lane/place.odb"]
