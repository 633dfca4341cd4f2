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

**Release 2.2** is a full-mask release of the 130 MHz speed grade with the
flow, constraints, outline and floorplan of release 2.1 and three changes
to the RTL: after `dec_rst_n` alone the combiner starts at the RXBUF write
pointer, so no decoded codeword is sent twice; the data that crosses with
the apply and snapshot handshakes has no reset, so a reset of one side
never loads reset values or mixed bits into the other; and the RTL's
assertions are off while `test_mode` is high. The testbench has a test of
each (runs `reset_dec` and `reset_all`). The layout was built again from
synthesis, so every mask is new.

Release 2.2 is signed off. A clean checkout of commit 962426b gave SIGNOFF
PASS from `make -k -j4 signoff THREADS=4 SIGNOFF_FLAGS=--record` (9,130 s),
with every own check passing. The run wrote `runs/signoff.csv`, and its
GDS has the 34 layer digests of `masks/release-2.2.txt`. `signoff run --release` passed on its build (30 passed, record 20 of 20, 2,785 s; run record release-2.2).
Later commits change documents and run records only, no file that
synthesis or a layout stage reads. Nothing is listed in `signoff/pending`.

## Targets and results

The release 2.2 column comes from that run (commit 962426b) and the own
checks inside it, the failed-codeword row from CI. The release 2.1 column
comes from run release-2.1 (commit caf19eb). "Own" marks a project check,
the others are checks of the sign-off command.

| target | limit | release 2.2 | release 2.1 | status |
|---|---|---|---|---|
| `dec_clk` period, every mode | 7.692 ns (130 MHz) | 7.692 ns | 7.692 ns | met |
| setup, every mode, slow corner, 5% OCV | slack >= 0, and +0.20 ns kept | +0.224 ns (RXBUF read into the combiner) | +0.230 ns (SOFT0 read) | met |
| hold, every mode, both corners | slack >= 0, and the 0.05 ns repair margin less the flow-to-sign-off difference | +0.053 ns (`u_stats.cfg_copy_limit[0]`, shift, fast) | +0.044 ns | met |
| hold cells (own report) | what sign-off needs | 793 delay cells, 213 hold buffers; 62 and 136 could go class by class | 843 and 226; 101 and 121 | see open items |
| flow's hold reading before each repair (own) | at most 0.01 ns optimistic | equal to one-mode sessions at every endpoint, all three stages | same | met |
| crossings and asynchronous inputs | at most 7.5 ns | 24 exceptions, every path delay met | same | met |
| pass-through stages, neighbours' 11 ns budgets (setup at slow / worst hold) | slack >= 0 | `pt_in` +6.75 / +0.10, stage to stage +17.62 / +0.13, `pt_out` +5.91 / +0.19 ns | +6.67 / +0.08, +17.73 / +0.15, +6.21 / +0.22 ns | met |
| `scan_en` to every scan-enable pin, capture | 7.5 ns | 4.52 ns latest at slow (views' parasitics) | 4.57 ns | met |
| clock skew per domain (own) | 0.6 ns | 0.317 ns | 0.376 ns | met |
| clock insertion from the pin, OCC included (own) | 2.7 ns | 2.508 ns (`dec_clk` tree from `scan_clk` in shift, slow) | 2.280 ns | met |
| clock-path transition, both corners (own) | 0.30 ns | 0.237 ns | 0.241 ns | met |
| power, sustained workload (the six line-rate D = 16 blocks, 854.6 us to the end of the workload run), typical corner | at most 55 mW | 44.29 mW | 36.51 mW over 0 to 834.5 us, without the line-rate blocks | met |
| capacity, five iterations | at least 50 Mb/s | 53.22 Mb/s at 130 MHz | 53.22 Mb/s | met |
| capacity, two iterations (bench, at 115 MHz) | at least 50 Mb/s | 111.8 Mb/s | 111.8 Mb/s | met |
| six D = 16 blocks at line rate, five iterations (bench run `workload`) | none dropped, idle at every boundary | 0 dropped; fails at 8.695 ns as it must | same | met |
| failed codewords at line rate (`make workload-failures`, in CI) | pass at 7.692 ns, fail at 8.695 ns | as required (CI of commit 962426b) | same | met |
| die area | at most 4,275,000 um2 | 4,071,805 um2 | 4,071,805 um2 | met |
| standard-cell area after routing | none | 1,277,258 um2 | 1,275,661 um2 | - |
| starting utilization, aspect (own) | 52% +- 0.5, near 4:3 | 52.08%, 1.33 | 52.12%, 1.33 | met |
| static IR drop per rail | 3% | 0.18% | 0.23% | met |
| DRC, LVS, antennas, routing, slew, load, fanout | clean | clean | clean | met |
| eight scan chains within 5% (own) | 5% | 1,720 to 1,721 cells; shift simulation passed | 1,717 each | met |
| OCC: two pulses a trigger, none under half a period, clean return (own) | as specified | 5 of 5 triggers at 7.692 ns | same | met |
| no unknown control output after reset (own) | none | 1,641 checks on RTL and both netlists | same | met |
| testbench, coverage, mutants | 12 runs; 90% lines and branches; 26/30, 14/20 | 12 of 12; 99.1% / 97.0%; 27/30, 16/20 | 12 of 12; 99.1% / 96.9%; 27/30, 17/20 | met |
| mutants in CI | every landing, CI within about 20 minutes | run by `make ci`; CI took 1,198 s (commit 962426b) and 1,093 s (f87be36) with a sign-off run beside it, and 1,143 s alone (eb1c371) | not run in CI | met |
| netlist against RTL and synthesis | proved | proved | proved | met |
| masks against the release record (own) | equal | 34 of 34 layers equal to release 2.2 | 34 of 34 equal to release 2.1 | met |
| hand-off views against flat timing (own) | model at most 0.02 ns optimistic | nine Liberty views, at most 0.004 ns | at most 0.002 ns | met |
| cells after synthesis | at most 62,000 | 37,608 | 38,105 | met |

## Open items

* 62 of the 793 delay cells and 136 of the 213 hold buffers could go class
  by class on routed wires (`make hold-cells` in the record run), most on
  SRAM inputs. They are placed where the wire estimate before routing read
  hold below the target and the routed wires did not, and where the ECO
  stage's SRAM margin covers the flow's difference from sign-off.
* Mutant 100 (the RXBUF reader's `pin_valid` term) survives: with the
  reader starting at the write pointer after every reset, only a combiner
  stall of both staging buffers shows it, which does not occur at line
  rate (run record mutant-survivors). Mutants 4, 12, 30, 90, 95 and 97
  stay survivors as argued there.
* The RXBUF read into the combiner is the worst setup path, +0.224 ns of
  the 7.692 ns period at the slow corner. The SOFT reads kept 0.23 to
  0.35 ns in release 2.1; `make read-paths` was not run on release 2.2.
* Hold at sign-off is +0.053 ns. The flow's extraction is fitted to
  sign-off's by a median capacitance scale, not net by net; on sign-off's
  parasitics the flow reads up to 0.0126 ns better at APP read-data
  registers at slow (`make flow-reading`, reported, not refused).
* The twelve bench runs took 62 s in the sign-off simulator, over its 40 s
  guide; the new reset and test-mode tests add about 4 s.
* Not tested by the bench: a snapshot that `dec_rst_n` or `rx_rst_n`
  interrupts, bits mixed at a reset edge (which simulation cannot show),
  and the specification's bound of 46 samples for the last window of an
  abandoned copy. That bound is derived from the RTL and was not
  simulated (run record Release 2.2, Correction after the release). The
  reference model combines a window into every entry two cycles after its
  last sample, so it does not follow the write-out and would disagree with
  the RTL on an `rx_sof` within the bound.
* CI took 1,093 to 1,198 s; the mutant check takes nearly all of it and
  sets the time, so CI sits at the 20-minute aim with little to spare.
* The spare cells are not exercised by any test, and the decap cells'
  effect on density is not checked.
* The held-codeword budget at D = 2 with five iterations keeps 568 cycles
  of margin at 130 MHz (design review, M6).
* The Liberty views carry no derates, and the hand-off SPEF comes from the
  layout tool's extraction.
* The protocol models and the line-rate search run outside CI and were not
  run for this release.

## Testing and sign-off

The test command, which CI runs through `.ci/run`, is `make ci`. It runs
`signoff run --only mutants` first and beside the rest, the model and case
tests, `signoff run --only lock,design,bench,coverage`, synthesis and the
flow through global placement, the equivalence proof of the placed
netlist, `signoff run --early`, the floorplan and scan checks, the workload
runs at 8.695 ns and the failed-codeword pair, and each own check's bad
input, among them the release 2.0 flow's hold reading, which the check
before each hold repair refuses.

The sign-off run was exactly:

    git clone <repository> madura && cd madura
    ln -s <folder with about 20 GB> build
    make -k -j4 signoff THREADS=4 SIGNOFF_FLAGS=--record
    signoff run -j 12 signoff/madura_ldec.toml --release

Release 2.1 is built from commit caf19eb and checked against
`masks/release-2.1.txt` there, release 2.0 and 2.0.1 from their own
commits (integration notes, Building the block).

## What is where

| folder | content |
|---|---|
| `doc/` | specification, interface specification, unit interfaces, floorplan and clocking plan, design review, integration notes (views, budgets, test modes, building) |
| `rtl/`, `tb/`, `model/`, `protocol/` | RTL, testbenches, reference model and case generator, protocol models |
| `constraints/`, `flow/` | SDC by mode, one Tcl script per layout stage |
| `scripts/`, `tests/` | own checks and reports, their bad inputs and the generated cases |
| `signoff/`, `masks/`, `runs/` | sign-off configuration and limits, mask digests of releases 2.0, 2.1 and 2.2, run table and records |
| `tools/` | everything that names the installed tools; see `tools/README.rst` |
