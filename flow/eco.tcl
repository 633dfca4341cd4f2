source [file join [file dirname [info script]] views.tcl]

read_views
read_db $flow_dir/route.odb
set ::clock_tree_built 1
set ::sram_hold_extra $SRAM_HOLD_EXTRA_ECO

# PARASITICS
# The routed wires were extracted with the kit's rules, as sign-off
# extracts them, and each corner reads its own scaled copy.
read_timing {
    foreach mode $MODES {
        foreach corner [dict keys $CORNERS] {
            read_spef -corner ${mode}_$corner $flow_dir/route_$corner.spef
        }
    }
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
report_worst_slack -max > $flow_dir/reports/eco_timing.rpt
report_worst_slack -min >> $flow_dir/reports/eco_timing.rpt
report_tns >> $flow_dir/reports/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/reports/eco_timing.rpt

# The routed wires are compared as read, ahead of the few cells that the
# repairs below add or resize, since the session cannot write their mix of
# extracted and estimated wires.
check_hold_reading eco $flow_dir/route.odb $flow_dir/route_@CORNER@.spef

# REPAIRS
# Only cells on failing ends change, and their nets alone are routed again.
remove_fillers
global_route -start_incremental

# Timing repair can hang logic on an input's net beside its port buffer.
# Each switching input gets a buffer of its own again.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || $name in $UNBUFFERED_PORTS} continue
    set loads [[$port getNet] getITerms]
    if {[llength $loads] == 0} continue
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [$first getName]]} continue
    insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $PORT_BUFFER \
        -buffer_name port_buffer -net_name port_net
    puts "ECO buffered input $name"
}

repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN -few_cells
read_constraints
repair_hold $HOLD_MARGIN
detailed_placement
check_placement -verbose
global_route -end_incremental

# FILL
filler_placement [concat $DECAP_CELLS $FILL_CELLS]
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/reports/eco_antennas.rpt

# REPORTS
report_design_area

write_db $flow_dir/eco.odb
