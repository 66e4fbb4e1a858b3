# Functional ECO on the routed database of the revision before

source flow/common.tcl
read_corner_views
read_db $::env(ECO_START)/6_final.odb
set ::clock_tree_built 1
read_constraints
set_wire_values
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START)/6_final_$corner.spef
}

set block [ord::get_db_block]
set db [ord::get_db]

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

# Timing of the start, on its extracted parasitics
report_worst_slack -max
report_worst_slack -min

# Cells and nets for the patch script
set dump $::env(RESULTS)/7_eco_cells.txt
set out [open $dump w]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $out [join [list inst [$inst getName] [$master getName] [$inst getPlacementStatus] $x $y \
                         [$master getWidth] [$master getHeight] [$inst isDoNotTouch]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $out [join [list pin [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]] \t]
    }
}
set core [$block getCoreArea]
puts $out [join [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \t]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $out [join [list port [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}] [$bterm getIoType]] \t]
}
close $out

set patch $::env(RESULTS)/7_eco_patch.txt
puts [exec $::env(PYTHON) flow/eco_patch.py --netlist $::env(ECO_NETLIST) --database $dump \
          --registers $::env(ECO_REGISTERS) --lef {*}$::env(LEF_FILES) --prefix $::env(ECO_PREFIX) \
          --reach $::env(ECO_SPARE_REACH) --dbu [$block getDbUnitsPerMicron] --out $patch]

# Cells before the change, with their places
set before [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set before [$inst getName] [$inst getLocation]
}

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The patch: new nets and cells, spares taken into use, pins moved to new nets, dead gates swept
set touched [dict create]
set tie_nets [dict create]
set created {}
set reused {}
set file [open $patch]
set lines [split [string trim [read $file]] \n]
close $file
foreach line $lines {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        cell {
            lassign $fields - name master x y
            set master [$db findMaster $master]
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            lappend created $name
        }
        reuse {
            lassign $fields - spare name
            set inst [$block findInst $spare]
            unset_dont_touch $spare
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net isDoNotTouch]} {
                    $net setDoNotTouch 0
                    dict set tie_nets [$net getName] 1
                }
            }
            if {$name ne ""} {
                $inst rename $name
            }
            lappend reused [$inst getName]
        }
        connect {
            lassign $fields - name pin net_name
            set iterm [[$block findInst $name] findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "patch line names no net: $line"
            }
            $iterm connect $net
            dict set touched $net_name 1
        }
        remove {
            set inst [$block findInst [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] 1
                }
            }
            odb::dbInst_destroy $inst
        }
    }
}

# Nets left without pins go
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
global_connect

proc touch_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set ::touched [$net getName] 1
        }
    }
}

# Only the given cells move: the rest is locked while the placer and the repairs work
proc lock_except {movable} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Wires of every net whose pins changed or moved are routed anew
proc destroy_wires {} {
    foreach name [dict keys $::touched] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            dict unset ::touched $name
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

remove_fillers
set movable [dict create]
foreach name $created {
    dict set movable $name 1
    touch_cell [$block findInst $name]
}
set locked [lock_except $movable]
detailed_placement
destroy_wires
global_route -end_incremental -congestion_report_file $::env(RESULTS)/7_eco_congestion.rpt

# Timing after the change, on global routes
estimate_parasitics -global_routing
report_timing_summary

# Repair of the new logic alone: every other cell and net is held by dont_touch
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set masters [cell_masters]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
foreach object $held {
    $object setDoNotTouch 0
}

set repaired [dict create]
dict for {name master} [cell_masters] {
    if {![dict exists $masters $name] || [dict get $masters $name] ne $master} {
        dict set repaired $name 1
        touch_cell [$block findInst $name]
    }
}
puts "repair: [dict size $repaired] cells added or resized"
unlock [lock_except [dict merge $movable $repaired]]
detailed_placement
unlock $locked
destroy_wires
global_route -end_incremental -congestion_report_file $::env(RESULTS)/7_eco_congestion.rpt

estimate_parasitics -global_routing
report_timing_summary

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
        incr moved
        puts "moved: $name from [dict get $before $name] to [$inst getLocation]"
        touch_cell $inst
    }
}
destroy_wires
set rerouted [dict size $touched]

detailed_route -output_drc $::env(RESULTS)/7_eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
if {[check_antennas -report_file $::env(RESULTS)/7_eco_antenna.rpt]} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $::env(RESULTS)/7_eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
    check_antennas -report_file $::env(RESULTS)/7_eco_antenna.rpt
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# The spares' tie nets keep their mark for the next change
foreach name [dict keys $tie_nets] {
    [$block findNet $name] setDoNotTouch 1
}

puts "router violations: [detailed_route_num_drvs]"

# Scan chains as the database has them, through the buffers and inverter pairs that repair put between the flops
proc next_in_chain {net} {
    set queue [list $net 0]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                return [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop $inst $inverted]
            }
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?buf_|__bufbuf_|__dlygate|__dlymetal|__clkdlybuf} $master]} {
                set flip 0
            } elseif {[regexp {__(clk)?inv_|__bufinv_} $master]} {
                set flip 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {$inverted ^ $flip}]
                }
            }
        }
    }
    return {}
}

set chains [open $::env(RESULTS)/7_eco_scan_chains.txt w]
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set flops {}
    while 1 {
        lassign [next_in_chain $net] kind item inverted
        if {$inverted} {
            error "scan chain $index inverts after [llength $flops] flops"
        }
        if {$kind eq "flop"} {
            lappend flops $item
            set net [[$item findITerm Q] getNet]
        } elseif {$kind eq "port" && $item eq "scan_out\[$index\]"} {
            break
        } else {
            error "scan chain $index breaks after [llength $flops] flops"
        }
    }
    set clock [expr {$index in $::env(SCAN_PCLK_CHAINS) ? "pclk" : "clk"}]
    puts $chains "chain $index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $chains

set after 0
set added 0
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    incr after
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
puts "eco: cells added $added, removed [expr {[dict size $before] + $added - $after}], reused spares\
      [llength $reused], moved $moved, nets rerouted $rerouted"
save_stage 7_eco
