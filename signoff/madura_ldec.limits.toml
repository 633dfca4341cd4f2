kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Crossing bounds stay below the fastest period.
[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "dec_clk"
modes = ["func", "shift", "capture"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rx_clk"
modes = ["func", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rx_sample*"
modes = ["func"]
input_ns = [1.0, 9.0]
against = "pin"

[[timing.port]]
name = "rx_sof"
modes = ["func"]
input_ns = [1.0, 9.0]
against = "pin"

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# The bench states capacity at 115 MHz: 768 x 115 over LOAD_INTVL.
[[goal]]
figure = "capacity_five_iterations_130_mbps"
value = "bench_capacity_mbps * 130.0 / 115.0"
min = 50

[[goal]]
figure = "bench_capacity_two_iterations_mbps"
min = 50

# The area budget of the 130 MHz grade: the release 1.2 outline plus 5%.
[[goal]]
figure = "die_area_um2"
max = 4275000

[[goal]]
figure = "power_mw"
max = 55
