# Shared by the layout stages

proc read_views {} {
    read_liberty $::env(SLOW_LIB)
    foreach view $::env(SRAM_LIBS) { read_liberty $view }
    set_dont_use $::env(DONT_USE_CELLS)
}

# A query that matches nothing stops the run, unless it says -quiet
proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error $message
    }
}

proc load_stage {name} {
    read_views
    read_db $::env(RESULTS)/$name.odb
}

proc save_stage {name} {
    write_def $::env(RESULTS)/$name.def
    write_db $::env(RESULTS)/$name.odb
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc check_supplies {args} {
    foreach net [list $::env(POWER_NET) $::env(GROUND_NET)] {
        check_power_grid -net $net {*}$args
    }
}

# Macros lie inside the core, on the manufacturing grid, and apart from each other
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            error "macro $name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name reaches outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name lies off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] \
                    && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
    }
    return [llength $macros]
}

# Timing corners, both unless named, with the SRAMs' typical views in each
proc read_corner_views {{corners {slow fast}}} {
    define_corners {*}$corners
    set libs [dict create slow $::env(SLOW_LIB) fast $::env(FAST_LIB)]
    foreach corner $corners {
        read_liberty -corner $corner [dict get $libs $corner]
        foreach view $::env(SRAM_LIBS) { read_liberty -corner $corner $view }
    }
    set_dont_use $::env(DONT_USE_CELLS)
}

proc load_corners {name} {
    read_corner_views
    read_db $::env(RESULTS)/$name.odb
}

# Wire estimates from the extraction rules that sign-off uses at the slow corner
proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_extraction_rules_file $::env(RC_RULES_MAX)
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

proc report_timing_summary {} {
    foreach corner {slow fast} {
        report_checks -scenes $corner -path_delay min_max -format end -group_path_count 3
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Detailed route, a repair where the router's own cure left antenna violations, then filler cells alone, since decaps
# drawn after routing can break spacing to the wires. A metal-only change cures antennas with metal bridges alone.
proc finish_routing {stage {metal_only 0}} {
    set drc $::env(RESULTS)/${stage}_drc.rpt
    set antennas $::env(RESULTS)/${stage}_antenna.rpt
    set route_options [expr {$metal_only ? "-bridge_antennas" : ""}]
    set repair_options [expr {$metal_only ? "-jumper_only" : ""}]
    detailed_route -output_drc $drc -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1 {*}$route_options
    if {[check_antennas -report_file $antennas]} {
        repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN) {*}$repair_options
        detailed_route -output_drc $drc -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1 {*}$route_options
        check_antennas -report_file $antennas
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    check_supplies
    puts "router violations: [detailed_route_num_drvs]"
}
