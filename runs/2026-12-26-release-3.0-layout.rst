Release 3.0 layout
==================

Release 3.0 is laid out in ``build/v3`` by ``flow/release3.mk`` and
``flow/settings_v3.mk``, on release 3.0's synthesis without power levers
(``make v3-route V3_LEVERS=``). Outline, pin plan, macro placement, power
grid and slice placement are release 2.0's, and every stage that does not
change runs release 2.0's script. This record gives the first routed
layout, what differs from release 2.0 and why, and the levers that were
measured alone.

Changes from release 2.0
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - stage and script
     - setting
   * - rows between the core's south edge and channel C blocked (x 20.16
       to 864.64 um, y 22.68 to 49.14 um)
     - ``blockages``, ``flow/blockages_v3.tcl``
     - ``BLOCKED_ROWS_BELOW_COLUMN``
   * - spare clusters on the middle rows of channels A, B and C, with each
       bank's slice rows and four rows beyond them kept clear
     - ``spares``, ``flow/spares_v3.tcl``
     - ``SPARE_IN_CHANNELS``, ``SPARE_SLICE_CLEARANCE``
   * - one Metal2 track over each spare output kept clear during detailed
       routing and freed in the final stage
     - ``detail_route`` and ``final``, ``flow/detail_route_v3.tcl``,
       ``flow/finish_v3.tcl``
     - ``SPARE_PIN_KEEPOUT``, ``SPARE_KEEPOUT_LAYERS``,
       ``SPARE_KEEPOUT_WIDTH``
   * - sign-off's cut resistance (Via1 to Via4 20 ohm, TopVia1 4, TopVia2
       2.2, Cont 22) from global route on
     - ``global_route``, ``detail_route``, ``eco``, ``final``
     - ``VIA_RESISTANCE``
   * - release 2.1's BIST result constraint read after each mode's own, as
       sign-off reads it
     - tree, routing and final stages
     - ``V3_EXTRA_SDC``
   * - final timing on the open extractor's parasitics, each mode and corner
       in a session of its own
     - ``build/v3/final_timing.stamp``, ``flow/final_timing_v3.tcl``
     -
   * - sizing down on paths with slack, bounded by each register's detour
       to its farthest spare type
     - ``global_route``, ``flow/global_route_v3.tcl``
     - ``POWER_RECOVERY`` (0, off), ``POWER_RECOVERY_MARGIN``,
       ``SETUP_GOAL``
   * - clock gates moved to the middle of their registers before the tree,
       and the leaf cluster diameter
     - ``cts``, ``flow/cts_v3.tcl``
     - ``CLOCK_GATE_TO_SINKS`` (0, off), ``V3_CTS_CLUSTER_DIAMETER`` (80)

Release 3.0 contains release 2.1's BIST result in its RTL. Without
``eco/eco2.sdc`` the flow timed the crossing into ``u_regs.u_sync_bist_fail``
as a core_clk to hclk path and the tree stage repaired a -3.19 ns miss in
BIST mode. Every stage that repairs timing now reads it, as sign-off does.
The clock root stage runs release 2.0's script, which repairs nothing.

Runs
----

Each run on 4 threads, from the stage that changed.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 1
     - obstruction over every spare output shape from the spares stage on
     - 0 overflow. Detailed routing left 1,255 shorts and spacing faults,
       1,251 of them between a tie net and an obstruction, since the tie
       nets run along the cluster on Metal2
   * - 2
     - obstruction on one track over each output, from the spares stage on
     - 1 gcell of vertical overflow at (921, 712) um among the bank 2 read
       data, none with the obstructions taken out: global routing counts
       each for a whole track of its gcell
   * - 3
     - the obstructions made at the start of detailed routing
     - 0 overflow, 0 router violations. The access check found 3 XOR2
       outputs covered: their tallest shape lies between two tracks, and
       the obstruction stood on a track beside the pin
   * - 4
     - the obstruction on a track that crosses the pin's tallest shape
     - 0 overflow, 0 violations, 0 antenna nets, 0 wiring faults, and
       every spare pin reached (final DEF sha256 9ab813f6...)

Runs 1 to 3 took 1 to 4 minutes from the stage that changed. Run 4 from
floorplan to GDS takes about 4 minutes, and the final timing 3.5 more.

Bin path
--------

``make v3-spare-reach`` times the final DEFs of releases 2.0 and 3.0 as
sign-off extracts them, in 10 minutes (5 with
``V3_REACH_RELEASES=3.0=build/v3``, which gave the same figures on run 4's
layout as on run 3's). The path of the spare reach record, from
``u_bins.u_bank3.rdata_q[5]`` to ``u_bins.u_bank2.u_macro/A_DIN[9]``:

.. list-table::
   :header-rows: 1

   * - release
     - slack (ns)
   * - 1.0
     - +2.575
   * - 2.0
     - +0.403
   * - 3.0
     - +2.481

The select of banks 3 and 4 (``_061786_``) now stands at (945, 588) um, east
of channel B, as release 1.0's did, and the register's net is 948 um long.
No cell stands in the blocked rows. The worst core_clk path of release 3.0
is a lane multiplier path again (``g_lane[1].u_lane.ref_difference_q[1]``
to ``prod_imag_q[27]``, +0.529 ns), 957 um of wire over 37 cells.

Spare reach
-----------

43 clusters of release 2.0's 13 cells (559 cells): release 2.0's 37 less
the three in the blocked rows, and three each in channels A, B and C (at x
145, 395 and 645 um). On the final DEF in func mode, all
5,694 functional core_clk endpoints (100.00%) reach all nine types within
the detour that their slack covers, against 95.91% in release 2.0. The
smallest margin is +0.075 ns, on a lane path. Every bank macro pin and
slice register is covered, with a spare of each type within 217 um.

Pin access of the spares
------------------------

``make v3-spare-report`` checks every spare pin on the final DEF's routing:
a pin is reached when one Via1 landing on a Metal2 track over its shape
keeps the Metal2 spacing to every other net, supply shapes included, and an
input's own tie net counts as free. The check fails on a covered pin.

.. list-table::
   :header-rows: 1

   * - layout
     - outputs reached
     - inputs reached
     - cells with a covered pin
   * - release 2.0, final
     - 380 of 407
     - 777 of 777
     - 27
   * - release 3.0, run 3
     - 470 of 473
     - 903 of 903
     - 3
   * - release 3.0, run 4
     - 473 of 473
     - 903 of 903
     - 0

On release 2.0 the check names three of the five spares that ECO 2 left
out (``spare_3_4_mux2``, ``spare_4_3_mux2``, ``spare_4_4_flop``). The other
two failed on shorts next to their inputs, which this check does not model.

Flow and sign-off
-----------------

``signoff run signoff/baltrum_acq_v3.toml --only slack,electrical,clocks``
on run 4's layout: slack 63 of 63, electrical 28 of 28, clocks 24 of 24.

.. list-table:: Worst slack (ns), flow against sign-off
   :header-rows: 1

   * - mode and corner
     - flow, own extraction
     - flow, open extraction
     - sign-off
   * - func slow, setup / hold
     - +0.422 / +0.293
     - +0.529 / +0.286
     - +0.529 / +0.286
   * - func fast, setup / hold
     - +3.359 / +0.104
     - +3.371 / +0.100
     - +3.371 / +0.100
   * - shift slow, setup / hold
     - +4.224 / +0.293
     - +4.256 / +0.286
     - +4.256 / +0.286
   * - shift fast, setup / hold
     - +7.571 / +0.104
     - +7.586 / +0.100
     - +7.586 / +0.100

BIST mode equals func mode in every column (fast setup +3.361 ns in the
flow's own figures). With sign-off's via resistance the layout tool's own
extraction still reads the lane path 107 ps worse than sign-off. It gives the
small nets about 8% more capacitance (median of all
nets against sign-off's SPEF, 2.9% more in total), for example 1.68 fF
against 1.38 fF on ``_055456_``'s net. Its coupling settings are sign-off's
already. The open extractor that sign-off runs agrees within 1 ps, so the
final timing and ``final.open.slow.spef`` and ``final.open.fast.spef`` come
from it, while the repairs still see the tool's own, pessimistic figures.

Power levers
------------

Each lever was laid out alone in a folder of its own, from the same
netlist, for example ``make v3-route V3_DIR=build/v3_clock
CLOCK_GATE_TO_SINKS=1 V3_CTS_CLUSTER_DIAMETER=150 V3_LEVERS=``.

.. list-table::
   :header-rows: 1

   * - layout
     - clock buffers
     - core_clk skew, worst tree slew (slow)
     - std-cell area change
     - setup, slow (ns)
     - hold, fast (ns)
   * - ``build/v3``, both levers off
     - 1,335 (core_clk 1,248, hclk 87)
     - 0.310 ns, 0.376 ns
     -
     - +0.529
     - +0.100
   * - ``build/v3_clock``, gates to their registers, leaf diameter 150 um
     - 1,106 (core_clk 1,028, hclk 78)
     - 0.168 ns, 0.255 ns
     - not measured
     - +0.667
     - +0.095
   * - ``build/v3_power``, ``POWER_RECOVERY=100``, first bound
     - 1,335
     -
     - -6,129 um2
     - +0.326
     - +0.114

Setup and hold are the open extraction's, skew and slew are the flow's
``make clock-report`` at the slow corner (release 2.0: 0.515 ns and
0.470 ns). The 16 clock gates moved 26 to 602 um to their registers. Every
spare pin of ``build/v3_clock`` is reached, and its routing has no
violation.

The first sizing run took the routed slack below the goal of +0.40 ns. Its
bound took the place of the clock's own uncertainty (0.26 ns) instead of
adding to it, and had no margin for the routed wires. With the detour bound
and ``POWER_RECOVERY_MARGIN`` of 0.2 ns the recovery resized nothing: on
global routes it keeps about 1% of the period in hand and gives nothing
while the worst endpoint is nearer its bound than that. The lever stays off.

Release layout
--------------

Release 3.0's layout (``make v3-route``) takes the register groups and the
NPSS gate (``power/levers/01_clock_groups.patch`` and
``02_npss_gate.patch``) and the clock tree lever, which ``flow/settings_v3.mk``
now turns on. Three runs decided it, each from the stage that changed:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 5
     - the netlist with the register groups, alone
     - global routing left 1 Metal2 edge one track over its cut (x 1900 to
       2000, y 1200 to 1300 um, among the lanes below the RE macros), with
       free tracks left. ``V3_GRT_ADJUST_METAL2`` cuts Metal2 by 0.5 in
       place of release 2.0's 0.55: 0 overflow
   * - 6
     - both RTL levers with the clock tree lever; the slice stage runs
       ``flow/slices_v3.tcl``, which puts a second input gate of one level
       beside the first (the NPSS gate's and the lane-input netlists had
       two gates of one level on one spot, and detailed placement stopped
       on the overlap)
     - 0 overflow, 0 router violations, but setup +0.376 ns on the open
       extraction, below the goal. The routed repair read +0.497 ns on its
       nominal parasitics, and the margin of release 1.0 (0.2 ns) holds
       only a positive slack at the slow corner
   * - 7
     - ``V3_ECO_SETUP_MARGIN`` of 0.6 ns for the routed repair (the goal,
       the 0.12 ns between the repair's figure and the final one, and
       0.08 ns in hand)
     - the repair added 957 cells; 0 router violations; setup +0.448 ns,
       hold +0.116 ns on the open extraction

.. list-table:: Run 7, the flow's final timing on the open extraction (ns)
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - func
     - +0.448
     - +0.360
     - +3.424
     - +0.116
   * - shift
     - +4.129
     - +0.360
     - +7.573
     - +0.116
   * - bist
     - +0.448
     - +0.360
     - +3.424
     - +0.116

The worst setup paths end on ``u_nsss.prod_ic_q[27]`` and ``[26]`` (+0.45
and +0.48 ns), the DFT's products, which now sit behind a group gate.

Not checked
-----------

- The clock lever's layout was not signed off, since the sign-off file
  reads ``build/v3``. Its slew and skew come from the flow's clock report,
  not from sign-off's ``clocks`` group at the typical corner.
- The spare reach script reads only ``constraints/<mode>.sdc``, so its BIST
  mode rows time ``u_regs.u_sync_bist_fail.stage1`` as a failing hclk path
  (-3.56 ns). The core_clk endpoints are not affected.
- The access check models landings on Metal2 only. Shorts that a real
  metal-only route would meet next to a pin are not found.
- The exception report reads only the modes' own constraints, so the two
  exceptions of ``eco/eco2.sdc`` are not counted.
- Release 2.0's floorplan check (``make check-floorplan-v2``) now takes
  ``flow/spare_rules_v2.txt`` and passes on its placed and final DEFs.
- Releases 1.0 to 2.1 were not rebuilt here. No file that their stages
  read was changed.
- The netlist has no power levers yet. Release 3.0's layout with them is
  recorded in the release 3.0 record.
