lassign $argv design_json out_dir
set parameters [lrange $argv 2 end]

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $out_dir

# DESIGN
set channel [open $design_json]
set design [read $channel]
close $channel
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed
set sources [lmap quoted [regexp -all -inline {"[^"]+"} $listed] { string trim $quoted {"} }]
regexp {"macros"\s*:\s*\[([^\]]*)\]} $design -> listed
set macros [lmap quoted [regexp -all -inline {"[^"]+"} $listed] { string trim $quoted {"} }]

# LIBRARIES
# The slow corner first, since it sets the units, then the macros.
proc macro_view {kind name} {
    foreach folder [list $::platform/$kind $::sram/$kind] {
        if {[file exists $folder/$name]} { return $folder/$name }
    }
    error "no $kind view $name"
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty [macro_view lib ${macro}_slow_1p08V_125C.lib]
}

# Technology and cell LEF give the wire loads, so no wire-load model is used.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef [macro_view lef $macro.lef]
}

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

# SETTINGS
# Registers keep their names, values and polarity, so that the check of
# the netlist against the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {dec_rst_n rx_rst_n hresetn}

read_rtl -top $top {*}[lmap assignment $parameters { list -parameter $assignment }] {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The clock gates and clock muxes that the wrappers place stay as drawn.
set placed_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_lgcp_* || ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_*"]
puts "keeping [llength $placed_cells] placed clock cells"
set_dont_touch $placed_cells

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
report_results
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# CELL COUNT
set counts [dict create buffers 0 ties 0 macros 0 logic 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[get_property $cell is_buffer] || [string match sg13g2_buf_* $master]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
}
set total [expr [join [dict values $counts] +]]
set summary "cells $total logic [dict get $counts logic] buffers [dict get $counts buffers] ties [dict get $counts ties] macros [dict get $counts macros]"
puts "CELLS $summary"
set channel [open $out_dir/cell_count.txt w]
puts $channel $summary
close $channel
