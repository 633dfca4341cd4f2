source [file join [file dirname [info script]] .. flow views.tcl]

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)

# CORNER VIEWS
set corner_libs {
    slow {stdcell sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C}
    fast {stdcell sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
    error "unknown corner $corner"
}
set libs [dict get $corner_libs $corner]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach macro [list $RXBUF_MACRO $SOFT_MACRO $APP_MACRO $CHK_MACRO] {
    read_lef [macro_view lef $macro.lef]
}
read_liberty $PLATFORM_DIR/lib/[dict get $libs stdcell].lib
foreach macro [list $RXBUF_MACRO $SOFT_MACRO $APP_MACRO $CHK_MACRO] {
    read_liberty [macro_view lib ${macro}_[dict get $libs sram].lib]
}

# DESIGN
if {[info exists ::env(CLOCK_NETLIST)]} {
    read_verilog $::env(CLOCK_NETLIST)
    link_design $::env(CLOCK_TOP)
} else {
    read_db $::env(CLOCK_DB)
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A routed layout is timed only on extracted parasitics. An empty file
# stands for a layout that has no wires yet.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne "" && [file size $spef] > 0} {
    read_spef $spef
    set parasitics "extracted"
} elseif {$routed} {
    error "the layout is routed but no extracted parasitics were given"
} else {
    source $PLATFORM_DIR/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# CLOCK NETWORK
# Each net of the clock network is climbed once, back to the ports. A
# sink's root is the first cell on the way up that has more than one input
# and is no clock gate (an OCC mux, the hclk test mux), or else the port.
array set net_root {}
array set tree_pins {}

proc clock_inputs {cell} {
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] == 1} {
        return $inputs
    }
    if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
        return [lmap pin $inputs { expr {[get_property $pin is_clock] ? $pin : [continue]} }]
    }
    return [lmap pin $inputs { expr {[llength [get_property $pin clocks]] ? $pin : [continue]} }]
}

proc climb {net} {
    set name [get_full_name $net]
    if {[info exists ::net_root($name)]} {
        return $::net_root($name)
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $ports] + [llength $drivers] != 1} {
        error "clock net $name has [expr {[llength $ports] + [llength $drivers]}] drivers"
    }
    if {[llength $ports]} {
        set root "pin:[get_full_name $ports]"
    } else {
        set ::tree_pins([get_full_name $drivers]) $drivers
        set cell [get_cells -of_objects $drivers]
        set inputs [clock_inputs $cell]
        set above {}
        foreach pin $inputs {
            set ::tree_pins([get_full_name $pin]) $pin
            lappend above [climb [get_nets -of_objects $pin]]
        }
        set single [expr {[llength [get_pins -quiet -of_objects $cell -filter "direction == input"]] == 1}]
        if {($single || [get_property [get_lib_cells -of_objects $cell] is_clock_gate]) && [llength $above] == 1} {
            set root [lindex $above 0]
        } else {
            set root "cell:[get_full_name $cell]"
        }
    }
    set ::net_root($name) $root
    return $root
}

# SINKS
set sinks [all_registers -clock_pins]
foreach macro [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
    lappend sinks {*}[get_pins -quiet -of_objects $macro -filter "name == A_CLK || name == B_CLK"]
}

set channel [open $out.sinks w]
puts $channel "# mode $mode corner $corner parasitics $parasitics"
set seen {}
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_clock_gate]} continue
    set ::tree_pins($name) $pin
    set net [get_nets -quiet -of_objects $pin]
    set root [expr {[llength $net] ? [climb $net] : "none"}]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set slew [get_property $pin slew_max_rise]
    puts $channel [join [list $name [get_property [get_cells -of_objects $pin] ref_name] [join $clocks ,] $root $late $early $slew] \t]
}
close $channel

set channel [open $out.tree w]
puts $channel "# mode $mode corner $corner parasitics $parasitics"
foreach name [lsort [array names tree_pins]] {
    set pin $tree_pins($name)
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    puts $channel [join [list $name [join $clocks ,] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] \t]
}
close $channel
puts "clock arrivals: [dict size $seen] sinks, [array size tree_pins] tree pins, $mode at $corner with $parasitics"
