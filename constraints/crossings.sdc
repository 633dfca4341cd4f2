# CROSSINGS
set crossing_bound 7.5

# The RXBUF Gray pointer is the only rx_clk signal that dec_clk registers
# read. The clocks are asynchronous, and in capture the two OCCs fire in
# separate procedures, so the path is bounded in delay and never timed
# against either edge. The bound keeps the pointer bits within one dec_clk
# period of each other.
if {$rx_clock ne $dec_clock} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $rx_clock] -to [get_clocks $dec_clock]
    set_false_path -hold -from [get_clocks $rx_clock] -to [get_clocks $dec_clock]
}

# Apply and snapshot handshakes between the AHB side and the decoder. The
# request and acknowledge levels pass two-flop synchronizers, and the held
# configuration and counter copies are stable while they are read.
if {$ahb_clock ne $dec_clock} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $ahb_clock] -to [get_clocks $dec_clock]
    set_false_path -hold -from [get_clocks $ahb_clock] -to [get_clocks $dec_clock]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $dec_clock] -to [get_clocks $ahb_clock]
    set_false_path -hold -from [get_clocks $dec_clock] -to [get_clocks $ahb_clock]
}

# The same handshakes between the AHB side and the receive unit, with the
# held fade_min and histogram copies as their qualified data.
if {$ahb_clock ne $rx_clock} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $ahb_clock] -to [get_clocks $rx_clock]
    set_false_path -hold -from [get_clocks $ahb_clock] -to [get_clocks $rx_clock]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $rx_clock] -to [get_clocks $ahb_clock]
    set_false_path -hold -from [get_clocks $rx_clock] -to [get_clocks $ahb_clock]
}

# ASYNCHRONOUS INPUTS
# Resets assert at any time and are released through synchronizers (in
# test modes they reach the registers straight from the pins). The OCC
# triggers pass two-flop synchronizers. Each is bounded from its pin.
set async_inputs [get_ports {dec_rst_n rx_rst_n hresetn occ_trig_dec occ_trig_rx}]
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# SCAN PORTS
# Outside shift the tester neither drives nor reads the chain ports, so
# they are only bounded, as the asynchronous inputs are.
if {$mode ne "shift"} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}
