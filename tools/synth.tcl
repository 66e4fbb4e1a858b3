# Synthesis of the flat block for the slow corner

set_thread_count $::env(THREADS)

# Libraries
# The standard cells come first, since the first library sets the units, and the SRAM views last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SLOW_LIB)
foreach view $::env(SRAM_LIBS) { read_liberty $view }
foreach lef $::env(LEF_FILES) { read_lef $lef }

# Registers stay as written, with their names and values, so that equivalence and sign-off's RTL check pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# No clock gate is inferred. The RTL instantiates its own, which carry the scan enable.
set_clock_gating -off

# Sources
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)

# Constraints
foreach sdc $::env(SYNTH_SDC) { read_sdc -read_dir /opt/signoff $sdc }

# Room for what layout loses: synthesis times cells and wires 10% slow, 5% over the constraints' late derate, since
# at 100 MHz every path that synthesis left at zero slack failed after the tree and routing
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# The synchronized resets stay nets of their own. Logic merged across them let a raw reset pin reach a clock gate's
# enable in functional mode, which the crossing check refuses.
set_dont_touch [get_nets {u_core_reset_sync.rst_n_out* u_apb_reset_sync.rst_n_out*}]

synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage > $::env(SYNTH_REPORT)
write_netlist $::env(SYNTH_NETLIST)
