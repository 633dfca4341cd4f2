source [file join [file dirname [info script]] view_corners.tcl]

set out $::env(VIEW_OUT)
read_layout_views
read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $out.raw

# TOPMETAL1 OBSTRUCTIONS
# The abstract closes every layer in use over the whole die. TopMetal1
# carries only the grid, so it is closed along the grid's shapes alone and
# the chip keeps the tracks between the stripes.
set grid_layer TopMetal1
set rects {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $grid_layer} continue
            lappend rects [format "     RECT  %s %s %s %s ;" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                ord::dbu_to_microns $value
            }]]
        }
    }
}
if {![llength $rects]} { error "the layout has no grid shapes on $grid_layer" }

set channel [open $out.raw]
set lines [split [read $channel] \n]
close $channel
set kept {}
set section ""
set layer ""
set replaced 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
    if {$section eq "obs" && [regexp {^\s*END\s*$} $line]} { set section "" }
    if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend kept $line
        if {$layer eq $grid_layer} {
            lappend kept {*}$rects
            set replaced 1
        }
        continue
    }
    if {$section eq "obs" && $layer eq $grid_layer && [regexp {^\s*RECT\s} $line]} continue
    lappend kept $line
}
if {!$replaced} { error "the abstract has no $grid_layer obstruction to replace" }
set channel [open $out w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "LEF $grid_layer obstructions: [llength $rects] grid shapes"
