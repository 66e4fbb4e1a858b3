# ECO revision with both changes: the frozen RTL with eco/eco1_*.patch and eco/eco2_*.patch, laid out by a second
# metal-only ECO on the ECO 1 revision's routed database

design = "build/flint_hse_eco/src/design.json"

[files]
synth = "build/flint_hse_eco/1_synth.v"
def = "build/flint_hse_eco/6_final.def"
gds = "build/flint_hse_eco/6_final.gds"

[frozen]
start = "build/flint_hse_eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "ECO 2 is a change of metal on the cells of the ECO 1 revision: its four flops and their logic are spare cells taken into use, so every cell stays where the base placed it"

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

# Crossings of ECO 2, on spare flops
[[crossing]]
scheme = "synchroniser"
from = ["spare_r00c10_core_sdfrtp_1_clk_0"]
reason = "the sticky hits_dropped flop of the core, read by the register file through a two-flop synchronizer of spare pclk flops without reset, like the core state synchronizers"

[[crossing]]
scheme = "qualified"
from = ["spare_r00c11_regs_sdfxtp_1_pclk_1"]
reason = "command bit 1, CLEAR_DROPPED, loaded with the command word and held by the register file while cmd_req is up; the core takes it only with the synchronized request"
