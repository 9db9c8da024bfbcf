Runs
====

Each row is one run of the flow that decided something. Its record, in this
folder, gives the failing paths or report lines, the diagnosis and the fix.
Setup and hold are at the slow corner (1.08 V, 125 C) with 5% derates in the
functional mode. Area is the standard-cell area from the run's own report.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - :doc:`2026-12-25-synthesis-lanes`
     - 1318e97
     - synthesis at LANES 5 to 8
     - -1.44 (estimate)
     - -287 (estimate)
     - 
     - 
     - 
     - 708,984 (LANES 5)
   * - :doc:`2026-12-25-placement`
     - 11e5196
     - detailed placement
     - +0.669
     - 0
     - -0.565 (ideal clocks)
     - 0.0994 (placement)
     - not run
     - 736,849 (synthesis)
   * - :doc:`2026-12-25-route`
     - 54f99d8
     - GDS, full sign-off run
     - +0.341 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 65 gcells at global route, 0 after routing
     - 0 (router and sign-off DRC)
     - 891,630 (sign-off)
   * - :doc:`2026-12-25-route` (rerun)
     - 44295a8
     - GDS, sign-off clocks, electrical and slack
     - +0.383
     - 0
     - +0.126 (fast)
     - 147 gcells at global route, 0 after routing
     - 0 (router)
     - 
   * - :doc:`2026-12-25-signoff`
     - b032d17, then 3cfd503
     - clean-checkout ``make signoff``
     - +0.383 (sign-off)
     - 0
     - +0.126 (sign-off)
     - 0 after routing
     - 0 (sign-off DRC)
     - 887,779 (sign-off)
   * - :doc:`2026-12-25-signoff` (pass)
     - 546c87c
     - ``make signoff``: SIGNOFF PASS
     - +0.383 (sign-off)
     - 0
     - +0.126 (sign-off)
     - 0 after routing
     - 0 (sign-off DRC)
     - 887,779 (sign-off)
   * - :doc:`2026-12-26-scan-capture-reference`
     - 5400644
     - scan capture of the final netlist against the placed one, and of an
       ECO stand-in with computed allowed differences
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`2026-12-25-scan-capture`
     - 9b544ac
     - scan capture simulation of the final netlist
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`2026-12-25-views`
     - 44d489a
     - hand-off views and their check
     - +0.371
     - 0
     - +0.120 (fast)
     - 
     - 
     - 
   * - :doc:`2026-12-25-exceptions`
     - 5d9af3a to 8d9a828
     - sign-off timing and crossings on the released layout
     - +0.383 (sign-off)
     - 0
     - +0.385 (func), -1.053 in shift on scan_en until the rebuild
     - 
     - 
     - 
   * - :doc:`2026-12-25-global-route`
     - cc85ba8
     - GDS, the flow's own timing
     - +0.409
     - 0
     - +0.100 (fast)
     - 0 at global route, 0 after routing
     - 0 (router)
     - 
   * - :doc:`2026-12-25-final-signoff` (pass)
     - 441e8e1
     - clean-checkout ``make signoff``: SIGNOFF PASS, recorded
     - +0.725 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 0 at global route, 0 after routing
     - 0 (sign-off DRC)
     - 903,404 (sign-off)
   * - :doc:`2026-12-25-release` (pass)
     - 068e700
     - clean-checkout ``make signoff`` and ``--release``: SIGNOFF PASS
     - +0.725 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 0 at global route, 0 after routing
     - 0 (sign-off DRC)
     - 903,404 (sign-off)
   * - :doc:`2026-12-26-eco1-bench`
     - 014a5e1
     - bench run ``bist_release``: fails on release 1.0's RTL and netlist, passes on the patched RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`2026-12-26-eco1`
     - db01665
     - ECO 1 on the routed release 1.0 database, GDS, full sign-off of the ECO's configuration: all pass but ``record`` (no row yet)
     - +0.725 (sign-off)
     - 0
     - +0.113 (sign-off)
     - not run (incremental)
     - 0 (sign-off DRC)
     - 903,413 (sign-off)
   * - :doc:`2026-12-26-release-1.1` (pass)
     - 383ab41
     - clean-checkout ``make signoff --record``: SIGNOFF PASS for release 1.0 and for ECO 1
     - +0.725 (sign-off, both)
     - 0
     - +0.113 (sign-off, both)
     - 0 at global route, 0 after routing
     - 0 (sign-off DRC)
     - 903,413 (sign-off, ECO 1)
   * - :doc:`2026-12-26-release-1.1` (pass)
     - acd14bb
     - clean-checkout ``signoff run signoff/baltrum_acq_eco1.toml --release``: SIGNOFF PASS, release true
     - +0.725 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 0 at global route, 0 after routing
     - 0 (sign-off DRC)
     - 903,413 (sign-off)
   * - :doc:`2026-12-26-spares` (run 1)
     - b6fbd0a
     - release 2.0 to GDS, full sign-off: parasitics and gate-level simulation fail on the spares' tie nets
     - +0.662 (flow)
     - 0
     - +0.124 (flow)
     - 0 at global route
     - 0 (router)
     - 
   * - :doc:`2026-12-26-spares` (runs 3 and 4)
     - working tree of 38bd065
     - global route of release 2.0: spares moved to free rows, then kept off the slice rows
     - 
     - 
     - 
     - 6 gcells, then 3 gcells
     - 
     - 
   * - :doc:`2026-12-26-spares` (run 5)
     - 38bd065
     - release 2.0 to GDS, spares after global placement, full sign-off: all pass but ``record``; view check fails on hclk's least period
     - +0.368 (sign-off)
     - 0
     - +0.111 (sign-off)
     - 0 at global route
     - 0 (sign-off DRC)
     - 910,370 (sign-off)
   * - :doc:`2026-12-26-pin-plan`, :doc:`2026-12-26-spares` (run 6)
     - 84cfe9a
     - release 2.0 to GDS with clock roots; view check 28 of 28
     - +0.545 (flow)
     - 0
     - +0.115 (flow)
     - 0 at global route
     - 0 (router)
     - 
   * - :doc:`2026-12-26-release-2.0` (pass)
     - 3a13171
     - clean-checkout ``signoff run signoff/baltrum_acq_v2.toml --record``: SIGNOFF PASS
     - +0.403 (sign-off)
     - 0
     - +0.120 (sign-off)
     - 0 at global route, 0 after routing
     - 0 (sign-off DRC)
     - 901,570 (sign-off)
   * - :doc:`2026-12-26-release-2.0` (pass)
     - 5c456d0
     - clean-checkout ``signoff run signoff/baltrum_acq_v2.toml --release``: SIGNOFF PASS, release true
     - +0.403 (sign-off)
     - 0
     - +0.120 (sign-off)
     - 0 at global route, 0 after routing
     - 0 (sign-off DRC)
     - 901,570 (sign-off)
   * - :doc:`2026-12-26-release-2.0` (pass)
     - ca465c2
     - clean-checkout ``make signoff --record``: SIGNOFF PASS for releases 1.0, 1.1 and 2.0
     - +0.725, +0.725, +0.403 (sign-off)
     - 0
     - +0.113, +0.113, +0.120 (sign-off)
     - 0 at global route, 0 after routing
     - 0 (sign-off DRC)
     - 901,570 (sign-off, release 2.0)
   * - :doc:`2026-12-26-eco2-bench`
     - 33d326f
     - ``bist_status`` with the random first-stage model on release 2.0, the planted copy and ECO 2; sign-off bench on scratch copies: every verdict as expected
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`2026-12-26-eco2` (rounds 1 to 4)
     - bd56bff
     - ECO 2 on release 2.0's spares: the router moves 3 to 4 other nets; held, five spare pins have no way in, and those spares are left out
     - +0.545 (flow)
     - 0
     - +0.339 (flow)
     - 0
     - 0 (router)
     - 
   * - :doc:`2026-12-26-eco2`
     - 6a9ae43
     - ECO 2 on release 2.0's spares, working-tree sign-off: every check passes but ``record`` (no row yet)
     - +0.403 (sign-off)
     - 0
     - +0.120 (sign-off)
     - 0 after routing
     - 0 (sign-off DRC)
     - 901,570 (sign-off)
   * - :doc:`2026-12-26-spare-reach`
     - 579f9b8
     - timing of release 1.0's and 2.0's stage layouts, and of ECO 2's added wires
     - +0.725, +0.403 (reproduced)
     - 0
     - 
     - 
     - 
     - 
   * - :doc:`2026-12-26-release-2.1` (pass)
     - bc3f5e0
     - clean-checkout ``make signoff --record``: SIGNOFF PASS for releases 1.0, 1.1, 2.0 and 2.1
     - +0.725, +0.725, +0.403, +0.403 (sign-off)
     - 0
     - +0.113, +0.113, +0.120, +0.120 (sign-off)
     - 0 after routing
     - 0 (sign-off DRC)
     - 901,570 (sign-off, releases 2.0 and 2.1)
   * - :doc:`2026-12-26-release-2.1` (pass)
     - 4b7658d
     - clean-checkout ``signoff run signoff/baltrum_acq_eco2.toml --release``: SIGNOFF PASS, release true
     - +0.403 (sign-off)
     - 0
     - +0.120 (sign-off)
     - 0 after routing
     - 0 (sign-off DRC)
     - 901,570 (sign-off)
   * - :doc:`2026-12-26-power-baseline`
     - 11aa425
     - release 2.0's power by phase of the reference acquisition, with the phase power runs on its final layout and sign-off's typical SPEF
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`2026-12-26-release-3.0-layout`
     - 4a0e38a, 771fe3c
     - release 3.0's flow to GDS: blocked rows, channel spares, spare pin tracks, sign-off's via resistance, open-extraction final timing; then the release's levers and repair margin
     - +0.529 (base), +0.448 (release) (open extraction)
     - 0
     - +0.100, +0.116
     - 0 after routing
     - 0 after routing
     - 
   * - :doc:`2026-12-26-power-levers`
     - 771fe3c
     - each power lever laid out alone and measured with the phase power runs
     - +0.487 to +0.796 (open extraction)
     - 0
     - +0.094 to +0.130
     - 0 (lane-input lever: 3 to 5 tracks over, not routed)
     - 
     - 
   * - :doc:`2026-12-26-release-3.0` (pass)
     - 17d2d0d
     - clean-checkout ``signoff run signoff/baltrum_acq_v3.toml --record``: SIGNOFF PASS; 36.16 mW, 429.12 uJ
     - +0.448 (sign-off)
     - 0
     - +0.116 (sign-off)
     - 0 after routing
     - 0 (sign-off DRC)
     - 889,586 (sign-off)
   * - :doc:`2026-12-26-release-3.0` (pass)
     - 1b0f14c
     - clean-checkout ``signoff run signoff/baltrum_acq_v3.toml --release``: SIGNOFF PASS, release true
     - +0.448 (sign-off)
     - 0
     - +0.116 (sign-off)
     - 0 after routing
     - 0 (sign-off DRC)
     - 889,586 (sign-off)
   * - :doc:`2026-12-26-release-3.0` (pass)
     - 0ab2ad3
     - clean-checkout ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS for releases 1.0, 1.1, 2.0, 2.1 and 3.0; energy PASS
     - +0.725, +0.725, +0.403, +0.403, +0.448 (sign-off)
     - 0
     - +0.113, +0.113, +0.120, +0.120, +0.116 (sign-off)
     - 0 after routing
     - 0 (sign-off DRC)
     - 901,570 (releases 2.0 and 2.1), 889,586 (release 3.0) (sign-off)
   * - :doc:`2026-12-27-release-4.0-measure`
     - 046edf2
     - release 3.0's sources synthesized for 7.692 ns, placed and through the clock tree; endpoints grouped by class
     - +0.039 (clock tree, global-route parasitics); -0.003 at global placement (a reset buffer string)
     - 0 after the tree
     - +0.100 (fast, placement parasitics)
     - 2 gcells, 1 and 2 tracks (first global route)
     - not run
     - 726,071 (synthesis)
   * - :doc:`2026-12-27-release-4.0-layout`
     - 237350e, then 518863a
     - GDS: strap rows and Metal2 cut 0.45 (no overflow); macro BIST clock pins on the functional leaf (read clock slew 0.218 to 0.074 ns)
     - +0.147, then +0.206 (flow's final, open extraction)
     - 0
     - +0.089, then +0.088 (fast)
     - 0 at global route
     - 0 (router)
     - 
   * - :doc:`2026-12-27-release-4.0` (pass)
     - e2c3b99
     - clean-checkout ``signoff run signoff/baltrum_acq_v4.toml --record``: SIGNOFF PASS; 41.09 mW, 405.07 uJ
     - +0.206 (sign-off)
     - 0
     - +0.088 (sign-off)
     - 0 after routing
     - 0 (sign-off DRC)
     - 892,048 (sign-off)
   * - :doc:`2026-12-27-release-4.0` (pass)
     - f18497b
     - clean-checkout ``signoff run signoff/baltrum_acq_v4.toml --release``: SIGNOFF PASS, release true
     - +0.206 (sign-off)
     - 0
     - +0.088 (sign-off)
     - 0 after routing
     - 0 (sign-off DRC)
     - 892,048 (sign-off)
   * - :doc:`2026-12-27-release-4.0` (open)
     - c84e41a
     - clean-checkout ``make signoff SIGNOFF_FLAGS=--record``: six final DEFs rebuilt and own checks passed; sign-off phase stopped (out of memory, then time)
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`2026-12-27-release-4.0` (pass)
     - bfac16a
     - clean-checkout ``make signoff SIGNOFF_FLAGS=--record``, alone: SIGNOFF PASS for all six releases, energy PASS, signoff.csv unchanged; 170.5 min, peak 40.1 GB
     - +0.206 (release 4.0, sign-off)
     - 0
     - +0.088 (release 4.0, sign-off)
     - 0 after routing
     - 0 (sign-off DRC)
     - 892,048 (release 4.0, sign-off)
   * - :doc:`2026-12-27-release-5.0-measure` (measure)
     - 64c1c6d
     - outlines at 1.51, 1.61 and 1.70 (at most 3,070,219 um2): through global routing, which stopped on overflow at the gap between the RE macros in each
     - -0.980 after the tree (global-route parasitics; fe_valid inputs)
     - 
     - 
     - 12 tracks in 10 gcells (1.61; 73 at 1.51, 27 at 1.70)
     - 
     - 851,083 (placement, with spares)
   * - :doc:`2026-12-27-release-4.1`
     - 52b6d7e, then fd13093
     - release 4.0's stages on release 4.1's sources: first run stopped at the clock tree (BIST result constraint), second failed sign-off's crossing check (hclk chain ended at a first stage), third final
     - +0.080, then +0.260 (flow's final, open extraction)
     - 0
     - +0.127, then +0.085 (fast)
     - 0 at global route
     - 0 (router)
     - 895,987 (sign-off)
   * - :doc:`2026-12-27-release-4.1` (pass)
     - a2c827e
     - clean-checkout ``signoff run signoff/baltrum_acq_v41.toml --record``: SIGNOFF PASS; 40.17 mW; rows in aa89b12
     - +0.260 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 0 after routing
     - 0 (sign-off DRC)
     - 895,987 (sign-off)
   * - :doc:`2026-12-27-release-4.1` (pass)
     - 6c8d0ef
     - clean-checkout ``signoff run signoff/baltrum_acq_v41.toml --record`` with ``cold_start``: SIGNOFF PASS, signoff.csv unchanged
     - +0.260 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 0 after routing
     - 0 (sign-off DRC)
     - 895,987 (sign-off)
   * - :doc:`2026-12-27-release-4.1` (pass)
     - 6c8d0ef
     - clean-checkout ``signoff run signoff/baltrum_acq_v41.toml --release``: SIGNOFF PASS, release true
     - +0.260 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 0 after routing
     - 0 (sign-off DRC)
     - 895,987 (sign-off)
