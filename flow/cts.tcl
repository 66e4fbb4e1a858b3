# Clock tree, timing repair at both corners, detailed placement and the tree targets

source flow/common.tcl
source flow/clock_tree.tcl
source flow/clock_trunk.tcl
source flow/hit_port.tcl
load_corners 3_3_place
read_constraints
set_wire_values

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# Gate copies and the trunk
split_clock_gates clk
build_clock_trunk clk
detailed_placement

# The SRAMs' clock pins are leaves of the clk tree beside the registers. The lanes capture the half-cycle return
# from their banks, so the tree is bounded in skew rather than allowed to spend it on data paths. The tree builder
# builds the trees below the trunk's taps, and the whole pclk tree with the nets behind its gates.
set tree_nets [lmap tap $::trunk_taps { [lindex $tap 2] getName }]
foreach iterm [[[ord::get_db_block] findNet pclk] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none -clk_nets [concat $tree_nets pclk] \
    {*}$::env(CTS_OPTIONS)

# Taps evened out at ss
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
balance_clock_units slow
align_hit_port_clocks slow
delay_early_port_registers pclk slow
detailed_placement

# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands. The
# parasitics go in first, so that the input delays take their reference on these wires as the tree check does, and
# again after, since the loads that the constraints set do not reach nets already reduced.
estimate_parasitics -placement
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
