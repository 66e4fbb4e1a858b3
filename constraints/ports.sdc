# Port environment and budgets

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets count from the mean clock arrival at the block's registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Hit input, west edge
set hit_inputs [get_ports {hit_valid hit_data[*] hit_layer[*] hit_last}]
set_input_delay {*}$core_edge -max 8.1 $hit_inputs
set_input_delay {*}$core_edge -min 0.0 $hit_inputs
set_output_delay {*}$core_edge -max 8.1 [get_ports hit_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports hit_ready]

# Track output, east edge
set_input_delay {*}$core_edge -max 5.6 [get_ports trk_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports trk_ready]
set_output_delay {*}$core_edge -max 5.6 [get_ports {trk_valid trk_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {trk_valid trk_data[*]}]

# APB, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 20.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 20.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Resets, bounded as crossings
# Their delays name the clock alone. A reference pin would add the tree's latency to the pin's arrival, which the
# crossing bound then charges to the reset's own wiring despite -ignore_clock_latency.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]

# Test controls and scan chains
# Chain 7 holds the register file and the others hold the core.
set core_scan [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max 5.0 $core_scan
set_input_delay {*}$core_edge -min 0.0 $core_scan
set_input_delay {*}$apb_edge -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 5.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_output_delay {*}$apb_edge -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[7]}]
