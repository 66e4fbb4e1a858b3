# Tree targets of a saved stage

source flow/common.tcl
source flow/clock_tree.tcl
check_tree $::env(RESULTS)/$::env(STAGE).odb $::env(RESULTS)/$::env(STAGE)
