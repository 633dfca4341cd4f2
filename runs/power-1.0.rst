Power of release 1.0
====================

Release 1.0 (commit 24981d0) uses 86.8 mW in sign-off's power step, on the
activity of the bench's workload run at the typical corner. We grouped the
step's per-instance table (``power/instances.tsv`` of the release build)
with ``scripts/power_units.py``, which wrote both tables below. Names
that start with ``clkbuf``, the clocking unit and clock gates count as the
clock tree, and names that start with ``hold`` as hold delay cells.

==================== ======= ====
group                mW      %
==================== ======= ====
flip-flops           59.2    68
clock tree           16.6    19
SRAMs                6.6     8
logic                3.7     4
hold delay cells     0.8     1
total                86.8    100
==================== ======= ====

Nearly all of it is clock power. No register is clock-gated, so every
flip-flop's clock pin toggles at its clock's full rate whether it loads or
not: a dec_clk flip-flop takes about 4.5 uW and an hclk or rx_clk one about
2.2 uW, almost all of it internal power at the clock pin. The synthesized
netlist holds 13,750 flip-flops, 15,323 ``sg13g2_a22oi_1`` and 12,846
``sg13g2_inv_1``, nearly all of them the feedback hold multiplexers of
enabled registers, about half of its 56,914 logic cells.

======================== ========== ======= ========
unit                     flip-flops mW      uW each
======================== ========== ======= ========
u_sbuf.u_control         2,804      12.80   4.56
u_comb.u_stage           2,060      8.63    4.19
u_dec.u_qfifo            1,800      7.28    4.04
u_comb.u_header          946        4.53    4.78
u_dec.g_lane (8 lanes)   816        4.04    4.95
u_out                    668        3.23    4.84
u_dec.u_check            716        3.00    4.19
u_stats                  435        2.10    4.83
u_dec.u_writeback        312        1.95    6.25
u_out.u_release_fifo     301        1.47    4.88
u_dec.u_sequencer        230        1.14    4.95
u_pt                     288        1.11    3.85
u_regs                   488        1.05    2.15
u_sbuf.u_queue           222        0.99    4.45
u_rx                     429        0.93    2.17
other units              1,235      4.91
all units                13,750     59.16   4.30
======================== ========== ======= ========

The descriptor tables of the soft-buffer control, the combiner stage, the
Q FIFO, the output unit with its two queues, the combiner header, the
check-message unit and the statistics counters hold 9,799 flip-flops and
43.4 mW. Each of them
loads a few words at a time under a write enable and holds the rest.

Decision
--------

Release 1.1 gates the clock of every register group of four bits or more
that loads under one enable, through a latch-based gate with a scan enable
(``sg13g2_slgcp_1``), and drops its hold multiplexer. This removes the
clock pin power of idle registers, the toggling of the leaf buffers below
a closed gate, and up to 12,846 hold multiplexers. The specification's
power goal of at most 55 mW is measured on the same workload run. The
gated groups and the tree and scan rules are in the plan, section "Clock
gating".
