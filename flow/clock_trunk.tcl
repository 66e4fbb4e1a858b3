# Trunk of the clk tree, drawn from the macro plan and the placed registers
#
# The root stands at the clk pin and drives a spine of hubs across the die at the height of the registers, one hub in
# each band that holds registers (west, lane, middle, east). A hub drives its band's branches, one for the northern
# and one for the southern half, and each branch drives the taps of its regions. The south band's regions hang on the
# nearest branch. A region's registers are split by clock gate: the ungated ones and the SRAM clock pins hang on a free
# tap, and each clock gate is copied once for every region that holds its registers, so that its copies hang on a
# gated tap and drive only registers nearby. The tree builder then builds the trees below the taps.

source $::env(RESULTS)/2_3_macro_plan.tcl

proc trunk_master {name} {
    return [[ord::get_db] findMaster $name]
}

proc trunk_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Median point of a list of {x y} points, in database units
proc trunk_median {points} {
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set middle [expr {[llength $points] / 2}]
    return [list [lindex $xs $middle] [lindex $ys $middle]]
}

proc trunk_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Splits items of {point ...} into count slices of equal size along one axis (0 for x, 1 for y)
proc trunk_slices {items count axis} {
    set sorted [lsort -integer -index [list 0 $axis] $items]
    set slices {}
    set total [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend slices [lrange $sorted $first $last]
    }
    return $slices
}

proc trunk_cell {name master point} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [trunk_master $master] $name]
    set cell [trunk_master $master]
    $inst setLocation [expr {[lindex $point 0] - [$cell getWidth] / 2}] [expr {[lindex $point 1] - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc trunk_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Trunk cells are inverters, which at the slow corner take about half the time of a two-stage buffer for the same
# wire. A node is one inverter at a point, driven over an edge from a net; the edge gets repeaters so that no wire
# runs longer than TRUNK_SEGMENT, and one more where the parity of the node asks for it. Repeaters follow the edge
# in y first, then in x, so that they stand in the band of the upper node and in the channel between the macros.
# A parity of 0 or 1 asks for an even or odd count of inverters on the edge, the node's own included.
proc trunk_node {name point input from {parity ""}} {
    set length [trunk_distance $from $point]
    set repeaters [expr {max(0, int(ceil($length / double([um $::env(TRUNK_SEGMENT)]))) - 1)}]
    if {$parity ne "" && ($repeaters + 1) % 2 != $parity} {
        incr repeaters
    }
    lassign $from x0 y0
    lassign $point x1 y1
    set net $input
    for {set step 1} {$step <= $repeaters} {incr step} {
        set along [expr {$length * $step / ($repeaters + 1)}]
        set rise [expr {abs($y1 - $y0)}]
        if {$along <= $rise} {
            set at [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
        } else {
            set at [list [expr {$x0 + ($x1 > $x0 ? $along - $rise : $rise - $along)}] $y1]
        }
        set net [trunk_inverter ${name}_r$step $at $net]
    }
    return [trunk_inverter $name $point $net]
}

proc trunk_inverter {name point input} {
    set inst [trunk_cell $name $::env(TRUNK_INVERTER) $point]
    [$inst findITerm A] connect $input
    set output [trunk_net $name]
    [$inst findITerm Y] connect $output
    lappend ::trunk_cells $inst
    return $output
}

# Band of a point: the south band below its top edge, else the band nearest in x
proc trunk_band {point} {
    lassign $point x y
    lassign [dict get $::band_boxes south] -> -> south_east south_top
    if {$y < [um $south_top] && $x < [um $south_east]} {
        return south
    }
    set best ""
    foreach band {west lane middle east} {
        lassign [dict get $::band_boxes $band] west_edge -> east_edge
        set gap [expr {max([um $west_edge] - $x, $x - [um $east_edge], 0)}]
        if {$best eq "" || $gap < $nearest} {
            set best $band
            set nearest $gap
        }
    }
    return $best
}

proc build_clock_trunk {clock_net} {
    set block [ord::get_db_block]
    set net [$block findNet $clock_net]
    set ::trunk_cells {}
    set ::trunk_gates {}
    set per_tap $::env(TRUNK_TAP_SINKS)

    # Sinks of the clock: registers and SRAM pins on the net, and the registers behind each clock gate
    set free {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
            set gated {}
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                lappend gated [list [trunk_center [$load getInst]] $load]
            }
            lappend gates [list $inst $gated]
            continue
        }
        lappend free [list [trunk_center $inst] $iterm]
    }

    # Regions: equal shares of each band's sinks, in rows (and two columns in a wide band), along x in the south band
    set points [dict create]
    foreach item $free {
        dict lappend points [trunk_band [lindex $item 0]] [list [lindex $item 0] [lindex $item 1]]
    }
    foreach gate $gates {
        foreach item [lindex $gate 1] {
            dict lappend points [trunk_band [lindex $item 0]] $item
        }
    }
    set regions {}
    dict for {band items} $points {
        set count [expr {max(1, round([llength $items] / double($per_tap)))}]
        if {$band eq "south"} {
            foreach slice [trunk_slices $items $count 0] {
                lappend regions [list $band $slice]
            }
            continue
        }
        lassign [dict get $::band_boxes $band] west_edge -> east_edge
        set columns [expr {($east_edge - $west_edge > $::env(TRUNK_COLUMN_WIDTH) && $count > 2) ? 2 : 1}]
        set rows [expr {int(ceil($count / double($columns)))}]
        foreach row [trunk_slices $items $rows 1] {
            foreach slice [trunk_slices $row $columns 0] {
                lappend regions [list $band $slice]
            }
        }
    }

    # Region of every sink
    set region_of [dict create]
    set index 0
    foreach region $regions {
        foreach item [lindex $region 1] {
            dict set region_of [lindex $item 1] $index
        }
        incr index
    }

    # Gate copies: one for each region that holds a gate's registers, with small groups joined to the nearest
    set gated_taps [dict create]
    foreach gate $gates {
        lassign $gate original items
        set groups [dict create]
        foreach item $items {
            dict lappend groups [dict get $region_of [lindex $item 1]] $item
        }
        # A small group joins the nearest large one in its band, and stands alone where its band has none
        set band_of [dict map {region members} $groups { lindex $regions $region 0 }]
        set large [dict filter $groups script {region members} { expr {[llength $members] >= $::env(TRUNK_GATE_SINKS)} }]
        dict for {region members} $groups {
            if {[dict exists $large $region]} continue
            set center [trunk_median [lmap item $members { lindex $item 0 }]]
            set nearest ""
            dict for {other group} $large {
                if {[dict get $band_of $other] ne [dict get $band_of $region]} continue
                set distance [trunk_distance $center [trunk_median [lmap item $group { lindex $item 0 }]]]
                if {$nearest eq "" || $distance < $best} {
                    set nearest $other
                    set best $distance
                }
            }
            if {$nearest eq ""} {
                dict set large $region $members
            } else {
                dict set large $nearest [concat [dict get $large $nearest] $members]
            }
        }
        set copy 0
        foreach region [lsort -integer [dict keys $large]] {
            set members [dict get $large $region]
            set center [trunk_median [lmap item $members { lindex $item 0 }]]
            if {!$copy} {
                set inst $original
                $inst swapMaster [trunk_master $::env(TRUNK_GATE)]
                set cell [$inst getMaster]
                $inst setLocation [expr {[lindex $center 0] - [$cell getWidth] / 2}] \
                    [expr {[lindex $center 1] - [$cell getHeight] / 2}]
            } else {
                set inst [trunk_cell "[$original getName]_copy$copy" $::env(TRUNK_GATE) $center]
                foreach pin {GATE SCE} {
                    [$inst findITerm $pin] connect [[$original findITerm $pin] getNet]
                }
                set output [trunk_net "[[[$original findITerm GCLK] getNet] getName]_copy$copy"]
                [$inst findITerm GCLK] connect $output
                foreach item $members {
                    set iterm [lindex $item 1]
                    $iterm disconnect
                    $iterm connect $output
                }
            }
            [$inst findITerm CLK] disconnect
            dict lappend gated_taps $region $inst
            lappend ::trunk_gates $inst
            incr copy
        }
    }

    # Taps: the free and the gated sinks of each region, each behind a buffer at their median
    set taps {}
    set index 0
    foreach region $regions {
        lassign $region band items
        set free_pins {}
        foreach item $items {
            set iterm [lindex $item 1]
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $clock_net} {
                lappend free_pins $item
            }
        }
        if {[llength $free_pins]} {
            lappend taps [list $band free_$index [trunk_median [lmap item $free_pins { lindex $item 0 }]] \
                [lmap item $free_pins { lindex $item 1 }]]
        }
        if {[dict exists $gated_taps $index]} {
            set copies [dict get $gated_taps $index]
            set pins [lmap inst $copies { $inst findITerm CLK }]
            lappend taps [list $band gated_$index [trunk_median [lmap inst $copies { trunk_center $inst }]] $pins]
        }
        incr index
    }

    # Corridors across the macro columns: heights that no macro spans, between the core's edges
    set core [$block getCoreArea]
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend spans [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
        }
    }
    set corridors {}
    set free_from [$core yMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low > $free_from} {
            lappend corridors [expr {($free_from + $low) / 2}]
        }
        set free_from [expr {max($free_from, $high)}]
    }

    # Spine in the corridor nearest the middle of the taps, with a hub where it crosses each band with registers
    set middle [lindex [trunk_median [lmap tap $taps { lindex $tap 2 }]] 1]
    set spine [lindex [lsort -integer -command [list apply {{middle a b} {
        expr {abs($a - $middle) - abs($b - $middle)}
    }} $middle] $corridors] 0]
    set bands {}
    foreach tap $taps {
        if {[lindex $tap 0] ne "south"} {
            dict lappend bands [lindex $tap 0] $tap
        }
    }
    set hubs {}
    set branches {}
    foreach band [dict keys $bands] {
        lassign [dict get $::band_boxes $band] west_edge -> east_edge
        set x [um [expr {($west_edge + $east_edge) / 2}]]
        dict set hubs $band [list $x $spine]
        set band_taps [dict get $bands $band]
        set halves [trunk_slices [lmap tap $band_taps { list [lindex $tap 2] $tap }] \
            [expr {int(ceil([llength $band_taps] / double($::env(TRUNK_BRANCH_TAPS))))}] 1]
        set half 0
        foreach slice $halves {
            set point [trunk_median [lmap item $slice { lindex $item 0 }]]
            dict set branches ${band}_$half [list $band [list $x [lindex $point 1]] [lmap item $slice { lindex $item 1 }]]
            incr half
        }
    }

    # The south band's taps hang on the southern branch nearest to them
    foreach tap $taps {
        if {[lindex $tap 0] ne "south"} continue
        set nearest ""
        dict for {name branch} $branches {
            if {![string match *_0 $name]} continue
            set distance [trunk_distance [lindex $tap 2] [lindex $branch 1]]
            if {$nearest eq "" || $distance < $best} {
                set nearest $name
                set best $distance
            }
        }
        set branch [dict get $branches $nearest]
        dict set branches $nearest [lreplace $branch 2 2 [concat [lindex $branch 2] [list $tap]]]
    }

    # Root at the pin, inside the core
    set port [$block findBTerm $clock_net]
    set pin_box [$port getBBox]
    set root_point [list [expr {max([$core xMin], min([$core xMax], ([$pin_box xMin] + [$pin_box xMax]) / 2))}] \
        [expr {max([$core yMin] + [um 5], min([$core yMax] - [um 5], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]]
    set root_net [trunk_inverter clk_trunk_root $root_point $net]

    # Spine: the hub nearest the root first, then outward in both directions
    set order [lsort -integer -index 1 [lmap band [dict keys $hubs] { list $band [lindex [dict get $hubs $band] 0] }]]
    set first ""
    set index 0
    foreach entry $order {
        set distance [expr {abs([lindex $root_point 0] - [lindex [dict get $hubs [lindex $entry 0]] 0])}]
        if {$first eq "" || $distance < $best} {
            set first $index
            set best $distance
        }
        incr index
    }
    set hub_nets [dict create]
    set band [lindex $order $first 0]
    dict set hub_nets $band [trunk_node clk_trunk_hub_$band [dict get $hubs $band] $root_net $root_point]
    foreach step {-1 1} {
        set previous $band
        for {set index [expr {$first + $step}]} {$index >= 0 && $index < [llength $order]} {incr index $step} {
            set next [lindex $order $index 0]
            dict set hub_nets $next [trunk_node clk_trunk_hub_$next [dict get $hubs $next] [dict get $hub_nets $previous] \
                [dict get $hubs $previous]]
            set previous $next
        }
    }

    # Branches and taps; a tap's edge takes the repeater that brings its output to the clock's own sense
    set ::trunk_taps {}
    dict for {name branch} $branches {
        lassign $branch band point branch_taps
        set branch_net [trunk_node clk_trunk_branch_$name $point [dict get $hub_nets $band] [dict get $hubs $band]]
        foreach tap $branch_taps {
            lassign $tap -> label tap_point pins
            set tap_net [trunk_node clk_tap_$label $tap_point $branch_net $point [trunk_sense $branch_net]]
            foreach iterm $pins {
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $tap_net
            }
            lappend ::trunk_taps [list $label [lindex $::trunk_cells end] $tap_net]
        }
    }
    puts "clock trunk: [llength $::trunk_cells] inverters, [llength $::trunk_taps] taps, [llength $regions] regions,\
        [llength $::trunk_gates] gates and copies"
}

# 1 where a trunk net carries the clock inverted: inverters counted back to the clock port
proc trunk_sense {net} {
    set count 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        incr count
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {$count % 2}]
}

# Clock pins that a net reaches through the tree's buffers and inverters, to registers, gates and macros
proc trunk_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[buffer_sense $master] != 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[trunk_loads [$output getNet]]
                }
            }
            continue
        }
        lappend found $iterm
    }
    return $found
}

proc trunk_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Balancing units: each free tap and each gate copy, as the pin in front of which delay is added and the clock pins
# of its registers and macros
proc trunk_units {} {
    set units {}
    foreach tap $::trunk_taps {
        lassign $tap label inst net
        if {![string match free_* $label]} continue
        lappend units [list [$inst findITerm A] [lmap iterm [trunk_loads $net] { trunk_pin $iterm }]]
    }
    foreach inst $::trunk_gates {
        set loads [trunk_loads [[$inst findITerm GCLK] getNet]]
        lappend units [list [$inst findITerm CLK] [lmap iterm $loads { trunk_pin $iterm }]]
    }
    return $units
}

# The tree builder balances each tap's tree on its own, so the taps' trees end at different times, and the gated ones
# later by the gate. Every unit that ends early gets buffers in front of it until it ends within TRUNK_TOLERANCE of the
# latest one at the slow corner. The delay that each buffer adds is learnt from the previous round.
proc balance_clock_units {corner} {
    set units [trunk_units]
    set cells [dict keys $::env(TRUNK_PAD_CELLS)]
    set added [dict create]
    foreach cell $cells {
        dict set added $cell {}
    }
    set guess [dict create]
    set previous [dict create]
    set padded 0
    for {set round 1} {$round <= $::env(TRUNK_PAD_ROUNDS)} {incr round} {
        estimate_parasitics -placement
        set means [lmap unit $units {
            lindex [statistics [lmap pin [lindex $unit 1] { latency $pin $corner }]] 2
        }]
        dict for {index entry} $previous {
            lassign $entry cell before
            dict lappend added $cell [expr {[lindex $means $index] - $before}]
        }
        foreach cell $cells {
            set values [dict get $added $cell]
            dict set guess $cell [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] \
                : [dict get $::env(TRUNK_PAD_CELLS) $cell]}]
        }
        set latest [tcl::mathfunc::max {*}$means]
        set least [tcl::mathfunc::min {*}$means]
        if {$round == 1} {
            set target [expr {$latest - $::env(TRUNK_LEAD)}]
        }
        puts [format "balance round %d: units %d, mean ends %.3f to %.3f ns" $round [llength $units] $least $latest]
        set previous [dict create]
        set index 0
        foreach unit $units mean $means {
            set deficit [expr {$target - $mean}]
            set choice ""
            foreach cell $cells {
                set delay [dict get $guess $cell]
                if {$delay <= $deficit + $::env(TRUNK_TOLERANCE) / 2 && ($choice eq "" || $delay > $best)} {
                    set choice $cell
                    set best $delay
                }
            }
            if {$deficit > $::env(TRUNK_TOLERANCE) && $choice ne ""} {
                set iterm [lindex $unit 0]
                lassign [trunk_center [$iterm getInst]] x y
                set name clk_pad_[incr padded]
                set pad [insert_buffer -buffer_cell $choice -load_pins [list [trunk_pin $iterm]] -buffer_name $name \
                    -net_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
                dict set previous $index [list $choice $mean]
            }
            incr index
        }
        if {![dict size $previous]} break
    }
    puts "balance: $padded buffers added"
}
