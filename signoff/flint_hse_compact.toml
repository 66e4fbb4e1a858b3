# Sign-off configuration of the compact outline of the 100 MHz grade: the grade's function with late change 3, its
# clocks and port budgets, in a die 20% smaller

include = ["signoff/flint_hse_compact.limits.toml", "signoff/flint_hse_100mhz.common.toml"]
name = "flint_hse_compact"

# The bench is tb/ with the bench patches of the three late changes, in the copy that make bench-src writes
design = "build/flint_hse_compact/bench/design.json"

[files]
synth = "build/flint_hse_compact/1_synth.v"
def = "build/flint_hse_compact/6_final.def"
gds = "build/flint_hse_compact/6_final.gds"

# Supply, fed where the chip's grid meets the block's met5 straps at its west and east edges. The chip's straps run at
# twice the block's pitch, so every second strap of each net is fed, at both ends.
[power]
sources.vccd1 = [
    ["met5", 12.0, 51.68], ["met5", 2946.0, 51.68], ["met5", 12.0, 160.48], ["met5", 2946.0, 160.48],
    ["met5", 12.0, 269.28], ["met5", 2946.0, 269.28], ["met5", 12.0, 378.08], ["met5", 2946.0, 378.08],
    ["met5", 12.0, 486.88], ["met5", 2946.0, 486.88], ["met5", 12.0, 595.68], ["met5", 2946.0, 595.68],
    ["met5", 12.0, 704.48], ["met5", 2946.0, 704.48], ["met5", 12.0, 813.28], ["met5", 2946.0, 813.28],
    ["met5", 12.0, 922.08], ["met5", 2946.0, 922.08], ["met5", 12.0, 1030.88], ["met5", 2946.0, 1030.88],
    ["met5", 12.0, 1139.68], ["met5", 2946.0, 1139.68], ["met5", 12.0, 1248.48], ["met5", 2946.0, 1248.48],
    ["met5", 12.0, 1357.28], ["met5", 2946.0, 1357.28], ["met5", 12.0, 1466.08], ["met5", 2946.0, 1466.08],
    ["met5", 12.0, 1574.88], ["met5", 2946.0, 1574.88], ["met5", 12.0, 1683.68], ["met5", 2946.0, 1683.68],
    ["met5", 12.0, 1792.48], ["met5", 2946.0, 1792.48], ["met5", 12.0, 1901.28], ["met5", 2946.0, 1901.28],
]
sources.vssd1 = [
    ["met5", 12.0, 24.48], ["met5", 2946.0, 24.48], ["met5", 12.0, 133.28], ["met5", 2946.0, 133.28],
    ["met5", 12.0, 242.08], ["met5", 2946.0, 242.08], ["met5", 12.0, 350.88], ["met5", 2946.0, 350.88],
    ["met5", 12.0, 459.68], ["met5", 2946.0, 459.68], ["met5", 12.0, 568.48], ["met5", 2946.0, 568.48],
    ["met5", 12.0, 677.28], ["met5", 2946.0, 677.28], ["met5", 12.0, 786.08], ["met5", 2946.0, 786.08],
    ["met5", 12.0, 894.88], ["met5", 2946.0, 894.88], ["met5", 12.0, 1003.68], ["met5", 2946.0, 1003.68],
    ["met5", 12.0, 1112.48], ["met5", 2946.0, 1112.48], ["met5", 12.0, 1221.28], ["met5", 2946.0, 1221.28],
    ["met5", 12.0, 1330.08], ["met5", 2946.0, 1330.08], ["met5", 12.0, 1438.88], ["met5", 2946.0, 1438.88],
    ["met5", 12.0, 1547.68], ["met5", 2946.0, 1547.68], ["met5", 12.0, 1656.48], ["met5", 2946.0, 1656.48],
    ["met5", 12.0, 1765.28], ["met5", 2946.0, 1765.28], ["met5", 12.0, 1874.08], ["met5", 2946.0, 1874.08],
]

# Crossing of the dead x layers' register
[[crossing]]
scheme = "qualified"
from = ["*.xfer_x_dead*"]
reason = "the transfer copy of X_DEAD, loaded with the transfer register and held by the register file while cfg_req is up; the core loads its applied copy only at an apply, after the synchronized request, like the rest of the configuration"
