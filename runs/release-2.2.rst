Release 2.2
===========

Release 2.2 is a full-mask release of madura_ldec that mends three faults of
the release 2.1 RTL, found with the block as released: a reset of
``dec_rst_n`` alone sent a decoded codeword again, ``hresetn`` early in an
apply could load the reset configuration into the other domains, and the
RTL's assertions fired in shift. The flow, the constraints, the floorplan
and the outline are those of release 2.1. The layout was built again from
synthesis, so every mask is new (23 of the 34 layer digests differ from
``masks/release-2.1.txt``).

The same work takes the power figure from the sustained line-rate part of
the workload run and puts the mutant check back into CI.

Faults and fixes
----------------

``dec_rst_n`` alone. The RXBUF reader cleared its pointer to 0 with the
domain and moved to the write pointer only on the rx reset flag or when it
was more than 480 words behind. With the writer at or below 480 words it
read the words written before the reset again, and a block among them was
decoded and sent a second time. The reader now keeps the rx reset flag's
path raised for the four ``dec_clk`` edges after reset that the
synchronized pointer needs (``start_hold``), so it starts at the write
pointer and hunts for the next ``rx_sof``, as it does after ``rx_rst_n``.

``hresetn`` during an apply. RX_CONFIG and DEC_CONFIG were the registers
that the other domains load on an apply, and ``hresetn`` reset them while
the target's synchronizer still showed the request for two of its edges.
The target then took the reset values, and with the reset edge inside the
setup window of its loading edge it could take a mix of bits. The
configuration is now copied at the start of an apply into registers
without reset, behind a clock gate that stays shut during reset
(``u_gate_apply_held``); RX_CONFIG and DEC_CONFIG read back their own
registers, which still reset. The clear bit of a snapshot and the snapshot
copies of the ``dec_clk`` (counters, performance registers, STATE) and
``rx_clk`` (histogram) domains lost their resets the same way, since
``hclk`` loads them on an acknowledge that its synchronizer holds after
the other side's reset. The crossing reasons in the sign-off configuration
now say so.

Assertions in shift. Every assertion of the RTL was disabled by its
domain's reset alone. In test mode the reset synchronizers pass the pins,
and in RTL simulation ``scan_en`` opens every clock gate, so registers
load values that no function state allows and the write-back/prefetch
assertion of ``madura_dec_check`` failed after about 60 ``scan_clk``
cycles. ``test_mode`` now reaches each module with an assertion and holds
them off. Synthesis reads no assertion, and the added ports drive
nothing in the netlist.

Tests
-----

Each test was run on the release 2.1 RTL (commit b831154's ``rtl/`` with the
new bench) and failed, and passes on release 2.2:

* Block again after ``dec_rst_n`` alone, with the write pointer at 405
  words (run ``reset_dec``): ``decoded record 1 does not match``, tag 20
  received again where tag 21 was expected, at 119.4 us.
* ``hresetn`` 1 to 111 ns after the APPLY data phase, 23 points in 5 ns
  steps (run ``reset_all``): at 21 to 36 ns ``the clean codeword ran 1
  iterations, so max_iter is neither 2 nor 7``, and at 26 to 61 ns ``weak
  runs of 4 and 8 counted 0 and 1 times, so fade_min is neither 3 nor 12``.
* 500 ``scan_clk`` cycles of shift after steps 1 and 2 of Test and scan in
  the integration notes (run ``reset_all``): ``Assertion failed in
  madura_ldec_tb.dut.u_dec.u_check`` (``madura_dec_check.sv:305``) at
  708.46 us, which ends the run.

On release 2.2 the sweep ended on max_iter 2 at 4 points and 7 at 19, and
on fade_min 3 at 5 points and 12 at 18. The twelve runs took about 4 s
more of simulator time (reset_dec 2.2 to 3.0 s, reset_all 2.5 to 5.7 s).

Not tested: a snapshot that ``dec_rst_n`` or ``rx_rst_n`` interrupts (the
release 2.1 RTL also gave 0 or the old value in simulation, so such a test
could not fail on it), the exact 0 ns point of the sweep, copy_limit and
age_limit across the sweep (equal in both configurations), and mixed bits
at the reset edge, which simulation cannot show.

Power window
------------

The workload run sends two D = 16 blocks that end at 834.6 us and then six
D = 16 blocks back to back at line rate from 854.6 us to the end of the run
at 2,691.4 us. The release 2.1 window held only the first part. The window
now runs from 854.6 us to the end of the run.

Mutants in CI
-------------

``make test`` runs ``signoff run --only mutants`` again, started first, with
four make jobs so that it runs beside the front end and the layout. The CI
run of commit 962426b took 1,198 s with the record run beside it on the
same machine; the mutant check alone took 1,195 s of it. The draw caught
27 of 30 and 16 of 20; mutant 100 is new among the survivors (run record
mutant-survivors, section Release 2.2). The CI run of commit f87be36 took
1,093 s with the release run beside it.

Layout
------

The first layout of the mended RTL (RTL of commit 88abb89, the flow of
release 2.1) reached GDS in 11 min 41 s on its fixed eight threads. Its ECO
stage read setup +0.23 ns and hold -0.01 ns at the outputs, as in release
2.1, and ``signoff run --only timing`` on it gave setup +0.2239 ns and hold
+0.0529 ns, every timing check passing. Nothing in the flow was changed.
Synthesis gives 37,608 cells in place of 38,105. The chains are 1,720 and
1,721 cells long in place of 1,717.

Record run
----------

A clean checkout of commit 962426b, with the three RTL changes, the tests,
the power window, the crossing reasons and the mask record of this layout,
ran ``make -k -j4 signoff THREADS=4 SIGNOFF_FLAGS=--record``: make status
0 in 9,130 s, with a CI run of the same commit beside it for its first 20
minutes. The layout equals the first one (34 of 34 layer digests equal to
``masks/release-2.2.txt``, written from the first layout)::

    PASS  bench        18 of 18 items passed, 4569 s
    PASS  gatesim      24 of 24 items passed, 7487 s
    PASS  mutants      2 of 2 items passed, 8124 s
    PASS  drc          3 of 3 items passed, 7173 s
    PASS  lvs          13 of 13 items passed, 2302 s
    PASS  power        6 of 6 items passed, 4682 s
            note: activity is counted from 854600 to 2.69138e+06 ns of the run's 2.69138e+06
    SIGNOFF PASS madura_ldec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run -j 12 signoff/madura_ldec.toml --release`` on that build,
against the record just written, passed in 2,785 s::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS madura_ldec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Worst slack by mode and corner (sign-off's timing of the record run):

=======  ======  ==========  ========================================  =========  =============================
mode     corner  setup (ns)  setup end                                 hold (ns)  hold end
=======  ======  ==========  ========================================  =========  =============================
func     slow    +0.224      RXBUF read, ``u_comb.u_reader.pin_word``  +0.109     APP0 ``A_BM[7]``
func     fast    +2.464      ``u_request_queue.entries[4][6]``         +0.057     RXBUF ``A_DIN[22]``
shift    slow    +2.077      recovery, ``zero_columns[32]``            +0.109     APP0 ``A_BM[7]``
shift    fast    +5.318      recovery, ``zero_columns[32]``            +0.053     ``u_stats.cfg_copy_limit[0]``
capture  slow    +0.224      RXBUF read, ``u_comb.u_reader.pin_word``  +0.109     APP0 ``A_BM[7]``
capture  fast    +2.464      ``u_request_queue.entries[4][6]``         +0.053     ``u_regs.data_write``
=======  ======  ==========  ========================================  =========  =============================

The flow's hold reading before each repair equalled the one-mode sessions
at every endpoint at the tree stage, global route and the ECO stage. On
sign-off's parasitics the flow reads at most 0.0126 ns better than sign-off
(APP read-data registers at slow, ``make flow-reading``), against 0.0117 ns
in release 2.1.

Before and after
----------------

==================================  ============  ============
figure                              release 2.1   release 2.2
==================================  ============  ============
cells after synthesis               38,105        37,608
setup, worst (ns)                   +0.230        +0.224
hold, worst (ns)                    +0.044        +0.053
delay cells / hold buffers          843 / 226     793 / 213
not needed jointly                  101 + 121     62 + 136
standard-cell area (um2)            1,275,661     1,277,258
wire length (um)                    3,669,180     3,750,089
power (mW)                          36.51 (1)     44.29 (2)
IR drop, VDD                        0.23%         0.18%
clock skew, worst (ns)              0.376         0.317
clock insertion, worst (ns)         2.280         2.508
mutants caught                      27/30, 17/20  27/30, 16/20
bench runs in the simulator (s)     57            62
==================================  ============  ============

(1) window 0 to 834.5 us, without the line-rate blocks. (2) window 854.6 us
to the end of the run, the six line-rate D = 16 blocks.

Not run for this release: ``make read-paths``, ``make power-units``, the
protocol models and the line-rate search.

Correction after the release: last window of an abandoned copy
---------------------------------------------------------------

Release 2.2 added a sentence to the specification (Pages and descriptors)
saying that when an ``rx_sof`` abandons a copy, only the copy's last window
may be left out of the held codewords' LLRs, and only when the ``rx_sof``
follows that window's end within two RXBUF words (14 samples). The bound
is false. It counted the
reader's look-ahead of two words and left out the write-out of the window
itself. The staging hands the window's D words to the soft buffer one
entry at a time, six ``dec_clk`` cycles for each held codeword's
read-add-write, and the abandon clears the staging, so the entries that
are still waiting miss the window. At D = 16 with every entry held that
is 94 cycles from the window's last sample to the last entry, while two
RXBUF words last about 36 cycles at 130 MHz and 20 ns samples. An
``rx_sof`` some 20 to 40 samples after the window's end can therefore
leave the window out of the last several entries.

The design stays as it is. The copy is abandoned anyway, no
decoded data is wrong, and a codeword that misses the window stays held
for its next copy. The specification now gives the bound from the RTL
for the worst case it allows (D = 16, a page taken, a decode result and a
decoder load in the write-out, ``dec_clk`` at 115 MHz and ``rx_clk`` at
19.7 ns): 99 cycles, reached by the ``rx_sof`` 47 samples after the
window's end, so the window can be missing when the ``rx_sof`` is within
46 samples.

===============================  ==============  ==============================
figure                           release 2.2     now
===============================  ==============  ==============================
window can be missing within     14 samples      46 samples (41 at 130 MHz)
write-out of the last window     not counted     at most 99 ``dec_clk`` cycles
===============================  ==============  ==============================

The bound was derived by reading ``madura_comb``, ``madura_comb_stage``,
``madura_comb_reader``, ``madura_sbuf_control``, ``madura_sbuf_rmw``,
``madura_sbuf_arbiter``, ``madura_sbuf_load`` and the decoder's load
handshake. It was not simulated, and no bench run tests it. The reference
model combines a window into every entry two cycles after its last sample,
so a case with an ``rx_sof`` inside the bound would need the model to
follow the write-out first. Only documents changed (the specification
paragraph, the README's open item and this record). The RTL, the bench,
the layout and the sign-off record are those of release 2.2.
