Release 2.0.1
=============

Release 2.0.1 keeps the masks of release 2.0 and completes the hand-off
(plan, section "Release 2.0.1"). It adds Liberty views of shift and
capture, corrects the bench's line-rate idle rule and classes the hold
delay cells by cause. Nothing that a layout stage reads changed, so the
run below had to rebuild release 2.0 exactly and was compared against its
record.

Sources
-------

The limits were copied first, comparing content (``rsync -rlc --exclude
pending``). Only the limits file is locked now, and it equals the release
2.0 copy, so nothing in the tree changed. ``signoff run --only lock``
passed (2 of 2). The main bench is no longer locked, and its idle rule is
the only change to it.

Sign-off
--------

A clean checkout of commit 0f2f695 with ``build/`` linked to an empty
folder ran::

    make -k -j4 signoff THREADS=4

It ended with make status 0 after 6,221 s on 4 threads (synthesis and
layout on their fixed 8). The sign-off command gave::

    PASS  bench        18 of 18 items passed, 3167 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        57 of 57 items passed, 3092 s
    PASS  drc          3 of 3 items passed, 5032 s
    PASS  mutants      2 of 2 items passed, 5820 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS madura_ldec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run was compared against the release 2.0 record (``runs/signoff.csv``),
which was not written again, and its record check passed 20 of 20 items.
Every figure of the record came out equal to its last digit: setup +0.233738 ns,
hold +0.069306 ns, power 36.9273 mW, 53.2209 Mb/s at five iterations,
111.8 Mb/s at two, 38,105 cells after synthesis, die 4,071,805 um2. Every
own check passed with the figures of release 2.0: clock skew 0.362 ns,
insertion 2.258 ns, clock-path transition 0.241 ns, OCC 2 pulses on each
of 5 triggers with 3.846 ns high and low, 1,641 four-state checks, 8 chains
of 1,717 cells, 114 whole spare clusters, the views check below and the
workload run failing at 8.695 ns. ``signoff run --release`` on the same
build gave ``SIGNOFF PASS madura_ldec: 30 passed``, with the record check
20 of 20 and the same figures, in 2,212 s on 10 cores.

The build is release 2.0 again. Synthesis wrote the same netlist
(sha256 7d94a5b4...), the final DEF has the digest 094f1efcdf30a371...,
as in the 2.0 record, and ``make mask-record-check`` found 34 of 34 layers
equal to ``masks/release-2.0.txt``::

    mask record check: layers equal to the record: 34

Views
-----

``make views`` now writes nine Liberty views,
``madura_ldec_<mode>_<corner>.lib`` for func, shift and capture at slow,
fast and typical, each from a session of its own on the views' extracted
parasitics with its mode's SDC. A port that a mode only bounds is first
traced at the slow corner to the clocks that take it, and the model SDC
gives it a delay of 0 ns against each of them in place of its bound. The
view and its check both use that SDC. Each view's header gives the mode's
clocks, case values and bound ports with the block's share of each bound.

``make views-check`` compared every port arc of the six slow and fast views
with the block's flat timing in the same mode and corner (model optimistic
/ pessimistic at most, ns, limits 0.02 / 0.06):

=======  =====  =============  =============  =====================
mode     corner setup          hold           bound-only ports
=======  =====  =============  =============  =====================
func     slow   0.001 / 0.009  0.001 / 0.002  21 ports, 0.001
func     fast   0.001 / 0.004  0.001 / 0.001  21 ports, 0.001
shift    slow   0.002 / 0.008  0.002 / 0.003  5 ports, 0.000
shift    fast   0.001 / 0.004  0.001 / 0.001  5 ports, 0.001
capture  slow   0.001 / 0.008  0.001 / 0.003  22 ports, 0.001
capture  fast   0.001 / 0.004  0.001 / 0.001  22 ports, 0.001
=======  =====  =============  =============  =====================

The func figures equal those of release 2.0. The typical views are written
but not compared, as before.

``make views-bad-modes`` builds three bad views from the real ones and
requires the check to refuse each by its arcs, and by its name too. The
true fast view of func beside them must pass. From the run::

    FAIL  views-liberty-setup-capture-slow_1p08V_125C  model optimistic by inf ns at most (ahb_haddr[0] (input): flat 27.303, model inf ns slack)
    FAIL  views-liberty-name-capture-slow_1p08V_125C  madura_ldec_capture_slow_1p08V_125C.lib: library madura_ldec_func_slow_1p08V_125C
    FAIL  views-liberty-setup-func-slow_1p08V_125C  model optimistic by 3.672 ns at most (ahb_hrdata[11] (output): flat 3.432, model 7.103 ns slack)
    FAIL  views-liberty-name-func-slow_1p08V_125C  madura_ldec_func_slow_1p08V_125C.lib: library madura_ldec_func_fast_1p32V_m40C
    FAIL  views-liberty-bound-capture-fast_1p32V_m40C  22 bound ports, model optimistic by inf ns at most (scan_en (input): flat 6.438, model inf ns slack)
    PASS  views-liberty-setup-func-fast_1p32V_m40C  model optimistic by 0.001 ns at most

The first pair is a func view under a capture name (the AHB ports run on
``hclk`` in func and on ``scan_clk`` in capture), the second a fast view
under a slow name, the last a capture view with its ``scan_en`` arcs taken
out. A miniature of these for CI was not built: there a func view would
fail only at ``scan_en``.

In capture ``scan_en`` reaches its latest scan-enable pin
(``u_sbuf.u_load.load_data[14]$_DFF_PP0_/SCE``) 4.55 ns after its pin at
the slow corner on the views' parasitics, and 4.49 ns on sign-off's (``make
paths``). The views give 4.55 ns, since their arcs come from the same
parasitics, and leave the chip 2.95 ns of the 7.5 ns bound.

Line-rate idle rule
-------------------

The bench of release 2.0 counted every gap between decoded record starts
that was longer than the shortest by more than 304 cycles as an idle
decoder, so a failed decode's gap counted too. The bench now follows each
codeword to its first exit (decoded record, release record or request),
matched by header entry, and calls a boundary idle only when the last exit
of a block comes before the earliest load of the next block, 30 ``rx_clk``
and 4 ``dec_clk`` cycles after its last sample (specification, Lane
count). The new case ``workload_failures`` has three D = 16 blocks at five
iterations with two failed codewords in each: tags 3, 10 and 21 held and
requested, 28, 39 and 46 released with B(16) = 2 full, and tag 3 reused by
the third header.

=====================  ======  ==========  ==========  ======  ===================
run                    period  idle        least idle  result  bench of release
                       (ns)    boundaries  (cycles)            2.0 (idle gaps)
=====================  ======  ==========  ==========  ======  ===================
``workload``           7.692   7 of 7      3,416       pass    pass (8 of 7)
``workload``           8.695   1 of 7      38,024      fail    fail (2 of 7)
``workload_failures``  7.692   2 of 2      3,416       pass    pass (8 of 2)
``workload_failures``  8.695   0 of 2      0           fail    pass (6 of 2)
=====================  ======  ==========  ==========  ======  ===================

The first row is sign-off's bench run in the run above, the second ``make
workload-slow-grade`` in the same run, and the last two ``make
workload-failures`` on the same checkout after it (31 s, and in CI on
commit ccb1af4 with the same bench). The release 2.0 column was run with the bench of commit 40d6d04
on the same cases. From the runs::

    line rate: max_iter 5, 127 of 127 codewords decoded, 0 dropped, LOAD_INTVL 1876 cycles, 47.08 Mb/s, decoder idle at 7 of 7 block boundaries, least idle 3416 cycles
    line rate: max_iter 5, 127 of 127 codewords decoded, 0 dropped, LOAD_INTVL 1876 cycles, 47.08 Mb/s, decoder idle at 1 of 7 block boundaries, least idle 38024 cycles
    ERROR: the decoder was idle at only 1 of 7 block boundaries, so it falls behind the line
    line rate: max_iter 5, 42 of 42 codewords decoded, 0 dropped, LOAD_INTVL 1876 cycles, 47.08 Mb/s, decoder idle at 2 of 2 block boundaries, least idle 3416 cycles
    line rate: max_iter 5, 42 of 42 codewords decoded, 0 dropped, LOAD_INTVL 1876 cycles, 47.08 Mb/s, decoder idle at 0 of 2 block boundaries, least idle 0 cycles
    ERROR: the decoder was idle at only 0 of 2 block boundaries, so it falls behind the line

At 8.695 ns the last codeword of each late block of ``workload`` left 458,
458, 777, 1,097, 1,416 and 1,736 cycles after the next block could load,
so the decoder falls about 320 cycles further behind at each block. The one
idle boundary at that period is the quiet stretch after the power window.
The earliest-load bound was compared once with the load-start strobe in a
copy of the bench that is not kept: in ``workload`` at 7.692 ns each
block's first load came 93 to 103 cycles after it.

The twelve runs, their cases, the FIGURE lines and the counters they check
are unchanged (``python3 model/make_cases.py --check``), and the release
1.3 tests inside them pass. The mutants gave 27 of 30 and 17 of 20, as in
release 2.0, with the same survivors, so no figure was renewed.

Hold delay cells
----------------

``make hold-cells`` ran inside the sign-off run after the sign-off
command, on its parasitics, in the six sessions of each mode and corner and
one more that times the classes as the flow's hold repair did. Its report
equals, line for line, the one of run record hold-cells, which was made on
the release 2.0 build, so the classes, causes and plan for the next
full-mask release stand as written there. In short:

==========================================  =====  ==============  ==============  ==============  ========
cause                                       cells  without, slow   without, fast   flow's view     expected
==========================================  =====  ==============  ==============  ==============  ========
SRAM inputs, flow adds 0.1 ns               1,016  -0.799          -0.333          -0.899          520
AHB and pass-through inputs                 631    +0.198          +0.052          -1.575          0
``pt_out`` and ``ahb_hresp``                74     +0.004          -0.056          -0.085          62
met on routed wires                         34     +0.263          +0.056          +0.056          0
shift between clock trees                   17     +0.193          +0.003          +0.003          17
``rx_sample`` and ``rx_sof``                10     -0.679          -0.018          -0.679          7
==========================================  =====  ==============  ==============  ==============  ========

The 128 of the release 2.0 record counted macro pins. 128 delay cells
drive SOFT and RXBUF pins, one each, and 274 delay cells have hold paths
that end at those macros. With every cell in place the classes' endpoints
keep +0.427 ns at slow and +0.131 ns at fast, and the report's sessions
agree with sign-off's slack at the 913 to 937 register and SRAM endpoints
within 0.026 ns at slow and 0.003 ns at fast. ``make
hold-cells-bad-input`` (CI) shows the report refusing a path table with a
line cut short and one that leaves two delay cells without a hold path::

    hold cells: FAIL tests/cases/hold_cells_cut_line.tsv:4: cannot read the line 'path	hold16752	...'
    hold cells: FAIL 2 delay cells have no hold path in the tables read, first hold16752

Line-rate search and protocol models
------------------------------------

``make line-rate`` ran once on commit 0f2f695 at 7.692 ns (357 s, 2
threads a run). Five iterations keep up, six fall behind:

======  ========  ==========  =======  ==========  ======  ===============
blocks  max_iter  decoded     dropped  LOAD_INTVL  Mb/s    idle boundaries
======  ========  ==========  =======  ==========  ======  ===============
3       2 to 5    48 of 48    0        790-1876    111.8   2 of 2
3       6         48 of 48    0        2238        39.46   0 of 2
20      2 to 5    320 of 320  0        790-1876    111.8   19 of 19
20      6         303 of 320  17       2238        39.46   0 of 19
======  ========  ==========  =======  ==========  ======  ===============

The Mb/s column is stated at 115 MHz, as the bench states capacity (111.8
at two iterations down to 47.08 at five). The least idle margin at five
iterations is 3,416 cycles over 20 blocks. ``largest max_iter that keeps
up with the line: 5``, as the specification says for 130 MHz.

``make model`` ran once on commit 40d6d04, whose protocol models are those
of 0f2f695, in 322 s: 20 passed, 0 failed. The three full models passed
(``messages`` 447,173 states in 119 s, ``pages`` 97,957 in 27 s and
``pages_no_abandon`` 69,129 in 18 s), and each of the 17 broken variants
failed on its expected property. The models are untimed, so the period does not enter them.

Failed on the way
-----------------

* The first clean-checkout run was stopped after synthesis. The hold-cell
  target set ``LAYOUT_THREADS`` to ``THREADS`` as a target variable, and
  make passed it on to every prerequisite, so under ``make signoff`` the
  layout ran on 4 threads and would not have repeated the masks. Commit
  0f2f695 removes it, and the sessions run on the layout's 8 threads.
* The model test asserted exactly twelve case folders and failed on the
  new ``workload_failures`` folder. It now requires the twelve runs of
  design.json and that case.

Not run
-------

* A miniature of the bad views for CI (see Views).
* The typical-corner views are not compared with flat timing.
* The hold-cell counts planned for the next full-mask release are
  estimates on this layout. No layout with the changes was built.

Times
-----

===============================================  ===========================
step                                             wall time
===============================================  ===========================
``make -k -j4 signoff THREADS=4``, clean         6,221 s
synthesis and layout to the merged GDS           about 3 minutes (file times)
``make views`` inside it                         78 s (SDC 34 s, Liberty 33 s)
``make views-bad-modes``                         42 s (run on the 2.0 build)
``make hold-cells`` inside it                    about 3.5 minutes
``signoff run -j 10 --release``                  2,212 s
``make line-rate``                               357 s
``make model``                                   322 s
CI (``.ci/run``, clean checkout of ccb1af4)      410 s
CI (``.ci/run``, clean checkout of e460239)      439 s
===============================================  ===========================
