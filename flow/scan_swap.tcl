# Scan flop swap: every flop becomes its scan twin with the same name and connections

source flow/common.tcl
load_stage 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+_[0-9]+)$} $master -> enable base]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s${enable}${base}]
    if {$twin eq "NULL"} {
        error "$master has no scan twin"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    set output [$scan findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block ${name}__scan_q]
        $output connect $net
    }

    # Until the chains are stitched by location, each scan input reads its own flop's output
    [$scan findITerm SCD] connect [$output getNet]
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "scan swap: $swapped flops"

save_stage 2_2_scan
