First routed layout
===================

The first layout through detailed routing and GDS ran on the RTL of commit
877ee58 with the flow that commit 969cee7 took in, and went through a
full sign-off run. Both the flow and sign-off timed all three modes at
both corners.

Flow figures
------------

=====================  ==========  ==========  ============  =====================
stage                  WNS (ns)    TNS (ns)    hold (ns)     other
=====================  ==========  ==========  ============  =====================
placement              -4.64       -4.64
clock trees            -3.11       -3.11       0.06          1,423 hold buffers
global route           -2.84       -2.84       0.06          overflow 3 tracks
detailed route                                               0 router violations
=====================  ==========  ==========  ============  =====================

Every figure above is set by ``hresetn`` to ``ahb_hreadyout``. Design
area after routing was 2,324,616 um2, 54% of the core.

Sign-off
--------

Sign-off failed or could not run these checks:

* slack: only ``hresetn`` to ``ahb_hreadyout``, -2.77 ns at slow in func.
  This is the RTL path of the first synthesis.
* parasitics, rtl, structure, equiv, crossings: the netlist could not be
  read, because the scan enable tree named a buffer and a net alike::

      ERROR: Cannot add cell `\scan_en_0_0' because a signal with the same name was already created

* drc: 2,580 markers of M2.b (Metal2 space) on the line y = 745.13 um,
  and 516 of NW.b1 (1.8 um of p-well between n-wells of different nets)
  from y 599 to 764 um. Both lie where SOFT0/1 and CHK0/1 abut.
* bench, coverage, mutants, gatesim, power, ir: commit 877ee58 had no
  top-level testbench yet.

Routing, antenna, placement, grid, macros, clocks, constrained, sdc,
exceptions, electrical, corners and LVS passed. Every hold check passed,
the narrowest at 11 ps in capture at the fast corner, from
``u_dec.u_writeback.write_data[2]`` into APP0.

Fixes
-----

* The buffers of the scan enable tree take names of their own
  (``scan_en_buffer_*``).
* SOFT and CHK stand 2 um apart (``MACRO_JOINT``), enough for NW.b1 and
  M2.b between the kit's layouts.
* The SRAM clock pins take 0.1 ns more hold uncertainty in the flow, so
  that their inputs keep a margin (``SRAM_HOLD_UNCERTAINTY``).
