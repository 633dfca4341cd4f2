VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN madura_ldec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 20 ;
    - u_chain0.first sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_chain1.first sg13g2_sdfrbpq_1 + PLACED ( 10000 0 ) N ;
    - u_chain2.first sg13g2_sdfrbpq_1 + PLACED ( 20000 0 ) N ;
    - u_chain3.first sg13g2_sdfrbpq_1 + PLACED ( 30000 0 ) N ;
    - u_chain4.first sg13g2_sdfrbpq_1 + PLACED ( 40000 0 ) N ;
    - u_chain5.first sg13g2_sdfrbpq_1 + PLACED ( 50000 0 ) N ;
    - u_chain6.first sg13g2_sdfrbpq_1 + PLACED ( 60000 0 ) N ;
    - u_chain7.first sg13g2_sdfrbpq_1 + PLACED ( 70000 0 ) N ;
    - u_chain0.last sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) N ;
    - u_chain1.last sg13g2_sdfrbpq_1 + PLACED ( 10000 3780 ) N ;
    - u_chain2.last sg13g2_sdfrbpq_1 + PLACED ( 20000 3780 ) N ;
    - u_chain3.last sg13g2_sdfrbpq_1 + PLACED ( 30000 3780 ) N ;
    - u_chain4.last sg13g2_sdfrbpq_1 + PLACED ( 40000 3780 ) N ;
    - u_chain5.last sg13g2_sdfrbpq_1 + PLACED ( 50000 3780 ) N ;
    - u_chain6.last sg13g2_sdfrbpq_1 + PLACED ( 60000 3780 ) N ;
    - u_chain7.last sg13g2_sdfrbpq_1 + PLACED ( 70000 3780 ) N ;
    - u_regs.stray_reg sg13g2_sdfrbpq_1 + PLACED ( 80000 0 ) N ;
    - spare_c000_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 80000 7560 ) N ;
    - spare_c000_tielo_0 sg13g2_tielo + FIXED ( 96960 7560 ) N ;
    - u_root sg13g2_mux2_1 + PLACED ( 50000 50000 ) N ;
END COMPONENTS
NETS 27 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0.first SCD ) + USE SIGNAL ;
    - chain0_q ( u_chain0.first Q ) ( u_chain0.last SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_chain0.last Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1.first SCD ) + USE SIGNAL ;
    - chain1_q ( u_chain1.first Q ) ( u_chain1.last SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_chain1.last Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2.first SCD ) + USE SIGNAL ;
    - chain2_q ( u_chain2.first Q ) ( u_chain2.last SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_chain2.last Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3.first SCD ) + USE SIGNAL ;
    - chain3_q ( u_chain3.first Q ) ( u_chain3.last SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_chain3.last Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain4.first SCD ) + USE SIGNAL ;
    - chain4_q ( u_chain4.first Q ) ( u_chain4.last SCD ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_chain4.last Q ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain5.first SCD ) + USE SIGNAL ;
    - chain5_q ( u_chain5.first Q ) ( u_chain5.last SCD ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_chain5.last Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain6.first SCD ) + USE SIGNAL ;
    - chain6_q ( u_chain6.first Q ) ( u_chain6.last SCD ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_chain6.last Q ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain7.first SCD ) + USE SIGNAL ;
    - chain7_q ( u_chain7.first Q ) ( u_chain7.last SCD ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_chain7.last Q ) + USE SIGNAL ;
    - stray_q ( u_regs.stray_reg Q ) ( u_regs.stray_reg SCD ) + USE SIGNAL ;
    - spare_c000_low_0 ( spare_c000_tielo_0 L_LO ) ( spare_c000_flop_0 CLK ) ( spare_c000_flop_0 D ) ( spare_c000_flop_0 RESET_B ) ( spare_c000_flop_0 SCD ) ( spare_c000_flop_0 SCE ) + USE SIGNAL ;
    - clock ( u_root X ) ( u_chain0.first CLK ) ( u_chain0.last CLK ) ( u_chain1.first CLK ) ( u_chain1.last CLK ) ( u_chain2.first CLK ) ( u_chain2.last CLK ) ( u_chain3.first CLK ) ( u_chain3.last CLK ) ( u_chain4.first CLK ) ( u_chain4.last CLK ) ( u_chain5.first CLK ) ( u_chain5.last CLK ) ( u_chain6.first CLK ) ( u_chain6.last CLK ) ( u_chain7.first CLK ) ( u_chain7.last CLK ) ( u_regs.stray_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
