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
