source [file join [file dirname [info script]] .. flow views.tcl]

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
if {$mode ni $MODES || ![dict exists $CORNERS $corner]} {
    error "unknown mode $mode or corner $corner"
}
set out $::env(PATHS_OUT)
file mkdir $out
set spef $::env(PATHS_SPEF_DIR)/[string map {stdcell_ {}} [lindex [dict get $CORNERS $corner] 0]].spef
if {![file exists $spef]} {
    error "no parasitics $spef"
}

# LAYOUT AND CONSTRAINTS
# One mode and one corner a session, as in sign-off.
read_views
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
set scene ${mode}_$corner
set_mode $mode
define_scene $scene -mode $mode -liberty [dict get $::corner_libraries $corner]
read_spef -corner $scene $spef
read_sdc -mode $mode constraints/$mode.sdc

# PATHS THROUGH THE CHANGED PINS
# Each pin gives its worst setup and hold path. A pin that no path
# reaches in this mode is written as none.
set rows {}
foreach name $::env(TOUCHED_PINS) {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "no pin $name in the layout"
    }
    foreach side {max min} {
        set ends [find_timing_paths -scenes $scene -through $pin -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
            lappend rows [list $mode $corner $name $side none]
            continue
        }
        set end [lindex $ends 0]
        lappend rows [list $mode $corner $name $side [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

set index [open $out/touched_${mode}_$corner.tsv w]
foreach row $rows {
    puts $index [join $row \t]
}
close $index
puts "touched paths: [llength $rows] rows of $mode at $corner written to $out"
