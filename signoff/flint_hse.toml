# Sign-off configuration of the flat block

include = "signoff/flint_hse.limits.toml"
name = "flint_hse-$rev"
design = "design.json"

[vars]
rev = "base"

[files]
synth = "build/flint_hse/1_synth.v"
def = "build/flint_hse/3_3_place.def"
gds = "build/flint_hse/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_clocks.sdc", "constraints/func_case.sdc", "constraints/derates.sdc", "constraints/ports.sdc",
       "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_clocks.sdc", "constraints/derates.sdc", "constraints/ports.sdc", "constraints/crossings.sdc"]

# Port environment, and budgets for the ports that the specification leaves open: the scan chains in every mode and
# all ports in shift, at a fifth of the shift period or less
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# SRAMs, with the run-time LEF that gives their inputs a gate area for antenna repair
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flint_hse/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flint_hse/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_xbank*.u_macro/addr0*", "u_xbank*.u_macro/addr1*", "u_xbank*.u_macro/wmask0*",
        "u_sbank*.u_macro/addr0*", "u_sbank*.u_macro/addr1*", "u_sbank*.u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, below what any cell drives; the constraints hold these pins to the design's 0.75 ns"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into eight chains after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through a two-flop rst_sync in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode takes both resets past their synchronizers, and the tester holds them steady while the chains shift"

# Handshakes between the register file and the core
[[crossing]]
scheme = "synchroniser"
from = ["*.cfg_req", "*.snap_req", "*.cmd_req"]
reason = "four-phase requests from the register file, each through a sync_2ff in the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["*.cfg_ack", "*.snap_ack", "*.cmd_ack", "*.core_live", "*.core_ready"]
reason = "acknowledges and core state towards the register file, each through a sync_2ff in the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["*.xfer_cfg*", "*.command*"]
reason = "held by the register file while its request is up, and loaded by the core only once the synchronized request has arrived"

[[crossing]]
scheme = "qualified"
from = ["*.snapshot*"]
reason = "held by the core while its acknowledge is up, and loaded by the register file only once the synchronized acknowledge has arrived"
