source [file join [file dirname [info script]] settings.tcl]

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
# clock pins take a larger hold uncertainty in the flow alone, so that
# repair leaves their inputs a margin that sign-off does not ask for.
proc read_constraints {} {
    foreach mode $::MODES {
        set file [expr {$mode eq [lindex $::MODES 0] ? $::env(SDC) : "constraints/$mode.sdc"}]
        read_sdc -mode $mode $file
        set_mode $mode
        set sram_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
        if {[llength $sram_clocks]} {
            set_clock_uncertainty -hold $::SRAM_HOLD_UNCERTAINTY $sram_clocks
        }
    }
    set_mode [lindex $::MODES 0]
}

proc read_timing {} {
    read_constraints
    foreach mode $::MODES {
        dict for {corner files} $::corner_libraries {
            define_scene ${mode}_$corner -mode $mode -liberty $files
        }
    }
    set_mode [lindex $::MODES 0]
    source $::PLATFORM_DIR/setRC.tcl
    set_dont_use $::DONT_USE_CELLS
}
