source [file join [file dirname [info script]] view_corners.tcl]

set corner $::env(VIEW_CORNER)
read_layout_views
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

# BOUND PORTS
# Each port that the mode only bounds, with the clocks of the registers at
# the far end of its paths and its worst path against the bound.
set channel [open $::env(VIEW_PORTS)]
set listed [split [string trim [read $channel]] \n]
close $channel

set channel [open $::env(VIEW_OUT) w]
foreach line $listed {
    lassign [split $line \t] name direction bound
    set port [get_ports $name]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} { error "no path $side the bound port $name" }
    set clocks {}
    set worst ""
    foreach path $paths {
        set clock [get_property $path [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
        if {$clock ne "" && $clock ne "NULL"} { lappend clocks [get_name $clock] }
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set pin [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
        }
    }
    puts $channel [join [list $name $direction $bound [join [lsort -unique $clocks] ,] $worst $pin] \t]
}
close $channel
