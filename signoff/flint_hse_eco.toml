# ECO revision with both changes: the frozen RTL with eco/eco1_*.patch and eco/eco2_*.patch, laid out by a second ECO
# on the ECO 1 revision's routed database

design = "build/flint_hse_eco/src/design.json"

[files]
synth = "build/flint_hse_eco/1_synth.v"
def = "build/flint_hse_eco/6_final.def"
gds = "build/flint_hse_eco/6_final.gds"

[frozen]
start = "build/flint_hse_eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_regs_sdfxtp_1_*", "u_apb_regs.command*1]$_DFFE_PP_", "u_core_ctrl.hits_dropped$_DFFE_PN0P_",
          "u_core_ctrl.snapshot_dropped$_DFF_P_"]
reason = "ECO 2 adds the sticky status bit and its path through the snapshot and command words: ports, pins, outline and the clock tree stay as in the ECO 1 revision, except for the new flops on existing clock leaves"

[[goal]]
figure = "cells_moved"
max = 400

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
