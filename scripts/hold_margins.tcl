source [file join [file dirname [info script]] .. flow views.tcl]

set stage $::env(MARGIN_STAGE)
set wires $::env(MARGIN_WIRES)
set mode $::env(MARGIN_MODE)
set corner $::env(MARGIN_CORNER)
if {$mode ni $MODES || ![dict exists $CORNERS $corner]} {
    error "unknown mode $mode or corner $corner"
}
if {$wires ni {placement global_routing signoff flow}} {
    error "unknown wires $wires"
}
if {$wires in {signoff flow}} {
    set spef $::env(MARGIN_SPEF)
    if {![file exists $spef]} {
        error "no parasitics $spef"
    }
}

# LAYOUT AND CONSTRAINTS
# One mode and one corner a session. Parasitics come before the SDC, so
# that the port budgets count from the built trees. The flow's extra hold
# uncertainty on the SRAM clocks is left out, as sign-off leaves it out.
read_views
read_db $::env(MARGIN_DB)
set ::clock_tree_built 1
set scene ${mode}_$corner
set_mode $mode
define_scene $scene -mode $mode -liberty [dict get $::corner_libraries $corner]
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# PARASITICS
# Global routes are made again in the session with the flow's layer
# adjustments, since the database keeps none.
switch $wires {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        dict for {layer share} $ROUTING_LAYER_ADJUSTMENTS {
            set_global_routing_layer_adjustment $layer $share
        }
        global_route
        estimate_parasitics -global_routing
    }
    default {
        read_spef -corner $scene $spef
    }
}
read_sdc -mode $mode constraints/$mode.sdc
report_parasitic_annotation

# SRAM CLOCK PINS
# Rising slew on the early path, which the kit's hold tables take, at
# each clock pin that a clock reaches in this mode.
set out [open $::env(MARGIN_OUT) w]
puts $out [join [list session $stage $wires $mode $corner $::env(MARGIN_DB)] \t]
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set clock_pins 0
foreach pin [get_pins -of_objects $macros -filter "name =~ *_CLK"] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $clocks]} continue
    set cell [get_cells -of_objects $pin]
    puts $out [join [list clock [get_full_name $pin] [get_property $cell ref_name] [get_property $pin slew_min_rise] [join $clocks ,]] \t]
    incr clock_pins
}

# HOLD SLACK AT EVERY ENDPOINT
# Endpoints without a hold check in this mode are left out.
set ends 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || abs($slack) >= 1e20} continue
    puts $out [join [list end [get_full_name $pin] $slack] \t]
    incr ends
}
puts $out [join [list done $clock_pins $ends] \t]
close $out
puts "hold margins: $stage $wires $mode $corner, $clock_pins SRAM clock pins, $ends endpoints"
