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

**Release 2.0.1** keeps every mask of release 2.0, the 130 MHz speed grade
of `dec_clk`. It adds Liberty views of the shift and capture modes, corrects
the testbench's line-rate idle rule, and classes the hold delay cells by
cause. A clean build gives the netlist, final DEF and 34 layer digests of
release 2.0.

Release 2.0.1 is signed off. A clean checkout of commit 0f2f695 gave
SIGNOFF PASS from `make -k -j4 signoff THREADS=4`, with every own check
passing and every figure equal to the release 2.0 record
(`runs/signoff.csv`, compared, not written again), and `signoff run
--release` passed on its build (run record release-2.0.1). Later commits
change documents only. Nothing is listed in `signoff/pending`.

## Targets and results

The release 2.0.1 column comes from that run (commit 0f2f695), the own
checks and reports inside it, and `make workload-failures` on the same
checkout. The release 1.3 column comes from run
release-1.3 (commit d7d4f9c), at 115 MHz. "Own" marks a project check, the
others are checks of the sign-off command.

| target | limit | release 2.0.1 | release 1.3 | status |
|---|---|---|---|---|
| `dec_clk` period, every mode | 7.692 ns (130 MHz) | 7.692 ns | 8.695 ns | met |
| setup, every mode, slow corner, 5% OCV | slack >= 0 | +0.234 ns (SOFT0 read) | +1.055 ns | met |
| hold, every mode, both corners | slack >= 0 | +0.069 ns (`rx_clk`, fast) | +0.064 ns | met |
| crossings and asynchronous inputs | at most 7.5 ns | 24 exceptions, every path delay met | 8.0 ns | met |
| pass-through stages, neighbours' 11 ns budgets (setup at slow / worst hold) | slack >= 0 | `pt_in` +4.339 / +0.907, stage to stage +17.749 / +0.150, `pt_out` +6.138 / +0.278 ns | +4.427 / +0.971, +18.147 / +0.158, +6.756 / +0.212 ns | met |
| `scan_en` to every scan-enable pin, capture | 7.5 ns | 4.492 ns latest at slow | 4.392 ns of 8 ns | met |
| clock skew per domain (own) | 0.6 ns | 0.362 ns | 0.299 ns | met |
| clock insertion from the pin, OCC included (own) | 2.7 ns | 2.258 ns | 2.477 ns | met |
| clock-path transition, both corners (own) | 0.30 ns | 0.241 ns | 0.276 ns | met |
| power, workload window, typical corner | at most 55 mW | 36.93 mW | 33.95 mW | met |
| capacity, five iterations | at least 50 Mb/s | 53.22 Mb/s at 130 MHz | 47.08 Mb/s at 115 MHz | met |
| capacity, two iterations (bench, at 115 MHz) | at least 50 Mb/s | 111.8 Mb/s | 111.8 Mb/s | met |
| six D = 16 blocks at line rate, five iterations (bench run `workload`) | none dropped, idle at every boundary | 0 dropped, idle at 7 of 7; fails at 8.695 ns as it must | not run | met |
| failed codewords at line rate (`make workload-failures`) | pass at 7.692 ns, fail at 8.695 ns | idle at 2 of 2, and 0 of 2 | not run | met |
| die area | at most 4,275,000 um2 | 4,071,805 um2 | 4,071,805 um2 | met |
| starting utilization, aspect (own) | 52% +- 0.5, near 4:3 | 52.12%, 1.33 | 52.02% | met |
| static IR drop per rail | 3% | 0.19% | 0.27% | met |
| DRC, LVS, antennas, routing, slew, load, fanout | clean | clean | clean | met |
| eight scan chains within 5% (own) | 5% | 1,717 cells each; shift simulation passed | same | met |
| OCC: two pulses a trigger, none under half a period, clean return (own) | as specified | 5 of 5 triggers at 7.692 ns | at 8.695 ns | met |
| no unknown control output after reset (own) | none | 1,641 checks on RTL and both netlists | same | met |
| testbench, coverage, mutants | 12 runs; 90% lines and branches; 26/30, 14/20 | 12 of 12; 99.1% / 96.9%; 27/30, 17/20 | 12 of 12; 99.1% / 97.0%; 27/30, 17/20 | met |
| netlist against RTL and synthesis | proved | proved | proved | met |
| masks against release 2.0 (own) | equal | 34 of 34 layers equal; final DEF equal | (release 1.2 record) | met |
| hand-off views against flat timing (own) | model at most 0.02 ns optimistic | nine Liberty views, at most 0.002 ns | three views | met |
| cells after synthesis | at most 62,000 | 38,105 | 37,450 | met |

## Open items

* The SOFT and RXBUF reads keep 0.23 to 0.36 ns of the 7.692 ns period at
  the slow corner.
* 1,782 hold delay cells, of which about 670 are not needed at sign-off:
  631 on the AHB and pass-through inputs, placed because the flow times
  the three modes in one session, and 34 placed on estimated wires. The
  next full-mask release should need about 610 in all (plan, Release
  2.0.1). None is removed here, since that would move shapes.
* The twelve bench runs took 44 s in the sign-off simulator, over its
  40 s guide.
* The spare cells are not exercised by any test, and the decap cells'
  effect on density is not checked.
* The held-codeword budget at D = 2 with five iterations keeps 568 cycles
  of margin at 130 MHz (design review, M6).
* The Liberty views carry no derates, and the hand-off SPEF comes from the
  layout tool's extraction. The views give `scan_en` a share of 4.55 ns
  where sign-off's extraction gives 4.49 ns (integration notes).
* The protocol models and the line-rate search run outside CI.

## Testing and sign-off

The test command, which CI runs through `.ci/run`, is `make ci`. It runs
the model and case tests, `signoff run --only lock,design,bench,coverage`,
synthesis and the flow through global placement, the equivalence proof of
the placed netlist, `signoff run --early`, the floorplan and scan checks,
the workload runs at 8.695 ns and the failed-codeword pair, and each own
check's bad input.

The sign-off run was exactly:

    git clone <repository> madura && cd madura
    ln -s <folder with about 20 GB> build
    make -k -j4 signoff THREADS=4
    signoff run -j 10 signoff/madura_ldec.toml --release

## What is where

| folder | content |
|---|---|
| `doc/` | specification, interface specification, unit interfaces, floorplan and clocking plan, design review, integration notes (views, budgets, test modes, building) |
| `rtl/`, `tb/`, `model/`, `protocol/` | RTL, testbenches, reference model and case generator, protocol models |
| `constraints/`, `flow/` | SDC by mode, one Tcl script per layout stage |
| `scripts/`, `tests/` | own checks and reports, their bad inputs and the generated cases |
| `signoff/`, `masks/`, `runs/` | sign-off configuration and limits, mask digests of release 2.0, run table and records |
| `tools/` | everything that names the installed tools; see `tools/README.rst` |
