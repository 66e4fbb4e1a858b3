# Reach of the spare cells: the longest wire that each size drives at the slow corner within the block's slew limit,
# and the wire within a delay of 1.25 ns, a tenth of the clk period. The wire is a load of 0.2 fF per um on one
# input pin, the upper end of the kit's layers in the extraction rules; its resistance adds under 10 ps at 800 um
# and is left out.

set cells {inv_1 inv_2 buf_2 buf_4 nand2_1 nand2_2 nor2_1 nor2_2 nand3_1 nor3_1 nand4_1 nor4_1 nand4b_1 and2_1 and2_2
           and3_1 and3_2 and4_2 or2_1 or2_2 or3_1 or3_2 or4_1 or4_2 a21oi_1 o21ai_1 a21o_1 a21o_2 a22o_2 o21a_1 mux2_1
           mux2_2 xor2_1 xnor2_1 dlygate4sd3_1 sdfxtp_1 sdfrtp_1}
set slew_limit 0.75
set delay_limit 1.25
set wire_ff_per_um 0.2
set pin_ff 2.5

read_liberty $::env(SLOW_LIB)

# One instance of each cell between an input port and an output port
set netlist $::env(RESULTS)/spare_reach.v
set out [open $netlist w]
puts $out "module spare_reach (input clock, input in, [join [lmap cell $cells { string cat "output out_$cell" }] {, }]);"
foreach cell $cells {
    set lib_cell [get_lib_cells */sky130_fd_sc_hd__$cell]
    set output [get_name [lindex [get_lib_pins -of_objects $lib_cell -filter "direction == output"] 0]]
    if {[string match sdf* $cell]} {
        puts $out "  sky130_fd_sc_hd__$cell u_$cell (.CLK (clock), .$output (out_$cell));"
    } else {
        set input [get_name [lindex [get_lib_pins -of_objects $lib_cell -filter "direction == input"] 0]]
        puts $out "  sky130_fd_sc_hd__$cell u_$cell (.$input (in), .$output (out_$cell));"
    }
    dict set pins $cell u_$cell/$output
}
puts $out endmodule
close $out
read_verilog $netlist
link_design spare_reach
create_clock -name clk -period 12.5 [get_ports clock]
set_input_delay 0 -clock clk [get_ports in]
set_input_transition 0.3 [get_ports {clock in}]

# Wire lengths in steps of 25 um, with the delay from the input or the clock edge
proc measure {pin} {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    return [list $slew [expr {max($rise, $fall)}]]
}

set reach [dict create]
for {set length 0} {$length <= 2000} {incr length 25} {
    set_load [expr {($length * $wire_ff_per_um + $pin_ff) / 1000.0}] [get_ports out_*]
    foreach cell $cells {
        lassign [measure [get_pins [dict get $pins $cell]]] slew delay
        if {$slew <= $slew_limit} { dict set reach $cell slew $length }
        if {$delay <= $delay_limit} { dict set reach $cell delay $length }
    }
}

puts [format {%-16s %12s %12s} cell "slew um" "delay um"]
foreach cell $cells {
    set slew [expr {[dict exists $reach $cell slew] ? [dict get $reach $cell slew] : "under 25"}]
    set delay [expr {[dict exists $reach $cell delay] ? [dict get $reach $cell delay] : "under 25"}]
    puts [format {%-16s %12s %12s} $cell $slew $delay]
}
