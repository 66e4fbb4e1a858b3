# Hit port: each hit input reaches its port register through one cell, or a pair where no single cell fits, chosen for
# the best of setup at ss and hold at ff. The port keeps only about 0.1 ns between the two, and a hold margin met at ff
# costs over twice as much at ss. Two cells in series cost more of it than one: on the layout of 41a6833 (run 41),
# hit_data[0] through a dlygate4sd1_1 and a clkdlybuf4s18_1 read setup -0.002 ns and hold +0.035 ns, where hit_data[1],
# clocked at the same time through one clkdlybuf4s50_1, read +0.098 and +0.101 ns (runs/compact_closure.rst). Every
# other buffer on the path goes, repair's hold buffers among them, and the port's own buffer takes the chosen cell. Each
# corner is timed in a session of its own, on the parasitics given or else on estimated wires. On extracted parasitics
# each slack is first moved by the difference that sign-off's extraction gives on the same layout (HIT_SETUP_OFFSET is
# added to setup at ss, HIT_HOLD_OFFSET taken from hold at ff), so that the choice evens out the slacks that sign-off
# reads.

# The balance tries single cells and pairs of a cell and a second one behind it, since between clkdlybuf4s25_1 and
# clkdlybuf4s50_1 no single cell lies, and on one layout the first read hold at ff near 0 ns and the second setup at ss
# near 0 ns on most bits (run 49)
proc hit_delay_choices {} {
    set choices $::env(HIT_DELAY_CELLS)
    foreach first $::env(HIT_PAIR_FIRST) {
        foreach second $::env(HIT_PAIR_SECOND) {
            lappend choices $first+$second
        }
    }
    return $choices
}

proc balance_hit_port {stage {spefs {}}} {
    lassign {0 0} setup_offset hold_offset
    if {[llength $spefs]} {
        set setup_offset $::env(HIT_SETUP_OFFSET)
        set hold_offset $::env(HIT_HOLD_OFFSET)
    }
    set ::hit_port_cells {}
    set extra {}
    foreach port [get_ports -filter "direction == input" hit_*] {
        set path [lindex [find_timing_paths -path_delay max -scenes slow -from $port] 0]
        set stages [lmap point [get_property $path points] { get_property $point pin }]
        set first [get_full_name [[lindex $stages 2] instance]]
        foreach point [lrange $stages 3 end-1] {
            set name [get_full_name [$point instance]]
            if {$name ne $first && $name ni $extra
                    && [get_property [get_lib_cells -of_objects [get_cells $name]] is_buffer]} {
                lappend extra $name
            }
        }
    }
    if {[llength $extra]} {
        remove_buffers {*}$extra
        puts "hit port: [llength $extra] more cells taken out"
    }

    set delay_cells {}
    foreach port [get_ports -filter "direction == input" hit_*] {
        set path [lindex [find_timing_paths -path_delay max -scenes slow -from $port] 0]
        set stages [lmap point [get_property $path points] { get_property $point pin }]
        set first [get_full_name [[lindex $stages 2] instance]]
        if {[get_property [get_lib_cells -of_objects [get_cells $first]] is_buffer]} {
            lappend delay_cells [list [get_full_name $port] $first]
        }
        lappend ::hit_port_cells $first
    }
    set database $::env(RESULTS)/${stage}_balance.odb
    write_db $database
    set tables [dict create]
    foreach corner {slow fast} spef [lrange [concat $spefs {"" ""}] 0 1] {
        set table $::env(RESULTS)/${stage}_balance_$corner.txt
        file delete $table
        catch {
            exec env CORNER=$corner BALANCE_DATABASE=$database BALANCE_TABLE=$table BALANCE_SPEF=$spef \
                BALANCE_CELLS=[join $delay_cells \n] \
                {*}$::env(LAYOUT_COMMAND) -log $::env(RESULTS)/${stage}_balance_$corner.log flow/hit_balance.tcl \
                >& /dev/null
        }
        if {![file exists $table]} {
            error "hit port balance at $corner gave no table, see ${stage}_balance_$corner.log"
        }
        foreach line [split [string trim [read_file $table]] \n] {
            lassign [split $line \t] port master slack
            dict set tables $port $master $corner $slack
        }
    }
    file delete $database
    foreach entry $delay_cells {
        lassign $entry port inst
        set best ""
        dict for {master slacks} [dict get $tables $port] {
            set worse [expr {min([dict get $slacks slow] + $setup_offset, [dict get $slacks fast] - $hold_offset)}]
            if {$best eq "" || $worse > $best_slack} {
                set best $master
                set best_slack $worse
            }
        }
        lassign [split $best +] master second
        replace_cell [get_cells $inst] [get_lib_cells */$master]
        if {$second ne ""} {
            set output [get_nets -of_objects [get_pins -of_objects [get_cells $inst] -filter "direction == output"]]
            set added [insert_buffer -buffer_cell [get_lib_cells */$second] -net $output -buffer_name hit_second]
            lappend ::hit_port_cells [get_full_name $added]
        }
        puts [format "hit port %-14s %s, worse corner %+.3f ns (setup %+.3f ns, hold %+.3f ns, as sign-off reads them)" \
            $port $best $best_slack $setup_offset $hold_offset]
    }
}

# Hit port registers' clock. The tree leaves some hit port registers about 0.1 ns at ss before the others, behind
# other leaves of another tap (runs/compact_closure.rst, run 41). With the earlier clock an input needs less delay
# for its hold, and the cells of that delay lose more setup at ss for each ns of hold they give at ff than the
# clkdlybuf4s50_1 that suits the later ones. An added stage moves a register by 0.2 ns at ss or more, so each leaf
# that clocks early hit port registers gets a second driver beside its own, of the same kind and on the same input,
# that drives those registers alone. Of the sizes in HIT_CLOCK_SIZES, in the kind's standard and low-power
# forms (clkinv_1 and clkinvlp_2 differ by about 0.05 ns at ss), the one that brings their mean nearest the
# latest leaf's at the corner given stays, among those whose edge at the registers stays within HIT_CLOCK_MAX_SLEW
# there (else the sharpest); leaves within HIT_CLOCK_GAP of it are left alone. The tree check then
# bounds every port register against the input delay's reference as before.
proc align_hit_port_clocks {corner} {
    set block [ord::get_db_block]
    set groups [dict create]
    set seen [dict create]
    foreach bterm [$block getBTerms] {
        if {![string match hit_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
        foreach inst [port_flops [$bterm getNet] INPUT] {
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set iterm [$inst findITerm CLK]
            dict lappend groups [[$iterm getNet] getName] $iterm
        }
    }
    estimate_parasitics -placement
    set means [dict create]
    dict for {net iterms} $groups {
        dict set means $net [lindex [statistics [lmap iterm $iterms { latency [trunk_pin $iterm] $corner }]] 2]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set count 0
    dict for {net iterms} $groups {
        set before [dict get $means $net]
        if {$target - $before <= $::env(HIT_CLOCK_GAP)} continue
        set driver [[$block findNet $net] getFirstOutput]
        set family [regsub {_\d+$} [[[$driver getInst] getMaster] getName] {}]
        set input [[[$driver getInst] findITerm A] getNet]
        set masters {}
        foreach size $::env(HIT_CLOCK_SIZES) {
            foreach master [list ${family}_$size ${family}lp_$size] {
                if {[trunk_master $master] ne "NULL"} {
                    lappend masters $master
                }
            }
        }
        set point [trunk_median [lmap iterm $iterms { trunk_center [$iterm getInst] }]]
        set name clk_hit_[incr count]
        set inst [trunk_cell $name [lindex $masters 0] $point]
        set output [trunk_net $name]
        [$inst findITerm A] connect $input
        [$inst findITerm [expr {[buffer_sense [lindex $masters 0]] < 0 ? "Y" : "X"}]] connect $output
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
        set best ""
        set sharpest ""
        foreach master $masters {
            $inst swapMaster [trunk_master $master]
            estimate_parasitics -placement
            set mean [lindex [statistics [lmap iterm $iterms { latency [trunk_pin $iterm] $corner }]] 2]
            set slew [tcl::mathfunc::max {*}[lmap iterm $iterms {
                expr {max([get_property [trunk_pin $iterm] slew_max_rise], [get_property [trunk_pin $iterm] slew_max_fall])}
            }]]
            if {$sharpest eq "" || $slew < $sharpest_slew} {
                set sharpest $master
                set sharpest_slew $slew
            }
            if {$slew > $::env(HIT_CLOCK_MAX_SLEW)} continue
            if {$best eq "" || abs($mean - $target) < abs($best_mean - $target)} {
                set best $master
                set best_mean $mean
            }
        }
        if {$best eq ""} {
            set best $sharpest
            $inst swapMaster [trunk_master $best]
            estimate_parasitics -placement
            set best_mean [lindex [statistics [lmap iterm $iterms { latency [trunk_pin $iterm] $corner }]] 2]
        }
        $inst swapMaster [trunk_master $best]
        puts [format "hit port clock: %d registers on %s from %.3f to %.3f ns through %s beside its driver, latest leaf %.3f ns" \
            [llength $iterms] $net $before $best_mean $best $target]
    }
}
