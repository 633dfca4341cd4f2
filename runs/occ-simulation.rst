OCC simulation
==============

Each fast clock has an OCC at the root of its tree. In capture it opens its
clock gate for two cycles of the functional clock per trigger, and in shift
its mux passes ``scan_clk``. The OCC testbench drives both OCCs and the
``hclk`` test mux from the frozen RTL with the kit's cell models. It runs a
functional window, enters test mode, and then alternates shifts and capture
procedures. Each OCC gets five triggers (one, three and one in three
procedures), and a stray trigger during one shift must be ignored. The bench
ends in a second functional window.

The bench used to report only a pass or the first error, so it now prints
the count of every trigger, the narrowest high and low phase of each root
in capture, and how each shift after a capture follows ``scan_clk``. A
root that misses a ``scan_clk`` edge in shift is now an error, in addition
to the existing checks of counts, phases and pulse spacing.

Results
-------

``make occ-sim`` passed on the frozen RTL with the extended bench.

=======================================  ===============  ===============
figure                                   ``dec_clk``      ``rx_clk``
=======================================  ===============  ===============
triggers                                 5                5
pulses per trigger                       2, 2, 2, 2, 2    2, 2, 2, 2, 2
narrowest high phase in capture (ns)     4.3475           10.0000
narrowest low phase in capture (ns)      4.3475           10.0000
half of the functional period (ns)       4.3475           10.0000
shifts after a capture on ``scan_clk``   5 of 5           5 of 5
``scan_clk`` edges passed in them        72 of 72         72 of 72
largest lag behind ``scan_clk`` (ns)     0                0
=======================================  ===============  ===============

From the log::

    OCC capture at 5600.0 ns: dec_clk_root gave 2 pulses for the trigger
    OCC return at 7640.0 ns: dec_clk_root 20 and rx_clk_root 20 of 20 scan_clk edges, lag 0.0000 and 0.0000 ns
    OCC dec_clk pulses per trigger: 2 2 2 2 2 (expected 2)
    OCC dec_clk narrowest capture pulse: high 4.3475 ns, low 4.3475 ns, half period 4.3475 ns
    OCC dec_clk return to scan_clk: 5 of 5 shifts after a capture passed every scan_clk edge, largest lag 0.0000 ns
    OCC rx_clk pulses per trigger: 2 2 2 2 2 (expected 2)
    OCC rx_clk narrowest capture pulse: high 10.0000 ns, low 10.0000 ns, half period 10.0000 ns
    OCC rx_clk return to scan_clk: 5 of 5 shifts after a capture passed every scan_clk edge, largest lag 0.0000 ns
    BENCH PASS

Bad inputs
----------

The plusarg ``+occ_pulses=3`` makes the bench expect three pulses a
trigger. ``make occ-sim-three-pulses`` runs it on the good RTL and passes
only when the bench fails on the per-trigger count, which it did::

    ERROR 28000000: capture dec_clk_root per trigger: 2 rising edges, expected 3
    FAIL  occ-sim  ERROR 28000000: capture dec_clk_root per trigger: 2 rising edges, expected 3 (17 errors), exit 1

The OCC case among the bad inputs, which opens the gate for three pulses,
is still refused with the extended bench (``3 rising edges, expected 2``).

Not checked
-----------

* The run is at zero delay, so the phases equal half of each period by
  construction. Widths through the routed gate and mux, with their delays,
  are left to timing (the minimum pulse width reports of sign-off).
* Only the order of events that the bench drives is covered. A change of
  ``test_mode`` while ``hclk`` runs, which the plan forbids, is not tried.
