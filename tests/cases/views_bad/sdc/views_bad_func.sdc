# d is named data_in here, a port that the block does not have.
create_clock -name clk -period 5.000000 [get_ports {clk}]
set_clock_uncertainty -setup 0.200000 clk
set_clock_uncertainty -hold 0.050000 clk
set_input_delay 1.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_in}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {data_in}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {q}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {q}]
set_load -pin_load 0.020000 [get_ports {q}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
