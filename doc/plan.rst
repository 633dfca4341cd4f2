Madura-LDEC floorplan and clocking
==================================

The floorplan follows the samples. They enter on the west edge at the receive
unit, drop into the circular buffer (RXBUF) on the south edge, come back up
through the combiner into the two soft-buffer banks, and cross the middle of
the block to the decoder, whose APP memories fill the north half. Decoded
words leave on the east edge. The AHB slave and the 144-bit pass-through bus
have a zone of their own along the east side, so they stay clear of the
decoder's shifters and the soft-buffer bank mux, which are the worst
``dec_clk`` paths.

The block is one flat level. Every number in this note that does not come
from a library or a LEF is an estimate until the run that measures it has
been made, and is marked as such.

Size
----

Macro sizes are read from the SIZE lines of the kit's SRAM LEFs.

=========  ================================  ================  ===  ==========
instance   macro                             size (um)         n    area (um2)
=========  ================================  ================  ===  ==========
RXBUF      RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77   1    150,650
SOFT0/1    RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x 191.34   2    300,205
APP0..3    RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97   4    385,067
CHK0/1     RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36    2    100,978
total                                                          9    936,900
=========  ================================  ================  ===  ==========

The outline is a property of the block and is written into the flow
settings as numbers. It is sized from the gated netlist of release 1.1 (RTL
of commit 7e0ae73) with the scan flops swapped in, whose standard cells take
1,110,513 um2, the 114 spare-cell clusters of release 1.2 with 38,473 um2
(see Spare cells), and the nine SRAMs with 936,900 um2. At 52% starting
utilization the core needs 2,085,886 / 0.52 = 4,011,319 um2. At an aspect
near 4:3 the height rounds up to whole rows of 3.78 um, 1,735.02 um (459
rows), and the width to whole sites of 0.48 um, 2,311.20 um (4,815 sites),
which the netlist and the spares fill to 52.02% (aspect 1.33). With two
rows of margin on every side the die is 2,326.56 x 1,750.14 um, or
4,071,805 um2, inside the specification's 3,980,000 to 4,380,000 um2. The
floorplan stops when a netlist fills this core to more than half a point
away from 52%.

Release 1.1 had no spare cells. Its core of 2,291.52 x 1,719.90 um (die
4,002,483 um2) was sized the same way for the netlist alone at 51.95%.

Release 1.0 had no clock gates. Its netlist took 1,300,477 um2 of standard
cells, and its core of 2,395.20 x 1,799.28 um (die 4,373,720 um2) would hold
the gated netlist at only 47.5%. The hold delay cells on the SRAM inputs (see Memories) are
added at placement and are not in the figure.

Of the 1,735 um of height, the macro stack takes 749 um, the halos 60 um and
the joint between SOFT and CHK 2 um, which leaves 924 um for the three logic
bands. The width is the two soft-buffer banks with the channel between them
(1,649 um) and an east zone of 662 um. Every position below is for this
outline.

Macro rows and logic bands
--------------------------

Only two of the wide macros fit side by side in 2,311 um, so the nine macros
stand in five rows with three logic bands between them. Each row faces its
pins toward the band that uses it. The kit's SRAMs have all their signal pins
on one long edge (the bottom edge in R0), so a row that faces north is placed
MX. Heights below assume a 10 um halo on each side of a band that faces
macro pins.

======  ============  ===================================================  ===========
y (um)  row or band   content                                              orientation
======  ============  ===================================================  ===========
0       row 5         RXBUF at x 49 to 735, on the south edge              MX, pins up
230     band S        receive unit at the west end, combiner, arbiter,
                      bank mux, page and descriptor manager, OCCs by the
                      clock pins
527     row 4         SOFT0 at x 0 to 784, SOFT1 at x 864 to 1,649         R0, pins down
720     row 3         CHK0 and CHK1 at the same x, back to back with       MX, pins up
                      row 4
795     band C        check-message unit, decoder control and schedule,
                      load unit
992     row 2         APP2 at x 82 to 784, APP3 at x 864 to 1,567          MX, pins up
1,139   band D        shifters, 8 lanes, Q FIFO
1,598   row 1         APP0 at x 0 to 703, APP1 at x 864 to 1,567, on the   R0, pins down
                      north edge
======  ============  ===================================================  ===========

The stack is 749 um of macros, 924 um of bands (287, 187 and 449), 60 um
of halos and the 2 um joint, 1,735 um in all. Band S also takes the strip of row 5 east of
RXBUF, where the ``dec_clk`` OCC sits by its pin.

The reasons for this order are:

* RXBUF and the two SOFT banks face band S from both sides, so the combiner
  reads one and writes the other over short wires.
* CHK0 and CHK1 face band C, where the check-message unit prefetches layer
  L+1 and writes back layer L. They sit back to back with the SOFT banks
  because neither side of that joint has pins.
* APP2 and APP3 face band D from below and APP0 and APP1 face it from above,
  so all four APP read ports are next to the shifters and lanes. Each APP
  macro holds four of the 16 lanes of a column.
* The kit's macros block Metal1 to Metal4, and Metal2 and Metal4 are the
  vertical layers. A vertical wire can therefore only cross a row in a gap.
  Metal5 is horizontal and may cross the macros.

Channel and vertical passages
-----------------------------

A central channel at x 784 to 864 runs through rows 2 to 5. It carries the
load path from the bank mux in band S to the load unit in band C and on to
band D, the load and result handshakes between the soft buffer and the
decoder, and the ``dec_clk`` trunk from its pin.

Band C and band D talk through three passages in row 2: the west gap at x 0
to 81 (this is why APP2 starts at x 81), the channel, and the east gap from
x 1,567 to the east zone. Together they are about 244 um wide. At the 0.48 um
pitch of Metal2 and Metal4 that is about 500 tracks on each layer, some 1,000
in all before the grid and the clock take their share. The check-message
traffic between band C and the lanes is the largest user, so the first
global route is read for overflow in these passages before anything else.

East zone
---------

The east zone runs the full height from x 1,649 to 2,311. It holds:

* The pass-through bus on Metal2 and Metal4, with its first ``hclk`` stage
  under the ``pt_in`` pins on the north edge and its second over the
  ``pt_out`` pins on the south edge.
* The AHB slave and the ``hclk`` side of the apply and snapshot handshakes
  at the north-east corner, next to the AHB pins.
* The output unit on the east edge at the height of band D, between the APP
  read ports and the stream and request pins.

The bus is 144 wires over 1,735 um, which is 72 tracks or about 35 um on each
of the two layers. Keeping it and its 288 flops in this zone keeps them out
of band D and band S.

The placer does not keep to the zones exactly. In the layouts of both
releases it puts the soft-buffer control, whose descriptor tables are the
largest register group of the block, in the east zone between band S and
band D, where the combiner, the load unit and the result path all reach it,
and the ``rx_clk`` fade histogram beside the AHB slave (see rx_clk and the
sample capture). The unit picture of the README shows the placement of
release 1.1.

Pins
----

North and south pins are placed on the vertical layers (Metal2 and Metal4,
pitch 0.48 um), east and west pins on Metal3 (pitch 0.42 um).

=====  ===============================================  ====  ===================  ==========
edge   ports                                            pins  span (um)            pitch (um)
=====  ===============================================  ====  ===================  ==========
north  ``ahb_*``, ``pt_in``                             230   x 1,659 to 2,311     2.8
south  ``pt_out``                                       144   x 1,649 to 2,311     4.6
south  clocks, resets, ``test_mode``, ``scan_en``,      27    x 0 to 39 and        over 20
       ``scan_in``, ``scan_out``, ``occ_trig_*``              745 to 1,649
east   ``out_*``, ``req_*``                             45    band D, 449          10
west   ``rx_sample``, ``rx_sof``                        4     band S               over 20
=====  ===============================================  ====  ===================  ==========

That is 230 pins north, 171 south, 45 east and 4 west. The tightest pitch,
2.8 um on the north edge, is five Metal2 tracks. The AHB and pass-through pins
share the north edge of the east zone, and the AHB slave sits under them.
``rx_clk`` enters west of RXBUF and runs up the 49 um gap beside it to band S.
``dec_clk`` enters at the foot of the channel (x 864). ``scan_clk`` enters
just west of it, because in shift every tree counts its insertion from
``scan_clk`` and the ``dec_clk`` tree is the deepest. ``hclk`` enters just
west of the ``pt_out`` pins, and the resets and the test pins sit between
``dec_clk`` and ``hclk``.

Clocks
------

==========  ========  ====================  ===================================  ===============================
clock       period    source                tree root and position               sinks
==========  ========  ====================  ===================================  ===============================
dec_clk     7.692 ns  SoC clock generator   OCC at the foot of the channel       bands S, C and D, the output
                                                                                 unit, SOFT, APP, CHK, RXBUF port B
rx_clk      20 ns     forwarded with the    OCC at the south-west corner         receive unit, RXBUF port A
                      samples
hclk        20 ns     SoC fabric            test clock mux by its pin            AHB slave, pass-through stages
scan_clk    40 ns     test controller       the shift input of both OCCs and     every register in shift
                                            of the ``hclk`` mux
==========  ========  ====================  ===================================  ===============================

``dec_clk`` runs at 7.692 ns (130 MHz) from release 2.0 and ran at
8.695 ns (115 MHz) up to release 1.3 (see Release 2.0: 130 MHz speed
grade). The three functional clocks are asynchronous to each other. The
specification's limits for each domain are 0.6 ns of skew and 2.7 ns of
insertion delay from the pin, OCC or test mux included. Skew and insertion
are measured at every sink, SRAM clock pins too. The tree builder is given
the skew bound explicitly, because without it skew is traded for setup
slack.

OCCs and the test clock mux
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dec_clk`` and ``rx_clk`` each have an OCC (``madura_occ``) at the root of
their tree. It passes ``scan_clk`` while ``test_mode`` and ``scan_en`` are
both high. After ``scan_en`` falls it waits for its trigger (``occ_trig_dec``
or ``occ_trig_rx``), which it synchronizes into the fast clock, and then opens
its clock gate for two cycles of that clock. Its mux switches only while both
of its inputs are stopped. The OCC's own registers run on the functional
clock, are reset from the raw reset pin and are not on a scan chain, so that
shift and capture cannot disturb the pulse count.

``hclk`` has no at-speed capture. Its root is a plain mux that selects
``scan_clk`` whenever ``test_mode`` is high, so the ``hclk`` registers shift
and capture on ``scan_clk``. The mux can cut a short pulse, so ``test_mode``
may change only while ``hclk`` is stopped or ``hresetn`` is asserted.

dec_clk insertion
~~~~~~~~~~~~~~~~~

The ``dec_clk`` tree is the long one. From its pin at (864, 0) to the far
corners of band D at (0, 1,573) and (1,649, 1,573) is about 2.44 mm
Manhattan, and the APP0 and APP1 clock pins lie just above. We allow 2.6 mm
for the trunk as it will route. The library's fanout limit of 8 also binds
the tree, so 4,100 to 32,000 sinks need five levels below the trunk.

=================================================================  ==============
part (slow corner, estimate)                                       delay (ns)
=================================================================  ==============
pin to OCC                                                         0.05
OCC clock gate and mux (sg13g2_lgcp_1, sg13g2_mux2_1), light load  0.53
trunk, 2.6 mm on Metal4 and Metal5, a sg13g2_buf_16 every 600 um   0.82
five levels at fanout 8, about 0.2 ns each                         1.00
total                                                              2.40
with the 5% late derate                                            2.52
=================================================================  ==============

The trunk figure uses about 0.63 ohm/um and 0.17 fF/um for the upper layers,
which gives 380 ohm and 100 fF per 600 um segment and about 0.19 ns per
segment with its buffer. The margin against 2.7 ns is about 0.18 ns. It is
tight, so the first clock tree run measures it before routing goes on. If it
misses, the trunk moves to wider Metal5 and Metal4 wires first.

Release 1.0 measured 1.81 ns at the slow corner on the routed layout. The
clock gates of release 1.1 add a gate and its leaf buffer to the gated
branches, about 0.5 ns at slow, and the free-running branches are delayed to
match them (see Clock gating). The placed tree of release 1.1 reads 2.44 ns
in func and 2.54 ns in shift, where the insertion counts from ``scan_clk``,
and the routed layout 2.46 ns in shift (run record layout-11).

rx_clk and the sample capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``rx_clk`` domain has two parts. The capture, staging and packing
registers, the RXBUF write port and the write pointer sit in the west end of
band S next to the pins. The fade histogram (16 bins of 16 bits, the
run-length counter and the held copy, 560 registers in all) sits in the
north-east of band D, beside the AHB slave. The AHB slave reads the held
copy, 256 bits wide, through the snapshot handshake, and the histogram is
fed by one erase flag a sample, so the placer keeps the wide bus short and
lets the narrow one cross the die. The ``rx_clk`` tree therefore spans from
x 130 to 1,830 and y 240 to 1,660, with a skew of 0.16 ns at the slow corner
on the routed layout of release 1.1 (run record layout-11). Keeping the
histogram west by a placement region would instead take 256 crossing wires
through the passages of row 2 to the AHB slave.

The four capture registers for ``rx_sample`` and ``rx_sof`` sit by the west
pins, with a delay cell on each input. The plan below held their insertion
delay to 1.3 ns. They and the staging registers behind them are reset from the
``rx_rst_n`` pin, not through the synchronizer, so that the first sample
after the reset is kept. Their reset is bounded from the pin like every
asynchronous input.

The reason is hold. The samples are held only 1 ns after ``rx_clk`` at the
pin, and the input delay counts from the pin, so every picosecond of
insertion delay adds to the hold need. With derates, the hold check at the
slow corner is::

    1.0 + 0.95 x d_in  >=  1.05 x L + t_hold + 0.05

where ``d_in`` is the input path (port buffer, wire and delay cell) and ``L``
is the insertion delay. One sg13g2_dlygate4sd3_1 gives 0.66 ns at slow, so
``d_in`` is about 0.76 ns and, with ``t_hold`` about 0.05 ns, the check holds
up to ``L`` = 1.54 ns. At 1.3 ns the margin is about 0.25 ns. Without the
delay cell the check fails by about 0.37 ns at ``L`` = 1.3 ns. At the fast
corner the clock and the cell shrink together and the margin is larger.
Setup has over 10 ns to spare (valid 9 ns after the edge in a 20 ns period),
so the delay cell costs nothing there.

The pin and the OCC take about 0.58 ns of the 1.3 ns. A balanced tree of
three levels (up to 512 sinks) with 0.3 mm of wire comes to about 1.28 ns,
1.34 ns with derate, which is just over. The capture registers therefore
hang on the first branch of the tree, at about 0.9 ns. The rest of the
domain then arrives about 0.4 ns later, inside the 0.6 ns skew limit.

The tree builder balances the capture registers with the rest of the domain
instead. They arrived at 1.41 ns in release 1.0 and at 2.14 ns in release
1.1 (slow corner, routed), and hold repair lengthens the four input paths to
match. Sign-off's hold check on ``rx_sample`` and ``rx_sof`` passes at both
corners in both releases.

hclk
~~~~

The ``hclk`` tree serves only the east zone. Its trunk runs 1,735 um up the
zone from the test mux at the south end. With the mux (about 0.27 ns), the
trunk (about 0.56 ns) and three levels for some 600 registers, we estimate
1.4 ns. The two pass-through stages are 1.7 mm apart, but they have a whole
20 ns period between them.

``ahb_hreadyout`` comes straight from a register. A path from the
``hresetn`` pin through logic to that output is bounded like every
asynchronous input and cannot meet the 10 ns output budget. The slave takes
its first transfer two ``hclk`` cycles after ``hresetn`` rises, when its
reset synchronizer has released.

Clock gating
------------

Release 1.1 builds enabled registers on gated clocks. In release 1.0 nearly
every register loaded through a feedback hold multiplexer on a free-running
clock, so every clock pin toggled in every cycle (run record power-1.0).
The function, the ports, the memories, the lane count and the modes are
those of release 1.0, and every cycle of behaviour is unchanged.

* A register group of at least four bits that loads under one enable takes
  its clock from a clock gate and has no hold multiplexer. Registers with
  the same enable share a gate. Smaller groups keep their multiplexer.
* Not gated: synchronizers, reset synchronizers, OCC registers, lockup
  latches, the sample capture and staging registers of ``rx_clk``, and
  registers that load in every cycle.
* A gate's enable is computed from registers of its own domain. A
  synchronous clear or a load from a reset state is part of the enable.
* Every gate is ``madura_scan_clock_gate``, the kit's latch-based gate with
  a test enable (sg13g2_slgcp_1). Its ``SCE`` pin takes ``scan_en``, so every
  gated register shifts in shift mode, and in capture ``scan_en`` is low and
  the functional enables act at speed.
* A gate is open while its domain is in reset (``enable | !rst_n``). The
  registers behind it are reset asynchronously as before. The open gate
  gives simulators a clock edge where the reset is low from time zero, and
  it is real logic, timed like the rest of the enable (see below).

There are 574 gates over 11,447 of the 13,750 registers: 541 on
``dec_clk``, 29 on ``rx_clk`` and 4 on ``hclk``.

======================  =====  ==========  =========
unit                    gates  gated bits  registers
======================  =====  ==========  =========
``u_sbuf``              385    2,929       3,416
``u_comb``              46     3,076       3,169
``u_dec``               63     2,954       4,178
``u_out``               33     1,019       1,038
``u_regs``              4      485         502
``u_stats``             14     405         441
``u_rx``                27     319         429
``u_rx_handshake``      2      260         267
``u_pt`` and ``u_clk``  0      0           310
total                   574    11,447      13,750
======================  =====  ==========  =========

Trees
~~~~~

Each domain's tree has the OCC (or the ``hclk`` test mux) at its root, then
the gates, each placed near its registers, then the leaf buffers. A gate and
its leaf buffer add about 0.5 ns at slow to a gated branch, more than the
whole skew of release 1.0 (0.20 ns). The tree builder therefore builds the
subtree behind each gate first and gives its delay to the tree above as the
latency of the gate's clock pin, so that the free-running branches, the SRAM
clock pins and the OCC registers are delayed to arrive with the gated ones.
Its skew bound covers every sink of a domain. The flow checks skew and
insertion over every sink of each domain, gated and free-running together
and counted from the pin, at the clock-tree stage before routing, and
routing does not start when that check fails. The specification's limits of
0.6 ns skew and 2.7 ns insertion hold at both stages (run records layout-11
and release-1.2), and the clock-path transition limit of 0.30 ns holds at
every pin of the tree, gates included.

Release 1.2 keeps sg13g2_inv_1 out of the tree's cells. On the release 1.2
outline the builder began the subtrees behind some gates with it, at 0.17 ns
slew, and those subtrees set the latest ``dec_clk`` registers at 2.74 ns
from ``scan_clk`` at placement, over the limit. Without it the latest
register of any domain is 2.54 ns at placement. Leaving sg13g2_buf_1 out
as well made the ``hclk`` trunk of weak inverter stages and its ``scan_clk``
branch 0.3 ns later, so that cell stays.

The reset term costs little, because synthesis folds it into the enable
cones. A synthesis of the same RTL with ``gate_open = enable`` gave 37,441
cells and 1,846,911 um2 against 37,458 cells and 1,847,801 um2, so the
term takes 17 cells and 890 um2 (that netlist was only counted, not laid
out). In func the term comes from the domain's reset synchronizer, a
register of the same clock, so it is an ordinary path into ``GATE``. In
shift and capture the reset pins reach the registers and the gates
directly, past the synchronizers, and the paths from ``dec_rst_n``,
``rx_rst_n`` and ``hresetn`` to the 574 ``GATE`` pins fall under the path
delay that bounds every asynchronous input (8 ns up to release 1.3, 7.5 ns
from release 2.0). They are the worst path-delay paths of both test modes,
+2.948 ns at slow in release 1.2 (``dec_rst_n`` to the gate of a Q FIFO
entry, run record release-1.2).

The gate's own enable check (setup and hold at ``GATE`` against ``CLK``) is
timed by sign-off in every mode at both corners. The clock reaches a gate
about 0.5 ns before its registers, so the enable has a little less than a
period. Paths from free-running into gated registers get their hold
repaired like any other.

Scan
~~~~

A scan cell's tree is its domain: the stitcher climbs from the cell's clock
pin through the gates and tree buffers to the OCC mux or the ``hclk`` test
mux, not to the driver of the net on its pin. Chains are ordered by domain
and then by location, so the gates do not split a chain, and lockup latches
stand only where a chain passes between domains. There are two, as in
release 1.0. The gates' ``SCE`` pins join the scan enable tree after the
scan cells.

Hold delay cells by clock
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 holds 1,782 delay cells (run record hold-cells, on the 2.0
layout). 1,016 serve SRAM inputs (see Memories), and most of the rest
come from the clocks:

* 631 sit on the AHB and pass-through inputs, which sign-off meets without
  them (+0.052 ns at fast). The tree stage reads the constraints of all
  three modes in one session, where the capture budgets count from a
  ``scan_clk`` reference pin with no clock latency, so hold repair added
  about the insertion delay of the ``hclk`` registers to every input.
* 74 on ``pt_out`` and ``ahb_hresp`` are needed, because the outputs have
  no hold budget after the mean ``hclk`` arrival and the ``pt_out``
  registers launch at about that arrival.
* 34 were placed on estimated wires before routing and are not needed on
  the routed ones.
* 17 serve shift paths between the ``hclk`` tree and the ``rx_clk`` and
  ``dec_clk`` trees, which carry one clock in shift.
* 10 are the planned delay on ``rx_sample`` and ``rx_sof``.

The next full-mask release reads the constraints one mode a session in the
flow, or sets the capture reference pins, and repairs hold on extracted
wires only. That should remove the first class and the 34, each to about
none. None is removed in release 2.0.1, which keeps the 2.0 masks.

Release 2.1 reads every mode and corner as a session of its own, repairs
hold only at ends that miss, and finishes it on extracted wires (see
Release 2.1). It holds 843 delay cells and 226 hold buffers, 813 and 133 of
them on SRAM inputs. The AHB and pass-through inputs keep 3 and 8, the
outputs 4 and 68, and the registers, scan inputs and samples the rest
(run record release-2.1). Release 2.2, laid out again from its own
synthesis with the same flow, holds 793 delay cells and 213 hold buffers,
764 and 184 of them on SRAM inputs, and none at an output (run record
release-2.2).

Gated register groups
~~~~~~~~~~~~~~~~~~~~~

``k``, ``g``, ``e``, ``b`` and ``w`` index descriptors, page groups, header
entries, buffers and words. Where a row stands for several groups, the bits
are given per group times the number of groups.

.. list-table::
   :header-rows: 1
   :widths: 18 28 30 8 8 8

   * - module
     - registers
     - enable
     - bits
     - domain
     - gates
   * - ``madura_sbuf_control``
     - desc_tag[k]
     - descriptor k taken as the lowest free one
     - 8 x 34
     - dec_clk
     - 34
   * - ``madura_sbuf_control``
     - desc_copies[k]
     - new descriptor k, or a copy added to held descriptor k
     - 4 x 34
     - dec_clk
     - 34
   * - ``madura_sbuf_control``
     - desc_age[k]
     - as desc_copies, the aging write-back of k, or a result held on k
     - 8 x 34
     - dec_clk
     - 34
   * - ``madura_sbuf_control``
     - desc_pages[k][g]
     - a page taken for descriptor k in window group g
     - 7 x 204
     - dec_clk
     - 204
   * - ``madura_sbuf_control``
     - entry_desc[e]
     - header entry e takes a held or a new descriptor
     - 6 x 16
     - dec_clk
     - 16
   * - ``madura_sbuf_control``
     - state
     - any transition
     - 5
     - dec_clk
     - 1
   * - ``madura_sbuf_control``
     - depth_field
     - header start, or aging after a failed header
     - 4
     - dec_clk
     - 1
   * - ``madura_sbuf_control``
     - last_depth
     - header start
     - 4
     - dec_clk
     - 1
   * - ``madura_sbuf_control``
     - window
     - header start, or the last entry of a window popped
     - 6
     - dec_clk
     - 1
   * - ``madura_sbuf_control``
     - entry
     - every entry step, block end or abandon start, end of aging
     - 4
     - dec_clk
     - 1
   * - ``madura_sbuf_control``
     - result_index, result_good, result_iteration_count
     - result_valid
     - 11
     - dec_clk
     - 1
   * - ``madura_sbuf_control``
     - current_tag, current_first, match_held, match_busy, match_claimed
     - state ENTRY_MATCH
     - 111
     - dec_clk
     - 1
   * - ``madura_sbuf_control``
     - lookup_desc
     - result start, tag reuse, aging step, flush select, block end or abandon read
     - 6
     - dec_clk
     - 1
   * - ``madura_sbuf_control``
     - current_active, current_new, current_pages
     - flush select, block end or abandon read
     - 5
     - dec_clk
     - 1
   * - ``madura_sbuf_control``
     - age_index
     - header start, failed-header start, aging step
     - 6
     - dec_clk
     - 1
   * - ``madura_sbuf_control``
     - age_read, age_candidate
     - aging step below descriptor 34
     - 9
     - dec_clk
     - 1
   * - ``madura_sbuf_control``
     - found_page, page_found
     - state PAGE_FIND
     - 8
     - dec_clk
     - 1
   * - ``madura_sbuf_control``
     - free_pages, free_count
     - a page list is released
     - 45
     - dec_clk
     - 1
   * - ``madura_sbuf_control``
     - rmw_bank, rmw_addr, rmw_combine
     - state FLUSH_ADDRESS
     - 11
     - dec_clk
     - 1
   * - ``madura_sbuf_control``
     - queue_push_desc
     - block end with an active entry
     - 6
     - dec_clk
     - 1
   * - ``madura_sbuf_control``
     - rel_tag, rel_reason, rel_copies, rel_iters
     - a release record
     - 18
     - dec_clk
     - 1
   * - ``madura_sbuf_control``
     - reqq_tag
     - a result held
     - 8
     - dec_clk
     - 1
   * - ``madura_sbuf_control``
     - held_count
     - reuse, aged out, result held, held copy queued
     - 8
     - dec_clk
     - 1
   * - ``madura_sbuf_queue``
     - entries[k]
     - push at write index k
     - 6 x 34
     - dec_clk
     - 34
   * - ``madura_sbuf_queue``
     - write_index, read_index
     - push, pop
     - 6 + 6
     - dec_clk
     - 2
   * - ``madura_sbuf_queue``
     - count
     - push or pop alone
     - 6
     - dec_clk
     - 1
   * - ``madura_sbuf_load``
     - load_desc
     - queue pop
     - 6
     - dec_clk
     - 1
   * - ``madura_sbuf_load``
     - load_tag, load_copies, pages
     - state FETCH
     - 54
     - dec_clk
     - 1
   * - ``madura_sbuf_load``
     - column
     - state FETCH or STREAM
     - 6
     - dec_clk
     - 1
   * - ``madura_sbuf_load``
     - load_col, load_data
     - a read word arrives
     - 70
     - dec_clk
     - 1
   * - ``madura_sbuf_arbiter``
     - bank_addr[b]
     - bank b granted
     - 9 x 2
     - dec_clk
     - 2
   * - ``madura_sbuf_rmw``
     - bank_sel, bank_addr
     - request taken
     - 10
     - dec_clk
     - 1
   * - ``madura_sbuf_rmw``
     - data
     - request taken, or COMBINE
     - 64
     - dec_clk
     - 1
   * - ``madura_comb``
     - codeword
     - header end or a fill sample, without loss
     - 4
     - dec_clk
     - 1
   * - ``madura_comb``
     - lane
     - as codeword, at the last codeword
     - 4
     - dec_clk
     - 1
   * - ``madura_comb``
     - window
     - as lane, at lane 15
     - 6
     - dec_clk
     - 1
   * - ``madura_comb``
     - header_depth
     - header end with a good CRC
     - 4
     - dec_clk
     - 1
   * - ``madura_comb_header``
     - bit_count, copy, partial
     - header sample taken
     - 790
     - dec_clk
     - 1
   * - ``madura_comb_header``
     - crc
     - sample taken in the fourth copy
     - 8
     - dec_clk
     - 1
   * - ``madura_comb_header``
     - depth_field
     - fourth copy, bit position below 4
     - 4
     - dec_clk
     - 1
   * - ``madura_comb_header``
     - fields
     - fourth copy, bit position 4 to 147
     - 144
     - dec_clk
     - 1
   * - ``madura_comb_stage``
     - chain[b][lane]
     - flush shift of buffer b, or a fill sample for buffer b and that lane
     - 64 x 32
     - dec_clk
     - 32
   * - ``madura_comb_stage``
     - shift_count
     - clear, aligning or flush done
     - 4
     - dec_clk
     - 1
   * - ``madura_comb_stage``
     - pop_count
     - clear, flush done or pop
     - 4
     - dec_clk
     - 1
   * - ``madura_comb_reader``
     - rxbuf_rd_addr
     - read issued
     - 9
     - dec_clk
     - 1
   * - ``madura_comb_reader``
     - rd_ptr
     - reset flag, overrun or read issued
     - 10
     - dec_clk
     - 1
   * - ``madura_comb_reader``
     - word
     - word load without loss
     - 32
     - dec_clk
     - 1
   * - ``madura_comb_reader``
     - sample_llr, sample_sof
     - sample advance without loss
     - 5
     - dec_clk
     - 1
   * - ``madura_dec_qfifo``
     - entry of half h, position p
     - Q write at half h and position p
     - 72 x 24
     - dec_clk
     - 24
   * - ``madura_dec_check``
     - record word w (lanes 2w and 2w+1)
     - read data valid for word w
     - 60 x 8
     - dec_clk
     - 8
   * - ``madura_dec_check``
     - write_layer
     - start, or F valid of the final half
     - 4
     - dec_clk
     - 1
   * - ``madura_dec_check``
     - write_layer_held, write_half
     - F valid
     - 5
     - dec_clk
     - 1
   * - ``madura_dec_check``
     - fetch_layer
     - prefetch without finish
     - 4
     - dec_clk
     - 1
   * - ``madura_dec_lane`` (8 lanes)
     - min1, min2, index, signs
     - M stage valid
     - 30 x 8
     - dec_clk
     - 8
   * - ``madura_dec_lane`` (8 lanes)
     - offset1, offset2, low1, low2, final_index, final_signs, sign_product
     - F stage valid
     - 35 x 8
     - dec_clk
     - 8
   * - ``madura_dec_sequencer``
     - current, following, ahead_index
     - sequencer idle, or issue
     - 48
     - dec_clk
     - 1
   * - ``madura_dec_sequencer``
     - iteration
     - start, or last layer issued before the last iteration
     - 4
     - dec_clk
     - 1
   * - ``madura_dec_sequencer``
     - base_current, base_following, base_ahead_index
     - first edge of a layer in the first half
     - 48
     - dec_clk
     - 1
   * - ``madura_dec_writeback``
     - u_base
     - start, or last edge of the final half
     - 8
     - dec_clk
     - 1
   * - ``madura_dec_control``
     - slot, result_desc, result_tag, result_copies, max_iteration, et_enable
     - first load word
     - 24
     - dec_clk
     - 1
   * - ``madura_dec_control``
     - iterations_done
     - start, or iteration end
     - 4
     - dec_clk
     - 1
   * - ``madura_dec_control``
     - result_ok, result_iters
     - stop
     - 5
     - dec_clk
     - 1
   * - ``madura_dec_perf``
     - cycle_count
     - busy
     - 16
     - dec_clk
     - 1
   * - ``madura_dec_perf``
     - start_current
     - iteration start while the first is pending, or an end
     - 16
     - dec_clk
     - 1
   * - ``madura_dec_perf``
     - start_next
     - iteration start with the first not pending
     - 16
     - dec_clk
     - 1
   * - ``madura_dec_perf``
     - perf_iter_cycles
     - ended
     - 16
     - dec_clk
     - 1
   * - ``madura_dec_termination``
     - parity
     - Q stage valid
     - 8
     - dec_clk
     - 1
   * - ``madura_release_fifo``
     - entries[k]
     - accept at write pointer k
     - 18 x 16
     - dec_clk
     - 16
   * - ``madura_release_fifo``
     - write_pointer, read_pointer
     - accept, pop
     - 4 + 4
     - dec_clk
     - 2
   * - ``madura_request_queue``
     - entries[k]
     - pop, drop, or push at write index k
     - 8 x 8
     - dec_clk
     - 8
   * - ``madura_out``
     - pending[0], pending[1]
     - result pushed or popped
     - 17 x 2
     - dec_clk
     - 2
   * - ``madura_out``
     - hd_col
     - slot read start, or a column request granted
     - 6
     - dec_clk
     - 1
   * - ``madura_out``
     - returned
     - slot read start, or a column returned
     - 6
     - dec_clk
     - 1
   * - ``madura_out``
     - beat
     - last column returned, or a beat taken before the last
     - 5
     - dec_clk
     - 1
   * - ``madura_out``
     - out_data
     - result pop, release pop, or a beat taken
     - 32
     - dec_clk
     - 1
   * - ``madura_out``
     - data
     - a column returned, or a beat taken
     - 576
     - dec_clk
     - 1
   * - ``madura_regs``
     - data_write, data_address, data_address_error
     - ahb_hready
     - 12
     - hclk
     - 1
   * - ``madura_regs``
     - apply_fade_min
     - write to RX_CONFIG
     - 4
     - hclk
     - 1
   * - ``madura_regs``
     - apply_max_iter, apply_et_enable, apply_copy_limit, apply_age_limit
     - write to DEC_CONFIG
     - 17
     - hclk
     - 1
   * - ``madura_regs``
     - counters, state_copy, hist_copy
     - snapshot handshake done
     - 452
     - hclk
     - 1
   * - ``madura_stats``
     - counters[k]
     - event k, counter not saturated
     - 16 x 9
     - dec_clk
     - 9
   * - ``madura_stats``
     - iter_max
     - perf_clear, or a new iteration maximum
     - 16
     - dec_clk
     - 1
   * - ``madura_stats``
     - load_elapsed
     - load_start, or not saturated
     - 16
     - dec_clk
     - 1
   * - ``madura_stats``
     - load_max
     - perf_clear, or a new load maximum
     - 16
     - dec_clk
     - 1
   * - ``madura_stats``
     - cfg_max_iter, cfg_et_enable, cfg_copy_limit, cfg_age_limit
     - apply_take
     - 17
     - dec_clk
     - 1
   * - ``madura_stats``
     - snapshot_counters, snapshot_state
     - snapshot_take
     - 196
     - dec_clk
     - 1
   * - ``madura_rx``
     - run_length
     - staged sample, strong or run not full
     - 16
     - rx_clk
     - 1
   * - ``madura_rx``
     - fill
     - staged sample before the line is full
     - 5
     - rx_clk
     - 1
   * - ``madura_rx``
     - ram_wr_data nibble k
     - line valid at position k
     - 4 x 8
     - rx_clk
     - 8
   * - ``madura_rx``
     - wr_ptr
     - ram_wr_en
     - 10
     - rx_clk
     - 1
   * - ``madura_rx``
     - bin_counts[b]
     - hist_clear, or a bump of bin b
     - 16 x 16
     - rx_clk
     - 16
   * - ``madura_rx_handshake``
     - cfg_fade_min
     - apply_take
     - 4
     - rx_clk
     - 1
   * - ``madura_rx_handshake``
     - hist_held
     - snapshot_take
     - 256
     - rx_clk
     - 1

Modes
-----

=======  =============  ===========  ========================  ========================  =================
mode     ``test_mode``  ``scan_en``  dec_clk registers         rx_clk registers          hclk registers
=======  =============  ===========  ========================  ========================  =================
func     0              0            ``dec_clk``               ``rx_clk``                ``hclk``
shift    1              1            ``scan_clk``              ``scan_clk``              ``scan_clk``
capture  1              0            two ``dec_clk`` pulses    two ``rx_clk`` pulses     ``scan_clk``
                                     per ``occ_trig_dec``      per ``occ_trig_rx``
=======  =============  ===========  ========================  ========================  =================

Each mode has its own constraints, which set ``test_mode`` by case analysis,
and ``scan_en`` too in func and shift. In capture ``scan_en`` is free and
bounded by 7.5 ns to every scan-enable pin. ``dec_clk`` and ``rx_clk`` are defined in all three, because
the OCC registers run on them in every mode. In shift and capture the reset
synchronizers pass their pins straight through, so that a value shifted into
a synchronizer cannot reset its domain.

The two OCCs fire in separate capture procedures, so paths between
``dec_clk`` and ``rx_clk`` registers are not captured at speed. Every such
path is a synchronized crossing.

Scan
----

Every register except the OCC registers is a scan cell. The chains are built
as follows.

* There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``. The longest
  and the shortest differ by less than 5% of the longest.
* The scan cells are swapped in after the floorplan and stitched by location
  after the first global placement, so that chain wires stay short. Detailed
  placement follows the stitch.
* Where a chain passes from one clock tree to another, a lockup latch
  (sg13g2_dllrq_1) is inserted. Its ``GATE_N`` is driven by the tree of the
  cell before it, so the bit moves on half a ``scan_clk`` period later and
  the insertion difference between the trees (up to about 1.2 ns here)
  cannot race it. Chains are ordered to keep these changes few.
* No chain ends on the first stage of a synchronizer. That stage must feed
  nothing but its second stage, and the last cell of a chain also drives
  ``scan_out``.
* The OCC registers stay off the chains, since they count the capture
  pulses.
* ``scan_en`` reaches about as many pins as there are registers, so it gets
  a buffer tree of its own. It is timed in shift at the 40 ns ``scan_clk``
  period.

Memories
--------

The read data of every macro goes straight into a register placed at the
macro's pins, and that register hangs on the same leaf of the tree as the
macro's clock pin. The access times below are the kit's slow-corner Liberty
values at a light load.

=======  ==================  =====================  =============
macro    read data (ns)      with 5% derate (ns)    slack (ns)
=======  ==================  =====================  =============
RXBUF    6.57                6.90                   1.30
SOFT     6.43                6.75                   1.44
APP      5.27                5.53                   2.66
CHK      5.17                5.43                   2.77
=======  ==================  =====================  =============

Slack is 8.695 ns less 0.3 ns of uncertainty, the derated access time and
0.2 ns for the register's setup and local skew. These are the figures of
releases 1.0 to 1.3. Release 2.0 budgets the SOFT and RXBUF reads again at
7.692 ns and clocks those macros ahead of their read registers (see
Release 2.0, SRAM read paths). SOFT0 and SOFT1 have their
pins about 860 um apart, so a bank mux with that wire in front of the
register would take most of the 1.44 ns. Each bank is therefore registered at
its own pins and the bank mux follows in the next stage.

Inputs need hold margin instead. The kit gives about 0.85 to 1.0 ns of hold
on address, data and control pins at the slow corner, rising with the clock
slew at the macro (0.85 ns at 8 ps, 1.02 ns at 190 ps), and about 0.34 ns at
the fast corner. A launching register gives about 0.35 ns at slow, so each
timed input needs about 0.6 to 0.7 ns more. That is one sg13g2_dlygate4sd3_1
(0.66 ns at slow, 0.29 ns at fast) on most inputs and a second on some. The
macro clock pins get a strong leaf driver to keep the hold need near its low
end.

There are about 560 timed SRAM inputs at ``LANES`` = 16 and 690 at 8, where
the APP bit masks are used. Unused bit masks are tied high, ``B_DIN`` and
``B_WEN`` of the read ports are tied off, and the BIST pins are tied low, so
none of these needs a delay cell. The area estimate counts about 700 delay
cells.

Release 2.0 places 1,016 delay cells on SRAM inputs in 31 classes by macro
and pin group (run record hold-cells): write data 607, write enable and
mask 274, address 123 and the enables 12. Without them the worst input
misses by 0.80 ns at slow and 0.33 ns at fast, so the kit's hold times need
them. They are more than the estimate because the flow gives the SRAM clock
pins 0.15 ns of hold uncertainty, 0.1 ns over the constraints', after the
first routed layout met an SRAM hold by 11 ps (run record layout-4). With
the cells every SRAM input keeps +0.18 ns or more at fast. Taking the
flow's figure to 0.10 ns in the next full-mask release would need about 880
of them, and the constraints' 0.05 ns about 590, both estimated on the 2.0
layout.

Release 2.1 derives the extra hold uncertainty on the SRAM clock pins by
stage and corner (run record hold-margins). Before routing it covers the
rise of the kit's hold time with the clock slew that the macro pins see
between the tree and the final layout. On the 2.0 layout that slew falls at
every macro (SOFT0 from 0.297 to 0.203 ns at slow), and the tables give at
most +0.002 ns (APP3 and RXBUF ``B_CLK`` at slow), so the flow takes
0.002 ns at slow and none at fast. The loss of the wire estimate is left
to the ECO stage, because a first layout that also covered it (0.070 and
0.053 ns, its 95th percentile) kept every SRAM input 0.114 ns or more at
fast. On extracted wires the margin covers the difference between the
flow's extraction and timing and sign-off's at SRAM inputs, 0.025 ns at
slow and 0.007 ns at fast on the 2.0 layout, so every SRAM input keeps at
least the 0.05 ns repair margin at sign-off. Release 2.1 places 813 delay
cells and 133 hold buffers on SRAM inputs, and 98 and 106 of them could go
class by class on routed wires (run record release-2.1).

Spare cells
-----------

Release 1.1 has no spare cells, so a functional fix after tape-out would need
a full mask set. The next change planned for the block is such a fix, the
reset value of ``max_iter`` from 5 to 4 (run record line-rate), and it can
be made in the metal and via layers alone only if spare cells are already
in the base layers. Release 1.2 adds them. They are the block's repair path
after tape-out and take no part in the function, so the RTL, the bench
figures and the scan chains are those of release 1.1.

A cluster holds the cells that a small ECO needs, the types the netlist
uses most:

================  =====  ==========
cell              count  area (um2)
================  =====  ==========
sg13g2_sdfrbpq_1      2       127.0
sg13g2_inv_2          4        29.0
sg13g2_buf_2          2        18.1
sg13g2_nand2_1        3        21.8
sg13g2_nor2_1         3        21.8
sg13g2_a21oi_1        1         9.1
sg13g2_o21ai_1        1         9.1
sg13g2_mux2_1         2        36.3
sg13g2_xor2_1         1        14.5
sg13g2_tiehi          1         7.3
sg13g2_tielo          6        43.5
total                26       337.5
================  =====  ==========

The 19 logic cells have 42 inputs, all tied low,
and the library allows eight loads on an output, so a cluster has six
tie-low cells instead of one. The tie-high cell stays open for the fix that
needs a constant 1. The cells are packed widest first into four rows of 48
sites, 23.04 x 15.12 um, and the cluster is fixed in place.

* Flip-flop ``CLK``, ``D``, ``SCD``, ``SCE`` and ``RESET_B`` and every gate
  input go to a tie-low net of the cluster's own (``spare_cNNN_low_K``),
  never to a rail. A spare flip-flop is held in reset, so its output is
  defined in simulation and in silicon. Outputs stay open.
* Names give cluster, type and index (``spare_c012_nand2_2``). The
  stitcher, the chain tracer, the shift check's count of registers off the
  chains, the placement stage's unclocked-register check and the clock tree
  check leave that pattern out, and each still fails on a functional
  register with no chain or no clock (tests/cases).
* Spare flip-flops are on no chain and no clock tree, so the chains stay
  balanced (seven of 1,720 and one of 1,721 in release 2.2) and the spares
  take only leakage.
* The cells and their tie nets are marked do-not-touch, so that placement
  repair and timing repair leave them alone.

Placement
~~~~~~~~~

Every placed cell must have a whole cluster within 200 um, Manhattan, so
that an ECO wire stays short against the ``dec_clk`` period. The distance
from a cell to a cluster is taken to the farthest cell of the cluster. A regular
grid cannot do this beside the macro rows, so the floorplan stage places
the clusters by a cover of the real rows:

* Every row position is sampled every four sites. A cluster reaches a
  position when the far corner of its outline is within 200 um, which
  leaves 180 um between the position and the cluster's centre.
* A cluster may stand only on whole rows, so never under a macro or in its
  keep-out, and not in a routing passage, in the central channel between the
  SOFT row and the top of the APP2/APP3 row, or in a pin band, the 20 um of
  core along an edge over the span of its pins, where the pin wires turn and
  the clock roots stand. The channel's mouth in band S
  is allowed, because only a cluster there reaches the middle of the channel
  beside SOFT and CHK.
* The place that reaches most uncovered positions is taken, until every
  position is reached, and then clusters that others cover are dropped.

On this outline the cover needs 113 clusters. The flow's settings give 114,
one more, so that a small shift of the pins does not stop the floorplan,
and the spare one goes where most rows have a single cluster in reach. The
114 clusters hold 2,964 cells and 38,473 um2, 0.96% of the core. They are
created before the outline is sized, so the starting utilization counts
them, and they are placed and fixed as soon as the rows exist, ahead of the
power grid, the placer and the tree builder. The floorplan stops if the
cover needs more clusters than the settings give. The largest distance from a placed cell of the final
layout to a whole cluster is 194.9 um in release 2.2 (own check spare-cells).

Fill and decoupling
-------------------

Release 1.1 filled the free rows with plain filler cells, on the strength
of a note that the kit's decap cells break Metal1 spacing (M1.b). No DRC
marker had been recorded for it, and none could be made. The release 1.1
layout refilled with decaps after its last detailed route, the way its ECO
stage placed fill, gave no M1.b marker and no other Metal1 marker in the
kit's deck. The router draws no Metal1 wires here, because signals start
on Metal2, and all of its Metal1 (via landings and patches) lies inside
cell and macro outlines. Apart from its rails, a decap's Metal1 starts
0.13 um inside its outline. The closest decap Metal1 came to another
shape was 0.180 um, a neighbour's own Metal1 to the shared rail, the same
gap as beside plain fill. A Metal1 stub drawn 0.10 um from a decap finger
did give two M1.b markers, so the deck finds the fault where it exists.

Release 1.2 therefore fills every gap of four sites or more with
sg13g2_decap_8 and sg13g2_decap_4, and the rest with sg13g2_fill_2 and
sg13g2_fill_1. The filler placement takes the widest cell first, and
sg13g2_fill_8 would leave the seven-site decap only the remainders, so no
plain fill wider than two sites is used. Fill goes in before each detailed
route, in the ECO stage too, so that nothing is placed beside a finished
route. Release 1.2 has 129,597 decaps (118,889 sg13g2_decap_8 and 10,708
sg13g2_decap_4), about 1.59 mm2, and sign-off's DRC and LVS passed with
them (run record release-1.2). They add leakage of about 0.1 mW at the
typical corner.

Power grid
----------

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 and
TopMetal1, and TopMetal2 is left to the chip.

* Metal1 rails follow the standard-cell rows.
* TopMetal1 stripes run north to south over the whole core, macros
  included, and connect to the rails by via stacks. These stripes are the
  block's ``VDD`` and ``VSS`` pins.
* The SRAM supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are upright
  Metal4 strips along each macro's pin edge. Metal5 stripes cross them there,
  and TopMetal1 connects to the Metal5 stripes. ``VDDARRAY!`` joins ``VDD``.
* Metal5 is the only signal layer that crosses a macro, so Metal5 stripes are
  kept to the macro pin edges and the rest of Metal5 stays with the signals.

The drop estimate starts from an estimate of the power.

================================  =============================================  ==========
consumer                          basis (typical corner)                         mW
================================  =============================================  ==========
APP0..3                           266 reads (26.0 pJ) and 266 masked writes      20.0
                                  (taken at 33.4 pJ) per 362-cycle iteration,
                                  decoding nonstop
CHK0/1                            192 accesses of about 50 pJ per iteration      3.0
SOFT0/1, RXBUF                    one load and one combine per codeword,         1.2
                                  one RXBUF word per seven samples
registers and clock tree          about 13,600 registers (first synthesis)       70
                                  at 115 MHz, 0.045 pJ per register and cycle
other logic                       allowance                                      10
total                                                                            104
================================  =============================================  ==========

We take 110 mW, which is 92 mA at 1.2 V. The grid has one ``VDD`` and one
``VSS`` TopMetal1 stripe every 75.6 um, 2.2 um wide, so 30 of each on the
core of release 1.1. A stripe is 0.021 x 1,720 / 2.2 = 16.4 ohm and carries
3.1 mA. If the chip feeds each stripe only at its two ends, the drop at
mid-length is 3.1 mA x 16.4 ohm / 8 = 6.4 mV. The via stacks and Metal1 rails add under
1 mV, because each stack feeds only 75 um of rail. The total is about 7 mV,
0.6% of 1.2 V, against the specification's limit of 3% per rail. If the
chip lands its TopMetal2 straps along the stripes, the drop falls to about
1 mV.

Sign-off's power step, on the workload run at the typical corner, measured
86.8 mW for release 1.0 and 34.5 mW for release 1.1, both under this
estimate.

In a hierarchy the drop limit is shared between the levels, since the block's
drop adds to the chip grid's. Sign-off judges the block alone against 3%, so
we aim to keep the block under 1% (12 mV) and leave the rest to the chip.

Release 1.3: metal-only fix of the max_iter reset value
-------------------------------------------------------

The line-rate record shows that five iterations, the reset value of
``max_iter`` in release 1.2, fall behind D = 16 blocks sent back to back at
50 Mb/s and drop a codeword in the 18th block, while four keep up. Firmware
that never writes DEC_CONFIG therefore loses data at line rate. Release 1.3
resets ``max_iter`` to 4, so DEC_CONFIG resets to 0x0080_0414 in place of
0x0080_0415. Nothing else in the function changes. Release 2.0 carries the
new reset value in its RTL and is laid out again, and the tree no longer
holds eco/ or its make targets. This section describes release 1.3 as it
was built.

The fix is made as after tape-out: every mask below Metal1 and above Metal5
stays that of release 1.2, and the change uses the spare cells of release
1.2. The tree keeps the release 1.2 RTL, testbench and flow scripts, so that
make still rebuilds the release 1.2 database. The change is carried in eco/:

=====================  ========================================================
file                   content
=====================  ========================================================
eco/rtl.patch          the two reset values, in ``u_regs.apply_max_iter`` and
                       ``u_stats.cfg_max_iter``
eco/tb.patch           the bench's reset value and its new cases, the reference
                       model's default and the case generator
eco/eco.tcl            the stage on the routed release 1.2 database
eco/design.json        design list of the patched copy (generated by
                       scripts/design_json.py)
eco/release-1.2-def    digest of the release 1.2 final DEF, checked before the
.sha256                stage runs
eco/masks-release-1.2  per-layer digests of the release 1.2 GDS (generated by
.txt                   scripts/mask_layers.py)
=====================  ========================================================

``make eco-source`` copies rtl/, tb/ and model/ to build/eco/src, applies
both patches and writes the cases there. The copy is synthesized on its own
(``make eco-synth``) as the reference of the equivalence proof, and the
patched bench runs on it. The fix has its own sign-off configuration,
``madura_ldec-eco``, with the same limits, the base's shared settings, a
frozen table and its own goals.

Registers
~~~~~~~~~

Two registers hold the value: the AHB register ``u_regs.apply_max_iter``
(``hclk``, reset by ``hresetn``'s synchronizer) and its applied copy
``u_stats.cfg_max_iter`` (``dec_clk``, reset by ``dec_rst_n``'s
synchronizer). Only bit 0 changes. The decoder's per-codeword copy
``max_iteration`` resets to 1 and is not touched.

Synthesis maps a register bit that resets to 1 onto a reset-to-0 scan flop
that holds the inverted bit (``$_DFF_PP1_`` in its name). In the release 1.2
netlist the register's D is the inverted next value, its Q feeds the copy's
D through two hold buffers, and the copy's Q feeds the decoder's snapshot of
``max_iteration``. Reset gives 0 in both flops, which reads as 1.

The fix makes both flops hold the true bit, so that reset reads as 0:

* an inverter between the register's D and the gate that drives it,
* an inverter between the register's Q and its other functional load, the
  AHB read multiplexer,
* an inverter between the copy's Q and its load in the decoder.

The register's Q still drives the copy's D through the hold buffers, so
three inverters is the least. Scan connections (each Q to the next cell's
SCD) stay as they are, so chain order and lengths do not change.

Spares
~~~~~~

The stage finds the registers and their loads by query, stops unless both
are reset-to-0 flops with ``$_DFF_PP1_`` names, and takes the free spare
inverters (``sg13g2_inv_2`` still on their cluster's tie-low net). A spare
must lie on the same side of every macro row as the pins it serves. The
candidates are ranked by wire length round the macros, from the source
net's driver to the spare and on to each load, on a 4 um grid with every
macro and its 10 um halo blocked, since Metal1 to Metal4 cannot cross a
macro. A spare across APP2 can be 200 um away in a straight line and about
900 um by wire.

All three pins lie in the band between the APP2/APP3 row and the APP0/APP1
row, east of APP3, and cluster 85 sits among them at (1,601, 1,304) um.

=============  ================  ===========================  ================================  ========
fix            spare             source net                   new net, load                     estimate
=============  ================  ===========================  ================================  ========
register D     spare_c085_inv_3  ``_20171_`` (nor2 output)    ``eco_max_iter_register_d``,      248 um
                                                              register D
register read  spare_c085_inv_2  ``_00003_`` (register Q)     ``eco_max_iter_register_read``,   292 um
                                                              ``_24490_`` A1
copy read      spare_c085_inv_0  ``_00012_`` (copy Q)         ``eco_max_iter_copy_read``,       220 um
                                                              ``_44585_`` B_N
=============  ================  ===========================  ================================  ========

Using cluster 85 leaves it no longer whole. The largest distance from a
placed cell to a whole cluster then grows from 194.7 to 225.7 um, over the
200 um rule of release 1.2. We accept that, because a later fix near the
cluster can still take its free cells (one inverter and 15 other gates), and
the spare-cell check reports the cover without judging it.

Routing
~~~~~~~

The stage reads the base's final database after make has checked the
base's final DEF against the recorded digest of release 1.2, and stops if
they differ. It opens an incremental global route, reconnects the pins,
removes the wires of every net that gained or lost a pin (the three source
nets, the tie net and the three new nets), closes the global route and runs
the detailed router. No instance is added, removed, moved or resized, fill
and decap cells stay, and no timing repair runs. Signals keep to Metal2 to
Metal5, so only Metal1 to Metal5 and Via1 to Via4 can change. The stage
writes the database, DEF, netlist and GDS of the fix and the list of spares
it used, with their new function.

The routed lengths of the touched nets, from the stage's own record:

==============================  =============  ==============  ====
net                             release 1.2    release 1.3     pins
==============================  =============  ==============  ====
``_20171_``                     13.8 um        128.0 um        2
``eco_max_iter_register_d``     new            119.5 um        2
``_00003_``                     182.2 um       192.5 um        4
``eco_max_iter_register_read``  new            156.4 um        2
``_00012_``                     132.0 um       97.6 um         3
``eco_max_iter_copy_read``      new            132.2 um        2
``spare_c085_low_3``            16.1 um        17.3 um         6
==============================  =============  ==============  ====

Masks
~~~~~

The stage changes wires and vias on Metal2 to Metal5 and Via1 to Via4
(Metal1 keeps its shapes, since the router reaches the pins from Metal2).
Activ, GatPoly, the implants and wells, Cont, TopVia1, TopMetal1, TopVia2,
TopMetal2 and the text and boundary layers must be those of release 1.2.
Two comparisons show it:

* Per-layer geometry digests of the release 1.2 GDS (eco/masks-release-1.2.txt,
  written by scripts/mask_layers.py) hold the release 1.2 masks. Each layer
  is flattened, merged in 200 um tiles and hashed, because a file digest
  changes with the date in the GDS header. Every layer of the 1.3 GDS
  outside Metal1 to Metal5 and Via1 to Via4 must give the recorded digest.
  A changed cell or SRAM view in the installed kit would change base and
  fix alike, which only this comparison sees (design review, E1).
* An XOR of each layer against the rebuilt base lists the masks that
  changed.

The comparison must refuse the 1.2 GDS with one Cont or one Activ shape
moved by one grid step and accept it with one extra Metal2 wire (design
review, E3). ``make mask-bad-inputs`` checks that on the rebuilt GDS, and
CI checks it on a small layout that the script draws.

Timing of the touched paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register's bit 0 ends the worst ``hclk`` path of release 1.2, from
``ahb_hwdata`` at the slow corner. One inverter and about 250 um of wire
cost 0.25 ns there. The copy path from the register to ``cfg_max_iter``
keeps its 8 ns bound with 6.7 ns to spare, and hold only gains data delay.
Slack in ns, func mode, from ``make touched-paths`` on sign-off's
parasitics:

====================================  =============  =============  =============  =============
end of the path through the pin       setup, slow    setup, slow    hold, fast     hold, fast
                                      release 1.2    release 1.3    release 1.2    release 1.3
====================================  =============  =============  =============  =============
register D (from ``ahb_hwdata``)      +2.443         +2.195         +1.240         +1.321
copy D (from the register, bound)     +6.699         +6.677         none           none
``ahb_hrdata[0]`` (through the read)  +7.256         +7.120         +0.374         +0.426
decoder ``max_iteration[0]``          +7.182         +7.104         +0.266         +0.297
====================================  =============  =============  =============  =============

The path from the register to the copy has no hold check in func, because
the crossing is bounded by ``set_max_delay`` alone. In shift its hold slack
goes from +0.179 to +0.188 ns at the fast corner.

Tests
~~~~~

The test patch keeps the twelve runs and their checks and adds three
blocks to them:

* ``reset_all`` writes and applies ``max_iter`` 5 and then resets each
  domain alone and both together (design review, E4). Probe codewords that
  need exactly four and exactly five iterations with early termination on
  show the decoder's count. After ``hresetn`` alone DEC_CONFIG reads
  0x0080_0414 in the first transfer the slave takes, and the five-iteration
  probe still decodes. After ``dec_rst_n`` alone DEC_CONFIG reads 5 and the
  five-iteration probe fails at four. After both, four and four.
* ``line_rate`` starts with one D = 16 block on the reset configuration,
  sent back to back with its three blocks, and prints
  ``reset_value_line_rate_dropped``. It also fails when 16 decodes at the
  measured load interval take longer than the 29,700 cycles of the block.
* ``depths_fades`` ends with a D = 1 block of all-zero data whose fades
  erase columns 21, 39, 43 and 47, which mutant 110 decodes in one
  iteration in place of two (mutant-survivors record).

The reset probes fail on the release 1.2 RTL and on either half of the
fix alone. A run on the release 1.2 RTL drops its first codeword only in
the sixth D = 16 block on the reset configuration, about 7 s more of
simulation in each of sign-off's bench runs, so on that RTL the short run
gives 0 dropped and fails on the load interval (1,876 cycles, 30,016 for
16 decodes) instead.

Sign-off
~~~~~~~~

The base configuration (``madura_ldec``) still signs off release 1.2 from
the tree. The fix's configuration (``madura_ldec-eco``) includes the same
locked limits and the base's shared settings, points its design and bench
at the patched copy, and takes the resynthesized copy as ``files.synth``,
so the equivalence check proves the rewired netlist against the new reset
value. Its frozen table starts from the base's final DEF and keeps the base
layers (every cell, fill and decap in its place), the pins and their order,
the outline, the ports and the clock tree, and the layers above Metal5.
The sign-off command's ``layers`` key names the layers that are held, so
Metal1 to Metal5 and Via1 to Via4 are left out of it. Its own goals are no
cell added, removed, moved or resized, and no codeword dropped in the
line-rate run with DEC_CONFIG never written (bench figure
``reset_value_line_rate_dropped``).

Release 2.0: 130 MHz speed grade
--------------------------------

Release 2.0 signs the block off with ``dec_clk`` at 130 MHz (7.692 ns) in
place of 115 MHz (8.695 ns). The function is that of release 1.3:
``max_iter`` resets to 4 and DEC_CONFIG to 0x0080_0414.

The reason is five iterations at line rate. At 8 lanes a codeword with five
iterations takes 1,876 ``dec_clk`` cycles from one load start to the next
(LOAD_INTVL of the ``workload`` run): a 56-cycle load, four iterations of
362 cycles and the last of 372. The load runs in series with the decode
inside that interval. At 115 MHz this gives 768 x 115 / 1,876 = 47.08 Mb/s,
short of the 50 Mb/s line, which is why release 1.3 resets ``max_iter``
to 4. The SoC clock generator also offers 130 MHz, where the same 1,876
cycles give 53.2 Mb/s, so firmware can run five iterations at line rate.
The reset value stays 4, and the block keeps up from reset at either clock.

Nothing in the function changes, every cycle count included. The locked
testbench expects ITER_CYCLES 372 and every other counter exactly, so no
pipeline stage is added anywhere. One more stage in the layer loop would
make the loop 9 cycles and the last iteration 384 (design review, V2), and a
stage in the load would add a cycle to every codeword. The grade is won in
the layout and inside the existing stages. The layout is built again from
synthesis on the outline of release 1.2, so every mask of release 2.0 is
new.

Limits
~~~~~~

========================================  ============================  ============================
limit                                     release 1.3                   release 2.0
========================================  ============================  ============================
``dec_clk`` period, func, shift, capture  8.695 ns                      7.692 ns
``dec_clk`` uncertainty, setup / hold     0.3 / 0.05 ns                 0.3 / 0.05 ns
max delay, crossings and async inputs     8.0 ns                        7.5 ns
die area                                  4,034,000 to 4,113,000 um2    at most 4,275,000 um2
power, ``workload`` run, typical corner   at most 55 mW                 at most 55 mW
capacity, two iterations                  at least 50 Mb/s              at least 50 Mb/s
capacity, five iterations, at 130 MHz     none                          at least 50 Mb/s
stream and request ports                  3.9 ns outside, 4.5 inside    3.9 ns outside, 3.49 inside
skew, insertion, clock-path transition    0.6, 2.7 and 0.30 ns          0.6, 2.7 and 0.30 ns
========================================  ============================  ============================

The die limit is the release 1.2 outline (4,071,805 um2) plus 5%, with no
lower bound. The bench states capacity at 115 MHz, as 768 x 115 over
LOAD_INTVL, so the five-iteration figure is the bench's times 130 / 115.
It holds while LOAD_INTVL is at most 1,996 cycles.

SRAM read paths
~~~~~~~~~~~~~~~

The worst ``dec_clk`` paths are the SOFT and RXBUF reads. The SOFT1 read
into ``u_sbuf.u_arbiter.bank_rdata`` needed 7.641 ns in release 1.2, and the
RXBUF read into the combiner's ``pin_word`` 7.609 ns in release 1.0 (run
records release-1.2 and release-1.0). At 7.692 ns they would start at about
+0.05 ns. Both already go straight into a register at the macro's pins (see
Memories), so the margin has to come from elsewhere (design review, V1).

The budget below comes from the kit's Liberty at slow_1p08V_125C, for
RM_IHPSG13_1P_512x64_c2_bm_bist (SOFT) and RM_IHPSG13_2P_512x32_c2_bm_bist
(RXBUF). Clock to output is read at the tree's slew aim of 0.15 ns on the
clock pin and at 5.1 fF on the read pin, a point of the table that covers
the register's D pin (2.6 fF) and a short wire. The rising output is the
later edge, by 0.11 ns. The setup time comes from the standard-cell slow
Liberty at the same clock slew.

=============================================  ================  ================
part, slow corner (ns)                         SOFT, A_DOUT      RXBUF, B_DOUT
=============================================  ================  ================
clock to output over the whole table           6.307 to 6.725    6.446 to 6.864
clock to output, rise, 0.15 ns clock, 5.1 fF   6.475             6.614
with the 5% late derate                        6.798             6.944
setup uncertainty                              0.300             0.300
sg13g2_sdfrbpq_1 setup, D rising in 0.07 ns    0.310             0.310
slack at 7.692 ns before skew                  +0.284            +0.138
=============================================  ================  ================

What is left has to cover the wire from pin to register and the skew
between the macro's clock pin and its register's. In the earlier layouts
these took 0.23 ns on SOFT, a buffer included, and 0.06 ns on RXBUF: at
8.695 ns the same budget gives +1.287 and +1.141 ns, where releases 1.2 and
1.0 measured +1.054 and +1.086 ns.

Two changes in the layout, both in ``flow/sram_reads.tcl``, win the margin
back:

* The read registers stand at the pins on nets of their own. Before global
  placement every net from a SOFT or RXBUF output pin whose only load is a
  register's D pin is marked do-not-touch. After global placement each of
  those registers goes into the first free row beside its macro's pin edge
  (below a macro in R0, above one in MX), centred on its pin, and detailed
  placement legalizes them. The nets are kept from repair because the two
  views of the SOFT macro disagree on the output capacitance limit. The
  kit's SRAM view gives 0.064 in the library's unit of 1 pF, the 64 fF that
  sign-off reads. The flow platform's view gives the string "6.4e-14",
  which the layout tool also takes in pF, far below any real load. Repair
  therefore put a sg13g2_buf_1 (0.11 to 0.12 ns) on every one of the 128
  SOFT read pins in earlier releases (run record release-1.1). RXBUF has
  only the kit's view, and its read nets had no buffer.
* The SOFT and RXBUF read clocks take a useful skew of ``SRAM_READ_SKEW``,
  0.25 ns (flow settings). After the tree is built, each read clock pin
  (``A_CLK`` of SOFT0 and SOFT1, ``B_CLK`` of RXBUF) moves up its own
  branch, past buffers or pairs of inverters so that its polarity is kept,
  to the net whose arrival lies nearest 0.25 ns before the mean arrival of
  its read registers. The leaf buffer that then drives nothing is removed,
  and timing repair runs after the move. This lifts the budget above to
  about +0.53 ns for SOFT and +0.39 ns for RXBUF before wire. The macros'
  input paths (address, write data, enables and masks) lose the skew at
  setup and gain it at hold, and are timed with it from the clock tree
  stage on.

The macro's clock pin and its read registers must share the tree down to
its last stages, because the 5% derate is removed only on the common part
of launch and capture. The table below therefore gives both clock
latencies. The skew check over every sink of a domain still counts the
SRAM clock pins, so the 0.25 ns has to fit inside the 0.6 ns limit.

Measured figures, worst bit of each read at the slow corner in func, in ns,
from ``make read-paths`` on the record build (run record release-2.0).
Placement runs on ideal clocks and the clock-tree stage on the placement
estimate; the final figures are timed on sign-off's extracted parasitics.
Clock latencies carry their derate (late at launch, early at capture), and
the CRPR column gives back the derate of the common path. SOFT0 and SOFT1
end in ``u_sbuf.u_arbiter.bank_rdata`` (bits 63:0 and 127:64), RXBUF in
``u_comb.u_reader.pin_word``.

==========  ==========  ======  =======  ======  ======  ======  =======  ======
read        stage       slack   launch   macro   wire    setup   capture  CRPR
                                clock                            clock
==========  ==========  ======  =======  ======  ======  ======  =======  ======
SOFT0       placement   +0.294  0.000    6.763   0.000   0.335   0.000    0.000
SOFT0       clock tree  +0.204  2.222    6.835   0.000   0.314   2.086    0.097
SOFT0       final       +0.233  2.054    6.812   0.000   0.315   1.935    0.087
SOFT1       placement   +0.294  0.000    6.763   0.000   0.335   0.000    0.000
SOFT1       clock tree  +0.293  2.136    6.821   0.001   0.316   2.078    0.097
SOFT1       final       +0.359  1.950    6.806   0.000   0.322   1.957    0.087
RXBUF       placement   +0.157  0.000    6.901   0.000   0.334   0.000    0.000
RXBUF       clock tree  +0.237  2.144    6.947   0.000   0.309   2.147    0.097
RXBUF       final       +0.251  1.973    6.941   0.000   0.311   1.996    0.087
==========  ==========  ======  =======  ======  ======  ======  =======  ======

Classes fixed
~~~~~~~~~~~~~

The first placement at 7.692 ns, before either change, met every
``dec_clk`` endpoint on ideal clocks but by margins of 0.09 ns (SOFT) and
0.16 ns (RXBUF), and its worst SOFT path still carried the buffer and a
pair of inverters that repair had put on the read net. The two changes
above took the reads from there to the figures in the table. The worst
read register of a macro is its earliest one: the useful skew is measured
against the mean arrival of the macro's read registers, so the earliest
keeps less of it (SOFT0: launch 2.054 ns late, capture 1.935 ns early).

Every other class met at 7.692 ns without a change in the RTL or in the
flow beyond the two above, and timing repair after the tree and at global
route sufficed. The shifters, min-finders and saturating adders of the
lanes (``u_dec.g_lane``), the bank select after the SOFT reads
(``u_sbuf.u_control``), the clock-gate enables and the decoded stream and
request ports all keep more than 0.75 ns. The final layout's worst
``dec_clk`` slack by unit (func, slow, sign-off's parasitics, ``make
read-paths``):

=============================  =========  ================
unit                           endpoints  worst slack (ns)
=============================  =========  ================
SOFT and RXBUF read registers  319        0.233
input req_ready                62         0.778
u_dec                          260        0.933
clock-gate enables             541        1.080
u_dec.u_check                  1428       1.080
u_dec.u_qfifo                  3599       1.625
u_sbuf.u_load                  326        1.703
u_dec.g_lane                   1615       1.754
u_sbuf.u_control               5606       1.816
input out_ready                9          1.893
scan_lockup_7_1                1          2.179
u_dec.u_perf                   136        2.267
u_dec.u_sequencer              459        2.279
u_dec.u_writeback              623        2.310
u_comb                         48         2.372
u_sbuf.u_rmw                   154        2.501
output out_last                1          2.503
output out_data                32         2.525
output req_tag                 8          2.564
output out_valid               1          2.590
=============================  =========  ================

``u_dec`` holds the decoder's own registers, among them the APP read data
(``app_read_data``), whose worst path of 0.933 ns is an APP read, the
class the plan gave about 1.4 ns. The request input ``req_ready`` is the
port class with the least margin, 0.778 ns of its 3.49 ns inside.

Tests
~~~~~

The testbench is the locked one with its twelve runs, and every run takes
its period from ``+period_ns=7.692``. Five iterations at line rate get no
run of their own, which would be a thirteenth (design review, V3). The
``workload`` run takes them on. It keeps ``max_iter`` 5 with early
termination off. Its first stretch is the release 1.3 run: the same two
blocks and tail, then the bench's drain value for the 41,000 cycles that
run drained. The power window of sign-off ends there (834.5 us), so the
power analysis sees the same activity as before. Six D = 16 blocks then
follow back to back. The run's check requires the decoder to be idle at
every block boundary and no codeword to be dropped. At 8.695 ns the same
run must fail, since five iterations then fall behind, and ``make
workload-slow-grade`` shows that it does. The bench of release 2.0 counted
any gap between decoded record starts as an idle decoder, a gap left by a
failed decode too, so the six line-rate blocks carry only codewords that
decode. From release 2.0.1 the bench follows every codeword of a block to
its first exit and compares the last one with the earliest load of the next
block (specification, Lane count), and the case ``workload_failures``
(``make workload-failures``) shows failed decodes that the old count took
for an idle decoder at 8.695 ns.

The OCC testbench and the four-state reset testbench set the ``dec_clk``
period as a constant, so they leave the locked set, and only that constant
changes (design review, V4). The OCC testbench runs at a half period of
38,460 steps of 100 fs and must see exactly two pulses a trigger, none
narrower than 3.846 ns. The reset testbench runs at 7.692 ns on the 2.0
netlist.

Masks
~~~~~

Every mask of release 2.0 is new. The per-layer digests of its GDS are the
record for the next metal-only fix, which may change only Metal1 to Metal5
and Via1 to Via4. They are written into masks/release-2.0.txt by
scripts/mask_layers.py through ``make mask-record``, which names the source
commit. ``make signoff`` runs ``make mask-record-check``, which digests the
GDS built from the checkout and requires every layer's digest, shape count
and area to equal the record. It also runs ``make mask-bad-inputs``, which
shows that the comparison refuses one Cont or one Activ shape moved by a
grid step and accepts one extra Metal2 wire.

Release 2.0.1
-------------

Release 2.0.1 keeps every mask of release 2.0. It adds the hand-off views
that the chip needs for its own test modes, corrects the bench's line-rate
check, and classes the hold delay cells by cause. The RTL, the constraints,
every file that a layout stage sources or stamps and the synthesis inputs
are those of release 2.0, so a clean build gives the same netlist, final DEF
and layer digests, and ``make signoff`` checks the layers against
masks/release-2.0.txt.

* Liberty views of capture and shift join those of func, at the slow, fast
  and typical corners, each from a timing session of its own on the
  extracted layout with its mode's constraints. A port that a mode only
  bounds (``scan_en`` in capture, the resets, the triggers) gets an input
  delay against each clock that takes it, in the view and in the check, so
  that its arcs are written and compared (design review, H2).
* The bench follows every codeword of a line-rate block to its first exit
  (decoded record, release record or request) and calls a block boundary
  idle only when the last of them has left before the next block can be
  loaded (specification, Lane count; design review, H1). The twelve runs,
  their cases and FIGURE lines are unchanged, so the release 2.0 record is
  the one that the run is compared against (design review, H3).
* ``make hold-cells`` classes each delay cell by the endpoints of its hold
  paths and times each class with and without its cells (design review,
  H4). The classes and causes are given under Clocks and Memories.

Found on the way and left for the next full-mask release, since each would
move shapes:

* The flow times the three modes in one session. Its capture budgets then
  count from a ``scan_clk`` reference pin without clock latency, which put
  631 delay cells on the AHB and pass-through inputs. One mode a session
  should remove them.
* The flow's 0.15 ns of hold uncertainty on the SRAM clock pins costs about
  130 to 430 delay cells over a smaller figure (see Memories).
* 34 delay cells were placed on estimated wires and are not needed on the
  routed ones. Hold repair on extracted wires alone should remove them.

Together these should bring the 1,782 delay cells to about 610, an estimate
on the 2.0 layout.

Release 2.1: hold repair as sign-off times it
---------------------------------------------

Release 2.1 is a full-mask release with the RTL, bench, constraints,
floorplan, placement and clock trees of release 2.0. Only the flow's hold
repair changes, so that it places the cells that sign-off needs and no
more (design review, J1 to J5).

* Timing in the flow. Every mode and corner is a mode of its own in the
  layout sessions, and while its SDC is read the session lists its scene
  alone. The port budgets' reference registers are then picked as a
  session of one mode and corner picks them. The wires go in before the
  constraints are read, and the constraints are read again before each
  hold repair. The placement stages and the tree builder still read each
  mode once with both corners. Before the tree no budget has a reference
  register, and this keeps the placement and trees of release 2.0.
* Check before each repair. The tree stage, global route and the ECO stage
  write their database and wires, six sessions of one mode and corner time
  them, and the stage stops where its own hold slack is better than the
  session's by more than 0.01 ns at any endpoint. The deliberate SRAM
  margin is taken off first, and pessimism over 0.05 ns is reported.
* Extraction. The flow's extraction takes the via resistances of the
  technology LEF (the database keeps a tenth of them from the platform's
  wire estimates). Sign-off times the slow corner with 12% more
  capacitance than its extraction and the fast corner with 12% less. Our
  extraction of the 2.0 layout gave a net 7% more than sign-off's (median),
  so the ECO stage reads one copy a corner scaled by 1.045 and 0.821.
* Margins. Repair places cells only at ends that miss the stage's target.
  The target is 0.05 ns at every stage. The SRAM clock pins take extra hold
  uncertainty by stage and corner, derived under Memories.

The target before routing was chosen on layouts. A derivation that assumed
every repaired end lands on its target gave 0.078 ns, so that the ECO stage
would take about one end in twenty. Cells land past their target by part
of a delay cell, and at 0.05 ns the ECO stage still adds under one cell in
twenty:

================  ===========  ============  =========  ===========
target before     delay cells  hold buffers  ECO cells  sign-off
routing (ns)                                            hold (ns)
================  ===========  ============  =========  ===========
0.078             882          322           14         +0.050
0.050             843          226           46         +0.044
0.030             831          221           98         not timed
================  ===========  ============  =========  ===========

The release 2.0 layout holds 1,782 delay cells and 745 hold buffers.
