Hold margin at the SRAM inputs
==============================

The first layout's sign-off met every hold check, but the narrowest by
11 ps, in capture at the fast corner from ``u_dec.u_writeback.write_data[2]``
into APP0. The kit's SRAMs ask for 0.85 to 1.0 ns of hold at slow and
about 0.34 ns at fast, rising with the clock slew at the macro, so a
small change in the tree or the wires moves these checks most.

The flow now gives the SRAM clock pins a hold uncertainty of 0.15 ns in
every mode, 0.1 ns more than the constraints (``SRAM_HOLD_UNCERTAINTY``).
Repair then keeps that margin at the SRAM inputs alone. Sign-off reads
the constraints as written.

=======================================  ===========  ===========
figure                                   layout-3     layout-4
=======================================  ===========  ===========
worst SRAM input hold, capture, fast     0.06 ns      0.16 ns
hold buffers                             2,174        2,309
setup WNS at global route (ns)           1.09         1.09
overflow (tracks)                        9            5
design area (um2)                        2,335,169    2,334,387
=======================================  ===========  ===========

The SRAM hold figures are at global route with the SDC's uncertainty
alone. The 135 more hold buffers cost under 1,000 um2.
