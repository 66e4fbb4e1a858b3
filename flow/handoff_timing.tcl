# Timing of one mode at one corner on the final database: setup at the slow corner or hold at the fast one

source flow/common.tcl
read_liberty $::env(VIEW_LIB)
foreach view $::env(SRAM_LIBS) { read_liberty $view }
read_db $::env(RESULTS)/6_final.odb

# Parasitics go in before the constraints, so that port budgets pick their reference register on extracted wires,
# and again after them, because the loads that the constraints set do not reach nets already reduced.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set check $::env(CHECK)
set side [dict get {setup max hold min} $check]
set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE), $check at $::env(CORNER), parasitics $::env(VIEW_SPEF)"
puts $report ""

# Insertion delay at the registers, midway between the early and late arrival of the rising edge
# Clock gates and macros are left out, as the port budgets leave them out.
foreach clock {clk pclk} {
    set latencies {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {[string match *dlclkp* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        lappend latencies [expr {($early + $late) / 2}]
    }
    set sorted [lsort -real $latencies]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    puts $report [format "insertion %-5s registers %5d  least %6.3f  mean %6.3f  most %6.3f ns" $clock \
        [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]]
}
puts $report ""

# Worst slack over the paths that a search finds, one line each
proc worst_slack {report side label args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        puts $report [format "slack %-10s %9s" $label none]
        return
    }
    set end [lindex $ends 0]
    puts $report [format "slack %-10s %9.3f  %s -> %s" $label [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Ports by interface, inputs to registers and registers to outputs
set interfaces {}
foreach prefix {hit trk apb scan} {
    set inputs [get_ports -quiet ${prefix}_* -filter "direction == input"]
    set outputs [get_ports -quiet ${prefix}_* -filter "direction == output"]
    dict set interfaces ${prefix}_in [list -from $inputs]
    dict set interfaces ${prefix}_out [list -to $outputs]
}
worst_slack $report $side all
dict for {label search} $interfaces {
    worst_slack $report $side $label {*}$search
}
puts $report ""

# Worst paths of the design and of each interface
with_output_to_variable text { report_worst_slack -$side -digits 3 }
puts $report $text
with_output_to_variable text { report_tns -$side -digits 3 }
puts $report $text
with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
puts $report $text
dict for {label search} $interfaces {
    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 3 {*}$search
    }
    puts $report $text
}
close $report
