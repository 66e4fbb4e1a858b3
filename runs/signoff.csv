name,figure,value
flint_hse-base,bench_event_cycles,2067
flint_hse-base,bench_lanes,3
flint_hse-base,cell_area_um2,677685
flint_hse-base,core_area_um2,5.75382e+06
flint_hse-base,die_area_um2,5.85783e+06
flint_hse-base,event_lane_cycles,6201
flint_hse-base,excepted_endpoints,9298
flint_hse-base,exceptions,10
flint_hse-base,hold_slack_ns,0.079268
flint_hse-base,max_delays_ns,10
flint_hse-base,period_ns,12.5
flint_hse-base,power_mw,127.857
flint_hse-base,setup_slack_ns,0.823901
flint_hse-base,synth_cells,41329
flint_hse-base,timed_endpoints,56644
flint_hse-base,wire_length_um,4.85352e+06
flint_hse-eco,bench_event_cycles,2067
flint_hse-eco,bench_lanes,3
flint_hse-eco,cell_area_um2,682181
flint_hse-eco,core_area_um2,5.75382e+06
flint_hse-eco,die_area_um2,5.85783e+06
flint_hse-eco,event_lane_cycles,6201
flint_hse-eco,excepted_endpoints,9304
flint_hse-eco,exceptions,10
flint_hse-eco,hold_slack_ns,0.08169
flint_hse-eco,max_delays_ns,10
flint_hse-eco,period_ns,12.5
flint_hse-eco,power_mw,127.94
flint_hse-eco,setup_slack_ns,0.813809
flint_hse-eco,synth_cells,41426
flint_hse-eco,timed_endpoints,56656
flint_hse-eco,wire_length_um,5.12543e+06
flint_hse-eco1,bench_event_cycles,2067
flint_hse-eco1,bench_lanes,3
flint_hse-eco1,cell_area_um2,678612
flint_hse-eco1,core_area_um2,5.75382e+06
flint_hse-eco1,die_area_um2,5.85783e+06
flint_hse-eco1,event_lane_cycles,6201
flint_hse-eco1,excepted_endpoints,9298
flint_hse-eco1,exceptions,10
flint_hse-eco1,hold_slack_ns,0.079268
flint_hse-eco1,max_delays_ns,10
flint_hse-eco1,period_ns,12.5
flint_hse-eco1,power_mw,127.908
flint_hse-eco1,setup_slack_ns,0.813749
flint_hse-eco1,synth_cells,41873
flint_hse-eco1,timed_endpoints,56644
flint_hse-eco1,wire_length_um,4.88969e+06
