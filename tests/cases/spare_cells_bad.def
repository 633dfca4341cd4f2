# Written by hand for the spare-cell check, with clusters of four cells: c001 lacks its nand2 and ties
# two flop inputs to c000, whose tie net then has nine loads, c002 has a placed nand2 that drives u_far,
# and u_far stands over 500 um from the whole clusters c000 and c002.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1800000 300000 ) ;
COMPONENTS 15 ;
    - spare_c000_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 20160 18900 ) N ;
    - spare_c000_nand2_0 sg13g2_nand2_1 + FIXED ( 37440 18900 ) N ;
    - spare_c000_tiehi_0 sg13g2_tiehi + FIXED ( 20160 22680 ) FS ;
    - spare_c000_tielo_0 sg13g2_tielo + FIXED ( 22080 22680 ) FS ;
    - spare_c001_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 400320 18900 ) N ;
    - spare_c001_tiehi_0 sg13g2_tiehi + FIXED ( 400320 22680 ) FS ;
    - spare_c001_tielo_0 sg13g2_tielo + FIXED ( 402240 22680 ) FS ;
    - spare_c002_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 20160 151200 ) N ;
    - spare_c002_nand2_0 sg13g2_nand2_1 + PLACED ( 37440 151200 ) N ;
    - spare_c002_tiehi_0 sg13g2_tiehi + FIXED ( 20160 154980 ) FS ;
    - spare_c002_tielo_0 sg13g2_tielo + FIXED ( 22080 154980 ) FS ;
    - u_near sg13g2_inv_1 + PLACED ( 120000 90720 ) N ;
    - u_far sg13g2_inv_1 + PLACED ( 560160 170100 ) N ;
    - u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1000000 200000 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1700160 18900 ) N ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 120000 0 ) N ;
    - b + NET b + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 130000 0 ) N ;
    - c + NET c + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 560000 0 ) N ;
END PINS
NETS 7 ;
    - spare_c000_low_0 ( spare_c000_tielo_0 L_LO ) ( spare_c000_flop_0 CLK ) ( spare_c000_flop_0 D ) ( spare_c000_flop_0 RESET_B )
      ( spare_c000_flop_0 SCD ) ( spare_c000_flop_0 SCE ) ( spare_c000_nand2_0 A ) ( spare_c000_nand2_0 B )
      ( spare_c001_flop_0 D ) ( spare_c001_flop_0 SCD ) + USE SIGNAL ;
    - spare_c001_low_0 ( spare_c001_tielo_0 L_LO ) ( spare_c001_flop_0 CLK ) ( spare_c001_flop_0 RESET_B ) ( spare_c001_flop_0 SCE ) + USE SIGNAL ;
    - spare_c002_low_0 ( spare_c002_tielo_0 L_LO ) ( spare_c002_flop_0 CLK ) ( spare_c002_flop_0 D ) ( spare_c002_flop_0 RESET_B )
      ( spare_c002_flop_0 SCD ) ( spare_c002_flop_0 SCE ) ( spare_c002_nand2_0 A ) ( spare_c002_nand2_0 B ) + USE SIGNAL ;
    - n_far ( spare_c002_nand2_0 Y ) ( u_far A ) + USE SIGNAL ;
    - a ( PIN a ) ( u_near A ) + USE SIGNAL ;
    - b ( u_near Y ) ( PIN b ) + USE SIGNAL ;
    - c ( u_far Y ) ( PIN c ) + USE SIGNAL ;
END NETS
END DESIGN
