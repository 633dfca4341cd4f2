source [file join [file dirname [info script]] view_corners.tcl]

# The layout comes as a database or as a DEF, and the abstract is read
# beside it as a library cell of its own.
read_layout_views
set layout $::env(VIEW_LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}
read_lef $::env(VIEW_LEF)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(VIEW_TOP)]
if {$master eq "NULL"} { error "the abstract has no cell $::env(VIEW_TOP)" }

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

set channel [open $::env(VIEW_OUT) w]
puts $channel [join [list die {*}[microns [$block getDieArea]]] \t]
puts $channel [join [list size 0 0 [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]] \t]

# LAYOUT
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            puts $channel [join [list layout_pin [$term getName] [$term getIoType] [$term getSigType] \
                [[$box getTechLayer] getName] {*}[microns $box]] \t]
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            puts $channel [join [list grid [$net getName] [[$box getTechLayer] getName] {*}[microns $box]] \t]
        }
    }
}

# ABSTRACT
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            puts $channel [join [list lef_pin [$term getName] [$term getIoType] [$term getSigType] \
                [[$box getTechLayer] getName] {*}[microns $box]] \t]
        }
    }
}
foreach box [$master getObstructions] {
    puts $channel [join [list obstruction [[$box getTechLayer] getName] {*}[microns $box]] \t]
}
close $channel
