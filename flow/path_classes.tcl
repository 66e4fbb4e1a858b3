# Failing setup endpoints of a stage, one line each, for flow/path_classes.py

source flow/common.tcl
load_stage $::env(STAGE)
if {$::env(TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_constraints
set_wire_values
if {$::env(TREE_BUILT)} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set out [open $::env(REPORT) w]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 \
    -sort_by_slack]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    puts $out [format "%.3f\t%s\t%s\t%s\t%s" [get_property $path slack] $start $end $start_clock $end_clock]
}
close $out
report_worst_slack -max
report_tns
