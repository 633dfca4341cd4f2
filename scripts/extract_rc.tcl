source [file join [file dirname [info script]] .. flow views.tcl]

set out $::env(RC_OUT)

# The same rules and via resistances as the sign-off extraction, on which
# the sign-off timing of the clock trees rests. The kit's Magic rules for
# the open RC extractor gave 2.8 times the wire capacitance of these and an
# insertion delay that no other measure of the same layout shows.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cuts [dict create Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2]
set corner $::env(RC_CORNER)
if {$corner ni {slow fast typ}} {
    error "unknown corner $corner"
}

read_views
read_db $::env(RC_DB)
dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# An unrouted layout leaves an empty file, and the timing scripts then
# estimate from placement.
if {$routed} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $out
} else {
    close [open $out w]
    puts "extract_rc: [file tail $::env(RC_DB)] has no routed wires"
}
