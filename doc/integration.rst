Madura-LDEC integration notes
=============================

Madura-LDEC is a flat hard block for IHP SG13G2 of about 2.3 x 1.75 mm
(2,326.56 x 1,750.14 um from release 1.2, an outline fixed for the block,
which later releases keep). It takes soft samples from the optical
front end on its west edge, sends decoded data and retransmission requests
from its east edge, is controlled over AHB-Lite from the north, and carries
the transmit path's 144-bit packet bus from its north edge to its south
edge through two ``hclk`` register stages. Clocks, resets and test pins
enter on the south edge.

The port functions, the register map and the resets are defined in the
interface specification. The floorplan and the clock trees are derived in
the floorplan and clocking plan. The figure tables below are written from
the build of a layout, which each table names, and are written again from
the final layout before hand-off.

Release 2.2
-----------

Release 2.2 changes the RTL of release 2.1 in three places and keeps its
ports, register map, budgets, outline, floorplan and flow. The layout is
built again from synthesis, so every mask is new. The per-layer digests of
the 2.2 GDS are recorded in ``masks/release-2.2.txt``, and ``make signoff``
checks the GDS built from the checkout against them.

* ``dec_rst_n`` may be asserted alone. After its release the combiner
  reads RXBUF from the write pointer and takes the next block that starts,
  so no decoded codeword is sent twice (see Resets).
* The configuration held for an apply and the snapshot copies in the
  ``dec_clk`` and ``rx_clk`` domains have no reset and load only when a
  request starts. An apply that ``hresetn`` interrupts leaves each domain
  with the configuration applied before or with the one written, and a
  snapshot that ``dec_rst_n`` or ``rx_rst_n`` interrupts gives each field 0
  or its old value.
* The design's assertions are off while ``test_mode`` is high, because the
  registers hold scan data in shift and capture. This changes no netlist.

Release 2.1
-----------

Release 2.1 keeps the function, ports, budgets, outline, floorplan,
placement and clock trees of release 2.0 and changes only how the flow
repairs hold. The block holds 843 hold delay cells and 226 hold buffers in
place of 1,782 and 745, about 20,000 um2 less cell area, so every mask is
new. The per-layer digests of the 2.1 GDS are recorded in
``masks/release-2.1.txt``. Hold at sign-off keeps at least the 0.05 ns
repair margin less the difference between the flow's reading and
sign-off's (worst +0.044 ns, a pass-through input in capture at fast).
The AHB and pass-through inputs lose the delay cells that the 2.0 flow
placed on them, so their figures at the pin change (see Ports and budgets):
they keep their 0 ns hold budget by +0.30 ns at slow and +0.08 ns at fast
in place of +2.29 and +0.91 ns.

Release 2.0
-----------

Release 2.0 is the 130 MHz speed grade of the block. ``dec_clk`` runs at
130 MHz (7.692 ns) in place of 115 MHz (8.695 ns), and the function is that
of release 1.3: ``max_iter`` resets to 4 and DEC_CONFIG to 0x0080_0414.
Every port, register and cycle count is unchanged. At 130 MHz the decoder
keeps up with D = 16 blocks at line rate with five iterations, so firmware
may raise ``max_iter`` to 5 (see Known limits). The outside shares of the
port budgets are unchanged, so the ``dec_clk`` ports keep less time inside
the block, and the asynchronous inputs are bounded by 7.5 ns in place of
8 ns (see Ports and budgets).

The layout is built again from synthesis on the same outline, so every
mask of release 2.0 is new. The per-layer digests of the 2.0 GDS are
recorded in ``masks/release-2.0.txt``, written by ``scripts/mask_layers.py``
through ``make mask-record``. They are the record against which the next
metal-only fix is checked. ``make signoff`` runs ``make mask-record-check``,
which digests the GDS built from the checkout and compares every layer
with the record.

Release 1.3
-----------

Release 1.3 reset ``max_iter`` in DEC_CONFIG to 4 in place of 5, so that a
decoder whose configuration is never written keeps up with D = 16 blocks at
line rate at 115 MHz. DEC_CONFIG reset to 0x0080_0414 (release 1.2:
0x0080_0415). The fix was made in the metal and via layers of release 1.2
alone. Only the masks of Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3
and Via4 changed, and the port timing changed only on the paths through
the rewired pins, by at most 0.25 ns (``ahb_hwdata`` to bit 0 of DEC_CONFIG
at the slow corner). Three spare inverters of cluster 85 were used:

================  ==================  ==============================================
spare             location (um)       function in release 1.3
================  ==================  ==============================================
spare_c085_inv_3  1,608.96 1,311.66   inverts the next value into bit 0 of the AHB
                                      register ``u_regs.apply_max_iter``
spare_c085_inv_2  1,607.04 1,311.66   inverts that register's bit 0 for the AHB
                                      read multiplexer
spare_c085_inv_0  1,603.20 1,311.66   inverts bit 0 of the applied copy
                                      ``u_stats.cfg_max_iter`` for the decoder
================  ==================  ==============================================

Clocks
------

============  ========  ==================================  ========================================
port          rate      source                              notes
============  ========  ==================================  ========================================
``dec_clk``   130 MHz   SoC clock generator                 must run in every mode, test included
``rx_clk``    50 MHz    forwarded by the front end with     tracks the far transmitter, must run in
                        the samples                         every mode, test included
``hclk``      50 MHz    SoC fabric                          AHB-Lite and the pass-through stages
``scan_clk``  25 MHz    test controller                     shift, and capture of ``hclk`` registers
============  ========  ==================================  ========================================

The functional clocks are asynchronous to each other. The specification
allows each tree 2.7 ns of insertion delay from its pin and 0.6 ns of skew.
The table gives the insertion delay from the clock pin to the register and
SRAM clock pins of each tree, the least as the earliest arrival and the
most as the latest, both with the 5% derates, and the skew of the latest
arrivals. The chip balances its own launch and capture registers against
these, and the Liberty views carry the same latency at each clock port.

.. generated figures: clocks

Figures of release-2.2.

=======  =======  ========  ==========  =========  =========  ==========  =========  =========
mode     tree     clock     slow least  slow most  slow skew  fast least  fast most  fast skew
=======  =======  ========  ==========  =========  =========  ==========  =========  =========
func     dec_clk  dec_clk   2.04        2.59       0.33       0.91        1.13       0.13
func     hclk     hclk      1.28        1.48       0.07       0.55        0.66       0.05
func     rx_clk   rx_clk    1.68        2.02       0.16       0.75        0.90       0.07
shift    dec_clk  scan_clk  2.06        2.61       0.33       0.91        1.14       0.13
shift    hclk     scan_clk  2.18        2.48       0.07       0.94        1.09       0.05
shift    rx_clk   scan_clk  2.06        2.44       0.16       0.92        1.09       0.07
capture  dec_clk  dec_clk   2.04        2.59       0.33       0.91        1.13       0.13
capture  hclk     scan_clk  2.18        2.48       0.07       0.94        1.09       0.05
capture  rx_clk   rx_clk    1.68        2.02       0.16       0.75        0.90       0.07
=======  =======  ========  ==========  =========  =========  ==========  =========  =========

.. end of generated figures

``dec_clk`` and ``rx_clk`` must keep running in shift and capture. The OCCs
that sit at the roots of their trees run on them, and the capture pulses are
cut from them. The front end may not forward ``rx_clk`` during test, so the
chip must then supply a 50 MHz clock at the ``rx_clk`` pin by a test mux of
its own.

Resets
------

``dec_rst_n``, ``rx_rst_n`` and ``hresetn`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer of its own
domain, so the domain's clock must run while the reset is low.

==============  =================  ==============================================  =================================================
reset           minimum length     alone, it                                       first legal access after release
==============  =================  ==============================================  =================================================
``hresetn``     4 ``hclk``         clears the AHB slave, the configuration         an AHB transfer from the third ``hclk`` edge; the
                cycles             registers, the snapshot copies and both         bus stays idle for the first two
                                   pass-through stages
``rx_rst_n``    4 ``rx_clk``       abandons the block being received and counts    the sample of the first ``rx_clk`` edge after
                cycles             it in ABANDONED, keeps the held codewords,      the pin rises is kept
                                   and holds the ``dec_clk`` reader at the write
                                   pointer until its flag clears
``dec_rst_n``   4 ``dec_clk``      discards the held codewords, the block being    a stream or request handshake from the third
                cycles             received and any decode in progress, and        ``dec_clk`` edge; ``out_valid`` and
                                   restores the applied configuration to its       ``req_valid`` are low until then
                                   reset values until the next apply
==============  =================  ==============================================  =================================================

At power-up the three resets are asserted together and may be released in
any order. While a domain is in reset its ports accept nothing, and
``ahb_hreadyout`` is 1 with ``ahb_hresp`` 0 during ``hresetn``. An apply or
snapshot that a reset interrupts completes or is dropped cleanly, and an
apply waits while the ``dec_clk`` or ``rx_clk`` domain is held in reset.

After ``dec_rst_n`` alone the combiner starts reading at the write pointer
and takes the next block that starts after the release, so no block written
before the reset is taken again and ``dec_rst_n`` may be asserted on its own.
The capture and staging registers of the receive unit are reset from
the ``rx_rst_n`` pin itself, and the OCC control registers from their reset
pins, so an OCC gives no capture pulses while its reset is low.

In shift and capture the synchronizers pass their pins straight through, so
a low reset pin clears its domain at once. All three resets must be held
high in both test modes.

Ports and budgets
-----------------

Budgets are the outside's share of the period. They count from the mean
arrival of the block's clock at its port registers, except for the samples,
which count from ``rx_clk`` at the pin. Every input is taken as driven by a
sg13g2_buf_2 and every output as loaded with 20 fF. The inside column is
the period less the outside share and the setup uncertainty.

================  ======================================  ============  ====================================  ===========
interface         ports                                   clock         outside                               inside (ns)
================  ======================================  ============  ====================================  ===========
samples           ``rx_sample``, ``rx_sof``               ``rx_clk``    valid 9 ns after the edge at the      10.4
                                                                        pin, held 1 ns
decoded stream    ``out_data``, ``out_valid``,            ``dec_clk``   3.9 ns each way                       3.49
                  ``out_last``, ``out_ready``
requests          ``req_tag``, ``req_valid``,             ``dec_clk``   3.9 ns each way                       3.49
                  ``req_ready``
AHB-Lite          ``ahb_*``                               ``hclk``      10 ns each way                        9.4
pass-through      ``pt_in``, ``pt_out``                   ``hclk``      11 ns in and out                      8.4
scan              ``scan_in``, ``scan_out``               ``scan_clk``  10 ns each way, in shift              29.4
================  ======================================  ============  ====================================  ===========

The decoded stream and request budgets state only an output delay, so we
read 3.9 ns as the outside's share in both directions and give
``out_ready`` and ``req_ready`` 3.9 ns of input delay. The sample window must
hold at the block's pins, so the chip routes ``rx_clk`` and the samples from
the front end with matched delays. The resets, the OCC triggers and, outside
shift, the scan ports are asynchronous and are only bounded, by 7.5 ns
from their pins.

The next table gives the port timing in the functional mode at the pins,
against the clock edge at the block's clock pin and without uncertainty.
For inputs it is the setup and hold that the block needs (a negative hold
needs none), for outputs the range of clock-to-output delay that it gives,
each the worst over the interface's ports. The slack columns give the
worst setup and hold slack against the budgets above. These are the figures
that the Liberty views hold.

.. generated figures: ports

Figures of release-2.2.

================  =========  ============  ================  ================  ============  ============
interface         direction  clock         at the pin, slow  at the pin, fast  slack, slow   slack, fast
================  =========  ============  ================  ================  ============  ============
samples           input      rx_clk        -0.26 / 0.73      -0.18 / 0.37      10.68 / 0.19  10.59 / 0.57
decoded stream    output     dec_clk       2.62 to 3.11      1.14 to 1.34      2.76 / 0.42   3.19 / 0.15
decoded stream    input      dec_clk       -0.25 / 1.67      -0.20 / 0.78      1.30 / 0.47   2.62 / 0.12
requests          input      dec_clk       0.20 / 1.52       -0.02 / 0.72      0.88 / 0.60   2.45 / 0.18
requests          output     dec_clk       2.66 to 3.03      1.16 to 1.33      2.84 / 0.46   3.21 / 0.16
AHB-Lite          input      hclk          0.71 / 0.98       0.16 / 0.44       7.22 / 0.28   8.60 / 0.09
AHB-Lite          output     hclk          1.93 to 5.77      0.81 to 2.23      5.06 / 0.58   7.80 / 0.18
pass-through      input      hclk          0.18 / 0.97       -0.03 / 0.43      6.75 / 0.30   7.79 / 0.10
pass-through      output     hclk          1.91 to 3.92      0.82 to 1.49      5.91 / 0.56   7.55 / 0.19
scan              input      7.5 ns bound  -                 -                 5.63 / -      6.85 / -
scan              output     7.5 ns bound  -                 -                 5.01 / -      6.65 / -
resets, triggers  input      7.5 ns bound  -                 -                 6.39 / -      7.06 / -
================  =========  ============  ================  ================  ============  ============

.. end of generated figures

In release-1.2 ``out_ready`` and ``req_ready`` need up to 1.51 ns of hold
at the pin at the slow corner, because the ``dec_clk`` tree delays their
registers' clock by up to 2.5 ns and the path from the pin is short. The
budgets allow for this, since their minimum input delay counts from the
mean arrival of about 2.2 ns.

Pass-through bus
----------------

``pt_in[143:0]`` enters on the north edge into the first ``hclk`` stage,
which sits under its pins. ``pt_out[143:0]`` leaves on the south edge from
the second stage, which sits over its pins. The bus therefore has two
``hclk`` cycles of latency through the block, and the 1.7 mm between the
stages take one whole cycle. The northern neighbour may use 11 ns of the
20 ns period to deliver ``pt_in``, and the southern neighbour 11 ns to take
``pt_out``. ``hresetn`` clears both stages. The table gives the worst slack
of each stage against those budgets.

.. generated figures: pass-through

Figures of release-2.2.

============================  ===========  ==========  ===========  ==========
path                          setup, slow  hold, slow  setup, fast  hold, fast
============================  ===========  ==========  ===========  ==========
``pt_in`` to the first stage  6.75         0.30        7.79         0.10
first stage to second         17.62        0.42        18.76        0.13
second stage to ``pt_out``    5.91         0.56        7.55         0.19
============================  ===========  ==========  ===========  ==========

.. end of generated figures

The stages are on the scan chains. In test mode they run on ``scan_clk`` and
``pt_out`` toggles during shift, so the southern neighbour must ignore it
then.

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal (1.08 V at the slow corner
and 1.32 V at the fast one), and ``VSS``. Its supply pins are the TopMetal1
stripes that run north to south across the whole block, macros included,
one pair every 75.6 um. TopMetal2 is left free for the chip, whose straps
should cross the stripes along their length. The SRAM array supply is joined
to ``VDD`` inside the block.

.. generated figures: power

Figures of release-2.2.

=======  =========  =======  ====================  ================
pin      layer      stripes  average current (mA)  static drop (mV)
=======  =========  =======  ====================  ================
``VDD``  TopMetal1  31       36.9                  2.16
``VSS``  TopMetal1  31       36.9                  1.98
=======  =========  =======  ====================  ================

The current is sign-off's average power of 44.3 mW at 1.2 V, on its run test=workload,period_ns=7.692 in mode func at typ_1p20V_25C. The drop is static, with every stripe held at its rail.

.. end of generated figures

The drop along the stripes comes on top and depends on how the chip feeds
them. A stripe is about 17 ohm from end to end. At the current of release-1.0
(2.2 mA a stripe) one fed only at its two ends drops about 5 mV more at its
middle, and about 1 mV if the chip's TopMetal2 straps land on it along its
length. The specification's limit is 3% per rail (36 mV) for the block and
the chip together.

Pins
----

=====  ======================================================  ====
edge   ports                                                   pins
=====  ======================================================  ====
north  ``ahb_*`` (west part), ``pt_in`` (east part)            230
south  ``pt_out`` (east part), clocks, resets, test and scan   171
east   ``out_*``, ``req_*``                                    45
west   ``rx_sample``, ``rx_sof``                               4
=====  ======================================================  ====

Exact pin positions are in the LEF view. The ``pt_in`` pins sit directly
above the ``pt_out`` pins, in the east 200 um of the block.

Test and scan
-------------

==================  =======  ========  ============================================
port                func     shift     capture
==================  =======  ========  ============================================
``test_mode``       0        1         1
``scan_en``         0        1         0
``scan_in[7:0]``    any      data      any
``scan_out[7:0]``   ignored  data      ignored
``occ_trig_dec``    0        any       one rising edge per ``dec_clk`` capture
``occ_trig_rx``     0        any       one rising edge per ``rx_clk`` capture
``scan_clk``        any      25 MHz    pulses for the ``hclk`` registers only
==================  =======  ========  ============================================

There are eight chains, ``scan_in[i]`` to ``scan_out[i]``, each shifted on
the rising edge of ``scan_clk``. Every register but those of the two OCCs is
on a chain. Where a chain passes from one clock tree to another, a lockup
latch open while the earlier tree's clock is low carries the bit over. The
order of every chain is in the scan definition.

.. generated figures: scan

Figures of release-2.2.

=====  ==============  ===============  =====  ==============================  ===============
chain  in              out              cells  trees (cells from ``scan_in``)  lockup latches
=====  ==============  ===============  =====  ==============================  ===============
0      ``scan_in[0]``  ``scan_out[0]``  1720   rx_clk 1-698, dec_clk 699-1720  scan_lockup_0_0
1      ``scan_in[1]``  ``scan_out[1]``  1720   dec_clk 1-1720                  -
2      ``scan_in[2]``  ``scan_out[2]``  1720   dec_clk 1-1720                  -
3      ``scan_in[3]``  ``scan_out[3]``  1720   dec_clk 1-1720                  -
4      ``scan_in[4]``  ``scan_out[4]``  1720   dec_clk 1-1720                  -
5      ``scan_in[5]``  ``scan_out[5]``  1720   dec_clk 1-1720                  -
6      ``scan_in[6]``  ``scan_out[6]``  1720   dec_clk 1-1720                  -
7      ``scan_in[7]``  ``scan_out[7]``  1721   dec_clk 1-908, hclk 909-1721    scan_lockup_7_1
=====  ==============  ===============  =====  ==============================  ===============

.. end of generated figures

``scan_en`` drives every scan cell through a buffer tree of its own.

The capture constraints bound the path from the ``scan_en`` pin to every
scan-enable pin to 7.5 ns, so that the fall of ``scan_en`` after the last
shift is timed through the whole tree. The block's share of the bound is
given with the Liberty views under Hand-off views. An OCC starts its
pulses only two cycles of its own clock after its synchronizer has seen
``scan_en`` low, at least 15.4 ns at 130 MHz, so every scan cell has left
shift before the first capture pulse however soon the trigger follows. The 200 ns wait
of step 3 below is for the OCCs' synchronizers and covers the tree too.

The block expects the sequence below. The OCC testbench drives steps 1, 2,
3 and 5 with these times.

1. Enter test mode with ``scan_en`` and ``scan_clk`` low. Raise
   ``test_mode`` and wait 200 ns. Each OCC closes its clock gate before its
   mux can switch.
2. Shift. Raise ``scan_en`` with ``scan_clk`` low, wait 100 ns, and clock
   ``scan_clk`` at up to 25 MHz. Every register in the block, the OCC
   registers excepted, then runs on ``scan_clk``.
3. Capture ``dec_clk`` or ``rx_clk`` registers. With ``scan_clk`` low, lower
   ``scan_en`` and wait 200 ns, so that the OCCs have seen it. Raise one
   trigger for 120 ns and lower it. The OCC gives exactly two pulses of its
   own functional clock within six cycles of that clock after the trigger
   rises, and none narrower than half a period. Wait 400 ns after the
   trigger falls before the next trigger or before raising ``scan_en``.
4. Capture ``hclk`` registers. With ``scan_en`` low, pulse ``scan_clk``.
5. Leave test mode with ``scan_en`` and ``scan_clk`` low. Wait 200 ns and
   lower ``test_mode``.

Each capture procedure triggers one OCC only, and the ``hclk`` registers are
captured in procedures of their own. Paths between the domains are then
never captured in one procedure, because they are not timed against each
other. A procedure may trigger its OCC more than once, and each trigger gives
two pulses, the launch and the capture. A test pattern must therefore expect
the state after exactly two functional clock edges per trigger.

The ``hclk`` test mux is a plain multiplexer. If ``test_mode`` changes while
``hclk`` runs, a short pulse can reach the ``hclk`` registers, so
``test_mode`` must change only while ``hclk`` is stopped or ``hresetn`` is
asserted.

The test modes are timed by the shift and capture constraints, in which the
functional ports keep their functional budgets on the clock that runs their
registers and the scan ports take 10 ns each way in shift. The table gives
the worst slack of each interface against those budgets (setup / hold). The
Liberty views of shift and capture hold the same timing as arcs.

.. generated figures: test-ports

Figures of release-2.2.

=======  ================  ============  ============
mode     interface         slack, slow   slack, fast
=======  ================  ============  ============
shift    samples           28.57 / 1.02  29.68 / 0.36
shift    decoded stream    33.32 / 0.43  34.63 / 0.12
shift    requests          32.89 / 0.47  34.46 / 0.16
shift    AHB-Lite          25.09 / 0.21  27.81 / 0.06
shift    pass-through      25.94 / 0.23  27.56 / 0.07
shift    scan              26.89 / 0.28  28.54 / 0.06
shift    resets, triggers  2.00 / -      5.30 / -
capture  samples           8.74 / 0.94   9.71 / 0.37
capture  decoded stream    1.30 / 0.42   2.62 / 0.12
capture  requests          0.88 / 0.46   2.45 / 0.16
capture  AHB-Lite          25.06 / 0.19  27.80 / 0.05
capture  pass-through      25.91 / 0.20  27.55 / 0.06
capture  scan              5.01 / -      6.65 / -
capture  resets, triggers  2.00 / -      5.30 / -
=======  ================  ============  ============

.. end of generated figures

Hand-off views
--------------

``make views`` builds the views below from the final layout into
``build/views``, with a list of files, sizes and checksums.
``make views-check`` reads them back and compares them with the layout.

=================  ==========================================================================
view               content
=================  ==========================================================================
GDS                the block merged with the standard cells and the SRAMs, filled, as
                   sign-off judged it
LEF                outline, every signal pin on its layer and edge, ``VDD`` and ``VSS`` pins
                   on TopMetal1, obstructions over the whole block on Metal1 to Metal5 and
                   along the grid on TopMetal1, nothing on TopMetal2
Liberty            each mode (func, shift, capture) at slow_1p08V_125C, fast_1p32V_m40C
                   and typ_1p20V_25C, nine views, each written alone from the extracted
                   layout with the clocks of its mode's SDC, with the clock latency at
                   every clock port and the port timing above
netlist            the final Verilog netlist with scan chains, clock trees and hold buffers,
                   once without the fill and decap cells and once with them
SPEF               one for each corner, from one extraction with the kit's rules, scaled by
                   its capacitance unit as sign-off scales it (1.12 pF at slow, 0.88 pF at
                   fast, 1 pF at typical)
SDC                one for each mode (func, shift, capture), needing no other file, whose
                   budgets count from the named reference register of each clock
scan definition    the eight chains in order with their lockup latches, as a DEF
                   SCANCHAINS section, and a summary of lengths, clock trees and the pins
                   held in shift and capture
spare-cell map     every spare cell with its master, location, orientation and cluster,
                   the function of each spare that a metal-only fix has wired, and a
                   summary of the clusters
=================  ==========================================================================

The Liberty views are named ``madura_ldec_<mode>_<corner>.lib``, and the
library inside each carries the same name. A view pairs with the SDC of its
mode, ``madura_ldec_<mode>.sdc``, from which it was written, and its header
comment gives that mode's clocks with their periods and source ports, its
case values and its bounds. The chip times a mode with that mode's views and
SDC only. The table gives the clocks of each mode, the ports that it only
bounds, and the largest gap between the model and the flat timing of the
block that the views check found over every port (optimistic / pessimistic,
in ns, against 0.02 and 0.06 ns).

.. generated figures: liberty

Figures of release-2.2.

=======  ===========================  =====================================  =========================================  =============  =============
mode     SDC                          clocks (ns)                            bound only                                 gap, slow      gap, fast
=======  ===========================  =====================================  =========================================  =============  =============
func     ``madura_ldec_func.sdc``     dec_clk 7.692, hclk 20, rx_clk 20      resets, triggers, scan ports               0.003 / 0.005  0.001 / 0.004
shift    ``madura_ldec_shift.sdc``    dec_clk 7.692, rx_clk 20, scan_clk 40  resets, triggers                           0.004 / 0.007  0.001 / 0.003
capture  ``madura_ldec_capture.sdc``  dec_clk 7.692, rx_clk 20, scan_clk 40  ``scan_en``, resets, triggers, scan ports  0.003 / 0.007  0.001 / 0.003
=======  ===========================  =====================================  =========================================  =============  =============

In capture, ``scan_en`` reaches its latest scan-enable pin (SCE of ``u_sbuf.u_load.column[2]$_DFF_PP0_``) 4.52 ns after its pin at the slow corner on the views' parasitics, setup included, which leaves the chip 2.98 ns of the 7.5 ns bound.

.. end of generated figures

On sign-off's extraction of the same layout the latest arrival is 4.49 ns
(``make paths``, run record release-2.0). The views give 4.55 ns, the
figure that matches their own arcs.

The views are written with the clocks at their ports, no driving cell and
the budgets counted from the pins, because a driving cell on a clock port
would be counted into every arc. The chip must time them with the same 5%
derates as the block, since their output arcs carry none.

A port that a mode only bounds is written into that mode's views with
ordinary arcs against each clock whose registers take it (or, for
``scan_out``, launch it), with its bound taken out. The views therefore do
not carry the 7.5 ns bounds, so the chip must meet each bound itself, with
its own path to the block's pin no longer than the bound less the block's
share. Each view's header lists the bound ports with their clocks and the
block's share of each at the slow corner.

The SDC of each mode states the budgets against one register of each
clock, the one nearest to the clock's mean arrival at every corner, so
they hold only with the netlist. With the Liberty views the chip uses the
port timing above.

Spare cells
-----------

The block holds spare cells for a fix in the metal and via layers alone.
They drive nothing: every input is tied low through a tie cell of its own
cluster, every output is open, and no spare is on a scan chain or a clock
tree, so the chip sees them only as leakage. An ECO finds them by name,
``spare_c<cluster>_<type>_<index>``, and the spare-cell map of the views
lists them. Release 2.0 places the clusters by the same rule on the same
outline and uses none of them, and so do releases 2.1 and 2.2. The map of
release 2.2 (record run release-2.2) sums up as:

==============================  ================================================
clusters                        114, each of 26 cells in 23.04 x 15.12 um
cells                           2,964 (228 sg13g2_sdfrbpq_1, 456 sg13g2_inv_2,
                                228 sg13g2_buf_2, 342 sg13g2_nand2_1,
                                342 sg13g2_nor2_1, 114 sg13g2_a21oi_1,
                                114 sg13g2_o21ai_1, 228 sg13g2_mux2_1,
                                114 sg13g2_xor2_1, 114 sg13g2_tiehi,
                                684 sg13g2_tielo)
area                            38,472.5 um2
tie nets                        684, at most eight spare inputs each
farthest cell from a cluster    194.9 um (Manhattan, to the cluster's far cell)
==============================  ================================================

A fix takes spares from the cluster nearest its logic, cuts their inputs
from the tie net in metal and keeps the rest of the cluster tied. The map of
a fixed layout gives the function of every spare in use in its last column,
``use``, which is empty for a free spare, and a cluster with a spare in use
no longer counts as whole.

Hold delay cells
----------------

The release 2.2 netlist holds 793 hold delay cells (``sg13g2_dlygate4sd*``)
and 213 buffers that hold repair inserted (``hold<N>``). A metal-only fix
that moves a path near one of them should know why it is there. ``make
hold-cells`` classes every one of them by the endpoints of its hold paths
in every mode at both corners: SRAM macro and pin group, scan inputs by
chain, output port, or registers by unit, with the start port where a path
starts at one. A cell whose paths fall in several groups goes into a shared
class, so the classes sum to the total. Each class is timed without its
cells on sign-off's parasitics, and again without every hold buffer, and
its cells are judged one after another on routed wires, each kept out if
every end of the class keeps 0.05 ns (run record hold-cells). The table
sums the 46 classes of release 2.2 by kind of endpoint.

The figures come from ``make hold-cells`` in the release 2.2 record run.
"Without" is the worst hold slack of a kind's endpoints with one class's
cells out.

==============================  ======  =======  ==========  ============  ============
endpoints                       delay   hold     not needed  without,      without,
                                cells   buffers  jointly     slow (ns)     fast (ns)
==============================  ======  =======  ==========  ============  ============
SRAM inputs                     764     184      58 + 133    -0.722        -0.301
AHB and pass-through inputs     11      25       0 + 1       -0.022        -0.028
scan inputs                     0       1        0 + 0       +0.243        +0.044
registers                       10      3        4 + 2       +0.119        +0.024
``rx_sample`` and ``rx_sof``    8       0        0 + 0       -0.619        +0.025
total                           793     213      62 + 136
==============================  ======  =======  ==========  ============  ============

No hold cell of release 2.2 serves an output port.

The SRAM inputs need their cells at both corners. The classes that keep
more than 0.05 ns without some of their cells are listed in the run
record; a fix may leave those cells in place.

Checks for a metal-only fix
---------------------------

A metal-only fix of release 2.2 is checked against the recorded masks.
``make mask-compare MASK_GDS=<fix GDS>`` holds every layer outside Metal1
to Metal5 and Via1 to Via4 to the digests in ``masks/release-2.2.txt`` and
XORs each layer against the rebuilt base. A fix of an earlier release is
checked from the commit of that release against its own record
(``masks/release-2.0.txt`` for 2.0 and 2.0.1, ``masks/release-2.1.txt``
for 2.1).
``make mask-bad-inputs`` shows the comparison refusing one Cont or Activ
shape moved by a grid step and accepting one extra Metal2 wire. ``make
spare-cells SPARES_USED=<list>`` holds each spare in use to its listed
connections and every other spare to its ties. The list has a header line,
then one line for each spare with its instance, cell, function, input pin
and net, output pin and net, and loads. ``scripts/eco_spares.py`` ranks
the free spares for each change by wire length around the macros.

The mask digests depend on how the installed KLayout writes polygons. A
new version can make every layer differ, never pass falsely, and the record
must then be written again from the release 2.2 GDS (``make mask-record``).

Building the block
------------------

The block is built from its checkout with the installed sign-off command
``signoff``, the four tools named in ``tools/README.rst``, the IHP SG13G2
kit under ``$PDK_ROOT`` and the machine's open tools (Yosys, OpenROAD,
KLayout, Verilator). ``build/`` should be a link to a folder with about
20 GB free. Synthesis and layout always run on 8 threads
(``LAYOUT_THREADS``), so that a rebuild repeats the layout and its masks,
and ``THREADS`` sets the cores of sign-off and the checks. A sign-off run
holds up to about 7 GB besides its DRC jobs.

``make signoff`` takes a clean checkout through synthesis, floorplan, scan,
power grid, placement, clock trees, routing, the ECO stage, fill and the GDS
merge, runs the sign-off command, and runs every own check after the layout
that it reads. ``make views`` writes the views above, and ``make
views-figures FIGURES_RUN=<run>`` writes the figure tables of these notes
from the same build. ``make paths``, ``make read-paths``, ``make
power-units`` and ``make hold-cells`` write the worst paths, the SOFT and
RXBUF read paths by stage, power by group and the hold cells by endpoint.
``make flow-reading`` compares the flow's hold reading of the final layout
with sign-off's own slack at every endpoint. ``make model`` runs the protocol models and ``make line-rate`` the
line-rate search, both outside CI.

Earlier releases are built from their own commits, each with the README and
run record of its time: release 1.0 from 24981d0, 1.1 from 6b724e3 and 1.2
from bf12976 with ``make final``, release 1.3 from d7d4f9c with ``make final
eco-layout eco-synth`` (the metal-only fix on the rebuilt 1.2 layout), and
release 2.0 from 3584469 and release 2.1 from caf19eb, each with ``make
final``. Releases before 2.0 take the layout's thread
count from ``THREADS``, and their records were made with ``THREADS=8``.

Known limits
------------

* Memory test is not in the block. The SRAM BIST pins are tied off, and
  test generation sees the macros as black boxes.
* At-speed capture covers each of ``dec_clk`` and ``rx_clk`` on its own.
  Paths between domains and every ``hclk`` path are captured at the
  ``scan_clk`` rate or not at all.
* The decoder is built with 8 lanes, the count whose first synthesis came
  nearer the planned size. With two iterations it decodes 111.8 Mb/s as the
  bench states it at 115 MHz, 126.4 Mb/s at 130 MHz, against the goal of
  50 Mb/s. A D = 16 block lasts 33,573 ``dec_clk`` cycles at 130 MHz, and
  its 16 codewords take 30,016 cycles at five iterations and 35,808 at six,
  so ``max_iter`` must stay at 5 or less when the far end can send D = 16
  blocks back to back at line rate. At 115 MHz, the clock of releases 1.0
  to 1.3, the bound is 4: five iterations take 315 cycles longer per
  D = 16 block than the block lasts, so the queue grows and the 18th such
  block in a row drops a codeword, which is counted in DROPPED. Releases
  1.3 and 2.0 reset ``max_iter`` to 4, and on release 1.2 (reset 5)
  firmware must write it. After 20 codewords are held at D = 1, a following
  D = 2 block also drops one.
* The kit's fast SRAM views are characterized at -55 C and the fast cell
  views at -40 C. The block's fast view combines the two as the kit ships
  them.
