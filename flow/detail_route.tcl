# Detailed route, antenna check and filler cells

source flow/common.tcl
load_corners 5_1_grt
set ::clock_tree_built 1
read_constraints
set_wire_values

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

detailed_route -output_drc $::env(RESULTS)/5_2_route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

# What the router's own cure left of the antenna violations gets diodes and is routed again
if {[check_antennas -report_file $::env(RESULTS)/5_2_route_antenna.rpt]} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $::env(RESULTS)/5_2_route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
    check_antennas -report_file $::env(RESULTS)/5_2_route_antenna.rpt
}

# Filler cells only: decaps drawn after routing can break spacing to the wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

set violations [detailed_route_num_drvs]
puts "router violations: $violations"
save_stage 5_2_route
