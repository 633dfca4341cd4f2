# SRAM READ REGISTERS
# The SOFT and RXBUF reads take most of the dec_clk period inside the macro
# (6.3 to 6.9 ns at the slow corner), so each read register stands at its
# output pin on a net of its own, and the macro's clock pin is taken from a
# level of the tree that reaches it earlier than its read registers.

proc read_macros {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in [list $::RXBUF_MACRO $::SOFT_MACRO]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Output pins whose only load is a register's D pin, as pairs of the
# macro's pin and the register.
proc read_pairs {macro} {
    set pairs {}
    foreach term [$macro getITerms] {
        if {![$term isOutputSignal] || [set net [$term getNet]] eq "NULL"} continue
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {[[$load getMTerm] getName] ne "D" || ![[[$load getInst] getMaster] isSequential]} continue
        lappend pairs $term [$load getInst]
    }
    return $pairs
}

# The layout tool reads the SOFT view's output capacitance limit, given as
# 6.4e-14 with no unit, in picofarads, where sign-off reads 64 fF. Repair
# would then put a 0.12 ns buffer on every SOFT read pin, so the read nets
# are left alone.
proc keep_read_nets {} {
    set count 0
    foreach macro [read_macros] {
        foreach {term register} [read_pairs $macro] {
            set_dont_touch [get_nets [[$term getNet] getName]]
            incr count
        }
    }
    puts "SRAM READS kept $count read nets unbuffered"
}

# Each read register goes in the first free row below (R0) or above (MX)
# its macro, centred on its pin. Detailed placement then legalizes them in
# pin order.
proc place_read_registers {} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set halo [ord::microns_to_dbu $::MACRO_PLACE_HALO]
    foreach macro [read_macros] {
        set box [$macro getBBox]
        set facing_down [expr {[$macro getOrient] eq "R0"}]
        set count 0
        foreach {term register} [read_pairs $macro] {
            lassign [$term getAvgXY] - x y
            set width [[$register getMaster] getWidth]
            if {$facing_down} {
                set y [expr {[$box yMin] - $halo - $row_height}]
            } else {
                set y [expr {[$box yMax] + $halo}]
            }
            $register setLocation [expr {$x - $width / 2}] $y
            incr count
        }
        puts "SRAM READS placed $count read registers at the pins of [$macro getName]"
    }
}

# USEFUL SKEW
# After the tree is built, each read macro's clock pin moves to a net of the
# tree whose arrival lies within SRAM_READ_WINDOW of SRAM_READ_SKEW before
# the mean arrival of its read registers. Of those nets, the one that leaves
# the worst read register the most time is taken. That time counts the late
# derate on the macro's clock path, the early one on the register's, and
# the pessimism that their common path gives back. The leaf buffer that
# then drives nothing is removed.
proc pin_arrival {term} {
    get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] arrival_max_rise
}

proc net_arrival {net} {
    pin_arrival [$net getFirstOutput]
}

proc single_input {inst} {
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs $term }
    }
    if {[llength $inputs] != 1} { return "" }
    return [lindex $inputs 0]
}

# Nets up the tree from a net, through buffers and inverters, each with a
# flag that is 1 where the net has the polarity of the first.
proc nets_above {net} {
    set found [list $net 1]
    set inverted 0
    while {[set driver [$net getFirstOutput]] ne "NULL" && $driver ne ""} {
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master] || [set input [single_input $cell]] eq ""} break
        set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
        set net [$input getNet]
        lappend found $net [expr {!$inverted}]
    }
    return $found
}

proc advance_read_clocks {} {
    set early_ratio [expr {0.95 / 1.05}]
    foreach macro [read_macros] {
        set pairs [read_pairs $macro]
        set port [string index [[[lindex $pairs 0] getMTerm] getName] 0]
        set clock_term [$macro findITerm ${port}_CLK]
        set leaf [$clock_term getNet]
        set leaf_name [$leaf getName]
        set start [pin_arrival $clock_term]

        # Read registers with the nets above them
        set registers {}
        set candidates [dict create]
        foreach {term register} $pairs {
            set above [nets_above [[$register findITerm CLK] getNet]]
            lappend registers [pin_arrival [$register findITerm CLK]] [dict keys $above]
            dict for {net same} $above {
                if {$same && [$net getFirstOutput] ne "NULL"} { dict set candidates $net 1 }
            }
        }
        dict for {net same} [nets_above $leaf] {
            if {$same && $net ne $leaf && [$net getFirstOutput] ne "NULL"} { dict set candidates $net 1 }
        }
        set arrivals [lmap {arrival above} $registers { set arrival }]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set target [expr {$mean - $::SRAM_READ_SKEW}]

        set best ""
        foreach net [dict keys $candidates] {
            set arrival [net_arrival $net]
            if {abs($arrival - $target) > $::SRAM_READ_WINDOW} continue
            set chain [dict keys [nets_above $net]]
            set worst ""
            foreach {register_arrival above} $registers {
                set common 0.0
                foreach upper $chain {
                    if {$upper in $above} {
                        set common [net_arrival $upper]
                        break
                    }
                }
                set margin [expr {$early_ratio * $register_arrival - $arrival + (1 - $early_ratio) * $common}]
                if {$worst eq "" || $margin < $worst} { set worst $margin }
            }
            if {$best eq "" || $worst > $best_margin} {
                set best $net
                set best_margin $worst
                set best_arrival $arrival
            }
        }
        if {$best eq ""} {
            error "no net of the tree reaches [$macro getName] within $::SRAM_READ_WINDOW ns of $target ns"
        }

        $clock_term disconnect
        $clock_term connect $best
        set loads [lmap term [$leaf getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $loads] == 0 && [set driver [$leaf getFirstOutput]] ne "NULL"} {
            set buffer [$driver getInst]
            puts "SRAM READS removed [$buffer getName], which clocked only [$macro getName]"
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $leaf
        }
        puts [format "SRAM READS %s/%s_CLK moved from %s (%.3f ns) to %s (%.3f ns), read registers at %.3f ns on average, worst margin %.3f ns" \
            [$macro getName] $port $leaf_name $start [$best getName] $best_arrival $mean $best_margin]
    }
}
