name,figure,value
madura_ldec,bench_capacity_mbps,47.08
madura_ldec,bench_capacity_two_iterations_mbps,111.8
madura_ldec,bench_iteration_cycles,372
madura_ldec,cell_area_um2,1.41205e+06
madura_ldec,core_area_um2,4.30964e+06
madura_ldec,die_area_um2,4.37372e+06
madura_ldec,excepted_endpoints,84610
madura_ldec,exceptions,24
madura_ldec,hold_slack_ns,0.066182
madura_ldec,max_delays_ns,8
madura_ldec,period_ns,8.695
madura_ldec,power_mw,86.8386
madura_ldec,setup_slack_ns,1.08676
madura_ldec,synth_cells,61813
madura_ldec,timed_endpoints,140110
madura_ldec,wire_length_um,4.3895e+06
