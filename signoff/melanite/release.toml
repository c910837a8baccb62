# Release 1.1: the metal change on the routed base
design = "design.json"

[files]
synth = "build/melanite/synth_1_1/melanite.v"
def = "build/melanite/metal_eco.def"
gds = "build/melanite/melanite.gds"

# The change uses spare cells and wiring alone. New wire lies on Metal1 to
# Metal3, and two nets join their Metal4 wire by a new Via3, so the layers
# from Via4 up stay as the base has them.
[frozen]
start = "build/melanite/eco.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.1 changes the identifier's revision, the energy window's reset and the scan stitch by rewiring spare cells and existing gates"
