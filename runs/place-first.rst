First placement
===============

The first placement ran at commit 7eb88f1 on the 16-lane netlist (66,404
cells, 61,070 of them logic), before scan, with the floorplan, power grid
and placement scripts of that commit. Timing is the placement estimate
with ideal clocks in func at the slow corner.

Results
-------

===========  ==========  ====================================================
group        slack (ns)  worst endpoint
===========  ==========  ====================================================
path delay   -4.04       ``ahb_hreadyout`` from ``hresetn``
dec_clk      0.96        ``u_out.data[448]``
hclk         5.17        ``ahb_hrdata[15]``
rx_clk       9.68        ``u_rx.sample_captured[0]``
===========  ==========  ====================================================

Report lines::

    worst slack max -4.04
    ahb_hreadyout (output)                 -2.00    2.04   -4.04 (VIOLATED)
    u_out.data[448]$_DFFE_PP0P_/D (sg13g2_dfrbpq_1)    8.18    7.22    0.96 (MET)
    Design area 2150635 um^2 53% utilization.

The one failing path is the reset pin to ``ahb_hreadyout`` of the first
synthesis. It is bounded like every asynchronous input, so no placement
can meet it, and it went back to the RTL. Every clocked path met, with
0.96 ns left on ``dec_clk``. Repair added 601 buffers, and 248 SRAM
outputs (``A_DOUT``) stayed over the capacitance limit less its margin.

This run decided that placement can go on to the clock trees without
changing the floorplan, and that the only open path is in the RTL.
