set SPARE_CELLS {
    inv   sg13g2_inv_2     2
    tielo sg13g2_tielo     1
}
