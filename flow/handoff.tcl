# Hand-off views of the final block: its abstract, netlist and constraints, or the timing view of one corner

source flow/common.tcl
set views $::env(HANDOFF_DIR)
set name $::env(TOP)

# One corner alone is loaded, since a session with several gives every view the slow corner's clock arrivals
read_liberty $::env(VIEW_LIB)
foreach view $::env(SRAM_LIBS) { read_liberty $view }
read_db $::env(RESULTS)/6_final.odb

set ::clock_tree_built 1
foreach sdc $::env(FUNC_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

if {$::env(VIEW) eq "block"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
    write_verilog -remove_cells [list $::env(TAP_CELL) {*}$::env(FILL_CELLS)] $views/$name.v
    write_sdc $views/$name.sdc
    exit
}

# Parasitics of this corner's RC rules
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $views/${name}_$::env(VIEW).spef
read_spef $views/${name}_$::env(VIEW).spef
write_timing_model -library_name ${name}_$::env(VIEW) -cell_name $name $views/${name}_$::env(VIEW).lib
