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

The placed cells of release 1.2 coloured by unit, with the nine SRAMs
named by their role and the 114 spare-cell clusters in brown, drawn by
`make unit-picture` from the final DEF. Synthesized logic and the layout
tool's buffers take the unit of what they drive, and clock-tree buffers and
clock gates count as clk. `doc/layout.png` shows every layer of the routed
GDS.

**Release 1.2 (commit bf12976): spare cells.** Release 1.2 adds 114
clusters of spare cells (2,964 cells, 38,473 um2) for a functional fix in
the metal and via layers alone, places them by a cover of the free rows so
that every placed cell has a whole cluster within 200 um, and derives the
outline again with them at 52.02% (plan, section "Spare cells"). The free
rows are filled with decap cells, and the clock tree leaves out
sg13g2_inv_1. The RTL, function, ports, memories, lane count and modes are
those of release 1.1, and the twelve bench logs are unchanged. A clean
checkout of commit bf12976 gave SIGNOFF PASS from `make signoff` and from
`signoff run --release` beside it (30 checks passed, the record among
them, and 4 not applicable: nothing
frozen, no committed view, no hardened block, no planted fault). The first
clean-checkout run, of commit cf5a4ef with `make signoff
SIGNOFF_FLAGS=--record`, gave SIGNOFF PASS, and every own check, the
spare-cell check and the check of the hand-off views passed; commit bf12976
adds its figures to `runs/signoff.csv`, and its own run passed every own
check again (run record release-1.2). Later commits add only documents. Nothing is
listed in `signoff/pending`. Releases 1.1 (commit 6b724e3) and 1.0 (commit
24981d0) are signed off as recorded in run records release-1.1 and
release-1.0.

## Targets and results

Every figure of release 1.2 comes from the clean-checkout sign-off of commit
cf5a4ef (run release-1.2, `make signoff`, `make paths` and `make views`);
the release 1.1 column comes from run release-1.1 of commit 6b724e3. "Own"
marks a project check; the others are checks of the sign-off command.

| target | limit | release 1.2 | release 1.1 | status |
|---|---|---|---|---|
| power, workload run, typical corner | at most 55 mW | 33.95 mW | 34.5 mW | met |
| setup, every mode, slow corner, 5% OCV | slack >= 0 | +1.054 ns (func and capture, `dec_clk`, SOFT1 read to the bank mux) | +1.120 ns | met |
| hold, every mode, both corners | slack >= 0 | +0.064 ns (`rx_clk`, fast corner) | +0.063 ns | met |
| pass-through stages, neighbours' 11 ns budgets | slack >= 0 | `pt_in` to first stage +4.427 / +0.971 ns, stage to stage +18.147 / +0.158 ns, second stage to `pt_out` +6.756 / +0.212 ns (setup at slow / worst hold) | +4.064 / +0.922, +17.678 / +0.130, +5.885 / +0.188 ns | met |
| port budgets, uncertainties, derates, crossings | as specified | sdc, constrained, exceptions, crossings and clocks passed; port skew 0.071 ns in func and capture, 0.323 ns of 1.2 in shift | passed; 0.148 ns | met |
| clock skew per domain, gated and free-running sinks together (own) | 0.6 ns | 0.299 ns worst (`dec_clk`, func, slow) | 0.241 ns | met |
| clock insertion from the pin, OCC included (own) | 2.7 ns | 2.477 ns worst (`dec_clk` from `scan_clk`, shift, slow) | 2.462 ns | met |
| clock-path transition, every tree pin, gates included, both corners (own) | 0.30 ns | 0.276 ns worst (a `dec_clk` trunk buffer, slow); no pin over | 0.235 ns | met |
| `scan_en` to every scan-enable pin, capture | 8 ns | 4.392 ns latest arrival at slow, 1.745 ns at fast | 4.326 ns | met |
| die area | 3,980,000 to 4,380,000 um2 | 4,071,805 um2 (2,326.56 x 1,750.14 um) | 4,002,483 um2 | met |
| starting utilization, aspect (own) | 52% +- 0.5, near 4:3 | 52.02% at the floorplan (spares 0.96%), 55.6% routed; 1.33 | 51.95%, 55.9% | met |
| spare cells: a whole cluster within 200 um of every placed cell, inputs tied in the cluster, outputs open (own) | 200 um | 114 clusters, 2,964 cells, 38,473 um2, all fixed; 194.7 um largest distance; 684 tie nets of at most 8 loads | none | met |
| signal layers | Metal1 to Metal5, TopMetal2 free | no wire above Metal5; routing passed | same | met |
| static IR drop per rail | 3% | 0.27% (3.2 mV) | 0.21% (2.5 mV) | met |
| DRC and LVS, IHP decks | clean | 0 markers, 129,597 decap cells included; LVS passed | 0 markers; LVS passed | met |
| router, antennas, slew, load, fanout | none | 0 violations; antenna and electrical passed | same | met |
| eight scan chains within 5% (own) | 5% | 1,717 cells on every chain, 2 lockup latches, 228 spare flops on none; shift simulation on the routed netlist passed | same, no spares | met |
| OCC: two pulses a trigger, full width, return to shift (own) | as specified | 2 pulses on each of 5 triggers per OCC; OCC testbench passed | same | met |
| no unknown control output after reset (own, four-state) | none | passed on RTL, synthesized and routed netlists, spares included | same | met |
| testbench, netlist simulation | every run | 12 of 12 runs, logs equal to release 1.1 but for run times; gatesim passed | 12 of 12 | met |
| coverage | 90% lines and branches | 99.0% lines, 96.8% branches | same | met |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 16 of 20, the survivors of release 1.1; six argued invisible, one listed as a miss (below) | same | met |
| netlist against RTL and synthesis | proved | rtl and equiv passed with the spares present | rtl and equiv passed | met |
| decoder capacity, two iterations forced | at least 50 Mb/s | 111.8 Mb/s (bench run line_rate) | 111.8 Mb/s | met |
| iteration cycles and capacity equal to release 1.1 | equal | 372 cycles, 47.08 Mb/s | 372, 47.08 | met |
| cells after synthesis | at most 62,000 | 37,458 (35,518 logic cells, 574 clock gates) | same | met |

Power by group of cells, from sign-off's power step (runs release-1.2 and
release-1.1). The decaps are left out of the groups and are in the total of
the sign-off command.

| group | release 1.2 | release 1.1 |
|---|---|---|
| flip-flops | 15.0 mW | 15.0 mW |
| clock tree and clock gates | 8.2 mW | 8.6 mW |
| SRAMs | 6.6 mW | 6.6 mW |
| logic | 3.1 mW | 3.2 mW |
| hold delay cells | 1.0 mW | 1.0 mW |
| spare cells | 0.0 mW | none |
| total | 33.9 mW | 34.5 mW |

The decoder is built with 8 lanes (see the first-synthesis record). Two
figures written for 16 lanes are still printed, with no limit:

| figure (bench run workload) | 8 lanes | 16-lane trial (run record lanes-16-trial) |
|---|---|---|
| longest iteration | 372 cycles | 239 cycles |
| capacity with five iterations forced | 47.08 Mb/s | 72.93 Mb/s |

Firmware sets `max_iter` to 4 or less for line rate. The line_rate run with
each count forced shows four iterations keeping up with D = 16 blocks back
to back at 50 Mb/s, while five fall behind by 315 cycles a block and drop a
codeword in the 18th block (run record line-rate). The workload run forces
five iterations for the power analysis and does not reach that block.

## Open items

The block is signed off with nothing pending. These weaknesses were found
and stay as they are:

* The spare-cell cover leaves 5.3 um of the 200 um rule at its worst cell
  (194.7 um), and it is a greedy cover: 113 clusters reach every row, and
  the settings place 114 so that a small shift of the pins does not stop
  the floorplan. No cover with fewer clusters was searched for.
* The spare flip-flops and gates are not exercised by any test. They are
  held in reset with every input tied, and their use is left to the fix
  that needs them.
* The decap cells cover about 1.59 mm2. The note in the earlier flow that
  they break Metal1 spacing was never backed by a marker and could not be
  reproduced. Sign-off's DRC passed with them, but it leaves the density
  rules out (its note: density was not checked), so their effect on
  density is not checked.
* Mutant 110, which updates the early-termination flag of
  check-node column 21 in every cycle, is a miss: the locked testbench does
  not detect it. A block of all-zero data with fades erasing columns 21,
  39, 43 and 47 shows it (one iteration reported instead of two), but no
  bench run has such a block. The other six survivors change nothing
  visible, four for any input and two within the reset rules (mutant
  survivor record).
* The clock gates cost insertion delay: `dec_clk` reaches its latest
  register 2.477 ns after `scan_clk` at the slow corner, 0.22 ns inside the
  2.7 ns limit, against 1.839 ns in release 1.0. At placement the tree
  builder's result moved by 0.2 ns between layouts that differed only in
  where the spares stood, and one such layout measured 2.737 ns before the
  cell list of the tree was changed (run record release-1.2). The worst
  clock-path transition is 0.276 ns against 0.30 ns.
* The sign-off simulator takes six times longer for the bench than in
  release 1.0 (34 s against 6 s of simulation), from the events of the
  gated clocks.
* Five forced iterations fall behind D = 16 blocks sent back to back at
  line rate (design review M6), so firmware must keep `max_iter` at 4 or
  less for line rate. The held-codeword budget at D = 2 with five
  iterations has only 64 cycles of margin.
* The Liberty views carry no 8 ns bounds for the asynchronous and scan
  ports and no derates, so the chip must bound those paths and apply the
  same 5% derates itself (integration notes). The hand-off SPEF comes from
  the layout tool's extraction with the kit's rules, not from sign-off's.
* The flow times the three modes in one session. There the procedure that
  sets the port budgets picks the capture-mode `scan_clk` reference from a
  register that `scan_clk` does not reach in capture, so the flow's view of
  those budgets is pessimistic. Sign-off and the worst-path tables time
  one mode a session and are not affected.
* The protocol models (`make model`) and the line-rate search (`make
  line-rate`) are not part of CI or `make signoff`.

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

It runs the code check, the case and model tests, `signoff run --only lock,design,bench,coverage,mutants`,
synthesis and the flow through global placement
(failing on unconstrained endpoints, constraints that match nothing,
illegal macros and unconnected supplies), the equivalence proof of the
placed netlist against the RTL, `signoff run --early` on the placed DEF,
the floorplan and scan check, the spare-cell check on the placed DEF, and
each own check on its bad input. On a clean checkout of commit cf5a4ef it
took 47 minutes on 4 threads beside a full sign-off run (26 minutes on 8
threads alone for release 1.1), most of it in the bench and mutant runs,
which the gated clocks slow down in the sign-off simulator.

`make signoff` rebuilds everything from a clean checkout to GDS (synthesis,
floorplan, scan, power grid, placement, clock trees, routing, ECO, fill,
GDS merge) and runs the full sign-off, the own checks and the check of the
hand-off views. For release 1.2, from a clean checkout, it took 5 minutes to
GDS and 75 minutes for the rest on 8 threads with CI beside it (48 minutes
for release 1.1 with a release run beside it; run records release-1.2 and
release-1.1). `make model` runs the protocol models, and
`make line-rate` runs the line_rate bench run with each iteration count
forced (about 3 minutes). After a full run, `make unit-picture` draws the
picture above from the final DEF, and `make paths` writes the worst setup
and hold path of every clock, mode and corner and the pass-through and
`scan_en` tables, timed on the sign-off's extracted parasitics, into
`build/paths/`.

## Hand-off views

`make views` writes the views of the final layout into `build/views/`, each
from committed files and the final database, in about two minutes:

| view | file | source |
|---|---|---|
| GDS | `gds/madura_ldec.gds` | the merged, filled layout that sign-off judged |
| LEF abstract | `lef/madura_ldec.lef` | outline, signal pins on their layer and edge, supply pins and obstructions on TopMetal1 over the grid, Metal1 to Metal5 closed, TopMetal2 free |
| Liberty | `lib/madura_ldec_{slow,fast,typ}_*.lib` | functional mode at the slow, fast and typical corners, each from a session of its own on the extracted parasitics; test-mode port timing is given as figures in the integration notes |
| netlist | `netlist/madura_ldec.v`, `netlist/madura_ldec_physical.v` | the final Verilog without and with the physical-only cells (fill and decap) |
| SPEF | `spef/madura_ldec_*.spef` | the final layout at each sign-off corner |
| SDC | `sdc/madura_ldec_{func,shift,capture}.sdc` | one per mode, standing alone, with the reference registers of the port budgets written out |
| scan | `scan/madura_ldec_scan.def`, `scan/madura_ldec_scan.txt` | the eight chains with ports, order, lengths, lockup latches, each segment's clock, and the test_mode and scan_en values |
| spare-cell map | `spares/madura_ldec_spares.csv`, `spares/madura_ldec_spares.txt` | every spare cell with master, location, orientation, cluster and the function of a spare that a metal-only fix has wired, and a summary of clusters, cells in use, area, types and the largest distance to a whole cluster |

`make views-check` reads the LEF and Liberty back into the layout and
timing tools, compares the Liberty's port timing with the block's flat
timing at both corners, and reads each SDC alone. The integration notes
(doc/) give everything else the chip needs, and their figure tables are
written by `make views-figures FIGURES_RUN=NAME` from the same build.

## Checks of a metal-only fix

A metal-only fix is made by a script on the final database of its base
release. Its layout is written to `build/eco/flow/` under the base flow's
file names (`final.odb`, `final.def`, `final.v`, `final.gds`, the scan
definition, and the base's `place.def` and `floorplan.def`, since no cell
moves), together with `spares_used.csv`, the list of the spares it wired.
Its copy of the sources with the RTL patch of `eco/` applied is in
`build/eco/src/`, its netlist synthesized from that RTL in `build/eco/synth/`,
and its design list is `eco/design.json`.

`make eco-checks` runs the own checks on the fix into `build/eco/checks/`
with the same targets as for the base: the clock tree and clock slew on its
final database, the OCC and four-state reset benches on the patched sources,
the reset bench on its synthesized and final netlists, the scan shift on its
final netlist against its scan definition, the floorplan check, and the
spare-cell check with its list. `make eco-views` writes its hand-off views
into `build/eco/views/` from the layout as it stands, and `make
eco-views-check` builds and checks them. Neither target builds the layout.
The targets take these variables:

| variable | default | use |
|---|---|---|
| `ECO_DIR` | `build/eco` | folder of the fix, with `flow/`, `synth/`, `src/`, `checks/` and `views/` |
| `ECO_DESIGN` | `eco/design.json` | design list of the patched sources |
| `CHECK_DESIGN` | `design.json` | design list that the simulations of the own checks read |
| `CHECK_BENCH_DIR` | `tb` | folder of the OCC and reset benches |
| `SPARES_USED` | empty | list of the spares in use, for `spare-cells` and `views-spares` |

The list has a header line and one line for each spare in use:

| column | content |
|---|---|
| `instance` | the spare's instance name, `spare_c<cluster>_<type>_<index>` |
| `cell` | its master |
| `function` | what it does in the fix, as free text |
| `input_pin`, `input_net` | the input that was taken off its tie net and the net it is on now |
| `output_pin`, `output_net` | the output and the net it drives |
| `loads` | every load on that net as `INSTANCE/PIN`, separated by spaces, with instance names as in the DEF without escapes |

With a list, the spare-cell check holds each listed spare to its line:
its input is on the listed net, which no tie cell drives, and its output
drives the listed net alone, whose loads are exactly the listed ones. Every
other spare input must still be on a tie net of its own cluster, and every
other output open. A cluster with a cell in use is no longer counted whole
and is named in the cluster line without failing it. The largest distance
from a placed cell to a whole cluster is then reported and noted against
the 200 um rule, but not judged, because every fix uses spares up. The bad
input `spare_cells_used_bad` (tests/cases/) lists one spare that drives a
load it does not list, and leaves out one that has left its tie.
