Design review
=============

The plan was reviewed before design work began by working concrete cases
through it and recomputing its budgets. Each finding below gives the case
that failed, how serious it was, what changed and which test or run shows
the case now passes. Rows R and M are from that review and rows S from a
second round. Rows T are cases that the reference model, the first synthesis
and the first placement found later, and rows F are cases that the first
full sign-off runs found. Rows C are from the review of the clock gating of
release 1.1, rows S1 to S5 of their own section from the review of the
spare cells of release 1.2, rows E from the review of the metal-only fix
of release 1.3, and rows V from the review of the 130 MHz speed grade of
release 2.0, rows H from the review of release 2.0.1 and rows J from the
review of the hold repair of release 2.1. M6 and S5 are restated for the
8-lane decoder. The
specification, the interface specification and the plan carry the fixes.

Bench runs are named as in the testbench. Sign-off runs are named by the
check they read.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - D = 16 and every codeword of block k fails and is held (96 pages).
       The next block's page groups released the oldest held codewords
       while copies of them were being combined, so a copy wrote into pages
       already given to a new codeword.
     - serious
     - A held budget of B(D) = floor((128 - 7D) / 6) codewords. A failure
       beyond it is released at once with no request. Codewords matched by
       the block in progress, queued or in decode are pinned. A new codeword
       that cannot get a page is dropped and counted.
     - bench runs budget and copies
   * - R2
     - D = 1 with 20 held codewords, or ``out_ready`` low for 50 us at
       D = 16. A release waited on the APP read path or the blocked stream,
       while the combiner has one window of slack (37 cycles at D = 1), so
       samples were lost and the codeword mapping slipped.
     - serious
     - A release frees its pages at once and queues a one-beat record. The
       combiner never waits on allocation. A full request queue drops an
       old entry and counts it. The reader abandons a block whose distance
       to the write pointer leaves the buffer.
     - bench run backpressure
   * - R3
     - Tags 1 to 4 at D = 1, tag 1 fails and its copy comes with tag 4. The
       stream carried 2, 3, 1, 4 as bare data, and a release could not be
       told from a decode.
     - serious
     - Every record starts with a status word (tag, result, iterations,
       copies). A decode is 19 beats and a release one beat. The order is
       stated in the interface specification.
     - bench run copies
   * - R4
     - ``LANES`` = 8. Two half-layers per layer give at least
       2 x 133 + 12 x 9 = 374 cycles an iteration and 1,925 for five, above
       the 1,766 cycles of line time.
     - serious
     - The throughput limits are written for 16 lanes. The first synthesis
       runs at both lane counts, and if 8 is chosen the limits are
       rewritten for two iterations at line rate before layout goes on.
     - first synthesis at ``LANES`` 16 and 8, recorded in ``runs/``
   * - R5
     - At line rate the decoder idles between codewords (45.3 Mb/s at
       D = 1, 47.8 Mb/s at D = 16), so a capacity figure read from the line
       failed a correct design.
     - serious
     - ``capacity_mbps`` is 768 x 115 over the longest interval between load
       starts while codewords are queued, with five iterations forced and
       early termination off, read from ``LOAD_INTVL``.
     - bench run workload
   * - R6
     - D = 1, tag T held and its request lost. 256 codewords later a new
       codeword tagged T was combined into the stale LLRs.
     - serious
     - A first-copy bit in each header entry. A first copy never combines
       and releases a held codeword of its tag. A held codeword is released
       when its age passes ``age_limit`` (default 128).
     - bench run copies
   * - R7
     - ``rx_rst_n`` in mid-block clears Gray(300) = 1_1011_1010 to 0 in one
       step. Six bits change at once, and the decoder side can capture any
       of 64 values before it sees the reset.
     - serious
     - ``rx_rst_n`` sets a ``dec_clk`` flag at once. While it is set the
       combiner ignores the pointer, abandons the block, frees the pages of
       its new codewords and keeps held ones, then restarts at the next
       ``rx_sof``.
     - bench run reset_rx
   * - R8
     - A 0 shifted into the second stage of a reset synchronizer reset its
       whole domain in the middle of shift.
     - serious
     - In ``test_mode`` the synchronizer wrapper passes the reset pin
       straight through. The OCCs are reset from the raw pins.
     - scan shift simulation through all eight chains
   * - M1
     - At D = 16 the last codeword of a block waited about 6,270 cycles for
       the next load before it was read out, and with ``out_ready`` low the
       rule could deadlock.
     - minor
     - The output unit reads a finished slot on any cycle in which the APP
       read port is free. A load into that slot waits for the read.
     - bench run backpressure
   * - M2
     - A 7-sample fade in the header erased one header bit, and the failed
       CRC dropped all 16 codewords of a D = 16 block.
     - minor
     - The header is sent four times in a row and each bit is decided on
       the sum of its four copies.
     - bench run depths_fades
   * - M3
     - A load that meets a window burst at the arbiter costs up to 32
       cycles, and the drain of the last layer competes with the next load,
       against the 60 Mb/s capacity limit.
     - minor
     - The load has priority at the arbiter, and the drain is counted in
       the codeword budget.
     - bench run workload (``capacity_mbps``)
   * - M4
     - Samples are held 1 ns after ``rx_clk`` at the pin. Against 1.0 to
       1.2 ns of insertion, hold failed by up to 0.25 ns at the slow corner.
     - minor
     - Capture registers by the west pins with at most 1.3 ns of insertion
       and a delay cell on each input.
     - sign-off hold on ``rx_sample`` and ``rx_sof`` at both corners
   * - M5
     - SRAM address, data and control inputs need about 0.9 ns of hold at
       the slow corner, and the roughly 700 delay cells for it were missing
       from the area estimate.
     - minor
     - Counted in the estimate. Unused bit masks are tied high.
     - sign-off hold on the SRAM inputs
   * - M6
     - Pages are freed six at a time, so at D = 16 the decoder frees 18
       pages in 8 windows against the 16 that the next block needs.
     - minor
     - None in the design. The margin of two pages was enough at 16
       lanes. At 8 lanes a five-iteration codeword takes 1,876 cycles, so
       16 of them outlast a D = 16 block at line rate by about 315 cycles.
       The queue grows at every block, and the first codeword is dropped
       in the 18th block in a row, not the third as first estimated.
       Firmware sets ``max_iter`` to 4 or less for line rate
       (specification, Lane count).
     - bench run line_rate with max_iter forced to 2 .. 6 on 3 and 20
       blocks
   * - S1
     - A fully erased codeword passed as the all-zero word and was sent as
       576 zero bits, marked decoded.
     - serious
     - Success also needs no APP value at 0 in the final iteration
       (specification, Decoder).
     - bench run depths_fades
   * - S2
     - The rx reset flag changed asynchronously inside running ``dec_clk``
       logic.
     - serious
     - The flag passes two more ``dec_clk`` registers before any logic
       reads it, and the synchronized Gray pointer passes two more stages
       as well.
     - bench run reset_rx, with the reset at each cycle offset of a word
   * - S3
     - The header copies could not be found before D was known, because
       the header length depended on D.
     - serious
     - Every header copy is padded to the 16-codeword length (156 bits).
       The copies then sit at fixed places and the depth field is summed
       like any other bit.
     - bench run depths_fades, with a fade over part of the header
   * - S4
     - With the request queue full, a new request changed ``req_tag`` while
       ``req_valid`` was high and the entry waited on the port.
     - serious
     - The entry on the port is never dropped. The oldest entry behind it
       is. An acceptance in the same cycle frees its place first.
     - bench run backpressure
   * - S5
     - At D = 1 and 2 the held budget was found to overfill the soft buffer
       before the next block's first page group.
     - none
     - No change. The case holds for the unpadded 84-sample header of the
       first plan. With the 624-sample header of S3 and 8 lanes, page
       group 0 of the next block fits in the pages left free, and the
       later groups wait for the frees. With five iterations the first
       decode frees its pages 1,896 cycles after the block ends. At D = 1
       group 2 is due at 2,055 cycles (margin 159). At D = 2 group 1 is
       due at 2,101 (margin 205), and group 4 at 3,856 against the second
       free at 3,792 (margin 64). B(D) still holds (20 at D = 1, 19 at
       D = 2), but at D = 2 decodes about 35 cycles longer drop a
       codeword. At 16 lanes the margins were 824 (D = 1) and 870
       (D = 2).
     - bench run budget, model test of the D = 2 margin
   * - T1
     - 20 codewords held from D = 1 blocks, then a D = 2 block. Its page
       groups 0 to 3 take the two free pages and the six that the first
       decode frees. Group 4 finds no page, and entry 0 is dropped.
     - minor
     - None. The budget of the new depth does not release codewords held
       under the old one. The drop is counted (DROPPED = 1) and the pages
       of entry 0 go to entry 1.
     - bench run budget
   * - T2
     - The first synthesis at both lane counts came out about twice the
       31,000 cells first planned (run record "First synthesis at 16 and 8
       lanes"). At 8 lanes an iteration takes 362 cycles (372 the last) and
       a five-iteration codeword about 1,900, or about 46 Mb/s.
     - serious
     - ``LANES`` = 8, the count nearest the planned size, as the plan's
       rule for R4 requires. The planned size is now that first synthesis,
       under the 62,000-cell ceiling, and the throughput requirement at 8
       lanes is two iterations at line rate (at least 50 Mb/s).
     - first synthesis run record, bench run line_rate
   * - T3
     - The first placement timed the path from the raw ``hresetn`` pin
       through logic to ``ahb_hreadyout`` at -4.04 ns. The pin is bounded
       like every asynchronous input and the output budget takes 10 ns of
       the 20 ns period, so no placement could meet it.
     - serious
     - ``ahb_hreadyout`` is a register. The AHB domain takes its first
       transfer two ``hclk`` cycles after ``hresetn`` rises, and masters
       must leave the bus idle until then.
     - first placement run record, bench run reset_all
       (read just after ``hresetn``)
   * - F1
     - The sign-off comparison of the netlist with the RTL failed on 64
       receive-unit registers in the first two full runs. Yosys reads a
       one-bit unpacked array ``[0:15]`` with element 0 as bit 15, and
       synthesis names element 0's register ``[0]``, so the delay-line
       flags were paired wrongly.
     - serious
     - The two flags are packed vectors. No one-bit unpacked array is left
       in the RTL.
     - sign-off check rtl, run records layout-9 and release-1.0
   * - F2
     - Nine mutants survived the benches after the RTL freeze, among them
       the rx apply take, the rx OCC trigger synchronizer and the STATE
       copy.
     - minor
     - Four have checks in runs reset_rx and reset_dec. For the other five
       the survivor record shows that no input allowed by the interface
       specification makes them visible.
     - sign-off check mutants, mutant survivor record
   * - F3
     - No clock-path transition limit was set, so chip integration had no
       bound for the trees and the own slew check judged nothing.
     - minor
     - 0.30 ns on every clock in every mode, and the own check fails on a
       tree pin over it or on a missing limit.
     - own check clock-slew, run record release-1.0
   * - F4
     - ``scan_en`` was held by case analysis in all three modes, so its
       tree was never timed and the settle time before capture was
       unknown.
     - minor
     - Capture holds the OCC muxes at their select pins and bounds
       ``scan_en`` to every scan-enable pin by 8 ns, below the two OCC
       cycles that pass before the first capture pulse.
     - sign-off checks constrained and slack, worst-path tables of the
       release record
   * - F5
     - The run records gave no worst path after layout, and the
       pass-through stages had no slack against the neighbours' budgets.
     - minor
     - ``make paths`` writes the worst setup and hold path of every clock,
       mode and corner and the three pass-through segments.
     - run record release-1.0
   * - C1
     - Gated registers push ``dec_clk`` skew past 0.6 ns. Release 1.0 has
       arrivals from 1.66 to 1.88 ns at slow. A gate and its leaf buffer add
       about 0.53 ns with derate, so gated registers arrive near 2.41 ns
       while SRAM clock pins, every-cycle registers and synchronizers stay
       at 1.66 ns, 0.75 ns of skew. At fast the 0.24 ns gap breaks hold on
       free-running to gated paths.
     - serious
     - The tree builder balances across the gates: each gated subtree is
       built first and its delay is given to the tree above as the latency
       of the gate's clock pin. Skew and insertion over every sink of a
       domain are checked at the clock-tree stage, and routing does not
       start when that check fails.
     - own checks clock-tree at the clock-tree stage and on the final
       layout, sign-off check slack (hold at fast), run record layout-11
   * - C2
     - The stitcher named a cell's tree by the driver of its clock net,
       which for a gated register is a gate inside a unit. Stitching then
       stops, or makes 800 to 1,300 trees, as many lockup latches, and
       chains that jump between groups across the die.
     - serious
     - A tree is a clock domain, traced back through gates and buffers to
       the OCC or ``hclk`` mux, in the stitcher and in the chain tracer.
       Chains are ordered by domain and location, with lockup latches only
       between domains.
     - own checks scan-shift (lockup count, balance within 5%, shift
       simulation on the routed netlist), run record layout-11
   * - C3
     - The gated netlist takes about 1,127,000 um2 of cells at the
       floorplan, a core of 3.97 mm2 at 52% and a die near 4.03 mm2, under
       the old lower bound of 4,330,000 um2. The fixed die of release 1.0
       would give 47.9% and stop the floorplan.
     - minor
     - The limits bound ``die_area_um2`` from above only (4,380,000 um2),
       and the outline is derived again from the gated netlist (1,110,513
       um2 of cells, die 4,002,483 um2 at 51.95%).
     - floorplan utilization check, sign-off check goals, run record
       rtl-freeze

The review also recomputed the following and found them to close: the macro
area and utilization, the height of the row stack, the pin count on each
edge, the SRAM read slack, the stream, AHB and pass-through budgets, the
crossing paths against their 8 ns bound, the check-message port use (16
accesses per layer on each single-port macro), and the ``dec_clk`` tree
estimate, which is tight and is measured at the first clock tree run.

Spare cells of release 1.2
--------------------------

The plan's spare-cell section was reviewed against the released flow and
checks before the layout changed. Its rows are numbered S1 to S5 like the
second round above, and are cited as spare-cell rows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - S1
     - The stitcher takes every scan flip-flop master, so about 150 spare
       flip-flops would be stitched, and their clock trace ends at a tie net
       that matches no domain. Left out there, they still fail the chain
       check, the shift check's count of registers off the chains and the
       placement stage's unclocked-register check.
     - serious
     - Spares are named ``spare_cNNN_<type>_<index>``. The stitcher, the
       chain tracer, the shift check, the unclocked-register check and the
       clock tree check leave that pattern out with a written reason, and
       fail on a functional register with no chain or no clock.
       ``RESET_B`` is tied low, so a spare's output is defined.
     - bad inputs scan_chain_spare_flop (DEF and netlist), place_unclocked,
       clock_unclocked; own check scan-shift on the routed netlist, run
       record release-1.2
   * - S2
     - Spares added after the floorplan are not in the outline's sum. The
       re-derived core holds the netlist at 51.33% and stops the floorplan,
       and on the release 1.1 core the spares give 52.52%.
     - serious
     - The clusters are created in the floorplan stage before the sum,
       placed and fixed once the rows exist, written into the floorplan's
       DEF and joined to the supplies ahead of the power grid. The outline
       is 4,815 sites by 459 rows at 52.02%.
     - floorplan stage, own floorplan check, run record release-1.2
   * - S3
     - A regular grid of about 75 clusters leaves cells up to 243 um from
       the nearest cluster beside the macro rows.
     - serious
     - Clusters are placed by a cover of the real rows, the strip west of
       RXBUF, the gaps beside APP0 and APP1 and the east zone included.
       The cover needs 113 clusters on the new outline, and 114 are
       placed. The review's figure was about 107.
     - own check spare-cells on the placed DEF (CI) and the final DEF
       (sign-off), bad input spare_cells_bad
   * - S4
     - The cluster was given as 20 cells and 300 um2. The review's mix is 21
       cells and 301 um2.
     - minor
     - The plan gives 26 cells and 337.5 um2, because 42 tied inputs take
       six tie-low cells at the library's fanout limit of 8.
     - own check spare-cells (tie nets of at most eight loads), sign-off
       check electrical
   * - S5
     - Spare cells drive nothing, and the requirements ask that every cell
       serve the function.
     - minor
     - The plan and the specification state that spares are the block's
       repair path after tape-out. They are layout cells, so the RTL is
       unchanged.
     - sign-off checks rtl and equiv with the spares present, run record
       release-1.2

Metal-only fix of release 1.3
-----------------------------

The plan's section on the release 1.3 fix was reviewed before the fix was
built, against the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - E1
     - The 1.3 GDS was compared only with a base GDS rebuilt from the same
       tree. The stream-out takes the kit's cell and SRAM layouts, so a
       changed view in the installed kit changes Activ, GatPoly or Cont in
       base and fix alike, the comparison passes, and the new metal masks
       no longer fit the release 1.2 base layers.
     - serious
     - Per-layer geometry digests of the release 1.2 GDS (shapes flattened,
       normalized and sorted, one digest a layer) are committed with their
       generator, and every layer of the 1.3 GDS outside Metal1 to Metal5
       and Via1 to Via4 must give them. The XOR against the rebuilt base
       stays, to list the masks that changed.
     - own check mask-compare in ``make signoff``, run record release-1.3
       (13 layers as recorded, only Metal2 to Metal5 and Via1 to Via4
       changed)
   * - E2
     - The plan changed the RTL, bench and model in the tree and took the
       base from the release commit in history. The requirements keep the
       frozen design's sources as they are, and a shallow clone or an
       exported tree has no history to build the base from.
     - serious
     - The tree keeps the release 1.2 RTL, testbench and scripts. eco/
       holds the RTL patch, the test patch and the stage script, make
       applies the patches to a copy under build/eco, and the fix has its
       own sign-off configuration (madura_ldec-eco) with the same limits, a
       frozen table and its own goals.
     - lock check on both configurations (CI), clean-checkout ``make
       signoff`` of both, run record release-1.3
   * - E3
     - The planned bad input for the mask comparison, the release 1.1 GDS,
       differs from 1.2 on every layer, so a comparison of bounding boxes
       or shape counts also refuses it, yet passes a GDS with one Cont shape
       moved by one grid step.
     - minor
     - The failing input is the 1.2 GDS with one Cont shape (and one Activ
       shape) moved one grid step, and the passing input is the 1.2 GDS with
       one extra Metal2 wire.
     - own target mask-bad-inputs on the rebuilt GDS in ``make signoff``,
       and on a small generated GDS in CI
   * - E4
     - With DEC_CONFIG never written both flops hold 4 after the fix, so a
       flop whose reset was not fixed still passes a test that only reads
       4 and decodes 4. After a reset of one domain alone only that
       domain's register takes its reset value, so a test that expects 4
       and 4 after either reset alone fails on correct hardware.
     - minor
     - The patched bench writes and applies max_iter 5 first. After
       ``hresetn`` alone DEC_CONFIG reads 0x0080_0414 and the decoder still
       runs up to five iterations, after ``dec_rst_n`` alone DEC_CONFIG
       reads 5 and the next codeword runs up to four, and after both, four
       and four, as the integration notes' reset table gives them.
     - patched bench runs on the RTL copy (``make eco-bench``), the rewired
       netlist (``make eco-bench-gates``) and sign-off's gate-level runs
   * - E5
     - A cell in the band under APP0 and APP1 can have a whole cluster
       within 200 um on the far side of APP2, but Metal1 to Metal4 are
       blocked over the macro and the wire runs round it, about 900 um.
     - minor
     - Spares are taken from the same side of every macro row as the pins
       they serve and ranked by wire length round the macros, not by
       straight distance. The run record gives each rewired net's routed
       length.
     - stage log and run record release-1.3, sign-off slack on the paths
       through the rewired pins

The review checked these and found them to close: 5 to 4 changes bit 0
alone (0x415 to 0x414) and leaves the decoder's per-codeword copy
``max_iteration``, which resets to 1, as it is. The rewiring gives the true
bit in both flops with the same polarity at every load, and three
inverters is the least, because the copy's D is the register's Q. Scan
order, chain lengths and lockup latches do not change, and neither do the
clock gates and their enables. Only the used inverters leave their tie
nets. The proof against the resynthesized 1.3 netlist pairs true-bit
flops. The frozen table keeps no logic, so single inverters do not trip
it. The ``hclk`` path into the register keeps about 2 ns of setup slack,
hold only gains data delay, and four iterations take about 1,504 cycles a
codeword against a line time of 1,766 (about 58.7 Mb/s).

130 MHz speed grade of release 2.0
----------------------------------

The plan's section on release 2.0 was reviewed against the locked testbench,
the sign-off limits of the grade and the measured paths of earlier
releases, before the new layout was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - V1
     - The plan's fix for the worst path was already in the design. The
       SOFT0 and SOFT1 reads go straight into
       ``u_sbuf.u_arbiter.bank_rdata`` and the RXBUF read into the
       combiner's ``pin_word``. Those paths needed 7.641 ns (SOFT1,
       release 1.2) and 7.609 ns (RXBUF, release 1.0), so at 7.692 ns they
       start at about +0.05 ns.
     - serious
     - Read registers at the macro's output pins with nothing else on their
       nets, a tree in which the macro and its read registers share the
       launch and capture path, and a stated useful skew of about 0.25 ns
       on the SOFT and RXBUF clock pins. The macros' input paths are timed
       with that skew.
     - placed, clock-tree and routed timing of every SOFT and RXBUF read
       path at slow (run record release-2.0), own skew and insertion
       checks over register and macro clock pins
   * - V2
     - The fallback of one more stage in the layer loop fails the locked
       testbench. ITER_CYCLES reads 372 with the 8-cycle loop and would read
       384 with a 9-cycle one.
     - serious
     - Dropped. Nothing in the function changes.
     - locked testbench at 7.692 ns
   * - V3
     - A run of its own for five iterations at line rate would be a
       thirteenth testbench run, and sign-off takes at most twelve.
     - serious
     - At least six D = 16 blocks back to back at ``max_iter`` 5 with early
       termination off go into the ``workload`` run. Its check requires
       the decoder to be idle at every block boundary and no codeword to
       be dropped at 7.692 ns, and at 8.695 ns the same run fails.
     - bench run workload at 7.692 ns, and at 8.695 ns by ``make
       workload-slow-grade`` (run record release-2.0)
   * - V4
     - The OCC testbench and the four-state reset testbench set the
       ``dec_clk`` period as a constant, so they would go on testing
       8.695 ns.
     - serious
     - Both leave the locked set, and only that constant changes: an OCC
       half period of 38,460 steps of 100 fs and a reset testbench period
       of 7.692 ns.
     - OCC simulation at 7.692 ns (exactly two pulses a trigger, none
       narrower than 3.846 ns), four-state run on the 2.0 netlist
   * - V5
     - The plan's cycle sum was wrong. 1,876 cycles are a 56-cycle load,
       four iterations of 362 and the last of 372, not five iterations of
       372 and a load.
     - minor
     - The sum is restated. The load runs in series with the decode inside
       LOAD_INTVL, so a load stage would also cost a cycle a codeword.
     - bench figures ``iteration_cycles`` and ``capacity_mbps`` at
       7.692 ns

Hand-off views of release 2.0.1
-------------------------------

The plan's section on release 2.0.1 was reviewed against the release 2.0
bench, views scripts, constraints and records before any of it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - H1
     - The idle rule of the plan counted a codeword as gone at a decoded
       record or a request. Once the held count reaches B(D) a failed
       codeword leaves as a one-beat release record (B(16) = 2). The
       workload case enters its line-rate blocks with one codeword held,
       so a bad input with one failure in each of five blocks has four
       releases that would never count as exits, and it would fail at
       7.692 ns as well as at 8.695 ns, which proves nothing.
     - medium
     - A codeword leaves at its first exit of any kind (decoded record,
       release record or request). Each header entry, read from the
       stimulus in order, takes the earliest matched exit of its tag that
       no earlier entry took, so a release of a held codeword by a later
       header is not taken for the new codeword of that tag. The bad input
       runs as a pair that must pass at 7.692 ns and fail at 8.695 ns.
     - ``make workload-failures`` (both periods) and ``make
       workload-slow-grade``, in CI; the bench run ``workload`` at
       7.692 ns in sign-off (run record release-2.0.1)
   * - H2
     - In capture ``scan_en`` carries only the 7.5 ns bound and a hold
       false path, and the views check judged only ports with an input or
       output delay. A capture Liberty without ``scan_en`` arcs, or with
       arcs timed against the full period, would pass.
     - medium
     - The flat and model sessions give every bound-only port an input
       (or output) delay against each clock that takes it, so its arcs
       are compared. A capture view without ``scan_en`` arcs, a view of
       the wrong mode and one of the wrong corner are bad inputs. Each
       view's header and the integration notes give the bound and the
       block's share of it.
     - ``make views-check`` and ``make views-bad-modes`` inside ``make
       signoff`` (run record release-2.0.1)
   * - H3
     - The locked goal scales ``bench_capacity_mbps`` by 130/115, since
       the bench states capacity at 115 MHz. An edit of the unlocked bench
       that stated capacity at the run's period would give 53.22 Mb/s
       against a goal of 60.16, and a record rewritten in the same run
       would store it.
     - medium
     - Only the idle rule changes. FIGURE lines and the 115 MHz arithmetic
       stay, and the 2.0.1 run is compared against the 2.0 record, which
       is not written again.
     - record check of the clean-checkout sign-off run (run record
       release-2.0.1)
   * - H4
     - A delay cell can serve several classes. Capture does not case
       ``scan_en``, so scan-in paths are timed in capture too, and the
       SOFT write data is one net per bit to both banks. The 2.0 count of
       128 delay cells in front of the read macros counted macro pins.
     - low
     - Classes by endpoint in a stated order (SRAM pin group, scan-in
       segment, port, functional D pin by unit), a shared class for a cell
       that serves several, every cell counted once, and each class timed
       without its cells with every cell removed once.
     - ``make hold-cells`` inside ``make signoff`` and ``make
       hold-cells-bad-input`` in CI (run records hold-cells and
       release-2.0.1)

Hold repair of release 2.1
--------------------------

The plan's section on release 2.1 was reviewed against the release 2.0.1
hold-cell record and the flow's stage scripts before the flow was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - J1
     - The flow gave the SRAM clock pins 0.1 ns of extra hold uncertainty
       at every stage, the ECO stage included, so a margin meant for the
       wires to come was paid again after routing. The kit's hold time
       rises with clock slew, but at the 2.0 layout the slew at every SRAM
       clock pin falls from the tree stage to the final layout.
     - high
     - The margin is set by stage and corner. Before routing it is the rise
       of the SRAM hold time over the tree-to-final slew in the kit's
       tables (0.002 ns at slow, none at fast). At the ECO stage it is the
       measured difference between the flow's extraction and timing and
       sign-off's at SRAM inputs (0.025 ns slow, 0.007 ns fast), after the
       extraction took the LEF's via resistances and sign-off's corner
       capacitance.
     - ``make hold-margins``, sign-off hold at SRAM inputs and the SRAM
       classes of ``make hold-cells`` (run records hold-margins and
       release-2.1)
   * - J2
     - The 2.0 worst hold (+0.069 ns) lies at an OCC synchronizer that no
       delay cell drives, so a correct 2.1 layout ends near the repair
       margin and "hold does not shrink" cannot hold. The setup reference
       was rounded above the record.
     - medium
     - Hold at both corners in every mode must be at least the repair
       margin less the stated flow-to-sign-off difference. Setup at slow
       stays at or above +0.20 ns in every mode.
     - sign-off slack of the record run against both floors (run record
       release-2.1)
   * - J3
     - A check of the flow's hold slack with one unsigned threshold would
       need 0.19 ns to pass the output budgets and could not fail on an
       input read 0.15 ns high. Its only planned bad input was the 1.3 to
       1.6 ns error.
     - medium
     - Every mode and corner is a mode of its own in the flow, so the
       reading equals a single-mode session's. Before each hold repair six
       such sessions time the stage's database and wires, and the stage
       stops on optimism over 0.01 ns at any endpoint, the deliberate SRAM
       margin taken off first. Pessimism over 0.05 ns is reported. The
       final layout is compared with sign-off's own slack.
     - ``make hold-reading-bad-input`` in CI (the 2.0 reading, one
       register 11 ps optimistic, a cut line), the comparison before every
       hold repair of the flow and ``make flow-reading`` in ``make
       signoff``
   * - J4
     - Any margin before routing places cells that routed wires do not
       need, and the layout tool's hold repair also pads ends that meet
       the margin narrowly.
     - medium
     - Repair places cells only at ends that miss. The target before
       routing is chosen on layouts so that the ECO stage, which finishes
       hold on extracted wires to 0.05 ns, adds under one cell in twenty.
     - per-cell judgement of ``make hold-cells`` on the 2.1 layout and the
       attempts table (run record release-2.1)
   * - J5
     - The hold-cell report tested SRAM first, removed whole classes only,
       labelled cells with the 2.0 causes and left the 745 hold buffers
       unclassed and in place.
     - medium
     - Delay cells and hold buffers are classed by endpoint and counted by
       kind, each cell is judged on routed wires inside its class, and a
       class is also timed with every hold buffer out.
     - ``make hold-cells`` on the 2.0 and 2.1 layouts, side by side (run
       records hold-cells and release-2.1), and ``make
       hold-cells-bad-input`` in CI

Resets and test mode, release 2.2
---------------------------------

Three faults were found in the release 2.1 RTL, each with an input that the
interface specification or the integration notes allow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - K1
     - ``dec_rst_n`` alone with the RXBUF write pointer at or below 480
       words: the reader restarts at word 0, finds the last block again and
       sends its decoded record a second time.
     - high
     - The reader starts at the write pointer after reset, as after the
       rx reset flag, and hunts for the next ``rx_sof``.
     - run ``reset_dec`` (a block sent, ``dec_rst_n`` alone, the next
       block expected once)
   * - K2
     - ``hresetn`` 20 to 70 ns after an APPLY write: the other domains
       take the reset values of RX_CONFIG and DEC_CONFIG on a request that
       their synchronizers still show, or a mix of bits at the reset edge.
       The snapshot copies had the same fault in the other direction.
     - high
     - The configuration to apply, the clear bit and the snapshot copies
       sit in registers without reset that load only when a request
       starts, behind gates that stay shut in reset.
     - run ``reset_all`` (``hresetn`` at 23 moments of an apply); bit
       mixes are not visible in simulation
   * - K3
     - Steps 1 and 2 of Test and scan: with ``scan_en`` opening every
       clock gate in RTL simulation, a decoder assertion fails after about
       60 ``scan_clk`` cycles.
     - low
     - Every assertion is off while ``test_mode`` is high.
     - run ``reset_all`` (500 ``scan_clk`` cycles of shift)
