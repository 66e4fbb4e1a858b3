# Hit port slack at one corner for each cell that the single cell on each hit port path may take, on a saved database

source flow/common.tcl
source flow/hit_port.tcl
set corner $::env(CORNER)
read_corner_views $corner
read_db $::env(BALANCE_DATABASE)
set_wire_values
if {$::env(BALANCE_SPEF) ne ""} {
    set parasitics [list read_spef -corner $corner $::env(BALANCE_SPEF)]
} else {
    set parasitics {estimate_parasitics -placement}
}
{*}$parasitics
set ::clock_tree_built 1
read_constraints
{*}$parasitics

set side [dict get {slow max fast min} $corner]
set cells [split $::env(BALANCE_CELLS) \n]
set out [open $::env(BALANCE_TABLE) w]
foreach choice [hit_delay_choices] {
    lassign [split $choice +] master second
    set added {}
    foreach line $cells {
        lassign $line port inst
        replace_cell [get_cells $inst] [get_lib_cells */$master]
        if {$second ne ""} {
            set output [get_nets -of_objects [get_pins -of_objects [get_cells $inst] -filter "direction == output"]]
            lappend added [insert_buffer -buffer_cell [get_lib_cells */$second] -net $output -buffer_name hit_second]
        }
    }
    foreach line $cells {
        lassign $line port inst
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner -from [get_ports $port]] 0]
        puts $out [join [list $port $choice [format %.4f [get_property $path slack]]] \t]
    }
    if {[llength $added]} {
        remove_buffers {*}[lmap cell $added { get_full_name $cell }]
    }
}
close $out
