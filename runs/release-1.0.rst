Release 1.0
===========

Release 1.0 is commit 24981d0. We cloned it into an empty folder with the
locked limits beside it, made ``build/`` a link to a fresh folder, and ran
on 8 threads:

* ``make final``, synthesis to the merged GDS, in 4 minutes 13 seconds;
* ``make -k signoff``, the full sign-off, every own check and the check of
  the hand-off views, which builds ``make views`` first, in 65 minutes;
* beside it, ``signoff run --release --out build/signoff-release -j 6`` on
  the same build, in 43 minutes;
* afterwards ``make paths`` (about a minute), ``make unit-picture`` and
  ``make picture`` (seconds each) and ``make views-figures
  FIGURES_RUN=release-1.0``, which wrote the figure tables of the
  integration notes.

The final DEF was identical to that of layout-10, whose figures are
recorded in ``runs/signoff.csv``, so the record check compared equal
figures.

Verdict
-------

Both sign-off runs ended in::

    SIGNOFF PASS madura_ldec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The four checks that had nothing to judge are ``frozen`` (the
configuration freezes nothing), ``rebuilt`` (no view is committed),
``levels`` (no hardened block) and ``faults`` (no planted fault is listed).
An excerpt of the release run::

    PASS  equiv        6 of 6 items passed, 551 s
    PASS  crossings    14 of 14 items passed, 654 s
    PASS  bench        18 of 18 items passed, 1905 s
    PASS  lvs          13 of 13 items passed, 1935 s
    PASS  slack        57 of 57 items passed, 2018 s
    PASS  gatesim      24 of 24 items passed, 2175 s
    PASS  drc          3 of 3 items passed, 2207 s
    PASS  rtl          6 of 6 items passed, 2215 s
    PASS  clocks       27 of 27 items passed, 2424 s
    PASS  mutants      2 of 2 items passed, 2546 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The own checks of ``make signoff``::

    PASS  clock-insertion-dec_clk-pin  1.839 ns at slow in func (dec_clk, extracted) against 2.7
    PASS  clock-skew-dec_clk  0.201 ns at slow in func (dec_clk, extracted) against 0.6
    PASS  clock-slew-rx_clk  0.264 ns at clkbuf_leaf_2_rx_clk/A, slow in func, 0 of 989 pins over 0.3
    PASS  occ-sim  BENCH PASS, exit 0
    PASS  reset-x-final  BENCH PASS: 1669 checks of the control outputs, none unknown, exit 0
    PASS  scan-shift  8 chains shift 1845 cycles from scan_in to scan_out after their lengths
    PASS  scan-balance  1717 to 1717 scan cells, 0.00% of the longest against 5%
    PASS  utilization
    PASS  views-lef-obstructions  layers Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1: Metal1 to Metal5 closed, TopMetal1 along the grid, TopMeta
    PASS  views-liberty-hold-slow_1p08V_125C  model optimistic by 0.006 ns at most (req_ready (input): flat -1.082, model -1.077 ns slack), against 0.

Figures
-------

=====================================  =====================================
figure                                 value
=====================================  =====================================
setup slack, worst mode and corner     1.087 ns (func and capture, slow)
hold slack, worst mode and corner      0.066 ns (``rx_clk``, fast)
clock latency, skew (sign-off)         1.742 ns, 0.171 ns
port skew                              0.089 ns
power, static drop                     86.8 mW, 0.19% (2.2 mV)
cells after synthesis                  61,813 (56,914 logic cells)
die, core                              4,373,720 um2, 4,309,635 um2
utilization                            51.92% at the floorplan, 54.5% routed
wire length                            4,389,497 um
lines and branches covered             98.8%, 96.3%
mutants caught                         28 of 30, 17 of 20
two-iteration capacity (line_rate)     111.8 Mb/s
iteration, five-iteration capacity     372 cycles, 47.08 Mb/s
=====================================  =====================================

Worst paths
-----------

``make paths`` timed the final layout on the sign-off's parasitics, one
mode and one corner a session. The figures equal sign-off's worst setup and
hold slack. The tables below are its output.

Worst setup path of each path group, with its largest delays (ns). A group without a timed path shows none.

=======  ============  ======  ======  =====================================  =======================================  ==========================================================================================================================
mode     group         corner  slack   start                                  end                                      largest delays
=======  ============  ======  ======  =====================================  =======================================  ==========================================================================================================================
func     dec_clk       slow    1.086   u_rxbuf.u_mem/B_DOUT[30]               u_comb.u_reader.pin_word[30]/D           6.93 u_rxbuf.u_mem (RM_IHPSG13_2P_512x32_c2_bm_bist)
func     dec_clk       fast    3.456   req_ready                              u_out.u_request_queue.entries[6][0]/D    0.09 remap17621 (sg13g2_nor2_1), 0.09 _068646_ (sg13g2_nand2b_1), 0.09 rebuffer16092 (sg13g2_buf_1)
func     hclk          slow    4.643   ahb_hwdata[2]                          u_regs.apply_fade_min[0]/D               0.89 hold18222 (sg13g2_dlygate4sd3_1), 0.65 hold18223 (sg13g2_dlygate4sd3_1), 0.63 hold18351 (sg13g2_dlygate4sd3_1)
func     hclk          fast    7.246   pt_in[7]                               u_pt.north_stage[7]/D                    0.37 hold18248 (sg13g2_dlygate4sd3_1), 0.26 hold18249 (sg13g2_dlygate4sd3_1), 0.22 input12212 (sg13g2_buf_2)
func     rx_clk        slow    7.010   u_rx_handshake.hist_held[61]/Q         scan_lockup_0_0/D                        0.85 rebuffer15660 (sg13g2_inv_1), 0.66 rebuffer15659 (sg13g2_inv_2), 0.64 u_rx_handshake.hist_held[61] (sg13g2_sdfrbpq_1)
func     rx_clk        fast    8.518   u_rx_handshake.hist_held[61]/Q         scan_lockup_0_0/D                        0.28 rebuffer15660 (sg13g2_inv_1), 0.24 u_rx_handshake.hist_held[61] (sg13g2_sdfrbpq_1), 0.18 rebuffer15659 (sg13g2_inv_2)
func     asynchronous  slow    3.734   u_clk.u_dec_reset_sync.stage2/Q        u_dec.u_qfifo.entries[1][10][1]/RESET_B  0.42 rebuffer8238 (sg13g2_buf_1), 0.37 rebuffer7452 (sg13g2_buf_1), 0.36 u_clk.u_dec_reset_sync.stage2 (sg13g2_sdfrbpq_1)
func     asynchronous  fast    6.507   u_clk.u_dec_reset_sync.stage2/Q        u_dec.u_qfifo.entries[1][10][1]/RESET_B  0.17 rebuffer8238 (sg13g2_buf_1), 0.15 u_clk.u_dec_reset_sync.stage2 (sg13g2_sdfrbpq_1), 0.14 rebuffer7452 (sg13g2_buf_1)
func     path delay    slow    5.062   u_dec.g_lane[0].u_lane.magnitude[2]/Q  scan_out[1]                              0.78 rebuffer15764 (sg13g2_inv_2), 0.69 _054229_ (sg13g2_inv_1), 0.67 load_slew14828 (sg13g2_buf_1)
func     path delay    fast    6.980   u_dec.g_lane[0].u_lane.magnitude[2]/Q  scan_out[1]                              0.23 rebuffer15764 (sg13g2_inv_2), 0.22 load_slew14828 (sg13g2_buf_1), 0.22 _054229_ (sg13g2_inv_1)
shift    dec_clk       slow    6.047   u_clk.u_occ_dec.pulse_enable/Q         u_clk.u_occ_dec.u_gate.u_cell/GATE       0.30 u_clk.u_occ_dec.pulse_enable (sg13g2_dfrbpq_1), 0.11 _056178_ (sg13g2_nand2b_1)
shift    dec_clk       fast    7.411   u_clk.u_occ_dec.pulse_enable/Q         u_clk.u_occ_dec.u_gate.u_cell/GATE       0.12 u_clk.u_occ_dec.pulse_enable (sg13g2_dfrbpq_1), 0.05 _056178_ (sg13g2_nand2b_1)
shift    rx_clk        slow    17.387  u_clk.u_occ_rx.pulse_enable/Q          u_clk.u_occ_rx.u_gate.u_cell/GATE        0.27 u_clk.u_occ_rx.pulse_enable (sg13g2_dfrbpq_1), 0.11 _056179_ (sg13g2_nand2b_1)
shift    rx_clk        fast    18.554  u_clk.u_occ_rx.pulse_enable/Q          u_clk.u_occ_rx.u_gate.u_cell/GATE        0.11 u_clk.u_occ_rx.pulse_enable (sg13g2_dfrbpq_1), 0.04 _056179_ (sg13g2_nand2b_1)
shift    scan_clk      slow    17.020  u_rx_handshake.hist_held[61]/Q         scan_lockup_0_0/D                        0.85 rebuffer15660 (sg13g2_inv_1), 0.66 rebuffer15659 (sg13g2_inv_2), 0.64 u_rx_handshake.hist_held[61] (sg13g2_sdfrbpq_1)
shift    scan_clk      fast    18.525  u_rx_handshake.hist_held[61]/Q         scan_lockup_0_0/D                        0.28 rebuffer15660 (sg13g2_inv_1), 0.24 u_rx_handshake.hist_held[61] (sg13g2_sdfrbpq_1), 0.19 rebuffer15659 (sg13g2_inv_2)
shift    asynchronous  slow    3.605   dec_rst_n                              u_dec.u_qfifo.entries[1][10][1]/RESET_B  0.42 rebuffer8238 (sg13g2_buf_1), 0.37 rebuffer7452 (sg13g2_buf_1), 0.31 rebuffer8827 (sg13g2_buf_2)
shift    asynchronous  fast    6.215   dec_rst_n                              u_dec.u_qfifo.entries[1][8][14]/RESET_B  0.16 rebuffer8238 (sg13g2_buf_1), 0.15 rebuffer7452 (sg13g2_buf_1), 0.11 rebuffer8827 (sg13g2_buf_2)
shift    path delay    slow    6.799   rx_rst_n                               u_comb.u_reader.flag_late/D              0.19 _066767_ (sg13g2_mux2_1), 0.15 rebuffer546 (sg13g2_buf_8), 0.15 load_slew14440 (sg13g2_buf_8)
shift    path delay    fast    7.503   rx_rst_n                               u_comb.u_reader.flag_late/D              0.08 _066767_ (sg13g2_mux2_1), 0.06 rebuffer546 (sg13g2_buf_8), 0.06 load_slew14440 (sg13g2_buf_8)
capture  dec_clk       slow    1.086   u_rxbuf.u_mem/B_DOUT[30]               u_comb.u_reader.pin_word[30]/D           6.93 u_rxbuf.u_mem (RM_IHPSG13_2P_512x32_c2_bm_bist)
capture  dec_clk       fast    3.456   req_ready                              u_out.u_request_queue.entries[6][0]/D    0.09 remap17621 (sg13g2_nor2_1), 0.09 _068646_ (sg13g2_nand2b_1), 0.09 rebuffer16092 (sg13g2_buf_1)
capture  rx_clk        slow    7.010   u_rx_handshake.hist_held[61]/Q         scan_lockup_0_0/D                        0.85 rebuffer15660 (sg13g2_inv_1), 0.66 rebuffer15659 (sg13g2_inv_2), 0.64 u_rx_handshake.hist_held[61] (sg13g2_sdfrbpq_1)
capture  rx_clk        fast    8.518   u_rx_handshake.hist_held[61]/Q         scan_lockup_0_0/D                        0.28 rebuffer15660 (sg13g2_inv_1), 0.24 u_rx_handshake.hist_held[61] (sg13g2_sdfrbpq_1), 0.18 rebuffer15659 (sg13g2_inv_2)
capture  scan_clk      slow    24.579  ahb_hwdata[2]                          u_regs.apply_fade_min[0]/D               0.88 hold18222 (sg13g2_dlygate4sd3_1), 0.66 hold18223 (sg13g2_dlygate4sd3_1), 0.64 hold18351 (sg13g2_dlygate4sd3_1)
capture  scan_clk      fast    27.224  pt_in[7]                               u_pt.north_stage[7]/D                    0.37 hold18248 (sg13g2_dlygate4sd3_1), 0.26 hold18249 (sg13g2_dlygate4sd3_1), 0.22 input12212 (sg13g2_buf_2)
capture  asynchronous  slow    3.605   dec_rst_n                              u_dec.u_qfifo.entries[1][10][1]/RESET_B  0.42 rebuffer8238 (sg13g2_buf_1), 0.37 rebuffer7452 (sg13g2_buf_1), 0.31 rebuffer8827 (sg13g2_buf_2)
capture  asynchronous  fast    6.215   dec_rst_n                              u_dec.u_qfifo.entries[1][8][14]/RESET_B  0.16 rebuffer8238 (sg13g2_buf_1), 0.15 rebuffer7452 (sg13g2_buf_1), 0.11 rebuffer8827 (sg13g2_buf_2)
capture  path delay    slow    3.482   scan_en                                u_dec.u_qfifo.entries[1][3][48]/SCE      0.41 scan_en_buffer_1_187 (sg13g2_buf_1), 0.40 scan_en_buffer_1_188 (sg13g2_buf_1), 0.37 fanout14522 (sg13g2_buf_1)
capture  path delay    fast    6.112   scan_en                                u_dec.u_qfifo.entries[1][4][64]/SCE      0.17 scan_en_buffer_1_187 (sg13g2_buf_1), 0.17 scan_en_buffer_1_188 (sg13g2_buf_1), 0.15 fanout14522 (sg13g2_buf_1)
=======  ============  ======  ======  =====================================  =======================================  ==========================================================================================================================

Worst hold path of each path group, with its largest delays (ns). A group without a timed path shows none.

=======  ============  ======  =====  =======================================  =======================================  ======================================================================================================================
mode     group         corner  slack  start                                    end                                      largest delays
=======  ============  ======  =====  =======================================  =======================================  ======================================================================================================================
func     dec_clk       slow    0.255  u_clk.u_occ_dec.u_trigger_sync.stage1/Q  u_clk.u_occ_dec.u_trigger_sync.stage2/D  0.28 u_clk.u_occ_dec.u_trigger_sync.stage1 (sg13g2_dfrbpq_1)
func     dec_clk       fast    0.078  u_clk.u_occ_dec.u_trigger_sync.stage1/Q  u_clk.u_occ_dec.u_trigger_sync.stage2/D  0.11 u_clk.u_occ_dec.u_trigger_sync.stage1 (sg13g2_dfrbpq_1)
func     hclk          slow    0.477  u_regs.counters[9][3]/Q                  u_regs.apply_fade_min[3]/SCD             0.35 u_regs.counters[9][3] (sg13g2_sdfrbpq_1)
func     hclk          fast    0.150  u_regs.hist_copy[2][9]/Q                 u_regs.hist_copy[3][9]/SCD               0.14 u_regs.hist_copy[2][9] (sg13g2_sdfrbpq_1)
func     rx_clk        slow    0.225  u_clk.u_occ_rx.u_scan_en_sync.stage1/Q   u_clk.u_occ_rx.u_scan_en_sync.stage2/D   0.25 u_clk.u_occ_rx.u_scan_en_sync.stage1 (sg13g2_dfrbpq_1)
func     rx_clk        fast    0.066  u_clk.u_occ_rx.u_scan_en_sync.stage1/Q   u_clk.u_occ_rx.u_scan_en_sync.stage2/D   0.10 u_clk.u_occ_rx.u_scan_en_sync.stage1 (sg13g2_dfrbpq_1)
func     asynchronous  slow    1.131  u_clk.u_dec_reset_sync.stage2/Q          u_sbuf.u_arbiter.bank_rdata[72]/RESET_B  0.32 u_clk.u_dec_reset_sync.stage2 (sg13g2_sdfrbpq_1), 0.18 _056180_ (sg13g2_mux2_2), 0.14 rebuffer9176 (sg13g2_buf_8)
func     asynchronous  fast    0.425  u_clk.u_dec_reset_sync.stage2/Q          u_comb.u_header.partial[392]/RESET_B     0.13 u_clk.u_dec_reset_sync.stage2 (sg13g2_sdfrbpq_1), 0.07 _056180_ (sg13g2_mux2_2), 0.07 rebuffer8569 (sg13g2_buf_1)
func     path delay    slow    none
func     path delay    fast    none
shift    dec_clk       slow    0.255  u_clk.u_occ_dec.u_trigger_sync.stage1/Q  u_clk.u_occ_dec.u_trigger_sync.stage2/D  0.28 u_clk.u_occ_dec.u_trigger_sync.stage1 (sg13g2_dfrbpq_1)
shift    dec_clk       fast    0.078  u_clk.u_occ_dec.u_trigger_sync.stage1/Q  u_clk.u_occ_dec.u_trigger_sync.stage2/D  0.11 u_clk.u_occ_dec.u_trigger_sync.stage1 (sg13g2_dfrbpq_1)
shift    rx_clk        slow    0.225  u_clk.u_occ_rx.u_scan_en_sync.stage1/Q   u_clk.u_occ_rx.u_scan_en_sync.stage2/D   0.25 u_clk.u_occ_rx.u_scan_en_sync.stage1 (sg13g2_dfrbpq_1)
shift    rx_clk        fast    0.066  u_clk.u_occ_rx.u_scan_en_sync.stage1/Q   u_clk.u_occ_rx.u_scan_en_sync.stage2/D   0.10 u_clk.u_occ_rx.u_scan_en_sync.stage1 (sg13g2_dfrbpq_1)
shift    scan_clk      slow    0.329  u_stats.u_apply.ack/Q                    u_regs.u_apply.u_ack_sync.stage1[0]/D    0.34 u_stats.u_apply.ack (sg13g2_sdfrbpq_1)
shift    scan_clk      fast    0.081  u_comb.u_header.partial[322]/Q           u_comb.u_header.partial[317]/SCD         0.15 u_comb.u_header.partial[322] (sg13g2_sdfrbpq_1)
shift    asynchronous  slow    none
shift    asynchronous  fast    none
shift    path delay    slow    none
shift    path delay    fast    none
capture  dec_clk       slow    0.255  u_clk.u_occ_dec.u_trigger_sync.stage1/Q  u_clk.u_occ_dec.u_trigger_sync.stage2/D  0.28 u_clk.u_occ_dec.u_trigger_sync.stage1 (sg13g2_dfrbpq_1)
capture  dec_clk       fast    0.078  u_clk.u_occ_dec.u_trigger_sync.stage1/Q  u_clk.u_occ_dec.u_trigger_sync.stage2/D  0.11 u_clk.u_occ_dec.u_trigger_sync.stage1 (sg13g2_dfrbpq_1)
capture  rx_clk        slow    0.225  u_clk.u_occ_rx.u_scan_en_sync.stage1/Q   u_clk.u_occ_rx.u_scan_en_sync.stage2/D   0.25 u_clk.u_occ_rx.u_scan_en_sync.stage1 (sg13g2_dfrbpq_1)
capture  rx_clk        fast    0.066  u_clk.u_occ_rx.u_scan_en_sync.stage1/Q   u_clk.u_occ_rx.u_scan_en_sync.stage2/D   0.10 u_clk.u_occ_rx.u_scan_en_sync.stage1 (sg13g2_dfrbpq_1)
capture  scan_clk      slow    0.477  u_regs.counters[9][3]/Q                  u_regs.apply_fade_min[3]/SCD             0.35 u_regs.counters[9][3] (sg13g2_sdfrbpq_1)
capture  scan_clk      fast    0.150  u_regs.hist_copy[2][9]/Q                 u_regs.hist_copy[3][9]/SCD               0.14 u_regs.hist_copy[2][9] (sg13g2_sdfrbpq_1)
capture  asynchronous  slow    none
capture  asynchronous  fast    none
capture  path delay    slow    none
capture  path delay    fast    none
=======  ============  ======  =====  =======================================  =======================================  ======================================================================================================================

The pass-through bus in func, against its 11 ns port budgets (slack in ns).

============================  ======  ======  =====  =============================================
segment                       corner  setup   hold   worst setup path
============================  ======  ======  =====  =============================================
``pt_in`` to the first stage  slow    5.441   1.725  pt_in[7] to u_pt.north_stage[7]/D
``pt_in`` to the first stage  fast    7.246   0.682  pt_in[7] to u_pt.north_stage[7]/D
first stage to second stage   slow    18.193  0.517  u_pt.north_stage[124]/Q to u_pt.pt_out[124]/D
first stage to second stage   fast    18.956  0.176  u_pt.north_stage[124]/Q to u_pt.pt_out[124]/D
second stage to ``pt_out``    slow    6.900   0.796  u_pt.pt_out[107]/Q to pt_out[107]
second stage to ``pt_out``    fast    7.799   0.274  u_pt.pt_out[107]/Q to pt_out[107]
============================  ======  ======  =====  =============================================

The scan_en tree in capture: latest arrival at a scan-enable pin and slack against its 8 ns bound (ns).

======  ==============  =====  ===================================
corner  latest arrival  slack  pin
======  ==============  =====  ===================================
slow    4.518           3.482  u_dec.u_qfifo.entries[1][3][48]/SCE
fast    1.888           6.112  u_dec.u_qfifo.entries[1][4][64]/SCE
======  ==============  =====  ===================================

Hand-off views
--------------

``make views`` wrote the GDS, the LEF abstract, Liberty at the slow, fast
and typical corners for the functional mode, the netlist with and without
fill, SPEF at the three sign-off corners, one SDC per mode and the scan
definition, in 43 seconds in all (the SDC took 26 s and the Liberty 8 s).
``make views-check`` passed: every one of the 450 signal pins is on its
layer and edge in the LEF, the supply pins and obstructions are on
TopMetal1 over the grid with Metal1 to Metal5 closed and TopMetal2 free,
the Liberty is within 6 ps of flat timing where it promises slack and hides
at most 41 ps, and each SDC reads alone with the netlist.

Not run
-------

* The protocol models (``make model``) and the line-rate search
  (``make line-rate``) are not part of this run. Their records are the
  protocol notes and run record line-rate.
* CI (``make ci``) ran on a clean checkout of a later commit with the same
  design files and passed in 23 minutes.
* The SDC's note on the clock-path transition gives the slow-corner tree
  slew of layout-9 (about 0.23 ns). This layout reads 0.264 ns, under the
  0.30 ns limit.
