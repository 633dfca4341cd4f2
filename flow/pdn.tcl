source [file join [file dirname [info script]] views.tcl]

read_views
read_db $flow_dir/floorplan.odb
read_timing_ideal

# SUPPLY NETS
# The SRAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins and feed the Metal1 rails
# through the via stack. Nothing is drawn on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TOP_WIDTH -pitch $PDN_TOP_PITCH -offset $PDN_TOP_OFFSET
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4, so Metal5 straps across each
# macro join them to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $PDN_MACRO_WIDTH -pitch $PDN_MACRO_PITCH -offset $PDN_MACRO_OFFSET
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $flow_dir/reports/pdn_$net.rpt
}

write_db $flow_dir/pdn.odb
