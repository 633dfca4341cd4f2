Global route through the SOFT/CHK channel
=========================================

The clean-checkout run of commit e556d98 (``layout-6``) routed globally
with 8 tracks of overflow on 8 edges, in two places of the central
channel: the top of CHK0/CHK1 (y 799 to 814 um) and the top of
APP2/APP3 (y 1,159 to 1,166 um)::

    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
    bbox = (792.0000, 799.2000) - (799.2000, 806.4000) on Layer -
    bbox = (792.0000, 1159.2000) - (799.2000, 1166.4000) on Layer -

The first place is the mouth of the channel beside SOFT and CHK, where
bands S and C exchange the load path and the check messages and where
global placement had put cells in the channel rows. The second is the
mouth of the APP2/APP3 gap that ``grt-passages`` had already cleared of
cells. Both carry vertical wires on Metal2 and Metal4 alone, and global
routing held back 65% of Metal2 everywhere for pin access, although the
passages have no pins.

We made two changes, each tried at global route on the same netlist
(RTL of commit e556d98):

* The soft placement blockage now also covers the channel beside SOFT
  and CHK.
* Global routing holds back half of Metal2 in place of 65%.

=====================================  ========  =========  ===============
run                                    overflow  WNS (ns)   area (um2)
=====================================  ========  =========  ===============
layout-6 (before)                      8         1.12       2,349,993
channel blocked                        2         1.06       2,341,859
channel blocked, Metal2 held back 0.5  0         1.06       2,341,877
=====================================  ========  =========  ===============

With both the global route ends with no overflow, and the repair after
it leaves none either. Detailed routing of this state is ``layout-7``.
