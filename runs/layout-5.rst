Gap between SOFT and CHK
========================

Sign-off's DRC of the first layout passed, since it leaves the inside of
the kit's SRAMs out, but the deck's own report held 2,580 markers of
M2.b on the line y = 745.13 um and 516 of NW.b1 from y 599 to 764 um::

    back.lyrdb   M2.b   2580   (0.2 x 0.05 um, at y 745.13 to 745.18)
    wells.lyrdb  NW.b1   516   (1.66 um wide, y 599.3 to 764.1)

Both lie on the joint where SOFT0/1 abut CHK0/1. The kit's layouts carry
Metal2 to 25 nm from their edges and n-well close to them, so two macros
placed edge to edge put Metal2 50 nm apart and join n-wells of different
nets. A chip that checks its full GDS would see these.

SOFT and CHK now stand 2 um apart (``MACRO_JOINT``), which covers the
widest of the two rules, 1.8 um of p-well between n-wells, with room for
rounding to the placement grid. The bands lose the 2 um. The floorplan
check takes the joint from the settings.

=================================  ===========  ===========
figure                             layout-4     layout-5
=================================  ===========  ===========
setup WNS at global route (ns)     1.09         1.05
hold at global route (ns)          0.06         0.06
overflow (tracks)                  5            42
dec_clk insertion, func (ns)       not taken    2.042
dec_clk skew (ns)                  not taken    0.137
design area (um2)                  2,334,387    2,328,632
=================================  ===========  ===========

The clock figures are at slow with the pattern rules scaled by 1.12. The
shift of 2 um moved enough cells that the overflow at the mouth of the
APP2/APP3 channel rose to 42 tracks on 35 edges. All of them still have
free tracks, and detailed routing ended with no violation. The DRC of
this layout is judged in the next full sign-off run.
