# Hand-off parasitics of one corner, extracted from the final DEF with that corner's RC rules

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(SRAM_LEFS)] { read_lef $lef }
read_def $::env(RESULTS)/6_final.def

# The technology LEF gives the cuts no resistance, so each via would be a short
foreach {layer ohms} $::env(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Each rules file holds one model
define_process_corner -ext_model_index 0 $::env(VIEW)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)
