source [file join [file dirname [info script]] .. flow views.tcl]

set out $::env(RC_OUT)

# The slow corner takes the kit's maximum RC, the fast corner its minimum.
set rules_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
set rules [dict create slow $rules_dir/ihp-sg13g2.max.magic.rules fast $rules_dir/ihp-sg13g2.min.magic.rules]
set corner $::env(RC_CORNER)
if {![dict exists $rules $corner]} {
    error "unknown corner $corner"
}

read_views
read_db $::env(RC_DB)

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
    extract_parasitics -ext_model_file [dict get $rules $corner]
    write_spef $out
} else {
    close [open $out w]
    puts "extract_rc: [file tail $::env(RC_DB)] has no routed wires"
}
