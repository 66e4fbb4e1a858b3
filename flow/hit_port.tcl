# Hit port: the delay cell in front of each hit port register, and the buffer nearest the pin where the path has one,
# are chosen together for the best of setup at ss and hold at ff; one delay cell alone moves setup in steps of up to
# 0.1 ns at ss.
# The port keeps only about 0.1 ns between the two, and a hold margin met at ff costs over twice as much at ss, so
# repair alone leaves some inputs short on one side and long on the other. Each corner is timed in a session of its
# own, on the parasitics given or else on estimated wires. On extracted parasitics each slack is first moved by the
# difference that sign-off's extraction gives on the same layout (HIT_SETUP_OFFSET is added to setup at ss,
# HIT_HOLD_OFFSET taken from hold at ff), so that the choice evens out the slacks that sign-off reads.
proc balance_hit_port {stage {spefs {}}} {
    lassign {0 0} setup_offset hold_offset
    if {[llength $spefs]} {
        set setup_offset $::env(HIT_SETUP_OFFSET)
        set hold_offset $::env(HIT_HOLD_OFFSET)
    }
    set ::hit_port_cells {}
    # A later repair can put a second delay cell on a path. Every buffer between the port's own buffer and the one in
    # front of the register goes, so that the choice below covers the whole delay.
    set extra {}
    foreach port [get_ports -filter "direction == input" hit_*] {
        set path [lindex [find_timing_paths -path_delay max -scenes slow -from $port] 0]
        set stages [lmap point [get_property $path points] { get_property $point pin }]
        set first [get_full_name [[lindex $stages 2] instance]]
        set last [get_full_name [[lindex $stages end-1] instance]]
        foreach point [lrange $stages 3 end-2] {
            set name [get_full_name [$point instance]]
            if {$name ne $first && $name ne $last && $name ni $extra
                    && [get_property [get_lib_cells -of_objects [get_cells $name]] is_buffer]} {
                lappend extra $name
            }
        }
    }
    if {[llength $extra]} {
        remove_buffers {*}$extra
        puts "hit port: [llength $extra] more delay cells taken out"
    }

    set delay_cells {}
    foreach port [get_ports -filter "direction == input" hit_*] {
        set path [lindex [find_timing_paths -path_delay max -scenes slow -from $port] 0]
        set stages [lmap point [get_property $path points] { get_property $point pin }]
        set last [get_full_name [[lindex $stages end-1] instance]]
        set first [get_full_name [[lindex $stages 2] instance]]
        if {$last ne $first && [get_property [get_lib_cells -of_objects [get_cells $last]] is_buffer]} {
            set lead [expr {[get_property [get_lib_cells -of_objects [get_cells $first]] is_buffer] ? $first : ""}]
            lappend delay_cells [list [get_full_name $port] $last $lead]
        }
        lappend ::hit_port_cells $first $last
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
        lassign $entry port inst lead
        set best ""
        dict for {pair slacks} [dict get $tables $port] {
            set worse [expr {min([dict get $slacks slow] + $setup_offset, [dict get $slacks fast] - $hold_offset)}]
            if {$best eq "" || $worse > $best_slack} {
                set best $pair
                set best_slack $worse
            }
        }
        lassign $best master lead_master
        replace_cell [get_cells $inst] [get_lib_cells */$master]
        if {$lead ne ""} {
            replace_cell [get_cells $lead] [get_lib_cells */$lead_master]
        }
        puts [format "hit port %-14s %s after %s, worse corner %+.3f ns (setup %+.3f ns, hold %+.3f ns, as sign-off reads them)" \
            $port $master $lead_master $best_slack $setup_offset $hold_offset]
    }
}
