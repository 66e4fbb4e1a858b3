# Well taps

source flow/common.tcl
load_stage 2_5_pdn

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
global_connect
check_supplies -floorplanning

save_stage 2_6_taps
