First routed layout
===================

The flow ran from the floorplan to the GDS on commit 54f99d8 (LANES 5),
at 4 threads, and the sign-off command then judged the result. Stages from
the clock tree to the GDS took about 6 minutes.

.. image:: 2026-12-25-routed.png
   :width: 600

Channels
--------

The first global route overflowed 3,766 tracks on 1,370 gcell edges. The
placer had put the bank selects and the adder inside channel B, under the
bank pins, and the buses from channels A and C ran along the column's west
side to reach them. Each change below was judged at global route:

.. list-table::
   :header-rows: 1

   * - change
     - congested gcells at global route
   * - none (80 um channels)
     - 911
   * - soft blockages over the channels, read-register input gates held in place
     - 983
   * - channels of 120 um, Metal3 cut 0.15 in the channels
     - 1,934
   * - channels of 160 um, Metal3 and Metal5 cut 0.05 in the channels and 40 um beyond
     - 457
   * - reset-net buffer chains removed, channels of 140, 200 and 110 um
     - 234
   * - u_dline 200 um east of the column, placement density 0.56
     - 90
   * - soft blockage 60 um past the column, Metal2 cut 0.55, Metal3 0.4
     - 60
   * - strip west of the column closed by routing capacity, not by obstruction
     - 65

The gcells that stay over lie at the channel mouths and are over by one or
two tracks. The detailed router resolved them with no violation, so the flow
lets up to 100 such gcells pass to it (``GRT_OVERFLOW_LIMIT``). Channels of
80 um, as first planned, cannot carry two read buses each, and the bank
selects have no place in the channel once the adder's logic is kept out of
it.

Timing
------

Timing-driven global placement had strung 6,472 buffers one after another
along the reset nets. After the clock tree the recovery path from the core
reset synchronizer ran through 40 of them and missed by 1.97 ns:

.. code-block:: text

   Endpoint: g_lane[1].u_lane.acc_im_q[17]$_DFFE_PP0P_ (recovery check)
     u_core_reset.stage2$_DFF_PN0_/Q   2.207
     rebuffer7165/X ... rebuffer7052/X  (38 buffers)

Detailed placement now removes them before its own repair, which builds a
tree by fanout. Setup after the tree went from -2.03 to +0.91 ns.

Figures of the routed layout (extracted, the flow's own timing):

.. code-block:: text

   finish: 0 router violations, 0 antenna nets, 0 wiring faults
   func_slow    setup wns   0.331 tns     0.000   hold wns   0.372 tns     0.000
   func_fast    setup wns   3.234 tns     0.000   hold wns   0.126 tns     0.000
   u_bins.u_bank4.u_macro/A_DIN[10]   10.57   10.24    0.33 (MET)
   registers 828, worst distance 0.00 um, faults 0

The worst setup path is the bin update into u_bank4, the bank farthest
from the adder. Hold repair added 125 cells at the clock tree and the
routed repair 417 more.

Sign-off
--------

Excerpts of the sign-off run on this layout:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  routing      6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   27 of 28 items passed
         fail port_buffers: 104 ports meet logic with no buffer or pad between
   FAIL  clocks       21 of 24 items passed
         fail slew/func/typ_1p20V_25C: 165.7 ps (at most 150),
         u_bins.u_bank2.rdata_q[46]$_DFFE_PP0P_/CLK; 1 of 5597 pins over

The port buffers were missing because detailed placement did not insert
them. The clock slew came from one leaf that the tree builder had formed of
read registers in channels A and B, 400 um apart around a bank. The next run
buffers every port and bounds a leaf cluster to 80 um.

The sign-off run took 47 minutes at 8 cores, 43 of them in the DRC decks:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2571 s
   PASS  lvs          12 of 12 items passed, 1175 s
   PASS  ir           2 of 2 items passed, 982 s
   PASS  power        4 of 4 items passed, 828 s
   PASS  gatesim      22 of 22 items passed, 983 s
   FAIL  rtl          7 of 8 items passed
         fail sync/hresetn: the design's JSON says "sync": true, but hresetn
         resets registers only asynchronously
   ERROR record       runs/signoff.csv has no row for baltrum_acq
   figures: cell_area_um2=8.9163e+05 power_mw=42.309 setup_slack_ns=0.34068
            hold_slack_ns=0.086504 wire_length_um=3.4051e+06
   SIGNOFF FAIL baltrum_acq (not signed off): 25 passed; failed: rtl, clocks,
   electrical, record; open: mutants

The design file had described ``hresetn`` as a synchronous reset; the RTL
uses it as an asynchronous one whose release the fabric times, and the file
now says so. The record of figures is written by a run with ``--record``.

Rerun on commit 44295a8
-----------------------

With the port buffers and the bounded clock clusters, the routed layout
passes the three checks that had failed or moved:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   figures: period_ns=8.695 setup_slack_ns=0.38291 hold_slack_ns=0.12591

Global route on this layout left 147 gcells a track or two over, against 65
on the first; the count moves with small changes to placement, and the
detailed router resolved both with no violation. Two fe_ nets broke the
antenna rule while repair could size their port buffers down to drive 1;
those buffers are now held at drive 8.

Placed timing of the final floorplan
------------------------------------

The taller column moves u_bank0 and u_bank4 farther from the adder. The
placed timing report of the final floorplan, before any timing repair, with
ideal clocks and 5% derates, reads:

.. code-block:: text

   worst slack max -1.640
   tns max -125.550
   u_bins.u_bank3.u_macro/A_DIN[22]   9.10   10.74   -1.64 (VIOLATED)
   u_bins.u_bank4.u_macro/A_DIN[22]   9.14   10.71   -1.58 (VIOLATED)

The flow repairs timing first at the clock tree, where setup is +0.91 ns,
and sign-off of the routed layout gives +0.383 ns. The placement stage alone
does not meet the -0.43 ns mark on this floorplan; with the first floorplan
of 80 um channels it read +0.669 ns.

Final layout
------------

The layout that was signed off last routes globally with no overflow, and
its flow stops on any. Its global route, placed timing and clock trees
(insertion delay and skew at slow and fast, each macro's early clock against
its plan, the worst slew per corner) are in
:doc:`2026-12-25-global-route`. The overflow limit of the flow above was
150, not 100 as written there, against 147 gcells measured.
