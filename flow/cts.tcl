# Clock tree, timing repair at both corners, detailed placement and the tree targets

source flow/common.tcl
source flow/clock_tree.tcl
source flow/hit_port.tcl
load_corners 3_3_place
read_constraints
set_wire_values

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# The SRAMs' clock pins are leaves of the clk tree beside the registers. The lanes capture the half-cycle return
# from their banks, so the tree is bounded in skew rather than allowed to spend it on data paths.
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none {*}$::env(CTS_OPTIONS)

# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_timing_summary

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
balance_hit_port 4_1_cts
detailed_placement
global_connect

check_placement -verbose
check_supplies

estimate_parasitics -placement
report_design_area
report_timing_summary

# Tree targets, timed on a copy of the repaired tree. A miss stops the stage before its database is saved.
set unchecked $::env(RESULTS)/4_1_cts_unchecked.odb
write_db $unchecked
set failed [catch {check_tree $unchecked $::env(RESULTS)/4_1_cts} message]
file delete $unchecked
if {$failed} {
    error $message
}

save_stage 4_1_cts
