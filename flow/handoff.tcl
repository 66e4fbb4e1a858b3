# Hand-off views of the final block: abstract and netlist, the constraints of one mode, or the timing view of one corner

source flow/common.tcl
set views $::env(HANDOFF_DIR)
set name $::env(TOP)

# The views leave the port drivers to the top. set_driving_cell is skipped as the constraints are read, because a
# driver counted into the arcs of a timing view would be counted again by the top's own.
proc read_without_drivers {files} {
    foreach sdc $files {
        set channel [open $sdc]
        set text [read $channel]
        close $channel
        regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
        uplevel #0 $text
    }
}

# A fresh session on the views alone: the abstract beside the kit's cells, every timing view, the netlist with each
# corner's parasitics, and one mode's constraints, in which every query must find its objects
if {$::env(VIEW) eq "check"} {
    foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(SRAM_LEFS) $views/$name.lef] { read_lef $lef }
    set block [[ord::get_db] findMaster $name]
    if {$block eq "NULL" || ![$block isBlock]} {
        error "$name.lef holds no block named $name"
    }
    set lef_pins [lsort [lmap pin [$block getMTerms] {
        if {[$pin getSigType] in {POWER GROUND}} continue
        $pin getName
    }]]

    foreach corner $::env(HANDOFF_CORNERS) {
        read_liberty $views/${name}_$corner.lib
        set lib_pins [lsort [lmap pin [get_lib_pins ${name}_$corner/$name/*] { get_name $pin }]]
        if {$lib_pins ne $lef_pins} {
            error "the pins of ${name}_$corner.lib differ from those of $name.lef"
        }
    }

    read_liberty $::env(VIEW_LIB)
    foreach view $::env(SRAM_LIBS) { read_liberty $view }
    read_verilog $views/$name.v
    link_design $name
    set ports [lsort [lmap port [get_ports *] { get_name $port }]]
    if {$ports ne $lef_pins} {
        error "the ports of $name.v differ from the pins of $name.lef"
    }

    set sdc $views/${name}_$::env(MODE).sdc
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*(source|read_sdc|include)\M.*$} $text line]} {
        error "[file tail $sdc] reads another file: $line"
    }
    set ::env(FLOW_SDC) $sdc
    read_constraints

    # The slow corner's parasitics go in last, since the slack below is taken with the slow cells
    foreach corner [lreverse $::env(HANDOFF_CORNERS)] {
        read_spef $views/${name}_$corner.spef
    }
    report_worst_slack -max -digits 3
    exit
}

# One corner alone is loaded, since a session with several gives every view the slow corner's clock arrivals
read_liberty $::env(VIEW_LIB)
foreach view $::env(SRAM_LIBS) { read_liberty $view }
read_db $::env(RESULTS)/6_final.odb

if {$::env(VIEW) eq "block"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
    write_verilog -remove_cells [list $::env(TAP_CELL) {*}$::env(FILL_CELLS)] $views/$name.v
    exit
}

# Constraints of one mode, standing alone
# The parasitics are read first, so that each port budget names the register nearest the mean clock arrival on
# extracted wires at this corner, as sign-off picks it.
if {$::env(VIEW) eq "sdc"} {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_without_drivers $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $views/${name}_$::env(MODE).sdc
    exit
}

# Timing view of one corner, on the functional constraints and the hand-off parasitics of that corner, read before
# the constraints and again after them as for the timing reports
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_without_drivers $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name ${name}_$::env(VIEW) -cell_name $name $views/${name}_$::env(VIEW).lib
