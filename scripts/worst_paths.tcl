source [file join [file dirname [info script]] .. flow views.tcl]

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
if {$mode ni $MODES || ![dict exists $CORNERS $corner]} {
    error "unknown mode $mode or corner $corner"
}
set out $::env(PATHS_OUT)
file mkdir $out

# The sign-off extraction names its files by the cell library's corner.
set spef $::env(PATHS_SPEF_DIR)/[string map {stdcell_ {}} [lindex [dict get $CORNERS $corner] 0]].spef
if {![file exists $spef]} {
    error "no parasitics $spef"
}

# LAYOUT AND CONSTRAINTS
# One mode and one corner a session, as in sign-off. The SDC helper picks
# the reference pin of the port budgets from every scene of the session,
# and with the three modes together it took a decoder register for
# scan_clk in capture, which scan_clk does not reach there. Parasitics come
# first, so that the budgets count from the routed trees. The flow's extra
# hold uncertainty on the SRAM clocks is left out.
read_views
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
set scene ${mode}_$corner
set_mode $mode
define_scene $scene -mode $mode -liberty [dict get $::corner_libraries $corner]
read_spef -corner $scene $spef
read_sdc -mode $mode constraints/$mode.sdc
report_parasitic_annotation

# WORST PATHS
# The report gives the points of the path at four digits, so the slack and
# the path's ends are taken again at full precision for the index.
proc worst_path {file args} {
    report_checks {*}$args -group_path_count 1 -format json > $file
    set ends [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $ends]} {
        return [list [file tail $file] none]
    }
    set end [lindex $ends 0]
    list [file tail $file] [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# One path per clock and side, and the asynchronous and bounded groups
# apart. The index lists every report, an empty one too, and is written
# only when all of them are.
set reports {}
set groups [lmap clock [all_clocks] { get_name $clock }]
lappend groups asynchronous {path delay}
foreach group $groups {
    foreach side {max min} {
        set file $out/[string map {{ } _} "${mode}_${group}_$side.json"]
        lappend reports [list $mode $group $side \
            {*}[worst_path $file -scenes $scene -path_group [list $group] -path_delay $side]]
    }
}

# PASS-THROUGH BUS
# The bus in func: pins to the first hclk stage, stage to stage, and the
# second stage to the pins. The stages' scan inputs belong to the chains
# and are left out.
if {$mode eq "func"} {
    set first [get_cells u_pt.north_stage*]
    set second [get_cells u_pt.pt_out*]
    if {![llength $first] || ![llength $second]} {
        error "no pass-through stages in the layout"
    }
    set segments [list \
        in [list -from [get_ports pt_in*] -to [get_pins -of_objects $first -filter "name == D"]] \
        stages [list -from $first -to [get_pins -of_objects $second -filter "name == D"]] \
        out [list -from $second -to [get_ports pt_out*]]]
    foreach {segment range} $segments {
        foreach side {max min} {
            lappend reports [list pass-through $segment $side \
                {*}[worst_path $out/pt_${segment}_$side.json -scenes $scene {*}$range -path_delay $side]]
        }
    }
}

# SCAN ENABLE
# Capture bounds the path from scan_en to every scan-enable pin, so the
# worst one gives the latest arrival of the tree.
if {$mode eq "capture"} {
    lappend reports [list scan-enable tree max \
        {*}[worst_path $out/scan_en_max.json -scenes $scene -from [get_ports scan_en] -path_delay max]]
}

set index [open $out/$mode.tsv w]
foreach report $reports {
    puts $index [join $report \t]
}
close $index
puts "worst paths: [llength $reports] reports of $mode at $corner written to $out"
