# Flint-HSE compact outline, low-power revision: the compact outline of the 100 MHz grade with its power recovered,
# for sixteen engines on the chip. The compact outline's targets otherwise.
# The chip's distributor and track receiver are unchanged, so the delays outside the block stay as at 80 MHz and
# the block keeps the rest of the shorter period. The APB and scan shift clocks stay at 25 MHz. SRAM power for static
# IR drop and for the block's power is the specification's 6 mW estimate at 80 MHz, scaled with the clock.

kind = "block"
kit = "sky130hd"
cells = 74000

# The block's share of the 3% per rail, the chip's grid taking the other half
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Power on the bench's sustained workload; SRAM power estimate, at 100 MHz
[power]
workload = "test=workload"
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 7.5
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 7.5

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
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

# Hit input, west edge: the distributor's 8.1 ns from die center, 1.9 ns left inside the block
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

# Event rate in core cycles, as at 80 MHz: 1,575 cycles per event at four search lanes
[[goal]]
figure = "event_lane_cycles"
value = "bench_event_cycles * bench_lanes"
max = 6300

# Compact outline: 78.5% to 80% of the 5.858 mm2 die of the earlier grades, at about 1.5 to 1
[[goal]]
figure = "die_area_um2"
min = 4.60e6
max = 4.686e6

# Power on the sustained workload: 19% under the compact outline's 184.7 mW
[[goal]]
figure = "power_mw"
max = 150.0
