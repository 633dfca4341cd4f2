Layout on the registered AHB ready
==================================

The second layout ran the flow of commit 969cee7 on the RTL of commit
97301bb, in which ``ahb_hreadyout`` is registered. With the reset path
gone every mode met setup from placement on.

=====================  ==========  ==========  ============  =====================
stage                  WNS (ns)    TNS (ns)    hold (ns)     other
=====================  ==========  ==========  ============  =====================
placement              0.48        0
clock trees            1.15        0           0.05
global route           1.18        0           0.05          overflow 5 tracks
detailed route                                               0 router violations
=====================  ==========  ==========  ============  =====================

Design area after routing was 2,321,731 um2, 54% of the core. The worst
setup path is the soft-buffer read into ``u_sbuf.u_arbiter.bank_rdata``.

Own checks
----------

The scan shift simulation passed: all eight chains shift from
``scan_in`` to ``scan_out`` after 1,697 or 1,698 cycles. The clock tree
check failed on ``dec_clk``::

    FAIL  clock-insertion-dec_clk  2.870 ns at slow in shift (scan_clk, extracted) against 2.7
    FAIL  clock-skew-dec_clk  0.645 ns at slow in func (dec_clk, extracted) against 0.6

The check extracts the layout with the kit's ``ihp-sg13g2.max.magic.rules``.
We extracted the same layout with ``IHP_rcx_patterns.rules``, which
sign-off uses with its capacitance scaled by 1.12 at the slow corner, and
fed the scaled file to the same arrival script. The wire capacitance of
the first extraction is 2.8 times the second (median over 65,985 nets,
1.4 to 3.8), and with the second the tree meets both targets:

=====================  ================  =================
dec_clk at slow        magic max rules   pattern rules x1.12
=====================  ================  =================
insertion, func (ns)   2.745             1.906
insertion, shift (ns)  2.870             1.924
skew (ns)              0.645             0.316
=====================  ================  =================

The first layout's sign-off run, whose extraction is the second kind,
read a dec_clk arrival of 1.80 ns and 0.15 ns of clock skew. The figures
of the clock tree check are therefore far above what sign-off sees. The
extraction of that check is not part of the flow and stays as it is
here.

Both extractions put the latest registers in band S, on a branch that
runs from the root up to the middle of the die and back down, over nets
of 0.37 to 0.49 pF, to ``sg13g2_inv_2`` leaves with 0.27 to 0.31 ns of
slew.

The layout also showed a scan wire from ``bank_rdata[48]`` to the next
chain cell above CHK0 with 0.55 pF and 3.43 ns of slew in the first
extraction. Repair had sized it from placement estimates, and the global
route led it round the macro stack.

Fixes for the next run
----------------------

* Skew bound of the tree builder 0.15 ns in place of 0.3, and slew aim
  0.15 ns in place of 0.25, for more margin on both targets.
* Repair of slew and load after global routing, from the global routes.
* A tenth of each slew and load limit kept in hand by both repairs.

The results are in ``layout-3.rst``.
