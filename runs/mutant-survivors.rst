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

Release 1.1
-----------

The mutant check of both clean-checkout sign-off runs of release 1.1
(commits 389588e and 6b724e3, whose RTL is that of 7e0ae73) passed with
27 of 30 mutants caught over all modules and 16 of 20 in control logic,
against bars of 85 % and 70 %. Two mutants over all modules and one in
control logic were proved equivalent and are not counted. The draw moved,
because clock gating changed the RTL it is drawn from, so the numbers below
are new. Survivors 30, 95 and 97 are the release 1.0 survivors 31, 97 and
100 at their new lines.

=====  =========================================  ===============================================  ===========================================
no.    place                                      change                                           answer
=====  =========================================  ===============================================  ===========================================
4      ``madura_dec_control.sv:88``               ``et_enable`` never reset                        no visible change, see below
12     ``madura_dec_lane.sv:197``                 lane 4 ``low2[1]`` stuck at 0                    no visible change, see below
30     ``madura_reset_sync.sv:12``                ``u_rx_flag_sync.stage1`` stuck at 1             no visible change within the reset rules
90     ``madura_sbuf_control.sv:1209``            ``desc_copies`` never reset                      no visible change, see below
95     ``madura_dec_writeback.sv:100``            ``u_edge`` never reset                           no visible change, see below
97     ``madura_sbuf_control.sv:264``             ``queue_push`` never reset                       no visible change within the reset rules
110    ``madura_dec_termination.sv:97``           ``zero_columns[21]`` loaded in every cycle       miss, zero-column block below
=====  =========================================  ===============================================  ===========================================

Mutants 4, 12 and 30 are in the draw over all modules, the others in
control logic. Note that a never-reset register behind a clock gate now
also loads its D input during reset, because the gate wrapper holds every
gate open while its domain is in reset. The change of mutant 110 names no
column, but the mutated netlist applies it to column 21 only (its compare of
``i_column`` with 21).

Survivors with no visible change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**4, early-termination enable.** ``et_enable`` is in the descriptor group
behind ``u_gate_descriptor``, which opens on ``load_first``. Without its
clear it takes ``cfg_et_enable`` at every edge during reset, which holds its
own reset value 1 there, where the RTL gives 0. It is read only in ``stop``,
together with ``iteration_end``. That needs ``w_valid``, which comes from the
sequencer, and the sequencer starts only on ``start``. A start needs
``load_first`` in the same cycle or ``loading``, which only ``load_first``
sets, and every ``load_first`` loads ``et_enable``. The value left by a reset
is therefore never read. This holds for any reset timing.

**12, lane 4 low2.** ``low2`` keeps the two low bits of ``min2`` for the
record written to CHK. The record is rebuilt as ``min2 = low2`` when
``offset2`` is 0 and as ``offset2 + 2`` otherwise, so the stuck bit changes
the stored record only when ``min2`` is exactly 2, which is then stored as 0.
The record is read only by the lane's S stage, which uses ``min2`` only
through ``offset_of``, and that gives 0 for both values. The CHK macros have
their BIST inputs tied to 0, so the change stays in the memory contents. There
it departs from the record format of the specification (Decoder), but
nothing at a port or an AHB register changes.

**30, rx reset flag.** The release 1.0 argument for 31 still holds. The
reader's ``rd_ptr`` is now behind a gate whose enable includes
``reset_flag``, so it still loads the synchronized write pointer in every
flag cycle. The mutant drops the last flag cycle. In that cycle the reader
is empty and ``rd_ptr`` equals the write pointer, so no read, overrun or
sample can start, the block logic is already in HUNT, and the reader leaves
the cycle in the same state either way. This needs the write pointer to have
settled, which a receive reset of at least four ``rx_clk`` cycles gives
(interface specification, Resets). A shorter pulse, or a receive reset
toggled in test mode, can still show the mutant. Both are outside the reset
rules, which the check's proof does not know.

**90, copy counts.** Each descriptor's copy count has its own gate. Without
the clear it takes its saturating increment at every edge during reset and
leaves reset with any value. The reset sets every descriptor FREE. A count
is read for a result (RESULT), a release (REUSE_RELEASE, AGE) and by the load
streamer for the queue head, and each of these needs the descriptor HELD or
BUSY. A descriptor leaves FREE only in ENTRY_NEW, which loads its count with
1. This holds for any reset timing.

**95, write-back edge.** The release 1.0 argument for 97 still holds.
``u_edge`` stays on the free-running clock. ``u_base`` moved behind a gate
whose enable is the old load condition, so it takes the same values, and
every ``f_valid`` still loads ``u_edge`` from it before ``u_active`` rises.
Every use of the schedule entry outside the write address, mask and data is
qualified by ``i_valid`` or ``w_valid``, and the macro ignores those three
while its write enable is low.

**97, queue push.** The release 1.0 argument for 100 still holds.
``queue_push`` stays on the free-running clock, and its set condition needs
END_QUEUE, while the state register behind its gate is cleared to IDLE. In
functional mode the synchronized reset always contains the edge at which it
releases, and that edge clears the push. Only in test mode can a reset pass
with no edge, and all three resets must be held high in both test modes
(integration notes, Resets).

Miss
~~~~

**110, zero column 21.** With the load forced, ``zero_columns[21]`` is
rewritten in every cycle, so at ``iteration_end`` it holds the zeros written
since the last first-half cycle of layer 11, not those of column 21's own
last write in layer 10. Every column written in those cycles keeps its own
flag, so the mutant can only pass an iteration in which column 21 is the
one column left with a zero. No bench run makes that case. A block of depth
1 with all-zero data and fades over columns 21, 39, 43 and 47 (16 samples
each) shows it:

* Column 21 shares layer 2 with 39, layer 6 with 43 and layer 10 with 47.
  Every check of these layers sees two zero values and sends 0 messages.
* Columns 39, 43 and 47 get messages of 26 in layers 3, 7 and 11, their last
  layers, while column 21 ends iteration 1 at 0.
* The RTL flags column 21 and passes in iteration 2. The mutant passes in
  iteration 1, so the status word gives 1 iteration in place of 2.

The testbench on this case, with expected files from the model::

    ERROR: decoded record 0 does not match
        got      status 00004720 (tag 32, decoded, data 1, iterations 1, copies 1, reason 0), 19 beats
        expected status 00004b20 (tag 32, decoded, data 1, iterations 2, copies 1, reason 0), 19 beats (records.hex line 1)

The case is not in the committed set, so 110 will survive the next check
until a bench run with such a block is added.

Simulations
~~~~~~~~~~~

We ran the committed testbench in the simulator, four-state from an
unknown start, on scratch copies of the RTL with each mutant written in by
hand. Each mutant had the twelve bench runs and the zero-column case, which
a scratch script built with the case generator of the model.

===========  =================  ==================  ==================================================
mutant       twelve bench runs  zero-column case    note
===========  =================  ==================  ==================================================
none         12 passed          passed
4            12 passed          passed
12           12 passed          passed              378 of 14,904 lane 4 records stored 0 for 2
30           12 passed          passed              44 flag ends, each with the reader empty at 0
90           12 passed          passed
95           12 bench passes    bench pass          RTL assertion at ``madura_dec_writeback.sv:236``
97           12 passed          passed
110          12 passed          failed              status word above
===========  =================  ==================  ==================================================

The flag ends were counted by a monitor in ``reset_rx`` and ``reset_all`` on
the unmutated RTL. With 95 the bench itself passes, but the RTL's own
assertion on ``u_edge`` fails while ``u_edge`` is unknown, from reset until
the first F stage loads it, so the simulator ends with an error. The mutant
build of the sign-off run, with 110 selected, fails the zero-column case in
the same way and passes it with no mutant. Test mode and the resets outside
the interface specification that can show 30 and 97 were not simulated.

Release 1.2
-----------

The sign-off run of release 1.2 (commit cf5a4ef, run record release-1.2)
drew the same seven survivors, 4, 12, 30, 90, 95, 97 and 110, with 27 of
30 and 16 of 20 caught. The RTL and the testbench are those of release
1.1, so the arguments above stand, and 110 stays a miss.

Release 1.3
-----------

The fix's sign-off run (configuration madura_ldec-eco, commit b307cc6, run
record release-1.3) drew its mutants from the patched copy and caught 27 of
30 and 17 of 20. Mutant 110 is caught by the patched bench, whose
``depths_fades`` run now ends with the zero-column block above::

    110,control,caught,"test=depths_fades,cases=cases",".../madura_dec_termination.sv:97: 'i_valid && (32'(i_column) == column)' stuck at 1 ..."

The other six survivors, 4, 12, 30, 90, 95 and 97, are those argued
above, and their arguments stand, because the patches change no line that
they touch. The base configuration signs off the release 1.2 sources with
the locked bench, in which 110 stays a miss.

Release 2.2
-----------

The mutant check on the release 2.2 RTL and bench (CI of commit 962426b,
``signoff run --only mutants``, 1,195 s with the record run beside it)
caught 27 of 30 and 16 of 20. The survivors are 4, 12, 30, 90, 95 and 97,
argued above, and a new one in control logic::

    100,control,survived,,"rtl/madura_comb_reader.sv:93: '!pin_valid' stuck at 1 in '!lost && (distance >= MIN_DISTANCE) && !pin_valid', in the logic of u_comb.u_reader.issue"

The same mutant was caught on the release 2.1 RTL (run ``ahb``, in a
``--only mutants`` run of commit b831154 with the same draw). With the
term stuck, the reader issues a read while a word still waits in
``pin_word``, and the new word overwrites it. That needs the write
pointer three or more words ahead while a word waits. In release 2.1 this
happened after ``dec_rst_n`` alone, when the reader restarted at word 0
behind the writer. In release 2.2 the reader starts at the write pointer
after every reset, and otherwise it reads a word as soon as the pointer is
three words ahead and empties the word register in seven cycles, while the
writer needs 7 ``rx_clk`` cycles (about 18 ``dec_clk`` cycles) a word. A
word waits longer only while the combiner holds the reader with both
staging buffers full, which the unit notes rule out at line rate (not
shown by a test of our own). We found no input
within the interface specification that shows the mutant, so it stays a
survivor without a test, and the bar of 14 holds with 16.
