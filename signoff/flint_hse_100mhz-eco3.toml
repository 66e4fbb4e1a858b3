# Sign-off configuration of revision eco3 of the 100 MHz grade: late change 3 as a metal-only stepping on the grade's
# routed database

include = ["signoff/flint_hse_100mhz.limits.toml", "signoff/flint_hse_100mhz.common.toml"]
name = "flint_hse_100mhz-eco3"

# The grade's RTL and bench with the patches of the revision, in the copy that make REV=eco3 rev-src writes
design = "build/flint_hse_eco3/src/design.json"

# The netlist that the final one is proved against is the revision's RTL, synthesized
[files]
synth = "build/flint_hse_eco3/1_synth.v"
def = "build/flint_hse_eco3/6_final.def"
gds = "build/flint_hse_eco3/6_final.gds"

[frozen]
start = "build/flint_hse/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "late change 3 is made in the metal of the grade's second stepping: it takes spare cells into use, which are already placed, tied, clocked and in the scan chains, and moves pins onto their nets, so every cell of the grade stays as it was placed and the clock tree keeps its cells and sinks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
