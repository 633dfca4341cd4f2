source [file join [file dirname [info script]] view_corners.tcl]

# The block is timed flat from its netlist, or as its Liberty model inside
# a wrapper that only connects the ports.
set corner $::env(VIEW_CORNER)
if {$::env(VIEW_MODEL) ne ""} {
    read_liberty $::env(VIEW_MODEL)
    read_verilog $::env(VIEW_NETLIST)
    link_design $::env(VIEW_TOP)_model
} else {
    foreach file [corner_libraries $corner] {
        read_liberty $file
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design $::env(VIEW_TOP)
    if {$::env(VIEW_SPEF) ne ""} {
        read_spef $::env(VIEW_SPEF)
    }
}

# Whatever the timer says while it reads the constraints lies between
# these two lines of the log.
puts "VIEWS reading $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)
puts "VIEWS read"

# PORTS
set channel [open $::env(VIEW_OUT) w]
foreach port [get_ports *] {
    set slacks [lmap side {slack_max slack_min} { get_property $port $side }]
    set net [get_nets -quiet [get_full_name $port]]
    if {![llength $net]} { error "no net by the name of port [get_full_name $port]" }
    set pins [llength [get_pins -quiet -of_objects $net]]
    puts $channel [join [list [get_full_name $port] [get_property $port direction] {*}$slacks $pins] \t]
}
close $channel

# PATHS
# Named groups of register to register paths, each as NAME FROM TO with
# cell patterns.
if {[info exists ::env(VIEW_PATHS)]} {
    set channel [open $::env(VIEW_OUT).paths w]
    foreach {name from to} $::env(VIEW_PATHS) {
        set starts [get_cells -quiet $from]
        set ends [get_cells -quiet $to]
        if {![llength $starts] || ![llength $ends]} { error "the path group $name names no cells" }
        set slacks {}
        foreach side {max min} {
            set path [find_timing_paths -path_delay $side -from $starts -to $ends]
            lappend slacks [expr {[llength $path] ? [get_property $path slack] : "INF"}]
        }
        puts $channel [join [list $name {*}$slacks] \t]
    }
    close $channel
}

