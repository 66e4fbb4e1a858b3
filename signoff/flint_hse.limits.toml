# Flint-HSE targets from the block specification

kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power estimate for static IR drop
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# Scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# Hit input, west edge
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]

# Track output, east edge
[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# APB, south edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Event rate: 1,575 cycles per event at four search lanes
[[goal]]
figure = "event_lane_cycles"
value = "bench_event_cycles * bench_lanes"
max = 6300

# Outline fixed at RTL freeze: 2,958.26 x 1,980.16 um die, 44% starting utilization
[[goal]]
figure = "die_area_um2"
min = 5.85e6
max = 5.86e6
