source [file join [file dirname [info script]] views.tcl]

read_views
read_db $flow_dir/eco.odb
set ::clock_tree_built 1
read_timing

# CHECKS
global_connect
check_placement -verbose
check_antennas -report_file $flow_dir/reports/final_antennas.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $flow_dir/reports/final_$net.rpt
}
report_design_area

# OUTPUTS
# Fill and decap cells have no signal pins, so the netlist leaves them out.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [get_lib_cells [concat $DECAP_CELLS $FILL_CELLS]] $flow_dir/final.v
