# Sign-off configuration of the 100 MHz grade

include = ["signoff/flint_hse_100mhz.limits.toml", "signoff/flint_hse_100mhz.common.toml"]
name = "flint_hse_100mhz"

# The bench is tb/ with the bench patches of both late changes, in the copy that make bench-src writes
design = "build/flint_hse/bench/design.json"

[files]
synth = "build/flint_hse/1_synth.v"
def = "build/flint_hse/6_final.def"
gds = "build/flint_hse/6_final.gds"
