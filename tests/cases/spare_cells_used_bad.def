# Written by hand for the spare-cell check with a list of spares in use, with clusters of three cells:
# spare_c000_inv_0 is wired as listed, spare_c001_inv_0 drives u_load2 besides its listed load, and
# spare_c002_inv_1, which is not listed, has left its tie for n_a. u_far stands over 500 um from c002,
# the one cluster left whole.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_cells_used_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 300000 ) ;
COMPONENTS 14 ;
    - spare_c000_inv_0 sg13g2_inv_2 + FIXED ( 20160 18900 ) N ;
    - spare_c000_inv_1 sg13g2_inv_2 + FIXED ( 22080 18900 ) N ;
    - spare_c000_tielo_0 sg13g2_tielo + FIXED ( 24000 18900 ) N ;
    - spare_c001_inv_0 sg13g2_inv_2 + FIXED ( 300480 18900 ) N ;
    - spare_c001_inv_1 sg13g2_inv_2 + FIXED ( 302400 18900 ) N ;
    - spare_c001_tielo_0 sg13g2_tielo + FIXED ( 304320 18900 ) N ;
    - spare_c002_inv_0 sg13g2_inv_2 + FIXED ( 20160 151200 ) N ;
    - spare_c002_inv_1 sg13g2_inv_2 + FIXED ( 22080 151200 ) N ;
    - spare_c002_tielo_0 sg13g2_tielo + FIXED ( 24000 151200 ) N ;
    - u_src sg13g2_inv_1 + PLACED ( 100320 90720 ) N ;
    - u_load0 sg13g2_inv_1 + PLACED ( 120000 90720 ) N ;
    - u_load1 sg13g2_inv_1 + PLACED ( 340320 18900 ) N ;
    - u_load2 sg13g2_inv_1 + PLACED ( 360000 18900 ) N ;
    - u_far sg13g2_inv_1 + PLACED ( 560160 170100 ) N ;
END COMPONENTS
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 100000 0 ) N ;
    - b + NET b + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 340000 0 ) N ;
    - c + NET c + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 360000 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 560000 0 ) N ;
END PINS
NETS 11 ;
    - spare_c000_low_0 ( spare_c000_tielo_0 L_LO ) ( spare_c000_inv_1 A ) + USE SIGNAL ;
    - spare_c001_low_0 ( spare_c001_tielo_0 L_LO ) ( spare_c001_inv_1 A ) + USE SIGNAL ;
    - spare_c002_low_0 ( spare_c002_tielo_0 L_LO ) ( spare_c002_inv_0 A ) + USE SIGNAL ;
    - a ( PIN a ) ( u_src A ) + USE SIGNAL ;
    - n_a ( u_src Y ) ( spare_c000_inv_0 A ) ( spare_c002_inv_1 A ) + USE SIGNAL ;
    - n_eco0 ( spare_c000_inv_0 Y ) ( u_load0 A ) + USE SIGNAL ;
    - n_b ( u_load0 Y ) ( spare_c001_inv_0 A ) + USE SIGNAL ;
    - n_eco1 ( spare_c001_inv_0 Y ) ( u_load1 A ) ( u_load2 A ) + USE SIGNAL ;
    - b ( u_load1 Y ) ( PIN b ) + USE SIGNAL ;
    - c ( u_load2 Y ) ( PIN c ) + USE SIGNAL ;
    - d ( PIN d ) ( u_far A ) + USE SIGNAL ;
END NETS
END DESIGN
