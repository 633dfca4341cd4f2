source [file join [file dirname [info script]] .. flow views.tcl]

set step $::env(HOLD_STEP)
set session $::env(HOLD_SESSION)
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

# The flow names its own scenes, so each is matched to a corner by name.
proc corner_of {scene} {
    set found {}
    foreach corner [dict keys $::CORNERS] {
        if {$corner in [split $scene _]} {
            lappend found $corner
        }
    }
    if {[llength $found] != 1} {
        error "scene $scene names no single corner of [dict keys $::CORNERS]"
    }
    return [lindex $found 0]
}

# LAYOUT AND CONSTRAINTS
read_views
read_db $::env(HOLD_DB)
if {$session eq "flow"} {
    # Through the flow's own procs, as the ECO stage reads them: its SRAM
    # margin, and the wires in before the constraints, because the port
    # budgets pick their reference registers on them.
    set ::clock_tree_built 1
    set ::sram_hold_extra $SRAM_HOLD_EXTRA_ECO
    set scenes {}
    read_timing {
        foreach scene [get_scenes *] {
            set name [get_name $scene]
            set corner [corner_of $name]
            lappend scenes [list $name $corner]
            read_spef -corner $name [spef_of $corner]
        }
    }
    if {![llength $scenes]} {
        error "the flow's procs defined no scene"
    }
} else {
    # One mode and one corner a session, as sign-off times them.
    lassign [split $session _] mode corner
    if {$mode ni $MODES || ![dict exists $CORNERS $corner]} {
        error "unknown mode $mode or corner $corner"
    }
    set scene $session
    set scenes [list [list $scene $corner]]
    set ::clock_tree_built 1
    set_mode $mode
    define_scene $scene -mode $mode -liberty [dict get $::corner_libraries $corner]
    read_spef -corner $scene [spef_of $corner]
    read_sdc -mode $mode constraints/$mode.sdc
}

# Hold repair names its delay cells and buffers hold<N>. Buffers of other
# repairs that it resized into delay cells keep their own names.
proc hold_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_dlygate* $master]
                || ([regexp {^hold[0-9]+$} $name] && [string match sg13g2_buf_* $master])} {
            lappend found $name
        }
    }
    return [lsort $found]
}

proc net_of {pin} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    expr {[llength $net] ? [get_full_name $net] : "-"}
}

# Hold slack of a pin, or - where it has no hold check in this mode
proc slack_of {pin} {
    set object [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
    set slack [get_property $object slack_min]
    if {$slack eq "" || abs($slack) >= 1e20} {
        return -
    }
    return $slack
}

# Pins with a hold check, as pin and slack pairs, and the worst of them
# with its pin.
proc slacks_of {pins} {
    set found {}
    foreach pin $pins {
        set slack [slack_of $pin]
        if {$slack ne "-"} {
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

# PATHS THROUGH EACH HOLD CELL
# The worst hold path to every endpoint that the cell's output reaches.
# Paths that the constraints make false or leave unconstrained are not
# found, so each endpoint listed has a hold or removal check in this mode.
if {$step eq "paths"} {
    set cells [hold_cells]
    set channel [open $out/paths_$session.tsv w]
    foreach cell $cells {
        set master [get_property [get_cells $cell] ref_name]
        puts $channel [join [list cell $cell $master [net_of $cell/A] [net_of $cell/X]] \t]
        foreach path [find_timing_paths -through [get_pins $cell/X] -scenes $scene -path_delay min \
                -group_path_count 100000 -endpoint_path_count 1] {
            puts $channel [join [list path $cell [get_full_name [get_property $path endpoint]] \
                [get_full_name [get_property $path startpoint]] [get_property $path slack]] \t]
        }
    }
    close $channel
    puts "hold cells: paths of [llength $cells] hold cells in $session"
    exit
}

# REMOVAL
# A removed cell is taken out of the netlist in memory: its loads move to
# the net that drives it. The merged nets get the classifier's SPEF, which
# joins the extracted wires of both nets at the cell's place. Each removal
# is timed at the endpoints that its cells reach, and put back with its own
# extracted nets. Once every removal is back, every endpoint must time as
# it did before the first.
if {$step ni {remove joint}} {
    error "unknown step $step"
}

set classes [dict create]
set kinds [dict create]
set numbers [dict create]
set reach [dict create]
set channel [open $::env(HOLD_CLASSES)]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        class {}
        cell {
            lassign $fields - id name kind number
            dict lappend classes $id cell $name
            dict set kinds $name $kind
            dict set numbers $name $number
        }
        end {
            lassign $fields - id name
            dict lappend classes $id end $name
        }
        reach {
            lassign $fields - name pin
            dict lappend reach $name $pin
        }
        default {
            error "cannot read the class line '$line'"
        }
    }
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

proc read_fragment {name} {
    foreach scene $::scenes {
        lassign $scene label corner
        read_spef -corner $label $::env(HOLD_FRAGMENTS)/$corner/$name.spef
    }
}

# Worst slack of the endpoints without the cells, and its pin
proc without {cells ends merged original} {
    set moved [take_out $cells]
    foreach name $merged { read_fragment $name }
    set after [worst_of [slacks_of $ends]]
    put_back $moved
    foreach name $original { read_fragment $name }
    return $after
}

proc members {entries kind} {
    set found {}
    foreach {what name} $entries {
        if {$what eq $kind} { lappend found $name }
    }
    return $found
}

# DRIVERS AND FANOUT
proc driver_of {cell} {
    set net [get_nets -of_objects [get_pins $cell/A]]
    set found [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $found]} {
        set found [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $found] != 1} {
        error "$cell has [llength $found] drivers on its input net"
    }
    return $found
}

# Endpoints in the fanout of a driver. The walk stops at latches, so it
# goes on from the outputs of each latch it meets.
proc fanout_of {driver} {
    set pins [dict create]
    set todo [list $driver]
    while {[llength $todo]} {
        set todo [lassign $todo from]
        foreach pin [get_fanout -from $from -endpoints_only] {
            set name [get_full_name $pin]
            if {[dict exists $pins $name]} continue
            dict set pins $name 1
            if {[string first / $name] < 0} continue
            set inst [get_cells -of_objects $pin]
            if {[regexp {^sg13g2_dl[hl]} [get_property $inst ref_name]]} {
                lappend todo [get_pins -of_objects $inst -filter "direction == output"]
            }
        }
    }
    return $pins
}

proc touched_by {cell} {
    fanout_of [driver_of $cell]
}

proc clashes {pins taken} {
    foreach pin $pins {
        if {[dict exists $taken $pin]} { return 1 }
    }
    return 0
}

# JOINT REMOVAL
# The cells of a class are taken out one after another, and each stays out
# only where all six sessions keep the margin. The script that starts the
# six decides, so a session only edits, reads parasitics and times as each
# line on its standard input says, writes the slacks to its table and
# answers each sync on standard output.
#
# A removal changes timing only in the fanout of the first driver that
# lies upstream of the cell through other hold cells, since any of those
# may be out already. The session lists that fanout at the classes' ends.
proc root_of {cell} {
    set driver [driver_of $cell]
    while {[string first / [get_full_name $driver]] >= 0} {
        set inst [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $::numbers $inst]} break
        set driver [driver_of $inst]
    }
    return $driver
}

if {$step eq "joint"} {
    set ends [dict create]
    dict for {id entries} $classes {
        foreach pin [members $entries end] { dict set ends $pin 1 }
    }
    set table [open $out/joint_$session.tsv w]
    puts $table [join [list margin $::HOLD_MARGIN] \t]
    set fanouts [dict create]
    foreach cell [lsort [dict keys $numbers]] {
        set root [root_of $cell]
        set name [get_full_name $root]
        puts $table [join [list root $cell $name] \t]
        if {[dict exists $fanouts $name]} continue
        dict set fanouts $name 1
        foreach pin [lsort [dict keys [fanout_of $root]]] {
            if {[dict exists $ends $pin]} {
                puts $table [join [list fanout $name $pin] \t]
            }
        }
    }
    flush $table
    puts "hold cells: ready"
    flush stdout

    # Cells go back latest first, since each removal moved the pins that
    # the earlier ones left.
    set taken [dict create]
    set serial 0
    while {[gets stdin line] >= 0} {
        set arguments [lassign [split $line \t] command]
        switch $command {
            take {
                set arguments [lassign $arguments fragment]
                foreach cell $arguments {
                    if {[dict exists $taken $cell]} {
                        error "$cell is out already"
                    }
                    dict set taken $cell [list [incr serial] [take_out [list $cell]]]
                }
                read_fragment $fragment
            }
            back {
                set arguments [lassign $arguments fragment]
                set latest {}
                foreach cell $arguments {
                    if {![dict exists $taken $cell]} {
                        error "$cell is not out"
                    }
                    lappend latest [dict get $taken $cell]
                    dict unset taken $cell
                }
                foreach entry [lsort -integer -decreasing -index 0 $latest] {
                    put_back [lindex $entry 1]
                }
                read_fragment $fragment
            }
            time {
                lassign $arguments label pins
                foreach pin [split $pins " "] {
                    puts $table [join [concat [split $label " "] [list $pin [slack_of $pin]]] \t]
                }
            }
            sync {
                flush $table
                puts "hold cells: synced [lindex $arguments 0]"
                flush stdout
            }
            quit {
                break
            }
            default {
                error "unknown command '$line'"
            }
        }
    }
    if {[dict size $taken]} {
        error "[dict size $taken] cells are still out at the end"
    }
    close $table
    puts "hold cells: joint removal done, $session"
    exit
}

set results [open $out/removal_$session.tsv w]
puts $results [join [list margin $::HOLD_MARGIN] \t]

# EVERY CELL IN PLACE
set first [dict create]
dict for {id entries} $classes {
    foreach {pin slack} [slacks_of [members $entries end]] {
        puts $results [join [list with $id $pin $slack] \t]
        dict set first $pin $slack
    }
}

# CLASSES, EVERY OTHER CELL IN PLACE
dict for {id entries} $classes {
    set cells [members $entries cell]
    set ends [members $entries end]
    set line [concat [worst_of [slacks_of $ends]] [without $cells $ends $id.merged $id.original]]
    puts $results [join [list class $id [llength $cells] {*}$line] \t]
}

# EACH CELL ALONE
# Sign-off's sessions judge every cell. The layout tool times the whole
# block again after any netlist edit in shift and capture, so cells are
# taken out in batches: a cell joins a batch only where no endpoint that
# it reaches lies in the fanout of the driver of another member, and the
# reverse, which is all that a removal can change. The first cell of each
# class is also taken out alone to show that its batch did not change its
# figure.
if {$session ne "flow"} {
    set batches {}
    foreach cell [lsort [dict keys $numbers]] {
        set touched [touched_by $cell]
        set ends [dict get $reach $cell]
        set chosen -1
        for {set index 0} {$index < [llength $batches]} {incr index} {
            lassign [lindex $batches $index] cells reached affected
            if {![clashes $ends $affected] && ![clashes [dict keys $touched] $reached]} {
                set chosen $index
                break
            }
        }
        if {$chosen < 0} {
            lappend batches [list {} {} {}]
            set chosen [expr {[llength $batches] - 1}]
        }
        lassign [lindex $batches $chosen] cells reached affected
        lappend cells $cell
        foreach pin $ends { dict set reached $pin 1 }
        set affected [dict merge $affected $touched]
        lset batches $chosen [list $cells $reached $affected]
    }

    set number 0
    foreach batch $batches {
        set cells [lindex $batch 0]
        incr number
        set moved [take_out $cells]
        foreach cell $cells { read_fragment cells/[dict get $numbers $cell].merged }
        foreach cell $cells {
            set ends [dict get $reach $cell]
            set before {}
            foreach pin $ends {
                if {[dict exists $first $pin]} { lappend before $pin [dict get $first $pin] }
            }
            set line [concat [worst_of $before] [worst_of [slacks_of $ends]] b$number]
            puts $results [join [list single $cell {*}$line] \t]
        }
        put_back $moved
        foreach cell $cells { read_fragment cells/[dict get $numbers $cell].original }
    }

    dict for {id entries} $classes {
        set cell [lindex [members $entries cell] 0]
        set number [dict get $numbers $cell]
        set alone [without [list $cell] [dict get $reach $cell] cells/$number.merged cells/$number.original]
        puts $results [join [list alone $cell [lindex $alone 0]] \t]
    }
}

# CLASSES WITHOUT THE HOLD BUFFERS
# With every hold buffer out, each class loses its delay cells too. A
# class of buffers alone has nothing left to take out. Sign-off's sessions
# only.
if {$session ne "flow"} {
    set buffers [lsort [dict keys [dict filter $kinds value buffer]]]
    set unbuffered [take_out $buffers]
    read_fragment buffers.merged
    dict for {id entries} $classes {
        set delays {}
        foreach cell [members $entries cell] {
            if {[dict get $kinds $cell] eq "delay"} { lappend delays $cell }
        }
        set ends [members $entries end]
        set before [worst_of [slacks_of $ends]]
        set after $before
        if {[llength $delays]} {
            set after [without $delays $ends $id.unbuffered.merged $id.unbuffered.restored]
        }
        puts $results [join [list unbuffered $id {*}$before {*}$after] \t]
    }
    put_back $unbuffered
    read_fragment buffers.original
}

# EVERY CELL BACK
foreach {pin slack} [slacks_of [dict keys $first]] {
    puts $results [join [list back $pin $slack] \t]
}
close $results
puts "hold cells: [dict size $classes] classes and [dict size $numbers] cells removed and put back, $session"
