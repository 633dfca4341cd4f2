source [file join [file dirname [info script]] view_corners.tcl]

read_layout_views
foreach file [corner_libraries [lindex [dict keys $VIEW_CORNERS] 0]] {
    read_liberty $file
}
read_db $::env(VIEW_DB)

# PHYSICAL-ONLY CELLS
# Fill, decap, taps and antenna diodes drive nothing, so a master without
# an output is physical only.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists seen($name)]} continue
    set seen($name) 1
    set outputs [lmap term [$master getMTerms] {
        expr {[$term getSigType] ni {POWER GROUND} && [$term getIoType] in {OUTPUT INOUT} ? $term : [continue]}
    }]
    if {![llength $outputs]} { lappend physical $name }
}
puts "NETLIST physical-only masters: [lsort $physical]"

write_verilog $::env(VIEW_OUT_PHYSICAL)
if {[llength $physical]} {
    write_verilog -remove_cells [get_lib_cells $physical] $::env(VIEW_OUT)
} else {
    write_verilog $::env(VIEW_OUT)
}
