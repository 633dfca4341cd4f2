# FAULTS IN THE CONSTRAINT CHECK
# Spare flops have their clock pins tied low for a later metal-only fix,
# so they alone may be listed without a clock.
proc setup_faults {report} {
    set faults {}
    set listing ""
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^Warning: There are \d+ (.*)\.$} $line -> listing]} continue
        set name [string trim $line]
        if {$name eq ""} continue
        if {[string match "unconstrained endpoints" $listing]} {
            set endpoint [get_pins -quiet $name]
            if {![llength $endpoint]} { set endpoint [get_ports -quiet $name] }
            set slack [expr {[llength $endpoint] ? [get_property $endpoint slack_max] : "none"}]
            if {![string is double -strict $slack] || abs($slack) > 1e20} {
                lappend faults "$name is an unconstrained endpoint"
            }
        } elseif {[string match "*no clock*" $listing] || [string match "*unclocked*" $listing]} {
            if {![is_spare $name]} {
                lappend faults "$name has no clock"
            }
        }
    }
    close $channel
    return $faults
}
