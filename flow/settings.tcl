# PLATFORM
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2
set SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set TECH_LEF $PLATFORM_DIR/lef/sg13g2_tech.lef
set SC_LEF $PLATFORM_DIR/lef/sg13g2_stdcell.lef
set LIB_FILES $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set PLACE_SITE CoreSite
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Macro masters by their role in the plan.
set RXBUF_MACRO RM_IHPSG13_2P_512x32_c2_bm_bist
set SOFT_MACRO RM_IHPSG13_1P_512x64_c2_bm_bist
set APP_MACRO RM_IHPSG13_2P_256x32_c2_bm_bist
set CHK_MACRO RM_IHPSG13_1P_64x64_c2_bm_bist

# FLOORPLAN
# Standard cells and macros over the core, and core height over width.
set CORE_UTILIZATION 52
set CORE_ASPECT_RATIO 0.75

# Two rows of margin between core and die give the pin wires room to turn.
set CORE_MARGIN 7.56

# The plan's stack is 1,489 um of macros and bands with 61 um left for the
# keep-outs of the six macro edges that face a band, about 10 um each.
set MACRO_PLACE_HALO 10.0

# Bands S, C and D share the height left by macros and keep-outs as 230,
# 150 and 360 do in the plan.
set BAND_SHARES {230 150 360}

# The central channel between the west and east macro columns carries the
# load path, the check messages and the dec_clk trunk (166 tracks a layer).
set MACRO_CHANNEL 80.0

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

# PLACEMENT
# Signals route on Metal2 to Metal5. Metal1 holds the cell pins and rails.
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5

# Cells fill about 40% of the free rows, and a target of 0.6 keeps them
# near their macros while leaving room for repair and the clock tree.
set PLACE_DENSITY 0.60
