Release 4.0 layout at 130 MHz
==============================

Release 4.0's synthesis (release 3.0's sources with the revision, built for
7.692 ns) was laid out with release 3.0's stages, the 130 MHz constraints
and ``flow/settings_v4.mk`` (``make v4-route``, 4 threads). Three runs
decided the settings. The first two share their placement and clock tree and
differ from global routing on. The third was placed afresh with the
blockage below, and is the release's layout (commit 237350e).

Global routing
--------------

With release 3.0's settings, global routing left overflow in two gcells,
and the stage stopped, as it must:

.. code-block:: text

   global_route: 2 congested gcells, report build/v4/global_route.congestion.rpt
   global_route: Vertical   tile x 1900..2000 y 1200..1300 um  excess     3 tracks  macros
   comment: capacity:6 usage:8 congestion:2
   bbox = (1922.4000, 1296.0000) - (1929.6000, 1303.2000)

The gcell at x 1922 um has 6 vertical tracks where its neighbours have 16.
Two TopMetal1 straps of the grid stand 9.4 um apart there (x 1926 and
1935 um, from y 1292 to 1493 um), and each has a via stack at every rail, so
the column between them keeps a third of its Metal2 and Metal4 tracks.
Release 3.0's placement stayed one track under it. At 130 MHz the repair adds
about 1.5% of wire (461,465 against 454,541 um of global routes), and the
lanes' wires crossed there.

Two fixes went into the next runs:

- A Metal2 cut of 0.45 in place of 0.5. Alone, it left the same gcell one
  track over and its west neighbour one over (capacity 16, usage 17).
- A partial placement blockage at 40% between any two TopMetal1 straps closer
  than 10 um, 4 um wider on each side (a stage of its own,
  ``flow/strap_rows.tcl``, after the grid). It takes the strap pair at
  x 1920 to 1941 um and the two ring pairs outside the rows.

With both, global routing had no overflow (tightest area 102% of what the
detailed router can fill, 0.0% of the die over 100%), and detailed routing
ended with 0 violations and no antenna net.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup func_slow (ns)
     - hold func_fast (ns)
     - note
   * - clock tree, after repair (placement parasitics)
     - +0.215
     - +0.100
     - 1,242 clock buffers, 134 hold cells
   * - global route, after repair
     - +0.272
     - +0.100
     - 25 antenna diodes, no overflow
   * - routed repair (margin 0.2 ns)
     - +0.240
     - +0.109
     - the layout tool's parasitics
   * - final, open extraction with sign-off's via resistance
     - +0.147
     - +0.089
     - shift +4.749 / +0.089, bist +0.147 / +0.089

The final DEF has sha256 44c530c5d6bbe8ac... The flow's final slack on the
open extraction is +0.147 ns in func and bist, and sign-off's own run on the
same layout gave +0.147 ns (record of release 4.0), so they agree within
1 ps.

.. image:: 2026-12-27-release-4.0-layout.png
   :width: 100%

The picture is the routed layout: the five banks in the column on the west,
the RE macros in the north-east and the delay line in the south, as in
release 3.0.

Not covered
-----------

- The Metal2 cut and the strap blockage were not tried apart on a full
  route. The cut alone was judged at global routing only.
