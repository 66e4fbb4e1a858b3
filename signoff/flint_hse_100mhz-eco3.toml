# Sign-off configuration of revision eco3 of the 100 MHz grade: late change 3 as an ECO on the grade's routed database

include = ["signoff/flint_hse_100mhz.limits.toml", "signoff/flint_hse_100mhz.common.toml"]
name = "flint_hse_100mhz-eco3"

# The grade's RTL and bench with the patches of the revision, in the copy that make REV=eco3 rev-src writes
design = "build/flint_hse_eco3/src/design.json"

# The netlist that the final one is proved against is the grade's synthesized netlist with the same change written
# onto it, since synthesis of the revision's RTL fills the RTL's open values its own way
[files]
synth = "build/flint_hse_eco3/1_synth_eco.v"
def = "build/flint_hse_eco3/6_final.def"
gds = "build/flint_hse_eco3/6_final.gds"

[frozen]
start = "build/flint_hse/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "late change 3 is an all-layer change of the grade's second stepping, since three metal-only attempts missed timing at 10 ns: its flops are spare flops, already placed, clocked and in the scan chains, and its logic is new cells legalized with every cell of the grade held in place, so ports, pins, outline, clock tree and placement stay as they were"

# The specification's rules for a late change: at most 400 cells moved, none removed or resized
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 400

[[goal]]
figure = "nets_rerouted"

# Crossing of late change 3, on spare flops
[[crossing]]
scheme = "qualified"
from = ["spare_r00c07_regs_sdfxtp_1_pclk_1", "spare_r00c08_regs_sdfxtp_1_pclk_0", "spare_r00c08_regs_sdfxtp_1_pclk_1",
        "spare_r00c09_regs_sdfxtp_1_pclk_0", "spare_r00c09_regs_sdfxtp_1_pclk_1", "spare_r00c10_regs_sdfxtp_1_pclk_1"]
reason = "the transfer copy of X_DEAD, loaded with the transfer register and held by the register file while cfg_req is up; the core loads its applied copy only at an apply, after the synchronized request, like the rest of the configuration"
