# Madura-LDEC

Madura-LDEC is the soft-combining LDPC receive decoder of a terrestrial
free-space-optical modem, built as one flat block, `madura_ldec`, on IHP
SG13G2 with its decoder clock at 130 MHz. It takes one 3-bit soft sample
per `rx_clk` cycle, erases fades, carries the samples into the decoder
clock domain through a circular buffer, deinterleaves and combines every
copy of a codeword into 4-bit LLRs, and decodes each codeword with an
8-lane layered offset min-sum decoder on a rate-3/4 QC-LDPC code (768
bits, 12 layers of 16 x 16 circulants). A decoded codeword leaves on a
32-bit stream, and a failed one raises a retransmission request and waits
in the soft buffer for its next copy. The block holds nine SRAMs, AHB-Lite
control and two pass-through stages of the chip's 144-bit transmit bus.

![Placed cells by unit](doc/layout_units.png)

Placed cells of the final layout coloured by unit, with the nine SRAMs
named by role and the spare-cell clusters in brown (`make unit-picture`).
`doc/layout.png` shows every layer of the routed GDS (`make picture`).

**Release 2.1** is a full-mask release of the 130 MHz speed grade with the
RTL, bench, constraints, placement and clock trees of release 2.0. Its flow
repairs hold as sign-off times it: every mode and corner is read as a
session of its own, each hold repair is checked against such sessions
first, cells go only where an end misses its derived margin, and the ECO
stage finishes hold on extracted wires. The layout holds 843 delay cells
and 226 hold buffers in place of 1,782 and 745.

Release 2.1 is signed off. A clean checkout of commit caf19eb gave
SIGNOFF PASS from `make -k -j4 signoff THREADS=4 SIGNOFF_FLAGS=--record`,
with every own check passing. The run wrote `runs/signoff.csv`, and its
GDS has the 34 layer digests of `masks/release-2.1.txt`. `signoff run
--release` passed on its build (run record release-2.1). Later commits
change the hold-cell report and documents only; no file that synthesis or
a layout stage reads. Nothing is listed in `signoff/pending`.

## Targets and results

The release 2.1 column comes from that run (commit caf19eb) and the own
checks inside it, the hold-cell row from `make hold-cells` of commit
6f08eb9 on its build, and the failed-codeword row from CI. The release 2.0.1 column comes from run release-2.0.1
(commit 0f2f695), on the masks of release 2.0. "Own" marks a project
check, the others are checks of the sign-off command.

| target | limit | release 2.1 | release 2.0.1 | status |
|---|---|---|---|---|
| `dec_clk` period, every mode | 7.692 ns (130 MHz) | 7.692 ns | 7.692 ns | met |
| setup, every mode, slow corner, 5% OCV | slack >= 0, and +0.20 ns kept | +0.230 ns (SOFT0 read) | +0.234 ns | met |
| hold, every mode, both corners | slack >= 0, and the 0.05 ns repair margin less the flow-to-sign-off difference | +0.044 ns (`pt_in[29]`, capture, fast) | +0.069 ns | met |
| hold cells (own report) | what sign-off needs | 843 delay cells, 226 hold buffers; 101 and 121 could go class by class | 1,782 and 745 | see open items |
| flow's hold reading before each repair (own) | at most 0.01 ns optimistic | equal to one-mode sessions at every endpoint, all three stages | not checked | met |
| crossings and asynchronous inputs | at most 7.5 ns | 24 exceptions, every path delay met | same | met |
| pass-through stages, neighbours' 11 ns budgets (setup at slow / worst hold) | slack >= 0 | `pt_in` +6.67 / +0.08, stage to stage +17.73 / +0.15, `pt_out` +6.21 / +0.22 ns | +4.34 / +0.91, +17.75 / +0.15, +6.14 / +0.28 ns | met |
| `scan_en` to every scan-enable pin, capture | 7.5 ns | 4.57 ns latest at slow (views' parasitics) | 4.55 ns | met |
| clock skew per domain (own) | 0.6 ns | 0.376 ns | 0.362 ns | met |
| clock insertion from the pin, OCC included (own) | 2.7 ns | 2.280 ns | 2.258 ns | met |
| clock-path transition, both corners (own) | 0.30 ns | 0.241 ns | 0.241 ns | met |
| power, workload window, typical corner | at most 55 mW | 36.51 mW | 36.93 mW | met |
| capacity, five iterations | at least 50 Mb/s | 53.22 Mb/s at 130 MHz | 53.22 Mb/s | met |
| capacity, two iterations (bench, at 115 MHz) | at least 50 Mb/s | 111.8 Mb/s | 111.8 Mb/s | met |
| six D = 16 blocks at line rate, five iterations (bench run `workload`) | none dropped, idle at every boundary | 0 dropped; fails at 8.695 ns as it must | same | met |
| failed codewords at line rate (`make workload-failures`, in CI) | pass at 7.692 ns, fail at 8.695 ns | as required (CI of commit 6f08eb9) | same | met |
| die area | at most 4,275,000 um2 | 4,071,805 um2 | 4,071,805 um2 | met |
| standard-cell area after routing | none | 1,275,661 um2 | 1,295,737 um2 | - |
| starting utilization, aspect (own) | 52% +- 0.5, near 4:3 | 52.12%, 1.33 | 52.12%, 1.33 | met |
| static IR drop per rail | 3% | 0.23% | 0.19% | met |
| DRC, LVS, antennas, routing, slew, load, fanout | clean | clean | clean | met |
| eight scan chains within 5% (own) | 5% | 1,717 cells each; shift simulation passed | same | met |
| OCC: two pulses a trigger, none under half a period, clean return (own) | as specified | 5 of 5 triggers at 7.692 ns | same | met |
| no unknown control output after reset (own) | none | 1,641 checks on RTL and both netlists | same | met |
| testbench, coverage, mutants | 12 runs; 90% lines and branches; 26/30, 14/20 | 12 of 12; 99.1% / 96.9%; 27/30, 17/20 | same | met |
| netlist against RTL and synthesis | proved | proved | proved | met |
| masks against the release record (own) | equal | 34 of 34 layers equal to release 2.1 | 34 of 34 equal to release 2.0 | met |
| hand-off views against flat timing (own) | model at most 0.02 ns optimistic | nine Liberty views, at most 0.002 ns | same | met |
| cells after synthesis | at most 62,000 | 38,105 | 38,105 | met |

## Open items

* 101 of the 843 delay cells and 121 of the 226 hold buffers could go
  class by class on routed wires (run record release-2.1), most on SOFT,
  CHECK and RXBUF inputs. They are placed where the wire estimate before
  routing read hold below the target and the routed wires did not, and
  where the ECO stage's SRAM margin covers the flow's difference from
  sign-off. The judgement keeps a class whole where one of its ends is
  already under the margin as the layout tool reads outputs (`pt_out`).
* The SOFT and RXBUF reads keep 0.23 to 0.35 ns of the 7.692 ns period
  at the slow corner.
* Hold at sign-off is +0.044 ns at `u_pt.north_stage[29]` (capture, fast),
  under the 0.05 ns repair margin by the flow-to-sign-off difference; the
  flow's extraction is fitted to sign-off's by a median capacitance scale,
  not net by net.
* The twelve bench runs took 57 s (with other jobs running) in the sign-off simulator, over its
  40 s guide.
* The spare cells are not exercised by any test, and the decap cells'
  effect on density is not checked.
* The held-codeword budget at D = 2 with five iterations keeps 568 cycles
  of margin at 130 MHz (design review, M6).
* The Liberty views carry no derates, and the hand-off SPEF comes from the
  layout tool's extraction.
* The protocol models and the line-rate search run outside CI.

## Testing and sign-off

The test command, which CI runs through `.ci/run`, is `make ci`. It runs
the model and case tests, `signoff run --only lock,design,bench,coverage`,
synthesis and the flow through global placement, the equivalence proof of
the placed netlist, `signoff run --early`, the floorplan and scan checks,
the workload runs at 8.695 ns and the failed-codeword pair, and each own
check's bad input, among them the release 2.0 flow's hold reading, which
the check before each hold repair refuses.

The sign-off run was exactly:

    git clone <repository> madura && cd madura
    ln -s <folder with about 20 GB> build
    make -k -j4 signoff THREADS=4 SIGNOFF_FLAGS=--record
    signoff run -j 10 signoff/madura_ldec.toml --release

## What is where

| folder | content |
|---|---|
| `doc/` | specification, interface specification, unit interfaces, floorplan and clocking plan, design review, integration notes (views, budgets, test modes, building) |
| `rtl/`, `tb/`, `model/`, `protocol/` | RTL, testbenches, reference model and case generator, protocol models |
| `constraints/`, `flow/` | SDC by mode, one Tcl script per layout stage |
| `scripts/`, `tests/` | own checks and reports, their bad inputs and the generated cases |
| `signoff/`, `masks/`, `runs/` | sign-off configuration and limits, mask digests of releases 2.0 and 2.1, run table and records |
| `tools/` | everything that names the installed tools; see `tools/README.rst` |
