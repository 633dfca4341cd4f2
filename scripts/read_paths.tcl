source [file join [file dirname [info script]] .. flow views.tcl]
source [file join [file dirname [info script]] .. flow sram_reads.tcl]

set stage $::env(READ_STAGE)
set out $::env(READ_OUT)
file mkdir $out

# LAYOUT AND CONSTRAINTS
# func at the slow corner, as sign-off times it. Placement runs on ideal
# clocks, the tree stage on the placement estimate, the final layout on
# sign-off's extracted parasitics.
read_views
read_db $::env(READ_DB)
set_mode func
define_scene func_slow -mode func -liberty [dict get $::corner_libraries slow]
switch $stage {
    place { }
    cts { set ::clock_tree_built 1 }
    final {
        set ::clock_tree_built 1
        set spef $::env(READ_SPEF)
        if {![file exists $spef]} { error "no parasitics $spef" }
        read_spef -corner func_slow $spef
    }
    default { error "unknown stage $stage" }
}
read_sdc -mode func constraints/func.sdc
if {$stage ne "final"} {
    source $PLATFORM_DIR/setRC.tcl
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
    estimate_parasitics -placement
}

# READ PATHS
set count 0
foreach macro [read_macros] {
    foreach {term register} [read_pairs $macro] {
        set pin "[$register getName]/D"
        report_checks -to [get_pins $pin] -scenes func_slow -path_delay max -format json > $out/[format %03d $count].json
        incr count
    }
}
puts "read paths: $count endpoints at $stage"

# DEC_CLK ENDPOINTS
# The final layout's worst path to every dec_clk endpoint, for the table of
# slack by unit.
if {$stage eq "final"} {
    set channel [open $out/endpoints.tsv w]
    foreach path [find_timing_paths -scenes func_slow -path_group dec_clk -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        puts $channel [join [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
            [get_property $path slack]] \t]
    }
    close $channel
}
