# Global placement

source flow/common.tcl
load_stage 2_6_taps
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage 3_1_gpl
