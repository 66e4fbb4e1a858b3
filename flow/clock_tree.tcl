# Clock tree figures and targets, for the tree stage, the clock report and the tree check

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

# Clock pins of a clock's registers, without clock gates and macros: all, the lanes', the gated and the ungated
proc clock_registers {clock} {
    set groups [dict create all {} lanes {} gated {} ungated {}]
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {[regexp {dlclkp} [get_property [get_lib_cells -of_objects $cell] name]]} continue
        dict lappend groups all $pin
        if {[string match {u_search_core.g_lane*} [get_full_name $cell]]} {
            dict lappend groups lanes $pin
        }
        dict lappend groups [expr {[gated $cell] ? "gated" : "ungated"}] $pin
    }
    return $groups
}

proc sram_clock_pins {} {
    return [get_pins {u_xbank*.u_macro/clk* u_sbank*.u_macro/clk*}]
}

# 1 for a buffer, -1 for an inverter, 0 for any other cell
proc buffer_sense {master} {
    if {![info exists ::buffer_sense($master)]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set ::buffer_sense($master) 0
        if {$cell ne "" && [get_property $cell is_buffer]} {
            set ::buffer_sense($master) 1
        } elseif {$cell ne "" && [get_property $cell is_inverter]} {
            set ::buffer_sense($master) -1
        }
    }
    return $::buffer_sense($master)
}

# Flops that a port net reaches through buffers and inverter pairs alone: at D from an input, at Q to an output.
# Repair can turn a port buffer into a pair of inverters.
proc port_flops {net direction {sense 1}} {
    set found {}
    set pins [expr {$direction eq "INPUT" ? [$net getITerms] : [list [$net getFirstOutput]]}]
    foreach iterm $pins {
        if {$iterm eq "NULL" || [$iterm getIoType] ne $direction} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?df} $master] && [[$iterm getMTerm] getName] in {D Q}} {
            if {$sense == 1} {
                lappend found $inst
            }
            continue
        }
        set step [buffer_sense $master]
        if {!$step} continue
        set other [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
        foreach next [$inst getITerms] {
            if {[$next getSigType] eq "SIGNAL" && [$next getIoType] eq $other && [$next getNet] ne "NULL"} {
                lappend found {*}[port_flops [$next getNet] $direction [expr {$sense * $step}]]
            }
        }
    }
    return $found
}

# Port registers of the west and east edges, the ones global placement locks beside their pins, as name and edge
proc port_registers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
        set box [$bterm getBBox]
        if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]} continue
        set edge [expr {[$box xMin] < [$core xMin] ? "west" : "east"}]
        foreach inst [port_flops $net [$bterm getIoType]] {
            dict set found [$inst getName] $edge
        }
    }
    return $found
}

# Each corner is timed in a session of its own on the saved database, as sign-off times it. With both corners loaded,
# the input delays take one reference register for both, and hit_ready's hold at ff read 0.043 ns lower. A miss stops
# the caller unless on_miss is record, and a session that gives no verdict always stops it.
proc check_tree {database name {on_miss fail} {channel stdout}} {
    set missed {}
    foreach corner {slow fast} {
        set figures ${name}_tree_$corner.rpt
        set log ${name}_tree_$corner.log
        file delete $figures
        set started [clock seconds]
        set failed [catch {
            exec env CORNER=$corner TREE_DATABASE=$database TREE_FIGURES=$figures \
                {*}$::env(LAYOUT_COMMAND) -log $log flow/tree_corner.tcl >& /dev/null
        } message]
        set lines [expr {[file exists $figures] ? [split [string trim [read_file $figures]] \n] : {}}]
        if {$failed || ![regexp {^tree targets at \S+: (\d+) missed} [lindex $lines end] -> count]} {
            error "tree check at $corner gave no verdict ($message), see $log"
        }
        foreach line $lines {
            puts $channel $line
        }
        puts $channel "session [expr {[clock seconds] - $started}] s"
        puts $channel ""
        if {$count} {
            lappend missed "$count at $corner"
        }
    }
    if {[llength $missed] && $on_miss ne "record"} {
        error "tree targets missed: [join $missed {, }]"
    }
    return $missed
}

proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Port registers of a clock that the tree clocks more than PORT_CLOCK_LEAD before the clock's mean at the corner
# given get a delay cell in front of their clock pins, one for each clock net. The pclk tree clocks the register
# file's gated registers through their gates' own trees, and its ungated port registers about 1.2 ns earlier, at
# sign-off's limit for port registers (1.2003 ns in run 54).
proc delay_early_port_registers {clock corner} {
    estimate_parasitics -placement
    set pins [dict get [clock_registers $clock] all]
    set mean [lindex [statistics [lmap pin $pins { latency $pin $corner }]] 2]
    set names [dict create]
    foreach pin $pins {
        dict set names [get_full_name $pin] 1
    }
    set block [ord::get_db_block]
    set groups [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
        foreach inst [port_flops $net [$bterm getIoType]] {
            set name "[$inst getName]/CLK"
            if {![dict exists $names $name]} continue
            if {$mean - [latency [get_pins $name] $corner] <= $::env(PORT_CLOCK_LEAD)} continue
            dict set groups [[[$inst findITerm CLK] getNet] getName] $name 1
        }
    }
    set count 0
    dict for {net members} $groups {
        insert_buffer -buffer_cell [get_lib_cells */$::env(PORT_CLOCK_DELAY_CELL)] \
            -load_pins [get_pins [dict keys $members]] -buffer_name clk_port_delay
        incr count [dict size $members]
    }
    puts [format "%s port registers: %d more than %.2f ns before the mean of %.3f ns get a delay cell, %d cells" \
        $clock $count $::env(PORT_CLOCK_LEAD) $mean [dict size $groups]]
}
