# baltrum-acq

baltrum-acq is the NB-IoT cell-acquisition correlator of a low-power modem,
hardened as one flat block (`baltrum_acq`) on IHP SG13G2 with eight SRAM
macros. It derotates the front end's samples by the programmed carrier
offset and passes them to the demodulator with a constant latency of 5
cycles, searches the NPSS over up to 256 frames into 2,400 timing bins,
captures the NSSS at two timing candidates and scores all 2,016 cell and
frame-phase hypotheses at six timing combinations in five parallel lanes. An
AHB-Lite register block reports the best two timing bins and the best four
hypotheses, with an interrupt. Releases 1.0 to 3.0 run at 115 MHz, releases
4.0 and 4.1 at 130 MHz.

<img src="runs/2026-12-27-release-4.1-layout.png" width="440" alt="routed layout of release 4.1">

Release 4.1's routed block (final DEF sha256 05be8ab2..., commit a2c827e's
flow), bank column on the west edge.

## Targets and results

The current release is 4.1, release 4.0 with the mends of four faults,
laid out anew and signed off at release 4.0's limits ([release
4.1](doc/release_4.1.rst)). The figures come from the recorded sign-off of
a clean clone of commit 6c8d0ef (rows in aa89b12, from the first recorded
run on a2c827e) and the project's own checks on the same layout ([release 4.1 record](runs/2026-12-27-release-4.1.rst)).

| target | specification | measured | run |
|---|---|---|---|
| clock | 130 MHz (7.692 ns) at slow 1.08 V 125 C with 5% OCV, hold also at fast; hclk and port budgets as before | setup +0.260 ns, hold +0.085 ns; 63 of 63 slack items pass | sign-off `slack` |
| power | at most 43.2 mW on the workload run at typical, at 130 MHz | 40.17 mW (release 4.0: 41.09 mW) | sign-off `power`, `goals` |
| energy of a reference acquisition | report | not measured on release 4.1 (release 4.0: 405.07 uJ) | none |
| function | release 4.0's, ID revision 0x04, with the four faults mended | 16 of 16 bench items at 7.692 ns, the tests of the mends and `cold_start` among them; 24 of 24 in gatesim; 8 of 8 planted faults, among them each mend taken out; `bist_status` on RTL, synthesis and final netlist; the random first-stage runs fail on release 4.0's RTL and pass on release 4.1's | sign-off `bench`, `gatesim`, `faults`; `make bist-status-v41`, `make mend-random-demo` |
| equivalence | final netlist equal to the synthesis and the patched RTL | both pass | sign-off `equiv`, `rtl` |
| NSSS latency | at most 345,000 cycles | 333,479 cycles to `irq` (2.57 ms), as release 4.0 | sign-off goal |
| outline, pins | release 2.0's | 2383.20 x 1515.78 um; 165 pins from the pin plan | sign-off `goals`, floorplan check |
| size | at most 66,000 cells | 53,560 by synthesis; 62,497 placed with 559 spares | sign-off `size` |
| macro reads | read clock slew at most 0.2 ns, about 0.01 pF a read pin | +0.298 ns at worst; slew 0.074 ns at worst; 0.004 to 0.012 pF on the banks and RE macros | `make v41-macro-reads`, sign-off `slack` |
| spare reach | report | 96.04% (release 4.0: 97.92%); every spare pin reachable | `make v41-spare-reach`, `make v41-spare-report` |
| coverage, mutants | 90%; 85% of 30, 70% of 20 in control logic | 98.97% and 98.10%; 27 of 30, 18 of 20 | sign-off `coverage`, `mutants` |
| crossings, four-state | every crossing listed; no unknown control output | 14 of 14; pass | sign-off `crossings`; `make v41-xcheck` |
| clocks | slew 150 ps at typical; port registers near the mean | 99.6 ps; port registers within 0.153 ns of the mean | sign-off `clocks` |
| routing, DRC, LVS, IR | clean; Metal1 to Metal5; 3% per rail | pass; TopMetal2 empty; 0.112% | sign-off, `make v41-layout-checks` |
| slices, scan | 828 registers within 5 um; every chain shifts; capture sees planted faults | 828 at 0.00 um; 9 chains shift; 4 planted capture faults seen, a group gate's enable among them | `make v41-layout-checks` |
| hand-off views | abstract with release 2.0's geometry; Liberty agrees with the block | geometry equal; 28 of 28 within 10 ps | `make v41-views`, `make check-v41-views` |
| CI | about 20 minutes | 41 steps in 24.6 minutes on a clean clone of 6c8d0ef with an empty HOME, beside two sign-off runs (20.7 minutes on 68f3897) | `.ci/run` |

## Releases

Every release is built from this checkout. Take release 4.1 for a top that
runs core_clk at 130 MHz, release 3.0 at 115 MHz on the same base-layer
revision, and release 2.1 where release 2.0's base layers are made.

Parts of releases 1.0 to 4.0 have three faults that release 4.1 mends: bins
one decimated sample late after an NPSS_START that restarts the stream 7 to
13 samples after its start, a completion delivered with cleared results when
a core reset follows it closely, and a false acknowledge or completion from
a core reset alone. Parts of releases 3.0 and 4.0 also leave the register
group gates' enables untested by scan capture. The design review (rows 20
to 23) has the cases, and the interface specification (section BIST result
over the bus) says how firmware keeps clear of the first three on those
parts.

| release | for | commit | state | record | views a top takes |
|---|---|---|---|---|---|
| [1.0](doc/release_1.0.rst) | the block as frozen at RTL freeze | 068e700 | signed off | [release 1.0](runs/2026-12-25-release.rst) | `make views` (`build/views/`) |
| [1.1](doc/release_1.1.rst) | release 1.0 with ECO 1, for a top that holds release 1.0's abstract | acd14bb (recorded run 383ab41) | signed off | [release 1.1](runs/2026-12-26-release-1.1.rst) | `make eco-views` (`build/eco/views/`) |
| [2.0](doc/release_2.0.rst) | a new top of the next base-layer tape-out | 5c456d0 (recorded run ca465c2) | signed off | [release 2.0](runs/2026-12-26-release-2.0.rst) | `make v2-views` (`build/v2/views/`), as a whole |
| [2.1](doc/release_2.1.rst) | release 2.0 with ECO 2 in metal only, for parts whose base layers are made | 4b7658d (recorded run bc3f5e0) | signed off | [release 2.1](runs/2026-12-26-release-2.1.rst) | `make eco2-views` (`build/eco2/views/`), abstract as release 2.0's |
| [3.0](doc/release_3.0.rst) | release 2.1's function at 16% less power on new base layers | 1b0f14c (recorded run 17d2d0d) | signed off | [release 3.0](runs/2026-12-26-release-3.0.rst) | `make v3-views` (`build/v3/views/`), as a whole |
| [4.0](doc/release_4.0.rst) | release 3.0 at 130 MHz on new base layers | f18497b (recorded run e2c3b99) | signed off | [release 4.0](runs/2026-12-27-release-4.0.rst) | `make v4-views` (`build/v4/views/`), as a whole |
| [4.1](doc/release_4.1.rst) | release 4.0 with the four faults mended, on new base layers | 6c8d0ef (release run; rows aa89b12, recorded runs a2c827e and 6c8d0ef) | signed off, current | [release 4.1](runs/2026-12-27-release-4.1.rst) | `make v41-views` (`build/v41/views/`), as a whole |
| 5.0 | release 3.0 in a die at least 15% smaller | - | open: first measurement only; its sources take release 4.1's mends and tests | [measurement](runs/2026-12-27-release-5.0-measure.rst) | none yet |

## What is closed and what is open

The specification, interface, review table, reference model and vectors are
closed. The RTL is frozen at LANES 5, with ECO 1's and ECO 2's changes,
release 3.0's power levers, release 4.0's revision and release 4.1's mends
as patches, and the testbench carries the tests of the mends beside
`bist_status`, `bist_retain` and release 4.0's longer ABORT check. Release
4.1 is signed off: the recorded runs on clean clones of a2c827e and
6c8d0ef ended with SIGNOFF PASS, and the release run on a fresh clone of
6c8d0ef ended with SIGNOFF PASS, release true. Its views, the abstract and
arc reports against release 4.0 and every own check of release 4.0 passed
on its layout in a clean clone of a2c827e.
Release 4.1 is a new layout, and no ECO or metal change of release 4.0 was
made, so no ECO script stands outside the build: the ECO flows of releases
1.1 and 2.1 still run in `make signoff` at this commit. `make signoff` now
covers seven releases, and its seven-release run has not been made; the
six-release run on a clean clone of bfac16a, alone on the machine, rebuilt
the six final DEFs with their released hashes and ended with SIGNOFF PASS
at all six ([release 4.0 record](runs/2026-12-27-release-4.0.rst)). Release
5.0 is open: beyond release 4.1's mends and tests, its sources pass lock,
design and bench, and a first outline was placed and globally routed. Its
floorplan derivation, layout, sign-off, views and CI flow steps are not
done. `signoff/` has no pending list.

These points are open and not covered by a sign-off check. The release
documents give the detail (sections Open points).

- No ATPG pattern set and no fault coverage figure exist for any release.
  The capture simulation runs eight random loads, and planted faults show
  only that the bin adder's observation registers, a lane's clock-gate
  enable and, from release 4.1 on, a sorter group gate's enable are seen.
- Mutants survive in every release, and the bench may not look inside the
  design. Releases 1.0 to 2.1 have release 1.0's five, traced to no effect
  at a port. Release 3.0 adds one that only saves a clock pulse, and release
  4.0's draw keeps four of release 3.0's and adds one in u_npss's return to
  idle after an ABORT, which no port shows. Release 4.1's draw keeps four of release 4.0's and adds one that inverts a peak result register's held bit, which the single clock edge before the bus copy undoes ([release 4.1](doc/release_4.1.rst)).
- The abstracts of releases 3.0, 4.0 and 4.1 have release 2.0's geometry
  but not its antenna figures (84 pins of release 4.1 differ from release
  4.0's), so a top runs its antenna check on the release it takes.
- The spare reach of releases 4.0 and 4.1 is a report with no bar (97.92%
  and 96.04%), and the synchronizers' MTBF rests on an assumed time
  constant, since the kit gives no metastability data
  ([release 4.1](doc/release_4.1.rst)).
- Release 4.1's acquisition energy and search and idle power were not
  measured, and its bench runs take over sign-off's guide of 40 s in all
  (49 s in the release run), which slows gatesim and mutants.
- A core reset that asserts within a register's resolution window of the
  core edge at which a request is answered or a completion raised can leave
  release 4.1's toggle and its answer or kind resolved apart, a
  metastability-class event that the register file does not order.
- The release runs skip the kit's extra DRC rules for a block of this size.
  They passed in the recorded runs. No GDS carries fill, and density is
  not checked on the block: fill and density are left to the top.
- Release 1.0 parts must be reset after a BIST ([release 1.0](doc/release_1.0.rst)).
  ECO 1's and ECO 2's own checks have the gaps that their documents list
  ([release 1.1](doc/release_1.1.rst), [release 2.1](doc/release_2.1.rst)).
- Release 2.0 lost 0.32 ns on one bin path, and 95.91% of its core_clk
  endpoints have every spare type within reach ([spare reach record](runs/2026-12-26-spare-reach.rst)).

## Building and testing

The test command is `make check`. It runs the model's tests and rebuilds
the test vectors, the sign-off command's function checks of every release
(coverage and mutants on release 1.0), the four-state check, each new
layout's flow through detailed placement with its constraint and floorplan
checks, the equivalence of each placed netlist, the scan shift simulation,
an early sign-off run, and release 4.1's random first-stage runs against
release 4.0's RTL. `.ci/run` installs pytest and numpy and calls it.

| targets | what they do |
|---|---|
| `make synth`, `make place`, `make route`, `make views`, `make check-views`, `make layout-checks` | release 1.0 from synthesis to the GDS, its views and its own checks |
| `make eco`, `make eco-views`, `make check-eco-views`, `make scan-capture-eco` | release 1.1 in `build/eco/` |
| `make v2-place`, `make v2-route`, `make v2-views`, `make check-v2-views`, `make v2-layout-checks`, `make spare-reach` | release 2.0 in `build/v2/` |
| `make eco2`, `make eco2-views`, `make check-eco2-views`, `make eco2-arcs`, `make eco2-layout-checks`, `make bist-status-demo` | release 2.1 in `build/eco2/` |
| `make v3-sources`, `make v3-route`, `make v3-views`, `make check-v3-views`, `make v3-arcs`, `make v3-layout-checks`, `make v3-xcheck`, `make bist-status-v3`, `make v3-spare-reach`, `make v3-abstract-report` | release 3.0 in `build/v3/` |
| `make v4-sources`, `make v4-route`, `make v4-views`, `make check-v4-views`, `make v4-arcs`, `make v4-layout-checks`, `make v4-xcheck`, `make bist-status-v4`, `make v4-spare-reach`, `make v4-abstract-report`, `make v4-macro-reads`, `make v4-sync-mtbf`, `make v4-path-classes` | release 4.0 in `build/v4/`, its views, its own checks and reports |
| `make v41-sources`, `make v41-route`, `make v41-views`, `make check-v41-views`, `make v41-arcs`, `make v41-abstract-report`, `make v41-layout-checks`, `make v41-xcheck`, `make bist-status-v41`, `make mend-random-rtl`, `make mend-random-demo`, `make v41-spare-reach`, `make v41-macro-reads`, `make v41-sync-mtbf`, `make v41-port-slack` | release 4.1 in `build/v41/` by release 4.0's targets, its views, the random first-stage runs of the core reset tests, its own checks and reports |
| `make phase-power`, `make energy`, `make energy-v4`, `make power-compare-v4` | the phase power runs of a layout ([power/README.rst](power/README.rst)); release 3.0's energy check against release 2.0, release 4.0's energy beside release 3.0's, and both releases' search and idle down to the clock tree |
| `make signoff` | all seven releases from the RTL, their views and the project's own checks, with each configuration's `signoff run` queued as soon as its layout exists, two at a time (`SIGNOFF_JOBS`; `SIGNOFF_FLAGS=--record` or `--release` are passed on; times and peak memory in `build/signoff_logs`), the phase power simulations beside them and the energy check and reports after |
| `make check` | the landing checks |

The release documents describe every target. `build/` may be a link to a
folder under `/var/cache`. Every stage is redone when the content of its
inputs changes. From the floorplan to the GDS each release's flow takes
about 3 to 8 minutes at 4 threads, and `make signoff` took 170.5 minutes for six releases on a clean clone of
bfac16a, alone on the machine, with 40.1 GB of memory in use at its peak
(one sign-off takes up to 18.2 GB); with release 4.1 it is expected to take
about 3.5 hours, and that run has not been made.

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
