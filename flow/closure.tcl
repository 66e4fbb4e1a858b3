# Closure round on the routed database: slew, capacitance, setup and hold repair on extracted parasitics, with the
# new and resized cells legalized while every other cell is held, and only their nets routed again

source flow/common.tcl
source flow/clock_tree.tcl
source flow/hit_port.tcl
load_corners 5_2_route
set ::clock_tree_built 1
set block [ord::get_db_block]

# Parasitics of the routed wires at each corner, read before the constraints as sign-off reads them
foreach corner {slow fast} rules [list $::env(RC_RULES_MAX) $::env(RC_RULES_MIN)] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS)/5_3_closure_start_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS)/5_3_closure_start_$corner.spef
}
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS)/5_3_closure_start_$corner.spef
}
report_timing_summary

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

# Cells before the round
set before [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Extracted wires load some long nets past the limits that the estimates met, the SRAMs' outputs among them
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(CLOSURE_SETUP_MARGIN) -sequence "sizeup,buffer"
repair_timing -hold -hold_margin $::env(CLOSURE_HOLD_MARGIN)

# Hold repair can leave a delay cell driving a long wire: a dlygate4sd1_1 gave 0.805 ns at ss over 300 um (run 49)
repair_design -slew_margin 10 -cap_margin 10

balance_hit_port 5_3_closure [list $::env(RESULTS)/5_3_closure_start_slow.spef $::env(RESULTS)/5_3_closure_start_fast.spef]

# New and resized cells are legalized alone
set changed {}
set held {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect

# Every net on a changed cell is routed anew, and every net on the hit port's paths, whose delay cells may have gone
set touched [dict create]
foreach name $::hit_port_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend changed $inst
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(RESULTS)/5_3_closure_congestion.rpt
puts "closure: [llength $changed] cells added or resized, [dict size $touched] nets routed again"

finish_routing 5_3_closure
save_stage 5_3_closure
