RTL freeze
==========

The RTL is frozen at commit 4673f53. From there on an RTL change needs a
reason from a report, a review or a failing test, and is recorded here.

The frozen RTL builds the decoder at 8 lanes. On the commit before the last
receive-unit change (d7d9c7e), ``signoff run --only bench,coverage``
passed:

=====================  ==============
figure                 value
=====================  ==============
bench runs passed      12 of 12
lines covered          98.8 %
branches covered       96.0 %
=====================  ==============

The last change before the freeze (4673f53) writes each RXBUF sample nibble
through a decoded slot in place of a variable part-select. Yosys turned that
select into a shift by a negative offset that Verilator reads as zero, so
the RTL as the mutant check reads it wrote empty words and mis-decoded every
header. Simulation of the source and the synthesized netlist were not
affected. With the change the RTL as Yosys reads it passes all twelve runs.

The serious review findings R1 to R8 each have their run: R1 budget and
copies, R2 backpressure, R3 copies, R4 the first synthesis
(first synthesis record), R5 workload, R6 copies, R7 reset_rx, R8 the scan
shift simulation on the routed netlist (run record layout-2). All pass. The
throughput requirement of R5 is the two-iteration capacity at 8 lanes,
which the bench run line_rate measures.

Changes after the freeze
------------------------

* Commit 9dbe1eb declares the receive unit's delay-line flags
  ``line_sof`` and ``line_erase`` as packed vectors instead of one-bit
  unpacked arrays. Sign-off's comparison of the netlist with the RTL
  (layout-9) failed on them and on the packing register that reads them,
  because Yosys reads element 0 of a one-bit ``[0:15]`` array as bit 15,
  while synthesis names element 0's register ``[0]``. The bench and the
  equivalence job were not affected. Behaviour is unchanged, and no other
  one-bit unpacked array is left in the RTL.

Mutants
-------

On the frozen RTL the mutant check caught 24 of 30 mutants over all modules
(bar 26) and 15 of 20 in control logic (bar 14). Two survivors, a combined
LLR bit stuck at 0 in the read-modify-write sum and bit 37 of the soft-buffer
bank 1 data stuck at 1, were hidden because every copy in the bench was
either saturated or clean. The copies run gained a codeword whose first copy
fails and whose second, moderately noisy copy leaves unsaturated combined
LLRs that decide the outcome (commit 299e3c2). The check then caught 26 of 30
and 15 of 20. Survivors still without a test:

* the early-termination check term of ``madura_dec_termination.sv``, which
  the no-change and no-zero terms nearly always agree with;
* the rx apply take held at 1, which only moves an apply a few cycles earlier;
* the rx reset flag's first synchronizer stage stuck at 1, which releases the
  flag one cycle early, inside the reader's own delay stages;
* the rx OCC trigger synchronizer, reached only in capture mode, which the
  OCC testbench covers but the top-level bench does not;
* in control logic, five registers never reset or stuck (lane index valid,
  captured valid, write-back edge, queue push, snapshot done), not yet
  analysed.

Release 1.1
-----------

The RTL of release 1.1 builds its enabled register groups on 574 clock
gates (plan, section "Clock gating"). We declare it frozen at commit 7e0ae73.
The twelve runs of the locked testbench gave logs identical to those of
release 1.0 in the simulator, cycle for cycle, including
``iteration_cycles`` 372, ``capacity_mbps`` 47.08 and
``capacity_two_iterations_mbps`` 111.80. The four-state reset bench passed
on the RTL. Sign-off's bench, equivalence and rtl checks passed in the
clean-checkout run of release 1.1 (run record release-1.1).

The first synthesis of the gated RTL against that of release 1.0 (commit
24981d0), both from the synthesis log, and the cells at the floorplan with
the scan flops swapped in:

=================================  ===========  ===========
figure                             release 1.0  release 1.1
=================================  ===========  ===========
cells                              61,822       37,467
logic cells                        56,914       35,518
buffers                            4,897        1,938
registers                          13,750       13,750
clock gates (sg13g2_slgcp_1)       0            574
sg13g2_a22oi_1                     15,323       6,097
sg13g2_inv_1                       12,846       2,754
area with the SRAMs (um2)          2,037,719    1,847,801
standard cells at floorplan (um2)  1,300,780    1,110,513
synthesis estimate of dec_clk      +0.33 ns     +0.01 ns
=================================  ===========  ===========

The logic cells fell by 38% and the cell area at the floorplan by 15%. The
synthesis estimate of the ``dec_clk`` margin fell, since the estimate adds a
clock tree behind each gate. The placed and routed layout met setup by
1.12 ns (layout-11).

The gates open while their domain is in reset. Without that, a gated
register whose reset is low from time zero never sees a reset edge in a
two-state simulator, and the first sign-off bench of the output and
register units read configuration registers at 0 instead of their reset
values. The term sits in the gate wrapper, so that every gate has it.
