name,figure,value
madura_ldec,bench_capacity_mbps,47.08
madura_ldec,bench_capacity_two_iterations_mbps,111.8
madura_ldec,bench_iteration_cycles,372
madura_ldec,bench_reset_value_line_rate_dropped,0
madura_ldec,capacity_five_iterations_130_mbps,53.2209
madura_ldec,cell_area_um2,1.27726e+06
madura_ldec,core_area_um2,4.00998e+06
madura_ldec,die_area_um2,4.07181e+06
madura_ldec,excepted_endpoints,86304
madura_ldec,exceptions,24
madura_ldec,hold_slack_ns,0.052914
madura_ldec,max_delays_ns,7.5
madura_ldec,period_ns,7.692
madura_ldec,power_mw,44.2854
madura_ldec,setup_slack_ns,0.223904
madura_ldec,synth_cells,37608
madura_ldec,timed_endpoints,141230
madura_ldec,wire_length_um,3.75009e+06
