# SCAN SHIFT MODE
set mode shift
set dec_clock scan_clk
set rx_clock scan_clk
set ahb_clock scan_clk

set here [file dirname [info script]]
source [file join $here clocks.sdc]

# Shift: both OCC muxes and the hclk mux select scan_clk, and the reset
# synchronizers pass their pins straight through.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $here interfaces.sdc]
source [file join $here crossings.sdc]
