source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] sram_reads.tcl]

read_views
read_db $flow_dir/cts_tree.odb
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# TIMING REPAIR
# Port budgets count from the mean arrival at the tree's registers, which
# the constraints measure on the placement's wires.
set ::clock_tree_built 1
set ::sram_hold_extra $SRAM_HOLD_EXTRA_PRE
read_timing {estimate_parasitics -placement}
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
repair_hold $HOLD_MARGIN_PRE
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
