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

<img src="runs/2026-12-26-release-3.0-layout.png" width="440" alt="routed layout of release 3.0">

Release 3.0's routed block (commit 17d2d0d), bank column on the west edge.

## Targets and results

The current release is 3.0, the power respin of release 2.1's function on
new base layers ([release 3.0](doc/release_3.0.rst)). The figures come from
the recorded sign-off of a clean clone of commit 17d2d0d
([release 3.0 record](runs/2026-12-26-release-3.0.rst)), and the energy from
the phase power runs on the same layout with sign-off's parasitics.

| target | specification | measured | run |
|---|---|---|---|
| power | at most 38.8 mW on the workload run at typical (release 2.0: 43.21 mW) | 36.16 mW (-16.3%) | sign-off `power`, `goals` |
| energy of a reference acquisition | at least 10% below release 2.0's 898.75 uJ | 429.12 uJ (-52.3%) | `make energy` |
| clock | 115 MHz (8.695 ns) at slow 1.08 V 125 C with 5% OCV, hold also at fast; setup at least +0.40 ns | setup +0.448 ns, hold +0.116 ns; 63 of 63 slack items pass | sign-off `slack`, `goals` |
| function | release 2.1's, ID revision 0x02, every register kept through a BIST | 16 of 16 bench items, `bist_retain` among them; 24 of 24 in gatesim; `bist_status` with the random first-stage model on RTL, synthesis and final netlist | sign-off `bench`, `gatesim`, `faults`; `make bist-status-v3` |
| equivalence | final netlist equal to the synthesis and the patched RTL | both pass | sign-off `equiv`, `rtl` |
| NSSS latency | at most 345,000 cycles | 333,477 cycles | sign-off goal |
| outline, pins | release 2.0's | 2383.20 x 1515.78 um; 165 pins from the pin plan | sign-off `goals`, floorplan check |
| size | at most 66,000 cells | 53,280 by synthesis; 61,935 placed with 559 spares | sign-off `size` |
| spare reach | at least 99% of functional core_clk endpoints reach all nine spare types | 99.97% (release 2.0: 95.91%); every spare pin reachable | `make v3-spare-reach`, `make v3-spare-report` |
| coverage, mutants | 90%; 85% of 30, 70% of 20 in control logic | 98.9% and 97.8%; 27 of 30, 18 of 20 | sign-off `coverage`, `mutants` |
| crossings, four-state | every crossing listed; no unknown control output | 14 of 14; pass | sign-off `crossings`; `make v3-xcheck` |
| clocks | slew 150 ps at typical; port skew | 90.5 ps; core_clk 0.194 ns, hclk 0.041 ns at slow | sign-off `clocks` |
| routing, DRC, LVS, IR | clean; Metal1 to Metal5; 3% per rail | pass; TopMetal2 empty; 0.094% | sign-off, `make check-tm2` |
| slices, scan | 828 registers within 5 um; every chain shifts | 828 at 0.00 um; 9 chains shift; 3 planted capture faults seen | `make v3-layout-checks` |
| hand-off views | abstract equal to release 2.0's; Liberty agrees with the block | geometry equal, antenna figures of 78 pins differ (open); 28 of 28 within 10 ps | `make v3-views`, `make check-v3-views` |
| CI | about 20 minutes | 26 steps in 11.3 minutes on a clean clone of 1ad4ed4 with an empty HOME | `.ci/run` |

## Releases

Every release is built from this checkout. Take release 3.0 for the next
base-layer revision, release 2.1 where release 2.0's base layers are made.

| release | for | commit | state | record | views a top takes |
|---|---|---|---|---|---|
| [1.0](doc/release_1.0.rst) | the block as frozen at RTL freeze | 068e700 | signed off | [release 1.0](runs/2026-12-25-release.rst) | `make views` (`build/views/`) |
| [1.1](doc/release_1.1.rst) | release 1.0 with ECO 1, for a top that holds release 1.0's abstract | acd14bb (recorded run 383ab41) | signed off | [release 1.1](runs/2026-12-26-release-1.1.rst) | `make eco-views` (`build/eco/views/`) |
| [2.0](doc/release_2.0.rst) | a new top of the next base-layer tape-out | 5c456d0 (recorded run ca465c2) | signed off | [release 2.0](runs/2026-12-26-release-2.0.rst) | `make v2-views` (`build/v2/views/`), as a whole |
| [2.1](doc/release_2.1.rst) | release 2.0 with ECO 2 in metal only, for parts whose base layers are made | 4b7658d (recorded run bc3f5e0) | signed off | [release 2.1](runs/2026-12-26-release-2.1.rst) | `make eco2-views` (`build/eco2/views/`), abstract as release 2.0's |
| [3.0](doc/release_3.0.rst) | release 2.1's function at 16% less power on new base layers | 1b0f14c (recorded run 17d2d0d) | signed off, current | [release 3.0](runs/2026-12-26-release-3.0.rst) | `make v3-views` (`build/v3/views/`), as a whole |

## What is closed and what is open

The specification, interface, review table, reference model and vectors are
closed. The RTL is frozen at LANES 5, with ECO 1's and ECO 2's changes and
release 3.0's power levers as patches, and the testbench's twelve runs carry
`bist_status` (release 2.1) and `bist_retain` (release 3.0). All five
layouts, their views and the project's own checks on them are done (scan,
four-state, slice, clock, exception, TopMetal2, view, constraint and
floorplan checks, with each release's pin and spare rules), and release
3.0's energy check passes. The recorded `make signoff` of a clean clone of
0ab2ad3 rebuilt all five final DEFs and ended with SIGNOFF PASS at all five
configurations and the energy check passed
([release 3.0 record](runs/2026-12-26-release-3.0.rst)).
`signoff/` has no pending list.

These points are open and not covered by a sign-off check. The release
documents give the detail (sections Open points).

- No ATPG pattern set and no fault coverage figure exist for any release.
  The capture simulation runs eight random loads, and planted faults show
  only that the bin adder's observation registers and a lane's clock-gate
  enable are seen.
- Five mutants survive in every release (3 or 4 of 30, and 1 or 2 of 20 in
  control logic), and the bench may not look inside the design. In
  releases 1.0 to 2.1 they are the five that release 1.0's sign-off record
  traces to no effect at a port. Release 3.0 keeps four of them and adds
  one that only saves a clock pulse ([release 3.0](doc/release_3.0.rst)).
- Release 3.0's abstract has release 2.0's geometry, but the antenna
  figures of 78 of its 167 pins differ, 59 of them worse for a top, so it
  is not the same file (`make check-v3-abstract` fails; pins listed by
  `make v3-abstract-report`). `bist_mode`'s loads (netlist) and `core_clk`'s
  root buffer (clock tree lever) keep two of them apart. The lane-input lever could not be laid
  out alone, and the spare reach and pin checks have the gaps that the
  release document lists ([release 3.0](doc/release_3.0.rst)).
- The Liberty views give hclk's least period up to 8.5 ps (releases 1.0 and
  1.1) and 7.8 ps (releases 2.0 and 2.1) longer than the block's own timing,
  on the safe side of the view check's 10 ps. Release 2.0 needed a root
  buffer on each clock pin for that (see the spares record).
- The release runs skip the kit's extra DRC rules for a block of this size.
  They passed in the recorded runs. No GDS carries fill, and density is
  not checked on the block: fill and density are left to the top.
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

The test command is `make check`. It runs the model's tests and rebuilds
the test vectors, the sign-off command's function checks of every release
(coverage and mutants on release 1.0), the four-state check, each new
layout's flow through detailed placement with its constraint and floorplan
checks, the equivalence of each placed netlist, the scan shift simulation
and an early sign-off run. `.ci/run` installs pytest and numpy and calls it.

| targets | what they do |
|---|---|
| `make synth`, `make place`, `make route`, `make views`, `make check-views` | release 1.0 from synthesis to the GDS, its views and their check |
| `make layout-checks`, `make clock-report`, `make exception-report`, `make scan-capture`, `make scan-capture-faults` | the project's own checks of a finished layout (`LAYOUT_DIR`, default `build/pnr`) |
| `make eco`, `make eco-views`, `make check-eco-views`, `make scan-capture-eco` | release 1.1 in `build/eco/`, its views and checks |
| `make v2-place`, `make v2-route`, `make v2-views`, `make check-v2-views`, `make v2-layout-checks` | release 2.0 in `build/v2/`, its views and its own checks |
| `make ci-flow-v2`, `make check-pin-swap-v2`, `make equivalence-placed-v2`, `make port-nets`, `make pin-table`, `make spare-report`, `make spare-power`, `make doc-tables`, `make spare-reach` | release 2.0's CI checks, pin and spare reports |
| `make eco2`, `make eco2-views`, `make check-eco2-views`, `make eco2-arcs`, `make eco2-layout-checks`, `make bist-status-demo`, `make eco2-wires` | release 2.1 in `build/eco2/`, its views, checks, `bist_status` runs and wire delays |
| `make v3-sources`, `make v3-route`, `make v3-views`, `make check-v3-views`, `make v3-arcs`, `make v3-layout-checks`, `make v3-xcheck`, `make bist-status-v3`, `make v3-spare-reach`, `make v3-abstract-report` | release 3.0 in `build/v3/`, its views and its own checks |
| `make phase-power`, `make energy` | the phase power runs of a layout ([power/README.rst](power/README.rst)), and the reference acquisition's energy of releases 2.0 and 3.0, which fails below a 10% saving |
| `make signoff` | releases 1.0, 1.1, 2.0, 2.1 and 3.0 from the RTL, their views and the project's own checks of all five layouts, then `signoff run` on the five configurations, two side by side (`SIGNOFF_JOBS`; `SIGNOFF_FLAGS=--record` or `--release` are passed on), with the phase power simulations beside them and the energy check after |
| `make check` | the landing checks |

The release documents describe every target. `build/` may be a link to a
folder under `/var/cache`. Every stage is redone when the content of its
inputs changes. From the floorplan to the GDS each release's flow takes
about 3 to 8 minutes at 4 threads and the ECO under a minute, and
`make signoff` 208 minutes for five releases (0ab2ad3).

Required tools: the sign-off command `signoff`, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst); OpenROAD and KLayout for pictures and
the GDS; Verilator; Python 3 with pytest and numpy; and the IHP SG13G2 kit
with the OpenROAD flow's platform views for it.

## Documents

- [specification](doc/plan.rst): algorithms, memories, clocks, modes, floorplan
- [interface specification](doc/interface.rst): ports, registers, requests
- [design review](doc/design_review.rst), [integration notes](doc/integration.rst)
- [runs](runs/index.rst): the table of runs and their records
