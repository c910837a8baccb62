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
