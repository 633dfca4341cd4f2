source flow/views.tcl

read_views
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# REGISTERS
# Synthesis keeps a register that resets to 1 as a reset-to-0 flop holding
# the inverted bit, named $_DFF_PP1_. Both bit-0 flops must be such flops.
# Instance names keep the DEF's escapes, which the patterns, the list and
# the log leave out.
proc plain {name} {
    string map {\\ {}} $name
}

proc register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: $pattern matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    if {![string match {*$_DFF_PP1_} [$inst getName]] || [$inst findITerm RESET_B] eq "NULL"} {
        error "ECO: [$inst getName] is not a reset-to-0 flop holding the inverted bit"
    }
    return $inst
}

set register [register {u_regs.apply_max_iter\[0\]*}]
set copy [register {u_stats.cfg_max_iter\[0\]*}]
set register_q [[$register findITerm Q] getNet]
set copy_q [[$copy findITerm Q] getNet]
set register_d [$register findITerm D]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "ECO: [$net getName] has no driver"
}

proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# The register's Q reaches the copy's D through the hold buffers alone, so
# those buffers carry the true bit once both flops hold it.
proc path_to {net target} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {$iterm eq $target} { return $iterm }
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [path_to $output $target] ne ""} { return $iterm }
    }
    return ""
}

set copy_path [path_to $register_q [$copy findITerm D]]
if {$copy_path eq ""} {
    error "ECO: no buffer path from [$register_q getName] to the copy's D"
}

# Scan inputs and the copy path keep the flop's Q; every other load reads
# the bit and takes an inverter.
proc functional_loads {net keep} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || $iterm eq $keep} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        lappend loads $iterm
    }
    if {![llength $loads]} {
        error "ECO: [$net getName] has no functional load"
    }
    return $loads
}

set register_loads [functional_loads $register_q $copy_path]
set copy_loads [functional_loads $copy_q ""]

# FIXES
# Each fix is an inverter from a source net to the pins it takes over.
set fixes [list \
    register_d    [[$register_d getNet] getName] [list $register_d]  "inverts the next value into [plain [$register getName]]" \
    register_read [$register_q getName]          $register_loads     "inverts [plain [$register getName]] for its other loads" \
    copy_read     [$copy_q getName]              $copy_loads         "inverts [plain [$copy getName]] for its loads"]

# SPARES
# Free inverters are those still on their cluster's tie-low net.
set inverter [lindex [lsearch -exact -inline -index 0 [lmap {kind cell count} $SPARE_CELLS {list $kind $cell}] inv] 1]
set spares {}
foreach inst [$block getInsts] {
    if {![regexp $SPARE_PATTERN [$inst getName]] || [[$inst getMaster] getName] ne $inverter} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || ![string match {spare_c*_low_*} [$input getName]]} continue
    if {[[$inst findITerm Y] getNet] ne "NULL"} continue
    lappend spares $inst
}
puts "ECO: [llength $spares] free spare inverters"

proc point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set scale [$::block getDbUnitsPerMicron]
    return [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]]
}

# The spares are ranked by their wire length round the macros, from the
# source net's driver to the spare and on to each load.
set scale [$block getDbUnitsPerMicron]
set geometry $flow_dir/eco_geometry.txt
set channel [open $geometry w]
set core [$block getCoreArea]
puts $channel "core [expr {[$core xMin] / double($scale)}] [expr {[$core yMin] / double($scale)}] [expr {[$core xMax] / double($scale)}] [expr {[$core yMax] / double($scale)}]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $channel "macro [$inst getName] [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
}
foreach inst $spares {
    puts $channel "spare [$inst getName] [join [point [$inst findITerm A]]]"
}
foreach {name source loads function} $fixes {
    set points [point [driver [$block findNet $source]]]
    foreach load $loads {
        lappend points {*}[point $load]
    }
    puts $channel "fix $name [join $points]"
}
close $channel
set ranking [exec python3 scripts/eco_spares.py $geometry --halo $MACRO_PLACE_HALO]
puts $ranking
set channel [open $flow_dir/eco_ranking.txt w]
puts $channel $ranking
close $channel

set chosen [dict create]
foreach line [split $ranking \n] {
    if {[lindex $line 0] eq "choice"} {
        dict set chosen [lindex $line 1] [lindex $line 2]
    }
}

# Routed lengths before the change, for the record
proc routed_length {net} {
    set wire [$net getWire]
    expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$::block getDbUnitsPerMicron])}
}

set before [dict create]
foreach {name source loads function} $fixes {
    dict set before $source [routed_length [$block findNet $source]]
    set spare [$block findInst [dict get $chosen $name]]
    set tie [[$spare findITerm A] getNet]
    dict set before [$tie getName] [routed_length $tie]
}

# REWIRING
# Only connections change. The tie net that each spare leaves and every
# net that gains or loses a pin is routed again.
global_route -start_incremental

set used {}
set touched {}
foreach {name source loads function} $fixes {
    set spare [$block findInst [dict get $chosen $name]]
    set source_net [$block findNet $source]
    set input [$spare findITerm A]
    set output [$spare findITerm Y]
    set tie [$input getNet]
    set net [odb::dbNet_create $block eco_max_iter_$name]
    if {$net eq "NULL"} {
        error "ECO: net eco_max_iter_$name exists already"
    }
    $net setSigType SIGNAL

    # Spares and their ties are do-not-touch, which also bars new
    # connections.
    $spare setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    $input connect $source_net
    $output connect $net
    $spare setDoNotTouch 1
    $tie setDoNotTouch 1
    set names {}
    foreach load $loads {
        $load disconnect
        $load connect $net
        lappend names [pin_name $load]
    }
    lappend used [list [$spare getName] [[$spare getMaster] getName] $function A $source Y [$net getName] [join $names]]
    lappend touched $source_net $net $tie
    puts "ECO: $name uses [$spare getName], [$source_net getName] -> [$net getName] -> [join $names]"
}

set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -verbose 1

# CHECKS
global_connect
check_placement -verbose
check_antennas -report_file $flow_dir/reports/eco_antennas.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $flow_dir/reports/eco_$net.rpt
}
report_design_area

# SPARES USED
set channel [open $flow_dir/spares_used.csv w]
puts $channel "instance,cell,function,input_pin,input_net,output_pin,output_net,loads"
foreach entry $used {
    puts $channel [join [lmap field $entry {expr {[string match {*[,\"]*} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}}] ,]
}
close $channel

# ROUTED LENGTHS
set channel [open $flow_dir/eco_nets.txt w]
puts $channel "net before_um after_um pins"
foreach net $touched {
    set name [$net getName]
    set old [expr {[dict exists $before $name] ? [format %.1f [dict get $before $name]] : "new"}]
    puts $channel [format "%s %s %.1f %d" $name $old [routed_length $net] [llength [$net getITerms]]]
}
close $channel

# OUTPUTS
# Fill and decap cells have no signal pins, so the netlist leaves them out.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [get_lib_cells [concat $DECAP_CELLS $FILL_CELLS]] $flow_dir/final.v
