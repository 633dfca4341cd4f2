name,figure,value
madura_ldec,bench_capacity_mbps,47.08
madura_ldec,bench_capacity_two_iterations_mbps,111.8
madura_ldec,bench_iteration_cycles,372
madura_ldec,cell_area_um2,1.2928e+06
madura_ldec,core_area_um2,4.00998e+06
madura_ldec,die_area_um2,4.07181e+06
madura_ldec,excepted_endpoints,88054
madura_ldec,exceptions,24
madura_ldec,hold_slack_ns,0.064491
madura_ldec,max_delays_ns,8
madura_ldec,period_ns,8.695
madura_ldec,power_mw,33.9501
madura_ldec,setup_slack_ns,1.05483
madura_ldec,synth_cells,37458
madura_ldec,timed_endpoints,142400
madura_ldec,wire_length_um,3.70986e+06
madura_ldec-eco,bench_capacity_mbps,47.08
madura_ldec-eco,bench_capacity_two_iterations_mbps,111.8
madura_ldec-eco,bench_iteration_cycles,372
madura_ldec-eco,bench_reset_value_line_rate_dropped,0
madura_ldec-eco,cell_area_um2,1.2928e+06
madura_ldec-eco,core_area_um2,4.00998e+06
madura_ldec-eco,die_area_um2,4.07181e+06
madura_ldec-eco,excepted_endpoints,88054
madura_ldec-eco,exceptions,24
madura_ldec-eco,hold_slack_ns,0.064491
madura_ldec-eco,max_delays_ns,8
madura_ldec-eco,period_ns,8.695
madura_ldec-eco,power_mw,33.9502
madura_ldec-eco,setup_slack_ns,1.05483
madura_ldec-eco,synth_cells,37450
madura_ldec-eco,timed_endpoints,142400
madura_ldec-eco,wire_length_um,3.71037e+06
