# Base layout: release 1.0's function with spare cells, routed and filled
design = "designs/melanite_base.json"

[files]
synth = "build/melanite/synth/melanite.v"
def = "build/melanite/eco.def"
gds = "build/melanite/base.gds"
