# Madura-LDEC

Madura-LDEC is the soft-combining LDPC receive decoder of a terrestrial
free-space-optical modem, built as one flat block, `madura_ldec`, on IHP
SG13G2 at 115 MHz. It takes one 3-bit soft sample per `rx_clk` cycle, erases
fades, carries the samples into the decoder clock domain through a circular
buffer, deinterleaves and combines every copy of a codeword into 4-bit LLRs,
and decodes each codeword with a layered offset min-sum decoder on a
rate-3/4 QC-LDPC code (768 bits, 12 layers of 16 x 16 circulants). A decoded
codeword leaves on a 32-bit stream; a failed one raises a retransmission
request and waits in the soft buffer for its next copy. Nine SRAMs, AHB-Lite
control, and two pass-through stages of the chip's 144-bit transmit bus.

![Placed cells by unit](doc/layout_units.png)

**The block is not signed off.** The last full sign-off run (`runs/layout-8.rst`,
clean export of commit 41a16ad) ended in SIGNOFF FAIL on `rtl` and `mutants`,
both caused by one receive-unit line that Yosys read differently from the
simulators; commit 4673f53 replaced it, and the RTL as Yosys reads it now
passes the bench, but the full run has not been repeated on it. The items still
open are listed in `signoff/pending` and below.

The RTL is frozen at commit 4673f53 (`runs/rtl-freeze.rst`).

## Targets and results

Figures from the full sign-off run `layout-8` (commit 41a16ad) unless the row
names another run. "Own" marks a project script; the others are checks of the
sign-off command.

| target | limit | result | from | status |
|---|---|---|---|---|
| setup, all modes, slow corner, 5% OCV | slack >= 0 | +1.099 ns worst | layout-8 | met |
| hold, all modes, slow and fast | slack >= 0 | +0.068 ns worst | layout-8 | met |
| port budgets, uncertainties, derates, crossings | as specified | sdc, constrained, exceptions, crossings, clocks passed; port skew 0.181 ns | layout-8 | met |
| clock skew per domain (own) | 0.6 ns | 0.132 ns worst (dec_clk, func, slow) | layout-7, check of commit 2810d42 | met |
| clock insertion from the pin, OCC included (own) | 2.7 ns | 2.164 ns worst (hclk in shift, slow); dec_clk 2.009 ns | layout-7, check of commit 2810d42 | met |
| outline and starting utilization (own) | near 4:3, 52% | 1.33, 52% at the floorplan, 54.4% routed | layout-8 | met |
| signal layers Metal1..Metal5, grid Metal5/TopMetal1 | TopMetal2 free | no signal wire above Metal5; routing passed | layout-8 | met |
| static IR drop per rail | 3% | 0.24% at 86.7 mW (workload run) | layout-8 | met |
| DRC and LVS (IHP decks, no waiver) | clean | 0 markers; LVS passed | layout-8 | met |
| router violations, antennas, slew, load, fanout | none | 0; antenna and electrical passed | layout-8 | met |
| eight scan chains balanced within 5% (own) | 5% | 1,717 cells on each chain, shift simulation passed, scan definition agrees | layout-7, check of the commit after 2810d42 | met |
| OCC: two pulses per trigger, full width, clean return to shift (own) | as specified | OCC testbench passed | layout-8 own checks | met |
| no unknown control output after reset (own, four-state) | none | passed on RTL, synthesized and routed netlists | layout-8 own checks | met |
| testbench, netlist simulation, coverage | all runs, 90% lines and branches | 12 of 12 runs; gatesim passed; 98.8% lines, 96.0% branches | layout-8; coverage on commit d7d9c7e | met |
| netlist against the RTL (`rtl`) | proved | failed on 64 receive-unit registers before 4673f53 | layout-8 | open, rerun due |
| mutants | 26 of 30, 14 of 20 | 26 of 30 and 15 of 20; four and five survivors are listed in `runs/rtl-freeze.rst` | `--only mutants` on 299e3c2 | met |
| iteration cycles (bench figure) | 280 | 372 at 8 lanes (239 at 16) | bench, workload run | open |
| decoder capacity (bench figure) | 60 Mb/s | 47.08 Mb/s at 8 lanes (72.93 at 16) | bench, workload run | open |
| cells after synthesis | planned about 31,000 | 56,963 logic cells | layout-8 | see notes |

Notes:

* The lane count was set to 8 by the plan's rule (the first synthesis
  nearest the planned 31,000 cells: 61,299 logic cells at 16 lanes, 55,973
  at 8; `runs/synth-first.rst`). The two throughput limits are written for 16
  lanes and stay open until they are rewritten for 8.
* The locked limits give a planned size of 62,000 cells, twice the
  specification's figure; this is listed as open (`limits-cells`).
* The picture shows the placed cells of layout-8 coloured by unit, drawn by
  `make unit-picture` from the final DEF. Cells without a unit in their
  name (synthesized logic, buffers of the layout flow) take the unit of the
  logic they drive, and clock-tree buffers count as clk. The event counters
  and the receive side of the register handshakes are drawn with regs.

## What is where

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), interface specification (`interface.rst`), unit interfaces, plan with floorplan and clocking, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; `madura_dec_schedule.sv` is generated by `model/gen_code.py` |
| `model/` | code generator and check, bit-exact reference model, case generator |
| `tb/` | top-level testbench, OCC testbench, four-state reset testbench |
| `tests/` | model tests; `tests/cases/` holds the generated bench cases and the bad inputs that each own check must refuse |
| `protocol/` | Murphi models of the retransmission and page protocol (`make model`, outside CI) |
| `constraints/` | SDC by mode (func, shift, capture), by clock and interface |
| `flow/` | one Tcl script per layout stage, settings by stage |
| `scripts/` | own checks and small generators |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |
| `tools/` | everything that names the installed synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The project needs the installed sign-off command `signoff`, the four tools
named in `tools/README.rst`, the IHP SG13G2 kit under `$PDK_ROOT`, and the
open tools of the machine (Yosys, OpenROAD, KLayout, Verilator). Make
`build/` a link to a folder with room (about 20 GB for a full run).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the code check, the case and model tests, `signoff run --only
lock,design,bench`, synthesis and the flow through global placement
(failing on unconstrained endpoints, constraints that match nothing,
illegal macros and unconnected supplies), the equivalence proof of the
placed netlist against the RTL, `signoff run --early` on the placed DEF,
the floorplan and scan check, and each own check on its bad input.

`make signoff` rebuilds everything from a clean checkout to GDS (synthesis,
floorplan, scan, power grid, placement, clock trees, routing, ECO, fill,
GDS merge) and runs the full sign-off and the own checks. It takes about
an hour and a half on 8 threads. `make model` runs the protocol models.
After a full run, `make unit-picture` draws the picture above from the
final DEF, and `make paths` writes the worst setup and hold path of every
clock, mode and corner of the final layout, timed on the sign-off's
extracted parasitics, as rst tables in `build/paths/`.

`make views` writes the hand-off views of the final layout (GDS, LEF,
Liberty, netlists, SPEF, SDC and the scan definition) into `build/views`
in about a minute and a half, and `make views-check`, which `make signoff`
runs too, reads them back against the layout. `make views-figures
FIGURES_RUN=NAME` then writes the figure tables of the integration notes,
naming the layout run they come from.
