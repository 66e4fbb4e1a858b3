name,figure,value
flint_hse-base,bench_event_cycles,2067
flint_hse-base,bench_lanes,3
flint_hse-base,cell_area_um2,702244
flint_hse-base,core_area_um2,5.75382e+06
flint_hse-base,die_area_um2,5.85783e+06
flint_hse-base,event_lane_cycles,6201
flint_hse-base,excepted_endpoints,9298
flint_hse-base,exceptions,10
flint_hse-base,hold_slack_ns,0.087414
flint_hse-base,max_delays_ns,10
flint_hse-base,period_ns,12.5
flint_hse-base,power_mw,128.484
flint_hse-base,setup_slack_ns,0.584384
flint_hse-base,synth_cells,41329
flint_hse-base,timed_endpoints,57152
flint_hse-base,wire_length_um,4.89092e+06
flint_hse-eco,bench_event_cycles,2067
flint_hse-eco,bench_lanes,3
flint_hse-eco,cell_area_um2,702244
flint_hse-eco,core_area_um2,5.75382e+06
flint_hse-eco,die_area_um2,5.85783e+06
flint_hse-eco,event_lane_cycles,6201
flint_hse-eco,excepted_endpoints,9308
flint_hse-eco,exceptions,10
flint_hse-eco,hold_slack_ns,0.087334
flint_hse-eco,max_delays_ns,10
flint_hse-eco,period_ns,12.5
flint_hse-eco,power_mw,128.496
flint_hse-eco,setup_slack_ns,0.584082
flint_hse-eco,synth_cells,41643
flint_hse-eco,timed_endpoints,57162
flint_hse-eco,wire_length_um,4.91319e+06
flint_hse-eco1,bench_event_cycles,2067
flint_hse-eco1,bench_lanes,3
flint_hse-eco1,cell_area_um2,702244
flint_hse-eco1,core_area_um2,5.75382e+06
flint_hse-eco1,die_area_um2,5.85783e+06
flint_hse-eco1,event_lane_cycles,6201
flint_hse-eco1,excepted_endpoints,9298
flint_hse-eco1,exceptions,10
flint_hse-eco1,hold_slack_ns,0.087414
flint_hse-eco1,max_delays_ns,10
flint_hse-eco1,period_ns,12.5
flint_hse-eco1,power_mw,128.497
flint_hse-eco1,setup_slack_ns,0.584457
flint_hse-eco1,synth_cells,41873
flint_hse-eco1,timed_endpoints,57152
flint_hse-eco1,wire_length_um,4.90639e+06
flint_hse_100mhz,bench_event_cycles,2067
flint_hse_100mhz,bench_lanes,3
flint_hse_100mhz,cell_area_um2,709146
flint_hse_100mhz,core_area_um2,5.75382e+06
flint_hse_100mhz,die_area_um2,5.85783e+06
flint_hse_100mhz,event_lane_cycles,6201
flint_hse_100mhz,excepted_endpoints,9414
flint_hse_100mhz,exceptions,10
flint_hse_100mhz,hold_slack_ns,0.034196
flint_hse_100mhz,max_delays_ns,10
flint_hse_100mhz,period_ns,10
flint_hse_100mhz,power_mw,161.771
flint_hse_100mhz,setup_slack_ns,0.073991
flint_hse_100mhz,synth_cells,43063
flint_hse_100mhz,timed_endpoints,60484
flint_hse_100mhz,wire_length_um,4.69176e+06
flint_hse_100mhz-eco3,bench_event_cycles,2067
flint_hse_100mhz-eco3,bench_lanes,3
flint_hse_100mhz-eco3,cell_area_um2,716772
flint_hse_100mhz-eco3,core_area_um2,5.75382e+06
flint_hse_100mhz-eco3,die_area_um2,5.85783e+06
flint_hse_100mhz-eco3,event_lane_cycles,6201
flint_hse_100mhz-eco3,excepted_endpoints,9474
flint_hse_100mhz-eco3,exceptions,10
flint_hse_100mhz-eco3,hold_slack_ns,0.036341
flint_hse_100mhz-eco3,max_delays_ns,10
flint_hse_100mhz-eco3,period_ns,10
flint_hse_100mhz-eco3,power_mw,161.819
flint_hse_100mhz-eco3,setup_slack_ns,0.065304
flint_hse_100mhz-eco3,synth_cells,43728
flint_hse_100mhz-eco3,timed_endpoints,60562
flint_hse_100mhz-eco3,wire_length_um,4.79965e+06
flint_hse_compact,bench_event_cycles,2067
flint_hse_compact,bench_lanes,3
flint_hse_compact,cell_area_um2,762840
flint_hse_compact,core_area_um2,4.58243e+06
flint_hse_compact,die_area_um2,4.67481e+06
flint_hse_compact,event_lane_cycles,6201
flint_hse_compact,excepted_endpoints,9652
flint_hse_compact,exceptions,10
flint_hse_compact,hold_slack_ns,0.069429
flint_hse_compact,max_delays_ns,10
flint_hse_compact,period_ns,10
flint_hse_compact,power_mw,184.674
flint_hse_compact,setup_slack_ns,0.029089
flint_hse_compact,synth_cells,43414
flint_hse_compact,timed_endpoints,64072
flint_hse_compact,wire_length_um,4.22287e+06
flint_hse_compact_lp,bench_event_cycles,2075
flint_hse_compact_lp,bench_lanes,3
flint_hse_compact_lp,cell_area_um2,911264
flint_hse_compact_lp,core_area_um2,4.58243e+06
flint_hse_compact_lp,die_area_um2,4.67481e+06
flint_hse_compact_lp,event_lane_cycles,6225
flint_hse_compact_lp,excepted_endpoints,9656
flint_hse_compact_lp,exceptions,10
flint_hse_compact_lp,hold_slack_ns,0.018251
flint_hse_compact_lp,max_delays_ns,10
flint_hse_compact_lp,period_ns,10
flint_hse_compact_lp,power_mw,148.095
flint_hse_compact_lp,setup_slack_ns,0.012591
flint_hse_compact_lp,synth_cells,53921
flint_hse_compact_lp,timed_endpoints,76268
flint_hse_compact_lp,wire_length_um,4.94595e+06
