# Crossings between clk and pclk, and asynchronous resets

# The register file and the core meet only through four-phase handshakes. Request and acknowledge pass a sync_2ff,
# and the transfer and snapshot words stay unchanged while a request is up. We bound every path between the two clocks
# to 10 ns, one core period, so a word has settled before its synchronized request is seen two edges later. Hold does
# not apply, since the receiving flops never sample a word while it changes.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and presetn assert asynchronously and are released through rst_sync, or reach the flops directly while
# test_mode bypasses the synchronizers. We bound their spread to 10 ns and drop removal, which the synchronizer
# provides in operation and the tester's slow reset provides in test.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
