# Base layout: release 1.0's function with spare cells, routed and filled
design = "designs/melanite_base.json"

[files]
synth = "build/melanite/synth/melanite.v"
def = "build/melanite/eco.def"
gds = "build/melanite/base.gds"

# Planted fault of the TopMetal2 check on the base's GDS
[[fault]]
name = "tm2_line_too_close"
build = "python3 tests/faults/tm2_close_line.py build/melanite/base.gds"
command = "python3 scripts/check_tm2_spacing.py build/melanite/base.gds"
says = "FAIL  tm2_spacing"
needs = ["build/melanite/base.gds"]
