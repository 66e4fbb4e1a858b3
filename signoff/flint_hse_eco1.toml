# ECO 1 revision: the frozen RTL with eco/eco1_*.patch, laid out by a metal-only ECO on the base's routed database

design = "build/flint_hse_eco1/src/design.json"

[files]
synth = "build/flint_hse_eco1/1_synth.v"
def = "build/flint_hse_eco1/6_final.def"
gds = "build/flint_hse_eco1/6_final.gds"

[frozen]
start = "build/flint_hse/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "ECO 1 is a change of the second stepping's metal on the first stepping's cells: it takes spare cells into use and moves pins, so every cell stays where the base placed it"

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
