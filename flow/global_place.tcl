# Global placement and spare cells

source flow/common.tcl
load_stage 2_6_taps
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Sites kept free beside every cell while it is spread, which thins the pins of dense logic for the router
set_placement_padding -global -left $::env(GPL_PADDING) -right $::env(GPL_PADDING)
global_placement -timing_driven -density $::env(PLACE_DENSITY)
set_placement_padding -global -left 0 -right 0

# Spare cells for the late changes, one group where each lane's registers gather, one at the loader and one at the
# register file. Gates have their inputs tied low and are kept by dont_touch. Flops are clocked from their domain's
# port and left free, so that the tree builder can take them as leaves and the scan stitch can chain them.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set lane_cells {
    mux2_1 14 nand2_1 6 nor2_1 6 inv_1 6 a21oi_1 4 o21ai_1 4 nand3_1 2 nor3_1 2 and2_1 2 or2_1 2 xnor2_1 2
    a22oi_1 2 buf_2 2 sdfxtp_1 2
}
set control_cells {
    mux2_1 2 nand2_1 4 nor2_1 4 inv_1 4 a21oi_1 2 o21ai_1 2 and2_1 2 or2_1 2 buf_2 1 sdfxtp_1 2 sdfrtp_1 2
}

# Instance names keep the netlist's escaped brackets
set spare_groups [list \
    lane0 {u_search_core.g_lane\[0\].} clk $lane_cells \
    lane1 {u_search_core.g_lane\[1\].} clk $lane_cells \
    lane2 {u_search_core.g_lane\[2\].} clk $lane_cells \
    loader u_hit_loader. clk $control_cells \
    regs u_apb_regs. pclk $control_cells]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {group prefix clock cells} $spare_groups {
    set members [lmap inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0} continue
        set inst
    }]
    if {![llength $members]} {
        error "spare group $group: no instance name starts with $prefix"
    }
    set x 0
    set y 0
    foreach inst $members {
        lassign [$inst getLocation] left bottom
        incr x $left
        incr y $bottom
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]

    set tie [odb::dbInst_create $block [$db findMaster $::env(TIE_CELL)] spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    set high [odb::dbNet_create $block spare_${group}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set clock_net [[$block findBTerm $clock] getNet]

    # The group is laid out in columns of eight rows around the registers' centre
    set index 0
    foreach {cell count} $cells {
        set master [$db findMaster sky130_fd_sc_hd__$cell]
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block $master spare_${group}_${cell}_$i]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock_net }
                    SCE { $iterm connect $scan_enable }
                    SET_B - RESET_B { $iterm connect $high }
                    default { $iterm connect $low }
                }
            }
            set output [$inst findITerm Q]
            if {$output ne "NULL"} {
                set net [odb::dbNet_create $block spare_${group}_${cell}_${i}_q]
                $output connect $net
                [$inst findITerm SCD] connect $net
            } else {
                set_dont_touch [$inst getName]
            }
            $inst setLocation [expr {$x + ($index / 8 - 2) * [um 6]}] [expr {$y + ($index % 8 - 4) * $row_height}]
            $inst setPlacementStatus PLACED
            incr index
        }
    }
    set_dont_touch [list [$tie getName] [$low getName] [$high getName]]
    puts "spare group $group: $index cells at [format {%.1f %.1f} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] um"
}
global_connect

save_stage 3_1_gpl
