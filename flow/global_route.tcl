# Global route on met1 to met4, timing repair on the routes, antenna repair

source flow/common.tcl
load_corners 4_1_cts
set ::clock_tree_built 1
read_constraints
set_wire_values

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# Capacity kept back on each layer for the detailed router's vias and pin access. It is set here alone, since the
# placer reads these values too and would spread the cells for them.
foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set congestion $::env(RESULTS)/5_1_grt_congestion.rpt
global_route -congestion_report_file $congestion -verbose

# Repair on the routes
estimate_parasitics -global_routing
report_timing_summary
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion

# Antennas, with a margin below the ratios for what detailed routing adds
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $::env(RESULTS)/5_1_grt_antenna.rpt
global_connect

check_placement -verbose
estimate_parasitics -global_routing
report_design_area
report_timing_summary

write_guides $::env(RESULTS)/5_1_grt.guide
save_stage 5_1_grt
