# Repair and detailed placement

source flow/common.tcl
load_stage 3_2_stitch
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Tie cells keep a site free on either side, since some neighbours break a well rule against them
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# A buffer at every port that switches, kept through the later repairs
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs

# Slew, capacitance and fanout, scan_en's buffer tree among them
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# Legal cells and macros, supplies joined
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 3_3_place
