# Macro placement from the plan, with keep-outs, channel blockages and rows cut around the macros

source flow/common.tcl
load_stage 2_2_scan
source $::env(RESULTS)/2_3_macro_plan.tcl

set block [ord::get_db_block]
set halo [um $macro_halo]

# Macros of each master are found by query and taken in name order. Each keeps a routing strip as wide as its
# halo on every side, which a placement blockage holds free of cells.
dict for {master places} $macro_slots {
    set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            set inst
        }]]
    if {[llength $found] != [llength $places]} {
        error "the plan has [llength $places] places for $master, the netlist [llength $found] instances"
    }
    foreach inst $found place $places {
        lassign $place x y orient
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo $halo $halo $halo
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        puts "macro [$inst getName] $x $y $orient"
    }
}

# Every block instance must now be placed
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "macro [$inst getName] of [[$inst getMaster] getName] has no place in the plan"
    }
}

foreach box $soft_blockages {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $box { um $value }]]
    $blockage setSoft
}

check_macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_3_macros
