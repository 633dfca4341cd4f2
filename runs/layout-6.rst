Full sign-off from a clean checkout
===================================

``make -k signoff SIGNOFF_FLAGS=--record`` ran on a clean export of
commit e556d98: synthesis (61,689 cells, 56,963 of them logic), the flow
to GDS, the full sign-off run and the own checks. The flow reached:

=====================  ==========  ==========  ============  =====================
stage                  WNS (ns)    TNS (ns)    hold (ns)     other
=====================  ==========  ==========  ============  =====================
placement              1.16        0
clock trees            1.14        0           0.05
global route           1.12        0           0.06          overflow 8 tracks
detailed route                                               0 router violations
=====================  ==========  ==========  ============  =====================

Sign-off
--------

=================================  ===========================================
figure                             value
=================================  ===========================================
setup slack, worst mode and corner 1.121 ns
hold slack, worst mode and corner  0.064 ns
clock latency                      2.14 ns
clock skew                         0.21 ns
clock slew at typical              92.5 ps
port skew                          0.148 ns
router and DRC violations          0 and 0
cell area                          1,413,098 um2 (54.5% with the macros)
=================================  ===========================================

Passed: lock, design, size, placement, grid, antenna, crossings, routing,
parasitics, corners, slack (57 of 57), lvs, macros, exceptions,
constrained, clocks, sdc, drc and equiv. The SOFT/CHK joint left no
M2.b or NW.b1 marker in the deck's own reports.

Failed:

* electrical: ``port_buffers``, one input meets logic with no buffer::

      1 ports meet logic with no buffer or pad between: rx_rst_n

  Placement had given ``rx_rst_n`` its buffer, and timing repair after
  the clock trees hung a second buffer and a gate on the port's net. The
  ECO stage now gives every switching input a buffer of its own again
  (commit 41a16ad).
* structure: five ``ahb_hrdata`` bits that no register drives and 16 AHB
  inputs that no field reads. Both follow from the register map and are
  now listed under ``[[allow]]`` with that reason.
* rtl and mutants: the reader refuses the RTL (``madura_comb_reader.sv:27``
  and the asynchronous load pattern of ``madura_dec_sequencer.sv``,
  ``madura_dec_writeback.sv`` and ``madura_dec_perf.sv``).
* bench, coverage, gatesim, goals, power, ir: the testbench runs of that
  commit, the workload run among them, which fails its 16-lane
  throughput checks at 8 lanes.

Own checks
----------

The scan shift simulation, OCC simulation, unknown-output checks and the
floorplan check passed. The clock tree check failed on insertion in
shift::

    FAIL  clock-insertion-dec_clk  2.969 ns at slow in shift (scan_clk, extracted) against 2.7
    FAIL  clock-insertion-hclk  2.879 ns at slow in shift (scan_clk, extracted) against 2.7
    FAIL  clock-insertion-rx_clk  2.701 ns at slow in shift (scan_clk, extracted) against 2.7

As in ``layout-2``, its extraction gives 2.8 times the wire capacitance of
the rules that sign-off uses. With those rules scaled by 1.12, the same
arrival script reads at most 2.21 ns (hclk in shift), 2.11 ns for
dec_clk in shift and 1.93 ns in func, and 0.185 ns of skew. The
scan-definition figure of the scan check stays open for the reason given
in ``signoff/pending``.
