Release 2.1
===========

Release 2.1 is a full-mask release of madura_ldec that repairs hold as
sign-off times it (plan, section "Release 2.1: hold repair as sign-off
times it"). The RTL, the bench, the constraints, the floorplan, the
placement and the clock trees are those of release 2.0. The flow's hold
repair changed, and with it the hold cells and the masks.

Sources
-------

The lock was copied first, comparing content (``rsync -rlc --exclude
pending``). It now holds ``rtl/`` and ``tb/madura_ldec_tb.sv`` as they
stand in release 2.0.1, with every item allowed on the pending list, and
the limits of release 2.0. Nothing in the tree changed, and ``signoff run
--only lock`` passed. No item was listed as pending.

What changed in the flow
------------------------

* Every mode and corner is a mode of its own in the layout sessions, read
  while the session lists its scene alone, with the wires in before the
  constraints and the constraints read again before each hold repair. The
  release 2.0 reading took, for the capture budgets of ``scan_clk``, a
  ``dec_clk`` register that ``scan_clk`` reaches only in shift, at 0 ns of
  latency.
* Before each hold repair (tree stage, global route, ECO stage) six
  sessions of one mode and corner time the stage's database and wires and
  ``scripts/hold_reading.py`` compares every endpoint (``make
  hold-reading``, called by the stage).
* The placement stages and the tree builder read the modes as release 2.0
  did. The first 2.1 layouts read them the new way and got another
  placement, whose ``dec_clk`` insertion in shift was 2.692 ns at the tree
  stage and 2.705 ns, over the 2.7 ns limit, once the SRAM margin changed.
  With the old reading the placement DEF and the trees equal those of
  release 2.0 (2,761 ``dec_clk`` tree buffers, insertion 2.454 ns).
* The flow's extraction takes the technology LEF's via resistances and
  writes a copy per corner, its capacitance scaled to sign-off's corners.
* Hold repair places cells only at ends that miss the stage's target
  (``tools/layout_hooks.tcl``). The target is 0.05 ns at every stage, and
  the SRAM clock pins take 0.002 ns (slow) and 0 ns (fast) of extra hold
  uncertainty before routing and 0.025 and 0.007 ns at the ECO stage.

Attempts
--------

Each attempt was a full layout from the same netlist, with sign-off's
timing groups (``signoff run --only timing``) where given.

===  =========================================  =====  =======  =====  ======  =======
no.  change                                     delay  hold     ECO    setup   hold
                                                cells  buffers  cells  (ns)    (ns)
===  =========================================  =====  =======  =====  ======  =======
\-   release 2.0                                1,782  745      -      +0.234  +0.069
1    new reading everywhere; target 0.078 ns,   1,130  667      220    +0.257  +0.080
     SRAM margin 0.070 / 0.053 ns (derived)
2    2.0 placement and trees; SRAM margin       903    1,105    472    -       -
     0.002 / 0 ns
3    as 2, repair only at ends that miss        882    322      14     +0.237  +0.050
4    as 3, target 0.05 ns (release 2.1)         843    226      46     +0.230  +0.044
5    as 3, target 0.03 ns                       831    221      98     -       -
===  =========================================  =====  =======  =====  ======  =======

Attempt 1 had another placement (see above). In attempt 2 the layout tool's hold repair padded ends that
met the margin narrowly: for 9 ends under the margin at the ECO stage it
inserted 472 buffers, mostly on register and scan inputs. Attempts 3 to 5
were judged on the count of cells and the share left to the ECO stage
(plan, section "Release 2.1").

Hold reading before each repair
-------------------------------

In the record run every one of the three comparisons found the flow's
reading equal to the sessions' at every endpoint, after the SRAM margin
was taken off (``build/flow/hold_reading/*/summary.txt``)::

    scene          endpoints  largest +  largest -  over  under
    capture_fast       28431    +0.0000    -0.0000     0      0
    func_slow          42148    +0.0000    -0.0000     0      0
    shift_fast         28942    +0.0000    -0.0000     0      0

The same holds for the other scenes at the tree stage, global route and the
ECO stage. On the release 2.0 tree-stage database the old reading is
refused: the pass-through and AHB inputs read 0.93 ns (fast) and 1.90 ns
(slow) pessimistic, and ``pt_out`` 0.97 and 1.99 ns optimistic (bad input
``tests/cases/hold_reading_2.0``).

Sign-off
--------

A clean checkout of commit caf19eb with ``build/`` linked to an empty
folder ran::

    make -k -j4 signoff THREADS=4 SIGNOFF_FLAGS=--record

It ended with make status 0 after 7,983 s on 4 threads (synthesis and
layout on their fixed 8; a CI run and the hold-cell work ran beside it).
The sign-off command gave::

    PASS  bench        18 of 18 items passed, 4914 s
            note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
    PASS  power        6 of 6 items passed, 5071 s
    PASS  slack        57 of 57 items passed, 5562 s
    PASS  mutants      2 of 2 items passed, 6881 s
    PASS  drc          3 of 3 items passed, 6959 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS madura_ldec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``. Every own check inside ``make signoff``
passed. The layout equals the one built in the working tree with the same
flow files (final DEF equal), and ``make mask-record-check`` found 34 of
34 layers equal to ``masks/release-2.1.txt``, which was written from that
working build::

    mask record check: layers equal to the record: 34

Later commits change ``make hold-cells`` (the joint judgement), the
documents and ``scripts/sram_density.py``; no file that synthesis or a
layout stage reads or stamps. The hold-cell figures below come from ``make
hold-cells`` of commit 6f08eb9 run on the record build (7 min 2 s), and the
flow-to-sign-off comparison from ``make flow-reading`` on the same build.

``signoff run -j 10 --release signoff/madura_ldec.toml`` on the same
checkout and build then gave ``SIGNOFF PASS madura_ldec: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, with the record check 20 of
20 against the record just written, in 2,493 s on 10 cores.


Figures against release 2.0
---------------------------

Every figure that moved, from the record run and its own checks, with the
2.0 figures of the release 2.0.1 run (same masks as 2.0):

==================================  ============  ============  =====================================
figure                              release 2.0   release 2.1   cause
==================================  ============  ============  =====================================
setup, slow, worst (ns)             +0.2337       +0.2297       SOFT0 read on the same placement;
                                                                the 4 ps were not traced
hold, worst (ns)                    +0.0693       +0.0437       ``pt_in[29]`` in capture at fast,
                                                                now without its delay cells
power, workload window (mW)         36.93         36.51         1,458 fewer hold cells
standard-cell area (um2)            1,295,737     1,275,661     the same
cells in the final DEF (no fill)    56,746        55,332        the same
wire length (um)                    3,663,097     3,669,180     the ECO stage's reroutes
global-route overflow at the end    3 tracks      1 track
clock skew, final (ns)              0.362         0.376         same trees; not traced
clock insertion, final (ns)         2.258         2.280         the same
IR drop, VDD                        0.19%         0.23%         not traced
==================================  ============  ============  =====================================

Worst slack by mode and corner (sign-off's timing of the record run):

=======  ======  ============  =====================================  ==========  ================================
mode     corner  setup (ns)    setup end                              hold (ns)   hold end
=======  ======  ============  =====================================  ==========  ================================
func     slow    +0.230        SOFT0 read, ``bank_rdata[21]``         +0.113      APP0 ``A_BM[11]``
func     fast    +2.426        ``u_request_queue.entries[5][3]``      +0.052      APP2 ``A_DIN[1]``
shift    slow    +1.806        clock gate ``g_desc_age[10]``          +0.113      APP0 ``A_BM[11]``
shift    fast    +5.261        clock gate ``g_desc_age[10]``          +0.052      APP2 ``A_DIN[1]``
capture  slow    +0.230        SOFT0 read, ``bank_rdata[21]``         +0.113      APP0 ``A_BM[11]``
capture  fast    +2.426        ``u_request_queue.entries[5][3]``      +0.044      ``u_pt.north_stage[29]``
=======  ======  ============  =====================================  ==========  ================================

The floors hold: setup at slow keeps +0.20 ns in every mode, and hold keeps
the 0.05 ns repair margin less the flow-to-sign-off difference. At
``u_pt.north_stage[29]`` the ECO stage read +0.05 ns on its own extraction
and sign-off +0.044 ns. On sign-off's own parasitics the flow's reading of
the final layout is at most 0.012 ns (slow) and 0.003 ns (fast) better than
sign-off's at any endpoint (``make flow-reading``); its extraction, fitted
by one capacitance scale a corner, adds the rest. The outputs read up to
0.19 ns worse in the flow than in sign-off, as in release 2.0.

``make flow-reading`` on the record build, the flow's reading (every mode
and corner as the ECO stage reads them) on sign-off's parasitics less
sign-off's own hold slack, in ns::

    scene          endpoints  largest +  largest -  over  under  where (largest +, largest -)
    capture_fast       28431    +0.0029    -0.0443     0      0  u_dec.app_read_data[57]$_DFF_PP0_/D, req_valid
    capture_slow       28431    +0.0117    -0.0999     6    210  u_dec.app_read_data[3]$_DFF_PP0_/D, req_valid
    func_fast          28430    +0.0029    -0.0443     0      0  u_dec.app_read_data[57]$_DFF_PP0_/D, req_valid
    func_slow          28430    +0.0117    -0.0999     6    212  u_dec.app_read_data[3]$_DFF_PP0_/D, req_valid
    shift_fast         28942    +0.0029    -0.0853     0    177  u_dec.app_read_data[57]$_DFF_PP0_/D, pt_out[141]
    shift_slow         28942    +0.0117    -0.1931     6    229  u_dec.app_read_data[3]$_DFF_PP0_/D, ahb_hrdata[16]

The six ends over 0.01 ns are the APP read-data registers at slow
(``u_dec.app_read_data``), read 0.0106 to 0.0117 ns better by the layout
tool. The ends under -0.05 ns are output ports and a few registers. In func
the flow also reports 13,718 removal checks that sign-off's table keeps
apart.

Hold cells, 2.0 and 2.1
-----------------------

``make hold-cells`` of commit 6f08eb9 on the release 2.0 record build and on
the 2.1 record build, summed by kind of endpoint. "Not needed" counts the
delay cells and buffers that could go class by class on routed wires
(run record hold-cells):

==============================  ===========  ===========  ============  ============
endpoints                       2.0 cells    2.1 cells    2.0 not       2.1 not
                                delay + buf  delay + buf  needed        needed
==============================  ===========  ===========  ============  ============
SRAM inputs                     1,016 + 309   813 + 133    290 + 309     98 + 106
AHB and pass-through inputs     631 + 38     3 + 8        631 + 38      0 + 5
output ports                    82 + 232     4 + 68       18 + 229      0 + 0
scan inputs                     18 + 117     2 + 9        18 + 117      0 + 9
registers                       25 + 48      13 + 8       8 + 48        2 + 1
``rx_sample`` and ``rx_sof``    10 + 1       8 + 0        2 + 1         1 + 0
total                           1,782 + 745   843 + 226    967 + 742     101 + 121
==============================  ===========  ===========  ============  ============

The AHB and pass-through inputs lost their 631 delay cells, as the 2.0.1
record predicted. The SRAM inputs went from 1,016 to 813 delay cells and
from 309 to 133 buffers. Of the 2.1 cells, 98 delay cells and 106 buffers
on SRAM inputs could go: 22 and 16 on SOFT0 and SOFT1 write data, 15 and
17 on CHECK0 and CHECK1 write data, 18 buffers on the RXBUF address. They
come from the wire estimate before routing, which the repair at 0.05 ns
reads as missing where the routed wires do not, and from the ECO stage's
SRAM margin of 0.025 ns at slow. The total of 843 delay cells lies between
the plan's estimates of 610 (no SRAM margin on extracted wires) and 900.
With the not-needed cells out, 742 delay cells would remain.

Placement density in a 30 um ring round each SRAM (``python3
scripts/sram_density.py build/flow/final.def --lef <cell and macro LEFs>``),
standard cells without fill and decap:

=========  =========  =========  ===============  ===============
macro      2.0        2.1        2.0 delay cells  2.1 delay cells
=========  =========  =========  ===============  ===============
APP0       19.1%      18.0%      121              114
APP1       17.5%      16.9%      126              106
APP2       31.6%      30.9%      105              105
APP3       24.8%      23.5%      164              137
CHK0       27.9%      27.1%      89               77
CHK1       33.7%      33.4%      43               34
RXBUF      19.8%      19.1%      97               78
SOFT0      24.9%      24.1%      55               39
SOFT1      33.4%      32.4%      91               63
=========  =========  =========  ===============  ===============

Run time of the flow
--------------------

Stage end to stage end in the record run (make -j4, with the bench and
other jobs beside it): floorplan and power grid 1 s, placement 22 s, tree
17 s, tree repair with its hold reading 127 s, global route with its
reading 154 s, detailed route 58 s, extraction 2 s, ECO stage with its
reading and reroute 162 s, final stage 35 s: 9 min 38 s to the final
database. The three hold readings take about a minute each. Release 2.0
took 3 min 27 s from synthesis to GDS (run record release-2.0).

What failed or was not run
--------------------------

* The first layout stopped at the tree stage: its reading was refused,
  the outputs read up to 0.048 ns optimistic, because the reference
  registers were picked before the useful-skew buffers and the setup
  repair changed the tree's loads. The constraints are now read again just
  before each comparison.
* A layout with the new reading in placement failed the tree check at
  2.705 ns insertion (see above).
* The hold-margin derivation's figures before routing and at the ECO stage
  were not taken as they stood (run record hold-margins).
* Attempts 2 and 5 were not timed by sign-off.
* ``make line-rate`` and ``make model`` were not run again; nothing they
  read changed.
* The per-cell judgement does not give the largest set of cells that could
  go together, only what its order keeps, and it keeps a class whole where
  an end is already under the margin in the layout tool's reading.
