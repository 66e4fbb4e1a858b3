# Functional clocks

# Core clock
create_clock -name clk -period 10.0 [get_ports clk]

# Register-file clock
create_clock -name pclk -period 40.0 [get_ports pclk]

# Margins
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
