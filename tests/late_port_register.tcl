# Bad input for the tree check: a copy of a stage in which one hit port register is clocked through a delay buffer

source flow/common.tcl
load_stage $::env(STAGE)

set register {u_hit_in.port_data[0]$_DFF_P_}
set clock_pin [get_pins "$register/CLK"]
set box [[sta::sta_to_db_inst [$clock_pin instance]] getBBox]
set place [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s25_1 -load_pins $clock_pin -location $place \
    -buffer_name late_port_clock -net_name late_port_clock
detailed_placement
check_placement

write_db $::env(RESULTS)/$::env(STAGE)_late_port.odb
