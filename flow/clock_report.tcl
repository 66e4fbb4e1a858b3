# Clock latency and skew of a stage, at each corner, with the SRAM clock pins against the lane registers

source flow/common.tcl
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

# Latency of a rising edge at a pin, midway between its early and late arrival
proc latency {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# A register is gated when a clock gate stands between it and the clock port
proc gated {cell} {
    set net [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[regexp {dlclkp} [$master getName]]} {
            return 1
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

set report [open $::env(REPORT) w]
foreach clock {clk pclk} {
    # Registers of the clock, without clock gates and macros, and the lane registers among them
    set registers {}
    set lanes {}
    set gated_pins {}
    set free_pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {[regexp {dlclkp} [get_property [get_lib_cells -of_objects $cell] name]]} continue
        lappend registers $pin
        if {[string match {u_search_core.g_lane*} [get_full_name $cell]]} {
            lappend lanes $pin
        }
        if {[gated $cell]} {
            lappend gated_pins $pin
        } else {
            lappend free_pins $pin
        }
    }
    foreach corner {slow fast} {
        set all [lmap pin $registers { latency $pin $corner }]
        lassign [statistics $all] count least mean most
        puts $report [format "%-5s %-4s registers %5d  latency %.3f to %.3f ns, mean %.3f, spread %.3f" \
            $clock $corner $count $least $most $mean [expr {$most - $least}]]
        foreach {name pins} [list gated $gated_pins ungated $free_pins] {
            if {![llength $pins]} continue
            lassign [statistics [lmap pin $pins { latency $pin $corner }]] count least group_mean most
            puts $report [format "%-5s %-4s %-9s %5d  latency %.3f to %.3f ns, mean %.3f, %+.3f against all" \
                $clock $corner $name $count $least $most $group_mean [expr {$group_mean - $mean}]]
        }
        if {![llength $lanes]} continue
        lassign [statistics [lmap pin $lanes { latency $pin $corner }]] count least lane_mean most
        puts $report [format "%-5s %-4s lanes     %5d  latency %.3f to %.3f ns, mean %.3f" \
            $clock $corner $count $least $most $lane_mean]
        foreach pin [get_pins -quiet {u_xbank*.u_macro/clk* u_sbank*.u_macro/clk*}] {
            set value [latency $pin $corner]
            puts $report [format "%-5s %-4s %-22s latency %.3f ns, %+.3f against the lanes, %+.3f against all" \
                $clock $corner [get_full_name $pin] $value [expr {$value - $lane_mean}] [expr {$value - $mean}]]
        }
    }
}
close $report

foreach corner {slow fast} {
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner
}
