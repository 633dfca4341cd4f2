name,figure,value
madura_ldec,bench_capacity_mbps,47.08
madura_ldec,bench_iteration_cycles,372
madura_ldec,cell_area_um2,1.40705e+06
madura_ldec,core_area_um2,4.30877e+06
madura_ldec,die_area_um2,4.37285e+06
madura_ldec,excepted_endpoints,57132
madura_ldec,exceptions,22
madura_ldec,hold_slack_ns,0.067889
madura_ldec,max_delays_ns,8
madura_ldec,period_ns,8.695
madura_ldec,power_mw,86.6806
madura_ldec,setup_slack_ns,1.09887
madura_ldec,synth_cells,61680
madura_ldec,timed_endpoints,126371
madura_ldec,wire_length_um,4.40758e+06
