# ECO on the level's routed database: the layout patch takes spare cells into use and moves pins onto their nets. In
# a metal-only change no cell is added, removed, resized or moved, so only the touched nets are routed again. An
# all-layer change also adds cells, which are legalized with every other cell held in place.

source flow/common.tcl
read_corner_views

# With ECO_NETLIST the same patch goes onto a netlist, without layout: a synthesized netlist takes the change, so that
# the changed final netlist is compared with one that shares its parent's choices
set netlist_only [info exists ::env(ECO_NETLIST)]
if {$netlist_only} {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(ECO_NETLIST)
    link_design $::env(TOP)
} else {
    read_db $::env(ECO_START)/6_final.odb
}
set block [ord::get_db_block]

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

# Cells and nets of the start, for the patch resolver and the spare count
set dump $::env(ECO_CELLS)
set out [open $dump w]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $out [join [list inst [$inst getName] [$master getName] [$inst getPlacementStatus] $x $y \
                         [$master getWidth] [$master getHeight]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $out [join [list pin [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]] \t]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $out [join [list port [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}] [$bterm getIoType]] \t]
}
close $out
if {![info exists ::env(ECO_PATCH)]} {
    exit
}

if {!$netlist_only} {
    set ::clock_tree_built 1
    read_constraints
    set_wire_values
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_START)/6_final_$corner.spef
    }

    # Timing of the start, on its extracted parasitics
    report_worst_slack -max
    report_worst_slack -min
}

set resolved $::env(RESULTS)/[expr {$netlist_only ? "eco_netlist_patch.txt" : "7_eco_patch.txt"}]
puts [exec $::env(PYTHON) flow/eco_patch.py --patch $::env(ECO_PATCH) --database $dump \
          --dbu [$block getDbUnitsPerMicron] --reach $::env(SPARE_REACH) --out $resolved]

# Cells before the change, with their masters and places
set before [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

if {!$netlist_only} {
    foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
}

# Spares leave their ties and pins move to their new nets. The tie nets keep their dont_touch afterwards.
set touched [dict create]
set held_ties [dict create]
set taken {}
set added {}
set file [open $resolved]
set lines [split [string trim [read $file]] \n]
close $file
foreach line $lines {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        add {
            lassign $fields - name master x y
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend added $inst
        }
        use {
            set inst [$block findInst [lindex $fields 1]]
            $inst setDoNotTouch 0
            lappend taken [$inst getName]
        }
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        connect {
            lassign $fields - name pin net_name
            set iterm [[$block findInst $name] findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                if {[$old isDoNotTouch]} {
                    $old setDoNotTouch 0
                    dict set held_ties [$old getName] 1
                }
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "patch line names no net: $line"
            }
            if {[$net isDoNotTouch]} {
                $net setDoNotTouch 0
                dict set held_ties $net_name 1
            }
            $iterm connect $net
            dict set touched $net_name 1
        }
    }
}
if {$netlist_only} {
    write_verilog $::env(ECO_NETLIST_OUT)
    puts "eco netlist: [llength $added] cells added, [llength $taken] spares taken"
    exit
}
global_connect

# New cells of an all-layer change are legalized alone: every other cell is locked meanwhile, and fill makes way
if {[llength $added]} {
    remove_fillers
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Repair of slew and setup on the change, on placement parasitics. What it adds or resizes is legalized with every
    # other cell held again, and joins the new cells for the router.
    # Only the new cells and their nets may change: everything of the start is held by dont_touch meanwhile
    estimate_parasitics -placement
    set masters [dict create]
    set untouchable {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[lsearch -exact $added $inst] < 0 && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend untouchable $inst
        }
    }
    set new_nets {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set new_nets [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend untouchable $net
        }
    }
    set added_names [lmap inst $added { $inst getName }]
    repair_design -slew_margin 30 -cap_margin 30
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,buffer"
    foreach object $untouchable {
        $object setDoNotTouch 0
    }
    set held {}
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_filler $inst]} continue
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
                || $name in $added_names} {
            lappend added $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
}

# Wires of every net whose pins changed are routed anew
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(RESULTS)/7_eco_congestion.rpt

estimate_parasitics -global_routing
report_timing_summary

# Antenna violations of the new wires are cured by bridges alone, since a diode would be a new cell. Long new nets can
# break the rule again after a round of bridges, so up to two more rounds follow while any is left.
set metal_only [expr {[llength $added] == 0}]
finish_routing 7_eco $metal_only
for {set round 0} {$round < 2 && [check_antennas -report_file $::env(RESULTS)/7_eco_antenna.rpt]} {incr round} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN) {*}[expr {$metal_only ? "-jumper_only" : ""}]
    detailed_route -output_drc $::env(RESULTS)/7_eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1 \
        {*}[expr {$metal_only ? "-bridge_antennas" : ""}]
}
foreach name [dict keys $held_ties] {
    [$block findNet $name] setDoNotTouch 1
}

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

# The change against the start: cells added, removed, resized or moved
set added 0
set resized 0
set moved 0
set cells 0
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    incr cells
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        puts "added: $name [[$inst getMaster] getName]"
        continue
    }
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        puts "resized: $name from $master"
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
        puts "moved: $name from $location"
    }
}
set removed [expr {[dict size $before] + $added - $cells}]
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved, spares taken [llength $taken],\
      nets rerouted [dict size $touched]"
if {$removed || $resized || $moved || ($added && !$::env(ECO_ALL_LAYER))} {
    error [expr {$::env(ECO_ALL_LAYER) ? "the change removed, resized or moved cells of the start"
                                         : "a metal-only change adds, removes, resizes and moves no cell"}]
}
save_stage 7_eco
