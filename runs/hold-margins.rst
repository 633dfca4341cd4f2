Hold margins from the release 2.0 layout
========================================

The flow repairs hold at the tree stage on placement estimates, at global
route on global-route estimates and at the ECO stage on its own extracted
wires, always to 0.05 ns, and the SRAM clock pins carry 0.1 ns of hold
uncertainty over the SDC's 0.05 ns. That 0.1 ns came from the 11 ps of one
early layout. We derived the three values that replace it from the kit's
SRAM hold tables and the release 2.0 record build. All figures here come
from one run of

.. code-block:: sh

   make hold-margins HOLD_MARGINS_BUILD=/var/cache/madura/r20/rec2/build \
       HOLD_MARGINS_DIR=/var/cache/madura/r21/margin/build

on branch ``hold-margins`` (based on commit 50345c2), which took 67 s
with 36 timing sessions and one extraction. The full tables are
``hold_margins.rst`` in the output folder.

Method
------

* Every session loads one stage database, one mode and one corner, reads
  its parasitics before the SDC and leaves the flow's extra SRAM
  uncertainty out. It writes the rising slew at each SRAM clock pin that a
  clock reaches and the hold slack of every endpoint with a hold check.
* Clock slews are read at the tree stage (``cts.odb``, placement
  estimate), at global route (``grt.odb``, global routes made again with
  the flow's layer adjustments) and on the final layout with sign-off's
  SPEF. The kit's hold tables (index 1 is the clock slew) turn each slew
  into a hold time. The rise is the largest over pins, data slew columns,
  rise and fall tables and modes.
* Endpoint slack is read on ``final.odb`` four times: placement estimate,
  global-route estimate, the flow's extraction (``flow/extract.tcl`` on
  ``final.odb``, one SPEF for both corners as the ECO stage uses it) and
  sign-off's SPEF of the corner. The same 42,148 (func), 28,942 (shift)
  and 28,431 (capture) endpoints have a check in all four, which the
  script requires.
* Distributions keep the endpoints near the margin: sign-off slack less
  than the margin plus one sg13g2_dlygate4sd3_1 (0.66 ns slow, 0.29 ns
  fast). Further up no endpoint owes its last cell to the repair. Every
  mode of an endpoint counts once.
* The rule for each value is to leave at most 5% of these endpoints to
  the ECO stage, if the repair before routing brought each exactly to its
  target.

Clock slew at the SRAM clock pins
---------------------------------

Both estimates give larger slews than sign-off's wires at every SRAM
clock pin, except the global-route estimate at three pins at slow, so the
kit's hold times fall between the tree stage and the final layout.
Selected rows in func are shown, and the other modes give the same slews.

======  =====  ======  =========  ============  =====  =============  =========
corner  macro  pin     tree (ns)  global route  final  hold at final  hold rise
======  =====  ======  =========  ============  =====  =============  =========
slow    RXBUF  B_CLK   0.141      0.109         0.110  1.065          +0.001
slow    SOFT0  A_CLK   0.297      0.257         0.203  1.108          -0.010
slow    SOFT1  A_CLK   0.248      0.201         0.181  1.103          -0.005
slow    APP1   A_CLK   0.149      0.178         0.125  1.071          -0.006
slow    APP3   A_CLK   0.151      0.124         0.126  1.071          +0.002
fast    SOFT0  A_CLK   0.216      0.152         0.094  0.429          -0.013
fast    SOFT1  A_CLK   0.135      0.109         0.081  0.425          -0.008
fast    APP0   A_CLK   0.063      0.057         0.049  0.405          -0.001
======  =====  ======  =========  ============  =====  =============  =========

The largest rise is +0.002 ns at slow (APP3, global route to final) and
none at fast. The slew band of 0.11 to 0.19 ns, where the SOFT table rises
by 0.07 ns, is crossed downwards, not upwards, on this layout.

Estimated against extracted wires
---------------------------------

Sign-off slack minus estimated slack on the final netlist, near the
margin, in ns. A negative figure is an estimate that promised more slack
than the routed wires give.

======  ===============  ==============  =====  ======  ======  ======  ======  ======
corner  endpoints        estimate        count  p5      p10     p50     p90     p95
======  ===============  ==============  =====  ======  ======  ======  ======  ======
slow    SRAM inputs      placement       960    -0.139  -0.092  -0.011  +0.033  +0.048
slow    SRAM inputs      global route    960    -0.058  -0.042  -0.008  +0.023  +0.035
slow    register inputs  placement       54167  -0.035  -0.023  -0.006  +0.010  +0.018
slow    register inputs  global route    54167  -0.028  -0.017  -0.002  +0.014  +0.026
slow    output ports     placement       174    -0.080  -0.068  -0.009  +0.036  +0.045
slow    output ports     global route    174    -0.049  -0.029  +0.018  +0.047  +0.067
fast    SRAM inputs      placement       1656   -0.086  -0.066  -0.014  +0.028  +0.050
fast    SRAM inputs      global route    1656   -0.068  -0.050  -0.015  +0.017  +0.034
fast    register inputs  placement       62237  -0.031  -0.018  -0.006  +0.002  +0.008
fast    register inputs  global route    62237  -0.022  -0.013  -0.004  +0.004  +0.012
fast    output ports     placement       374    -0.179  -0.119  -0.043  -0.015  -0.011
fast    output ports     global route    374    -0.106  -0.061  +0.013  +0.031  +0.042
======  ===============  ==============  =====  ======  ======  ======  ======  ======

Most endpoints lose a few picoseconds from estimate to routed wires, and
only the upper tail gains. The 34 cells that routed wires did not need sit
in that tail (p95 of +0.012 to +0.067 ns).

Hold target before routing
--------------------------

If the repair brought every near register input and output port exactly
to the target on global-route estimates, this share would end at or above
0.05 ns on sign-off's wires (over) or below it (ECO):

======  =========  ========  =========  ========
target  slow over  slow ECO  fast over  fast ECO
======  =========  ========  =========  ========
0.00    1.9%       98.1%     0.7%       99.3%
0.03    7.1%       92.9%     3.4%       96.6%
0.05    38.2%      61.8%     17.9%      82.1%
0.06    81.4%      18.6%     84.9%      15.1%
0.07    92.0%      8.0%      94.1%      5.9%
0.08    95.5%      4.5%      96.7%      3.3%
======  =========  ========  =========  ========

The 5% rule gives 0.078 ns (slow) and 0.073 ns (fast), so the target is
**0.078 ns**, above the 0.05 ns final margin rather than below it. A
target under 0.05 ns would leave more than nine tenths of the endpoints
that the repair touches to the ECO stage. The excess over the margin at
0.078 ns is small (median 0.026 ns at slow, 0.024 ns at fast, from a
session of the script's functions on the same tables), less than the
smallest delay cell, so it rarely costs a cell. On the 2.0 layout as
it stands no register input or output port has less than 0.05 ns on
sign-off's wires, and a target of 0.08 ns would touch 1 endpoint on
global-route estimates and 13 on placement estimates, all of which already
meet the margin. The tree stage, which global route follows with a better
estimate, could take a lower target, but one value serves both stages
today.

SRAM uncertainty before routing
-------------------------------

The SRAM inputs need the hold rise plus the 95th percentile of the
estimate's loss at SRAM inputs over both estimates:

======  =========  =================  =====
corner  hold rise  estimate loss p95  sum
======  =========  =================  =====
slow    +0.002     0.095              0.098
fast    0          0.081              0.081
======  =========  =================  =====

The SRAM inputs are repaired to the target plus the uncertainty, so
U_pre = 0.098 + 0.05 - 0.078 = **0.070 ns** of extra uncertainty (0.12 ns
in all with the SDC's 0.05 ns), at both stages and in every mode.

SRAM uncertainty at the ECO stage
---------------------------------

Sign-off slack minus the slack on the flow's extraction, at the SRAM
inputs near the margin:

======  =====  ======  ======  ====================================
corner  count  median  worst   at
======  =====  ======  ======  ====================================
slow    960    +0.004  -0.021  ``u_dec.u_app2.u_mem/A_DIN[0]`` func
fast    1656   -0.015  -0.080  ``u_dec.u_chk0.u_mem/A_DIN[22]`` shift
======  =====  ======  ======  ====================================

The flow extracts one SPEF and times both corners on it, while sign-off
extracts each corner, so the fast corner binds here, unlike the hold-cell
record (0.026 ns slow, 0.003 ns fast), which compared the two timers on
sign-off's SPEF. The uncertainty is set per mode, not per corner, so the
ECO stage must take the larger, **U_eco = 0.080 ns**. At slow that is
0.060 ns more than needed, and on the 2.0 layout no SRAM input lies in
that band on the flow's wires, so it would have cost no cell.

Derived values
--------------

===========================================  ========
value                                        ns
===========================================  ========
hold target before routing (tree, global)    0.078
extra SRAM hold uncertainty before routing   0.070
extra SRAM hold uncertainty at the ECO stage 0.080
final repair margin (unchanged)              0.05
===========================================  ========

Checks
------

``make hold-margins-bad-input`` gives the script a session table cut short
(``tests/cases/hold_margins_cut.tsv``) and passes only if it is refused
with ``hold margins: FAIL ... ends before its done line``. The script also
refuses a missing session, an unknown mode or corner, endpoint sets that
differ between the wire sources, and a hold table not indexed by the clock
slew first.

Not checked
-----------

* No layout was built with these values. The shares assume each repaired
  endpoint lands exactly on its target, but delay cells overshoot, so the
  ECO shares are upper bounds, and the counts on the 2.0 layout cannot
  judge a target below 0.05 ns because its cells are already in place.
* The timer difference between the layout tool and sign-off (up to
  0.026 ns slow and 0.003 ns fast in the hold-cell record) is not added
  to U_eco.
* Global routes are made again on ``grt.odb`` and ``final.odb`` with the
  flow's adjustments and may differ from those the flow used.
* Both SPEF readings leave about 2,450 drivers unannotated in every
  session (2,464 with sign-off's SPEF, 2,448 with the flow's). They were
  not traced. Their endpoints have the same checks in all four readings.
* The kit's SOFT and CHK views differ from the platform's copies that
  the sessions read only in an output capacitance limit, not in their
  hold tables.

What release 2.1 takes
----------------------

Layouts built with these values, and a second look at the ECO margin,
changed two of the three figures. The values in ``flow/settings.tcl`` are:

======================================  =================  ============================
value                                   derived above      release 2.1
======================================  =================  ============================
hold target before routing              0.078 ns           0.05 ns
SRAM hold margin before routing         0.070 / 0.053 ns   0.002 / 0.000 ns
SRAM hold margin at the ECO stage       0.080 ns           0.025 / 0.007 ns
======================================  =================  ============================

* The first 2.1 layout used 0.070 and 0.053 ns before routing and kept
  every SRAM input 0.114 ns or more at fast on sign-off's timing (p5
  0.155 ns), against the 0.057 ns that the ECO stage aims at. The loss of
  the estimate that the 95th percentile covers was already covered by the
  overshoot of the delay cells. The margin before routing is now the slew
  part alone, and the ECO stage finishes the rest.
* The ECO figure of 0.080 ns came from the flow's extraction, which timed
  both corners on one nominal SPEF and gave each via a tenth of the
  technology LEF's resistance. The extraction now takes the LEF's via
  resistances and writes a copy per corner with its capacitance scaled
  (1.045 slow, 0.821 fast, fitted to sign-off's extraction of the 2.0
  layout). Timed as the ECO stage times it, with every mode and corner as
  a mode of its own, the 2.0 final layout then reads the SRAM inputs at
  most 0.0245 ns (slow) and 0.0072 ns (fast) better than sign-off does.
  Each corner takes its own figure.
* The target before routing was chosen on layouts (plan, Release 2.1).

``make hold-margins`` still derives the first column. Its ECO part reads the
nominal copy of the extraction (``final_flow.spef``), not the corner
copies, and times each mode with both corners loaded. The release 2.1
figures come from ``scripts/hold_reading.py signoff`` on the flow's
reading of the 2.0 final layout with the corner copies.
