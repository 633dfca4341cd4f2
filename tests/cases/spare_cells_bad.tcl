set SPARE_CELLS {
    flop  sg13g2_sdfrbpq_1 1
    nand2 sg13g2_nand2_1   1
    tiehi sg13g2_tiehi     1
    tielo sg13g2_tielo     1
}
