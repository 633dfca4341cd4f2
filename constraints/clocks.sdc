# CLOCKS
set periods [dict create dec_clk 7.692 rx_clk 20.0 hclk 20.0 scan_clk 40.0]
set setup_uncertainty [dict create dec_clk 0.3 rx_clk 0.6 hclk 0.6 scan_clk 0.6]

# dec_clk and rx_clk run in every mode, since their OCCs' own registers do.
set mode_clocks [lsort -unique [list dec_clk rx_clk $dec_clock $rx_clock $ahb_clock]]

foreach clock $mode_clocks {
    create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
    set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# CLOCK-PATH TRANSITION
# The trees are built for 0.15 ns at the builder's own estimate, and the
# limit holds at every pin of the tree, clock gates included. A limit of
# 0.30 ns on every clock keeps each clock edge under 4% of the dec_clk
# period and inside the cells' characterized input range, and leaves chip
# integration a bound for each tree.
set_max_transition -clock_path 0.30 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
