# FUNCTIONAL MODE
set mode func
set dec_clock dec_clk
set rx_clock rx_clk
set ahb_clock hclk

set here [file dirname [info script]]
source [file join $here clocks.sdc]

# Test logic is idle: the OCCs pass their clocks and the reset bypass is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here interfaces.sdc]
source [file join $here crossings.sdc]
