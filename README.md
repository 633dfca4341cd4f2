# Madura-LDEC

Madura-LDEC is the soft-combining LDPC receive decoder of a terrestrial
free-space-optical modem, built as one flat block, `madura_ldec`, on IHP
SG13G2 with its decoder clock at 130 MHz. It takes one 3-bit soft sample
per `rx_clk` cycle, erases fades, carries the samples into the decoder
clock domain through a circular buffer, deinterleaves and combines every
copy of a codeword into 4-bit LLRs, and decodes each codeword with a
layered offset min-sum decoder on a rate-3/4 QC-LDPC code (768 bits, 12
layers of 16 x 16 circulants). A decoded codeword leaves on a 32-bit
stream; a failed one raises a retransmission request and waits in the soft
buffer for its next copy. Nine SRAMs, AHB-Lite control, and two
pass-through stages of the chip's 144-bit transmit bus.

![Placed cells by unit](doc/layout_units.png)

The placed cells of release 2.0 coloured by unit, with the nine SRAMs
named by their role and the 114 spare-cell clusters in brown, drawn by
`make unit-picture` from the final DEF of the record run. Synthesized
logic and the layout tool's buffers take the unit of what they drive, and
clock-tree buffers and clock gates count as clk. `doc/layout.png` shows
every layer of the routed release 2.0 GDS (`make picture`).

**Release 2.0: the 130 MHz speed grade.** `dec_clk` runs at 130 MHz
(7.692 ns) in place of 115 MHz. At 8 lanes five iterations and the load
take 1,876 `dec_clk` cycles a codeword, which is 47.08 Mb/s at 115 MHz,
short of the 50 Mb/s line, and 53.2 Mb/s at 130 MHz, so firmware can run
five iterations at line rate. The function is that of release 1.3, every
cycle count included: `max_iter` resets to 4 (DEC_CONFIG 0x0080_0414),
which keeps up from reset at either clock. The layout is built again from
synthesis on the release 1.2 outline, so every mask is new (plan, section
"Release 2.0: 130 MHz speed grade"). The SOFT and RXBUF reads, which take
6.3 to 6.9 ns inside the macro, were the paths to win: their read
registers now stand at the macro pins on unbuffered nets, and each read
macro's clock pin is taken from the tree about 0.25 ns ahead of its read
registers.

Release 2.0 is signed off. A clean checkout of commit 3584469 gave SIGNOFF
PASS from `make -k -j4 signoff THREADS=4 SIGNOFF_FLAGS=--record`, with
every own check passing, and wrote the record (`runs/signoff.csv`); a
first clean-checkout run of 86cda66 gave the same verdict, and `signoff run
--release` passed on its build with the configuration and record of
3584469 (run record release-2.0). Later commits add the record and
documents only. Nothing is listed in `signoff/pending`.

## Targets and results

Every release 2.0 figure comes from the clean-checkout run of commit
3584469 (run record release-2.0): sign-off, the own checks inside `make
signoff`, and `make paths`, `make read-paths`, `make hold-cells` and
`make views-figures` on that build. The release 1.3 column comes from run
release-1.3 (commit d7d4f9c). "Own" marks a project check; the others are
checks of the sign-off command.

| target | limit | release 2.0 | release 1.3 | status |
|---|---|---|---|---|
| `dec_clk` period, func, shift and capture | 7.692 ns (130 MHz) | 7.692 ns, every mode | 8.695 ns | met |
| setup, every mode, slow corner, 5% OCV | slack >= 0 | +0.234 ns (func and capture, `dec_clk`, SOFT0 read into `bank_rdata[10]`) | +1.055 ns at 8.695 ns | met |
| hold, every mode, both corners | slack >= 0 | +0.069 ns (`rx_clk`, fast corner) | +0.064 ns | met |
| SOFT and RXBUF reads, worst bit (`make read-paths`) | slack >= 0 | SOFT0 +0.233, SOFT1 +0.359, RXBUF +0.251 ns | +1.085, +1.050, +1.056 ns at 8.695 ns (layout tool's extraction) | met |
| crossings and asynchronous inputs | at most 7.5 ns | 24 exceptions, every path delay met; crossings, sdc, constrained, exceptions passed | 8.0 ns | met |
| pass-through stages, neighbours' 11 ns budgets | slack >= 0 | `pt_in` to first stage +4.339 / +0.907 ns, stage to stage +17.749 / +0.150 ns, second stage to `pt_out` +6.138 / +0.278 ns (setup at slow / worst hold) | +4.427 / +0.971, +18.147 / +0.158, +6.756 / +0.212 ns | met |
| `scan_en` to every scan-enable pin, capture | 7.5 ns | 4.492 ns latest arrival at slow, 1.779 ns at fast | 4.392 ns against 8 ns | met |
| clock skew per domain, gated and free-running sinks and SRAM clock pins together (own) | 0.6 ns | 0.362 ns worst (`dec_clk`, func, slow) | 0.299 ns | met |
| clock insertion from the pin, OCC included (own) | 2.7 ns | 2.258 ns worst (`dec_clk`, func, slow) | 2.477 ns | met |
| clock-path transition, every tree pin, both corners (own) | 0.30 ns | 0.241 ns worst; no pin over | 0.276 ns | met |
| power, workload window, typical corner | at most 55 mW | 36.93 mW (window on the first stretch of the workload run, which repeats the release 1.3 run) | 33.95 mW at 115 MHz | met |
| capacity with five iterations at 130 MHz | at least 50 Mb/s | 53.22 Mb/s (LOAD_INTVL 1,876 cycles) | 47.08 Mb/s at 115 MHz | met |
| capacity with two iterations (bench, at 115 MHz) | at least 50 Mb/s | 111.8 Mb/s | 111.8 Mb/s | met |
| six D = 16 blocks at line rate, five iterations (bench run workload) | none dropped, idle at every boundary | 0 dropped, idle at all 7 boundaries; the same run fails at 8.695 ns (`make workload-slow-grade`) | not run | met |
| codewords dropped at line rate with DEC_CONFIG never written | 0 | 0 | 0 | met |
| die area | at most 4,275,000 um2 | 4,071,805 um2 (2,326.56 x 1,750.14 um) | 4,071,805 um2 | met |
| starting utilization, aspect (own) | 52% +- 0.5, near 4:3 | 52.12% at the floorplan, 55.7% routed; 1.33 | 52.02%, 55.6% | met |
| spare cells tied, outputs open, a whole cluster within 200 um of every cell (own) | as listed | 114 whole clusters, 2,964 cells; 194.7 um largest distance | 113 whole, 225.7 um (after the fix) | met |
| masks against the recorded release 2.0 digests (own) | equal | 34 layers equal to `masks/release-2.0.txt` | (release 1.2 record) | met |
| signal layers | Metal1 to Metal5, TopMetal2 free | no wire above Metal5; routing passed | same | met |
| static IR drop per rail | 3% | 0.19% (2.30 mV) | 0.27% | met |
| DRC and LVS, IHP decks | clean | 0 markers; LVS passed | same | met |
| router, antennas, slew, load, fanout | none | 0 violations; antenna and electrical passed | same | met |
| eight scan chains within 5% (own) | 5% | 1,717 cells on every chain; shift simulation passed | same | met |
| OCC at 7.692 ns: two pulses a trigger, none under 3.846 ns, clean return to shift (own) | as specified | 2 pulses on each of 5 triggers, 3.846 ns high and low, 5 of 5 returns | at 8.695 ns | met |
| no unknown control output after reset, at 7.692 ns (own, four-state) | none | 1,641 checks on the RTL, the synthesized and the final netlist | at 8.695 ns | met |
| testbench and netlist simulation | every run | 12 of 12 runs at 7.692 ns; gatesim passed on both netlists from four starts | 12 of 12 | met |
| coverage | 90% lines and branches | 99.1% lines, 96.9% branches | 99.1%, 97.0% | met |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 17 of 20 | 27 of 30, 17 of 20 | met |
| netlist against RTL and synthesis | proved | rtl and equiv passed | same | met |
| cells after synthesis | at most 62,000 | 38,105 | 37,450 | met |

Power by group of cells, from sign-off's power step on the same window
(`make power-units`). The decaps are left out of the groups and are in the
total of the sign-off command.

| group | release 2.0 | release 1.3 |
|---|---|---|
| flip-flops | 16.5 mW | 15.0 mW |
| clock tree and clock gates | 9.5 mW | 8.2 mW |
| SRAMs | 6.6 mW | 6.6 mW |
| logic | 3.3 mW | 3.1 mW |
| hold delay cells | 1.0 mW | 1.0 mW |
| spare cells | 0.0 mW | 0.0 mW |
| total | 36.8 mW | 33.9 mW |

The decoder is built with 8 lanes (see the first-synthesis record). At
130 MHz a D = 16 block lasts 33,573 `dec_clk` cycles and its 16 decodes
take 30,016 at five iterations, so firmware may set `max_iter` to 5; six
iterations (35,808 cycles) fall behind. At 115 MHz the bound is 4, and the
reset value 4 keeps up at either clock.

## Open items

These weaknesses were found and stay as they are:

* The SOFT and RXBUF reads keep 0.23 to 0.36 ns of the 7.692 ns period at
  the slow corner (3% of it), and every other `dec_clk` class keeps more
  than 0.75 ns. The useful skew is measured against the mean arrival of a
  macro's read registers, so the earliest register of each macro keeps
  less of it than the others.
* Hold repair placed 1,782 delay cells, 1,016 of them on SRAM inputs
  (128 drive SOFT and RXBUF pins, and 274 have hold paths that end there).
  631 sit on the AHB and pass-through inputs, which sign-off meets
  without them (+0.05 ns at fast): the flow's tree stage times the
  capture input budgets from a reference pin with no clock latency. The
  next full-mask release can do with about 610 (`runs/hold-cells.rst`).
* The locked bench counts every gap between decoded record starts as an
  idle decoder, a gap left by a failed decode too. The line-rate check of
  the `workload` run could therefore pass with enough failing codewords;
  its six line-rate blocks carry none, and the run fails at 8.695 ns as it
  must.
* The twelve bench runs take 54 s in the sign-off simulator, over its 40 s
  guide (41 s in release 1.3), mostly in the longer `workload` run.
* The mask digests depend on how the installed KLayout writes polygons. A
  new version could make every layer differ (never pass falsely), and the
  record would then have to be written again from the release 2.0 GDS.
* The spare cells are not exercised by any test, and the decap cells'
  effect on density is not checked (sign-off's DRC leaves density out).
* The held-codeword budget at D = 2 with five iterations keeps 568 cycles
  of margin at 130 MHz, and 64 at 115 MHz (design review, M6).
* The Liberty views carry no 7.5 ns bounds for the asynchronous and scan
  ports and no derates, so the chip must bound those paths and apply the
  same 5% derates itself (integration notes). The hand-off SPEF comes from
  the layout tool's extraction with the kit's rules, not from sign-off's.
* The flow times the three modes in one session, where the procedure that
  sets the port budgets picks the capture-mode `scan_clk` reference from a
  register that `scan_clk` does not reach in capture, so the flow's view
  of those budgets is pessimistic. Sign-off and the worst-path tables time
  one mode a session.
* The protocol models (`make model`) and the line-rate search (`make
  line-rate`) are not part of CI or `make signoff`, and neither was run at
  7.692 ns.

## What is where

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), interface specification (`interface.rst`), unit interfaces, plan with floorplan and clocking, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; `madura_dec_schedule.sv` is generated by `model/gen_code.py` |
| `model/` | code generator and check, bit-exact reference model, case generator |
| `tb/` | top-level testbench (locked), OCC testbench, four-state reset testbench |
| `tests/` | model tests; `tests/cases/` holds the generated bench cases and the bad inputs that each own check must refuse |
| `protocol/` | Murphi models of the retransmission and page protocol (`make model`, outside CI) |
| `constraints/` | SDC by mode (func, shift, capture), by clock and interface |
| `flow/` | one Tcl script per layout stage, settings by stage; `sram_reads.tcl` places the SOFT and RXBUF read registers and moves the read clocks |
| `scripts/` | own checks, reports and small generators |
| `signoff/` | sign-off configuration, locked limits, open items |
| `masks/` | per-layer digests of the release 2.0 GDS (written by `scripts/mask_layers.py`), the record for the next metal-only fix |
| `runs/` | run table (`runs.csv`), sign-off record (`signoff.csv`) and a record of each run that decided something |
| `tools/` | everything that names the installed synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The project needs the installed sign-off command `signoff`, the four tools
named in `tools/README.rst`, the IHP SG13G2 kit under `$PDK_ROOT`, and the
open tools of the machine (Yosys, OpenROAD, KLayout, Verilator). Make
`build/` a link to a folder with room (about 20 GB for a full run).
Synthesis and layout always run on 8 threads (`LAYOUT_THREADS`), so a
rebuild repeats the layout and its masks; `THREADS` sets the cores of
sign-off and of the checks.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs, three jobs at once, the code check, the case and model tests,
`signoff run --only lock,design,bench,coverage`, synthesis and the flow
through global placement (failing on unconstrained endpoints, constraints
that match nothing, illegal macros and unconnected supplies), the
equivalence proof of the placed netlist against the RTL, `signoff run
--early` on the placed DEF, the floorplan and scan check, the spare-cell
check on the placed DEF, the mask comparison on a small layout that its
script draws, the workload run at 8.695 ns (which must fail), and each own
check on its bad input. On a clean checkout of commit e153753 it passed
in 496 seconds, and in 447 seconds on fa145af beside a full sign-off run. The mutants are left to
sign-off and `make mutants`.

`make signoff` builds everything from a clean checkout (synthesis,
floorplan, scan, power grid, placement, clock trees, routing, ECO, fill,
GDS merge), runs the sign-off command, and runs every own check after the
layout that it reads: clock skew, insertion and transition, the OCC and
four-state reset benches, the scan shift, the floorplan, the spare cells,
the hand-off views, the mask record and its bad inputs, and the workload
run at the slower grade. The record run was exactly:

    git clone <repository> madura && cd madura
    ln -s <folder with room> build
    make -k -j4 signoff THREADS=4 SIGNOFF_FLAGS=--record

It took 113 minutes on 4 threads beside a release run, about 5 minutes of
it to the merged GDS (the layout always runs on 8 threads). Each sign-off run holds up to
about 7 GB besides its DRC jobs, so two side by side fit in 47 GB and
three did not in release 1.3. Then, on the same build: `make paths
read-paths hold-cells power-units views-figures FIGURES_RUN=release-2.0
THREADS=4`. `signoff run --release` ran on the build of the first record
run (86cda66) with the configuration and record of 3584469, in 44 minutes
on 10 cores.

Other targets: `make model` runs the protocol models; `make line-rate`
runs the line_rate bench run with each iteration count forced; `make
picture` and `make unit-picture` draw the pictures above; `make paths`
writes the worst setup and hold path of every clock, mode and corner and
the pass-through and `scan_en` tables on the sign-off's extracted
parasitics; `make read-paths` splits every SOFT and RXBUF read path at
placement, after the tree and final into clock latencies, macro, wire and
setup; `make hold-cells` classes every hold delay cell by the endpoints of
its hold paths and times each class with and without its cells on the
sign-off's parasitics, and `make hold-cells-bad-input` shows that it
refuses a path table that it cannot read.

Earlier releases are built from their own commits, each with the README
and run record of its time: release 1.0 from 24981d0, 1.1 from 6b724e3 and
1.2 from bf12976 with `make final`, and release 1.3 from d7d4f9c with
`make final eco-layout eco-synth` (the metal-only fix on the rebuilt 1.2
layout). Those commits take the layout's thread count from `THREADS`, and
their records were made with `THREADS=8` for the layout.

## Hand-off views

`make views` writes the views of the final layout into `build/views/`, and
`make views-check` checks them (both ran inside `make signoff` in the
record run and passed). Each view comes from committed files and the final
database:

| view | file | source |
|---|---|---|
| GDS | `gds/madura_ldec.gds` | the merged, filled layout that sign-off judged |
| LEF abstract | `lef/madura_ldec.lef` | outline, signal pins on their layer and edge, supply pins and obstructions on TopMetal1 over the grid, Metal1 to Metal5 closed, TopMetal2 free |
| Liberty | `lib/madura_ldec_{slow,fast,typ}_*.lib` | functional mode at 7.692 ns at the slow, fast and typical corners, each from a session of its own on the extracted parasitics; test-mode port timing is given as figures in the integration notes |
| netlist | `netlist/madura_ldec.v`, `netlist/madura_ldec_physical.v` | the final Verilog without and with the physical-only cells (fill and decap) |
| SPEF | `spef/madura_ldec_*.spef` | the final layout at each sign-off corner |
| SDC | `sdc/madura_ldec_{func,shift,capture}.sdc` | one per mode, standing alone, with the reference registers of the port budgets written out |
| scan | `scan/madura_ldec_scan.def`, `scan/madura_ldec_scan.txt` | the eight chains with ports, order, lengths, lockup latches, each segment's clock, and the test_mode and scan_en values |
| spare-cell map | `spares/madura_ldec_spares.csv`, `spares/madura_ldec_spares.txt` | every spare cell with master, location, orientation and cluster, and a summary of clusters, area, types and the largest distance to a whole cluster |

`make views-check` reads the LEF and Liberty back into the layout and
timing tools, compares the Liberty's port timing with the block's flat
timing at both corners, and reads each SDC alone. The integration notes
(doc/) give everything else the chip needs, and their figure tables are
written by `make views-figures FIGURES_RUN=NAME` from the same build.

## Checks for a metal-only fix

The next metal-only fix is checked against release 2.0 with the scripts
that served release 1.3. `make mask-compare MASK_GDS=<fix GDS>` holds every
layer of the fix outside Metal1 to Metal5 and Via1 to Via4 to the digests
in `masks/release-2.0.txt` and XORs each layer against the rebuilt base;
`make mask-bad-inputs` shows it refusing one Cont or Activ shape moved by a
grid step and accepting one extra Metal2 wire. `make spare-cells
SPARES_USED=<list>` holds each spare in use to its listed connections and
every other spare to its ties (a header line, then one line a spare with
its instance, cell, function, input pin and net, output pin and net, and
loads), and
`scripts/eco_spares.py` ranks free spares for each change by wire length
round the macros.
