Release 3.0's power levers, each measured alone
===============================================

Each lever of the specification (section Release 3.0) was built alone on
release 3.0's base, laid out with release 3.0's flow and measured with the
phase power runs on the same activity. The base is release 2.1's function
with ``power/v3_rtl.patch`` (the revision and the group gates' test enable)
and no lever. Every variant ran the flow of commit 771fe3c with the settings
given below, except that the routed repair kept release 1.0's margin of
0.2 ns (``V3_ECO_SETUP_MARGIN`` came later), on 4 threads, in a folder of its
own (``make v3-route V3_SRC=... V3_DIR=... V3_LEVERS=...``). Its phase power
runs took the open extraction's typical SPEF of its own layout
(``final.open.nominal.spef``), which the flow's final timing writes.

Results
-------

.. list-table:: Power by phase (mW) and the reference acquisition's energy
   :header-rows: 1

   * - layout
     - search
     - capture
     - sweep
     - idle
     - energy uJ
     - against base
     - setup / hold (ns)
     - cells
     - clock buffers
   * - base, no lever
     - 4.125
     - 7.658
     - 46.575
     - 1.139
     - 846.85
     -
     - +0.487 / +0.130
     - 63,154
     - 1,335
   * - register groups (``01_clock_groups.patch``)
     - 4.169
     - 3.186
     - 38.526
     - 1.163
     - 803.06
     - -5.2%
     - +0.733 / +0.116
     - 62,239
     - 1,637
   * - NPSS gate (``02_npss_gate.patch``)
     - 2.227
     - 8.153
     - 47.048
     - 1.401
     - 545.53
     - -35.6%
     - +0.796 / +0.121
     - 63,401
     - 1,301
   * - clock tree (``CLOCK_GATE_TO_SINKS=1``, ``V3_CTS_CLUSTER_DIAMETER=150``)
     - 4.064
     - 7.486
     - 46.911
     - 1.087
     - 836.90
     - -1.2%
     - +0.786 / +0.094
     - 62,685
     - 1,106

Setup is the worst functional slack at the slow corner and hold at the fast
corner, both from the flow's final timing on the open extraction. Cells
exclude fill. The capture column holds the capture and its DFT, weighted by
their lengths.

- The register groups take 8.05 mW off the sweep (-17%) and 4.47 mW off
  the capture (-58%), where the sorter's and the DFT's registers no longer
  take every edge. The estimate was -5.5 and -2 mW. The search gains
  nothing, since its registers were already behind unit gates. The 40 new
  gates add 302 clock buffers.
- The NPSS gate takes 1.90 mW off the search (-46%), against an estimate of
  -2.6 mW, and this is most of the energy saving. The capture's +0.5 mW,
  the sweep's +0.47 mW and idle's +0.26 mW come from the layout, since the
  lever changes no register of those phases: the same layout differences
  move the base's figures by up to 0.5 mW between runs of different
  netlists.
- The clock tree lever takes 229 clock buffers out (-17%) and gives 0.06 mW
  in the search, 0.17 mW in the capture and 0.05 mW in idle, against
  +0.34 mW in the sweep. It saves 1.2% of the energy, less than the
  estimate of 0.3 to 0.8 mW, and is kept for the energy it saves and for
  its skew and slew (record of release 3.0's layout).

Levers taken back
-----------------

Lane inputs (``03_lane_hold.patch``, in the history of commit 85574d3).
The estimate from the breakdown was under 0.05 mW, since only the last pass
of each combination leaves lanes without a hypothesis. Laid out alone,
global routing left 3 gcells over (5 tracks) among the lanes below the RE
macros, again 5 tracks with the clock tree lever, and 5 tracks with the
clock tree lever and a Metal2 cut of 0.45 in place of 0.5. The 75 gated
input registers of each lane and their five gates crowd that tile, where
the lanes meet the broadcast from the RE macros. So the lever was not
measured on a routed layout. The patch is taken back, and the release carries
the register groups and the NPSS gate.

Memory enables. No patch was made: the breakdown shows every macro read in
use and the RE macros read one at a time.

Sizing. ``POWER_RECOVERY`` sizes cells down at global route while every
core_clk register keeps the slack of its detour to the farthest spare type
and +0.40 ns. With the first bound, which replaced the clock uncertainty
instead of adding to it, it saved 6,129 um2 (0.7% of the cell area) and
left +0.326 ns after routing, below the goal. With the corrected bound and
0.2 ns for the routed wires it resized nothing (record of release 3.0's
layout). It gains nothing and is off.

The release
-----------

Release 3.0 carries the register groups, the NPSS gate and the clock tree
lever, with the routed repair's margin of 0.6 ns. Its figures are in the
release record (2026-12-26-release-3.0).

Not covered
-----------

- The variants' figures come from the open extraction of the flow, not
  from sign-off's parasitics. Base and release 2.0 differ by 5.8% in energy
  (846.85 against 898.75 uJ) before any lever, from the new layout and the
  parasitics.
- Differences under about 0.5 mW between variants lie within what a new
  layout of the same function changes.
