Global route with no overflow
=============================

The layout before this run left 182 gcell edges over by 310 tracks at global
route, and the flow let up to 150 such gcells pass to the detailed router
(the route record gave this limit as 100, which was wrong). The flow now
stops on any overflow. The layout of commit cc85ba8 routes globally with
none, at 4 threads, from the floorplan to the GDS in about 3 minutes. Commit
78cd0ed changed the constraints of ``scan_en`` and so rebuilt the layout
from global placement; that layout, which was signed off on commit 441e8e1,
also routes globally with no overflow, and the figures of the Timing and
Clock trees sections are its own, from the clean-checkout run.

.. image:: 2026-12-25-final-layout.png
   :width: 600

Causes
------

The congestion report of the old layout named three places:

- The strip west of the column (x 0 to 21.6 um) at the height of u_bank2,
  85 tracks. The ``fe_`` port buffers had been legalized into the corner of
  channel B, so the sample nets ran down the strip from their pins, where
  the strip gave the router almost no capacity.
- The east ends and the top and bottom edges of the channels, with gcells
  of 2 to 8 tracks. The channels' own Metal3 and Metal5 cuts (a region
  adjustment) left the gcells on each region edge almost no capacity.
- The band just east of the column, where every bus turns north or south,
  1 to 3 tracks over in many gcells. A TopMetal1 strap with a via stack at
  each rail halved the vertical capacity of one gcell column there.

With those gone, the last overflow lay in the strip again. It carries the
BIST and write buses between the channels' west ends, and read data of
u_bank0 and u_bank1 that the placer's cells in the rows above u_bank0 pulled
up the strip.

Changes and their effect
------------------------

Each change was judged at global route. Rows marked *trial* rerouted the
clock-tree database of the row above with one setting changed, in a script
outside the flow; the others are flow runs from the stage that changed.

.. list-table::
   :header-rows: 1

   * - change
     - overflow at global route
   * - layout of commit a6b6789
     - 310 tracks on 182 edges
   * - *trial*: channels without their own cuts, sample buffers east of the column
     - 27 tracks on 25 edges
   * - sample buffers east of the column, channels without their own cuts (flow)
     - 33 tracks on 28 edges
   * - *trial*: strip west of the column opened to the router
     - 21 tracks
   * - *trial*: strip opened, no via stacks within 80 um east of the column
     - 1 track
   * - both in the flow (grid and global route)
     - 2 tracks on 2 edges
   * - soft blockage over the 80 um band, sample buffers east of it
     - 2 tracks on 2 edges, both in the strip
   * - *trial*: no via stacks of the ring in the strip
     - 0
   * - the same in the flow
     - 1 track on 1 edge, in the strip at the height of the ``fe_`` pins
   * - no cells in the rows above u_bank0 (commit cc85ba8)
     - 0
   * - ``scan_en`` constraints of commit 78cd0ed, signed off on 441e8e1
     - 0

Two trials did not help and are not in the flow: more rounds of the router
(``-congestion_iterations`` 50 and 100 ended at the same 2 tracks), and a
Metal2 cut of 0.15 in the strip (24 tracks, since the region's edge again
cut its gcells down). Closing the strip again with the band free gave 9
tracks at the east corners. The general cuts (Metal2 0.55, Metal3 0.4,
Metal4 and Metal5 0.15) are unchanged.

.. code-block:: text

   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 6/50
   Total          2188274        460907           21.06%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (936.0, 748.8) (964.8, 777.6) um: 96% of what detailed routing can fill
   global_route: 0 congested gcells, report build/pnr/global_route.congestion.rpt
   finish: 0 router violations, 0 antenna nets, 0 wiring faults

Timing
------

The flow's own timing of the signed-off layout (commit 441e8e1), with
extracted parasitics:

.. code-block:: text

   placement, ideal clocks, before repair: worst slack max -0.194  (was -1.640)
   func_slow    setup wns   0.614 tns     0.000   hold wns   0.322 tns     0.000
   func_fast    setup wns   3.374 tns     0.000   hold wns   0.101 tns     0.000
   shift_slow   setup wns   4.645 tns     0.000   hold wns   0.321 tns     0.000
   shift_fast   setup wns   7.957 tns     0.000   hold wns   0.101 tns     0.000

The worst placed path is still the bin update into a bank's data pins
(``u_bins.u_bank0.u_macro/A_DIN[11]``). Hold repair added 97 cells at the
clock tree and 373 after routing. Shift setup is now 4.6 ns at the slow
corner, since ``scan_en`` is timed against core_clk at 10 ns of the 40 ns
period. Sign-off gives +0.725 ns of setup and +0.113 ns of hold (see the
sign-off record).

Clock trees
-----------

From ``make clock-report`` on the signed-off layout (commit 441e8e1), with
the flow's parasitics. Insertion delay is the clock arrival at the
registers' clock pins. The macros are planned early at the clock tree stage
by their ideal hold slack plus a margin of 0.15 ns; the achieved figure is
the macro clock's lead on the register mean.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion min / mean / max (ns)
     - skew (ns)
     - worst slew in the tree (ns)
   * - core_clk
     - slow
     - 1.921 / 1.975 / 2.237
     - 0.316
     - 0.298 at ``clkbuf_leaf_30__000466_/A``
   * - core_clk
     - fast
     - 0.769 / 0.820 / 0.915
     - 0.146
     - 0.157 at ``clkbuf_leaf_4__000466_/A``
   * - hclk
     - slow
     - 0.899 / 0.910 / 0.915
     - 0.016
     - 0.164 at ``clkbuf_0_hclk/A``
   * - hclk
     - fast
     - 0.358 / 0.368 / 0.374
     - 0.016
     - 0.065 at ``clkbuf_0_hclk/A``

.. list-table::
   :header-rows: 1

   * - macro
     - planned early (ns)
     - lead at slow (ns)
     - lead at fast (ns)
   * - u_npss.u_dline
     - 0.812
     - 0.860
     - 0.347
   * - u_bins.u_bank0
     - 0.540
     - 0.469
     - 0.191
   * - u_bins.u_bank1
     - 0.494
     - 0.357
     - 0.143
   * - u_bins.u_bank2
     - 0.487
     - 0.468
     - 0.249
   * - u_bins.u_bank3
     - 0.547
     - 0.313
     - 0.104
   * - u_bins.u_bank4
     - 0.530
     - 0.374
     - 0.164
   * - u_nsss.u_re0
     - 0.287
     - 0.337
     - 0.137
   * - u_nsss.u_re1
     - 0.098
     - 0.132
     - 0.052

The plan is a latency target at the clock tree stage, where delays are
estimated; the tree builder reaches it only in part, and the leads shrink
at the fast corner with the whole tree. Hold into the macros is then
repaired with the routed parasitics and passes at every corner. The shift
and BIST modes give the same figures as the functional mode. The worst
slew at a register's clock pin is the sign-off figure: 87.4 ps at the
typical corner against 150 (see the sign-off record).

Not checked here
----------------

The trials reroute a saved database and are not a flow result. The limit
of the old flow (150) and its record's figure (100) are left as they were
in the earlier record, whose text this one replaces for global routing.
