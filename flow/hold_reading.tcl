source [file join [file dirname [info script]] views.tcl]

set mode $::env(HOLD_READING_MODE)
set spef $::env(HOLD_READING_SPEF)
read_views
read_db $::env(HOLD_READING_DB)
set ::clock_tree_built 1

# FLOW'S READING
# Every mode and corner at once, as the ECO stage reads them.
if {$mode eq "flow"} {
    set ::sram_hold_extra $SRAM_HOLD_EXTRA_ECO
    read_timing {
        foreach scene [lmap scene [sta::scenes] { $scene name }] {
            set corner [lindex [split $scene _] end]
            set name [string map {stdcell_ {}} [lindex [dict get $CORNERS $corner] 0]]
            read_spef -corner $scene [string map [list @SCENE@ $scene @CORNER@ $corner @LIBCORNER@ $name] $spef]
        }
    }
    write_hold_reports $::env(HOLD_READING_DIR)/flow
    write_sram_margin $::env(HOLD_READING_DIR)
    exit
}

# ONE MODE AND CORNER
# Parasitics first, then the mode's own constraints on the built trees.
set corner $::env(HOLD_READING_CORNER)
set scene ${mode}_$corner
set name [string map {stdcell_ {}} [lindex [dict get $CORNERS $corner] 0]]
set_mode $mode
define_scene $scene -mode $mode -liberty [dict get $::corner_libraries $corner]
read_spef -corner $scene [string map [list @SCENE@ $scene @CORNER@ $corner @LIBCORNER@ $name] $spef]
read_sdc -mode $mode [expr {$mode eq [lindex $MODES 0] ? $::env(SDC) : "constraints/$mode.sdc"}]
write_hold_reports $::env(HOLD_READING_DIR)/single [list $scene]
