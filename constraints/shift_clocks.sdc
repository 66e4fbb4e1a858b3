# Scan shift clocks and test controls

# Core clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]

# Register-file clock at the shift rate
create_clock -name pclk -period 40.0 [get_ports pclk]

# Margins
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chains shift with test_mode high, which bypasses both reset synchronizers, and scan_en high, which selects the
# scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
