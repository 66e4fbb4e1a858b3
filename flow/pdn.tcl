# Power grid: met1 rails, met4 and met5 straps, met5 straps across the SRAMs onto their met4 supply pins

source flow/common.tcl
load_stage 2_4_pins

set power $::env(POWER_NET)
set ground $::env(GROUND_NET)

# Supply pins of cells and macros
add_global_connection -net $power -pin_pattern {^VPWR$} -power
add_global_connection -net $power -pin_pattern {^VPB$}
add_global_connection -net $power -pin_pattern {^vccd1$}
add_global_connection -net $ground -pin_pattern {^VGND$} -ground
add_global_connection -net $ground -pin_pattern {^VNB$}
add_global_connection -net $ground -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power -ground $ground

# Core grid; its met5 straps are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $::env(STRAP_MET4_WIDTH) -pitch $::env(STRAP_MET4_PITCH) \
    -offset [expr {$::env(STRAP_MET4_PITCH) / 4}]
add_pdn_stripe -grid core_grid -layer met5 -width $::env(STRAP_MET5_WIDTH) -pitch $::env(STRAP_MET5_PITCH) \
    -offset [expr {$::env(STRAP_MET5_PITCH) / 4}]
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAMs: the met5 straps that cross them drop onto their met4 supply pins
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {sky130_sram_.*} -halo {2 2 2 2} \
    -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
check_supplies -floorplanning

save_stage 2_5_pdn
