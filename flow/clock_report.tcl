# Clock latency and skew of a stage, at each corner, with the SRAM clock pins against the lane registers, and the
# tree targets

source flow/common.tcl
source flow/clock_tree.tcl
load_corners $::env(STAGE)
set ::clock_tree_built 1
read_constraints
set_wire_values
if {[info exists ::env(SPEF_SLOW)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
} else {
    estimate_parasitics -placement
}

set report [open $::env(REPORT) w]
foreach clock {clk pclk} {
    set groups [clock_registers $clock]
    set lanes [dict get $groups lanes]
    foreach corner {slow fast} {
        set all [lmap pin [dict get $groups all] { latency $pin $corner }]
        lassign [statistics $all] count least mean most
        puts $report [format "%-5s %-4s registers %5d  latency %.3f to %.3f ns, mean %.3f, spread %.3f" \
            $clock $corner $count $least $most $mean [expr {$most - $least}]]
        foreach name {gated ungated} {
            set pins [dict get $groups $name]
            if {![llength $pins]} continue
            lassign [statistics [lmap pin $pins { latency $pin $corner }]] count least group_mean most
            puts $report [format "%-5s %-4s %-9s %5d  latency %.3f to %.3f ns, mean %.3f, %+.3f against all" \
                $clock $corner $name $count $least $most $group_mean [expr {$group_mean - $mean}]]
        }
        if {![llength $lanes]} continue
        lassign [statistics [lmap pin $lanes { latency $pin $corner }]] count least lane_mean most
        puts $report [format "%-5s %-4s lanes     %5d  latency %.3f to %.3f ns, mean %.3f" \
            $clock $corner $count $least $most $lane_mean]
        foreach pin [sram_clock_pins] {
            set value [latency $pin $corner]
            puts $report [format "%-5s %-4s %-22s latency %.3f ns, %+.3f against the lanes, %+.3f against all" \
                $clock $corner [get_full_name $pin] $value [expr {$value - $lane_mean}] [expr {$value - $mean}]]
        }
    }
}

# Tree targets, recorded here and judged by the tree stage and the tree check
puts $report ""
check_tree $::env(RESULTS)/$::env(STAGE).odb $::env(RESULTS)/$::env(STAGE) record $report
close $report

foreach corner {slow fast} {
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner
}
