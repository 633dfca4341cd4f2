Release 1.3
===========

Release 1.3 resets ``max_iter`` to 4 in place of 5, so that DEC_CONFIG
resets to 0x0080_0414, and makes the change in the metal and via layers of
release 1.2 alone (plan, section "Release 1.3: metal-only fix of the
max_iter reset value"). The line-rate record gives the reason: five
iterations fall behind D = 16 blocks sent back to back at 50 Mb/s and drop
a codeword in the 18th block, so firmware that never writes DEC_CONFIG
loses data at line rate, while four keep up.

The tree keeps the release 1.2 sources. The RTL patch, the test patch and
the stage script are in eco/, and make applies the patches to a copy under
build/eco. Two sign-off configurations are run: ``madura_ldec`` signs off
release 1.2 from the tree, and ``madura_ldec-eco`` signs off the fix.

Runs
----

We cloned commit b307cc6 into an empty folder with the locked limits
beside it, made ``build/`` a link to a fresh folder, and ran:

* ``make final eco-layout eco-synth THREADS=8``, synthesis to the merged
  release 1.2 GDS, the fix and the synthesis of the patched copy, in 4
  minutes 8 seconds;
* ``make -k -j4 signoff THREADS=5 SIGNOFF_FLAGS=--record``, both sign-off
  runs side by side with every own check of both layouts, the mask
  comparison and its bad inputs, the patched bench on the copy and on the
  rewired netlist, and both proofs, in 86 minutes. A clean-checkout ``make
  ci`` of the same commit ran beside it on 4 threads and passed in 47
  minutes.

The run wrote the fix's figures to ``runs/signoff.csv`` and left the base's
rows as they were. That file is committed as d7d4f9c. ``make paths``,
``make touched-paths`` (on both layouts), ``make power-units`` and ``make
views-figures FIGURES_RUN=release-1.3`` ran on that build afterwards, with
the fix's folders, and wrote the tables below and the figure tables of the
integration notes.

Before the stage ran, make compared the base's final DEF with the recorded
digest of the release 1.2 DEF (eco/release-1.2-def.sha256, from run
release-1.2 and the clean checkout of 84935e9), and it matched::

    b6b2ce9088c9acc88bd8c79e5725bdb72020ef5d2404d268491fa40d9c511c72  build/flow/final.def

The fix's final DEF (0102811f...) was the same in two earlier runs of the
stage in the working tree.

Verdicts
--------

``make -k signoff`` on commit b307cc6 ended with make's status 0, so every
own check passed, and with::

    SIGNOFF PASS madura_ldec-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS madura_ldec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` has nothing to compare in a run that writes the record. The
other three have nothing to judge: no committed view, no hardened block and
no planted fault. The base freezes nothing. An excerpt of the fix's
report::

    PASS  frozen       10 of 10 items passed, 552 s
    PASS  equiv        6 of 6 items passed, 462 s
    PASS  slack        57 of 57 items passed, 3233 s
    PASS  drc          3 of 3 items passed, 4299 s
    PASS  lvs          13 of 13 items passed, 1819 s
    PASS  mutants      2 of 2 items passed, 4816 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7
             bench_reset_value_line_rate_dropped=0 power_mw=33.95 setup_slack_ns=1.0548 hold_slack_ns=0.064491

The frozen check's items::

    pass base_layers: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass ports: 0 changes
    pass clock_tree: 0 changes
    pass layer/TopVia1: 0 changes
    pass layer/TopMetal1: 0 changes
    pass layer/TopVia2: 0 changes
    pass layer/TopMetal2: 0 changes

The own checks on the fix::

    PASS  clock-insertion-dec_clk  2.477 ns at slow in shift (scan_clk, extracted) against 2.7
    PASS  clock-skew-dec_clk  0.299 ns at slow in func (dec_clk, extracted) against 0.6
    PASS  reset-x-final  BENCH PASS: 1669 checks of the control outputs, none unknown, exit 0
    PASS  scan-shift  8 chains shift 1845 cycles from scan_in to scan_out after their lengths
    PASS  spare-used  3 spares in use (spare_c085_inv_0, spare_c085_inv_2, spare_c085_inv_3), each with its input off the ties and its output on exactly the listed loads
    PASS  spare-distance  225.7 um from clkbuf_leaf_0__01230_ (...) to its nearest whole cluster c071, the farthest of 53,510 placed cells, against 200, over it with the 1 cluster in use; reported and not judged
    PASS  mask-xor  0 fixed layers differ from build/flow/final.gds, 8 free layers changed
    views PASS

The patched bench passed its twelve runs in the simulator on the copy's
RTL and on the rewired netlist, its ``reset_all`` run failed on the
release 1.2 netlist as it must (9 errors, among them ``first transfer after
hresetn, DEC_CONFIG: status 0, data 00800415, expected 00800414``), the
proof of the rewired netlist against the resynthesized copy passed, and the
same proof on the release 1.2 netlist found ``ahb_hrdata[0]`` different.

Clean checkout of the release commit
------------------------------------

We then cloned commit d7d4f9c, which adds the fix's record rows, the same
way and ran ``make final eco-layout eco-synth THREADS=8`` (5 minutes 4
seconds), then ``make -k -j4 signoff THREADS=5`` with ``signoff run
--release`` on the fix's configuration beside it (4 threads). Its final
DEFs were byte-identical to those of b307cc6. The results::

    SIGNOFF PASS madura_ldec-eco: 31 passed; not applicable: rebuilt, levels, faults      (signoff run --release)
    SIGNOFF PASS madura_ldec: 30 passed; not applicable: frozen, rebuilt, levels, faults   (make signoff)
    PASS  record       19 of 19 items passed, 0 s                                          (fix, release run)
    PASS  record       18 of 18 items passed, 0 s                                          (base)

With the release run beside it, the machine's 47 GB ran out, and the
kernel killed the fix's sign-off process inside ``make signoff`` 42 minutes
in (``make: *** [Makefile:371: signoff-eco] Killed``, after frozen, equiv
and slack had passed), so that ``make -k signoff`` ended with status 2.
Every other target passed: the base's sign-off, the own checks and views
checks of both layouts, the mask comparison and its bad inputs, the
patched bench and its failing run on the 1.2 netlist, and both proofs.
The release run, which applies the release bars to the same configuration
on the same build, passed. We then ran ``make signoff-eco THREADS=4`` on
that build again, with nothing else running (114 minutes on 4 threads)::

    PASS  frozen       10 of 10 items passed, 1086 s
    PASS  mutants      2 of 2 items passed, 6817 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS madura_ldec-eco: 31 passed; not applicable: rebuilt, levels, faults

The fix
-------

The stage took three inverters of cluster 85, which sits among the pins it
serves in the band between the APP2/APP3 row and the APP0/APP1 row::

    choice register_d spare_c085_inv_3 248 248
    choice register_read spare_c085_inv_2 292 293
    choice copy_read spare_c085_inv_0 220 217

(estimated length round the macros, then Manhattan length, in um). The
nearest spare outside the cluster was 352 um away for the register's D.
Routed lengths of the touched nets:

==============================  =============  ==============
net                             release 1.2    release 1.3
==============================  =============  ==============
``_20171_``                     13.8 um        128.0 um
``eco_max_iter_register_d``     none           119.5 um
``_00003_``                     182.2 um       192.5 um
``eco_max_iter_register_read``  none           156.4 um
``_00012_``                     132.0 um       97.6 um
``eco_max_iter_copy_read``      none           132.2 um
``spare_c085_low_3``            16.1 um        17.3 um
==============================  =============  ==============

The incremental detailed route took about one second and rerouted only
these seven nets. No wire went above Metal5, and Metal1 kept its shapes.

Before and after
----------------

Release 1.2 figures are those of its own record (clean checkout of
cf5a4ef) and, for the touched paths, ``make touched-paths`` on this run's
base layout and parasitics.

=================================================  ======================  ======================
figure                                             release 1.2             release 1.3
=================================================  ======================  ======================
cells added, removed, moved, resized               (base)                  0, 0, 0, 0
nets rerouted                                      (base)                  7
die area                                           4,071,805 um2           4,071,805 um2
setup, worst (func, ``dec_clk``, slow)             +1.055 ns               +1.055 ns
hold, worst (``rx_clk``, fast)                     +0.064 ns               +0.064 ns
``dec_clk`` setup slow / hold fast                 +1.054 / +0.072 ns      +1.054 / +0.072 ns
``hclk`` setup slow / hold fast                    +2.443 / +0.124 ns      +2.195 / +0.124 ns
``rx_clk`` setup slow / hold fast                  +7.318 / +0.064 ns      +7.318 / +0.064 ns
``scan_clk`` setup slow / hold fast (capture)      +22.371 / +0.124 ns     +22.124 / +0.124 ns
power (workload, typical)                          33.95 mW                33.95 mW
clock skew / insertion, worst                      0.299 / 2.477 ns        0.299 / 2.477 ns
clock-path transition, worst                       0.276 ns                0.276 ns
static IR drop                                     0.27% (3.19 mV)         0.27% (3.19 mV)
wire length                                        3,709,860 um            3,710,365 um
iteration cycles, capacity with five iterations    372, 47.08 Mb/s         372, 47.08 Mb/s
capacity with two iterations                       111.8 Mb/s              111.8 Mb/s
dropped at line rate, DEC_CONFIG never written     not measured            0
coverage, lines and branches                       99.0%, 96.8%            99.1%, 97.0%
mutants, all and control                           27 of 30, 16 of 20      27 of 30, 17 of 20
cells after synthesis                              37,458                  37,450 (patched copy)
spare clusters whole, cover                        114, 194.7 um           113, 225.7 um
=================================================  ======================  ======================

Only the ``hclk`` paths into bit 0 of the register move. The worst
``hclk`` path of release 1.2 ended there, and the inverter and the longer
D net cost it 0.248 ns.

Every path through the rewired pins, slack in ns at slow and fast, release
1.2 then release 1.3:

===========================================  =====  =================  =================  ===============  ===============
path through                                 mode   setup, slow        setup, fast        hold, slow       hold, fast
===========================================  =====  =================  =================  ===============  ===============
register D (from ``ahb_hwdata``)             func   +2.443 / +2.195    +6.510 / +6.436    +2.983 / +3.234  +1.240 / +1.321
copy D (register Q, 8 ns bound)              func   +6.699 / +6.677    +7.481 / +7.472    none             none
``_24490_`` A1 (read to ``ahb_hrdata[0]``)   func   +7.256 / +7.120    +8.660 / +8.613    +1.160 / +1.310  +0.374 / +0.426
``_44585_`` B_N (copy to ``max_iteration``)  func   +7.182 / +7.104    +7.901 / +7.872    +0.704 / +0.788  +0.266 / +0.297
register D                                   shift  +22.096 / +21.848  +26.398 / +26.324  +3.161 / +3.412  +1.283 / +1.363
copy D                                       shift  +38.194 / +38.172  +38.908 / +38.899  +0.517 / +0.538  +0.179 / +0.188
``_24490_`` A1                               shift  +27.376 / +27.240  +28.676 / +28.630  +0.755 / +0.905  +0.236 / +0.288
``_44585_`` B_N                              shift  +38.187 / +38.109  +38.906 / +38.877  +0.704 / +0.788  +0.266 / +0.297
register D                                   capt.  +22.371 / +22.124  +26.479 / +26.405  +2.912 / +3.163  +1.209 / +1.290
copy D                                       capt.  +6.699 / +6.677    +7.481 / +7.472    none             none
``_24490_`` A1                               capt.  +27.256 / +27.120  +28.660 / +28.613  +1.160 / +1.309  +0.374 / +0.426
``_44585_`` B_N                              capt.  +7.182 / +7.104    +7.901 / +7.872    +0.704 / +0.788  +0.266 / +0.297
===========================================  =====  =================  =================  ===============  ===============

The copy's D has no hold check in func and capture, where the crossing is
bounded by ``set_max_delay`` alone. Every hold slack grew.

Masks
-----

``make mask-compare`` on the fix's GDS against the recorded digests of the
release 1.2 GDS and against the rebuilt base::

    PASS  mask-Activ.drawing  1/0 as recorded, 3,515,088 shapes, 0 texts, 1,592,542.067 um2
    PASS  mask-GatPoly.drawing  5/0 as recorded, 2,818,563 shapes, 0 texts, 1,034,618.707 um2
    PASS  mask-Cont.drawing  6/0 as recorded, 10,933,356 shapes, 0 texts, 214,992.976 um2
    PASS  mask-pSD.drawing  14/0 as recorded, 792,640 shapes, 0 texts, 1,930,636.687 um2
    PASS  mask-DigiBnd.drawing  16/0 as recorded, 171,972 shapes, 0 texts, 916,419.795 um2
    PASS  mask-SRAM.drawing  25/0 as recorded, 141,264 shapes, 0 texts, 525,997.771 um2
    PASS  mask-NWell.drawing  31/0 as recorded, 512,557 shapes, 0 texts, 1,958,534.447 um2
    PASS  mask-TEXT.drawing  63/0 as recorded, 0 shapes, 1,787,124 texts, 0.000 um2
    PASS  mask-TopVia1.drawing  125/0 as recorded, 23,310 shapes, 0 texts, 4,111.884 um2
    PASS  mask-TopMetal1.drawing  126/0 as recorded, 11,779 shapes, 0 texts, 233,437.644 um2
    PASS  mask-TopMetal1.pin  126/2 as recorded, 62 shapes, 0 texts, 233,437.644 um2
    PASS  mask-TopMetal1.text  126/25 as recorded, 0 shapes, 2 texts, 0.000 um2
    PASS  mask-prBoundary.boundary  189/4 as recorded, 211,125 shapes, 0 texts, 4,071,805.718 um2
    note:   10/0     Metal2.drawing         free  XOR 14.943100 um2 in 18 pieces, 0 texts on one side only
    note:   19/0     Via1.drawing           free  XOR 0.180500 um2 in 5 pieces, 0 texts on one side only
    note:   29/0     Via2.drawing           free  XOR 0.830300 um2 in 23 pieces, 0 texts on one side only
    note:   30/0     Metal3.drawing         free  XOR 63.250500 um2 in 19 pieces, 0 texts on one side only
    note:   49/0     Via3.drawing           free  XOR 0.541500 um2 in 15 pieces, 0 texts on one side only
    note:   50/0     Metal4.drawing         free  XOR 85.933200 um2 in 11 pieces, 0 texts on one side only
    note:   66/0     Via4.drawing           free  XOR 0.288800 um2 in 8 pieces, 0 texts on one side only
    note:   67/0     Metal5.drawing         free  XOR 44.872000 um2 in 5 pieces, 0 texts on one side only
    PASS  mask-xor  0 fixed layers differ from build/flow/final.gds, 8 free layers changed

The GDS has no TopVia2 or TopMetal2 shapes, in release 1.2 as in 1.3, so
the record has no line for them and the XOR finds none on either side. The
record was written twice from the release 1.2 GDS and once from a second
build of it, and gave the same file each time. On its bad inputs, made
from the rebuilt GDS by ``make mask-bad-inputs``::

    cont_moved:   FAIL  mask-Cont.drawing  6/0 differs from the record ...
                  FAIL  mask-xor  1 fixed layers differ from build/flow/final.gds: Cont.drawing (0.000800 um2, 0 texts)
    activ_moved:  FAIL  mask-Activ.drawing  1/0 differs from the record ...
                  FAIL  mask-xor  1 fixed layers differ from build/flow/final.gds: Activ.drawing (0.007400 um2, 0 texts)
    metal2_wire:  mask layers PASS

The moved Cont shape leaves an XOR of only 0.0008 um2, because another
shape of the same cell covers most of its old place, and the digest still
changes.

Bench logs
----------

The patched bench keeps the twelve runs and every check of release 1.2.
Its logs change where the reset value or a new block acts:

* ``ahb``, ``crc``, ``reset_rx``, ``mixed_random`` and ``depths_fades``
  print DEC_CONFIG 0x0080_0414 in their case line, because they keep the
  reset configuration.
* ``reset_dec`` drains 9,000 cycles in place of 10,000, because after its
  ``dec_rst_n`` the decoder runs four iterations.
* ``depths_fades`` drains 6,000 in place of 8,000 cycles, because its
  failing decodes stop after four iterations, and it ends with the
  mutant-110 block (status 0x4b20, two iterations).
* ``line_rate`` starts with the D = 16 block on the reset configuration,
  and its least idle time grows from 17,051 to 17,060 cycles because its
  first forced block now follows that block.
* ``reset_all`` adds the probes of design review row E4.
* ``copies`` is held at ``max_iter`` 5 in its case, so its files and log
  are those of release 1.2.

The bench's runs took 41 s in the sign-off simulator (35.6 s on a lightly
loaded machine), against 34 s before the patch.

What failed on the way
----------------------

* The first stage run stopped at ``ODB-0370`` and then ``ODB-0372``: the
  spares and their tie nets are do-not-touch, which also bars new
  connections. The stage now clears the flag on the chosen spare and its
  tie net for the rewiring and sets it again.
* The frozen check could not read the layout tool's database
  (``incompatible database schema revision``), so the configuration starts
  from the base's final DEF.
* With ``layers`` set to Metal1 to Metal5 and their vias, the frozen check
  failed those nine layers on the 7 rerouted nets: the key names the
  layers that must not change. It now names TopVia1, TopMetal1, TopVia2
  and TopMetal2, and the base layers cover everything below Metal1.
* The list of spares in use carried the DEF's escapes in instance names,
  which the spare-cell check does not expect (``spare-used`` failed on
  ``u_regs.apply_max_iter[0]``). The stage writes plain names now.
* The patched model's tests failed in the copy on a fixture that the copy
  lacked. The copy now takes it.
* The first copy of the limits skipped the changed file, since its size
  and date matched. It was copied again, comparing content.
* The bench's existing read of ID "in the first cycle after hresetn" is
  sampled while the slave is still in reset and passes only because the
  slave's reset read data is the ID. The patched bench reads DEC_CONFIG in
  the first transfer the slave takes instead. The locked bench is not
  changed.

Not run
-------

* The line-rate run on the reset configuration is one D = 16 block long.
  On the release 1.2 RTL it drops no codeword (the first drop comes in the
  sixth such block, seen in a longer scratch case that is not committed)
  and fails on its load-interval check instead (1,876 cycles a codeword,
  30,016 for 16 decodes against 29,700).
* ``make line-rate``, the full iteration search, was not run on the
  patched bench; its short runs at four and five iterations gave the
  verdicts of the line-rate record.
* No mutant draw with another seed, no protocol model run, and no run of
  the stricter antenna deck.

Times
-----

=====================================================  ==================
step                                                   wall time
=====================================================  ==================
base to GDS, fix, synthesis of the copy (8 threads)    4 min 8 s
the fix's stage alone                                  about 30 s
both sign-off runs and every own check (-j4, 5 each)   86 min (b307cc6)
the same with a release run beside it                  91 min (d7d4f9c)
the fix's sign-off alone again (4 threads)             114 min (d7d4f9c)
mask comparison with XOR                               about 3 to 4 min
mask bad inputs                                        about 10 min
patched bench in the simulator, RTL (12 runs)          76 s
make ci beside it (4 threads)                          47 min
=====================================================  ==================
