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

proc read_views {} {
    read_lef $::TECH_LEF
    read_lef $::SC_LEF
    foreach macro [list $::RXBUF_MACRO $::SOFT_MACRO $::APP_MACRO $::CHK_MACRO] {
        read_lef [macro_view lef $macro.lef]
    }
    read_liberty $::LIB_FILES
    foreach macro [list $::RXBUF_MACRO $::SOFT_MACRO $::APP_MACRO $::CHK_MACRO] {
        read_liberty [macro_view lib ${macro}_slow_1p08V_125C.lib]
    }
}

proc read_timing {} {
    read_sdc $::env(SDC)
    source $::PLATFORM_DIR/setRC.tcl
    set_dont_use $::DONT_USE_CELLS
}
