source [file join [file dirname [info script]] views.tcl]

read_views
read_db $flow_dir/grt.odb
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -verbose 1

# CHECKS
check_antennas -report_file $flow_dir/reports/route_antennas.rpt
check_placement -verbose

write_db $flow_dir/route.odb
