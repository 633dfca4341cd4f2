create_clock -name dec_clk -period 8.695 [get_ports dec_clk]
set_max_transition 0.02 -clock_path [get_clocks dec_clk]
