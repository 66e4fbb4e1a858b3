# Scan chains stitched by location after global placement

source flow/common.tcl
load_stage 3_1_gpl

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_flop {inst} {
    return [regexp {__s?e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]
}

# The clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {flop} {
    set clock [$flop findITerm CLK]
    set inverted 0
    if {$clock eq "NULL"} {
        set clock [$flop findITerm CLK_N]
        set inverted 1
    }
    set net [$clock getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {$inverted} {
                error "flop [$flop getName] takes the falling edge of [$bterm getName]"
            }
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?inv|__bufinv_} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst getFirstInput] getNet]
        } elseif {[regexp {__(clk)?buf_|__bufbuf_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
            set net [[$inst getFirstInput] getNet]
        } else {
            error "the clock of [$flop getName] passes $master"
        }
    }
    error "the clock of [$flop getName] reaches no port"
}

# A synchronizer's first stage: its data comes from a flop of the other clock, through buffers and inverters,
# or is a constant
proc data_source {flop} {
    set net [[$flop findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__conb_} $master]} {
            return constant
        }
        if {![regexp {__(clk)?buf_|__bufbuf_|__clkdlybuf|__dlygate|__dlymetal|__(clk)?inv|__bufinv_} $master]} {
            return $inst
        }
        set net [[$inst getFirstInput] getNet]
    }
    return none
}

# Flops by clock domain
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    if {[$inst findITerm SCD] eq "NULL"} {
        error "flop [$inst getName] has no scan input"
    }
    set port [clock_port $inst]
    dict lappend domains $port $inst
    dict set domain_of $inst $port
}
set first_stages [dict create]
foreach inst [dict keys $domain_of] {
    set source [data_source $inst]
    if {$source eq "constant" || ([dict exists $domain_of $source]
                                  && [dict get $domain_of $source] ne [dict get $domain_of $inst])} {
        dict set first_stages $inst 1
    }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages"

# Chains for each domain
set pclk_chains $::env(SCAN_PCLK_CHAINS)
set clk_chains {}
for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
    if {$i ni $pclk_chains} {
        lappend clk_chains $i
    }
}
dict for {port flops} $domains {
    if {$port ni {clk pclk}} {
        error "[llength $flops] flops are clocked from $port, which has no scan chain"
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows of flops in bands, west to east in even bands and back in odd ones
proc serpentine {flops band upward} {
    set keyed [lmap flop $flops {
        lassign [center $flop] x y
        set row [expr {$y / $band}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        list $row [expr {$row % 2 ? -$x : $x}] $flop
    }]
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# A domain is cut into vertical strips of equal flop counts, one per chain. Each chain runs north through the
# western half of its strip and back south through the eastern half, so that it starts and ends near the south edge.
proc order_chains {flops count} {
    set band [um 10]
    set by_x [lmap entry [lsort -integer -index 0 [lmap flop $flops { list [lindex [center $flop] 0] $flop }]] {
        lindex $entry 1
    }]
    set chains {}
    set total [llength $by_x]
    for {set i 0} {$i < $count} {incr i} {
        set strip [lrange $by_x [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        lappend chains [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                               [serpentine [lrange $strip $half end] $band 0]]
    }
    return $chains
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {flop} {
    set output [$flop findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$flop getName]__scan_q]
        $output connect $net
    }
    return $net
}

# A net that drives nothing goes, with the tie cells, buffers and inverters that drove only it
proc prune {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    set driver [driver_of $net]
    set inputs {}
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {![regexp {__conb_|__(clk)?buf_|__bufbuf_|__(clk)?inv|__bufinv_} [[$inst getMaster] getName]]} {
            return
        }
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || $other eq $net} continue
            if {[$iterm isOutputSignal]} {
                $driver disconnect
                odb::dbNet_destroy $net
                return
            }
            if {[$iterm isInputSignal]} {
                lappend inputs $other
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        prune $input
    }
}

set report [open $::env(RESULTS)/3_2_scan_chains.txt w]
dict for {port flops} $domains {
    set indexes [expr {$port eq "pclk" ? $pclk_chains : $clk_chains}]
    foreach index $indexes chain [order_chains $flops [llength $indexes]] {
        # A chain never ends on a synchronizer's first stage: the last flop that is none moves to the end
        set last [expr {[llength $chain] - 1}]
        while {$last >= 0 && [dict exists $first_stages [lindex $chain $last]]} {
            incr last -1
        }
        if {$last < 0} {
            error "chain $index holds only synchronizer first stages"
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

        set net [port_net scan_in\[$index\]]
        foreach flop $chain {
            set input [$flop findITerm SCD]
            $input disconnect
            $input connect $net
            set net [output_net $flop]
        }

        # The scan output leaves its tie cell for the chain's last flop
        set bterm [$block findBTerm scan_out\[$index\]]
        set tied [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
        if {$tied ne "NULL"} {
            prune $tied
        }
        puts $report "chain $index $port [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    }
}
close $report

save_stage 3_2_stitch
