Mutant survivors after the RTL freeze
=====================================

On commit 299e3c2 the mutant check passed with 26 of 30 mutants caught over
all modules and 15 of 20 in control logic, and nine survivors had no test.
The draw is unchanged by the testbench edits below, so the same nine are
answered here. Four now have a check in an existing bench run. For the other
five we show why no input allowed by the interface specification makes them
visible at the ports or registers.

Survivors
---------

=====  =========================================  ===============================================  ===========================================
no.    place                                      change                                           answer
=====  =========================================  ===============================================  ===========================================
8      ``madura_dec_termination.sv:46``           hold path of ``iteration_checks`` inverted       no visible change, see below
25     ``madura_sync.sv:14``                      ``u_occ_rx.u_trigger_sync.stage2`` stuck at 0    run ``reset_rx``, capture pulse pair
30     ``madura_rx_handshake.sv:34``              ``u_apply.take`` held at 1 for ``cfg_fade_min``  run ``reset_rx``, fade_min source
31     ``madura_reset_sync.sv:12``                ``u_rx_flag_sync.stage1`` stuck at 1             no visible change within the reset rules
94     ``madura_dec_lane.sv:149``                 lane 7 ``index`` updated when ``m_valid`` is 0   no visible change, see below
96     ``madura_rx.sv:57``                        ``captured_valid`` never reset                   run ``reset_rx``, capture pulse pair
97     ``madura_dec_writeback.sv:96``             ``u_edge`` never reset                           no visible change, see below
100    ``madura_sbuf_control.sv:261``             ``queue_push`` never reset                       no visible change within the reset rules
103    ``madura_regs.sv:193``                     ``state_copy`` loaded in every cycle             run ``reset_dec``, STATE across resets
=====  =========================================  ===============================================  ===========================================

Mutants 8, 25, 30 and 31 are in the draw over all modules, the others in
control logic. A mutant that is never reset still loads its D input at
every clock edge while the reset is asserted, because the check only
removes the asynchronous clear.

New checks
----------

**fade_min source (run reset_rx).** RX_CONFIG feeds the hclk register that
an apply carries to the receive unit, so with the take held at 1 the unit
used every value written to RX_CONFIG at once and kept it through
``rx_rst_n``. The run now applies fade_min 6, writes RX_CONFIG 3 without an
apply and runs the fade probe at 6, applies 3 and probes at 3, then resets the
receive domain and probes at 6 again. The probe's runs of six and five weak
samples give one fade at fade_min 6 and two at fade_min 3.

**Capture pulse pair (run reset_rx).** The bench takes the block into capture
mode one ``rx_clk`` edge after ``rx_rst_n`` rises, raises ``occ_trig_rx`` for
one pulse pair and returns to functional mode, holding weak samples from the
release until four functional edges after the switch. Test mode passes the
reset pin past its synchronizer, so the fade logic runs from the first pulse.
The run of weak samples is seven long, which with fade_min 6 is one fade in
bin 2, and every other bin of the histogram must read 0. Without the pulses
the run is five samples and no fade. With ``captured_valid`` kept through the
reset, the empty staging register counts as a weak sample and the run is
eight long, in bin 3. ``test_mode`` is switched while ``hclk`` and
``scan_clk`` are both low, since the ``hclk`` root moves between them, and
the pass-through check pauses while ``pt_out`` follows ``scan_clk``.

**STATE across resets (run reset_dec).** After the final snapshot STATE reads
0x00030001 in this run. The bench asserts ``hresetn`` and expects 0, takes a
new snapshot, asserts ``dec_rst_n`` and expects the snapshot value again. A
copy loaded in every cycle follows the ``dec_clk`` side instead, so it reads
the old value after ``hresetn`` and 0 after ``dec_rst_n``::

    ERROR: STATE after hresetn: 04c reads 00030001, expected 00000000 (mask ffffffff)
    ERROR: STATE after dec_rst_n: 04c reads 00000000, expected 00030001 (mask ffffffff)

Each new check was run with its mutant through the mutant build and failed
only the run it belongs to. Every run still passes with no mutant.

Survivors that change nothing visible
-------------------------------------

**8, iteration_checks.** With the hold path inverted, ``iteration_checks``
toggles in every cycle without ``q_valid`` between its write at the last
layer's Q stage and the decision at ``iteration_end``. The decoder's timing
does not depend on data, because the schedule never stalls with the
committed code and a load never meets a write-back, so the number of such
cycles is fixed. It is 8 when reads of the next iteration follow (the layer
loop) and 14 after the last iteration. Both are even, so ``pass`` is
unchanged whenever it is used. A debugging monitor on the RTL, not kept in
the testbench, counted the gap at every ``iteration_end`` of all twelve runs
(522 iterations) and found only these two values.

**94, lane index.** The stuck valid lets lane 7's ``index`` load in cycles
without ``m_valid``. ``index`` is read only by the F stage, one cycle after
the last M cycle of a half-layer, and the M cycles of a half-layer are
consecutive, so every group starts with ``m_first`` and overwrites whatever
an idle cycle left there. The same monitor found no F stage after an idle M
cycle in 12,528 groups.

**97, write-back edge.** ``u_edge`` counts freely while ``u_active`` is low,
and ``u_active`` is only set by ``f_valid``, which loads ``u_edge`` from
``u_base``. Every use of the edge's schedule entry is gated by ``i_valid``
or ``w_valid``, which follow ``u_active``, except the APP write address,
mask and data, which the macro ignores while its write enable is low.

**100, queue push.** ``queue_push`` is a one-cycle pulse that the sequencer
clears in every other cycle, and its set condition needs the END_QUEUE
state, which the reset holds at IDLE. The first ``dec_clk`` edge inside the
synchronized reset therefore clears it, and the decode queue leaves reset
together with it, at least two edges after the pin rises. A push survives a
reset only if no clock edge falls inside it, which needs ``dec_rst_n`` to
change in test mode while the clock is stopped. The tester holds the resets
steady in the test modes (interface specification, Resets).

**31, rx reset flag.** With the first stage stuck, the ``dec_clk`` side of
the rx reset flag releases one cycle early. While the flag is set the reader
sets ``rd`` to the synchronized write pointer, so an early release changes
``rd`` only if that pointer moves within the cycle. It reaches 0 four
``dec_clk`` edges after ``rx_rst_n`` falls, well inside the minimum length of
four ``rx_clk`` cycles, and the receive unit writes its next word 23 samples
after the release at the earliest, while the flag is released within four
``dec_clk`` edges of the pin. An ``rx_rst_n`` pulse shorter than about two
``dec_clk`` cycles, or a receive reset toggled in test mode with ``dec_clk``
stopped, can show the mutant, and both are outside the interface
specification. The check's proof does not know the reset rules, so these
two stay survivors.

Result
------

========================  ==============  ==============
mutant check              299e3c2         after
========================  ==============  ==============
all modules (bar 26)      26 of 30        28 of 30
control logic (bar 14)    15 of 20        17 of 20
========================  ==============  ==============

The full ``--only mutants`` run after the change passed in 1077 s with the
same draw, and lists five survivors, the ones answered by argument above::

    PASS  mutants      2 of 2 items passed, 1077 s
            note: survivor 8 (all): rtl/madura_dec_termination.sv:46: ...
            note: survivor 31 (all): rtl/madura_reset_sync.sv:12: ...
            note: survivor 94 (control): rtl/madura_dec_lane.sv:149: ...
            note: survivor 97 (control): rtl/madura_dec_writeback.sv:96: ...
            note: survivor 100 (control): rtl/madura_sbuf_control.sv:261: ...

``--only bench,coverage`` passed as well. All twelve runs take 3.8 s
together, with ``reset_rx`` and ``reset_dec`` at 0.19 s and 0.22 s.

======================  ==============  ==============
bench and coverage      RTL freeze      after
======================  ==============  ==============
bench runs passed       12 of 12        12 of 12
lines covered           98.8 %          98.8 %
branches covered        96.0 %          96.3 %
======================  ==============  ==============

The two changed runs also pass on the synthesized netlist, from all ones and
from three random starts. They were not run on the final netlist, and no full
gate-level run was made. The arguments for 8 and 94 rest on the decoder's
fixed schedule. A schedule ROM that stalls would make both visible and would
need a test of its own.
