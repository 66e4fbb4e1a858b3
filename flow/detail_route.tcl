# Detailed route, antenna check and filler cells

source flow/common.tcl
load_corners 5_1_grt
set ::clock_tree_built 1
read_constraints
set_wire_values

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
finish_routing 5_2_route
save_stage 5_2_route
