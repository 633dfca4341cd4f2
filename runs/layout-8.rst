Full sign-off with every layout check passing
=============================================

``make -k test`` and then ``make -k signoff SIGNOFF_FLAGS=--record`` ran
on a clean export of commit 41a16ad, whose flow is that of ``layout-7``
with the port buffers of the ECO stage. The test target passed, the
global route ended with no overflow, and the ECO stage buffered
``dec_rst_n`` again and added 278 hold buffers.

Sign-off passed 26 checks: lock, design, size, structure, equiv,
crossings, antenna, bench, coverage, grid, placement, lvs, parasitics,
electrical, corners, slack (57 of 57), routing, constrained, clocks,
exceptions, sdc, macros, power, gatesim, ir and drc. The figures went to
``runs/signoff.csv``.

=================================  ===========================================
figure                             value
=================================  ===========================================
setup slack, worst mode and corner 1.099 ns
hold slack, worst mode and corner  0.068 ns
clock latency, skew                2.09 ns, 0.26 ns
clock slew at typical              88.0 ps
port skew                          0.181 ns
power, static drop                 86.7 mW, 0.24%
router and DRC violations          0 and 0
cell area                          1,407,047 um2 (54.4% with the macros)
=================================  ===========================================

It failed ``rtl`` and ``mutants``, both on the RTL as Yosys reads it::

    fail registers: 64 of 13752 registers' next states differ from the RTL: u_rx.line_erase[0], ...
    error run: with no mutant on, run test=workload of madura_ldec_tb does not pass on the RTL as Yosys reads it

All 64 registers lie in the receive unit, while the equivalence job
proved the netlist against the synthesis reference. The cause was a
variable part-select in ``madura_rx.sv`` that Yosys reads as a shift by a
negative offset, which commit 4673f53 replaced. The two throughput goals
stay open at 8 lanes.

Of the own checks the scan shift, OCC, unknown-output and floorplan
checks passed. The clock tree check still extracted with the kit's Magic
rules and read 2.912 ns of dec_clk insertion in shift. It has since taken
the sign-off's rules (commit 2810d42). The scan-definition figure stays
open as ``signoff/pending`` says.
