# Test controls in the layout flow

# The flow leaves test_mode and scan_en free, so that the reset bypass and the scan paths they select are timed and
# repaired along with the functional ones. Every sign-off mode holds both by case analysis, so no path starts at
# either of them there. test_mode changes only between modes, so its paths are false here too.
set_false_path -from [get_ports test_mode]

# scan_en changes at the tester's pace, one shift period of 40 ns, so its paths get that period less the setup
# uncertainty in place of the core period, and keep their hold checks.
set_max_delay 39.625 -from [get_ports scan_en]
