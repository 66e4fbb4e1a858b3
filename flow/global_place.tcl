# Global placement and spare cells

source flow/common.tcl
load_stage 2_6_taps
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Port registers beside their pins
# A flop whose D comes straight from an input pin on the west or east edge, or whose Q goes straight to an output pin
# there, is locked in the nearest row next to that pin before the rest is spread. The hit port keeps 1.9 ns of the cycle, which wire from
# where the placer would put these flops does not leave. A strip at the core edge stays free for the port buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_strip [um $::env(PORT_REGISTER_OFFSET)]

# Cells already fixed near the west and east edges, by row
set taken [dict create]
set edge_reach [um 100]
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box xMin] > [$core xMin] + $edge_reach && [$box xMax] < [$core xMax] - $edge_reach} continue
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# Leftmost or rightmost start of a free span in a row
proc free_span {spans left width step} {
    while {1} {
        set moved 0
        foreach span $spans {
            lassign $span x0 x1
            if {$left < $x1 && $x0 < $left + $width} {
                set left [expr {$step > 0 ? $x1 : $x0 - $width}]
                set moved 1
            }
        }
        if {!$moved} {
            return $left
        }
    }
}

set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    set pins [expr {[$bterm getIoType] eq "INPUT" ? [$net getITerms] : [list [$net getFirstOutput]]}]
    foreach iterm $pins {
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {![regexp {__s?df} [[$inst getMaster] getName]] || $pin ni {D Q}} continue
        set box [$bterm getBBox]
        if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]} continue
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {max(0, ($pin_y - [$core yMin]) / $row_height)}]
        set row_y [expr {[$core yMin] + $row * $row_height}]
        set width [[$inst getMaster] getWidth]
        set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        if {[$box xMin] < [$core xMin]} {
            set left [free_span $spans [expr {[$core xMin] + $port_strip}] $width 1]
        } else {
            set left [free_span $spans [expr {[$core xMax] - $port_strip - $width}] $width -1]
        }
        set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
        if {[free_span $spans $left $width 1] != $left} {
            set left [expr {$left + $site_width}]
        }
        $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $inst setLocation $left $row_y
        $inst setPlacementStatus LOCKED
        dict lappend taken $row_y [list $left [expr {$left + $width}]]
        lappend port_registers $inst
    }
}
puts "port registers locked beside their pins: [llength $port_registers]"

# Sites kept free beside every cell while it is spread, which thins the pins of dense logic for the router
set_placement_padding -global -left $::env(GPL_PADDING) -right $::env(GPL_PADDING)
global_placement -timing_driven {*}$::env(GPL_OPTIONS) -density $::env(PLACE_DENSITY)
set_placement_padding -global -left 0 -right 0

# The port registers stay where they are, but detailed placement may now shift them within their rows
foreach inst $port_registers {
    $inst setPlacementStatus PLACED
}

# Spare cells for the late changes
# The core is cut into square tiles of SPARE_PITCH, and every tile that holds registers or clock gates gets a group at
# their centre, so that each of them lies within SPARE_REACH of a group. A group holds the general mix, and more where
# a quarter of the tile's registers belong to the loader. The registers of each lane, of the register file, of the
# core control and of the track output in a tile get a group of their own at their centre, with the mix of the search
# step's compare and select logic, of status, command and read data, or of the output list's select and clone filter,
# since a change there taps flops that drive little wire and the tile's centre can lie 200 um from them. These groups
# carry gates of size 2 and buf_4 relays, because in late change 3 the size-1 gates of the general groups around the
# track output, 300 to 500 um away, could not carry a change at the list select. Gates have their inputs tied low and
# are kept by dont_touch. Flops of each clock domain found with the registers are clocked from that domain's port and
# left free, so that the tree builder takes them as leaves and the scan stitch chains them.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set spare_mix {
    general {mux2_1 2 nand2_1 2 nor2_1 2 nand3_1 1 nor3_1 1 a21oi_1 1 o21ai_1 1 a21o_1 1 and2_1 1 or2_1 1 xor2_1 1
             xnor2_1 1 inv_1 2 buf_2 1 buf_4 1 dlygate4sd3_1 1}
    control {mux2_1 1 mux2_2 1 or4_1 1 or4_2 1 or3_2 1 nand4_1 1 nor4_1 1 nand4b_1 1 a21o_2 1 or2_1 1 or2_2 1
             and2_2 1 buf_4 1}
    loader {mux2_1 2 xor2_1 1 xnor2_1 1 a21o_1 1 and2_1 1 or2_1 1}
    lane {mux2_1 4 mux2_2 2 or4_1 3 or4_2 1 nand4_1 3 or3_1 1 or3_2 1 o21a_1 1 and3_2 1 or2_2 1 nand2_2 1 nor2_1 1
          inv_2 1 buf_2 1 buf_4 1}
    output {mux2_2 4 a22o_2 2 a21o_2 2 and2_2 2 or2_2 2 and4_2 1 or4_2 2 nand2_2 2 nor2_2 1 xnor2_1 2 inv_2 2 buf_2 2
            buf_4 2}
}
set spare_flops {
    general {sdfxtp_1 1 sdfrtp_1 1}
    control {sdfxtp_1 2 sdfrtp_1 2}
    loader {sdfxtp_1 1 sdfrtp_1 1}
    lane {sdfxtp_1 1}
    output {sdfxtp_1 1 sdfrtp_1 1}
}
set kinds {
    control {u_apb_regs.* u_core_ctrl.*}
    loader {u_hit_loader.* u_hit_in.*}
}
set own_group_size 16

# The clock port behind a register, through any clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    error "no clock port behind [$inst getName]"
}

# Registers and clock gates by tile, and those of each owner apart
set pitch [um $::env(SPARE_PITCH)]
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {__(sdf|df|sdlclkp)} [[$inst getMaster] getName]]} continue
    set kind general
    foreach {name patterns} $kinds {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set kind $name
            }
        }
    }
    lassign [$inst getLocation] x y
    set tile [format {r%02dc%02d} [expr {($y - [$core yMin]) / $pitch}] [expr {($x - [$core xMin]) / $pitch}]]
    set key $tile
    if {[regexp {^u_search_core\.g_lane\\?\[(\d+)} [$inst getName] - lane]} {
        set key ${tile}_lane$lane
    } elseif {[string match u_apb_regs.* [$inst getName]]} {
        set key ${tile}_regs
    } elseif {[string match u_core_ctrl.* [$inst getName]]} {
        set key ${tile}_core
    } elseif {[string match u_back_core.u_trk_out.* [$inst getName]]} {
        set key ${tile}_output
    }
    dict lappend clusters $key [list $x $y $kind [clock_port $inst]]
}
dict for {key members} $clusters {
    if {[regexp {^(r\d+c\d+)_} $key - tile] && [llength $members] < $own_group_size} {
        dict lappend clusters $tile {*}$members
        dict unset clusters $key
    }
}

set groups {}
set spare_count 0
set spare_area 0
set tie_area 0
foreach group [lsort -dictionary [dict keys $clusters]] {
    set members [dict get $clusters $group]
    set x 0
    set y 0
    set votes [dict create general 0 control 0 loader 0]
    set domains [dict create]
    foreach member $members {
        lassign $member left bottom kind clock
        incr x $left
        incr y $bottom
        dict incr votes $kind
        dict set domains $clock 1
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]

    # A tile takes the mix of the late-change area that holds a quarter of its registers or more
    set kind general
    set most 0
    dict for {name count} $votes {
        if {$name ne "general" && $count > $most && 4 * $count >= [llength $members]} {
            set kind $name
            set most $count
        }
    }
    if {[string match *_lane* $group]} {
        set kind lane
    } elseif {[regexp {_(regs|core)$} $group]} {
        set kind control
    } elseif {[string match *_output $group]} {
        set kind output
    }

    # The register file's and core control's groups keep clear of the APB pins' wires along the south edge, and no
    # group stands on another, since two groups on one centre crowded the router there
    if {$kind eq "control"} {
        set y [expr {max($y, [$core yMin] + [um $::env(SPARE_SOUTH_CLEARANCE)])}]
    }
    set apart [um $::env(SPARE_GROUP_SPACING)]
    set moved 1
    while {$moved} {
        set moved 0
        foreach other $groups {
            lassign $other left bottom
            if {abs($left - $x) < $apart && abs($bottom - $y) < $apart} {
                set x [expr {$left + $apart}]
                set moved 1
            }
        }
    }

    # Groups stand SPARE_GROUP_SPACING inside the west and east core edges, clear of the port registers beside the pins
    set x [expr {min(max($x, [$core xMin] + $apart), [$core xMax] - $apart)}]

    set tie [odb::dbInst_create $block [$db findMaster $::env(TIE_CELL)] spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    set high [odb::dbNet_create $block spare_${group}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED

    set cells [dict get $spare_mix $kind]
    if {$kind in {control loader}} {
        set cells [concat [dict get $spare_mix general] $cells]
    }
    foreach clock [lsort [dict keys $domains]] {
        foreach {cell count} [dict get $spare_flops $kind] {
            lappend cells $cell:$clock $count
        }
    }

    # Columns of eight rows around the registers' centre
    set index 0
    set numbers [dict create]
    foreach {cell count} $cells {
        lassign [split $cell :] cell clock
        set master [$db findMaster sky130_fd_sc_hd__$cell]
        for {set i 0} {$i < $count} {incr i} {
            set kind_name [join [concat $cell $clock] _]
            set number [expr {[dict exists $numbers $kind_name] ? [dict get $numbers $kind_name] : 0}]
            dict set numbers $kind_name [expr {$number + 1}]
            set name spare_${group}_${kind_name}_$number
            set inst [odb::dbInst_create $block $master $name]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect [[$block findBTerm $clock] getNet] }
                    SCE { $iterm connect $scan_enable }
                    SET_B - RESET_B { $iterm connect $high }
                    default { $iterm connect $low }
                }
            }
            set output [$inst findITerm Q]
            if {$output ne "NULL"} {
                set net [odb::dbNet_create $block ${name}_q]
                $output connect $net
                [$inst findITerm SCD] connect $net
            } else {
                set_dont_touch $name
            }
            $inst setLocation [expr {$x + ($index / 8 - 2) * [um 6]}] [expr {$y + ($index % 8 - 4) * $row_height}]
            $inst setPlacementStatus PLACED
            incr index
            incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
        }
    }
    set_dont_touch [list [$tie getName] [$low getName] [$high getName]]
    incr tie_area [expr {[[$tie getMaster] getWidth] * [[$tie getMaster] getHeight]}]
    lappend groups [list $x $y]
    incr spare_count $index
    puts "spare group $group ($kind, [join [dict keys $domains] /]): $index cells at\
          [format {%.1f %.1f} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] um"
}

# Distance from each register and clock gate to its nearest group
set farthest 0
set beyond 0
dict for {group members} $clusters {
    foreach member $members {
        lassign $member left bottom
        set nearest {}
        foreach group $groups {
            lassign $group x y
            set distance [expr {abs($x - $left) + abs($y - $bottom)}]
            if {$nearest eq {} || $distance < $nearest} {
                set nearest $distance
            }
        }
        set farthest [expr {max($farthest, $nearest)}]
        if {$nearest > [um $::env(SPARE_REACH)]} {
            incr beyond
        }
    }
}

# Share of the other standard cells' area, taps left out
set logic_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match spare_* [$inst getName]]} continue
    incr logic_area [expr {[$master getWidth] * [$master getHeight]}]
}
set square [expr {double([um 1]) * [um 1]}]
puts [format {spares: %d cells in %d groups, %.0f um2 and %.0f um2 of ties, %.2f%% of the other cells' %.0f um2;\
              farthest register %.0f um from a group, %d beyond %s um} \
          $spare_count [llength $groups] [expr {$spare_area / $square}] [expr {$tie_area / $square}] \
          [expr {100.0 * ($spare_area + $tie_area) / $logic_area}] [expr {$logic_area / $square}] \
          [ord::dbu_to_microns $farthest] $beyond $::env(SPARE_REACH)]
global_connect

save_stage 3_1_gpl
