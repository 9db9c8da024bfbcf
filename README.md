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

<img src="runs/2026-12-26-release-2.0-layout.png" width="440" alt="routed layout of release 2.0">

The picture shows release 2.0's routed block (commit ca465c2), whose cells
and pins release 2.1 keeps. [Release 2.0](doc/release_2.0.rst) shows where the pins stand.

## Targets and results

The current release is 2.1 (recorded `make signoff` of commit bc3f5e0,
release run of commit 4b7658d). Rows run on commit ca465c2 are release
2.0's figures, on the base layers that release 2.1 keeps. Release 3.0 is in
progress and will replace this table once it is signed off. The release
documents hold the full tables.

| target | specification | measured | run |
|---|---|---|---|
| clock | 115 MHz (8.695 ns) at slow 1.08 V 125 C with 5% OCV, hold also at fast | setup +0.403 ns, hold +0.120 ns, as release 2.0; paths through the spares +4.51 ns setup (flow's timer) | sign-off `slack`, bc3f5e0 |
| function | twelve bench runs; `bist_status` fails on release 2.0 and on plain synchronizers | twelve runs pass, the twelfth chaining `bist_release` and `bist_status`; `bist_status` fails on release 2.0 and on the plain-synchronizer copy | sign-off `bench`, `gatesim`, `faults`, bc3f5e0 |
| equivalence | final netlist equal to the patched synthesis and the patched RTL | both pass | sign-off `equiv`, `rtl`, bc3f5e0 |
| base layers | 0 cells added, removed, moved or resized; at most the 83 touched nets routed again | 0, 0, 0, 0; 83 nets; pins, pin order and outline frozen | sign-off `frozen`, `goals`, bc3f5e0 |
| NSSS latency | at most 345,000 cycles | 333,477 cycles (LANES 5) | sign-off goal, bench run `workload`, ca465c2 |
| outline | die area at most 3,612,500 um2 | 2383.20 x 1515.78 um, 3,612,407 um2 | sign-off goal, ca465c2 |
| size | at most 66,000 cells | 55,084 cells by synthesis; 62,700 placed, 62,219 without the 481 spares | sign-off `size`, ca465c2 |
| pins | every signal pin from the pin plan | 165 of 165; floorplan check passes | floorplan check, ca465c2 |
| spare cells | about 1% of the cells, on a grid | 37 clusters of 13 cells on a 250 um grid, 481 cells (0.77%), of which ECO 2 uses 32 | spare report, ca465c2; `make eco2`, bc3f5e0 |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control logic | 98.8% and 97.7%; 26 of 30, 19 of 20 | sign-off `coverage`, `mutants`, ca465c2 |
| crossings | the new crossing listed and of its scheme | 14 of 14 items pass | sign-off `crossings`, bc3f5e0 |
| routing | Metal1 to Metal5, nothing on TopMetal2, no overflow | 0 violations, 0 antenna nets, TopMetal2 empty, 0 gcells over | sign-off `routing`, `antenna`, flow, ca465c2 |
| DRC and LVS | clean, no waiver | both pass | sign-off `drc`, `lvs`, ca465c2 |
| clock slew | 150 ps at typical on clock pins | 80.7 ps worst | sign-off `clocks`, ca465c2 |
| timing exceptions | each with a reason, ending where it says | 26 exceptions over 15,624 of 58,555 timed endpoints, 0 outside their class | sign-off `exceptions`, ca465c2 |
| scan | full scan, the new flops on a chain | chain 8 holds 455 registers; all 9 chains shift; capture matches the planned netlist; 3 planted faults seen | own scan checks, bc3f5e0 |
| power, IR | (reported), 3% per rail | 43.24 mW; 0.077% | sign-off `power`, `ir`, bc3f5e0 |
| hand-off views | abstract equal to release 2.0's; Liberty agrees with the block | equal byte for byte; 28 of 28 within 10 ps | `make eco2-views`, `make check-eco2-views`, bc3f5e0 |
| CI | about 20 minutes | 19 steps in 7.1 minutes on an idle machine (242bd64), 8.2 minutes beside the sign-off's builds (bc3f5e0) | `.ci/run` |

## Releases

Every release is built from this checkout. Take release 2.0 for a new top,
and release 2.1's views where its metal layers are used. Release 1.1 serves
a top that already holds release 1.0's abstract.

| release | for | commit | state | record | views a top takes |
|---|---|---|---|---|---|
| [1.0](doc/release_1.0.rst) | the block as frozen at RTL freeze | 068e700 | signed off | [release 1.0](runs/2026-12-25-release.rst) | `make views` (`build/views/`) |
| [1.1](doc/release_1.1.rst) | release 1.0 with ECO 1, for a top that holds release 1.0's abstract | acd14bb (recorded run 383ab41) | signed off | [release 1.1](runs/2026-12-26-release-1.1.rst) | `make eco-views` (`build/eco/views/`) |
| [2.0](doc/release_2.0.rst) | a new top of the next base-layer tape-out | 5c456d0 (recorded run ca465c2) | signed off | [release 2.0](runs/2026-12-26-release-2.0.rst) | `make v2-views` (`build/v2/views/`), as a whole |
| [2.1](doc/release_2.1.rst) | release 2.0 with ECO 2 in metal only, for parts whose base layers are made | 4b7658d (recorded run bc3f5e0) | signed off, current | [release 2.1](runs/2026-12-26-release-2.1.rst) | `make eco2-views` (`build/eco2/views/`), abstract as release 2.0's |
| 3.0 | power respin, at most 38.8 mW and at least +0.40 ns setup slack | limits in c30c408 | in progress | none yet | none yet |

## What is closed and what is open

The specification, interface and review table are closed, with the rows
of the release 2.0 and 2.1 reviews, and so are the reference model and its
vectors. The RTL is frozen at LANES 5 with ECO 1's and ECO 2's changes as
patches, and the testbench has twelve runs and, for release 2.1, the
`bist_status` run. The constraints of the three modes, the synthesis of the
three RTLs, all four layouts from floorplan to GDS and their hand-off views
are done. The project's own checks pass on all four layouts (scan shift and
capture through all nine chains, planted capture faults, four-state check,
slice, clock and exception reports, TopMetal2, view, constraint and
floorplan checks, release 2.0's pin and spare checks and release 2.1's
checks with its list of used spares), and so does every sign-off check of
the four configurations. `signoff/` has no pending list.

These points are open and not covered by a sign-off check. The release
documents give the detail (sections Open points).

- No ATPG pattern set and no fault coverage figure exist for any release.
  The capture simulation runs eight random loads, and planted faults show
  only that the bin adder's observation registers and a lane's clock-gate
  enable are seen.
- Five mutants survive in every release (4 of 30, and 1 of 20 in control
  logic), and the bench may not look inside the design. In releases 1.0 to
  2.0 they are the five that release 1.0's sign-off record traces to no
  effect at a port. Whether release 2.1's five are the same was not compared.
- The Liberty views give hclk's least period up to 8.5 ps (releases 1.0 and
  1.1) and 7.8 ps (releases 2.0 and 2.1) longer than the block's own timing,
  on the safe side of the view check's 10 ps. Release 2.0 needed a root
  buffer on each clock pin for that (see the spares record).
- The release runs skip the kit's extra DRC rules for a block of this size.
  They passed in the recorded runs. No run checks density.
- Release 1.0 parts must be reset after a BIST ([release 1.0](doc/release_1.0.rst)).
  In release 1.1 the memories' BIST enable follows the register while the
  chains shift, and ECO 1's own checks have four gaps ([release 1.1](doc/release_1.1.rst)).
- Release 2.0 lost 0.32 ns on one bin path, 95.91% of its core_clk
  endpoints have every spare type within reach ([spare reach record](runs/2026-12-26-spare-reach.rst)),
  and its pin table traces port registers through six levels of logic only.
- ECO 2's script proves only the changed ports and new registers exactly,
  five covered spares are left out by a list, the read data arcs move by up
  to +0.863 ns, the random first-stage model runs only in the project's own
  simulations, and the failing BIST comes from the bench's memory model.
  `reset_both` judges a bench variable ([release 2.1](doc/release_2.1.rst)).

## Building and testing

The test command is `make check`. It runs the model's tests, rebuilds the
test vectors and compares them, runs the sign-off command's function checks
(lock, design, bench, coverage and mutants), the function checks of ECO 1's
and release 2.0's configurations (lock, design and bench on the patched
copies), the four-state check, release 1.0's flow through detailed placement
with its constraint checks in every mode, the equivalence check of the placed
netlist, the scan shift simulation, an early sign-off run on the placed
design and the floorplan check. Release 2.0's flow to detailed placement and
release 2.1's function checks follow, as their release documents describe.
`.ci/run` installs pytest and numpy and calls it.

| targets | what they do |
|---|---|
| `make synth`, `make place`, `make route`, `make views`, `make check-views` | release 1.0 from synthesis to the GDS, its views and their check |
| `make layout-checks`, `make clock-report`, `make exception-report`, `make scan-capture`, `make scan-capture-faults` | the project's own checks of a finished layout (`LAYOUT_DIR`, default `build/pnr`) |
| `make eco`, `make eco-views`, `make check-eco-views`, `make scan-capture-eco` | release 1.1 in `build/eco/`, its views and checks |
| `make v2-place`, `make v2-route`, `make v2-views`, `make check-v2-views`, `make v2-layout-checks` | release 2.0 in `build/v2/`, its views and its own checks |
| `make ci-flow-v2`, `make check-pin-swap-v2`, `make equivalence-placed-v2`, `make port-nets`, `make pin-table`, `make spare-report`, `make spare-power`, `make doc-tables`, `make spare-reach` | release 2.0's CI checks, pin and spare reports |
| `make eco2`, `make eco2-views`, `make check-eco2-views`, `make eco2-arcs`, `make eco2-layout-checks`, `make bist-status-demo`, `make eco2-wires` | release 2.1 in `build/eco2/`, its views, checks, `bist_status` runs and wire delays |
| `make signoff` | releases 1.0, 1.1, 2.0 and 2.1 from the RTL, their views and the project's own checks of all four layouts, then `signoff run` on the four configurations, two side by side (`SIGNOFF_JOBS`; `SIGNOFF_FLAGS=--record` or `--release` are passed on) |
| `make check` | the landing checks |

The release documents describe every target. `build/` may be a link to a
folder under `/var/cache`. Every stage is redone when the content of its
inputs changes. From the floorplan to the GDS each release's flow takes
about 3 minutes at 4 threads and the ECO under a minute, and `make signoff`
about 110 minutes, most of it in the four runs' DRC decks (bc3f5e0).

Required tools: the sign-off command `signoff`, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst); OpenROAD and KLayout for pictures and
the GDS; Verilator; Python 3 with pytest and numpy; and the IHP SG13G2 kit
with the OpenROAD flow's platform views for it.

## Documents

- [specification](doc/plan.rst): the algorithms, memories, clocks, resets,
  modes and the floorplan
- [interface specification](doc/interface.rst): ports, registers and the
  outcome of every request
- [design review](doc/design_review.rst): findings and what covers them
- [integration notes](doc/integration.rst): integration, firmware, hand-off
- [runs](runs/index.rst): the table of runs and their records
