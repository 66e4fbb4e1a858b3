# Final database, netlist, parasitics of both corners and timing on them

source flow/common.tcl
load_corners $::env(FINAL_FROM)
set ::clock_tree_built 1
read_constraints
set_wire_values

save_stage 6_final
write_verilog -remove_cells [list $::env(TAP_CELL) {*}$::env(FILL_CELLS)] $::env(RESULTS)/6_final.v
write_sdc $::env(RESULTS)/6_final.sdc

# Parasitics at each corner from the kit's rules, maximum RC for slow and minimum for fast
foreach corner {slow fast} rules [list $::env(RC_RULES_MAX) $::env(RC_RULES_MIN)] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS)/6_final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS)/6_final_$corner.spef
}

report_design_area
report_timing_summary
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    > $::env(RESULTS)/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $::env(RESULTS)/6_final_hold.rpt

# Netlist for equivalence in functional mode, without the scan outputs
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $::env(TAP_CELL) {*}$::env(FILL_CELLS)] $::env(RESULTS)/6_final_func.v
