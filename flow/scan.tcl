proc is_spare {name} {
    regexp $::SPARE_PATTERN $name
}

proc excluded_from_scan {name} {
    foreach pattern $::SCAN_EXCLUDE {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# SCAN FLOP SWAP
# A master with more pins cannot be swapped in place, so each flop is
# rebuilt under its own name with the same nets on its functional pins.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $::SCAN_TWINS $master_name]} continue
        set name [$inst getName]
        if {[excluded_from_scan $name]} continue

        set twin [$db findMaster [dict get $::SCAN_TWINS $master_name]]
        set connections {}
        foreach term [$inst getITerms] {
            if {[set net [$term getNet]] ne "NULL"} {
                lappend connections [[$term getMTerm] getName] $net
            }
        }
        set dont_touch [$inst isDoNotTouch]
        odb::dbInst_destroy $inst

        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        $inst setDoNotTouch $dont_touch
        incr swapped
    }
    puts "SCAN swapped $swapped flops for their scan twins"
}

# SCAN CELL ORDER
# Position of a point along a Hilbert curve over a 2^order grid, so that
# cells next to each other in the order are next to each other on the die.
proc hilbert_index {order x y} {
    set index 0
    for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
        set right [expr {($x & $size) > 0}]
        set up [expr {($y & $size) > 0}]
        incr index [expr {$size * $size * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$size - 1 - ($x & ($size - 1))}]
                set y [expr {$size - 1 - ($y & ($size - 1))}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc is_first_stage {inst} {
    regexp {sync\.stage1(\[\d+\])?\$} [$inst getName]
}

# A first synchronizer stage must feed its second stage alone, so one that
# would end a chain or feed a lockup latch changes place with the nearest
# earlier cell of its tree that is no first stage.
proc keep_first_stage_inside {cells position} {
    if {![is_first_stage [lindex $cells $position 0]]} { return $cells }
    set clock [lindex $cells $position 1]
    for {set other [expr {$position - 1}]} {$other >= 0} {incr other -1} {
        lassign [lindex $cells $other] inst other_clock
        if {$other_clock ne $clock} break
        if {![is_first_stage $inst]} {
            set moved [lindex $cells $position]
            lset cells $position [lindex $cells $other]
            lset cells $other $moved
            return $cells
        }
    }
    error "no cell to put after [[lindex $cells $position 0] getName]"
}

proc new_cell {master_name name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc net_of {term name} {
    if {[set net [$term getNet]] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# CLOCK DOMAIN OF A NET
# A gated clock net is climbed through its gates to the net that the
# domain's root cell drives, so that gates never split a tree.
proc domain_net {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set gate [$driver getInst]
        if {[[$gate getMaster] getName] ne $::SCAN_GATE_CELL} break
        set net [[$gate findITerm CLK] getNet]
        if {$net eq "NULL"} { error "[$gate getName] has no clock" }
    }
    return $net
}

# SCAN CHAIN STITCHING
# Cells are ordered by clock tree and along a Hilbert curve within each
# tree. Cutting that order into equal pieces gives compact chains that
# change tree only where one tree ends and the next begins.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set span [expr {max([$die xMax], [$die yMax])}]
    set twins [dict values $::SCAN_TWINS]

    set cells {}
    set roots [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $twins} continue

        # Spare flops are tied off for a later metal-only fix, on no tree
        # and no chain.
        if {[is_spare [$inst getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} { error "[$inst getName] has no clock" }
        set clock [domain_net $clock]
        if {![dict exists $roots [$clock getName]]} {
            set driver [$clock getFirstOutput]
            dict set roots [$clock getName] [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
        }
        lassign [$inst getLocation] x y
        set key [hilbert_index 12 [expr {$x * 4096 / $span}] [expr {$y * 4096 / $span}]]
        lappend cells [list $inst [$clock getName] $key]
    }
    set tree_order {}
    foreach pattern $::SCAN_TREE_ORDER {
        dict for {clock driver} $roots {
            if {[string match $pattern $driver]} { lappend tree_order $clock }
        }
    }
    if {[lsort $tree_order] ne [lsort [dict keys $roots]]} {
        error "scan cells hang on the clock nets [dict keys $roots], driven by [dict values $roots], which the tree order does not list once each"
    }
    set ordered {}
    foreach clock $tree_order {
        set tree_cells [lsearch -all -inline -index 1 -exact $cells $clock]
        lappend ordered {*}[lsort -integer -index 2 $tree_cells]
        puts "SCAN tree [dict get $roots $clock]: [llength $tree_cells] cells"
    }

    # CUTS
    set total [llength $ordered]
    set chains $::SCAN_CHAINS
    set ends {}
    for {set chain 1} {$chain <= $chains} {incr chain} {
        lappend ends [expr {($total * $chain) / $chains - 1}]
    }
    foreach end $ends {
        set ordered [keep_first_stage_inside $ordered $end]
    }
    for {set position 1} {$position < $total} {incr position} {
        if {[lindex $ordered $position 1] ne [lindex $ordered $position-1 1]} {
            set ordered [keep_first_stage_inside $ordered [expr {$position - 1}]]
        }
    }

    # CONNECTIONS
    set scan_enable [[$block findBTerm scan_en] getNet]
    set tie_net [odb::dbNet_create $block scan_lockup_reset_b]
    lassign [[lindex $ordered 0 0] getLocation] x y
    [[new_cell $::SCAN_TIE_CELL scan_lockup_tie $x $y] findITerm $::SCAN_TIE_PIN] connect $tie_net
    set first 0
    set lockups 0
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set last [lindex $ends $chain]
        set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$input eq "NULL"} {
            set input [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $input
        }
        set previous_clock ""
        for {set position $first} {$position <= $last} {incr position} {
            lassign [lindex $ordered $position] inst clock
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                if {[is_first_stage [lindex $ordered $position-1 0]]} {
                    error "a lockup latch would follow [[lindex $ordered $position-1 0] getName]"
                }
                lassign [$inst getLocation] x y
                set latch [new_cell $::SCAN_LOCKUP_CELL scan_lockup_$chain\_$lockups $x $y]
                [$latch findITerm D] connect $input
                [$latch findITerm GATE_N] connect [$block findNet $previous_clock]
                [$latch findITerm RESET_B] connect $tie_net
                set input [odb::dbNet_create $block scan_lockup_$chain\_$lockups\_q]
                [$latch findITerm Q] connect $input
                incr lockups
            }
            [$inst findITerm SCD] connect $input
            [$inst findITerm SCE] connect $scan_enable
            set input [net_of [$inst findITerm Q] scan_chain_$chain\_$position]
            set previous_clock $clock
        }

        if {[is_first_stage [lindex $ordered $last 0]]} {
            error "chain $chain would end on [[lindex $ordered $last 0] getName]"
        }

        # The RTL ties scan_out low until the chains exist. The port now
        # takes the chain's last cell, and the buffer of the tie goes.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $input
        if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
            foreach term [$tied getITerms] {
                if {[$term isOutputSignal] && [llength [$tied getITerms]] == 1} {
                    odb::dbInst_destroy [$term getInst]
                }
            }
            if {![llength [$tied getITerms]]} { odb::dbNet_destroy $tied }
        }
        lappend lengths [expr {$last - $first + 1}]
        set first [expr {$last + 1}]
    }
    puts "SCAN $chains chains of [join $lengths {, }] cells, $lockups lockup latches"

    # The clock gates' test enables join the tree after the chains, in
    # the same curve order, in place of the buffers that timing-driven
    # placement put on scan_en.
    unbuffer_net $scan_enable
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::SCAN_GATE_CELL} continue
        set net [[$inst findITerm SCE] getNet]
        if {[$net getName] ne [$scan_enable getName]} {
            set driver [$net getFirstOutput]
            error "[$inst getName] takes its test enable from [$net getName], driven by [expr {$driver eq "NULL" ? "nothing" : [[$driver getInst] getName]}]"
        }
        lassign [$inst getLocation] x y
        lappend gates [list [$inst findITerm SCE] [hilbert_index 12 [expr {$x * 4096 / $span}] [expr {$y * 4096 / $span}]]]
    }
    puts "SCAN [llength $gates] clock gates on the enable tree"
    set enables [lmap cell $ordered { [lindex $cell 0] findITerm SCE }]
    lappend enables {*}[lmap gate [lsort -integer -index 1 $gates] { lindex $gate 0 }]
    build_scan_enable_tree $enables
    global_connect
}

# The buffers and inverter pairs below a net are taken out, and the pins
# that they drove join the net again.
proc unbuffer_net {net} {
    set leaves {}
    set cells {}
    set nets {}
    set stack [list [list $net 0]]
    while {[llength $stack]} {
        lassign [lindex $stack end] current inverted
        set stack [lrange $stack 0 end-1]
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set output [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
                lappend cells $inst
                lappend nets $output
                lappend stack [list $output [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
            } else {
                if {$inverted} { error "[$inst getName]/[[$term getMTerm] getName] takes [$net getName] inverted" }
                if {$current ne $net} { lappend leaves $term }
            }
        }
    }
    foreach term $leaves {
        $term disconnect
        $term connect $net
    }
    foreach inst $cells { odb::dbInst_destroy $inst }
    foreach output $nets { odb::dbNet_destroy $output }
    puts "SCAN removed [llength $cells] buffers and inverters from [$net getName]"
}

# SCAN ENABLE TREE
# The enable pins in chain order are bunched eight to a buffer, and the
# buffers again, until the port drives at most eight.
proc build_scan_enable_tree {terms} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm scan_en] getNet]
    set level 0
    while {[llength $terms] > $::SCAN_ENABLE_FANOUT} {
        set drivers {}
        for {set first 0} {$first < [llength $terms]} {incr first $::SCAN_ENABLE_FANOUT} {
            set group [lrange $terms $first [expr {$first + $::SCAN_ENABLE_FANOUT - 1}]]
            set x 0
            set y 0
            foreach term $group {
                lassign [[$term getInst] getLocation] term_x term_y
                incr x $term_x
                incr y $term_y
            }
            set index [llength $drivers]
            set buffer [new_cell $::SCAN_ENABLE_BUFFER scan_en_buffer_$level\_$index \
                [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
            set net [odb::dbNet_create $block scan_en_$level\_$index]
            foreach term $group {
                $term disconnect
                $term connect $net
            }
            [$buffer findITerm X] connect $net
            [$buffer findITerm A] connect $port_net
            lappend drivers [$buffer findITerm A]
        }
        puts "SCAN enable level $level: [llength $drivers] buffers"
        set terms $drivers
        incr level
    }
}
