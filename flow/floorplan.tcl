# Netlist, constraints and outline

source flow/common.tcl

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_views
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(TOP)

# Constraints must cover every endpoint and name only what exists
read_constraints
if {![check_setup -verbose]} {
    error "the constraints leave ports or endpoints untimed"
}

source $::env(RESULTS)/2_1_outline.tcl
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

save_stage 2_1_floorplan
