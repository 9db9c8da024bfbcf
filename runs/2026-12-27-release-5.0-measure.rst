Release 5.0 measurement: release 3.0's netlist in a first outline
=================================================================

The first step of release 5.0: release 3.0's sources with only the revision
patch (ID[15:8] = 0x04, ``area/v5_rtl.patch``), synthesized as release 3.0's
(``make v5-sources v5-synth``: 52,997 cells, 719,877 um2 of cells and
1,006,218 um2 of macros), placed in a first outline of the target area with
release 3.0's stages and settings otherwise (``make v5-place v5-global-route``,
``flow/release5.mk`` and ``flow/settings_v5.mk``, 4 threads). The figures
come from the working tree on commit 64c1c6d's flow and outline; no detailed
routing ran. On the same sources,
``signoff run signoff/baltrum_acq_v5.toml --only lock,design,bench`` passed
(3 passed, bench 16 of 16 with ID revision 4).

This record is the first part of the measurement. Its figures are read from
global routing's guides and the database's geometry
(``make v5-region-demand``, ``scripts/region_demand.tcl``) and from the
timer after the tree with global-route parasitics (``make v5-path-classes``).
The specification's derivation of the release 5.0 floorplan from them has
not been written yet, and no layout run of release 5.0 has been made.

First outline
-------------

- Die 2,225.28 x 1,379.70 um (3,070,219 um2, 1.613:1), core 2,184.96 x
  1,334.34 um (4,552 sites by 353 rows), release 3.0's ring margins.
- Release 3.0's channels (140, 200 and 110 um asked) cut in proportion to
  106, 151 and 83 um asked; after the floorplan's row snapping of the facing
  pairs they are A 105.84, B 147.42 and C 79.38 um, and the column is
  1,296.90 um tall, leaving 18.9 um of rows above it and 15.1 um below.
- Utilization 64% after detailed placement (design area 1,857,301 um2 with
  spares). Slices: 828 registers at 0.00 um, none out of order. Spares: 39
  clusters on a 9 x 5 grid at 250 um (release 3.0: 43), 14 moved off their
  grid points to free rows.

Two outlines came before this one, and both stopped at the grid:

- 354 rows (2,216.16 x 1,383.48 um die) with channels 115, 165 and 90 um,
  then with 107, 152 and 84 um: ``PSM-0069 Check connectivity failed on
  VDD``, the west ring's VDD side (TopMetal1, x 4.16 to 9.16 um) cut off.
  The grid script removes every supply via stack west of the column inside
  the core, so the west ring meets the rails only through the stack of the
  rail on the core's north edge, which lies half outside the core. Release
  3.0's core has 389 rows, an odd number, so that rail is VDD; at 354 rows
  it is VSS. Release 3.0 connects its west ring's VDD side through that one
  stack alone (5 vias at y 1,492.5 to 1,493.0 um). An odd row count mends
  the outline only while the rows above u_bank0 survive the macro halo, so
  that the north-edge rail reaches the ring (see the outlines at both ends
  of the aspect range below); the grid derived for release 5.0 has to join
  both ring sides on purpose.

Global routing
--------------

Global routing stopped with overflow, as the stage must (12 tracks over in
10 gcells):

.. code-block:: text

   global_route: 10 congested gcells, report build/v5/global_route.congestion.rpt
   global_route: Vertical   tile x 1700..1800 y 1100..1200 um  excess    12 tracks  macros u_nsss.u_re0.u_macro, u_nsss.u_re1.u_macro
   comment: capacity:13 usage:16 congestion:3     bbox = (1764.0, 1159.2) - (1771.2, 1166.4)
   comment: capacity:8 usage:9 congestion:1       bbox = (1785.6, 1159.2) - (1792.8, 1166.4)
   Total          1818048        444592           24.45%             0 /  3 / 12
   Total wirelength: 4344207 um

(release 3.0's final layout: 2,237,530 resources, 454,541 demand, 20.31%,
4,405,615 um). All ten gcells lie at x 1,764 to 1,793 um and y 1,159 to
1,188 um, at the south mouth of the 30 um gap between u_re0 and u_re1, where
lane 0's accumulator wires turn north. Three supply shapes stand in that
gap: a VDD shape at x 1,768.9 to 1,772.9 um, a VSS one at 1,776.8 to
1,778.8 um and the core grid's VSS strap at 1,782.2 to 1,786.2 um, 3.4 um
from it; the router gives those gcell columns 8 to 17 vertical tracks.

Demand by region (guides' mean number of wires side by side against the
layer's tracks across the region, less those under a supply wire of the
layer; the router's own capacity also scales each layer by its adjustment):

.. code-block:: text

   region                                 Metal2   Metal3   Metal4   Metal5   (usage)
   channel C (79.38 um)                    18.9%    28.5%     8.1%    31.2%
   channel B (147.42 um)                   24.4%    38.6%    12.4%    38.4%
   channel A (105.84 um)                   28.4%    40.3%    14.4%    37.5%
   wire band (80 um)                       20.3%    13.5%    28.1%    17.7%
   north strip under u_re0 and u_re1       66.5%    78.4%    36.3%    38.5%
   gap between u_re0 and u_re1             59.5%    44.6%    52.0%    14.8%
   strip round u_dline                     22.7%    27.8%    13.4%    18.8%
   lanes (middle 80% of g_lane cells)      67.0%    71.7%    46.9%    28.7%
   broadcast (middle 80% of u_nsss cells)  69.7%    74.7%    52.0%    32.9%

Nets across each channel's east end (the column's east edge) against the
tracks in the channel's height:

.. code-block:: text

   channel C  Metal3  61 of 188   Metal5  89 of 188
   channel B  Metal3 155 of 350   Metal5 207 of 350
   channel A  Metal3 102 of 251   Metal5 147 of 251

Vertical tracks under the TopMetal1 straps, counted from the geometry per
gcell (Metal2 and Metal4 together, 30 in a 7.2 um gcell column): under every
core strap, a gcell that holds a rail's via stack keeps 16 of 30 (53%),
since each stack covers 7 tracks of each layer. Of the 184 gcells under
each strap, 131 to 184 are below two thirds east of the band, 42 to 45 over
the column (where the banks hold no rails), and 14 in the band, where the
grid removes the stacks. The pair of VSS shapes in the gap between the RE
macros keeps 14. So the review's rule, no gcell under two thirds of its
vertical tracks, is not met by the present stacks under any strap when
counted this way; the router's count (16 for a
plain gcell in release 4.0's record) is known only where it reports
congestion. Deriving the grid means deciding which count the rule takes and
where the stacks stand. The full table is ``2026-12-27-release-5.0-region-demand.txt`` in this folder, as ``make v5-region-demand`` wrote it (not edited).

Timing after the tree
---------------------

Slow corner, functional mode, after the clock tree with global-route
parasitics (``make v5-path-classes``, 1,804 endpoints under 2.5 ns of
slack, worst class first):

.. code-block:: text

   unit                 endpoints   worst  depth wire um  class
   u_frontend                  12  -0.980     11     444  fe_valid -> u_frontend.in_re[*]
   u_frontend                  12  -0.016     12     943  fe_valid -> u_frontend.in_im[*]
   g_lane[*].u_lane            41  +0.752     31     701  zc_phase_q -> ref_sum_q
   u_peak                       5  +0.856     37     644  iteration -> cordic_x
   u_nsss                      12  +0.945     35    1767  u_re0 rdata_q -> prod_rs_q
   u_npss                       8  +0.995     39     629  stage -> d_im
   u_bins                      64  +1.028      2      57  u_bank2 A_DOUT -> rdata_q (macro read)
   u_bins                      30  +1.143     24    2510  u_bank3 rdata_q -> u_bank4 A_DIN (bin update)
   u_sorter                     4  +1.627     36     932  cand_cell_q -> entry clock gate

Only the front-end inputs fail: ``fe_valid`` with its 3.9 ns budget reaches
the input registers of u_frontend through 11 cells, 0.98 ns short. The wire
figure leaves out one path pin in each of these rows, which the script could
not place (82 in all); the script now counts such pins instead of stopping.
The bin update keeps +1.143 ns over 2,510 um of wire (release 3.0's final
layout: +1.953 ns).

The same script on release 3.0's layout at the same stage (the six-release
run's build of bfac16a) gives a worst class of +0.514 ns (lanes), and
``fe_valid`` reaches u_frontend's registers with +2.139 ns or more, with
2.06 ns of logic after its 3.9 ns budget against 5.15 ns here. In both
layouts ``fe_valid`` enters through one ``sg13g2_buf_8`` just east of the
band. In release 3.0 that buffer drives one ``sg13g2_inv_4``; in release
5.0 it drives an ``sg13g2_inv_1``, an ``sg13g2_a22oi_1`` and an
``sg13g2_dlygate4sd3_1``, a hold delay cell. Release 5.0's synthesis (52,997
cells against release 3.0's 53,280 from the same sources but the revision)
feeds the port into a shorter gate, and with the port's early budget of 0 ns
against about 1.3 ns of capture clock latency the tree stage's hold repair adds delay
cells (none before the tree: after detailed placement the buffer drives an
``sg13g2_inv_2``, an ``sg13g2_inv_1`` and the ``sg13g2_a22oi_1``), which the
late budget then pays for. This is the first reading; the
next step confirms it on the path and mends it at its cause.

Outlines at both ends of the aspect range
-----------------------------------------

Two more outlines of the target area ran the same stages the same way, each
in a folder of its own (``make v5-global-route V5_DIR=build/v5_a17`` and
``build/v5_a15`` with ``V5_DIE_AREA``, ``V5_CORE_AREA`` and
``V5_CHANNEL_A/B/C`` given on the command line), then
``make v5-region-demand`` and ``make v5-path-classes``. A first try of each
with the channels cut to leave 13 to 15 um of rows above the column failed the
grid as above: the rows left above u_bank0 were too few to survive the
macro halo, so no rail on the core's north edge reached the west ring. The
runs below leave about 20 um.

.. code-block:: text

   aspect (die)              1.51               1.61 (above)       1.70
   die um                    2154.24 x 1425.06  2225.28 x 1379.70  2280.96 x 1341.90
   die um2                   3,069,921          3,070,219          3,060,820
   channels A/B/C um         117.2/166.3/86.9   105.8/147.4/79.4   86.9/124.7/68.0
   global routing overflow   73 tracks, 28 gc   12 tracks, 10 gc   27 tracks, 13 gc
     where                   gap u_re0/u_re1    gap u_re0/u_re1    gap u_re0/u_re1
   usage, all layers         25.15%             24.45%             24.63%
   wire length um            4,424,828          4,344,207          4,330,528
   worst class after tree    +0.573 (lanes)     -0.980 (fe_valid)  +0.648
   channel B Metal5 nets     215 of 395         207 of 350         206 of 296
   channel A Metal5 nets     153 of 278         147 of 251         142 of 206
   channel C Metal5 nets      79 of 206          89 of 188          83 of 161
   north strip Metal3         87.0%              78.4%              75.0%
   lanes Metal3               74.5%              71.7%              70.9%

In all three the overflow lies only at the south mouth of the 30 um gap
between u_re0 and u_re1, where the router gives 8 to 18 vertical tracks a
gcell against usage up to 5 over. The channels' demand hardly changes with
their height (206 to 215 nets on Metal5 in channel B), so at 1.70 the
channels still keep 30% of their Metal5 tracks free. The front-end input
miss of the 1.61 outline does not come back in the other two (no
``fe_valid`` class under +0.6 ns), so it belongs to that placement's tree
stage, not to the outline's size.

One trial at global routing
---------------------------

To tell the gap's width from the supply shapes in it, the 1.61 outline ran
again with ``RE_GAP=60`` on the command line (u_re0 30 um further west, so
the gap between the RE macros is 60 um; ``make v5-global-route
V5_DIR=build/v5_gap60 RE_GAP=60``). Global routing then ended with no
overflow (tightest area 100% of what detailed routing can fill, at x 893 um,
y 706 um, east of the band; 0.0% of the die over 100%), 4,349,787 um of
wire, and the stage's repair left func slow at +0.906 ns of setup slack and
+0.219 ns of hold (+0.918 ns worst class after the tree on this placement).
The gap's width is the cause at this outline; whether the shapes in the gap
also count is left to the grid's derivation. This trial decides no setting:
the specification derives the RE macros' places with the rest.

Picture
-------

``2026-12-27-release-5.0-measure.png``: the placed design. The bank column
fills the west edge from 15 um above the core's south edge to 19 um below
its north edge; the RE macros sit on the north edge with their 30 um gap,
and the strap pair in that gap shows as the double line. No congestion map
picture was made.

Not yet measured
----------------

- The usage per gcell of each region from the router itself (only the
  guides' demand and the geometry's tracks are given here), and the
  congestion map picture.
- The router's vertical capacity under every strap pair (given only where
  it reported congestion).
- The specification's derivation of the outline, channel heights, band,
  macro places, blocked rows, grid, density, spare grid and pins from these
  figures is still to be written, with the fix for the gap between the RE
  macros and the grid that joins both sides of the west ring on purpose.
