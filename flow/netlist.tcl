# Netlists of a stage: the whole one, and a copy without the scan outputs for equivalence in functional mode

source flow/common.tcl
load_stage $::env(STAGE)

write_verilog -remove_cells $::env(TAP_CELL) $::env(RESULTS)/$::env(STAGE).v

foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $::env(TAP_CELL) $::env(RESULTS)/$::env(STAGE)_func.v
