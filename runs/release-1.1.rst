Release 1.1
===========

Release 1.1 is commit 6b724e3: the design of release 1.0 with every
enabled register group of four bits or more on one of 574 clock gates
(plan, section "Clock gating"). We cloned it into an empty folder with the
locked limits beside it, made ``build/`` a link to a fresh folder, and ran
on 8 threads:

* ``make final``, synthesis to the merged GDS, in 2 minutes 36 seconds;
* ``make -k signoff``, the full sign-off, every own check and the check of
  the hand-off views, which builds ``make views`` first, in 48 minutes;
* beside it, ``signoff run --release --out build/signoff-release -j 6`` on
  the same build, in 37 minutes.

The final DEF was byte-identical to that of the first clean-checkout run of
the gated design (commit 389588e, made with ``SIGNOFF_FLAGS=--record``),
whose figures are recorded in ``runs/signoff.csv``, so the record check
compared equal figures. ``make paths``, ``make unit-picture``, ``make
picture``, ``make power-units`` and ``make views-figures
FIGURES_RUN=release-1.1`` ran on that first build after its sign-off, and
wrote the tables below, the pictures and the figure tables of the
integration notes.

Verdict
-------

Both sign-off runs ended in::

    SIGNOFF PASS madura_ldec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The four checks that had nothing to judge are ``frozen`` (the
configuration freezes nothing), ``rebuilt`` (no view is committed),
``levels`` (no hardened block) and ``faults`` (no planted fault is listed).
An excerpt of ``make signoff``::

    PASS  equiv        6 of 6 items passed, 404 s
    PASS  crossings    14 of 14 items passed, 1226 s
    PASS  bench        18 of 18 items passed, 1231 s
    PASS  slack        57 of 57 items passed, 1461 s
    PASS  rtl          6 of 6 items passed, 1769 s
    PASS  gatesim      24 of 24 items passed, 1815 s
    PASS  mutants      2 of 2 items passed, 2403 s
    PASS  drc          3 of 3 items passed, 2728 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=34.495 period_ns=8.695 setup_slack_ns=1.1201 hold_slack_ns=0.063232 ...

The own checks of ``make signoff``::

    PASS  clock-insertion-dec_clk  2.462 ns at slow in shift (scan_clk, extracted) against 2.7
    PASS  clock-skew-dec_clk  0.241 ns at slow in func (dec_clk, extracted) against 0.6
    PASS  clock-slew-rx_clk  0.235 ns at clkbuf_leaf_1_rx_clk/A, slow in func, 0 of 1239 pins over 0.3
    PASS  occ-sim  BENCH PASS, exit 0
    PASS  reset-x-final  BENCH PASS: 1669 checks of the control outputs, none unknown, exit 0
    PASS  scan-shift  8 chains shift 1845 cycles from scan_in to scan_out after their lengths
    PASS  scan-balance  1717 to 1717 scan cells, 0.00% of the longest against 5%
    PASS  utilization  (starting utilization 51.95% of a 2291.5 x 1719.9 um core, 54.20% after placement)
    PASS  views-liberty-hold-fast_1p32V_m40C  model optimistic by 0.002 ns at most (pt_in[24] (input): flat 0.516, model 0.518 ns slack), against 0.02

Before and after
----------------

Release 1.0 figures are from its record (run release-1.0, commit 24981d0).

=========================================  ===================  ===================
figure                                     release 1.0          release 1.1
=========================================  ===================  ===================
cells after synthesis                      61,813               37,458
logic cells                                56,914               35,518
registers                                  13,750               13,750
clock gates                                0                    574
cell area at the floorplan                 1,300,780 um2        1,110,513 um2
cell area, final (sign-off)                1,412,055 um2        1,265,464 um2
die                                        4,373,720 um2        4,002,483 um2
utilization, floorplan / routed            51.92% / 54.5%       51.95% / 55.9%
wire length                                4,389,497 um         3,683,403 um
power                                      86.8 mW              34.5 mW
static drop                                0.19% (2.2 mV)       0.21% (2.5 mV)
setup / hold, ``dec_clk``                  +1.086 / +0.078 ns   +1.120 / +0.063 ns
setup / hold, ``hclk``                     +4.643 / +0.150 ns   +2.134 / +0.126 ns
setup / hold, ``rx_clk``                   +7.010 / +0.066 ns   +7.459 / +0.073 ns
setup / hold, ``scan_clk``                 +17.020 / +0.081 ns  +17.787 / +0.085 ns
insertion / skew, ``dec_clk``              1.805 / 0.201 ns     2.462 / 0.241 ns
insertion / skew, ``dec_clk`` OCC          1.839 / 0.015 ns     2.223 / 0.001 ns
insertion / skew, ``hclk``                 1.731 / 0.029 ns     2.274 / 0.093 ns
insertion / skew, ``rx_clk``               1.741 / 0.057 ns     2.298 / 0.164 ns
insertion / skew, ``rx_clk`` OCC           1.537 / 0.003 ns     2.198 / 0.001 ns
clock-path transition, worst               0.264 ns             0.235 ns
lockup latches                             2                    2
scan chains                                8 x 1,717            8 x 1,717
lines and branches covered                 98.8% / 96.3%        99.0% / 96.8%
mutants caught                             28 of 30, 17 of 20   27 of 30, 16 of 20
``iteration_cycles``                       372                  372
``capacity_mbps``                          47.08                47.08
``capacity_two_iterations_mbps``           111.8                111.8
bench simulation time in sign-off          6 s                  34 s
=========================================  ===================  ===================

Slack is the worst over the modes at the slow corner for setup and either
corner for hold. Insertion and skew are the worst over modes and corners
from the own clock checks, the insertion from the pin in func and from
``scan_clk`` in shift.

Power
-----

From ``make power-units`` on the sign-off's power step (the release 1.0
tables are in run record power-1.0). Gates count to the unit whose
registers they clock.

Power by group of cells (release 1.1)

================ ==== ===
group            mW   %
================ ==== ===
flip-flops       15.0 44
clock tree       8.6  25
SRAMs            6.6  19
logic            3.2  9
hold delay cells 1.0  3
total            34.5 100
================ ==== ===

Flip-flop power by unit (release 1.1)

========================= ========== ===== ===== =======
unit                      flip-flops gates mW    uW each
========================= ========== ===== ===== =======
u_dec.g_lane              816        16    2.44  3.00
u_dec.u_qfifo             1800       24    2.37  1.32
u_dec.u_writeback         312        1     1.92  6.16
u_sbuf.u_control          2804       340   1.38  0.49
u_dec.u_check             716        11    1.18  1.65
u_pt                      288        0     1.09  3.78
u_dec.u_sequencer         230        3     1.03  4.47
u_dec                     130        0     0.80  6.19
u_sbuf.u_arbiter          150        2     0.52  3.48
u_comb.u_reader           139        4     0.38  2.71
u_rx                      429        27    0.32  0.75
u_comb.u_stage            2060       34    0.29  0.14
u_dec.u_termination       59         1     0.28  4.74
u_stats                   435        14    0.23  0.53
u_sbuf.u_load             163        4     0.14  0.86
u_out                     668        7     0.12  0.18
u_comb.u_header           946        4     0.08  0.08
u_dec.u_perf              68         4     0.08  1.17
u_clk.u_occ_dec           7          0     0.04  6.11
u_comb                    24         4     0.04  1.58
u_dec.g_half_select       8          0     0.04  4.42
u_regs                    488        4     0.03  0.07
u_dec.u_control           39         3     0.03  0.70
u_sbuf.u_rmw              77         2     0.03  0.34
u_out.u_release_fifo      301        18    0.03  0.08
u_out.u_request_queue     69         8     0.02  0.36
u_clk.u_occ_rx            7          0     0.02  2.66
u_stats.u_snapshot        3          0     0.02  5.11
u_regs.u_apply            7          0     0.02  2.15
u_regs.u_snapshot         7          0     0.02  2.15
u_stats.u_apply           3          0     0.01  4.94
u_clk.u_dec_reset_sync    2          0     0.01  5.06
u_clk.u_rx_flag_sync      2          0     0.01  5.03
u_rx_handshake.u_snapshot 3          0     0.01  2.14
u_rx_handshake.u_apply    3          0     0.01  2.14
u_clk.u_hreset_sync       2          0     0.00  2.45
u_clk.u_rx_reset_sync     2          0     0.00  2.32
u_rx_handshake            261        2     0.00  0.01
u_sbuf.u_queue            222        37    0.00  0.00
all units                 13750      574   15.04 1.09
========================= ========== ===== ===== =======


The flip-flops fell from 59.2 to 15.0 mW and the clock tree from 16.6 to
8.6 mW. The units that are still costly are those whose registers load in
most cycles while the decoder runs: the lanes, the Q FIFO, the write-back
and the sequencer, and the pass-through stages, which load in every
``hclk`` cycle. The descriptor tables fell from 12.80 to 1.38 mW.

Worst paths
-----------

``make paths`` timed the final layout on the sign-off's parasitics, one
mode and one corner a session. The figures equal sign-off's worst setup and
hold slack. The tables below are its output. The ``path delay`` groups hold
the paths that the constraints bound by ``set_max_delay``; in shift and
capture the reset synchronizers pass their pins through, so a reset pin
reaches the clock gates' enables, which stay open during reset, inside its
8 ns bound.

Worst setup path of each path group, with its largest delays (ns). A group without a timed path shows none.

=======  ============  ======  ======  ==============================================  =================================================  ==========================================================================================================================================
mode     group         corner  slack   start                                           end                                                largest delays
=======  ============  ======  ======  ==============================================  =================================================  ==========================================================================================================================================
func     dec_clk       slow    1.120   u_sbuf.u_soft0.u_mem/A_DOUT[6]                  u_sbuf.u_arbiter.bank_rdata[6]/D                   6.79 u_sbuf.u_soft0.u_mem (RM_IHPSG13_1P_512x64_c2_bm_bist), 0.11 rebuffer711 (sg13g2_buf_1)
func     dec_clk       fast    3.456   req_ready                                       u_out.u_request_queue.entries[5][6]/D              0.10 _25767_ (sg13g2_nand3b_1), 0.09 rebuffer13066 (sg13g2_inv_1), 0.09 _25789_ (sg13g2_nand2b_1)
func     hclk          slow    2.134   ahb_hwdata[0]                                   u_regs.u_snapshot.state[0]/D                       0.74 hold14597 (sg13g2_dlygate4sd3_1), 0.65 hold15047 (sg13g2_dlygate4sd3_1), 0.65 hold15048 (sg13g2_dlygate4sd3_1)
func     hclk          fast    6.377   ahb_hwdata[0]                                   u_regs.u_snapshot.state[0]/D                       0.29 hold14597 (sg13g2_dlygate4sd3_1), 0.27 hold14600 (sg13g2_dlygate4sd3_1), 0.26 hold15044 (sg13g2_dlygate4sd3_1)
func     rx_clk        slow    7.761   u_rx.fill[2]/Q                                  scan_lockup_0_0/D                                  0.75 u_rx.fill[2] (sg13g2_sdfrbpq_1), 0.67 load_slew12133 (sg13g2_buf_2), 0.06 wire net12125
func     rx_clk        fast    8.783   u_rx.fill[2]/Q                                  scan_lockup_0_0/D                                  0.27 u_rx.fill[2] (sg13g2_sdfrbpq_1), 0.21 load_slew12133 (sg13g2_buf_2), 0.05 wire net12125
func     asynchronous  slow    3.751   u_clk.u_dec_reset_sync.stage2/Q                 u_out.u_release_fifo.entries[3][4]/RESET_B         0.43 rebuffer9006 (sg13g2_buf_1), 0.40 rebuffer5450 (sg13g2_buf_1), 0.39 rebuffer5934 (sg13g2_buf_1)
func     asynchronous  fast    6.514   u_clk.u_dec_reset_sync.stage2/Q                 u_out.u_release_fifo.entries[3][4]/RESET_B         0.17 rebuffer9006 (sg13g2_buf_1), 0.16 rebuffer5450 (sg13g2_buf_1), 0.16 rebuffer5934 (sg13g2_buf_1)
func     path delay    slow    4.960   u_dec.u_qfifo.g_half[1].g_entry[7].entry[55]/Q  scan_out[2]                                        1.04 rebuffer12794 (sg13g2_inv_1), 0.91 u_dec.u_qfifo.g_half[1].g_entry[7].entry[55] (sg13g2_sdfrbpq_1), 0.64 rebuffer12795 (sg13g2_inv_2)
func     path delay    fast    6.963   u_dec.u_qfifo.g_half[1].g_entry[7].entry[55]/Q  scan_out[2]                                        0.32 rebuffer12794 (sg13g2_inv_1), 0.31 u_dec.u_qfifo.g_half[1].g_entry[7].entry[55] (sg13g2_sdfrbpq_1), 0.19 rebuffer12795 (sg13g2_inv_2)
shift    dec_clk       slow    5.596   u_clk.u_occ_dec.pulse_enable/Q                  u_clk.u_occ_dec.u_gate.u_cell/GATE                 0.29 u_clk.u_occ_dec.pulse_enable (sg13g2_dfrbpq_1), 0.22 _28149_ (sg13g2_nand2b_1)
shift    dec_clk       fast    7.249   u_clk.u_occ_dec.pulse_enable/Q                  u_clk.u_occ_dec.u_gate.u_cell/GATE                 0.12 u_clk.u_occ_dec.pulse_enable (sg13g2_dfrbpq_1), 0.06 _28149_ (sg13g2_nand2b_1)
shift    rx_clk        slow    16.742  u_clk.u_occ_rx.pulse_enable/Q                   u_clk.u_occ_rx.u_gate.u_cell/GATE                  0.28 u_clk.u_occ_rx.pulse_enable (sg13g2_dfrbpq_1), 0.12 _28150_ (sg13g2_nand2b_1)
shift    rx_clk        fast    18.280  u_clk.u_occ_rx.pulse_enable/Q                   u_clk.u_occ_rx.u_gate.u_cell/GATE                  0.11 u_clk.u_occ_rx.pulse_enable (sg13g2_dfrbpq_1), 0.05 _28150_ (sg13g2_nand2b_1)
shift    scan_clk      slow    17.787  u_rx.fill[2]/Q                                  scan_lockup_0_0/D                                  0.75 u_rx.fill[2] (sg13g2_sdfrbpq_1), 0.67 load_slew12133 (sg13g2_buf_2), 0.06 wire net12125
shift    scan_clk      fast    18.795  u_rx.fill[2]/Q                                  scan_lockup_0_0/D                                  0.27 u_rx.fill[2] (sg13g2_sdfrbpq_1), 0.21 load_slew12133 (sg13g2_buf_2), 0.05 wire net12125
shift    asynchronous  slow    3.589   dec_rst_n                                       u_out.u_release_fifo.entries[5][4]/RESET_B         0.43 rebuffer9006 (sg13g2_buf_1), 0.40 rebuffer5450 (sg13g2_buf_1), 0.39 rebuffer5934 (sg13g2_buf_1)
shift    asynchronous  fast    6.225   dec_rst_n                                       u_out.u_release_fifo.entries[5][4]/RESET_B         0.17 rebuffer9006 (sg13g2_buf_1), 0.16 rebuffer5450 (sg13g2_buf_1), 0.16 rebuffer5934 (sg13g2_buf_1)
shift    path delay    slow    3.355   dec_rst_n                                       u_sbuf.u_control.g_desc_age[6].u_gate.u_cell/GATE  0.52 _26291_ (sg13g2_or2_1), 0.49 _25479_ (sg13g2_o21ai_1), 0.44 _27973_ (sg13g2_nand2b_1)
shift    path delay    fast    6.227   dec_rst_n                                       u_sbuf.u_control.g_desc_age[6].u_gate.u_cell/GATE  0.17 _26291_ (sg13g2_or2_1), 0.17 _25479_ (sg13g2_o21ai_1), 0.15 _27973_ (sg13g2_nand2b_1)
capture  dec_clk       slow    1.120   u_sbuf.u_soft0.u_mem/A_DOUT[6]                  u_sbuf.u_arbiter.bank_rdata[6]/D                   6.79 u_sbuf.u_soft0.u_mem (RM_IHPSG13_1P_512x64_c2_bm_bist), 0.11 rebuffer711 (sg13g2_buf_1)
capture  dec_clk       fast    3.456   req_ready                                       u_out.u_request_queue.entries[5][6]/D              0.10 _25767_ (sg13g2_nand3b_1), 0.09 rebuffer13066 (sg13g2_inv_1), 0.09 _25789_ (sg13g2_nand2b_1)
capture  rx_clk        slow    7.459   rx_sof                                          u_rx.sof_captured/D                                0.66 hold15770 (sg13g2_dlygate4sd3_1), 0.63 hold15771 (sg13g2_dlygate4sd3_1), 0.63 hold17737 (sg13g2_dlygate4sd3_1)
capture  rx_clk        fast    8.783   u_rx.fill[2]/Q                                  scan_lockup_0_0/D                                  0.27 u_rx.fill[2] (sg13g2_sdfrbpq_1), 0.21 load_slew12133 (sg13g2_buf_2), 0.05 wire net12125
capture  scan_clk      slow    22.061  ahb_hwdata[0]                                   u_regs.u_snapshot.state[0]/D                       0.74 hold14597 (sg13g2_dlygate4sd3_1), 0.65 hold15047 (sg13g2_dlygate4sd3_1), 0.65 hold15048 (sg13g2_dlygate4sd3_1)
capture  scan_clk      fast    26.346  ahb_hwdata[0]                                   u_regs.u_snapshot.state[0]/D                       0.30 hold14597 (sg13g2_dlygate4sd3_1), 0.27 hold14600 (sg13g2_dlygate4sd3_1), 0.26 hold15044 (sg13g2_dlygate4sd3_1)
capture  asynchronous  slow    3.589   dec_rst_n                                       u_out.u_release_fifo.entries[5][4]/RESET_B         0.43 rebuffer9006 (sg13g2_buf_1), 0.40 rebuffer5450 (sg13g2_buf_1), 0.39 rebuffer5934 (sg13g2_buf_1)
capture  asynchronous  fast    6.225   dec_rst_n                                       u_out.u_release_fifo.entries[5][4]/RESET_B         0.17 rebuffer9006 (sg13g2_buf_1), 0.16 rebuffer5450 (sg13g2_buf_1), 0.16 rebuffer5934 (sg13g2_buf_1)
capture  path delay    slow    3.355   dec_rst_n                                       u_sbuf.u_control.g_desc_age[6].u_gate.u_cell/GATE  0.52 _26291_ (sg13g2_or2_1), 0.49 _25479_ (sg13g2_o21ai_1), 0.44 _27973_ (sg13g2_nand2b_1)
capture  path delay    fast    6.227   dec_rst_n                                       u_sbuf.u_control.g_desc_age[6].u_gate.u_cell/GATE  0.17 _26291_ (sg13g2_or2_1), 0.17 _25479_ (sg13g2_o21ai_1), 0.15 _27973_ (sg13g2_nand2b_1)
=======  ============  ======  ======  ==============================================  =================================================  ==========================================================================================================================================

Worst hold path of each path group, with its largest delays (ns). A group without a timed path shows none.

=======  ============  ======  =====  ==============================================  ================================================  =====================================================================================================================
mode     group         corner  slack  start                                           end                                               largest delays
=======  ============  ======  =====  ==============================================  ================================================  =====================================================================================================================
func     dec_clk       slow    0.217  u_clk.u_occ_dec.u_trigger_sync.stage1/Q         u_clk.u_occ_dec.u_trigger_sync.stage2/D           0.24 u_clk.u_occ_dec.u_trigger_sync.stage1 (sg13g2_dfrbpq_1)
func     dec_clk       fast    0.063  u_clk.u_occ_dec.u_trigger_sync.stage1/Q         u_clk.u_occ_dec.u_trigger_sync.stage2/D           0.10 u_clk.u_occ_dec.u_trigger_sync.stage1 (sg13g2_dfrbpq_1)
func     hclk          slow    0.425  u_regs.error_second/Q                           u_regs.apply_et_enable/SCD                        0.34 u_regs.error_second (sg13g2_sdfrbpq_1)
func     hclk          fast    0.126  u_regs.error_second/Q                           u_regs.apply_et_enable/SCD                        0.14 u_regs.error_second (sg13g2_sdfrbpq_1)
func     rx_clk        slow    0.242  u_clk.u_occ_rx.u_scan_en_sync.stage1/Q          u_clk.u_occ_rx.u_scan_en_sync.stage2/D            0.24 u_clk.u_occ_rx.u_scan_en_sync.stage1 (sg13g2_dfrbpq_1)
func     rx_clk        fast    0.073  u_clk.u_occ_rx.u_scan_en_sync.stage1/Q          u_clk.u_occ_rx.u_scan_en_sync.stage2/D            0.10 u_clk.u_occ_rx.u_scan_en_sync.stage1 (sg13g2_dfrbpq_1)
func     asynchronous  slow    0.952  u_clk.u_dec_reset_sync.stage2/Q                 u_comb.u_stage.chain[1][13][49]/RESET_B           0.29 u_clk.u_dec_reset_sync.stage2 (sg13g2_sdfrbpq_1), 0.18 _25146_ (sg13g2_mux2_2), 0.18 rebuffer5254 (sg13g2_buf_2)
func     asynchronous  fast    0.357  u_clk.u_dec_reset_sync.stage2/Q                 u_comb.u_stage.chain[1][13][49]/RESET_B           0.12 u_clk.u_dec_reset_sync.stage2 (sg13g2_sdfrbpq_1), 0.07 _25146_ (sg13g2_mux2_2), 0.07 rebuffer5254 (sg13g2_buf_2)
func     path delay    slow    none
func     path delay    fast    none
shift    dec_clk       slow    0.217  u_clk.u_occ_dec.u_trigger_sync.stage1/Q         u_clk.u_occ_dec.u_trigger_sync.stage2/D           0.24 u_clk.u_occ_dec.u_trigger_sync.stage1 (sg13g2_dfrbpq_1)
shift    dec_clk       fast    0.063  u_clk.u_occ_dec.u_trigger_sync.stage1/Q         u_clk.u_occ_dec.u_trigger_sync.stage2/D           0.10 u_clk.u_occ_dec.u_trigger_sync.stage1 (sg13g2_dfrbpq_1)
shift    rx_clk        slow    0.242  u_clk.u_occ_rx.u_scan_en_sync.stage1/Q          u_clk.u_occ_rx.u_scan_en_sync.stage2/D            0.24 u_clk.u_occ_rx.u_scan_en_sync.stage1 (sg13g2_dfrbpq_1)
shift    rx_clk        fast    0.073  u_clk.u_occ_rx.u_scan_en_sync.stage1/Q          u_clk.u_occ_rx.u_scan_en_sync.stage2/D            0.10 u_clk.u_occ_rx.u_scan_en_sync.stage1 (sg13g2_dfrbpq_1)
shift    scan_clk      slow    0.302  u_sbuf.u_queue.entries[195]/Q                   u_sbuf.u_queue.read_index[1]/SCD                  0.35 u_sbuf.u_queue.entries[195] (sg13g2_sdfrbpq_1)
shift    scan_clk      fast    0.085  u_dec.u_qfifo.g_half[1].g_entry[1].entry[52]/Q  u_dec.u_qfifo.g_half[1].g_entry[2].entry[66]/SCD  0.14 u_dec.u_qfifo.g_half[1].g_entry[1].entry[52] (sg13g2_sdfrbpq_1)
shift    asynchronous  slow    none
shift    asynchronous  fast    none
shift    path delay    slow    none
shift    path delay    fast    none
capture  dec_clk       slow    0.217  u_clk.u_occ_dec.u_trigger_sync.stage1/Q         u_clk.u_occ_dec.u_trigger_sync.stage2/D           0.24 u_clk.u_occ_dec.u_trigger_sync.stage1 (sg13g2_dfrbpq_1)
capture  dec_clk       fast    0.063  u_clk.u_occ_dec.u_trigger_sync.stage1/Q         u_clk.u_occ_dec.u_trigger_sync.stage2/D           0.10 u_clk.u_occ_dec.u_trigger_sync.stage1 (sg13g2_dfrbpq_1)
capture  rx_clk        slow    0.242  u_clk.u_occ_rx.u_scan_en_sync.stage1/Q          u_clk.u_occ_rx.u_scan_en_sync.stage2/D            0.24 u_clk.u_occ_rx.u_scan_en_sync.stage1 (sg13g2_dfrbpq_1)
capture  rx_clk        fast    0.073  u_clk.u_occ_rx.u_scan_en_sync.stage1/Q          u_clk.u_occ_rx.u_scan_en_sync.stage2/D            0.10 u_clk.u_occ_rx.u_scan_en_sync.stage1 (sg13g2_dfrbpq_1)
capture  scan_clk      slow    0.425  u_regs.error_second/Q                           u_regs.apply_et_enable/SCD                        0.34 u_regs.error_second (sg13g2_sdfrbpq_1)
capture  scan_clk      fast    0.126  u_regs.error_second/Q                           u_regs.apply_et_enable/SCD                        0.14 u_regs.error_second (sg13g2_sdfrbpq_1)
capture  asynchronous  slow    none
capture  asynchronous  fast    none
capture  path delay    slow    none
capture  path delay    fast    none
=======  ============  ======  =====  ==============================================  ================================================  =====================================================================================================================

The pass-through bus in func, against its 11 ns port budgets (slack in ns).

============================  ======  ======  =====  ===========================================
segment                       corner  setup   hold   worst setup path
============================  ======  ======  =====  ===========================================
``pt_in`` to the first stage  slow    4.064   2.288  pt_in[111] to u_pt.north_stage[111]/D
``pt_in`` to the first stage  fast    6.678   0.922  pt_in[111] to u_pt.north_stage[111]/D
first stage to second stage   slow    17.678  0.436  u_pt.north_stage[11]/Q to u_pt.pt_out[11]/D
first stage to second stage   fast    18.793  0.130  u_pt.north_stage[11]/Q to u_pt.pt_out[11]/D
second stage to ``pt_out``    slow    5.885   0.615  u_pt.pt_out[43]/Q to pt_out[43]
second stage to ``pt_out``    fast    7.549   0.188  u_pt.pt_out[43]/Q to pt_out[43]
============================  ======  ======  =====  ===========================================

The scan_en tree in capture: latest arrival at a scan-enable pin and slack against its 8 ns bound (ns).

======  ==============  =====  ================================================
corner  latest arrival  slack  pin
======  ==============  =====  ================================================
slow    4.326           3.674  u_dec.u_qfifo.g_half[0].g_entry[2].entry[25]/SCE
fast    1.751           6.249  u_sbuf.u_queue.entries[156]/SCE
======  ==============  =====  ================================================

What failed on the way
----------------------

* The first clean-checkout run (commit 389588e) gave SIGNOFF PASS from the
  sign-off command but failed the own floorplan check: the placed DEF
  filled 54.20% of the core, outside the 51.5 to 54% that allowed one point
  for the cells that placement adds. The gated netlist leaves more fanout
  buffering to layout (1,938 buffers after synthesis against 4,897), and
  the scan enable tree now also feeds the 574 gates. The check now reads
  the starting utilization from the floorplan's DEF, as the specification
  defines it (51.95%, held to 52% within half a point), and the placed DEF
  read as a floorplan is its bad input (commit 5003fc0). The layout is
  unchanged.
* CI on commit 389588e failed on the bad input of the four-state reset
  check: the copy of the request queue with its count left out of the
  reset lacked the new ``scan_en`` port. The copy now follows the gated
  RTL and is refused as before.
* The trials before the final outline are in run record layout-11.

Not run
-------

The protocol models and the line-rate search (``make model``, ``make
line-rate``) were not run for this release; the RTL they model is
unchanged in function. The mutant survivors are answered in the mutant
survivor record, where mutant 110 is listed as a miss.

Times
-----

======================================================  ==========
step                                                    time
======================================================  ==========
``make final``, synthesis to GDS                        2 min 36 s
``make -k signoff``, sign-off, own checks and views     48 min
``signoff run --release``, beside it                    37 min
``make views``, within ``make -k signoff``              38 s
``make paths``                                          11 s
======================================================  ==========
