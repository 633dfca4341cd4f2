source [file join [file dirname [info script]] .. flow settings.tcl]

# Sign-off's corners by name, with the cell and SRAM views of each. The
# SRAMs' fast views are at -55 C.
set VIEW_CORNERS {
    slow_1p08V_125C {stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast_1p32V_m40C {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ_1p20V_25C {stdcell_typ_1p20V_25C typ_1p20V_25C}
}
set VIEW_MACROS [list $RXBUF_MACRO $SOFT_MACRO $APP_MACRO $CHK_MACRO]

proc corner_libraries {corner} {
    if {![dict exists $::VIEW_CORNERS $corner]} {
        error "unknown corner $corner, not one of [dict keys $::VIEW_CORNERS]"
    }
    lassign [dict get $::VIEW_CORNERS $corner] cells macros
    set files [list $::PLATFORM_DIR/lib/sg13g2_$cells.lib]
    foreach macro $::VIEW_MACROS {
        set name ${macro}_$macros.lib
        set found ""
        foreach folder [list $::PLATFORM_DIR/lib $::SRAM_DIR/lib] {
            if {$found eq "" && [file exists $folder/$name]} { set found $folder/$name }
        }
        if {$found eq ""} { error "no Liberty view $name" }
        lappend files $found
    }
    return $files
}

proc read_layout_views {} {
    read_lef $::TECH_LEF
    read_lef $::SC_LEF
    foreach macro $::VIEW_MACROS {
        foreach folder [list $::PLATFORM_DIR/lef $::SRAM_DIR/lef] {
            if {[file exists $folder/$macro.lef]} {
                read_lef $folder/$macro.lef
                break
            }
        }
    }
}
