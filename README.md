# baltrum-acq

baltrum-acq is the NB-IoT cell-acquisition correlator of a low-power modem,
hardened as one flat block (`baltrum_acq`) on IHP SG13G2 with eight SRAM
macros at 115 MHz. It derotates the front end's samples by the programmed
carrier offset and passes them to the demodulator with a constant latency of
5 cycles, searches the NPSS over up to 256 frames into 2,400 timing bins,
captures the NSSS at two timing candidates and scores all 2,016 cell and
frame-phase hypotheses at six timing combinations in five parallel lanes. An
AHB-Lite register block reports the best two timing bins and the best four
hypotheses, with an interrupt.

<img src="runs/2026-12-25-placement.png" width="480" alt="placed layout">

The picture is the placed design of run
[2026-12-25-placement](runs/2026-12-25-placement.rst): the bank column on
the west edge, the RE macros on the north edge and the delay line on the
south edge.

## Targets and results

Figures come from the runs named beside them, on the commit given there.
The block is **not signed off**: the layout has not been routed yet.

| target | specification | measured | run |
|---|---|---|---|
| clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C | setup WNS +0.669 ns after placement, ideal clocks, 5% derates | [placement](runs/2026-12-25-placement.rst), 11e5196 |
| NSSS latency | at most 345,000 cycles | 333,475 cycles (LANES 5) | bench run `workload`, 11e5196 |
| pass-through latency | constant, at most 6 cycles | 5 cycles for every sample | bench run `passthrough`, 11e5196 |
| size | about 33,000 cells (planned) | 55,034 cells at LANES 5, the value nearest the plan; planned size corrected | [synthesis](runs/2026-12-25-synthesis-lanes.rst), 11e5196 |
| outline | 53% utilization, about 1.6:1 | core 2342.88 x 1470.42 um (1.59:1) at 53.0% | [placement](runs/2026-12-25-placement.rst) |
| bit-exact results | against the reference model | all ten bench runs pass | `signoff --only lock,design,bench`, 11e5196 |
| slice placement | every scripted register within 5 um, in bit order | 828 registers at 0.00 um after detailed placement; not yet measured after routing | [placement](runs/2026-12-25-placement.rst) |
| static IR drop | within 3% per rail | not yet measured | |
| sign-off | SIGNOFF PASS at 115 MHz | not yet run past placement | |

## What is closed and what is open

Closed: the specification and interface, the reference model and its test
vectors, the full RTL at LANES 5, the testbench (ten runs, all passing), the
constraints of the three modes, synthesis, the floorplan, power grid, scan
swap and stitching, slice placement, global and detailed placement, the
equivalence of the placed netlist with the RTL, the scan shift simulation
through all nine chains, the four-state check of the control outputs, and an
early sign-off run of the placed design (constraints and exceptions pass in
every mode).

Open: clock tree, routing, extraction, GDS, the hand-off views, the full
sign-off run and IR drop. `signoff/pending` lists each open sign-off item.

## Building and testing

The test command is `make check`. It runs the model's tests, rebuilds the
test vectors and compares them, runs the sign-off command's function checks
(lock, design, bench, coverage and mutants), the four-state check, the flow
through global placement with its constraint checks, the equivalence check
of the placed netlist, the scan shift simulation, an early sign-off run on
the placed design and the floorplan check. `.ci/run` installs pytest and
calls it.

| target | what it does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan through detailed placement into `build/pnr/`, with a timing report and a picture |
| `make ci-flow` | the flow through global placement, with the constraint checks of every mode |
| `make equivalence-placed` | equivalence of the placed netlist with the RTL |
| `make check` | the landing checks |

`build/` may be a link to a folder under `/var/cache`. Every stage is redone
when the content of its inputs changes.

Required tools: the sign-off command `signoff` (the project's sign-off),
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and
the GDS, Verilator, Python 3 with pytest and numpy, and the IHP SG13G2 kit
with the OpenROAD flow's platform views for it.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the algorithms,
  memories, clocks, resets and modes
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome
  of every request
- [doc/design_review.rst](doc/design_review.rst): review findings and what
  covers them
- [doc/integration.rst](doc/integration.rst): integration and firmware notes
- [runs/index.rst](runs/index.rst): the table of runs and their records
