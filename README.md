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

The placed cells of release 1.3 coloured by unit, with the nine SRAMs
named by their role and the 114 spare-cell clusters in brown, drawn by
`make eco-unit-picture` from the fix's final DEF. No cell moved from
release 1.2, so the picture is that of release 1.2. Synthesized logic and
the layout tool's buffers take the unit of what they drive, and clock-tree
buffers and clock gates count as clk. `doc/layout.png` shows every layer of
the routed release 1.3 GDS (`make eco-picture`).

**Release 1.3: metal-only fix of the `max_iter` reset value.** Release 1.3
resets `max_iter` to 4 in place of 5 (DEC_CONFIG 0x0080_0414 in place of
0x0080_0415), so that a decoder whose configuration is never written keeps
up with D = 16 blocks at line rate. The change is made in the metal and
via layers of release 1.2 alone, with three spare inverters of cluster 85,
and every mask below Metal1 and above Metal5 is that of release 1.2 (plan,
section "Release 1.3: metal-only fix of the max_iter reset value").

The tree holds the release 1.2 sources: the RTL and the testbench are
locked at their release 1.2 content, and `make final` still builds release
1.2, which the configuration `signoff/madura_ldec.toml` signs off.
Release 1.3 is built from it by make:

* `make eco-source` copies the RTL, the testbench and the model to
  `build/eco/src` and applies `eco/rtl.patch` (the two reset values) and
  `eco/tb.patch` (the bench, the reference model and the case generator);
* `make eco-synth` synthesizes the patched copy, the reference of the
  equivalence proof;
* `make eco-layout` checks the release 1.2 final DEF against its recorded
  digest and runs `eco/eco.tcl` on the routed release 1.2 database, which
  rewires the spares and routes the touched nets again, into
  `build/eco/flow`;
* `signoff/madura_ldec-eco.toml` signs off the fix with the same limits, a
  frozen table and its own goals.

A clean checkout of commit b307cc6 gave SIGNOFF PASS on both
configurations from `make signoff SIGNOFF_FLAGS=--record`, and every own
check passed: both layouts' checks, the mask comparison against the
recorded release 1.2 masks and its bad inputs, the patched bench on the
copy and on the rewired netlist, and both proofs (run record release-1.3).
Commit d7d4f9c adds the fix's figures to `runs/signoff.csv` and is the
release commit. A clean checkout of it gave SIGNOFF PASS on the base from
`make signoff` (record 18 of 18) and on the fix from `signoff run
--release` beside it (31 passed, record 19 of 19), and every own check
passed again. In that run the machine ran out of memory with three sign-off
runs at once, and the kernel killed the fix's run inside `make signoff`;
run alone again on the same build (`make signoff-eco`), it gave SIGNOFF
PASS with 31 checks passed and the record 19 of 19 (run record
release-1.3). Later commits add only documents. Nothing is listed in
`signoff/pending`. Releases 1.2 (commit bf12976), 1.1 (6b724e3) and 1.0
(24981d0) are signed off as recorded in their run records.

## Targets and results

Every figure of release 1.3 comes from the fix's sign-off (configuration
`madura_ldec-eco`) and own checks in the clean-checkout run of commit
b307cc6 (run release-1.3, with `make paths` and `make views` of that
build); the release 1.2 column comes from run release-1.2 of commit
cf5a4ef, on which release 1.2 (commit bf12976) rests. "Own" marks a
project check; the others are checks of the sign-off command.

| target | limit | release 1.3 | release 1.2 | status |
|---|---|---|---|---|
| metal-only change: cells added, removed, moved, resized | 0 each | 0, 0, 0, 0; 7 nets rerouted; frozen passed (base layers, pins and order, outline, ports, clock tree, layers above Metal5) | (base) | met |
| masks below Metal1 and above Metal5 against the recorded release 1.2 digests (own) | unchanged | 13 layers as recorded; XOR against the rebuilt base: only Metal2 to Metal5 and Via1 to Via4 changed | (record) | met |
| DEC_CONFIG after reset, and one domain reset alone (own bench, E4) | as specified | 0x0080_0414; after `dec_rst_n` alone it reads 5 and the decoder runs up to 4, after `hresetn` alone it reads 4 and the decoder runs up to 5; on the RTL copy, the rewired netlist and in sign-off's gate runs | 0x0080_0415 | met |
| codewords dropped at line rate with DEC_CONFIG never written | 0 | 0 (one D = 16 block at line rate) | not measured | met |
| power, workload run, typical corner | at most 55 mW | 33.95 mW | 33.95 mW | met |
| setup, every mode, slow corner, 5% OCV | slack >= 0 | +1.055 ns (func and capture, `dec_clk`, SOFT1 read to the bank mux); `hclk` +2.195 ns into the rewired bit | +1.055 ns; `hclk` +2.443 ns | met |
| hold, every mode, both corners | slack >= 0 | +0.064 ns (`rx_clk`, fast corner) | +0.064 ns | met |
| pass-through stages, neighbours' 11 ns budgets | slack >= 0 | `pt_in` to first stage +4.427 / +0.971 ns, stage to stage +18.147 / +0.158 ns, second stage to `pt_out` +6.756 / +0.212 ns (setup at slow / worst hold) | same | met |
| port budgets, uncertainties, derates, crossings | as specified | sdc, constrained, exceptions, crossings and clocks passed; port skew 0.323 ns of 1.2 in shift | same | met |
| clock skew per domain, gated and free-running sinks together (own) | 0.6 ns | 0.299 ns worst (`dec_clk`, func, slow) | 0.299 ns | met |
| clock insertion from the pin, OCC included (own) | 2.7 ns | 2.477 ns worst (`dec_clk` from `scan_clk`, shift, slow) | 2.477 ns | met |
| clock-path transition, every tree pin, gates included, both corners (own) | 0.30 ns | 0.276 ns worst; no pin over | 0.276 ns | met |
| `scan_en` to every scan-enable pin, capture | 8 ns | 4.392 ns latest arrival at slow, 1.745 ns at fast | same | met |
| die area | 4,034,000 to 4,113,000 um2 | 4,071,805 um2 (2,326.56 x 1,750.14 um) | same | met |
| starting utilization, aspect (own) | 52% +- 0.5, near 4:3 | 52.02% at the floorplan, 55.6% routed; 1.33 | same | met |
| spare cells: ties and open outputs, used spares as listed (own) | as listed | 3 in use as listed; the other 2,961 tied and open; 113 whole clusters, 225.7 um largest distance to one (reported, not judged) | 114 whole, 194.7 um | met |
| signal layers | Metal1 to Metal5, TopMetal2 free | no wire above Metal5; routing passed | same | met |
| static IR drop per rail | 3% | 0.27% (3.2 mV) | same | met |
| DRC and LVS, IHP decks | clean | 0 markers; LVS passed | same | met |
| router, antennas, slew, load, fanout | none | 0 violations; antenna and electrical passed | same | met |
| eight scan chains within 5% (own) | 5% | 1,717 cells on every chain, 2 lockup latches; shift simulation on the rewired netlist passed | same | met |
| OCC: two pulses a trigger, full width, return to shift (own) | as specified | OCC testbench passed | same | met |
| no unknown control output after reset (own, four-state) | none | passed on the patched RTL, its synthesized netlist and the rewired netlist | same on release 1.2 | met |
| testbench, netlist simulation | every run | 12 of 12 runs with the patched bench; gatesim passed | 12 of 12 | met |
| coverage | 90% lines and branches | 99.1% lines, 97.0% branches | 99.0%, 96.8% | met |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 17 of 20; mutant 110 caught; six survivors argued invisible | 27 of 30, 16 of 20 | met |
| netlist against RTL and synthesis | proved | rtl and equiv passed against the patched RTL and its synthesis; the own proof also fails on the release 1.2 netlist, as it must | rtl and equiv passed | met |
| decoder capacity, two iterations forced | at least 50 Mb/s | 111.8 Mb/s (bench run line_rate) | 111.8 Mb/s | met |
| cells after synthesis | at most 62,000 | 37,450 (patched copy) | 37,458 | met |

Power by group of cells, from sign-off's power step (runs release-1.3 and
release-1.2). The decaps are left out of the groups and are in the total of
the sign-off command.

| group | release 1.3 | release 1.2 |
|---|---|---|
| flip-flops | 15.0 mW | 15.0 mW |
| clock tree and clock gates | 8.2 mW | 8.2 mW |
| SRAMs | 6.6 mW | 6.6 mW |
| logic | 3.1 mW | 3.1 mW |
| hold delay cells | 1.0 mW | 1.0 mW |
| spare cells | 0.0 mW | 0.0 mW |
| total | 33.9 mW | 33.9 mW |

The decoder is built with 8 lanes (see the first-synthesis record). Two
figures written for 16 lanes are still printed, with no limit:

| figure (bench run workload) | 8 lanes | 16-lane trial (run record lanes-16-trial) |
|---|---|---|
| longest iteration | 372 cycles | 239 cycles |
| capacity with five iterations forced | 47.08 Mb/s | 72.93 Mb/s |

Four iterations keep up with D = 16 blocks back to back at 50 Mb/s, while
five fall behind by 315 cycles a block and drop a codeword in the 18th
block (run record line-rate). Release 1.3 resets `max_iter` to 4; on
release 1.2 firmware must write it. The workload run forces five
iterations for the power analysis and does not reach that block.

## Open items

The block is signed off with nothing pending. These weaknesses were found
and stay as they are:

* The fix uses three inverters of cluster 85, which is then no longer
  whole. The largest distance from a placed cell to a whole cluster grows
  from 194.7 to 225.7 um, over the 200 um rule of release 1.2, so a later
  fix near that cluster must take its remaining cells or go further. The
  spare-cell check reports the cover and does not judge it.
* The line-rate run on the reset configuration is one D = 16 block long.
  On the release 1.2 RTL it drops nothing (the first drop comes in the
  sixth such block) and fails on its load-interval check instead, so the
  goal `bench_reset_value_line_rate_dropped` alone would not refuse
  release 1.2.
* The locked bench reads ID "in the first cycle after `hresetn`" while the
  slave is still in reset, and passes only because the slave's reset read
  data is the ID. The patched bench checks DEC_CONFIG in the first transfer
  that the slave takes. The locked bench keeps mutant 110 as a listed miss;
  the patched bench catches it.
* The mask digests depend on how the installed KLayout writes polygons. A
  new version could make every layer differ (never pass falsely), and the
  record would then have to be written again from the release 1.2 GDS.
* The spare flip-flops and gates other than the three inverters are not
  exercised by any test.
* The decap cells cover about 1.59 mm2. Sign-off's DRC passed with them,
  but it leaves the density rules out (its note: density was not checked),
  so their effect on density is not checked.
* The clock gates cost insertion delay: `dec_clk` reaches its latest
  register 2.477 ns after `scan_clk` at the slow corner, 0.22 ns inside the
  2.7 ns limit, and the tree builder's result moved by 0.2 ns between
  placements of release 1.2. The worst clock-path transition is 0.276 ns
  against 0.30 ns.
* The sign-off simulator takes 41 s for the patched bench (34 s for the
  release 1.2 bench, 6 s in release 1.0), over its 40 s guide, from the
  events of the gated clocks.
* The held-codeword budget at D = 2 with five iterations has only 64
  cycles of margin (design review M6).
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
  line-rate`) are not part of CI or `make signoff`, and the search was not
  run on the patched bench.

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
| `signoff/` | sign-off configurations (release 1.2 base and release 1.3 fix, with their shared part), locked limits, open items |
| `eco/` | release 1.3: RTL patch, test patch, the fix's stage script, its design list (generated by `scripts/design_json.py`), the digest of the release 1.2 final DEF and the per-layer mask digests of the release 1.2 GDS (generated by `scripts/mask_layers.py`) |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |
| `tools/` | everything that names the installed synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The project needs the installed sign-off command `signoff`, the four tools
named in `tools/README.rst`, the IHP SG13G2 kit under `$PDK_ROOT`, and the
open tools of the machine (Yosys, OpenROAD, KLayout, Verilator). Make
`build/` a link to a folder with room (about 20 GB for a full run).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the code check, the case and model tests, `signoff run --only lock,design,bench,coverage,mutants`
on release 1.2, the patched copy's model tests and `signoff run --only
lock,design,bench` on the fix's configuration, synthesis and the flow
through global placement (failing on unconstrained endpoints, constraints
that match nothing, illegal macros and unconnected supplies), the
equivalence proof of the placed netlist against the RTL, `signoff run
--early` on the placed DEF, the floorplan and scan check, the spare-cell
check on the placed DEF, the mask comparison on a small layout that its
script draws, and each own check on its bad input. On a clean checkout of
commit b307cc6 it took 47 minutes on 4 threads beside a full sign-off run,
most of it in the bench and mutant runs, which the gated clocks slow down
in the sign-off simulator.

`make signoff` rebuilds everything from a clean checkout: release 1.2 to
GDS (synthesis, floorplan, scan, power grid, placement, clock trees,
routing, ECO, fill, GDS merge), the patched copy and its synthesis, and the
release 1.3 fix on the routed release 1.2 database. It then runs both
sign-off configurations, the own checks and the views check of both
layouts, the mask comparison and its bad inputs, the patched bench in the
simulator on the copy and on the rewired netlist (and its reset run on the
release 1.2 netlist, which must fail), and the proof of the rewired netlist
(which must fail on the release 1.2 netlist). From a clean checkout of
commit b307cc6 it took 4 minutes to GDS and 86 minutes for the rest with
`make -k -j4 signoff THREADS=5` (run record release-1.3). Each sign-off
run holds up to about 7 GB besides its DRC jobs, so two side by side fit
in 47 GB and three (with a release run) did not. `make model` runs
the protocol models, and `make line-rate` runs the line_rate bench run with
each iteration count forced (about 3 minutes). After a full run, `make
eco-unit-picture` and `make eco-picture` draw the pictures above, `make
paths` writes the worst setup and hold path of every clock, mode and corner
and the pass-through and `scan_en` tables on the sign-off's extracted
parasitics (`PATHS_DB`, `PATHS_SPEF_DIR` and `PATHS_DIR` select the fix's
layout), and `make touched-paths` times every path through the rewired
pins, on either layout.

## Hand-off views

The views of release 1.3 are those of the fix's layout: `make eco-views`
writes them into `build/eco/views/` from the layout in `build/eco/flow`,
and `make eco-views-check` checks them (both passed in run release-1.3, in
about three minutes). `make views` writes the same set for the release 1.2
layout into `build/views/`. Each view comes from committed files and the
final database:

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
Its copy of the sources with both patches of `eco/` applied is in
`build/eco/src/`, its netlist synthesized from that RTL in `build/eco/synth/`,
and its design list is `eco/design.json`.

`make eco-checks` runs the own checks on the fix into `build/eco/checks/`
with the same targets as for the base: the clock tree and clock slew on its
final database, the OCC and four-state reset benches on the patched sources,
the reset bench on its synthesized and final netlists, the scan shift on its
final netlist against its scan definition, the floorplan check, and the
spare-cell check with its list. `make eco-views` writes its hand-off views
into `build/eco/views/` from the layout as it stands, and `make
eco-views-check` builds and checks them. Both build the fix's layout
first when it is out of date. The targets take these variables:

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

`make mask-compare` holds every layer of the fix's GDS outside Metal1 to
Metal5 and Via1 to Via4 to the digests recorded from the release 1.2 GDS
(`eco/masks-release-1.2.txt`) and lists, by an XOR of each layer against
the rebuilt base GDS, which masks changed. `make mask-bad-inputs` moves one
Cont and one Activ shape of the rebuilt base by one grid step, which must
fail and name the layer, and adds one Metal2 wire, which must pass. `make
mask-bad-inputs-small` does the same on a small layout that the script
draws, in CI.
