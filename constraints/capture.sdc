# AT-SPEED CAPTURE MODE
set mode capture
set dec_clock dec_clk
set rx_clock rx_clk
set ahb_clock scan_clk

set here [file dirname [info script]]
source [file join $here clocks.sdc]

# Capture: each OCC gates its fast clock to two pulses a trigger, the hclk
# registers take scan_clk, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# SCAN ENABLE
# Capture times the fall of scan_en that ends a shift. The OCC muxes are
# held on their fast clocks at their select pins, so the port itself stays
# free and each path through its buffer tree to a scan-enable pin is bounded
# like an asynchronous input. The bound is safe because an OCC starts its
# pulses only two of its own cycles after its synchronizer has seen scan_en
# low, and the fastest clock's two cycles (15.4 ns) exceed the 7.5 ns bound.
set_case_analysis 0 [get_pins {u_clk.u_occ_dec.u_mux.u_cell/S u_clk.u_occ_rx.u_mux.u_cell/S}]
set scan_enable_bound 7.5
set_max_delay $scan_enable_bound -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

source [file join $here interfaces.sdc]
source [file join $here crossings.sdc]
