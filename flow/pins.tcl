# Pin placement from the plan

source flow/common.tcl
load_stage 2_3_macros

source $::env(RESULTS)/2_4_pin_plan.tcl

foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

save_stage 2_4_pins
