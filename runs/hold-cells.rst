Hold delay cells of release 2.0 by cause
=======================================

The release 2.0 layout holds 1,782 delay cells, about 2.5 times the 700
that the plan counts for the SRAM inputs (plan, section "Memories"). We
classed every one of them by the endpoints of its hold paths and timed
each class with and without its cells on sign-off's parasitics. All
figures here come from ``make hold-cells THREADS=4`` on a copy of the
release 2.0 record build (commit 3584469, whose layout this commit
rebuilds unchanged). It ran in 3 minutes 29 seconds and held up to 7 GB.

Which cells
-----------

A delay cell is an instance of a ``sg13g2_dlygate4sd*`` master. There are
1,782 (1,599 sd3, 153 sd2, 30 sd1), and all come from hold repair:

* 1,697 were inserted by it, which names its cells ``hold<N>``. Listed
  from the tree, global route and ECO databases of the same build, 1,666
  of the 1,782 are delay cells after the tree stage, 114 more after global
  route and the last 2 after the ECO stage.
* 85 are buffers of other repairs that hold repair resized into delay
  cells and that keep their names: 62 ``output<N>``, 21 ``rebuffer<N>``,
  one ``input<N>`` and one ``load_slew<N>``.

No spare cell is a delay cell. Hold repair also inserted 745 buffers as
``hold<N>`` (734 sg13g2_buf_1, 7 buf_2, 4 buf_4). They are not counted
here and stay in place when a class is removed.

The 128 of the release 2.0 record were macro pins: 39, 53 and 36 pins of
SOFT0, SOFT1 and RXBUF on nets that delay cells drive. Counted as cells,
128 delay cells drive those pins, one pin each, and 274 delay cells have
hold paths that end at SOFT or RXBUF inputs (RXBUF 103, SOFT0 68, SOFT1 85,
and 18 on write data that reaches both banks).

Method
------

* Paths. Each of the six sessions (func, shift, capture at slow and fast)
  finds, for every delay cell, the worst hold path through its output to
  each endpoint it reaches. False and unconstrained paths are not found.
* Classes. A path ends at an SRAM input (by macro and pin group), else at
  a scan input (by chain and clock tree segment), else it starts or ends at
  a port, else it ends at a register of a unit. A cell whose paths fall in
  several of these goes into a shared class, so the 62 classes (15 shared)
  hold each cell once.
* Removal. For each class the session takes the class's cells out of the
  netlist in memory and moves their loads to the driving net. The merged
  nets have no SPEF entry, and the layout tool would estimate them
  anew. The classifier therefore writes a D_NET for each merged net that
  joins the extracted wires of its nets at the cell's place, the cell's
  input and output pins becoming one node, and the session reads it. The
  class is then put back with its own extracted nets and timed again,
  which must give the first figure exactly, or the report fails.
* Flow's view. A last session times the classes the way the tree stage
  reads the constraints before its hold repair: all six scenes at once,
  first on ideal clocks and again on the built trees, with the flow's
  0.15 ns hold uncertainty on the SRAM clocks.

With every cell in place, the sessions agree with sign-off's slack at the
913 to 937 register and SRAM endpoints of the classes within 0.026 ns at
slow and 0.003 ns at fast. At the 81 output ports the layout tool reads
the output budgets 0.031 to 0.078 ns (func, capture) and 0.19 ns (shift)
lower than sign-off at slow, and 0.035 to 0.085 ns at fast, the reference
pin difference described in tools/README.rst. The worst slack of the
classes' endpoints is +0.131 ns at fast (``u_stats``), so sign-off's
+0.069 ns lies elsewhere (``u_clk.u_occ_rx.u_trigger_sync.stage2``, which
no delay cell drives).

Two removals were checked by hand in capture at fast. On SOFT0
``A_ADDR[6]`` the removed cell took 0.343 ns and the slack fell by
0.233 ns, because the launching register then drives the 62 fF of the
merged net. On APP3 ``A_BM[30]`` three sd3 cells took 0.711 ns and the
slack fell by 0.692 ns. For the SOFT0 address class in func at fast, the
layout tool's own estimate of the merged nets gave -0.173 ns where the
merged SPEF gives +0.033 ns.

Results by cause
----------------

Worst hold slack of the endpoints in ns, over the three modes, without the
cells of the class. The full table of 62 classes is
``build/hold_cells/hold_cells.rst``.

==========================================  =====  ======  ======  ===========  ========
cause                                       cells  slow    fast    flow's view  expected
==========================================  =====  ======  ======  ===========  ========
SRAM input hold, flow adds 0.1 ns           1,016  -0.799  -0.333  -0.899       520
capture input budget, unreached reference   631    +0.198  +0.052  -1.575       0
output budget at the mean arrival           74     +0.004  -0.056  -0.085       62
met on routed wires, estimate at repair     34     +0.263  +0.056  +0.056       0
shift across clock trees                    17     +0.193  +0.003  +0.003       17
sample window, planned                      10     -0.679  -0.018  -0.679       7
total                                       1,782                               606
==========================================  =====  ======  ======  ===========  ========

The expected count gives each endpoint as many whole sg13g2_dlygate4sd3_1
cells (0.66 ns at slow, 0.29 ns at fast) as it needs for the 0.05 ns
repair margin without its cells, at the corner that needs more. It is an
estimate. For today's SRAM target of 0.15 ns it gives 889 against the
1,016 placed, and for 0.10 ns it gives 774.

Causes
------

* SRAM inputs (1,016 cells, 31 classes). The kit's hold times need them
  at both corners: without them the worst input misses by 0.80 ns at slow
  and 0.33 ns at fast. With them every input keeps +0.18 ns or more at
  fast on sign-off's timing, because the flow adds 0.1 ns of hold
  uncertainty on the SRAM clock pins (``SRAM_HOLD_UNCERTAINTY``, from the
  11 ps of the first routed layout, run record layout-4). Write data takes
  607 cells, write enable and mask 274, addresses 123 and the chip and
  read enables with the mixed classes 12.
* AHB and pass-through inputs (631 cells: ``pt_in`` 489, ``ahb_hwdata`` 84,
  ``ahb_haddr`` 40 and 18 more). Sign-off does not need them: without
  them the worst is +0.198 ns at slow and +0.052 ns at fast. In the flow's
  view they miss by up to 1.575 ns. The tree stage reads the constraints
  of all three modes in one session, first on ideal clocks. The capture
  budgets then count from a ``scan_clk`` reference pin with no clock
  latency. A session on the final database that reads the constraints
  the same way shows it on ``ahb_hwdata[20]`` to
  ``u_regs.apply_age_limit[4]`` in capture at slow: 0.000 ns of latency at
  the reference against 1.925 ns at the register, where func counts from
  1.284 ns. Hold repair therefore put about the insertion delay of the
  ``hclk`` registers on every input. The same effect is noted in
  ``scripts/worst_paths.tcl``.
* Output ports (74 cells: ``pt_out`` 73, ``ahb_hresp`` 1). The outputs
  have 0 ns of hold budget after the mean ``hclk`` arrival, and the
  ``pt_out`` registers launch at about that arrival. Without the cells
  ``pt_out`` keeps -0.056 ns at fast here, about -0.02 ns as sign-off
  reads output budgets, so they are needed.
* Met on routed wires (34 cells: scan inputs 18, ``ahb_hrdata``,
  ``ahb_hreadyout``, ``scan_out`` 8, ``u_regs`` 4, ``u_comb`` 1 and a shared
  ``u_rx_handshake``/``u_stats`` class of 3). Even the flow's view keeps
  +0.056 ns or more without them. They were placed on the estimated wires
  of the tree stage and of global route (the scan inputs all at global
  route, against the 0.05 ns margin).
* Shift across clock trees (17 cells, ``u_stats`` and ``u_rx_handshake``).
  In shift the ``hclk`` to ``rx_clk`` and ``dec_clk`` crossings become
  paths between trees on one clock (run record shift-hold). Without the
  cells the worst keeps +0.003 ns at fast, under the repair margin.
* Samples (10 cells on ``rx_sample`` and ``rx_sof``). The plan puts a delay
  cell on each input (plan, section "rx_clk and the sample capture"), and
  without them the inputs miss by 0.68 ns at slow.

Next full-mask release
----------------------

* Read the constraints of one mode a session in the flow, or set the
  reference pins of the capture budgets, so that the AHB and pass-through
  inputs are repaired as sign-off times them. Expected: 0 of 631.
* Take ``SRAM_HOLD_UNCERTAINTY`` back to the SDC's 0.05 ns. Expected about
  520 of 1,016 by the estimate, about 590 scaled by its shortfall at
  0.15 ns. The 11 ps of run record layout-4 would then be the only margin,
  so a smaller step to 0.10 ns is the safer choice: 774 by the estimate,
  about 880 scaled.
* Repair hold on extracted wires only, at the ECO stage, or with a
  smaller margin before routing. Expected: 0 of 34.
* The output, sample and shift classes stay: about 62, 7 and 17 cells.
  The shift class could go with a hold exception on the crossings in
  shift, since the scan input is selected there, but sign-off then needs
  the same exception.

Together about 610 delay cells instead of 1,782.

Not checked
-----------

* No new layout was built; the expected counts are estimates on this
  layout, and a new placement will differ.
* The output port figures are the layout tool's, which reads those
  budgets below sign-off (see above).
* A coupling capacitance between two nets that a removal merges counts at
  both of its nodes, as the layout tool warns. Only the two
  removals above were checked by hand.
* The 745 hold buffers are not classed.

Hold buffers and single cells
-----------------------------

For the review of the next release's hold repair we extended ``make
hold-cells`` to the 745 hold buffers and to each cell on its own. The
figures in this part come from commit d4477a5 on the same release 2.0
record build, read only::

    make hold-cells FLOW_DIR=<record build>/flow \
        HOLD_CELLS_SPEF_DIR=<record build>/signoff/madura_ldec/parasitics \
        HOLD_CELLS_TIMING=<record build>/signoff/madura_ldec/timing THREADS=4

It ran in 6 minutes 59 seconds, against 3 minutes 13 seconds for the
report above run again on the same machine. The flow's session took 6
minutes 24 seconds of it, and the six sessions of sign-off's modes and
corners ran beside it. The per-class table that it wrote is
``runs/hold-cells-2.0.tsv``, and the per-cell table is ``cells.tsv`` in
the build folder.

Method
~~~~~~

* Cells. Every ``sg13g2_dlygate4sd*`` instance (1,782) and every ``hold<N>``
  buffer (745: 734 sg13g2_buf_1, 7 buf_2, 4 buf_4) is classed. A buffer of
  another repair is refused.
* Classes. Each hold path is grouped by its endpoint alone: SRAM macro and
  pin group, scan inputs by chain and clock tree, output port, or registers
  and clock gates by unit. A path that starts at a port also names it, as
  in ``pt_in to u_pt registers``. A cell whose paths fall in several groups
  goes into a shared class named by all of them. The classes are ordered
  by size. There are 76, 16 of them shared.
* Classes removed. Each class is timed without its cells, first with every
  other hold cell in place and again with every hold buffer out as well.
* Cells removed one at a time. A cell is not needed when every endpoint it
  reaches keeps the repair margin (0.05 ns) without it, with every other
  hold cell in place, in all three modes at both corners. The layout tool
  times the whole block again after every netlist edit in shift and
  capture (0.3 s a time), so the sessions take the cells out in 18
  batches. A cell joins a batch only where none of its endpoints lies in
  the fanout of another member's driver, and the reverse, since a removal
  changes timing only there. The first cell of each class is also taken
  out alone, and the 456 figures agreed with those of the batches.
* Put back. Once every removal is put back, every endpoint must time as it
  did before the first, or the report fails.
* Flow's view. The last session calls ``read_timing`` and
  ``read_constraints`` as they stand in the flow and times each class
  there, with the other cells in place. The extracted wires are now read
  before the constraints are read again, as a stage with built trees has
  its wires, because the output budgets pick their reference registers on
  them. ``pt_out`` without its cells then reads -0.055 ns there, against
  -0.085 ns without wires in the report above.

An earlier version of the sessions took every cell out on its own, one
after another, which took up to 27 minutes a session in shift and capture.
It gave the same figure and endpoint as the batches of the run above for
all 2,527 cells in all six sessions. For ``hold15435`` and ``hold15150`` in
func at fast and capture at slow, a new session that took out only that
cell gave the same figures as well.

Results
~~~~~~~

The classes summed by the kind of endpoint that they reach, with the worst
hold slack in ns of their endpoints over the three modes:

===========================  =====  =======  ==========  ========  ========  ==============  ==============
endpoints                    delay  buffers  not needed  slow      fast      slow, buffers   fast, buffers
                                                         without   without   out as well     out as well
===========================  =====  =======  ==========  ========  ========  ==============  ==============
SRAM inputs                  993    307      733         -0.799    -0.333    -0.799          -0.333
port inputs to registers     641    39       674         -0.679    -0.018    -0.679          -0.018
output ports                 82     232      252         +0.004    -0.056    +0.004          -0.056
scan inputs                  18     101      119         +0.308    +0.074    +0.308          +0.074
registers                    25     48       56          +0.193    +0.003    +0.193          +0.003
SRAM inputs and registers    23     2        21          -0.274    -0.134    -0.274          -0.134
registers and scan inputs    0      16       16          +0.414    +0.149    +0.414          +0.149
total                        1,782  745      1,871
===========================  =====  =======  ==========  ========  ========  ==============  ==============

* None of the 745 hold buffers is needed on its own (the closest keeps
  +0.051 ns without it). With all of them out the classes lose at most
  0.076 ns at slow and 0.019 ns at fast, and the worst of all the classes'
  endpoints is +0.040 ns at fast, on ``pt_out``, which the layout tool
  reads 0.035 to 0.054 ns below sign-off.
* 1,126 of the 1,782 delay cells are not needed on their own, far more
  than we expected. The count is not a number of cells that could go
  together. Most SRAM inputs carry two or three sd3 cells and keep +0.29
  to +0.45 ns at fast, so each one alone can go but not all of them. On
  APP0 ``A_BM[27]`` in capture at fast the two cells give +0.291 ns, and
  either one alone leaves +0.060 ns, while the class without its cells
  misses by 0.271 ns.
* The 631 delay cells on the AHB and pass-through inputs and the 38 hold
  buffers among them are all not needed, as their classes were before.
* Where a class holds the same delay cells as before and no buffer (the
  SOFT1 address, for one), its figures equal those of the report above,
  and so does the sessions' agreement with sign-off. Only the output
  classes' flow's view moved, as said under Method.

Flow's view of the next release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We also ran the flow's session alone, by hand, with the flow files of main
at commit 09ea2d8 (each mode and corner read as a session of its own, and
the SRAM hold uncertainty before routing at 0.052 ns at slow and 0.050 ns
at fast) and the script of commit d4477a5, on the classes and parasitics
of the run above. It took 7 minutes 55 seconds. Without their cells, the
flow's view of the classes in ns:

==================================  ==============  =======
class                               2.0 flow files  09ea2d8
==================================  ==============  =======
``pt_in to u_pt registers``         -1.519          +0.058
``ahb_hwdata to u_regs registers``  -1.575          +0.052
``ahb_haddr to u_regs registers``   -1.494          +0.079
``APP3 write enable and mask``      -0.899          -0.801
``SOFT0 address``                   -0.106          -0.006
``pt_out output``                   -0.055          -0.056
==================================  ==============  =======

With these files the flow's view of every class lies within 0.003 ns of
the worst that sign-off's sessions give it. The AHB and pass-through
inputs keep the repair margin there (+0.058 and +0.052 ns at fast), and
the SRAM classes read only the 0.002 ns of extra uncertainty at slow.

Not checked
~~~~~~~~~~~

* The judgement times only the endpoints that a cell reaches. A removal
  that adds load to the driver makes the driver's other paths later,
  which helps their hold, and these are not timed.
* Cells not needed one at a time were not taken out together, so no count
  of cells that could go at once is given.
* The output port figures are the layout tool's, as above.
* The trial with the flow files of 09ea2d8 ran its flow's session alone,
  not through ``make hold-cells``.

Cells that can go together
--------------------------

A cell that is not needed on its own is not one that could go with the
others of its class. An SRAM input with two sd3 cells and +0.29 ns can
lose either of them but not both. ``make hold-cells`` therefore also judges
the cells of each class jointly, and that count is now the "not needed"
column of the table. The single-cell count stays beside it as "not needed
alone". The figures in this part come from commit 6aa5fb1 on the release
2.0 record build, read only, with the command above and
``HOLD_CELLS_DIR`` outside the build. The run took 11 minutes 50 seconds
at ``THREADS=4`` while other builds shared the machine (15 cores, load
average 2.4 to 6.5). The flow's session took about 10.5 minutes of it and
the joint step 41 seconds. The per-class table is
``runs/hold-cells-2.0.tsv`` again.

Method
~~~~~~

* Order. The cells of a class are tried in a fixed order: hold buffers by
  name, then delay cells by master (sd1, sd2, sd3, whose delays rise in
  that order) and by name.
* Judgement. Each cell is taken out while the cells of its class kept out
  before it stay out. It stays out only where every end of the class keeps
  0.05 ns in all six sessions, and it is put back otherwise. The cells of
  other classes stay in place.
* Sessions. The six sessions of sign-off's modes and corners run at once
  and take each step from ``scripts/hold_cells.py joint``, which writes the
  merged SPEF of the step with the same removal code as before, times the
  same way and judges. The flow's session takes no part.
* Steps. A removal changes timing only in the fanout of the first driver
  upstream of the cell through hold cells. Cells of a class whose fanouts
  share no end of the class are tried in the same step, and a cell waits
  for every earlier cell of its class that shares one, so the result is
  that of one cell at a time. Classes run side by side only where the
  batch rule of the single cells allows it, lifted to classes. The 2,527
  cells took 61 steps.
* Checks. Once a class is judged, its kept cells are put back and taken
  out again all at once, and every end of the class must then time as it
  did in the last step that kept a cell, or the report fails. The first
  cell of each class must time as it did alone. Before the first removal
  every end must time as in the removal sessions, and once all is back as
  before. The report judges every trial again from the session tables and
  must reach the same verdict. ``make hold-cells-bad-input`` shows it
  refusing a class whose all-at-once timing differs from its last step::

    hold cells: FAIL class c57 with its 2 kept cells out all at once times 0.5 at u_rxbuf.u_mem/B_MEN in capture_fast, 0.099881 when the last of them was kept

In this run the all-at-once timing equalled the last step exactly at all
7,244 ends and sessions timed. By hand, we also ran a copy of the joint
step that tries one cell of a class at a time on five classes (``pt_out``,
APP0 write enable and mask, the ``ahb_haddr`` registers, APP1 address and
``rx_sof``, 355 cells). It gave the same verdict for every cell and the
same slack at every pin timed.

Results
~~~~~~~

The classes summed by the kind of endpoint that they reach, with the
cells not needed jointly and alone as delay cells + hold buffers:

===========================  =====  =======  ==========  ==========  ========  ========
endpoints                    delay  buffers  not needed  not needed  slow      fast
                                             jointly     alone       without   without
===========================  =====  =======  ==========  ==========  ========  ========
SRAM inputs                  993    307      279+307     426+307     -0.799    -0.333
port inputs to registers     641    39       633+39      635+39      -0.679    -0.018
output ports                 82     232      18+229      20+232      +0.004    -0.056
scan inputs                  18     101      18+101      18+101      +0.308    +0.074
registers                    25     48       8+48        8+48        +0.193    +0.003
SRAM inputs and registers    23     2        11+2        19+2        -0.274    -0.134
registers and scan inputs    0      16       0+16        0+16        +0.414    +0.149
total                        1,782  745      967+742     1,126+745
===========================  =====  =======  ==========  ==========  ========  ========

* The SRAM inputs can lose 279 of their 993 delay cells, against 426 one
  at a time, and all 307 hold buffers. APP0 write enable and mask loses
  2 delay cells alone but none once its 44 buffers are out.
* The AHB and pass-through inputs lose all 631 delay cells and 38 hold
  buffers together, as their classes did. ``rx_sof`` keeps 2 of its 4
  cells and ``rx_sample`` all 6.
* Every hold buffer but 3 on ``pt_out`` can go with the others of its
  class.
* The counts add up class by class, and each class was judged with the
  other classes' cells in place. With every cell not needed jointly out
  at once, the classes' ends keep +0.142 ns at slow, but 9 of them fall
  under the margin at fast, down to -0.006 ns on CHECK0 ``A_DIN[4]`` in
  capture. They are ``A_DIN[4]``, ``A_DIN[9]`` and ``A_DIN[16]`` of CHECK0
  and CHECK1, ``A_ADDR[4]`` of APP1 and APP2, and two request
  synchronizers of ``u_rx_handshake`` in shift. Their classes reach each
  other's ends, so they were judged one after the other.

Flow's view at the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's session now reads the constraints as the ECO stage of the
flow does: ``sram_hold_extra`` set to ``SRAM_HOLD_EXTRA_ECO`` (0.025 ns at
slow, 0.007 ns at fast) before the flow's procs read timing, and the
extracted wires given to ``read_timing`` as its wires script, so that they
are read before the constraints. Without their cells, the flow's view of
the SRAM classes lies exactly 0.025 ns (slow) or 0.007 ns (fast) below the
worst of sign-off's sessions, the extra uncertainty, and every other class
gives the same figure to 0.001 ns. We also ran the flow's session alone both
ways, side by side, on the classes and fragments of this run. Against the
reading of commit d6b1153 it moved only the SRAM classes, by the
0.023 ns (slow) and 0.007 ns (fast) of added uncertainty. It took 547
seconds and 11 GB, where the old reading took 556 seconds and 13 GB.

Not checked
~~~~~~~~~~~

* The order is one of many. Another order, such as delay cells first,
  can keep a different set out, so the count is what this order keeps and
  not the most that could go.
* Only the ends of the class are judged. A removal that adds load to a
  driver also makes its other paths later, and those are not timed.
* The totals are sums over classes judged apart. All of them out at once
  miss the margin at 9 ends (see above).
* An end that reads under the margin with every cell in place stops every
  removal in its class, even where the cell does not reach it. No class of
  release 2.0 has one.
* The six joint sessions run at once whatever ``THREADS`` says. Four of
  them (shift and capture) do most of the work.
* The output port figures are the layout tool's, as above.
