source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)

set flow_dir $::env(FLOW_DIR)
set top $::env(TOP)
file mkdir $flow_dir/reports

proc macro_view {kind name} {
    foreach folder [list $::PLATFORM_DIR/$kind $::SRAM_DIR/$kind] {
        if {[file exists $folder/$name]} { return $folder/$name }
    }
    error "no $kind view $name"
}

# Libraries are read once, and each corner's set times every mode.
proc read_views {} {
    read_lef $::TECH_LEF
    read_lef $::SC_LEF
    foreach macro [list $::RXBUF_MACRO $::SOFT_MACRO $::APP_MACRO $::CHK_MACRO] {
        read_lef [macro_view lef $macro.lef]
    }
    set ::corner_libraries [dict create]
    dict for {corner suffixes} $::CORNERS {
        lassign $suffixes cells macros
        set files [list $::PLATFORM_DIR/lib/sg13g2_$cells.lib]
        foreach macro [list $::RXBUF_MACRO $::SOFT_MACRO $::APP_MACRO $::CHK_MACRO] {
            lappend files [macro_view lib ${macro}_$macros.lib]
        }
        foreach file $files {
            read_liberty $file
        }
        dict set ::corner_libraries $corner $files
    }
}

# The main mode's constraints come from SDC in the environment. The SRAM
# clock pins take more hold uncertainty in the flow alone, the margin by
# corner that the stage sets in sram_hold_extra.
#
# The port budgets count from the register nearest the mean clock arrival,
# measured over every scene that the session lists. A mode with several
# scenes picks a register between the corners' means, and a session with
# several modes mixes them (in capture, scan_clk took a dec_clk register
# that it reaches only in shift, at 0 ns of latency). Every mode and corner
# is therefore a mode of its own, and while its SDC is read the session
# lists its scene alone.
proc mode_scenes {mode} {
    lmap scene [::flow_every_scene] { expr {[sta::scene_mode_name $scene] eq $mode ? $scene : [continue]} }
}

proc read_mode_constraints {mode file} {
    set_mode $mode
    rename ::sta::scenes ::flow_every_scene
    proc ::sta::scenes {} [list mode_scenes $mode]
    set failed [catch {read_sdc -mode $mode $file} message options]
    rename ::sta::scenes {}
    rename ::flow_every_scene ::sta::scenes
    if {$failed} {
        return -options $options $message
    }
}

proc read_constraints {} {
    if {![info exists ::sram_hold_extra]} {
        set ::sram_hold_extra $::SRAM_HOLD_EXTRA_PRE
    }
    set extra $::sram_hold_extra
    foreach mode $::MODES {
        set file [expr {$mode eq [lindex $::MODES 0] ? $::env(SDC) : "constraints/$mode.sdc"}]
        foreach corner [dict keys $::CORNERS] {
            read_mode_constraints ${mode}_$corner $file
            set sram_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
            if {[llength $sram_clocks]} {
                set_clock_uncertainty -hold [expr {$::HOLD_UNCERTAINTY + [dict get $extra $corner]}] $sram_clocks
            }
        }
    }
    set_mode [lindex $::MODES 0]_[lindex [dict keys $::CORNERS] 0]
}

# Before the tree every clock is ideal and no budget has a reference
# register, so the placement stages and the tree builder read each mode
# once with both corners as its scenes. This keeps the release 2.0
# placement and trees.
proc read_timing_ideal {} {
    foreach mode $::MODES {
        set file [expr {$mode eq [lindex $::MODES 0] ? $::env(SDC) : "constraints/$mode.sdc"}]
        read_sdc -mode $mode $file
    }
    foreach mode $::MODES {
        dict for {corner files} $::corner_libraries {
            define_scene ${mode}_$corner -mode $mode -liberty $files
        }
    }
    set_mode [lindex $::MODES 0]
    source $::PLATFORM_DIR/setRC.tcl
    set_dont_use $::DONT_USE_CELLS
}

# The wires, when the stage has them, go in before the constraints, which
# pick their reference registers on them.
proc read_timing {{wires {}}} {
    foreach mode $::MODES {
        dict for {corner files} $::corner_libraries {
            set_mode ${mode}_$corner
            define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $files
        }
    }
    source $::PLATFORM_DIR/setRC.tcl
    set_dont_use $::DONT_USE_CELLS
    uplevel #0 $wires
    read_constraints
}

# HOLD READING
# Hold slack of every endpoint, one report a scene.
proc write_hold_reports {folder {scenes {}}} {
    file mkdir $folder
    if {![llength $scenes]} {
        set scenes [lmap scene [sta::scenes] { $scene name }]
    }
    foreach scene $scenes {
        report_checks -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
            -format end -digits 6 > $folder/$scene.rpt
    }
}

proc write_sram_margin {folder} {
    file mkdir $folder
    set channel [open $folder/sram_margin.txt w]
    dict for {corner extra} $::sram_hold_extra {
        puts $channel "$corner $extra"
    }
    close $channel
}

# Before a hold repair the stage's own reading is compared, endpoint by
# endpoint, with a session of one mode and corner on the same database and
# wires. The stage stops where it reads a hold slack as better than that
# session does. The budgets' reference registers are picked again first,
# since every edit of the stage changes the loads of the tree.
proc check_hold_reading {stage database spef} {
    read_constraints
    set folder $::flow_dir/hold_reading/$stage
    file delete -force $folder
    write_hold_reports $folder/flow
    write_sram_margin $folder
    exec env MAKEFLAGS= make --no-print-directory hold-reading LAYOUT_THREADS=2 HOLD_READING_DIR=$folder \
        HOLD_READING_DB=$database HOLD_READING_SPEF=$spef >@ stdout 2>@ stderr
}
