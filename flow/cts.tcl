source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] sram_reads.tcl]

read_views
read_db $flow_dir/place.odb
set ::sram_hold_extra $SRAM_HOLD_EXTRA_PRE
read_timing
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# CLOCK TREES
# Every mode's clocks are built at once, so scan_clk gets its own wires
# from the pin to the three roots, timed into the trees below them. The
# skew bound keeps the builder from trading skew for setup slack. Without
# -no_insertion_delay the builder takes the delay of each clock gate and
# the subtree behind it as the latency of the gate's clock pin, so the
# free-running registers and SRAM clock pins are delayed to match.
clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE -max_skew $CTS_MAX_SKEW -max_slew $CTS_MAX_SLEW \
    -buf_list $CTS_CELLS

# TIMING REPAIR
# Port budgets count from the mean arrival at the tree's registers, so the
# constraints are read again now that the trees stand.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
report_clock_latency > $flow_dir/reports/cts_clocks.rpt
report_clock_skew >> $flow_dir/reports/cts_clocks.rpt

# USEFUL SKEW
advance_read_clocks
estimate_parasitics -placement

repair_timing -setup -setup_margin $SETUP_MARGIN

# HOLD REPAIR
estimate_parasitics -placement -spef_file $flow_dir/cts_hold.spef
write_db $flow_dir/cts_hold.odb
check_hold_reading cts $flow_dir/cts_hold.odb $flow_dir/cts_hold_@SCENE@.spef
repair_timing -hold -hold_margin $HOLD_MARGIN_PRE
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency >> $flow_dir/reports/cts_clocks.rpt
report_clock_skew >> $flow_dir/reports/cts_clocks.rpt
report_worst_slack -max > $flow_dir/reports/cts_timing.rpt
report_worst_slack -min >> $flow_dir/reports/cts_timing.rpt
report_tns >> $flow_dir/reports/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $flow_dir/reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $flow_dir/reports/cts_timing.rpt
report_design_area

write_db $flow_dir/cts.odb
