Routing with the channel blocked and the ECO stage
==================================================

The seventh layout ran the RTL of commit e556d98 with the flow of commit
bda0877: the channel beside SOFT and CHK kept free of cells, half of
Metal2 held back in global routing (run record grt-channel), and the new ECO
stage on the routed database.

=====================  ==========  ==========  ============  =====================
stage                  WNS (ns)    TNS (ns)    hold (ns)     other
=====================  ==========  ==========  ============  =====================
global route           1.06        0           0.05          no overflow
detailed route                                               0 router violations
before the ECO         1.12        0           -0.00         extracted wires
after the ECO                                                0 router violations
=====================  ==========  ==========  ============  =====================

Timed on the extracted wires, a few hold ends fell just below the
0.05 ns margin that repair keeps, and one at zero. The ECO stage added
278 hold buffers, routed the changed nets again and ended with no router
violation and no antenna fault. Design area after the ECO was
2,343,938 um2, 54% of the core.
