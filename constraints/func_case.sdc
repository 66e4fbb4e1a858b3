# Functional mode

# Test controls are held low in normal operation, so the reset synchronizers and the flop data inputs are in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
