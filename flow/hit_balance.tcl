# Hit port slack at one corner for each cell that the single cell on each hit port path may take, on a saved database

source flow/common.tcl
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
foreach master $::env(HIT_DELAY_CELLS) {
    foreach line $cells {
        lassign $line port inst
        replace_cell [get_cells $inst] [get_lib_cells */$master]
    }
    foreach line $cells {
        lassign $line port inst
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner -from [get_ports $port]] 0]
        puts $out [join [list $port $master [format %.4f [get_property $path slack]]] \t]
    }
}
close $out
