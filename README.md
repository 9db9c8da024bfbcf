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

<img src="runs/2026-12-25-routed.png" width="480" alt="routed layout">

The picture is the routed block of run
[2026-12-25-route](runs/2026-12-25-route.rst): the bank column on the west
edge, the RE macros in the north-east corner and the delay line on the south
edge.

## Targets and results

**The block is signed off.** `make signoff` from a clean checkout rebuilt
the block and ended with `SIGNOFF PASS` on commit 546c87c: 30 checks
passed, and lock, frozen, rebuilt and levels had nothing to judge there
(lock passes in the working tree and in CI). The figures come from that run,
recorded in [runs/2026-12-25-signoff.rst](runs/2026-12-25-signoff.rst),
unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| clock | 115 MHz (8.695 ns) at slow 1.08 V 125 C with 5% OCV, hold also at fast | setup slack +0.383 ns, hold slack +0.126 ns; 63 of 63 slack items pass in func, shift and bist at the slow, typical and fast corners | sign-off |
| NSSS latency | at most 345,000 cycles | 333,477 cycles (LANES 5) | bench run `workload`, goal passes |
| pass-through latency | constant, at most 6 cycles | 5 cycles for every sample | bench run `passthrough` |
| bit-exact results | against the reference model | all eleven bench runs pass on the RTL, and on the synthesized and final netlists from random and all-ones starts | sign-off bench, gatesim |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 17 of 20 | sign-off `mutants` |
| size | about 33,000 cells (planned) | 55,026 cells at LANES 5, the value nearest the plan; the planned size is corrected, nothing padded or cut | [synthesis](runs/2026-12-25-synthesis-lanes.rst) |
| outline | 53% utilization, about 1.6:1 | core 2342.88 x 1470.42 um (1.59:1) at 53.0% | [placement](runs/2026-12-25-placement.rst) |
| slice placement | every scripted register within 5 um, in bit order | 828 registers, worst 0.00 um, none out of order, after routing | slice report |
| static IR drop | within 3% per rail | 0.07% (0.87 mV) | sign-off `ir`, [route](runs/2026-12-25-route.rst) |
| power | (reported) | 42.9 mW on the workload run | sign-off `power` |
| routing | Metal1 to Metal5, nothing on TopMetal2 | 0 router violations, 0 antenna nets, TopMetal2 empty | sign-off `routing`, `antenna`, own check |
| DRC and LVS | clean, no waiver | both pass | sign-off `drc`, `lvs` |
| clock slew | 150 ps at typical on clock pins (sign-off) | 24 of 24 clock items pass | sign-off `clocks` |
| scan | every chain shifts | 9 chains (8 x 650 flops on core_clk, 448 on hclk) shift at their lengths | own scan shift simulation |
| scan capture | (none set) | 8 random loads captured in both domains. A stuck-at 0 on the adder's sum bit 20 or on lane 0's clock-gate enable changes the unloaded response. There is no ATPG set and no coverage figure. | [scan capture](runs/2026-12-25-scan-capture.rst) |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model
and its vectors; the full RTL at LANES 5, which is frozen; the testbench with
eleven runs; constraints of the three modes; synthesis; floorplan, power
grid, scan swap and stitching, slice placement, placement, clock trees,
routing, antenna repair, ECO repair, extraction, GDS and the hand-off views;
the project's own checks (scan shift through all nine chains, four-state
check of the control outputs, slice report, clock report, TopMetal2 check,
constraint and floorplan checks); and every sign-off check. `signoff/` has
no pending list.

Open, and not covered by a sign-off check:

- Capture-mode scan patterns are not generated. The capture simulation
  (`make scan-capture`) runs eight random loads against the fault-free
  response, and planted faults on the bin adder's sum bit 20 and on lane 0's
  clock-gate enable change that response, but there is no ATPG pattern set
  and no fault coverage figure.
- The placement stage alone reads -1.64 ns before timing repair on the final
  floorplan; timing is repaired from the clock-tree stage on (see the route
  record).
- Four mutants of the full draw survive, each with no effect at a port (see
  the sign-off record).

## RTL freeze

The RTL is frozen at LANES 5. Synthesis gives 55,034 cells by its own count
(sign-off counts 55,026), 53,223 of them without buffers and ties, and
736,849 um2 of standard cells. The eight macros take 1,006,218 um2. At 53%
utilization, with every flop at its scan-flop area, this gives the core of
2342.88 x 1470.42 um that `flow/outline.mk` holds.

## Building and testing

The test command is `make check`. It runs the model's tests, rebuilds the
test vectors and compares them, runs the sign-off command's function checks
(lock, design, bench, coverage and mutants), the four-state check, the flow
through detailed placement with its constraint checks in every mode, the
equivalence check of the placed netlist, the scan shift simulation, an early
sign-off run on the placed design and the floorplan check. `.ci/run` installs
pytest and calls it.

| target | what it does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan through detailed placement into `build/pnr/`, with a timing report and a picture |
| `make route` | clock trees, routing, ECO repair, extraction and the GDS |
| `make views` | the hand-off views in `build/views/` |
| `make check-views` | the Liberty views against the block's own port timing |
| `make signoff` | everything from the RTL, the project's own checks, then `signoff run` |
| `make scan-capture` | the scan capture simulation of `build/pnr/final.v` against its own fault-free response |
| `make scan-capture-faults` | the same with stuck-at faults planted in copies of the netlist, each of which must change the response |
| `make check` | the landing checks |
| `make exception-report` | the endpoints under each timing exception in every mode, held to the class of its reason, into `build/exceptions/` |

`build/` may be a link to a folder under `/var/cache`. Every stage is redone
when the content of its inputs changes.

Required tools: the sign-off command `signoff`, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst); OpenROAD and KLayout for pictures and
the GDS; Verilator; Python 3 with pytest and numpy; and the IHP SG13G2 kit
with the OpenROAD flow's platform views for it.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the algorithms,
  memories, clocks, resets, modes and the floorplan
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome
  of every request
- [doc/design_review.rst](doc/design_review.rst): review findings and what
  covers them
- [doc/integration.rst](doc/integration.rst): integration, firmware and
  hand-off notes
- [runs/index.rst](runs/index.rst): the table of runs and their records
