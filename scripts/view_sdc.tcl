source [file join [file dirname [info script]] view_corners.tcl]

set mode $::env(VIEW_MODE)
set out $::env(VIEW_OUT)

# Every corner is loaded with its parasitics, so that the constraints'
# reference pins are the registers nearest the mean clock arrival at all
# of them, as in a flow session after the tree.
read_layout_views
foreach corner [dict keys $VIEW_CORNERS] {
    foreach file [corner_libraries $corner] {
        read_liberty $file
    }
}
read_db $::env(VIEW_DB)
foreach corner [dict keys $VIEW_CORNERS] {
    read_spef -name $corner [string map [list %c $corner] $::env(VIEW_SPEF)]
    define_scene $corner -liberty [corner_libraries $corner] -spef $corner
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -digits 6 $out.raw

# REFERENCE PINS
# Each budget's reference register against the mean of its clock's
# registers, so that the written pins can be judged.
set channel [open $out.reference w]
set text [read [set file [open $out.raw]]]
close $file
foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[info exists done($clock,$pin)]} continue
    set done($clock,$pin) 1
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    foreach corner [dict keys $VIEW_CORNERS] {
        with_output_to_variable arrival { report_arrival -scene $corner -digits 6 [get_pins $pin] }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
            error "no rising arrival of $clock at $pin at $corner"
        }
        set latency [expr {($early + $late) / 2 - $edge}]
        puts $channel [join [list $clock $pin $corner [format %.6f $latency] [format %.6f [mean_clock_arrival $clock $corner]]] \t]
    }
}
close $channel
