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
(``synth-first.rst``), R5 workload, R6 copies, R7 reset_rx, R8 the scan
shift simulation on the routed netlist (``layout-2.rst``). All pass except
the two throughput goals of R5, which are open at 8 lanes.
