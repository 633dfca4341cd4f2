Release 2.0
===========

Release 2.0 signs ``madura_ldec`` off with ``dec_clk`` at 130 MHz
(7.692 ns) on the function of release 1.3 (plan, section "Release 2.0:
130 MHz speed grade"). At 8 lanes five iterations and the load take 1,876
``dec_clk`` cycles a codeword, LOAD_INTVL of the ``workload`` run: a
56-cycle load, four iterations of 362 cycles and a last one of 372. At
115 MHz that is 47.08 Mb/s, short of the 50 Mb/s line, which is why release
1.3 resets ``max_iter`` to 4. At 130 MHz the same cycles give 53.2 Mb/s, so
firmware can run five iterations at line rate, and the reset value 4 keeps
up at either clock. Every cycle count of the function is that of release
1.3, so no stage was added; the grade was won in the layout. The layout is
new from synthesis up, and so is every mask.

Sources
-------

The limits were copied first, comparing content (``rsync -rlc --exclude
pending``), and ``signoff run --only lock`` passed (3 of 3). The copy
brought dec_clk at 7.692 ns, the 7.5 ns crossing bound, the goal
``capacity_five_iterations_130_mbps`` and the die bound of 4,275,000 um2,
and the locked main bench, which equals the tree's bench with the release
1.3 test patch applied.

Both patches of release 1.3 were applied to the tree (RTL, bench, model,
case generator, model tests), and the patched generator wrote tests/cases
again. Each of the 84 regenerated case files equals the one that the
release 1.3 build had written under its patched copy; the list of their
digests is ``runs/release-2.0-cases.sha256`` (``sha256sum -c`` in the old
copy's case folder: every file OK). Then eco/, the fix's configuration and
the make targets that served only the fix left the tree (commit 0a569ad).
The spare clusters, the spare-cell check, the spare ranking (now with a
test of its own, since no stage calls it) and the mask scripts stay with
their bad inputs.

The OCC bench and the four-state reset bench change only their period
constant::

    -    localparam longint DEC_HALF  = 43475;    // 8.695 ns period
    +    localparam longint DEC_HALF  = 38460;    // 7.692 ns period

    -    localparam real DEC_PERIOD  = 8.695;
    +    localparam real DEC_PERIOD  = 7.692;

Bench at 130 MHz
----------------

Every bench run takes ``+period_ns=7.692`` from design.json. The model
spaces the cases at 7.692 ns, and regenerating them changed only
``workload`` and the drain of ``reset_rx``; every timing variant of the
generator stayed free of races. The ``workload`` run keeps ``max_iter`` 5
with early termination off and now carries the line-rate proof of the
grade. Its first stretch is the release 1.3 run, sample for sample: the two
D = 16 blocks, their tail, then the bench's drain value for the 41,000
cycles that that run drained. Six D = 16 blocks follow back to back, on a
channel whose codewords all decode, and the line-rate flag makes the bench
check that no codeword drops and that the decoder is idle at every block
boundary. At 7.692 ns (sign-off's bench check, run ``workload``)::

    line rate: max_iter 5, 127 of 127 codewords decoded, 0 dropped, LOAD_INTVL 1876 cycles, 47.08 Mb/s, decoder idle at 8 of 7 block boundaries, least idle 1876 cycles

``make workload-slow-grade`` runs the same case at 8.695 ns, where it must
fail, and it did (in CI and in the record run)::

    line rate: max_iter 5, 127 of 127 codewords decoded, 0 dropped, LOAD_INTVL 1876 cycles, 47.08 Mb/s, decoder idle at 2 of 7 block boundaries, least idle 1876 cycles
    ERROR: the decoder was idle at only 2 of 7 block boundaries, so it falls behind the line
    BENCH FAIL: 1 errors

Given the release 1.3 case (two blocks only), the bench passes at 8.695 ns,
and the check refused it. The bench counts every gap between decoded record
starts as an idle decoder, a gap left by a failed decode too: the two
release 1.3 blocks hold one failing codeword, which is why 8 gaps are
counted at 7 boundaries and 2 at 8.695 ns, where only the planned quiet
stretch gives a real one. The six line-rate blocks carry no failing
codeword for that reason. The release 1.3 tests still pass: the reset
probes of ``reset_all``, the D = 16 block on the reset configuration in
``line_rate`` (``reset configuration at line rate: 0 dropped, LOAD_INTVL
1514 cycles, 16 decodes take 24224 of the 33573 cycles of a D = 16
block``) and the mutant-110 block of ``depths_fades``.

Sign-off's power window covers the first stretch alone (0 to 834.5 us),
so that the power figure follows the release 1.3 activity. The OCC
simulation at 7.692 ns gave two pulses for each of five triggers on both
fast clocks, none narrower than 3.846 ns high or low, and every shift after
a capture back on ``scan_clk``. The check now reads the pulse widths
against half the design's period and also fails on a bench left at
8.695 ns (it was tried on one: 4.3475 ns refused against 3.846 ns).

Closing at 130 MHz
------------------

Synthesis at 7.692 ns gave 38,114 cells (37,451 before the crossing bound
went to 7.5 ns), and the outline of release 1.2 holds it at 52.12%
starting utilization, so the floorplan is unchanged. The first placement,
on ideal clocks with scan flops, clock gates, OCV and uncertainty in, met
every ``dec_clk`` endpoint but the reads, with +0.09 ns on SOFT0
(``bank_rdata[31]``) and +0.16 ns on RXBUF (``pin_word[15]``)::

    u_sbuf.u_soft0.u_mem/A_DOUT[31]          6.757    6.757
    rebuffer629/X (sg13g2_buf_1)             0.136    6.893
    rebuffer8365/Y (sg13g2_inv_2)            0.053    6.945
    rebuffer8366/Y (sg13g2_inv_2)            0.036    6.981
    library setup time                      -0.323    7.069
    slack                                             0.088

Each SOFT read pin had a sg13g2_buf_1 because the layout tool reads the
SOFT view's output capacitance limit, "6.4e-14" with no unit, in
picofarads, and repair could not meet it (RSZ-9601 at 248 drivers).
Sign-off reads 64 fF, and the read register's D pin alone is 2.6 fF. The
RXBUF view is the kit's and had no such buffer. The fixes, in
``flow/sram_reads.tcl``:

1. The read nets (every SOFT or RXBUF output whose only load is a
   register's D pin, 160 nets) are do-not-touch from global placement on,
   and each read register goes to the first free row at its pin after
   global placement. Placement then met the reads at +0.294 (SOFT) and
   +0.157 ns (RXBUF).
2. After the tree is built, each read macro's clock pin moves to a net of
   the tree 0.25 ns ahead of its read registers' mean arrival
   (``SRAM_READ_SKEW``, within 0.08 ns). The first try took the macro's
   own branch one level up: +0.22 ns at the tree, but half of the RXBUF
   read registers hung on another branch than the macro, so CRPR gave back
   only 0.114 ns on them. The second took the net above the most read
   registers: +0.17 ns, since the other half got no skew. The third, kept,
   scores each candidate net by the worst read register's margin, with the
   late derate on the macro's path, the early one on the register's and the
   pessimism returned on their common path: +0.204 ns at the tree, +0.24 ns
   after the ECO stage, +0.234 ns at sign-off. The moves::

       SRAM READS u_rxbuf.u_mem/B_CLK moved from clknet_leaf_325__00787_ (2.283 ns) to clknet_9_16__f__00787_ (2.116 ns), read registers at 2.351 ns on average, worst margin 0.129 ns
       SRAM READS u_sbuf.u_soft0.u_mem/A_CLK moved from clknet_leaf_333__00787_ (2.337 ns) to clknet_8_17__f__00787_ (2.112 ns), read registers at 2.328 ns on average, worst margin 0.072 ns
       SRAM READS u_sbuf.u_soft1.u_mem/A_CLK moved from clknet_leaf_343__00787_ (2.289 ns) to clknet_leaf_60__00787_ (2.051 ns), read registers at 2.345 ns on average, worst margin 0.123 ns

Every read path, worst bit of each macro, func at slow, in ns (``make
read-paths`` on the record build; the release 1.3 row is the same report on
the release 1.3 layout at 8.695 ns with the layout tool's extraction, whose
SOFT1 slack, +1.050 ns, is 5 ps under sign-off's +1.055 ns; its "wire"
holds the sg13g2_buf_1)::

    read   stage                   slack   launch  macro  wire   setup  capture  CRPR
    SOFT0  release 1.3 (8.695 ns)  +1.085  2.221   6.776  0.114  0.310  1.931    0.181
    SOFT1  release 1.3 (8.695 ns)  +1.050  2.257   6.787  0.125  0.318  2.046    0.096
    RXBUF  release 1.3 (8.695 ns)  +1.056  2.256   6.931  0.000  0.316  2.046    0.118
    SOFT0  placement               +0.294  0.000   6.763  0.000  0.335  0.000    0.000
    SOFT1  placement               +0.294  0.000   6.763  0.000  0.335  0.000    0.000
    RXBUF  placement               +0.157  0.000   6.901  0.000  0.334  0.000    0.000
    SOFT0  clock tree              +0.204  2.222   6.835  0.000  0.314  2.086    0.097
    SOFT1  clock tree              +0.293  2.136   6.821  0.001  0.316  2.078    0.097
    RXBUF  clock tree              +0.237  2.144   6.947  0.000  0.309  2.147    0.097
    SOFT0  final                   +0.233  2.054   6.812  0.000  0.315  1.935    0.087
    SOFT1  final                   +0.359  1.950   6.806  0.000  0.322  1.957    0.087
    RXBUF  final                   +0.251  1.973   6.941  0.000  0.311  1.996    0.087

The release 1.3 slacks less the 1.003 ns of the shorter period would have
been +0.082, +0.047 and +0.053 ns. The worst read register of a macro is
its earliest: the skew is measured against the mean arrival of the read
registers, so the earliest keeps less of it.

The other classes needed no change: the final layout's worst ``dec_clk``
slack by unit (func, slow, sign-off's parasitics)::

    SOFT and RXBUF read registers  319 endpoints  0.233
    input req_ready                 62            0.778
    u_dec (APP read data)          260            0.933
    clock-gate enables             541            1.080
    u_dec.u_check                 1428            1.080
    u_dec.u_qfifo                 3599            1.625
    u_sbuf.u_load                  326            1.703
    u_dec.g_lane (shifters, min-finders, saturating adders)  1615  1.754
    u_sbuf.u_control (bank select)                          5606  1.816
    input out_ready                  9            1.893
    outputs out_*, req_*           42            2.503 and more

Hold repair ran after the clock pins had moved, so it placed only what the
moved clocks need. It placed more delay cells in front of the read macros
than release 1.3 had (``make hold-cells``): 39, 53 and 36 in front of
SOFT0, SOFT1 and RXBUF, against 43, 34 and 32, and 1,782 in all against
1,741. The read clocks arrive about 0.2 ns before their read registers but
not before the registers that launch the macros' inputs (the ``u_sbuf.u_rmw``
data registers sit on a gated branch at about the same arrival), so the
inputs gained little hold. Their hold slack is at least 0.19 ns at fast and
0.45 ns at slow on sign-off's parasitics, less than a sg13g2_dlygate4sd3_1
adds at either corner. We did not try removing the cells one by one.

Runs
----

We cloned commit 86cda66 into an empty folder with the locked limits
beside it, made ``build/`` a link to a fresh folder, and ran exactly::

    make -k -j4 signoff THREADS=4 SIGNOFF_FLAGS=--record

It built the layout (3 minutes 27 seconds on 8 threads, synthesis to the
merged GDS), ran the sign-off command, and ran every own check after the
layout that it reads: the checks now wait for the final database and the
netlist by an order-only prerequisite when make is called for
``signoff``. In the log the final stage (``flow/final.tcl``, then the scan
chains written into ``final.def``) ends at line 94, and the first own
check that reads the layout, the clock extraction, starts at line 103; the
OCC, reset, scan, floorplan and spare checks follow, then sign-off (line
270) once the GDS is merged. Only ``workload-slow-grade``, which reads no
layout, ran at the start. The final DEF was byte-identical to the one in
the working tree and to a second clean build of d64d712
(094f1efcdf30a371...), and the mask record check found all 34 layers equal
to ``masks/release-2.0.txt``, which had been written from that working-tree
build.

The make run ended with status 0 in 101 minutes, so every own check
passed, and with::

    SIGNOFF PASS madura_ldec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` has nothing to compare in a run that writes the record, and
frozen, rebuilt, levels and faults have nothing to judge. An excerpt::

    PASS  equiv        6 of 6 items passed, 459 s
    PASS  routing      6 of 6 items passed, 2844 s
    PASS  lvs          13 of 13 items passed, 3660 s
    PASS  slack        57 of 57 items passed, 4952 s
    PASS  drc          3 of 3 items passed, 5010 s
    PASS  gatesim      24 of 24 items passed, 5256 s
    PASS  mutants      2 of 2 items passed, 5825 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=38105 die_area_um2=4.0718e+06 cell_area_um2=1.2957e+06 period_ns=7.692
             setup_slack_ns=0.23374 hold_slack_ns=0.069306 max_delays_ns=7.5 capacity_five_iterations_130_mbps=53.221

That commit's configuration had no power window, because its edit had not
reached the file, so sign-off took the power over the whole ``workload``
run, its six line-rate blocks included: 41.62 mW. Commit 3584469 adds the
window, and on the same build ``signoff run --only power --record`` renewed
the power figures of the record: 36.93 mW (``note: activity is counted from 0 to 834500 ns of the run's
2.69138e+06``), in place of 41.62 mW. The other figures of
``runs/signoff.csv`` are those of the full run.

With the record so renewed, ``signoff run --release`` on that build, with
the configuration of 3584469, applied the release bars (44 minutes on 10
cores)::

    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=36.927 period_ns=7.692 setup_slack_ns=0.23374 hold_slack_ns=0.069306 ... capacity_five_iterations_130_mbps=53.221
    SIGNOFF PASS madura_ldec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Clean checkout of 3584469
-------------------------

Beside that release run we cloned commit 3584469, which holds the power
window and the CI fix, the same way and ran the same command::

    make -k -j4 signoff THREADS=4 SIGNOFF_FLAGS=--record

The layout was again byte-identical (final DEF 094f1efcdf30a371...), make
ended with status 0 in 113 minutes (4.7 of them to the merged GDS), so every
own check passed with the figures below, and::

    PASS  power        6 of 6 items passed, 5243 s
    PASS  gatesim      24 of 24 items passed, 5836 s
    PASS  ir           2 of 2 items passed, 5875 s
    note: activity is counted from 0 to 834500 ns of the run's 2.69138e+06
    figures: ... power_mw=36.927 period_ns=7.692 setup_slack_ns=0.23374 hold_slack_ns=0.069306 ... capacity_five_iterations_130_mbps=53.221
    SIGNOFF PASS madura_ldec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its record, which is the committed ``runs/signoff.csv`` (the rows of the
removed configuration ``madura_ldec-eco`` dropped), equals the one that the
release run above had passed against, row for row. ``make paths read-paths
hold-cells power-units views-figures FIGURES_RUN=release-2.0`` on this
build gave the same tables as on the first one, but for the supply current
of the integration notes (30.8 mA from 36.9 mW). The figures in this record,
the README, the plan and the integration notes are those of this run.

The own checks (the same lines in both clean-checkout runs)::

    PASS  clock-insertion-dec_clk  2.258 ns at slow in func (dec_clk, extracted) against 2.7
    PASS  clock-skew-dec_clk  0.362 ns at slow in func (dec_clk, extracted) against 0.6
    PASS  clock-slew-dec_clk  0.241 ns at clkbuf_12_1_0_dec_clk/A, slow in func, 0 of 18869 pins over 0.3
    PASS  occ-width-dec_clk  narrowest high 3.8460 ns, low 3.8460 ns, at least 3.8460 ns (bench half period 3.8460 ns)
    PASS  reset-x-final  BENCH PASS: 1641 checks of the control outputs, none unknown, exit 0
    PASS  scan-balance  1717 to 1717 scan cells, 0.00% of the longest against 5%
    PASS  utilization, aspect, macros, keepouts, pins, layers, scan (floorplan check)
    PASS  spare-distance  194.7 um from _45319_ (sg13g2_and4_1 centred at 1895.0, 1064.1 um) to its nearest whole cluster c067, the farthest of 53,782 placed cells, against 200
    mask record check: layers equal to the record: 34
    views PASS

``make paths read-paths hold-cells power-units`` and ``make views-figures
FIGURES_RUN=release-2.0`` ran on that build afterwards and wrote the tables
here, in the plan and in the integration notes. ``make paths`` first showed
the ``scan_en`` arrival 0.5 ns late, because its script held the bound at
8 ns; it reads the bound from the capture constraints now (c3d7dc7) and
was run again.

Before and after
----------------

Release 1.3 figures are those of its own record (clean checkout of b307cc6
and d7d4f9c).

=================================================  ======================  ======================
figure                                             release 1.3             release 2.0
=================================================  ======================  ======================
``dec_clk`` period                                 8.695 ns                7.692 ns
setup, worst, slow (func and capture)              +1.055 ns (SOFT1 read)  +0.234 ns (SOFT0 read)
``dec_clk`` setup, shift, slow                     not recorded            +4.596 ns
``hclk`` setup slow (func) / hold fast             +2.195 / +0.124 ns      +2.336 / +0.124 ns
``rx_clk`` setup slow (func) / hold fast           +7.318 / +0.064 ns      +7.437 / +0.069 ns
``scan_clk`` setup slow (capture) / hold fast      +22.124 / +0.124 ns     +22.285 / +0.070 ns (shift)
``dec_clk`` hold, slow / fast                      not recorded / +0.072   +0.264 / +0.079 ns
hold, worst (``rx_clk``, fast)                     +0.064 ns               +0.069 ns
hold, slow corner, worst                           not recorded            +0.235 ns
clock skew / insertion, worst (own)                0.299 / 2.477 ns        0.362 / 2.258 ns
clock-path transition, worst (own)                 0.276 ns                0.241 ns
static IR drop                                     0.27% (3.19 mV)         0.19% (2.30 mV)
power (workload window, typical)                   33.95 mW                36.93 mW
die area                                           4,071,805 um2           4,071,805 um2
starting utilization, routed utilization           52.02%, 55.6%           52.12%, 55.7%
cells after synthesis (sign-off's count)           37,450 (patched copy)   38,105
hold delay cells, in front of the read macros      1,741, 109              1,782, 128
wire length                                        3,710,365 um            3,663,098 um
iteration cycles, capacity (bench, at 115 MHz)     372, 47.08 Mb/s         372, 47.08 Mb/s
capacity with five iterations at 130 MHz           none                    53.22 Mb/s
capacity with two iterations                       111.8 Mb/s              111.8 Mb/s
line rate, six D = 16 blocks at five iterations    not run                 0 dropped, idle at every boundary
coverage, lines and branches                       99.1%, 97.0%            99.1%, 96.9%
mutants, all and control                           27 of 30, 17 of 20      27 of 30, 17 of 20
bench runs in the sign-off simulator               41 s                    54 s
=================================================  ======================  ======================

Power by group of cells, from the windowed power run (``make power-units``;
the decaps are left out of the groups):

==================  ===========  ===========
group               release 1.3  release 2.0
==================  ===========  ===========
flip-flops          15.0 mW      16.5 mW
clock tree, gates   8.2 mW       9.5 mW
SRAMs               6.6 mW       6.6 mW
logic               3.1 mW       3.3 mW
hold delay cells    1.0 mW       1.0 mW
total of groups     33.9 mW      36.8 mW
==================  ===========  ===========

The clocked groups grow with the clock (130/115 is 1.13); the SRAMs see the
same accesses in a window of nearly the same length (834.5 us against the
whole release 1.3 run), so they hold their power.

The mutant survivors are those of release 1.3: 4, 12 and 30 of the whole
draw, 90, 95 and 97 of control (run record of the mutant survivors).

What failed on the way
----------------------

* The first CI of 86cda66, with three jobs at once, ran the check of the
  placed spares before placement (``No such file or directory:
  'build/flow/place.def'``). The check now waits for placement when make
  is called for ``test`` (fa145af), and CI passed in 447 s, and in 496 s
  on the record commit e153753.
* The first extension of ``workload`` added four blocks straight after the
  two old ones, so that the end of any power window over the old blocks
  would also see the reception of the third. The case was reworked so that
  its first stretch repeats the release 1.3 run exactly.
* The power window's edit to the configuration did not land before the
  record run (see Runs).
* The worst-path script held the ``scan_en`` bound at 8 ns (see Runs).
* Two useful-skew attempts before the kept one (see Closing at 130 MHz).

Not run
-------

* No removal of hold cells one by one in front of the read macros.
* ``make line-rate`` (the iteration search) at 7.692 ns, the protocol
  models and the stricter antenna deck were not run; the model test
  ``test_five_iterations_at_line_rate`` covers ten D = 16 blocks at five
  iterations in the model only.
* No mutant draw with another seed.

Times
-----

==============================================  ===================================
step                                            wall time
==============================================  ===================================
synthesis to merged GDS (8 threads)             3 min 27 s
make -k -j4 signoff THREADS=4, layout included  101 min (86cda66), 113 min (3584469)
sign-off alone within it (4 threads)            97 min (86cda66)
power check alone, --only power (10 threads)    11 min
signoff run --release (10 cores)                44 min
make ci (three jobs, beside the record run)     447 s
twelve bench runs, sign-off's simulator         56 s (86cda66), 54 s (3584469)
==============================================  ===================================
