# CLUSTER CONTENT
# Cells of a cluster in the order in which they fill its rows: widest
# first, each into the first row with room.
proc spare_layout {} {
    set db [ord::get_db]
    set site_dbu [$::spare_site getWidth]
    set cells {}
    foreach {type master_name count} $::SPARE_CELLS {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "no spare master $master_name" }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list ${type}_$index $master [expr {[$master getWidth] / $site_dbu}]]
        }
    }
    set cells [lsort -integer -decreasing -index 2 $cells]
    set total [tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 2 }]]
    for {set width [expr {($total + $::SPARE_ROWS - 1) / $::SPARE_ROWS}]} {1} {incr width} {
        set fill [lrepeat $::SPARE_ROWS 0]
        set layout {}
        foreach cell $cells {
            set row [lsearch -exact [lmap used $fill { expr {$used + [lindex $cell 2] <= $width} }] 1]
            if {$row < 0} break
            lappend layout [list {*}$cell $row [lindex $fill $row]]
            lset fill $row [expr {[lindex $fill $row] + [lindex $cell 2]}]
        }
        if {[llength $layout] == [llength $cells]} {
            return [list $width $layout]
        }
    }
}

# SPARE CLUSTERS
# Every input of a cluster is tied low by the cluster's own tie cells,
# eight loads to a cell, and every output stays open.
proc create_spare_clusters {} {
    set block [ord::get_db_block]
    lassign [spare_layout] ::spare_width ::spare_cells
    for {set cluster 0} {$cluster < $::SPARE_CLUSTERS} {incr cluster} {
        set prefix spare_[format c%03d $cluster]
        set inputs {}
        set ties {}
        foreach cell $::spare_cells {
            lassign $cell suffix master
            set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} { lappend inputs $term }
                if {[[$term getMTerm] getName] eq "L_LO"} { lappend ties $term }
            }
        }
        set needed [expr {([llength $inputs] + $::SPARE_TIE_FANOUT - 1) / $::SPARE_TIE_FANOUT}]
        if {[llength $ties] != $needed} {
            error "a spare cluster has [llength $inputs] inputs, which take $needed tie-low cells, and [llength $ties] are listed"
        }
        set index 0
        foreach tie $ties {
            set net [odb::dbNet_create $block ${prefix}_low_$index]
            incr index
            $tie connect $net
            foreach term [lrange $inputs 0 [expr {$::SPARE_TIE_FANOUT - 1}]] {
                $term connect $net
            }
            set inputs [lrange $inputs $::SPARE_TIE_FANOUT end]
            $net setDoNotTouch 1
        }
    }
}

# PLACEMENT BY COVER
# The cover reads the real rows and keep-outs and returns the lower-left
# corner of each cluster. Cells are fixed there in the row's orientation.
proc place_spare_clusters {keepouts} {
    set block [ord::get_db_block]
    set site_dbu [$::spare_site getWidth]
    set row_dbu [$::spare_site getHeight]
    set geometry $::flow_dir/spare_geometry.txt
    set channel [open $geometry w]
    puts $channel "site [ord::dbu_to_microns $site_dbu]"
    puts $channel "row_height [ord::dbu_to_microns $row_dbu]"
    puts $channel "width [ord::dbu_to_microns [expr {$::spare_width * $site_dbu}]]"
    puts $channel "rows $::SPARE_ROWS"
    puts $channel "distance $::SPARE_DISTANCE"
    puts $channel "clusters $::SPARE_CLUSTERS"
    foreach row [$block getRows] {
        set box [$row getBBox]
        puts $channel "row [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]"
    }
    foreach box $keepouts {
        puts $channel "keepout $box"
    }
    close $channel
    puts [exec python3 scripts/spare_cover.py $geometry $::flow_dir/spare_places.txt]

    set places [split [string trim [read [set channel [open $::flow_dir/spare_places.txt]]]] \n]
    close $channel
    if {[llength $places] != $::SPARE_CLUSTERS} {
        error "the cover gave [llength $places] places for $::SPARE_CLUSTERS clusters"
    }
    set cluster 0
    foreach place $places {
        lassign [lmap value $place { ord::microns_to_dbu $value }] x y
        set prefix spare_[format c%03d $cluster]
        incr cluster
        foreach cell $::spare_cells {
            lassign $cell suffix - - row offset
            set row_y [expr {$y + $row * $row_dbu}]
            set orientation ""
            foreach candidate [$block getRows] {
                set box [$candidate getBBox]
                if {[$box yMin] == $row_y && [$box xMin] <= $x && $x < [$box xMax]} {
                    set orientation [$candidate getOrient]
                }
            }
            if {$orientation eq ""} { error "no row under $prefix at [ord::dbu_to_microns $x], [ord::dbu_to_microns $row_y]" }
            set inst [$block findInst ${prefix}_$suffix]
            $inst setOrient $orientation
            $inst setLocation [expr {$x + $offset * $site_dbu}] $row_y
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
        }
    }
    puts [format "SPARE %d clusters of %d cells, %d sites by %d rows" \
        $::SPARE_CLUSTERS [llength $::spare_cells] $::spare_width $::SPARE_ROWS]
}
