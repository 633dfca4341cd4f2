# PLATFORM
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2
set SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set TECH_LEF $PLATFORM_DIR/lef/sg13g2_tech.lef
set SC_LEF $PLATFORM_DIR/lef/sg13g2_stdcell.lef
set PLACE_SITE CoreSite
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Every stage times the three modes at both corners, func first. Setup
# binds at the slow corner and hold at both: the kit's SRAMs want most hold
# at slow, the flops at fast. The SRAMs' fast views are at -55 C.
set MODES {func shift capture}
set CORNERS {
    slow {stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Macro masters by their role in the plan.
set RXBUF_MACRO RM_IHPSG13_2P_512x32_c2_bm_bist
set SOFT_MACRO RM_IHPSG13_1P_512x64_c2_bm_bist
set APP_MACRO RM_IHPSG13_2P_256x32_c2_bm_bist
set CHK_MACRO RM_IHPSG13_1P_64x64_c2_bm_bist

# FLOORPLAN
# The outline belongs to the block, not to each synthesis: 4,774 sites by
# 455 rows, sized in the plan for 52% of the gated netlist, with two rows
# of margin to the die for the pin wires to turn. A netlist that leaves 52%
# by more than half a point stops the floorplan.
set DIE_AREA {0 0 2326.56 1750.14}
set CORE_AREA {7.68 7.56 2318.88 1742.58}
set CORE_UTILIZATION 52
set CORE_UTILIZATION_TOLERANCE 0.5

# SPARE CELLS
# Each cluster holds the plan's mix for a metal-only fix. Its 42 inputs
# take six tie-low cells, because the library allows eight loads a pin.
set SPARE_CELLS {
    flop  sg13g2_sdfrbpq_1 2
    inv   sg13g2_inv_2     4
    buf   sg13g2_buf_2     2
    nand2 sg13g2_nand2_1   3
    nor2  sg13g2_nor2_1    3
    a21oi sg13g2_a21oi_1   1
    o21ai sg13g2_o21ai_1   1
    mux2  sg13g2_mux2_1    2
    xor2  sg13g2_xor2_1    1
    tiehi sg13g2_tiehi     1
    tielo sg13g2_tielo     6
}
set SPARE_PATTERN {^spare_c[0-9]+_}
set SPARE_TIE_FANOUT 8
set SPARE_ROWS 4

# Every placed cell has a whole cluster within 200 um, Manhattan. The
# cover of the free rows needs the count below on this outline. Clusters
# keep out of the 20 um pin band along each edge.
set SPARE_DISTANCE 200
set SPARE_CLUSTERS 114
set SPARE_EDGE_CLEARANCE 20.0

# The plan's stack is 1,489 um of macros and bands with 61 um left for the
# keep-outs of the six macro edges that face a band, about 10 um each.
set MACRO_PLACE_HALO 10.0

# SOFT and CHK stand back to back, but the kit's layouts carry Metal2 and
# n-well up to their edges, so abutted they break M2.b and NW.b1. The gap
# covers the widest of those rules (1.8 um of p-well between n-wells) with
# room for rounding to the placement grid.
set MACRO_JOINT 2.0

# Bands S, C and D share the height left by macros and keep-outs as 230,
# 150 and 360 do in the plan.
set BAND_SHARES {230 150 360}

# The central channel between the west and east macro columns carries the
# load path, the check messages and the dec_clk trunk (166 tracks a layer).
set MACRO_CHANNEL 80.0

# The OCC gate and mux of each fast clock, and the hclk test mux, stand by
# the pin of their clock. rx_clk enters west of RXBUF, by its own domain.
set CLOCK_ROOT_CELLS {
    dec_clk {u_clk.u_occ_dec.u_gate.u_cell u_clk.u_occ_dec.u_mux.u_cell}
    rx_clk {u_clk.u_occ_rx.u_gate.u_cell u_clk.u_occ_rx.u_mux.u_cell}
    hclk {u_clk.u_hclk_mux.u_cell}
}

set IO_PLACER_H Metal3
set IO_PLACER_V Metal2

# POWER GRID
# Metal1 rails along the rows, TopMetal1 straps over the whole block as its
# supply pins, and Metal5 straps over each SRAM across its Metal4 pins.
# The rails match the cells' own supply pins.
set PDN_RAIL_WIDTH 0.44

# A strap pair every 75.6 um (20 rows' height) leaves no rail more than
# 38 um from a feed, which keeps its static drop far below 1%.
set PDN_TOP_WIDTH 2.2
set PDN_TOP_PITCH 75.6
set PDN_TOP_OFFSET 13.6

# At a 20 um pitch every SRAM, CHK (64 um high) included, gets at least
# three straps of each net across both its VDD! and VDDARRAY! pins.
set PDN_MACRO_WIDTH 1.8
set PDN_MACRO_PITCH 20.0
set PDN_MACRO_OFFSET 5.0

# SCAN
# Every register but the OCC control takes its scan twin. The OCC
# registers count the capture pulses and stay off the chains.
set SCAN_TWINS {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set SCAN_EXCLUDE {u_clk.u_occ_*}
set SCAN_CHAINS 8

# Chains run through the receive tree first and the hclk tree last, each
# tree named by the driver of its root. A register behind a clock gate
# belongs to the tree that clocks the gate. Every change of tree then goes in
# a direction that the crossing constraints already bound in func and
# capture (rx_clk to dec_clk, dec_clk to hclk).
set SCAN_TREE_ORDER {u_clk.u_occ_rx.* u_clk.u_occ_dec.* u_clk.u_hclk_mux.*}
set SCAN_GATE_CELL sg13g2_slgcp_1

# A lockup latch, open while the clock of the cell before it is low, joins
# two clock trees in one chain. Its reset is tied off.
set SCAN_LOCKUP_CELL sg13g2_dllrq_1
set SCAN_TIE_CELL sg13g2_tiehi
set SCAN_TIE_PIN L_HI

# The enable tree keeps to the library's fanout limit of 8.
set SCAN_ENABLE_BUFFER sg13g2_buf_4
set SCAN_ENABLE_FANOUT 8

# PLACEMENT
# Signals route on Metal2 to Metal5. Metal1 holds the cell pins and rails.
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5

# Cells fill about 40% of the free rows, and a target of 0.6 keeps them
# near their macros while leaving room for repair and the clock tree.
set PLACE_DENSITY 0.60

# CLOCK TREES
# Leaves take at most eight sinks, the library's fanout limit. The routed
# dec_clk tree showed 0.43 ns more skew than the builder's estimate, so
# the bound is a quarter of the 0.6 ns allowed to each domain. A slew aim
# of 0.15 ns gives the leaves drivers strong enough to keep the insertion
# delay within 2.7 ns.
set CTS_CLUSTER_SIZE 8
set CTS_MAX_SKEW 0.15
set CTS_MAX_SLEW 0.15

# The tree takes every buffer and inverter but sg13g2_inv_1. Behind a clock
# gate the builder began subtrees with it at 0.17 ns slew, and these set
# the latest dec_clk registers, 2.74 ns from scan_clk at placement. With
# the _1 buffer left out as well, the hclk trunk was built of weak
# inverter stages and its scan_clk branch came 0.3 ns later.
set CTS_CELLS {
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
}

# The SOFT and RXBUF clock pins are taken from the tree about 0.25 ns ahead
# of their read registers, which gives the reads that much of the period.
set SRAM_READ_SKEW 0.25
set SRAM_READ_WINDOW 0.08

# TIMING REPAIR
# Repairs keep a tenth of each slew and load limit in hand for the
# difference between estimated and extracted wires.
set SETUP_MARGIN 0.0
set HOLD_MARGIN 0.05

# Repair before routing places cells only where the estimated wires miss
# this target, and the ECO stage finishes hold on extracted wires. Cells
# land past their target by part of a delay cell, so at the final margin
# the ECO stage still adds under one cell in twenty.
set HOLD_MARGIN_PRE 0.05

# Extra hold uncertainty on the SRAM clock pins, by corner, over the
# constraints' own. Before routing it covers the rise of the kit's SRAM
# hold time with the clock slew between the tree and the final layout,
# which falls at every macro but APP3 and RXBUF at slow. On extracted wires
# it covers the difference between our extraction and timing and
# sign-off's at those inputs.
set HOLD_UNCERTAINTY 0.05
set SRAM_HOLD_EXTRA_PRE {slow 0.002 fast 0.000}
set SRAM_HOLD_EXTRA_ECO {slow 0.025 fast 0.007}

set SLEW_MARGIN 10
set CAP_MARGIN 10

# ROUTING
# Share of each layer that global routing leaves to detailed routing. Most
# is kept on Metal2 and Metal3, which carry the pin access. Metal2 keeps no
# more than half, because the passages through the macro rows, which have
# no pins, cross them on Metal2 and Metal4 alone.
set ROUTING_LAYER_ADJUSTMENTS {Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Inputs that switch keep a buffer of their own at the port. Clocks start
# their trees at the pin, and test_mode and scan_en are constant in every
# mode.
set PORT_BUFFER sg13g2_buf_2
set UNBUFFERED_PORTS {dec_clk rx_clk hclk scan_clk test_mode scan_en}

# Routed wires are extracted with the rules that sign-off uses. Sign-off
# times the slow corner with 12% more capacitance than its extraction and
# the fast corner with 12% less. On the release 2.0 layout our extraction
# gave a net 7% more capacitance than sign-off's (median over 55,076 nets),
# so the corners scale ours by 1.12 and 0.88 of 0.933.
set EXTRACTION_RULES IHP_rcx_patterns.rules
set EXTRACTION_CAP_SCALE {slow 1.045 fast 0.821}

# Diodes go on every net that comes within 30% of an antenna limit.
set ANTENNA_CELL sg13g2_antennanp
set ANTENNA_MARGIN 30

# FILL
# Decap cells fill every gap of four sites or more and plain fill the rest.
# The filler placement takes the widest cell first, so no plain fill is
# wider than the narrowest decap. Fill goes in before each detailed route,
# which then sees the decaps' Metal1.
set DECAP_CELLS {sg13g2_decap_8 sg13g2_decap_4}
set FILL_CELLS {sg13g2_fill_2 sg13g2_fill_1}
