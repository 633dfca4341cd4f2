source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] setup_faults.tcl]
source [file join [file dirname [info script]] sram_reads.tcl]

read_views
read_db $flow_dir/pdn.odb
read_timing_ideal
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# GLOBAL PLACEMENT
keep_read_nets
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY
place_read_registers

# SCAN CHAIN STITCHING
stitch_scan_chains

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# CHECKS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults {}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "[$inst getName] is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set one [$first getBBox]
        set two [$second getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            lappend faults "[$first getName] overlaps [$second getName]"
        }
    }
}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$term getMTerm] getName] is on no supply net"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $flow_dir/reports/place_$net.rpt
}

# An endpoint that the constraint check lists is a fault unless a path
# delay times it, as for the synchronizers behind asynchronous inputs.
check_setup -verbose > $flow_dir/reports/place_constraints.rpt
lappend faults {*}[setup_faults $flow_dir/reports/place_constraints.rpt]
if {[llength $faults]} {
    error "placement faults:\n[join $faults \n]"
}
report_design_area

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $flow_dir/reports/place_timing.rpt
report_tns >> $flow_dir/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $flow_dir/reports/place_timing.rpt

write_db $flow_dir/place.odb
write_def $flow_dir/place.def
write_verilog $flow_dir/place.v
