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

Two releases stand. Release 1.0 is the block as frozen at RTL freeze.
Release 1.1 is release 1.0 with ECO 1, a functional ECO made on its routed
database: one AND gate lets the memories leave their BIST ports when
`bist_mode` falls after a BIST, with no core reset. Take release 1.1.

<img src="runs/2026-12-25-final-layout.png" width="480" alt="routed layout">

The picture is the final routed block, from the clean-checkout sign-off
run of commit 441e8e1 ([sign-off record](runs/2026-12-25-final-signoff.rst),
[global route record](runs/2026-12-25-global-route.rst)). The bank column
stands on the west edge with a band of wires east of it, the RE macros in
the north-east corner and the delay line on the south edge.

## Targets and results

**Both releases are signed off.** For release 1.0, `make signoff` from a
clean checkout of commit 441e8e1, with the lock folder beside it, rebuilt
the block from the RTL and ended with `SIGNOFF PASS`, and its figures were
written to `runs/signoff.csv` with `--record`. Figures below come from that
run ([sign-off record](runs/2026-12-25-final-signoff.rst)) unless another
run is named. The recorded `make signoff` of commit 383ab41, which signs off
both releases, gave release 1.0 the same figures. Release 1.1's figures are
under Release 1.1, and the release runs under each release.

| target | specification | measured | run |
|---|---|---|---|
| clock | 115 MHz (8.695 ns) at slow 1.08 V 125 C with 5% OCV, hold also at fast | setup slack +0.725 ns, hold slack +0.113 ns; 63 of 63 slack items pass in func, shift and bist at the slow, typical and fast corners | sign-off, 441e8e1 |
| NSSS latency | at most 345,000 cycles | 333,477 cycles (LANES 5) | sign-off goal, bench run `workload`, 441e8e1 |
| outline | die area at most 3,612,500 um2 (53% utilization at RTL freeze) | 2383.20 x 1515.78 um, 3,612,407 um2 | sign-off goal, 441e8e1 |
| pass-through latency | constant, at most 6 cycles | 5 cycles for every sample | bench run `passthrough`, 441e8e1 |
| bit-exact results | against the reference model | all eleven bench runs pass on the RTL, and on the synthesized and final netlists from random and all-ones starts | sign-off `bench`, `gatesim`, 441e8e1 |
| coverage | 90% of lines and branches | 98.8% of lines, 97.7% of branches | sign-off `coverage`, 441e8e1 |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 19 of 20; the five survivors have no effect at a port and are listed with their reasons | sign-off `mutants`, 441e8e1 |
| size | at most 66,000 cells (twice the planned 33,000) | 55,026 cells at LANES 5 | sign-off `size`, 441e8e1 |
| global route | no overflow | 0 gcells over; 0 router violations | [global route](runs/2026-12-25-global-route.rst), 441e8e1 |
| slice placement | every scripted register within 5 um, in bit order | 828 registers, worst 0.00 um, none out of order, after routing | slice report, 441e8e1 |
| static IR drop | within 3% per rail | VDD 0.058% (0.70 mV), VSS 0.056% (0.67 mV) | sign-off `ir`, 441e8e1 |
| power | (reported) | 43.7 mW on the workload run at typical | sign-off `power`, 441e8e1 |
| routing | Metal1 to Metal5, nothing on TopMetal2 | 0 violations, 0 antenna nets, TopMetal2 and TopVia2 empty | sign-off `routing`, `antenna`, own TopMetal2 check, 441e8e1 |
| DRC and LVS | clean, no waiver | both pass | sign-off `drc`, `lvs`, 441e8e1 |
| clock slew | 150 ps at typical on clock pins | 87.4 ps worst; 24 of 24 clock items pass | sign-off `clocks`, 441e8e1 |
| timing exceptions | each with a reason, ending where it says | 26 exceptions over 15,624 of 58,555 timed endpoints; 0 endpoints outside their reason's class in any mode | sign-off `exceptions`, own exception report, 441e8e1 |
| scan shift | every chain shifts | 9 chains (8 x 650 flops on core_clk, 448 on hclk) shift at their lengths | own scan shift simulation, 441e8e1 |
| scan capture | (none set) | 8 random loads captured in both domains match the fault-free response; stuck-at 0 on bin sum bit 20 and on lane 0's clock-gate enable change it | own scan capture simulation, [scan capture](runs/2026-12-25-scan-capture.rst), 441e8e1 |
| hand-off views | Liberty agrees with the block at its ports | 28 of 28 port figures within 10 ps at slow and fast | own view check, [views](runs/2026-12-25-views.rst), 441e8e1 |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model
and its vectors; the full RTL at LANES 5, which is frozen; the testbench with
eleven runs; constraints of the three modes, with scan capture timed in the
shift mode; synthesis; floorplan, power grid, scan swap and stitching, slice
placement, placement, clock trees, global routing with no overflow, detailed
routing, antenna repair, ECO repair, extraction, GDS and the hand-off views;
the project's own checks (scan shift and scan capture through all nine
chains, planted capture faults, four-state check of the control outputs,
slice report, clock report, TopMetal2 check, exception report, view check,
constraint and floorplan checks); and every sign-off check. ECO 1 and
release 1.1 are closed: the patched RTL and bench, the ECO on the routed
database, its views with the release's abstract, the project's own checks on
its layout, and its sign-off configuration. `signoff/` has no pending list.

Open, and not covered by a sign-off check:

- No ATPG pattern set and no fault coverage figure exist. The capture
  simulation runs eight random loads, and planted faults show only that the
  bin adder's observation registers and a lane's clock-gate enable are seen.
- Release 1.0 parts only: after a BIST the core must be reset before a
  search or sweep, since lowering `bist_mode` alone leaves the memories on
  their BIST ports and a search then reads wrong data. The `bist_release`
  bench run fails so on the release 1.0 RTL and final netlist. The interface
  specification and the integration notes keep the rule for those parts.
  For release 1.1 parts this is closed by ECO 1.
- In release 1.1 the new gate's second input is the BIST clock gate's test
  enable (`scan_en | bist_mode`), which equals `bist_mode` whenever the
  chains do not shift. While they shift, the memories' BIST enable follows
  the register, as in release 1.0. The ECO record gives the reason.
- Weaknesses of ECO 1's own checks, each in its record: the capture
  comparison excuses all 465 memory read flops that the new gate reaches,
  so a broken capture path into one of them would pass it; `bist_release`
  starts its search five cycles after `bist_mode` falls, so the handover in
  the same cycle is not probed, and it never sees a failing BIST; the ECO
  stage would stop on a timing miss through the new gate rather than
  repair it, and no repair was needed; timed endpoints rose by 29 with the
  ECO, for a cause not traced.
- Five mutants survive, none with an effect at a port; the bench may not
  look inside the design (see the sign-off record).
- The Liberty view gives hclk's least period 8.5 ps longer than the block's
  own timing, on the safe side; the view check allows 10 ps.

## Release 1.1 (ECO 1)

Release 1.1 is release 1.0 with ECO 1 ([ECO record](runs/2026-12-26-eco1.rst)).
After a BIST, lowering `bist_mode` now hands the memories back to their
functional ports at once, and a search or sweep can follow with no core
reset (interface specification, section BIST). The RTL and testbench of
release 1.0 stay frozen. The fix is `eco/eco1_rtl.patch` and its test is
`eco/eco1_tb.patch`, which `make eco` applies to copies in `build/eco/`.
The patched RTL is synthesized as the ECO's reference, and
`scripts/eco_diff.py` finds its difference from the release's synthesis by
value and writes it as layout commands. `flow/eco1.tcl` makes that change
on the release's routed database as `make` rebuilds it: one AND2 in place of
filler cells beside the BIST controller's clock gate, and four nets routed
again. No cell of the release moved or went. The block has no spare cells,
so the ECO changes the base layers. `signoff/baltrum_acq_eco1.toml` signs it
off with the specification's limits under the ECO's name, a `[frozen]` table
against the release's final DEF and goals on the changed figures.

Figures of release 1.1 come from the `make signoff SIGNOFF_FLAGS=--record`
run of a clean checkout of commit 383ab41, with the lock folder beside it
([ECO record](runs/2026-12-26-eco1.rst),
[release 1.1 record](runs/2026-12-26-release-1.1.rst)). The same run signed
off release 1.0 again with the figures of its table below.

| target | specification or goal | measured | run |
|---|---|---|---|
| function | the patched specification; the eleven release runs unchanged | twelve bench runs pass on the patched RTL, and on its synthesized and the ECO's final netlist from random and all-ones starts; `bist_release` fails on release 1.0's RTL and netlist | sign-off `bench`, `gatesim`, 383ab41; [bench record](runs/2026-12-26-eco1-bench.rst) |
| equivalence | final netlist equal to the synthesized patched RTL, and to the patched RTL | both pass | sign-off `equiv`, `rtl`, 383ab41 |
| frozen layout | pins, pin order, outline, placement and clock trees of release 1.0 | unchanged | sign-off `frozen`, 383ab41 |
| cells added, removed, moved | at most 1, 0, 0 (one AND2) | 1, 0, 0; none resized | sign-off `frozen`, goals, 383ab41 |
| nets rerouted | at most 4 (derived in the ECO record) | 4 | sign-off `frozen`, goal, 383ab41 |
| clock | 115 MHz at slow with 5% OCV, hold also at fast | setup slack +0.725 ns, hold slack +0.113 ns; 63 of 63 slack items pass | sign-off, 383ab41 |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 98.8% and 97.7%; 26 of 30 and 19 of 20 | sign-off `coverage`, `mutants`, 383ab41 |
| DRC, LVS, IR | clean, no waiver; within 3% | both pass; VDD 0.058% | sign-off `drc`, `lvs`, `ir`, 383ab41 |
| abstract | equal to release 1.0's | equal, byte for byte | `make eco-views`, 383ab41 |
| hand-off views | Liberty agrees with the block at its ports | 28 of 28 within 10 ps | `make check-eco-views`, 383ab41 |
| scan capture | responses differ from release 1.0's placed netlist only in flops that the change reaches | 465 flops may differ; 35 bits of 16 did, none outside | `make scan-capture-eco`, 383ab41 |

Release 1.1 is commit acd14bb, which adds those recorded figures
([release 1.1 record](runs/2026-12-26-release-1.1.rst)). On a fresh clone
of it, with the lock folder beside it, `signoff run
signoff/baltrum_acq_eco1.toml --release` ended with `SIGNOFF PASS`, with
every release bar met, the recorded figures matched and nothing open. The
release run skips the kit's extra DRC rules for a block of this size, and
no run checks density; the extra rules passed in the recorded run. Later
commits change documents and records only. Take release 1.1's views from
`make eco-views`.

## Release 1.0

Release 1.0 is commit 068e700 ([release record](runs/2026-12-25-release.rst)).
On fresh clones of it, with the lock folder beside them, `make signoff`
ended with `SIGNOFF PASS` (31 passed, the recorded figures matched) and
`make signoff SIGNOFF_FLAGS=--release`, which runs
`signoff run signoff/baltrum_acq.toml --release`, ended with `SIGNOFF PASS`
with every release bar met and nothing open in sign-off. Later commits
change documents and records only. `make views` builds what the modem top
takes, and [doc/integration.rst](doc/integration.rst) tells how to take it.

## RTL freeze

The RTL is frozen at LANES 5. Synthesis gives 55,034 cells by its own count
(sign-off counts 55,026), 53,223 of them without buffers and ties, and
736,849 um2 of standard cells. The eight macros take 1,006,218 um2. At 53%
utilization, with every flop at its scan-flop area, this gives the core of
2342.88 x 1470.42 um that `flow/outline.mk` holds, derived in the plan.

## Building and testing

The test command is `make check`. It runs the model's tests, rebuilds the
test vectors and compares them, runs the sign-off command's function checks
(lock, design, bench, coverage and mutants), the function checks of ECO 1's
configuration (lock, design and bench on the patched copies), the
four-state check, the flow
through detailed placement with its constraint checks in every mode, the
equivalence check of the placed netlist, the scan shift simulation, an early
sign-off run on the placed design and the floorplan check. `.ci/run` installs
pytest and numpy and calls it.

| target | what it does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan through detailed placement into `build/pnr/`, with a timing report and a picture |
| `make route` | clock trees, routing, ECO repair, extraction and the GDS |
| `make views` | the hand-off views in `build/views/` |
| `make check-views` | the constraint views read alone, and the Liberty views against the block's own port timing |
| `make clock-report` | insertion delay, skew, macro clocks and slew of both trees at both corners |
| `make exception-report` | the endpoints under each timing exception in every mode, held to the class of its reason |
| `make scan-capture` | the scan capture simulation of the final netlist against the response of the placed netlist (`detail_place.v`), with the chain orders of the two held equal |
| `make scan-capture-faults` | stuck-at faults planted in copies of the final netlist, compared with its own response, each of which must change the response |
| `make scan-capture-eco` | the first ECO's netlist (`ECO_NETLIST`, default `build/eco/final.v`) against the placed netlist of release 1.0, where only the flops that the gated BIST enable reaches may differ |
| `make eco` | ECO 1 in `build/eco/`: the patched copies of `rtl/` and `tb/`, their synthesis, the layout commands, the ECO on the release's routed database, finish, GDS and a picture of the changed area |
| `make eco-views`, `make check-eco-views` | release 1.1's hand-off views in `build/eco/views/`, with the abstract compared to release 1.0's, and their check |
| `make layout-checks` | the project's own checks of a finished layout (`LAYOUT_DIR`, default `build/pnr`; `build/eco` for the ECO): slice, clock and exception reports, TopMetal2, scan shift and planted capture faults |
| `make signoff` | release 1.0 and then ECO 1 from the RTL, the views and the project's own checks of both layouts, then `signoff run` on both configurations (`SIGNOFF_FLAGS=--record` or `--release` are passed on) |
| `make check` | the landing checks |

`build/` may be a link to a folder under `/var/cache`. Every stage is redone
when the content of its inputs changes. From the floorplan to the GDS the
flow takes about 3 minutes at 4 threads and the ECO under a minute, and
`make signoff` about 100 minutes, most of it in the two runs' DRC decks.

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
