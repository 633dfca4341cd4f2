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
set_case_analysis 0 [get_ports scan_en]

source [file join $here interfaces.sdc]
source [file join $here crossings.sdc]
