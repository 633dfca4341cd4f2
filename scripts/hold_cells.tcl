source [file join [file dirname [info script]] .. flow views.tcl]

set step $::env(HOLD_STEP)
set out $::env(HOLD_OUT)
file mkdir $out

proc spef_of {corner} {
    set name [string map {stdcell_ {}} [lindex [dict get $::CORNERS $corner] 0]]
    set spef $::env(HOLD_SPEF_DIR)/$name.spef
    if {![file exists $spef]} {
        error "no parasitics $spef"
    }
    return $spef
}

# LAYOUT AND CONSTRAINTS
read_views
read_db $::env(HOLD_DB)
if {$step eq "flow"} {
    # As the tree stage reads them before its hold repair: every mode and
    # corner at once, first on ideal clocks and again on the built trees,
    # with the flow's extra hold uncertainty on the SRAM clocks.
    set label flow
    read_timing
    set ::clock_tree_built 1
    read_constraints
    set scenes {}
    foreach mode $MODES {
        foreach corner [dict keys $CORNERS] {
            lappend scenes [list ${mode}_$corner $corner]
            read_spef -corner ${mode}_$corner [spef_of $corner]
        }
    }
} else {
    # One mode and one corner a session, as sign-off times them.
    set mode $::env(HOLD_MODE)
    set corner $::env(HOLD_CORNER)
    if {$mode ni $MODES || ![dict exists $CORNERS $corner]} {
        error "unknown mode $mode or corner $corner"
    }
    set label ${mode}_$corner
    set scene ${mode}_$corner
    set scenes [list [list $scene $corner]]
    set ::clock_tree_built 1
    set_mode $mode
    define_scene $scene -mode $mode -liberty [dict get $::corner_libraries $corner]
    read_spef -corner $scene [spef_of $corner]
    read_sdc -mode $mode constraints/$mode.sdc
}

proc delay_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

proc net_of {pin} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    expr {[llength $net] ? [get_full_name $net] : "-"}
}

# Hold slack of each pin that has a hold check in this mode, as pin and
# slack pairs, and the worst of them with its pin.
proc slacks_of {pins} {
    set found {}
    foreach pin $pins {
        set object [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
        set slack [get_property $object slack_min]
        if {$slack ne "" && abs($slack) < 1e20} {
            lappend found $pin $slack
        }
    }
    return $found
}

proc worst_of {slacks} {
    set worst -
    set at -
    foreach {pin slack} $slacks {
        if {$worst eq "-" || $slack < $worst} {
            set worst $slack
            set at $pin
        }
    }
    list $worst $at
}

# PATHS THROUGH EACH DELAY CELL
# The worst hold path to every endpoint that the cell's output reaches.
# Paths that the constraints make false or leave unconstrained are not
# found, so each endpoint listed has a hold or removal check in this mode.
if {$step eq "paths"} {
    set channel [open $out/paths_${mode}_$corner.tsv w]
    foreach cell [delay_cells] {
        set master [get_property [get_cells $cell] ref_name]
        puts $channel [join [list cell $cell $master [net_of $cell/A] [net_of $cell/X]] \t]
        foreach path [find_timing_paths -through [get_pins $cell/X] -scenes $scene -path_delay min \
                -group_path_count 100000 -endpoint_path_count 1] {
            puts $channel [join [list path $cell [get_full_name [get_property $path endpoint]] \
                [get_full_name [get_property $path startpoint]] [get_property $path slack]] \t]
        }
    }
    close $channel
    puts "hold cells: paths of [llength [delay_cells]] delay cells in $mode at $corner"
    exit
}

# REMOVAL BY CLASS
# Every cell of a class is taken out of the netlist in memory: its loads
# move to the net that drives it. The merged nets get the classifier's
# SPEF, which joins the extracted wires of both nets at the cell's place.
# The class is then timed, put back with its own extracted nets and timed
# again, which must give the first figure.
if {$step ni {remove flow}} {
    error "unknown step $step"
}

set classes [dict create]
set channel [open $::env(HOLD_CLASSES)]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind id name
    dict lappend classes $id $kind $name
}
close $channel

# A port cannot change nets, so a cell that drives one has its input net
# join the port's net instead.
proc take_out {cells} {
    set moved {}
    foreach cell $cells {
        set input [get_nets -of_objects [get_pins $cell/A]]
        set output [get_nets -of_objects [get_pins $cell/X]]
        set from $output
        set into $input
        set keep $cell/X
        set drop $cell/A
        if {[llength [get_ports -quiet -of_objects $output]]} {
            set from $input
            set into $output
            set keep $cell/A
            set drop $cell/X
        }
        foreach pin [get_pins -of_objects $from] {
            if {[get_full_name $pin] eq $keep} continue
            lappend moved [list [get_full_name $pin] [get_full_name $from] [get_full_name $into]]
            disconnect_pin $from $pin
            connect_pin $into $pin
        }
        lappend moved [list $drop [get_full_name $into] {}]
        disconnect_pin $into [get_pins $drop]
    }
    return $moved
}

proc put_back {moved} {
    foreach move [lreverse $moved] {
        lassign $move pin was now
        if {$now ne ""} {
            disconnect_pin [get_nets $now] [get_pins $pin]
        }
        connect_pin [get_nets $was] [get_pins $pin]
    }
}

proc read_fragments {id kind} {
    foreach scene $::scenes {
        lassign $scene name corner
        read_spef -corner $name $::env(HOLD_FRAGMENTS)/$corner/$id.$kind.spef
    }
}

set results [open $out/removal_$label.tsv w]
dict for {id entries} $classes {
    set cells {}
    set ends {}
    foreach {kind name} $entries {
        if {$kind eq "cell"} { lappend cells $name }
        if {$kind eq "end"} { lappend ends $name }
    }
    set before [slacks_of $ends]
    foreach {pin slack} $before {
        puts $results [join [list with $id $pin $slack] \t]
    }
    set moved [take_out $cells]
    read_fragments $id merged
    set after [slacks_of $ends]
    foreach {pin slack} $after {
        puts $results [join [list without $id $pin $slack] \t]
    }
    put_back $moved
    read_fragments $id original
    set again [worst_of [slacks_of $ends]]
    puts $results [join [list class $id [llength $cells] {*}[worst_of $before] {*}[worst_of $after] [lindex $again 0]] \t]
}
close $results
puts "hold cells: [dict size $classes] classes removed and restored, $label"
