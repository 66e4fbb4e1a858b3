# Modes, port environment, supply, macros, scan and crossings of the 100 MHz grade, which every revision of the
# grade is signed off with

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
lef = "build/flint_hse_compact_lp/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flint_hse_compact_lp/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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

# Port bits that the register file ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-addressed by apb_paddr[11:2], and no register field reaches above bit 27 of apb_pwdata"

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
from = ["*.cfg_ack", "*.snap_ack", "*.cmd_ack", "*.core_live", "*.core_ready", "*.hits_dropped"]
reason = "acknowledges, core state and the sticky load status towards the register file, each through a sync_2ff in the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["*.xfer_cfg*", "*.command*"]
reason = "held by the register file while its request is up, and loaded by the core only once the synchronized request has arrived"

[[crossing]]
scheme = "qualified"
from = ["*.snapshot*"]
reason = "held by the core while its acknowledge is up, and loaded by the register file only once the synchronized acknowledge has arrived"
