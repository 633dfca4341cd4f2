First layouts of the gated netlist
==================================

The gated RTL (574 clock gates, plan section "Clock gating") was laid out
on 8 threads, first on a trial outline sized for the netlist before the
output, register, statistics and receive units were gated, and then on the
outline derived from the whole gated netlist. Each layout took about four
minutes from synthesis to GDS, and the clock-tree stage about two.

Trial outline
-------------

The first placement stopped in the scan stitcher::

    Error: place.tcl, 13 u_comb.u_gate_codeword.u_cell takes its test enable from net4673, driven by rebuffer4673

Timing-driven global placement had put 101 buffers and inverter pairs on
``scan_en``, which now reaches the gates' ``SCE`` pins from the RTL. The
stitcher now takes them out before it builds the scan enable tree, with the
gates' pins after the scan cells, and stops if a pin would take ``scan_en``
inverted. The chain tracer then failed 5,222 times, for example::

    chain 0 passes from the tree of u_comb.u_stage.g_chain[3].u_gate.u_cell to that of u_comb.u_stage.g_chain[19].u_gate.u_cell at u_comb.u_stage.chain[1][3][17]$_DFF_PP0_ without a lockup latch

It named a tree by the first cell above a clock pin that is not a buffer,
which is now a gate. It climbs through the gates to the domain's root, as
the stitcher does (review row C2). The stitch then made 8 chains of 1,717
cells with 2 lockup latches, as in release 1.0.

On the placed tree the skew stayed small, because the tree builder balances
the free-running branches against the gated ones, but the insertion delay
in shift was close to the limit:

======================================  =========  ==========  ==========
dec_clk at slow, placement estimate     func       shift       skew
======================================  =========  ==========  ==========
trial, ``scan_clk`` at x 1,554          2.409 ns   2.640 ns    0.171 ns
trial, ``scan_clk`` beside ``dec_clk``  2.293 ns   2.414 ns    0.184 ns
======================================  =========  ==========  ==========

In shift every tree counts from the ``scan_clk`` pin, which the pin placer
had put 700 um east of the ``dec_clk`` OCC. The ``scan_clk`` tree builds up
to its three roots and balances them, so its branch to the deepest tree
sets the shift insertion of every domain. ``scan_clk`` now has a pin region
of its own just west of ``dec_clk``, which took 0.23 ns off the shift
insertion. A tree built with ``-clone_clock_gates`` on the same placement
came out identical, with no gate copied, and was not kept.

Derived outline
---------------

On the outline of 4,774 sites by 455 rows (51.95% at the floorplan) the
placed tree read as below, and the same figures on the routed layout, from
extracted parasitics, come from the own clock checks run in the working
tree at commit 490ab53.

=================  =================  =================  ==================
slow corner        placed, insertion  routed, insertion  routed, skew
=================  =================  =================  ==================
dec_clk            2.543 ns (shift)   2.462 ns (shift)   0.241 ns
dec_clk OCC regs   2.291 ns           2.223 ns           0.001 ns
hclk               2.407 ns (shift)   2.274 ns (shift)   0.093 ns
rx_clk             2.431 ns (shift)   2.298 ns (shift)   0.164 ns
=================  =================  =================  ==================

The worst clock-path transition on the routed layout is 0.235 ns (rx_clk,
slow), under the 0.30 ns limit at every one of the tree's pins, gates
included. Global route left an overflow of 6 tracks that detailed routing
cleared, with no DRC violation. ``signoff run --only slack,electrical,clocks``
and ``--only power`` on this layout passed, with setup +1.120 ns, hold
+0.063 ns and 34.5 mW.

=========================  ==================  ==================
figure                     release 1.0         layout-11
=========================  ==================  ==================
setup slack, worst         1.087 ns            1.120 ns
hold slack, worst          0.066 ns            0.063 ns
power                      86.8 mW             34.5 mW
dec_clk insertion, slow    1.805 ns (func)     2.462 ns (shift)
dec_clk skew, slow         0.201 ns            0.241 ns
design area with SRAMs     2,348,955 um2       2,202,364 um2
die area                   4,373,720 um2       4,002,483 um2
=========================  ==================  ==================

The ``dec_clk`` insertion grew by 0.66 ns, the gate and its leaf buffer and
the delay that balances the free-running branches against them. It leaves
0.24 ns to the specification's 2.7 ns.
