Full sign-off on the fixed outline and the 8-lane limits
========================================================

``make -k signoff`` ran in the working tree at commit 0d1391c, the first
layout on the fixed outline (4,990 sites by 476 rows) with the limits
rewritten for 8 lanes, the 0.30 ns clock-path transition limit and
``scan_en`` timed in capture. The flow took 4 minutes from synthesis to GDS
and sign-off 57 minutes on 8 threads.

Sign-off passed 27 checks, among them slack (57 of 57), clocks, electrical,
drc, lvs, antenna, ir, power, gatesim, coverage and mutants, and ended in
SIGNOFF FAIL on three:

::

    OPEN  rtl          5 of 6 items passed, 2877 s
            fail registers: 64 of 13752 registers' next states differ from the RTL: u_rx.line_erase[0], ...
    ERROR goals        2 of 3 items passed, 0 s
            error bench_capacity_two_iterations_mbps: this run measured no figure bench_capacity_two_iterations_mbps
    FAIL  record       13 of 17 items passed, 0 s
            fail excepted_endpoints: 84610, recorded as 57132 (within 0.02)

=================================  ==============  ==============
figure                             layout-8        layout-9
=================================  ==============  ==============
setup slack, worst                 1.099 ns        1.064 ns
hold slack, worst                  0.068 ns        0.068 ns
power                              86.7 mW         88.8 mW
die area                           4,372,850 um2   4,373,720 um2
cell area                          1,407,047 um2   1,411,800 um2
timed endpoints                    126,371         140,110
exceptions                         22              24
=================================  ==============  ==============

Causes and fixes
----------------

* ``rtl``: the 64 registers are the delay line's start and erase flags and
  the RXBUF packing register that reads them. Yosys reads a one-bit unpacked
  array ``[0:15]`` as a vector whose bit 0 is element 15, and synthesis
  names each element's register by its index, so ``line_sof[0]`` named
  different registers on the two sides. The layout-8 record blamed the
  part-select that commit 4673f53 replaced; that change was needed for the
  mutant check but did not touch this failure. Both arrays are packed
  vectors since commit 9dbe1eb, with the same index on both sides.
* ``goals``: the bench of this tree did not yet have the ``line_rate``
  run, which prints the two-iteration capacity. It was added with the
  ``depths`` and ``fades`` runs folded into one.
* ``record``: capture now times ``scan_en`` and its tree (two more
  exceptions, 14,000 more timed endpoints), so the recorded figures of
  layout-8 no longer apply. The next full run records them again.

The own clock-slew check could not read the clock-path limit, which the SDC
took from a Tcl dictionary, and failed in every mode. The SDC now states it
as one plain value on all clocks. The own clock checks passed on this
layout: the worst skew is 0.122 ns (``dec_clk``, func, slow) and the worst
insertion from the pin 1.807 ns, against 0.6 and 2.7 ns. Scan shift,
balance (1,717 cells on every chain), OCC and four-state reset checks
passed.
