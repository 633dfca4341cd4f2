Release 1.2
===========

Release 1.2 adds spare cells to the layout of release 1.1, so that a
functional fix after tape-out can be made in the metal and via layers
alone (plan, section "Spare cells"). The RTL, the ports, the memories, the
lane count, the modes and the clocks are those of release 1.1. Three other
layout changes came with it: the outline derived again with the spares
counted, decap cells in the free rows (plan, section "Fill and
decoupling"), and a clock tree without sg13g2_inv_1 (plan, section
"Trees").

We cloned commit cf5a4ef into an empty folder with the locked limits
beside it, made ``build/`` a link to a fresh folder, and ran on 8 threads:

* ``make final``, synthesis to the merged GDS, in 5 minutes 2 seconds;
* ``make -k signoff SIGNOFF_FLAGS=--record``, the full sign-off, every own
  check and the check of the hand-off views, in 75 minutes. A clean-checkout
  ``make ci`` of the same commit ran beside it on 4 threads (47 minutes,
  passed), so both took longer than alone.

The run wrote its figures to ``runs/signoff.csv``, committed as bf12976.
``make paths``, ``make power-units`` and ``make views-figures
FIGURES_RUN=release-1.2`` ran on that build afterwards, and wrote the tables
below and the figure tables of the integration notes. Its final DEF is
byte-identical to the one of the layout trial that preceded it, from which
the pictures were drawn.

Verdict
-------

``make -k signoff`` on commit cf5a4ef ended in::

    SIGNOFF PASS madura_ldec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` has nothing to compare in a run that writes the record. The
other four have nothing to judge: the configuration freezes nothing, no
view is committed, there is no hardened block and no planted fault. An
excerpt::

    PASS  slack        57 of 57 items passed, 748 s
    PASS  lvs          13 of 13 items passed, 1050 s
    PASS  equiv        6 of 6 items passed, 1119 s
    PASS  bench        18 of 18 items passed, 1216 s
    PASS  gatesim      24 of 24 items passed, 3439 s
    PASS  rtl          6 of 6 items passed, 3587 s
    PASS  power        6 of 6 items passed, 3773 s
    PASS  drc          3 of 3 items passed, 3796 s
    PASS  mutants      2 of 2 items passed, 4139 s
    PASS  ir           2 of 2 items passed, 4192 s
    figures: ... die_area_um2=4.0718e+06 core_area_um2=4.01e+06 cell_area_um2=1.2928e+06 wire_length_um=3.7099e+06
             power_mw=33.95 period_ns=8.695 setup_slack_ns=1.0548 hold_slack_ns=0.064491 ...

The own checks of ``make signoff``::

    PASS  clock-insertion-dec_clk  2.477 ns at slow in shift (scan_clk, extracted) against 2.7
    PASS  clock-skew-dec_clk  0.299 ns at slow in func (dec_clk, extracted) against 0.6
    PASS  clock-slew-dec_clk  0.276 ns at clkbuf_2_0_0__00928_/A, slow in func, 0 of 18897 pins over 0.3
    PASS  occ-sim  BENCH PASS, exit 0
    PASS  reset-x-final  BENCH PASS: 1669 checks of the control outputs, none unknown, exit 0
    PASS  scan-shift  8 chains shift 1845 cycles from scan_in to scan_out after their lengths
    PASS  scan-cells  0 of 13736 registers outside the OCCs are on no chain, with 228 spare flops left out of the count
    PASS  settings  starting utilization 52.02% of a 2311.2 x 1735.0 um core, 54.19% after placement
    PASS  spare-inputs  4788 spare inputs on 684 tie nets with up to 8 loads against 8, each driven by a sg13g2_tielo of its own cluster
    PASS  spare-outputs  every spare output open
    PASS  spare-distance  194.7 um from rebuffer4367 (sg13g2_buf_1 centred at 1955.5, 1124.6 um) to its nearest whole cluster c067, the farthest of 53,510 placed cells, against 200

The release commit is bf12976, which adds these figures to
``runs/signoff.csv``. Its clean-checkout run is in the next section.

Release run
-----------

We cloned commit bf12976 the same way and ran ``make final`` (6 minutes 13
seconds, the final DEF byte-identical to that of the first run), then
``signoff run --release --out build/signoff-release -j 6`` and ``make -k
signoff`` side by side on 8 threads. The release run ended after 73
minutes in::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS madura_ldec: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make -k signoff`` beside it ended after 88 minutes with the same verdict
(record 18 of 18), and every own check, the spare-cell check and the check
of the hand-off views passed again. Nothing is open.

Before and after
----------------

Release 1.1 figures are from its record (run release-1.1, commit 6b724e3).

=========================================  ===================  ===================
figure                                     release 1.1          release 1.2
=========================================  ===================  ===================
spare clusters                             0                    114
spare cells and area                       0                    2,964, 38,473 um2
largest distance to a whole cluster        none                 194.7 um
cells after synthesis                      37,458               37,458
logic cells                                35,518               35,518
registers                                  13,750               13,750
clock gates                                574                  574
decap cells                                0                    129,597
die                                        4,002,483 um2        4,071,805 um2
core, sites x rows                         4,774 x 455          4,815 x 459
utilization, floorplan / routed            51.95% / 55.9%       52.02% / 55.6%
cell area, final (sign-off)                1,265,464 um2        1,292,800 um2
wire length                                3,683,403 um         3,709,900 um
power                                      34.5 mW              33.95 mW
static drop                                0.21% (2.5 mV)       0.27% (3.2 mV)
setup / hold, ``dec_clk``                  +1.120 / +0.063 ns   +1.054 / +0.072 ns
setup / hold, ``hclk``                     +2.134 / +0.126 ns   +2.443 / +0.124 ns
setup / hold, ``rx_clk``                   +7.459 / +0.073 ns   +7.108 / +0.064 ns
setup / hold, ``scan_clk``                 +17.787 / +0.085 ns  +17.326 / +0.075 ns
insertion / skew, ``dec_clk``              2.462 / 0.241 ns     2.477 / 0.299 ns
insertion / skew, ``dec_clk`` OCC          2.223 / 0.001 ns     2.251 / 0.001 ns
insertion / skew, ``hclk``                 2.274 / 0.093 ns     2.138 / 0.139 ns
insertion / skew, ``rx_clk``               2.298 / 0.164 ns     2.240 / 0.079 ns
insertion / skew, ``rx_clk`` OCC           2.198 / 0.001 ns     2.099 / 0.003 ns
clock-path transition, worst               0.235 ns             0.276 ns
lockup latches                             2                    2
scan chains                                8 x 1,717            8 x 1,717
lines and branches covered                 99.0% / 96.8%        99.0% / 96.8%
mutants caught                             27 of 30, 16 of 20   27 of 30, 16 of 20
``iteration_cycles``                       372                  372
``capacity_mbps``                          47.08                47.08
``capacity_two_iterations_mbps``           111.8                111.8
=========================================  ===================  ===================

Slack is the worst over the modes at the slow corner for setup and either
corner for hold. Insertion and skew are the worst over modes and corners
from the own clock checks, the insertion from the pin in func and from
``scan_clk`` in shift. The decaps (118,889 sg13g2_decap_8 and 10,708
sg13g2_decap_4, about 1.59 mm2) are counted in the final DEF. The twelve bench logs of the sign-off run
equal those of the release 1.1 sign-off line for line, apart from the
simulator's wall and processor time. The mutant survivors are the seven of
release 1.1 (mutant survivor record).

The insertion and skew figures moved because the tree is built of other
cells (plan, section "Trees") on a larger outline. The worst clock-path
transition, 0.276 ns at a ``dec_clk`` trunk buffer, is inside the 0.30 ns
limit with less margin than before.

Power
-----

From ``make power-units`` on the sign-off's power step. Spare cells take
only leakage, which rounds to 0.0 mW. The decaps are left out of the
groups, and the total of the sign-off command (33.95 mW) includes them.

================ ==== ===
group            mW   %
================ ==== ===
flip-flops       15.0 44
clock tree       8.2  24
SRAMs            6.6  19
logic            3.1  9
hold delay cells 1.0  3
spare cells      0.0  0
total            33.9 100
================ ==== ===

Worst paths
-----------

``make paths`` timed the final layout on the sign-off's parasitics, one
mode and one corner a session. Worst setup path of each group (slack in ns),
abridged from its output:

=======  ============  ======  ======  ===============================================  =====================================================
mode     group         corner  slack   start                                            end
=======  ============  ======  ======  ===============================================  =====================================================
func     dec_clk       slow    1.054   u_sbuf.u_soft1.u_mem/A_DOUT[0]                   u_sbuf.u_arbiter.bank_rdata[64]/D
func     hclk          slow    2.443   ahb_hwdata[1]                                    u_regs.apply_max_iter[0]/D
func     rx_clk        slow    7.318   u_rx_handshake.hist_held[196]/Q                  scan_lockup_0_0/D
func     asynchronous  slow    3.343   u_clk.u_dec_reset_sync.stage2/Q                  u_dec.u_check.g_record[2].record_word[30]/RESET_B
func     path delay    slow    5.142   u_dec.u_qfifo.g_half[1].g_entry[11].entry[18]/Q  scan_out[2]
shift    scan_clk      slow    17.326  u_rx_handshake.hist_held[196]/Q                  scan_lockup_0_0/D
shift    asynchronous  slow    2.995   dec_rst_n                                        u_sbuf.u_load.load_data[53]/RESET_B
shift    path delay    slow    2.948   dec_rst_n                                        u_dec.u_qfifo.g_half[0].g_entry[3].u_gate.u_cell/GATE
capture  dec_clk       slow    1.054   u_sbuf.u_soft1.u_mem/A_DOUT[0]                   u_sbuf.u_arbiter.bank_rdata[64]/D
capture  rx_clk        slow    7.108   rx_sof                                           u_rx.sof_captured/D
capture  path delay    slow    2.948   dec_rst_n                                        u_dec.u_qfifo.g_half[0].g_entry[3].u_gate.u_cell/GATE
=======  ============  ======  ======  ===============================================  =====================================================

The worst hold slack is +0.064 ns at the fast corner, from the first to the
second stage of the ``rx_clk`` OCC's ``scan_en`` synchronizer, and +0.072 ns
on the same pair of ``dec_clk``. In shift and capture the worst path-delay
path runs from ``dec_rst_n`` through the reset term of a clock gate to its
``GATE`` pin, +2.948 ns against the 8 ns bound (plan, section "Clock
gating").

The pass-through bus in func, against its 11 ns port budgets (slack in ns):

============================  ======  ======  =====
segment                       corner  setup   hold
============================  ======  ======  =====
``pt_in`` to the first stage  slow    4.427   2.520
``pt_in`` to the first stage  fast    6.818   0.971
first stage to second stage   slow    18.147  0.468
first stage to second stage   fast    18.948  0.158
second stage to ``pt_out``    slow    6.756   0.693
second stage to ``pt_out``    fast    7.823   0.212
============================  ======  ======  =====

The ``scan_en`` tree in capture arrives at most 4.392 ns after the pin at
slow (slack 3.608 ns against its 8 ns bound) and 1.745 ns at fast.

What failed on the way
----------------------

* The first layout with spares stopped at placement: clusters chosen by
  the cover overlapped each other. The cover now takes every place that
  would overlap a chosen cluster off the list.
* The own clock-tree check failed at the clock-tree stage, with no clock at
  the 226 spare flip-flop clock pins. Spare pins are now left out of it,
  with a written reason and a bad input that still fails on a functional
  register with no clock.
* With the pin bands as keep-outs, the clock-tree stage measured 2.737 ns
  from ``scan_clk`` to the latest ``dec_clk`` register at placement, over
  the 2.7 ns limit, so routing did not start. The latest registers sat
  behind clock gates whose subtrees began with an sg13g2_inv_1 at 0.17 ns
  slew. Without sg13g2_buf_1 and sg13g2_inv_1 in the tree, ``dec_clk`` fell
  to 2.364 ns, but the ``hclk`` trunk was built of weak inverter stages and
  its ``scan_clk`` branch reached 2.729 ns. With sg13g2_buf_1 kept, every
  domain was at 2.542 ns or less at placement and 2.477 ns on the routed
  layout. A second call of the tree builder on ``scan_clk`` alone rebuilt
  the whole network under it and was dropped.
* The note that decap cells break Metal1 spacing could not be reproduced
  (plan, section "Fill and decoupling"), so decaps now fill the rows, and
  the sign-off DRC and LVS passed with them.

Not run
-------

The protocol models and the line-rate search (``make model``, ``make
line-rate``) were not run for this release. The RTL is unchanged. The
netlist with the reset term of the gates taken out was synthesized only to
count its cells (plan, section "Clock gating").

Times
-----

======================================================  ===========
step                                                    time
======================================================  ===========
``make final``, synthesis to GDS                        5 min 2 s
``make -k signoff``, sign-off, own checks and views     75 min, beside CI
``make views``, within ``make -k signoff``              80 s
``make ci``, clean checkout, 4 threads, beside it       47 min
``make final`` of commit bf12976                        6 min 13 s
``signoff run --release`` of commit bf12976, beside     73 min
``make -k signoff`` of commit bf12976                   88 min
======================================================  ===========
