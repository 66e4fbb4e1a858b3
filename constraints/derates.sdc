# On-chip variation and SRAM limits

# Standard cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs have a typical view only, so their arcs carry 10% either way and their setup checks 10% more.
set sram_masters [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters
set_timing_derate -late -cell_check 1.10 $sram_masters

# Slew limit for every net. The SRAMs' own 0.04 ns limit on address and mask pins lies below anything a cell can
# drive, so those pins are held to this limit instead.
set_max_transition 0.75 [current_design]
