# Tree targets at one corner, on a saved database

source flow/common.tcl
source flow/clock_tree.tcl
set corner $::env(CORNER)
read_corner_views $corner
read_db $::env(TREE_DATABASE)
set_wire_values

# Parasitics go in before the constraints, so that the input delays take their reference register on these wires,
# and again after them, since the loads that the constraints set do not reach nets already reduced.
set spef SPEF_[string toupper $corner]
if {[info exists ::env($spef)]} {
    set parasitics [list read_spef -corner $corner $::env($spef)]
    set wires "extracted parasitics $::env($spef)"
} else {
    set parasitics {estimate_parasitics -placement}
    set wires "estimated wires"
}
{*}$parasitics
set ::clock_tree_built 1
read_constraints
{*}$parasitics

set lines [list "tree targets at $corner, [file tail $::env(TREE_DATABASE)] on $wires"]
set count 0
set missed 0
set held 0

# Targets on the pending list, by their key, stay printed as missed but do not stop the stage
set pending {}
if {[file exists signoff/pending]} {
    foreach row [split [read_file signoff/pending] \n] {
        lappend pending [lindex [split [string trim $row]] 0]
    }
}

# One line a figure, with its target: bound is most, least or within (either sign)
proc figure {key label value bound limit {detail ""}} {
    upvar lines lines count count missed missed pending pending held held
    switch $bound {
        most { set met [expr {$value <= $limit}]; set target [format "at most %.3f" $limit] }
        least { set met [expr {$value >= $limit}]; set target [format "at least %+.3f" $limit] }
        within { set met [expr {abs($value) <= $limit}]; set target [format "within %.3f" $limit] }
    }
    incr count
    set verdict met
    if {!$met && $key in $pending} {
        set verdict "MISSED, pending $key"
        incr held
    } elseif {!$met} {
        set verdict MISSED
        incr missed
    }
    lappend lines [format "%-34s %+7.3f ns  %-16s %-6s %s" $label $value $target $verdict $detail]
}

# Largest deviation of a group's latencies from a value, with its pin
proc farthest {pins latencies from} {
    set worst 0.0
    set where ""
    foreach pin $pins {
        set offset [expr {[dict get $latencies $pin] - $from}]
        if {$where eq "" || abs($offset) > abs($worst)} {
            set worst $offset
            set where [get_full_name $pin]
        }
    }
    return [list $worst $where]
}

proc group_mean {pins latencies} {
    return [lindex [statistics [lmap pin $pins { dict get $latencies $pin }]] 2]
}

# Registers of clk
set groups [clock_registers clk]
set latencies [dict create]
foreach pin [dict get $groups all] {
    set value [latency $pin $corner]
    if {$value eq ""} {
        error "no rising clk edge reaches [get_full_name $pin]"
    }
    dict set latencies $pin $value
}
lassign [statistics [dict values $latencies]] registers least mean most
set reference [mean_clock_arrival clk $corner]
set reference_pin [lindex [at_mean_arrival clk] end]
lappend lines [format "clk registers %d, latency %.3f to %.3f ns, mean %.3f, input delay reference %.3f at %s (%+.3f)" \
    $registers $least $most $mean $reference [get_full_name $reference_pin] \
    [expr {[latency $reference_pin $corner] - $reference}]]
if {$corner eq "slow"} {
    figure tree-insertion "clk insertion, mean" $mean most $::env(TREE_MAX_INSERTION)
}
figure tree-spread "clk spread, all registers" [expr {$most - $least}] most $::env(TREE_MAX_SPREAD)

# Port registers against the input delay's reference
set pin_of [dict create]
foreach pin [dict get $groups all] {
    dict set pin_of [[sta::sta_to_db_inst [$pin instance]] getName] $pin
}
set port_pins {}
set edges [dict create west 0 east 0]
dict for {name edge} [port_registers] {
    if {![dict exists $pin_of $name]} {
        error "port register $name is no clk register"
    }
    lappend port_pins [dict get $pin_of $name]
    dict incr edges $edge
}
if {![dict get $edges west] || ![dict get $edges east]} {
    error "port registers found: west [dict get $edges west], east [dict get $edges east]"
}
lassign [farthest $port_pins $latencies $reference] offset where
figure tree-port "port registers, from the reference" $offset within $::env(TREE_PORT_WINDOW) \
    "[dict get $edges west] west, [dict get $edges east] east, worst $where"

# Gated against ungated registers
set gated_mean [group_mean [dict get $groups gated] $latencies]
set ungated_mean [group_mean [dict get $groups ungated] $latencies]
figure tree-gated "gated against ungated, means" [expr {$gated_mean - $ungated_mean}] within $::env(TREE_GATED_WINDOW) \
    [format "gated %d at %.3f, ungated %d at %.3f" [llength [dict get $groups gated]] $gated_mean \
        [llength [dict get $groups ungated]] $ungated_mean]

# SRAM clock pins against the lane registers
set macro_pins [sram_clock_pins]
if {![llength $macro_pins] || ![llength [dict get $groups lanes]]} {
    error "SRAM clock pins found: [llength $macro_pins], lane registers: [llength [dict get $groups lanes]]"
}
set lane_mean [group_mean [dict get $groups lanes] $latencies]
foreach pin $macro_pins {
    dict set latencies $pin [latency $pin $corner]
}
lassign [farthest $macro_pins $latencies $lane_mean] offset where
figure tree-sram "SRAM clock pins, from the lanes" $offset within $::env(TREE_SRAM_WINDOW) \
    [format "%d pins, lanes %d at %.3f, worst %s" [llength $macro_pins] [llength [dict get $groups lanes]] \
        $lane_mean $where]

# Hit port: setup at the slow corner, hold at the fast one
set hit_inputs [get_ports -filter "direction == input" hit_*]
set side [dict get {slow max fast min} $corner]
set worst ""
foreach search [list [list -from $hit_inputs] [list -to [get_ports hit_ready]]] {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack \
        {*}$search] 0]
    if {$path eq ""} {
        error "no hit port path found for $search"
    }
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
    }
}
figure tree-hit "hit port [dict get {max setup min hold} $side], worst slack" [get_property $worst slack] least \
    $::env(TREE_MIN_HIT_SLACK) \
    "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"

lappend lines "tree targets at $corner: $missed missed of $count[expr {$held ? ", $held more on the pending list" : ""}]"
set file [open $::env(TREE_FIGURES) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
