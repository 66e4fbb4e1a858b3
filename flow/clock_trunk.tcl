# Trunk of the clk tree, drawn from the macro plan and the placed registers
#
# Every clock gate is first copied beside each small cluster of its registers. The root stands at the clk pin and
# drives a bus of inverters along the south band, and a column of inverters climbs each band that holds registers. The
# sinks of each band are cut into regions, each behind a tap at its median, and the SRAM ports' clock gates get taps
# of their own, one a macro. The tree builder builds the trees below the taps, and delay cells in front of the early
# taps even them out.

source $::env(RESULTS)/2_3_macro_plan.tcl

proc trunk_master {name} {
    return [[ord::get_db] findMaster $name]
}

proc trunk_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A macro's clock pin counts at the pin, any other sink at its cell's center
proc trunk_sink_point {iterm} {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        return [trunk_center $inst]
    }
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The macro behind a port's clock gate, or an empty string for a gate of registers
proc trunk_gated_macro {inst} {
    if {![regexp {dlclkp} [[$inst getMaster] getName]]} {
        return ""
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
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

# Splits items of {point weight ...} into count slices of about equal weight along one axis (0 for x, 1 for y)
proc trunk_slices {items count axis} {
    set sorted [lsort -integer -index [list 0 $axis] $items]
    set total [tcl::mathop::+ 0 {*}[lmap item $sorted { lindex $item 1 }]]
    set slices {}
    set slice {}
    set sum 0
    foreach item $sorted {
        lappend slice $item
        incr sum [lindex $item 1]
        if {$sum >= $total * ([llength $slices] + 1) / double($count) && [llength $slices] < $count - 1} {
            lappend slices $slice
            set slice {}
        }
    }
    if {[llength $slice]} {
        lappend slices $slice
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

# A net must not take its driver's name, since a netlist cannot hold a cell and a net of one name
proc trunk_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

# Trunk cells are inverters: at ss a clkinv_16 carries the clock about 0.33 ns/mm over 600 to 800 um steps, a
# clkbuf_16 about 0.6 ns/mm. A node is one cell at a point, driven over an edge from a net; the edge gets repeaters so
# that no wire runs longer than TRUNK_SEGMENT. Repeaters follow the edge in y first, then in x. A parity of 0 or 1
# asks for an even or odd count of inverters on the edge; where the repeaters leave it wrong, the node is the given
# buffer, or else one more repeater is added.
proc trunk_node {name point input from {parity ""} {buffer ""}} {
    set length [trunk_distance $from $point]
    set repeaters [expr {max(0, int(ceil($length / double([um $::env(TRUNK_SEGMENT)]))) - 1)}]
    set master $::env(TRUNK_INVERTER)
    if {$parity ne "" && ($repeaters + 1) % 2 != $parity} {
        if {$buffer ne ""} {
            set master $buffer
        } else {
            incr repeaters
        }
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
    return [trunk_inverter $name $point $net $master]
}

proc trunk_inverter {name point input {master ""}} {
    if {$master eq ""} {
        set master $::env(TRUNK_INVERTER)
    }
    set inst [trunk_cell $name $master $point]
    [$inst findITerm A] connect $input
    set output [trunk_net $name]
    [$inst findITerm [expr {[buffer_sense $master] < 0 ? "Y" : "X"}]] connect $output
    lappend ::trunk_cells $inst
    dict set ::trunk_inversions $output [expr {[dict get $::trunk_inversions $input] + ([buffer_sense $master] < 0)}]
    return $output
}

# Band of a point: the south band below its top edge, else the band nearest in x, or the channels between the macros
# where that band lies farther than TRUNK_CHANNEL_GAP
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
    if {$nearest > [um $::env(TRUNK_CHANNEL_GAP)]} {
        return channel
    }
    return $best
}

# Halves a list of {x y ...} items along its longer side until each part holds at most count items within span
proc trunk_clusters {items count span} {
    set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
    set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $items] <= $count && $width + $height <= $span} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [trunk_clusters [lrange $sorted 0 $half-1] $count $span] \
        [trunk_clusters [lrange $sorted $half end] $count $span]]
}

# Each clock gate of the clock is copied once for every subtree of its registers and stands at the subtree's median,
# so that a closed gate stops the wires and buffers below it. Within a subtree the gate drives a leaf buffer beside
# each small cluster of registers, or the registers themselves where they make one cluster. Behind a single gate the
# registers span up to 1.7 mm, and the gate's own tree then takes 1.4 to 1.7 ns at ss, more than the trunk saves.
proc split_clock_gates {clock_net} {
    set block [ord::get_db_block]
    set gates {}
    foreach iterm [[$block findNet $clock_net] getITerms] {
        if {[regexp {dlclkp} [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        }
    }
    set copies 0
    set buffers 0
    set buffer_master [trunk_master $::env(TRUNK_LEAF_BUFFER)]
    foreach gate $gates {
        set master [$gate getMaster]
        set output [[$gate findITerm GCLK] getNet]
        set items {}
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend items [list {*}[trunk_sink_point $iterm] $iterm]
            }
        }
        set index 0
        foreach subtree [trunk_clusters $items $::env(TRUNK_SUBTREE_SINKS) [um $::env(TRUNK_SUBTREE_SPAN)]] {
            set inst $gate
            set net $output
            if {$index} {
                set inst [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
                foreach pin {CLK GATE SCE} {
                    if {[$gate findITerm $pin] ne "NULL"} {
                        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
                    }
                }
                set net [trunk_net "[$output getName]_copy$index"]
                [$inst findITerm GCLK] connect $net
                foreach item $subtree {
                    [lindex $item 2] disconnect
                    [lindex $item 2] connect $net
                }
                incr copies
            }
            trunk_place $inst [trunk_median [lmap item $subtree { lrange $item 0 1 }]]

            # Leaf buffers
            set leaves [trunk_clusters $subtree $::env(TRUNK_GATE_SINKS) [um $::env(TRUNK_GATE_SPAN)]]
            if {[llength $leaves] > 1} {
                set leaf 0
                foreach cluster $leaves {
                    incr leaf
                    set name "[$inst getName]_leaf$leaf"
                    set buffer [odb::dbInst_create $block $buffer_master $name]
                    [$buffer findITerm A] connect $net
                    set leaf_net [trunk_net "[$net getName]_leaf$leaf"]
                    [$buffer findITerm X] connect $leaf_net
                    foreach item $cluster {
                        [lindex $item 2] disconnect
                        [lindex $item 2] connect $leaf_net
                    }
                    trunk_place $buffer [trunk_median [lmap item $cluster { lrange $item 0 1 }]]
                    incr buffers
                }
            }
            incr index
        }
    }
    puts "clock gates: [llength $gates], $copies copies and $buffers leaf buffers added"
}

proc trunk_place {inst point} {
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc trunk_path_length {path} {
    set length 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        incr length [trunk_distance $a $b]
    }
    return $length
}

# Point at a distance along a path of straight legs
proc trunk_along {path distance} {
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set leg [trunk_distance $a $b]
        if {$distance <= $leg && $leg > 0} {
            lassign $a x0 y0
            lassign $b x1 y1
            return [list [expr {$x0 + ($x1 - $x0) * $distance / $leg}] [expr {$y0 + ($y1 - $y0) * $distance / $leg}]]
        }
        set distance [expr {$distance - $leg}]
    }
    return [lindex $path end]
}

# Points from a to b, a included, b not, no farther apart than step along one axis (0 for x, 1 for y)
proc trunk_steps {a b step axis} {
    set count [expr {max(1, int(ceil(abs($b - $a) / double($step))))}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        lappend points [expr {$a + ($b - $a) * $index / $count}]
    }
    return $points
}

# The root at the pin drives a bus of inverters along the south band, westward and eastward. Where the bus meets a
# band with registers (west, lane, middle, east), a column of inverters climbs the band. The sinks of each band are cut
# into regions of about TRUNK_TAP_SINKS, and each region gets a tap inverter at its median, fed from the nearest node
# of its column (or of the bus, in the south band) that leaves the tap's output in the clock's own sense.
proc build_clock_trunk {clock_net} {
    set block [ord::get_db_block]
    set net [$block findNet $clock_net]
    set core [$block getCoreArea]
    set step [um $::env(TRUNK_SEGMENT)]
    set ::trunk_cells {}
    set ::trunk_pads {}
    set ::trunk_pad_count 0
    set ::trunk_ends {}
    set ::trunk_inversions [dict create $net 0]

    # Sinks by band
    set points [dict create]
    set weights [dict create]
    set macros [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set point [trunk_center $inst]
        set macro [trunk_gated_macro $inst]
        if {[[$inst getMaster] isBlock] || $macro ne ""} {
            if {$macro eq ""} {
                set macro [$inst getName]
                set point [trunk_sink_point $iterm]
            }
            dict lappend macros $macro [list $point 1 $iterm]
            continue
        }
        set weight 1
        if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
            set weight [llength [trunk_loads [[$inst findITerm GCLK] getNet]]]
        }
        set band [trunk_band $point]
        dict lappend points $band [list $point $weight $iterm]
        dict incr weights $band $weight
    }

    # Regions: rows of each band (two columns in a wide band), slices along x in the south band, and rows of two in the
    # channels. A channel's taps hang on the nearest node of any column.
    set regions {}
    set columns [dict create]
    dict for {band items} $points {
        set count [expr {max(1, round([dict get $weights $band] / double($::env(TRUNK_TAP_SINKS))))}]
        if {$band eq "south"} {
            foreach slice [trunk_slices $items $count 0] {
                lappend regions [list south $slice]
            }
            continue
        }
        if {$band eq "channel"} {
            foreach row [trunk_slices $items [expr {int(ceil($count / 2.0))}] 1] {
                set xs [lsort -integer [lmap item $row { lindex $item 0 0 }]]
                set width [expr {[lindex $xs end] - [lindex $xs 0]}]
                set parts [expr {max(2, int(ceil($width / double([um $::env(TRUNK_SEGMENT)] / 2))))}]
                foreach slice [trunk_slices $row $parts 0] {
                    lappend regions [list channel $slice]
                }
            }
            continue
        }
        lassign [dict get $::band_boxes $band] west_edge south_edge east_edge north_edge
        set width [expr {$east_edge - $west_edge}]
        set parts [expr {($width > $::env(TRUNK_COLUMN_WIDTH) && $count > 2) ? 2 : 1}]
        dict set columns $band [um [expr {$west_edge + $width / 2}]]

        # A thin band holds few registers over its whole height, and one tap there took the tree builder's deepest
        # tree, so rows are also cut to TRUNK_ROW_SPAN
        set row_count [expr {max(int(ceil($count / double($parts))),
                                 int(ceil(($north_edge - $south_edge) / double($::env(TRUNK_ROW_SPAN)))))}]
        set rows [trunk_slices $items $row_count 1]
        set row_index 0
        set first [expr {max(1, [llength $rows] - $::env(TRUNK_EXPRESS_ROWS))}]
        foreach row $rows {
            set line $band
            if {[incr row_index] > $first} {
                set line ${band}_$row_index
                dict set columns $line [dict get $columns $band]
            }
            foreach slice [trunk_slices $row $parts 0] {
                lappend regions [list $line $slice]
            }
        }
    }

    # The SRAM ports' clock gates get taps of their own, since the tree builder sets a macro apart from the registers by
    # its own clock delay, and the lanes capture the macros' half-cycle return
    dict for {macro items} $macros {
        set point [lindex $items 0 0]
        lappend regions [list [trunk_band $point] $items]
    }

    # Root at the pin, inside the core
    set pin_box [[$block findBTerm $clock_net] getBBox]
    set root_x [expr {max([$core xMin], min([$core xMax], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
    set root_point [list $root_x [expr {[$core yMin] + [um 5]}]]
    set root_net [trunk_inverter clk_trunk_root $root_point $net]

    # Bus in the south band, with a node below each column
    set bus_y [expr {([$core yMin] + [um [lindex [dict get $::band_boxes south] 3]]) / 2}]
    set nodes {}
    foreach side {west east} {
        set stops [lsort -integer -unique [dict values $columns]]
        set stops [expr {$side eq "west" ? [lreverse [lmap x $stops { if {$x >= $root_x} continue; set x }]] \
            : [lmap x $stops { if {$x < $root_x} continue; set x }]}]
        set from $root_x
        set input $root_net
        set index 0
        foreach stop $stops {
            foreach x [concat [lrange [trunk_steps $from $stop $step 0] 1 end] $stop] {
                set input [trunk_inverter clk_trunk_bus_${side}_[incr index] [list $x $bus_y] $input]
                lappend nodes [list south [list $x $bus_y] $input]
            }
            set from $stop
        }
    }

    # Each column starts at the bus node nearest to it
    set feet [dict create]
    dict for {column x} $columns {
        set foot ""
        foreach node $nodes {
            set distance [expr {abs([lindex $node 1 0] - $x)}]
            if {$foot eq "" || $distance < $nearest} {
                set foot $node
                set nearest $distance
            }
        }
        dict set feet $column $foot
    }

    # Columns up each band, to the highest of its regions, with a count of inverters that leaves the top one inverting.
    # The top rows (TRUNK_EXPRESS_ROWS) get lines of their own from the column's foot that carry no other taps, so
    # that they are not the latest. Their top stage is doubled, with one copy for the channel taps nearby.
    dict for {column x} $columns {
        set top 0
        foreach region $regions {
            if {[lindex $region 0] eq $column} {
                set top [expr {max($top, [lindex [trunk_median [lmap item [lindex $region 1] { lindex $item 0 }]] 1])}]
            }
        }
        lassign [dict get $feet $column] -> foot input
        set path [list $foot [list $x $bus_y] [list $x $top]]
        set express [string match *_* $column]
        set length [trunk_path_length $path]
        set count [expr {max(1, int(ceil($length / double($step))))}]
        if {([dict get $::trunk_inversions $input] + $count) % 2 == 0} {
            incr count
        }
        for {set index 1} {$index <= $count} {incr index} {
            set point [trunk_along $path [expr {$length * $index / $count}]]
            set feed $input
            set input [trunk_inverter clk_trunk_column_${column}_$index $point $input]
            lappend nodes [list $column $point $input [expr {$express ? ($index < $count ? "passing" : "row") : ""}]]
        }
        if {$express} {
            set side [trunk_inverter clk_trunk_column_${column}_side $point $feed]
            lappend nodes [list $column $point $side side]
            lappend ::trunk_ends $side
        }
        lappend ::trunk_ends $input
    }

    # Each tap hangs on the nearest node of its column, or of the bus in the south band
    set fed [dict create]
    foreach region $regions {
        lassign $region band items
        set point [trunk_median [lmap item $items { lindex $item 0 }]]
        set feed ""
        foreach node $nodes {
            lassign $node node_band node_point node_net express
            if {$express eq "passing" || ($express eq "row" && $node_band ne $band)
                    || ($express eq "side" && $band ne "channel")} continue
            if {$band ne "channel" && $node_band ne $band
                    && !($band ne "south" && $node_point eq [lindex [dict get $feet $band] 1])} continue
            set distance [trunk_distance $point $node_point]
            if {$feed eq "" || $distance < $best} {
                set feed $node
                set best $distance
            }
        }
        dict lappend fed [lindex $feed 2] [list $point $items [lindex $feed 1] $band]
    }
    foreach node $nodes {
        lassign $node -> -> node_net express
        if {$express eq "side" && ![dict exists $fed $node_net]} {
            set inst [[$node_net getFirstOutput] getInst]
            set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $inst]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $node_net
        }
    }

    # The top of a column drives its taps itself, and so does a node with at most TRUNK_NODE_TAPS of them. Elsewhere a
    # node drives branches of up to TRUNK_BRANCH_TAPS taps, so that the taps do not load the trunk; a branch is a
    # buffer where the node does not invert. Channel taps on a node of a column go on branches of their own. A node that
    # also drives the trunk onwards gets a copy beside it, on the same input, for its taps and branches, which keeps the
    # trunk's stages light (0.2 ns against up to 0.5 ns with the branches on them).
    set ::trunk_taps {}
    set index 0
    dict for {input taps} $fed {
        set from [lindex $taps 0 2]
        set direct $taps
        set others {}
        if {$input ni $::trunk_ends && [llength $taps] > $::env(TRUNK_NODE_TAPS)} {
            set direct {}
            set others $taps
        }
        if {$input ni $::trunk_ends} {
            set driver [[$input getFirstOutput] getInst]
            set input [trunk_inverter [$driver getName]_taps [trunk_center $driver] [[$driver findITerm A] getNet] \
                [[$driver getMaster] getName]]
        }
        set groups {}
        if {[llength $direct]} {
            lappend groups 0 $direct
        }
        foreach kind {band channel} {
            set part [lmap tap $others { if {($kind eq "channel") != ([lindex $tap 3] eq "channel")} continue; set tap }]
            if {![llength $part]} continue
            foreach group [trunk_slices [lmap tap $part { list [lindex $tap 0] 1 $tap }] \
                    [expr {int(ceil([llength $part] / double($::env(TRUNK_BRANCH_TAPS))))}] \
                    [expr {[lindex $from 1] == $bus_y ? 0 : 1}]] {
                lappend groups 1 [lmap item $group { lindex $item 2 }]
            }
        }
        foreach {branched group} $groups {
            set group_input $input
            set group_from $from
            if {$branched} {
                set group_from [trunk_median [lmap tap $group { lindex $tap 0 }]]
                set master [expr {[dict get $::trunk_inversions $input] % 2 ? $::env(TRUNK_TAP_BUFFER) : ""}]
                set group_input [trunk_inverter clk_trunk_branch_[incr index] $group_from $input $master]
            }
            foreach tap $group {
                lassign $tap point items
                set tap_net [trunk_node clk_tap_[incr index] $point $group_input $group_from \
                    [expr {[dict get $::trunk_inversions $group_input] % 2}] $::env(TRUNK_TAP_BUFFER)]
                foreach item $items {
                    set iterm [lindex $item 2]
                    $iterm disconnect
                    $iterm connect $tap_net
                }
                lappend ::trunk_taps [list tap_$index [lindex $::trunk_cells end] $tap_net]
            }
        }
    }
    puts "clock trunk: [llength $::trunk_cells] inverters, [llength $::trunk_taps] taps"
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

# Clock pins that a net reaches through the tree's buffers, inverters and clock gates, to registers and macros
proc trunk_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[buffer_sense $master] != 0 || [regexp {dlclkp} $master]} {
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

# Balancing units: each tap, as the pin in front of which delay is added, the clock pins of its registers or macros,
# and how far under the target it aims. An SRAM's unit aims TRUNK_SRAM_LEAD under the others, since its port gates
# (0.37 to 0.38 ns at ss) read later on the final extraction than on estimated wires: 0.104 ns after the lanes
# after the tree stage and 0.158 ns on the final database, against a window of 0.15 (run 51).
proc trunk_units {} {
    set units {}
    foreach tap $::trunk_taps {
        lassign $tap label inst net
        set loads [trunk_loads $net]
        set lead 0
        if {[llength $loads] && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            set lead $::env(TRUNK_SRAM_LEAD)
        }
        lappend units [list [$inst findITerm A] [lmap iterm $loads { trunk_pin $iterm }] $lead]
    }
    return $units
}

# The tree builder balances each tap's tree on its own, so the taps' trees end at different times. Every tap that ends
# early gets a pair of inverters in front of it, then delay cells between the two, each no longer than what it lacks,
# and smaller sizes of the second inverter for the last steps (0.02 to 0.1 ns each), until it ends within
# TRUNK_TOLERANCE of a target TRUNK_LEAD under the latest one at the slow corner. The first inverter of a pair has
# about the tap's own input capacitance, so the trunk keeps its loads and the other taps do not move. A cell's delay
# depends on its input edge, so each round measures again and a tap that ends too late is sped up by a step. A tap
# that overshoots on a fine step keeps the better of its last two states and is left alone from then on. A tap whose
# pair overshoots loses it, and its own cell is made smaller instead, a step at a time; where the pair ended nearer the
# target, the tap gets it back.
proc balance_clock_units {corner} {
    set units [trunk_units]
    set sizes [lsort -real -stride 2 -index 1 $::env(TRUNK_PAD_CELLS)]
    set cells [dict keys $sizes]
    set delays [dict create {*}$sizes]
    set pairs [dict create]
    set pads [dict create]
    set moves [dict create]
    set frozen [dict create]
    set tapped [dict create]
    set previous [dict create]
    set tolerance $::env(TRUNK_TOLERANCE)
    for {set round 1} {$round <= $::env(TRUNK_PAD_ROUNDS)} {incr round} {
        estimate_parasitics -placement
        set means [lmap unit $units {
            lindex [statistics [lmap pin [lindex $unit 1] { latency $pin $corner }]] 2
        }]
        dict for {index entry} $previous {
            lassign $entry cell before
            set added [expr {[lindex $means $index] - $before}]
            dict set delays $cell [expr {([dict get $delays $cell] + $added) / 2}]
        }
        if {$round == 1} {
            set target [expr {[tcl::mathfunc::max {*}$means] - $::env(TRUNK_LEAD)}]
        }
        puts [format "balance round %d: units %d, ends %.3f to %.3f ns, target %.3f" $round [llength $units] \
            [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
        set previous [dict create]
        set changes 0
        set index -1
        set last_round [expr {$round == $::env(TRUNK_PAD_ROUNDS)}]
        foreach unit $units mean $means {
            incr index
            set error [expr {$mean - $target + [lindex $unit 2]}]

            # The last round only takes back the steps of the one before that made things worse
            if {$last_round} {
                if {![dict exists $frozen $index] && [dict exists $moves $index]
                        && abs($error) > abs([lindex [dict get $moves $index] 2])} {
                    trunk_undo [lindex [dict get $moves $index] 1] [lindex $unit 0] pairs pads $index
                }
                continue
            }
            if {[dict exists $frozen $index] || abs($error) <= $tolerance} {
                dict unset moves $index
                continue
            }
            set iterm [lindex $unit 0]
            set pair [expr {[dict exists $pairs $index] ? [dict get $pairs $index] : {}}]
            set stack [expr {[dict exists $pads $index] ? [dict get $pads $index] : {}}]
            set direction [expr {$error < 0 ? 1 : -1}]

            # Overshoot on a fine step: undo it where it made things worse, and stop
            if {[dict exists $moves $index]} {
                lassign [dict get $moves $index] last undo before
                if {$last != $direction && [lindex $undo 0] in {unpair resize tap}} {
                    set worse [expr {abs($error) > abs($before)}]

                    # A pair that overshoots comes out, and the tap's own cell is stepped instead. The pair's
                    # result stays as the one to fall back on.
                    if {[lindex $undo 0] eq "unpair"} {
                        trunk_undo $undo $iterm pairs pads $index
                        incr changes
                        set master [[[$iterm getInst] getMaster] getName]
                        if {[trunk_resize [$iterm getInst] 1]} {
                            dict set tapped $index [list $master [expr {$worse ? "" : $error}]]
                            dict set moves $index [list 1 [list tap -1] $before]
                            continue
                        }
                        if {!$worse} {
                            dict set pairs $index [trunk_pair $iterm]
                        }
                        dict set frozen $index 1
                        continue
                    }
                    if {$worse} {
                        trunk_undo $undo $iterm pairs pads $index
                        incr changes
                    }
                    if {[lindex $undo 0] eq "tap"} {
                        incr changes [trunk_tap_fallback $iterm $index tapped pairs [expr {$worse ? $before : $error}]]
                    }
                    dict set frozen $index 1
                    continue
                }
            }

            set undo ""
            set second [lindex $pair 1]
            if {[dict exists $tapped $index]} {
                if {[trunk_resize [$iterm getInst] $direction]} {
                    set undo [list tap [expr {-$direction}]]
                } else {
                    incr changes [trunk_tap_fallback $iterm $index tapped pairs $error]
                }
            } elseif {$direction > 0} {
                set choice ""
                foreach cell $cells {
                    if {[dict get $delays $cell] <= -$error} {
                        set choice $cell
                    }
                }
                if {![llength $pair]} {
                    dict set pairs $index [trunk_pair $iterm]
                    set undo [list unpair]
                } elseif {$choice ne ""} {
                    dict lappend pads $index [trunk_insert [$second findITerm A] $choice]
                    dict set previous $index [list $choice $mean]
                    set undo [list remove]
                } elseif {[trunk_resize $second 1]} {
                    set undo [list resize -1]
                } elseif {[llength $stack]} {
                    set pad [lindex $stack end]
                    set old [[$pad getMaster] getName]
                    set position [lsearch $cells $old]
                    if {$position < [llength $cells] - 1} {
                        $pad swapMaster [trunk_master [lindex $cells $position+1]]
                        set undo [list swap $old]
                    }
                }
            } elseif {[llength $pair] && [trunk_resize $second -1]} {
                set undo [list resize 1]
            } elseif {[llength $stack]} {
                set pad [lindex $stack end]
                set old [[$pad getMaster] getName]
                set position [lsearch $cells $old]
                if {$position > 0} {
                    $pad swapMaster [trunk_master [lindex $cells $position-1]]
                    set undo [list swap $old]
                } else {
                    trunk_remove $pad
                    dict set pads $index [lrange $stack 0 end-1]
                    set undo [list insert $old]
                }
            } elseif {[llength $pair] && ![llength $stack]} {
                foreach cell $pair {
                    trunk_remove $cell
                }
                dict unset pairs $index
                set undo [list pair]
            }
            if {$undo eq ""} {
                dict set frozen $index 1
                continue
            }
            dict set moves $index [list $direction $undo $error]
            incr changes
        }
        if {!$changes} break
    }
    puts "balance: [dict size $pairs] pairs, [llength $::trunk_pads] cells, [dict size $frozen] taps settled on a step"
}

# Two inverters in front of a tap, the first with about the tap's input capacitance
proc trunk_pair {iterm} {
    set load [get_property [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/A] 0] capacitance]
    set first ""
    foreach size {16 8 4 2 1} {
        set master [regsub {_\d+$} $::env(TRUNK_INVERTER) _$size]
        set difference [expr {abs([get_property [lindex [get_lib_pins */$master/A] 0] capacitance] - $load)}]
        if {$first eq "" || $difference < $closest} {
            set first $master
            set closest $difference
        }
    }
    set second [trunk_insert $iterm $::env(TRUNK_INVERTER)]
    return [list [trunk_insert [$second findITerm A] $first] $second]
}

# A tap whose own cell was stepped in place of an overshooting pair gets its cell and pair back where the pair ended
# nearer the target
proc trunk_tap_fallback {iterm index tapped_name pairs_name error} {
    upvar $tapped_name tapped $pairs_name pairs
    lassign [dict get $tapped $index] master paired
    if {$paired eq "" || abs($paired) >= abs($error)} {
        return 0
    }
    [$iterm getInst] swapMaster [trunk_master $master]
    dict set pairs $index [trunk_pair $iterm]
    return 1
}

# Cell in front of an input, at its place
proc trunk_insert {iterm master} {
    set point [trunk_center [$iterm getInst]]
    set name clk_pad_[incr ::trunk_pad_count]
    set inst [trunk_cell $name $master $point]
    set net [trunk_net $name]
    [$inst findITerm A] connect [$iterm getNet]
    [$inst findITerm [expr {[buffer_sense $master] < 0 ? "Y" : "X"}]] connect $net
    $iterm disconnect
    $iterm connect $net
    lappend ::trunk_pads $inst
    return $inst
}

proc trunk_undo {undo iterm pairs_name pads_name index} {
    upvar $pairs_name pairs $pads_name pads
    set pair [expr {[dict exists $pairs $index] ? [dict get $pairs $index] : {}}]
    set stack [expr {[dict exists $pads $index] ? [dict get $pads $index] : {}}]
    lassign $undo kind value
    switch $kind {
        unpair {
            foreach cell $pair {
                trunk_remove $cell
            }
            dict unset pairs $index
        }
        pair {
            dict set pairs $index [trunk_pair $iterm]
        }
        remove {
            trunk_remove [lindex $stack end]
            dict set pads $index [lrange $stack 0 end-1]
        }
        insert {
            dict lappend pads $index [trunk_insert [[lindex $pair 1] findITerm A] $value]
        }
        swap {
            [lindex $stack end] swapMaster [trunk_master $value]
        }
        resize {
            trunk_resize [lindex $pair 1] $value
        }
        tap {
            trunk_resize [$iterm getInst] $value
        }
    }
}

# The second inverter of a pair is made slower by a smaller size (step 1), and back (step -1), down to size 1 and up
# to the trunk's size
proc trunk_resize {inst step} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
        return 0
    }
    set sizes {16 8 4 2 1}
    set position [expr {[lsearch $sizes $size] + $step}]
    set top [lsearch $sizes [regsub {^.*_} $::env(TRUNK_INVERTER) {}]]
    if {$position < $top || $position >= [llength $sizes]} {
        return 0
    }
    $inst swapMaster [trunk_master $stem[lindex $sizes $position]]
    return 1
}

# Takes a delay cell out of the tree, joining its input net to its loads
proc trunk_remove {pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm [expr {[$pad findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $pad} continue
        $iterm disconnect
        $iterm connect $input
    }
    set ::trunk_pads [lsearch -all -inline -not -exact $::trunk_pads $pad]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}
