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

Four releases stand, all built from this checkout. Release 2.0 is the
block for the next base-layer tape-out: release 1.1's function synthesized
as a whole, every signal pin placed from a pin plan, and spare cells for
metal-only changes. Release 2.1 is release 2.0 with ECO 2, made in metal
only on its spare cells, for parts whose base layers are already made: it
adds the BIST result and a revision to the bus registers. Release 1.1 is
release 1.0 with ECO 1, a functional ECO made on its routed database, and
release 1.0 is the block as frozen at RTL freeze. Take release 2.0 for a new
top, and release 2.1's views where its metal layers are used; release 1.1
serves a top that already holds release 1.0's abstract.

<img src="runs/2026-12-26-release-2.0-layout.png" width="480" alt="routed layout of release 2.0">

The picture is release 2.0's routed block (commit ca465c2,
[release 2.0 record](runs/2026-12-26-release-2.0.rst)). The bank column
stands on the west edge with the `fe_` pins at the height of u_bank2, the
bus pins over the register block on the north edge, the `dm_` pins
mid-way up the east edge and the test pins east of the delay line on the
south edge.

## Release 2.0: targets and results

**Release 2.0 is signed off.** `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit ca465c2, with the lock folder beside it, rebuilt
releases 1.0, 1.1 and 2.0 from the RTL, ran every own check on the three
layouts and ended with `SIGNOFF PASS` at all three configurations
([release 2.0 record](runs/2026-12-26-release-2.0.rst)). Figures below come
from that run's sign-off of `signoff/baltrum_acq_v2.toml` unless another
run is named; the same figures came from the sign-off of the same layout in
the working tree, and again from the recorded `make signoff` of commit
bc3f5e0, which rebuilt the same final DEF
([release 2.1 record](runs/2026-12-26-release-2.1.rst)).

| target | specification | measured | run |
|---|---|---|---|
| clock | 115 MHz (8.695 ns) at slow 1.08 V 125 C with 5% OCV, hold also at fast | setup slack +0.403 ns, hold slack +0.120 ns; 63 of 63 slack items pass in func, shift and bist at slow, typical and fast | sign-off, ca465c2 |
| function | release 1.1's: the RTL and bench with ECO 1's patches, synthesized as a whole | twelve bench runs pass on the patched RTL, and on the synthesized and final netlists from three random starts and all ones | sign-off `bench`, `gatesim`, ca465c2 |
| equivalence | final netlist equal to the synthesis and to the patched RTL, scan_en held low only for the inserted scan ports | both pass; 64 random runs of 20,000 cycles show no difference from the RTL | sign-off `equiv`, `rtl`, ca465c2 |
| NSSS latency | at most 345,000 cycles | 333,477 cycles (LANES 5) | sign-off goal, bench run `workload`, ca465c2 |
| outline | die area at most 3,612,500 um2 | 2383.20 x 1515.78 um, 3,612,407 um2, as release 1.0 | sign-off goal, ca465c2 |
| size | at most 66,000 cells (twice the planned 33,000) | 55,084 cells by synthesis; 62,700 placed, 62,219 without the 481 spares | sign-off `size`, spare report, ca465c2 |
| pins | every signal pin from the pin plan, each bus in bit order at one pitch on one layer | 165 of 165; floorplan check passes, and fails on a copy with two bits swapped | floorplan check, CI, [pin plan record](runs/2026-12-26-pin-plan.rst), ca465c2 |
| east output registers | distance stated, 3.5 ns output budget met | 804 to 1,078 um from the pins; worst `dm_*` path +3.08 ns at slow (flow's timer) and every port budget passes | pin table, sign-off `slack`, ca465c2 |
| spare cells | clusters on a grid from the metal-only wire budget, about 1% of the cells | 37 clusters of 13 cells on a 250 um grid, 481 cells (0.77%); every logic cell outside the blockages within 316 to 359 um of a spare of each type | spare report, [spares record](runs/2026-12-26-spares.rst), ca465c2 |
| spares in power | never switch | 0 internal and switching power, 85 nW leakage of 43.21 mW | `make spare-power` on the power table of the ca465c2 sign-off |
| coverage | 90% of lines and branches | 98.8% of lines, 97.7% of branches | sign-off `coverage`, ca465c2 |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 19 of 20 | sign-off `mutants`, ca465c2 |
| global route | no overflow | 0 gcells over; 0 router violations | flow, ca465c2 |
| slice placement | every scripted register within 5 um, in bit order | 828 registers, worst 0.00 um, none out of order, after routing | slice report, ca465c2 |
| static IR drop | within 3% per rail | VDD 0.077% (0.92 mV), VSS 0.064% (0.77 mV) | sign-off `ir`, ca465c2 |
| power | (reported) | 43.21 mW on the workload run at typical | sign-off `power`, ca465c2 |
| routing | Metal1 to Metal5, nothing on TopMetal2 | 0 violations, 0 antenna nets, TopMetal2 and TopVia2 empty | sign-off `routing`, `antenna`, own TopMetal2 check, ca465c2 |
| DRC and LVS | clean, no waiver | both pass | sign-off `drc`, `lvs`, ca465c2 |
| clock slew | 150 ps at typical on clock pins | 80.7 ps worst; 24 of 24 clock items pass | sign-off `clocks`, ca465c2 |
| timing exceptions | each with a reason, ending where it says | 26 exceptions over 15,624 of 58,555 timed endpoints; 0 outside their class in any mode | sign-off `exceptions`, own exception report, ca465c2 |
| scan | every chain shifts; capture matches the placed netlist | 9 chains (8 x 650 on core_clk, 448 on hclk) shift; 8 random loads match the placed netlist; 3 planted faults change the response | own scan shift and capture simulations, ca465c2 |
| four-state check | no control output unknown after reset | passes on the patched RTL | own four-state check, ca465c2 |
| hand-off views | Liberty agrees with the block at its ports; new abstract | 28 of 28 within 10 ps (hclk's least period 7.8 ps longer at slow); abstract differs from release 1.0's | `make check-v2-views`, ca465c2 |
| CI | about 20 minutes | 19 steps pass in 7.1 minutes on a clean clone with an empty HOME on an idle machine (242bd64), and in 8.2 minutes beside the recorded sign-off's builds (bc3f5e0) | `.ci/run`, 242bd64 |

## What is closed and what is open

Closed: the specification, interface and review table (with the rows of
the release 2.0 and release 2.1 reviews); the reference model and its
vectors; the RTL at LANES 5, frozen, with ECO 1's and ECO 2's changes as
patches; the testbench with twelve runs and, for release 2.1, the
`bist_status` run; constraints of the three modes; synthesis of the three
RTLs; release 1.0's layout and ECO 1 on it; release 2.0's layout with its pin
plan, spare cells and clock roots, from floorplan to GDS; ECO 2 on release
2.0's spares in metal only; the hand-off views of all four releases; the
project's own checks on all four layouts (scan shift and capture through all
nine chains, planted capture faults, four-state check, slice, clock and
exception reports, TopMetal2, view check, constraint and floorplan checks,
for release 2.0 the pin and spare checks, and for release 2.1 the checks
with its list of used spares); and every sign-off check of the four
configurations. `signoff/` has no pending list.

Open, and not covered by a sign-off check:

- No ATPG pattern set and no fault coverage figure exist for any release.
  The capture simulation runs eight random loads, and planted faults show
  only that the bin adder's observation registers and a lane's clock-gate
  enable are seen.
- Spare reach ([spare reach record](runs/2026-12-26-spare-reach.rst)):
  release 2.0 lost 0.32 ns against release 1.0 on one bin path, whose select
  and write-data buffers global placement put in the open rows below
  channel C, not through the spares. 95.91% of release 2.0's core_clk
  endpoints have every spare type within a detour that their slack covers,
  by the pitch derivation; the rest are bank macro pins and slice
  registers in the channels. The record proposes blocking those rows, one
  cluster in each of channels A and B, and keeping the 250 um pitch. The
  derivation's wire term is on the safe side for ECO 2's wires.
- ECO 2 ([ECO 2 record](runs/2026-12-26-eco2.rst)): the change script
  proves the two changed ports and the new registers' inputs exactly and
  compares the other sinks on 256 random patterns (sign-off's `equiv` is
  the proof); five spares whose pins release 2.0's wires cover were found
  by routing and are left out by a list; the spare OR2s stand about 650 um
  from the read data buffers, and the read data arcs move by up to
  +0.863 ns at slow (every budget still holds). The random first-stage
  model runs only in the project's own simulations; the sign-off bench has
  plain synchronizers and catches the plain-synchronizer copy on latency
  alone. The failing BIST comes from the bench's own model of the 512x32
  memory, which fails every second BIST session on request. In release
  2.1's bench, `reset_both` judges the random start on a variable of the
  bench, since a netlist shows too few registers at its outputs before
  reset ([ECO 2 bench record](runs/2026-12-26-eco2-bench.rst)).
- Release 2.0's pin table traces port registers through six levels of
  logic only, so the clock and reset pins, `scan_en`, the unread inputs and
  `scan_out[2]` have no register distance in it.
- Release 1.0 parts only: after a BIST the core must be reset before a
  search or sweep, since lowering `bist_mode` alone leaves the memories on
  their BIST ports. The interface specification and the integration notes
  keep the rule for those parts. Releases 1.1, 2.0 and 2.1 are free of it.
- In release 1.1 the ECO gate's second input is the BIST clock gate's test
  enable (`scan_en | bist_mode`), so while the chains shift the memories'
  BIST enable follows the register, as in release 1.0. Release 2.0 has the
  RTL's `bist_en & bist_mode` in every mode. The weaknesses of ECO 1's own
  checks are listed in its record: the capture comparison excuses 465
  flops, `bist_release` does not probe the same-cycle handover or a
  failing BIST, the ECO stage stops rather than repairs on a timing miss,
  and the rise of 29 timed endpoints was not traced.
- Five mutants survive in every release (4 of 30, and 1 of 20 in control
  logic), in releases 1.0 to 2.0 the same five that release 1.0's sign-off
  record traces to no effect at a port; the bench may not look inside the
  design. Release 2.1's draw on its patched RTL leaves as many (26 of 30
  and 19 of 20 caught); whether they are the same five was not compared.
- The Liberty views give hclk's least period up to 8.5 ps (release 1.0 and
  1.1) and 7.8 ps (releases 2.0 and 2.1) longer than the block's own
  timing, on the safe side; the view check allows 10 ps. Release 2.0 needed a root buffer
  on each clock pin for that (see the spares record).
- The release runs skip the kit's extra DRC rules for a block of this size;
  they passed in the recorded runs. No run checks density.

## Release 2.0

Release 2.0 runs release 1.0's stage scripts and settings in `build/v2/`
on the synthesis of ECO 1's patched RTL (`build/eco/synth/`), so no ECO gate
is carried and the memory BIST enable is `bist_en & bist_mode` in every
mode. The outline, macro placement, power grid, slice placement,
constraints and modes are release 1.0's. Three things differ, each derived
in the specification (section Release 2.0) and set in `flow/settings_v2.mk`
and `flow/release2.mk`:

- Pins. `flow/pins_v2.tcl` places every signal pin from the pin plan
  (`flow/pin_plan_v2.txt`): each bus one contiguous group in bit order, at
  one pitch, on one layer, at positions computed from the outline, the
  macros and the track grid ([pin plan record](runs/2026-12-26-pin-plan.rst)).
  The floorplan check holds release 2.0's DEFs to the plan and release 1.0's
  to their edge and layer rules.
- Spare cells. `flow/spares.tcl` puts 37 clusters of 13 cells (two
  inverters, NAND2, NOR2, AND2, OR2, XOR2, MUX2, a drive-4 buffer, a scan
  flop held in reset and three tie cells) on a 250 um grid between global
  and detailed placement, clear of the channels, the wire band, the blocked
  rows and the slice rows ([spares record](runs/2026-12-26-spares.rst)).
- Clock roots. `flow/clock_root.tcl` gives each clock pin one root buffer
  after the clock tree stage, as release 1.0's trees have, which keeps the
  Liberty view's least hclk period within 10 ps of the block's own timing.

`signoff/baltrum_acq_v2.toml` signs release 2.0 off with the locked limits
(`signoff/baltrum_acq_v2.limits.toml`), on the patched RTL and bench
(`design_v2.json`). `make v2-place` and `make v2-route` build it,
`make v2-views` writes its views into `build/v2/views/` (the top must take
them as a whole, since the abstract is new), and `make v2-layout-checks`
runs every own check of release 1.0 on its layout, with the pin table and
the spare report. The integration notes give its pin table and spare report
([doc/integration.rst](doc/integration.rst), section Release 2.0).

Release 2.0 is commit 5c456d0, which adds release 2.0's recorded figures
to `runs/signoff.csv`. On a fresh clone of it, with the lock folder beside
it, `make v2-route` and then `signoff run signoff/baltrum_acq_v2.toml
--release` ended with `SIGNOFF PASS`, with every release bar met, the
recorded figures matched and nothing open
([release 2.0 record](runs/2026-12-26-release-2.0.rst)). Its final DEF has
sha256 45f59147..., the same in every clone that built it. The release run
skips the kit's extra DRC rules for a block of this size, and no run checks
density; the extra rules passed in the recorded runs. Later commits change
documents and records only.

## Release 2.1 (ECO 2)

Release 2.1 is release 2.0 with ECO 2, a metal-only change on release 2.0's
routed layout and spare cells ([ECO 2 record](runs/2026-12-26-eco2.rst)),
for parts of the next tape-out whose base layers are already made. Firmware
can read the BIST result in STATUS[9:8] instead of from the `bist_done` and
`bist_fail` pins, and tell these parts from earlier ones by ID[15:8] = 0x01
(interface specification, section BIST result over the bus). Each flag
crosses into hclk through its own synchronizer; `bist_done` passes four
stages, and STATUS[9] reads `bist_fail`'s third stage only while three
samples of `bist_done` in a row are 1 (specification, section Release 2.1).
The change is `eco/eco2_rtl.patch` and its test `eco/eco2_tb.patch`, on ECO
1's patched copies. `make eco2` builds it in `build/eco2/`: the difference
of the two syntheses is found by value, mapped onto 32 free spare cells,
stitched into chain 8 and routed on the 83 touched nets only.

**Release 2.1 is signed off.** The recorded `make signoff
SIGNOFF_FLAGS=--record` of a clean checkout of commit bc3f5e0, with the
lock folder beside it, rebuilt all four releases from the RTL, ran every own
check on their layouts and ended with `SIGNOFF PASS` at all four
configurations; its release 2.1 rows of `runs/signoff.csv` are commit
4b7658d. On a fresh clone of 4b7658d, `make eco2` and then `signoff run
signoff/baltrum_acq_eco2.toml --release` ended with `SIGNOFF PASS`, release
true, the recorded figures matched and nothing open. Both built the final
DEF with sha256 6fc01c27... ([release 2.1 record](runs/2026-12-26-release-2.1.rst)).
The figures below come from the recorded run of bc3f5e0; later commits
change documents and records only.

| goal or figure | bound | measured | run |
|---|---|---|---|
| cells added, removed, moved, resized (base layers, fill included) | 0 each | 0, 0, 0, 0; base layers, pins, pin order and outline frozen | sign-off `frozen`, `goals`, bc3f5e0 |
| nets routed again | at most the 83 nets that the change touches | 83 | sign-off `goals`, bc3f5e0 |
| clock | 115 MHz at slow with 5% OCV, hold also at fast | setup +0.403 ns, hold +0.120 ns, as release 2.0; paths through the spares +4.51 ns setup (flow's timer) | sign-off `slack`, bc3f5e0 |
| function | twelve runs; `bist_status` fails on release 2.0 and on plain synchronizers | twelve runs pass, the twelfth chaining `bist_release` and `bist_status`; `bist_status` with a random first-stage model passes on the patched RTL and on the synthesized and final netlists, fails on release 2.0's RTL and final netlist and on the plain-synchronizer copy | sign-off `bench`, `gatesim`, `faults`; `make bist-status-demo`, bc3f5e0 |
| equivalence | final netlist equal to the patched synthesis and the patched RTL | both pass | sign-off `equiv`, `rtl`, bc3f5e0 |
| crossings | the new crossing listed and of its scheme | 14 of 14 items pass | sign-off `crossings`, bc3f5e0 |
| abstract | equal to release 2.0's | equal byte for byte | `make eco2-views`, bc3f5e0 |
| Liberty views | agree with the block; moved arcs listed | 28 of 28 within 10 ps; 122 tables at slow and 85 at fast moved by more than 10 ps, listed in the integration notes | `make check-eco2-views`, `make eco2-arcs`, bc3f5e0 |
| scan | full scan, the new flops on a chain | chain 8 holds 455 registers; all 9 chains shift; capture matches the planned netlist; 3 planted faults seen | own scan checks, bc3f5e0 |
| own layout checks | as release 2.0, with the list of used spares | slices 828 at 0.00 um, TopMetal2 empty, 0 exception endpoints outside their class, floorplan check passes and fails with a used spare left off the list | `make eco2-layout-checks`, bc3f5e0 |
| power, IR | (reported), 3% | 43.24 mW; 0.077% | sign-off `power`, `ir`, bc3f5e0 |

Take release 2.1's views from `make eco2-views` (`build/eco2/views/`): the
abstract is release 2.0's, so a top's floorplan and routing stay, but the
GDS, netlists, Liberty, parasitics, constraint views and scan chain list are
new and replace release 2.0's as a set (integration notes, section Release
2.1).

## Release 1.1 (ECO 1)

Release 1.1 is release 1.0 with ECO 1 ([ECO record](runs/2026-12-26-eco1.rst)),
for a top that already holds release 1.0's abstract. After a BIST, lowering
`bist_mode` hands the memories back to their functional ports at once, and
a search or sweep can follow with no core reset (interface specification,
section BIST). The fix is `eco/eco1_rtl.patch` and its test
`eco/eco1_tb.patch`, which `make eco` applies to copies in `build/eco/`.
`scripts/eco_diff.py` finds the difference of the patched synthesis by value
and `flow/eco1.tcl` makes it on release 1.0's routed database: one AND2 in
place of filler beside the BIST controller's clock gate and four nets routed
again, with no cell moved or removed. The abstract equals release 1.0's byte
for byte. `signoff/baltrum_acq_eco1.toml` signs it off with a `[frozen]`
table against release 1.0's final DEF and goals on the changed figures.

| figure | goal or limit | measured |
|---|---|---|
| cells added, removed, moved; nets rerouted | at most 1, 0, 0; 4 | 1, 0, 0; 4 |
| clock at slow with 5% OCV, hold also at fast | no negative slack | setup +0.725 ns, hold +0.113 ns |
| hand-off views | abstract equal to release 1.0's; Liberty within 10 ps | equal; 28 of 28 |
| final DEF | rebuilt from the checkout | sha256 ec991f0c... |

The recorded `make signoff` of commit 383ab41 gave these figures and ended
with `SIGNOFF PASS`, and the release run of commit acd14bb ended with
`SIGNOFF PASS`, release true ([release 1.1 record](runs/2026-12-26-release-1.1.rst)).
The recorded run of release 2.0 (ca465c2) rebuilt the ECO to the same
final DEF and signed it off again. Take release 1.1's views from
`make eco-views`.

## Release 1.0

Release 1.0 is commit 068e700, the block as frozen at RTL freeze
([release record](runs/2026-12-25-release.rst),
[sign-off record](runs/2026-12-25-final-signoff.rst)). Its release run ended
with `SIGNOFF PASS`, release true. Its parts need a core reset after a BIST
(see the open items). The figures below come from the sign-off run of
commit 441e8e1, and the recorded runs of commits 383ab41 and ca465c2
rebuilt the same final DEF (sha256 c5f438eb...).

| target | specification | measured |
|---|---|---|
| clock | 115 MHz at slow 1.08 V 125 C with 5% OCV, hold also at fast | setup +0.725 ns, hold +0.113 ns in func, shift and bist at slow, typical and fast |
| NSSS latency | at most 345,000 cycles | 333,477 cycles (LANES 5) |
| outline | die area at most 3,612,500 um2 | 2383.20 x 1515.78 um, 3,612,407 um2 |
| size | at most 66,000 cells | 55,026 cells |
| coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 | 98.8% and 97.7%; 26 of 30 and 19 of 20 |
| IR drop, power | within 3% per rail; reported | VDD 0.058%, VSS 0.056%; 43.7 mW at typical |
| DRC, LVS, routing | clean, no waiver; Metal1 to Metal5 | pass; 0 violations, TopMetal2 empty |
| hand-off views | Liberty agrees with the block at its ports | 28 of 28 within 10 ps |

`make views` builds release 1.0's views into `build/views/`, and
[doc/integration.rst](doc/integration.rst) tells how to take them.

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
and release 2.0's configurations (lock, design and bench on the patched
copies), the four-state check, release 1.0's flow through detailed placement
with its constraint checks in every mode, the equivalence check of the placed
netlist, the scan shift simulation, an early sign-off run on the placed
design and the floorplan check. For release 2.0 it runs the flow through the
spares to detailed placement with its constraint and floorplan checks, the
pin check on a copy with two bits swapped (which must fail), the
equivalence of the placed netlist with the patched RTL, the scan shift
simulation and an early sign-off run. For release 2.1 it writes ECO 2's
patched copies and runs its configuration's lock, design and bench checks.
`.ci/run` installs pytest and numpy and calls it.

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
| `make v2-place`, `make v2-route` | release 2.0 in `build/v2/`: floorplan, its pins, slices, placement, spares, clock trees and roots, routing, extraction, GDS and pictures |
| `make v2-views`, `make check-v2-views` | release 2.0's hand-off views in `build/v2/views/`, with the abstract required to differ from release 1.0's, and their check |
| `make v2-layout-checks` | every own check of release 1.0 on release 2.0's layout with its own chains and placed netlist, the floorplan check with the pin plan and spares, the pin table and the spare report |
| `make ci-flow-v2`, `make check-pin-swap-v2`, `make equivalence-placed-v2` | release 2.0's CI flow through detailed placement with its checks, the pin check on a swapped copy, and the equivalence of its placed netlist with the patched RTL |
| `make port-nets` | port-net wire lengths, overflow and port slacks of both releases at global route |
| `make pin-table`, `make spare-report`, `make spare-power`, `make doc-tables` | release 2.0's pin table and spare report, the spares' share of the sign-off power, and their copies in `doc/` |
| `make eco2`, `make eco2-views`, `make check-eco2-views`, `make eco2-arcs` | release 2.1 in `build/eco2/`: the patched copies, their synthesis, the change on release 2.0's spares, finish, GDS and a picture of the changed area; its views with the abstract compared to release 2.0's; their check; the list of moved Liberty arcs against `doc/liberty_arcs_eco2.rst` (`make eco2-doc-tables` writes it) |
| `make eco2-layout-checks` | every own check on release 2.1's layout with its own chains: slice, clock and exception reports, TopMetal2, scan shift, capture against the planned netlist, planted capture faults, and the floorplan check with the list of used spares and on a list with one left out |
| `make bist-status-demo`, `make bist-status-rtl`, `make bist-status-gates` | the `bist_status` runs with the random first-stage model on each design, each with its expected verdict, and the sign-off bench on scratch copies |
| `make eco2-wires`, `make spare-reach` | the delay of each wire that ECO 2 adds; the spare reach of release 2.0 (about 10 minutes) |
| `make signoff` | releases 1.0, 1.1, 2.0 and 2.1 from the RTL, their views and the project's own checks of all four layouts, then `signoff run` on the four configurations, two side by side (`SIGNOFF_JOBS`; `SIGNOFF_FLAGS=--record` or `--release` are passed on) |
| `make check` | the landing checks |

`build/` may be a link to a folder under `/var/cache`. Every stage is redone
when the content of its inputs changes. From the floorplan to the GDS each
release's flow takes about 3 minutes at 4 threads and the ECO under a minute,
and `make signoff` about 110 minutes, most of it in the four runs' DRC decks
(bc3f5e0).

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
