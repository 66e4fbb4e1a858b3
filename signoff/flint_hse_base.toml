# Base revision: the frozen RTL and its layout

design = "design.json"

[files]
synth = "build/flint_hse/1_synth.v"
def = "build/flint_hse/6_final.def"
gds = "build/flint_hse/6_final.gds"
