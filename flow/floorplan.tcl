source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $top
read_timing_ideal

# SCAN FLOP SWAP
# Scan flops replace the plain ones before the outline is sized, so that
# the core counts their area, and before the power grid, which makes the
# swap fail.
swap_scan_flops

# SPARE CELLS
# The clusters exist before the outline is sized, so that the starting
# utilization counts them.
foreach library [[ord::get_db] getLibs] {
    if {[set site [$library findSite $PLACE_SITE]] ne "NULL"} break
}
set spare_site $site
create_spare_clusters

# OUTLINE
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[is_spare [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}

lassign $CORE_AREA x0 y0 x1 y1
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "OUTLINE cells %.0f um2 (spares %.0f um2), macros %.0f um2, core %.2f x %.2f um, starting utilization %.2f%%" \
    $cell_area $spare_area $macro_area $core_width $core_height $utilization]
if {abs($utilization - $CORE_UTILIZATION) > $CORE_UTILIZATION_TOLERANCE} {
    error [format "the netlist fills %.2f%% of the fixed core, more than %.1f points from the planned %g%%" \
        $utilization $CORE_UTILIZATION_TOLERANCE $CORE_UTILIZATION]
}

set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
initialize_floorplan -site $PLACE_SITE -die_area $DIE_AREA -core_area $CORE_AREA
lassign $DIE_AREA - - die_width

# TRACKS
# Signal tracks follow the cells' grid: one site across and a ninth of a
# row up, which is each layer's own pitch in its direction.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    if {![llength $found]} { error "no instance of $master_name" }
    return [lsort -dictionary $found]
}
proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

lassign [macros_of $RXBUF_MACRO] rxbuf
lassign [macros_of $SOFT_MACRO] soft0 soft1
lassign [macros_of $CHK_MACRO] chk0 chk1
lassign [macros_of $APP_MACRO] app0 app1 app2 app3
lassign [size_of $RXBUF_MACRO] rxbuf_width rxbuf_height
lassign [size_of $SOFT_MACRO] soft_width soft_height
lassign [size_of $CHK_MACRO] chk_width chk_height
lassign [size_of $APP_MACRO] app_width app_height

# The stack from the south edge: RXBUF, band S, SOFT with CHK on top of it,
# band C, APP2/APP3, band D, APP0/APP1 on the north edge. Each band takes
# its share of the height left by the macros, the six keep-outs and the
# joint between SOFT and CHK.
set halo $MACRO_PLACE_HALO
set free_height [expr {$core_height - $rxbuf_height - $soft_height - $chk_height - 2 * $app_height - 6 * $halo - $MACRO_JOINT}]
lassign $BAND_SHARES share_s share_c share_d
set shares [expr {$share_s + $share_c + $share_d}]
set band_s [expr {$free_height * $share_s / $shares}]
set band_c [expr {$free_height * $share_c / $shares}]
set band_d [expr {$free_height * $share_d / $shares}]
if {$band_s < 100 || $band_c < 100 || $band_d < 100} {
    error [format "the core is %.0f um high, too low for the macro stack (bands %.0f, %.0f, %.0f um)" $core_height $band_s $band_c $band_d]
}
set y_rxbuf $y0
set y_soft [expr {$y_rxbuf + $rxbuf_height + 2 * $halo + $band_s}]
set y_chk [expr {$y_soft + $soft_height + $MACRO_JOINT}]
set y_app_low [expr {$y_chk + $chk_height + 2 * $halo + $band_c}]
set y_app_high [expr {$y0 + $core_height - $app_height}]

# West column from the west edge, east column past the central channel.
# RXBUF is centred under SOFT0, and APP2 ends at the channel like SOFT0.
set x_west $x0
set x_east [expr {$x0 + $soft_width + $MACRO_CHANNEL}]
set x_rxbuf [expr {$x0 + ($soft_width - $rxbuf_width) / 2}]
set x_app2 [expr {$x0 + $soft_width - $app_width}]
set east_zone [expr {$x_east + $soft_width}]

# The AHB and pass-through pins stand on the north edge of the east zone,
# two vertical pin tracks apart.
set north_pins [llength [get_ports {ahb_* pt_in[*]}]]
set pin_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $IO_PLACER_V] getPitch]]
if {$east_zone + $halo + 2 * $north_pins * $pin_pitch > $x0 + $core_width} {
    error [format "the core is %.0f um wide, too narrow for the %d north pins beside the macros" $core_width $north_pins]
}

# Pins face the logic: R0 has them on the south edge, MX on the north.
proc place_on_grid {name x y orientation} {
    set grid 0.005
    place_macro -macro_name $name -location [list [expr {round($x / $grid) * $grid}] [expr {round($y / $grid) * $grid}]] \
        -orientation $orientation -exact
}
place_on_grid $rxbuf $x_rxbuf $y_rxbuf MX
place_on_grid $soft0 $x_west $y_soft R0
place_on_grid $soft1 $x_east $y_soft R0
place_on_grid $chk0 $x_west $y_chk MX
place_on_grid $chk1 $x_east $y_chk MX
place_on_grid $app2 $x_app2 $y_app_low MX
place_on_grid $app3 $x_east $y_app_low MX
place_on_grid $app0 $x_west $y_app_high R0
place_on_grid $app1 $x_east $y_app_high R0

foreach name [list $rxbuf $soft0 $soft1 $chk0 $chk1 $app0 $app1 $app2 $app3] {
    [$block findInst $name] setPlacementStatus FIRM
    set_macro_halo -macro_name $name -halo [list $halo $halo]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# ROUTING PASSAGES
# Bands C and D talk through the three gaps in the APP2/APP3 row, and
# bands S and C through the channel beside SOFT and CHK. Only Metal2 and
# Metal4 cross these rows, so global placement keeps its cells out of the
# gaps and leaves their tracks to the wires.
set passages [list \
    $x0 $x_app2 $y_app_low [expr {$y_app_low + $app_height}] \
    [expr {$x0 + $soft_width}] $x_east $y_app_low [expr {$y_app_low + $app_height}] \
    [expr {$x_east + $app_width}] $east_zone $y_app_low [expr {$y_app_low + $app_height}] \
    [expr {$x0 + $soft_width}] $x_east $y_soft [expr {$y_chk + $chk_height}]]
set keepouts {}
foreach {low high bottom top} $passages {
    set box [list $low [expr {$bottom - $halo}] $high [expr {$top + $halo}]]
    [odb::dbBlockage_create $block {*}[lmap value $box { ord::microns_to_dbu $value }]] setSoft
    lappend keepouts $box
}

# PINS
# Edge positions count along the die from its south-west corner.
set band_s_low [expr {$y_rxbuf + $rxbuf_height + $halo}]
set band_d_low [expr {$y_app_low + $app_height + $halo}]
set band_d_high [expr {$y_app_high - $halo}]
set channel_low [expr {$x0 + $soft_width}]
set_io_pin_constraint -region left:[format %.2f-%.2f $band_s_low [expr {$band_s_low + $band_s}]] \
    -pin_names {rx_sample[*] rx_sof}
set_io_pin_constraint -region right:[format %.2f-%.2f $band_d_low $band_d_high] \
    -pin_names {out_data[*] out_valid out_last out_ready req_tag[*] req_valid req_ready}
set_io_pin_constraint -region top:[format %.2f-%.2f [expr {$x_east + $soft_width + $halo}] $die_width] \
    -pin_names {ahb_* pt_in[*]}
set_io_pin_constraint -region bottom:[format %.2f-%.2f $east_zone $die_width] \
    -pin_names {pt_out[*]}
set_io_pin_constraint -region bottom:[format %.2f-%.2f $channel_low $x_east] \
    -pin_names {dec_clk}
set_io_pin_constraint -region bottom:[format %.2f-%.2f $x0 [expr {$x_rxbuf - $halo}]] \
    -pin_names {rx_clk rx_rst_n occ_trig_rx}
set_io_pin_constraint -region bottom:[format %.2f-%.2f [expr {$east_zone - 4 * $halo}] $east_zone] \
    -pin_names {hclk}

# In shift every tree counts its insertion from scan_clk, and the dec_clk
# tree is the deepest, so scan_clk stands just west of dec_clk.
set_io_pin_constraint -region bottom:[format %.2f-%.2f [expr {$x_rxbuf + $rxbuf_width + $halo}] $channel_low] \
    -pin_names {scan_clk}
set_io_pin_constraint -region bottom:[format %.2f-%.2f [expr {$x_rxbuf + $rxbuf_width + $halo}] [expr {$east_zone - 4 * $halo}]] \
    -pin_names {dec_rst_n hresetn test_mode scan_en scan_in[*] scan_out[*] occ_trig_dec}
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V

# SPARE PLACES
# Clusters stay off the passages, the central channel from the SOFT row
# to the top of the APP2/APP3 row, and the pin bands: 20 um of core along
# each edge over the span of its pins, where the pin wires turn and the
# clock roots stand. The channel's mouth in band S takes the clusters that
# reach its middle.
lappend keepouts [list [expr {$x0 + $soft_width}] [expr {$y_soft - $halo}] $x_east [expr {$y_app_low + $app_height + $halo}]]
set edge $SPARE_EDGE_CLEARANCE
set spans [dict create]
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        set box [$pin getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$y < $y0} {
            dict lappend spans south $x
        } elseif {$y > $y1} {
            dict lappend spans north $x
        } elseif {$x < $x0} {
            dict lappend spans west $y
        } else {
            dict lappend spans east $y
        }
    }
}
dict for {side positions} $spans {
    set low [expr {[tcl::mathfunc::min {*}$positions] - $edge}]
    set high [expr {[tcl::mathfunc::max {*}$positions] + $edge}]
    switch $side {
        south { lappend keepouts [list $low $y0 $high [expr {$y0 + $edge}]] }
        north { lappend keepouts [list $low [expr {$y1 - $edge}] $high $y1] }
        west { lappend keepouts [list $x0 $low [expr {$x0 + $edge}] $high] }
        east { lappend keepouts [list [expr {$x1 - $edge}] $low $x1 $high] }
    }
}
place_spare_clusters $keepouts

# CLOCK ROOTS
# The cells at the root of each tree stand side by side in the first row
# over their clock pin and stay there.
set site_dbu [$site getWidth]
set x0_dbu [ord::microns_to_dbu $x0]
set y0_dbu [ord::microns_to_dbu $y0]
foreach {port names} $CLOCK_ROOT_CELLS {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set cells [lmap name $names { $block findInst $name }]
    set width [tcl::mathop::+ {*}[lmap inst $cells { [$inst getMaster] getWidth }]]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}]
    set orientation ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $y0_dbu || [$box xMax] - [$box xMin] < $width} continue
        if {[$box xMin] <= $x + $width && $x <= [$box xMax]} {
            set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
            set orientation [$row getOrient]
        }
    }
    if {$orientation eq ""} { error "no room in the first row over $port for $names" }
    set x [expr {$x0_dbu + int(($x - $x0_dbu) / $site_dbu) * $site_dbu}]
    foreach inst $cells {
        $inst setOrient $orientation
        $inst setLocation $x $y0_dbu
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
}

# CHECKS
check_setup -verbose > $flow_dir/reports/floorplan_constraints.rpt
report_design_area

write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
