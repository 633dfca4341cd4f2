create_clock -name dec_clk -period 8.695 [get_ports dec_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
