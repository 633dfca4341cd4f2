source [file join [file dirname [info script]] views.tcl]

read_views
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
set ::sram_hold_extra $SRAM_HOLD_EXTRA_PRE
read_timing
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# GLOBAL ROUTE
# Metal2 holds most pin access, so it keeps the most room in reserve.
dict for {layer share} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $share
}
file delete $flow_dir/reports/grt_congestion.rpt
global_route -congestion_report_file $flow_dir/reports/grt_congestion.rpt -verbose

# REPAIR
# Wires that the global routes lead round the macros are longer than
# placement thought, scan wires between bands above all.
estimate_parasitics -global_routing

# The budgets' reference registers are picked again on the routed estimate.
read_constraints
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN

# HOLD REPAIR
estimate_parasitics -global_routing -spef_file $flow_dir/grt_hold.spef
write_db $flow_dir/grt_hold.odb
check_hold_reading grt $flow_dir/grt_hold.odb $flow_dir/grt_hold_@SCENE@.spef
repair_hold $HOLD_MARGIN_PRE
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas $ANTENNA_CELL -ratio_margin $ANTENNA_MARGIN
detailed_placement
check_placement -verbose
check_antennas -report_file $flow_dir/reports/grt_antennas.rpt

# FILL
filler_placement [concat $DECAP_CELLS $FILL_CELLS]
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max > $flow_dir/reports/grt_timing.rpt
report_worst_slack -min >> $flow_dir/reports/grt_timing.rpt
report_tns >> $flow_dir/reports/grt_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $flow_dir/reports/grt_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $flow_dir/reports/grt_timing.rpt
report_clock_latency > $flow_dir/reports/grt_clocks.rpt
report_design_area

write_db $flow_dir/grt.odb
write_guides $flow_dir/grt.guide
