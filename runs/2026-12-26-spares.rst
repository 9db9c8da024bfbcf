Release 2.0 spare cells
=======================

Release 2.0 carries clusters of spare cells on a 250 um grid, so that a later
functional change can be made in metal only (specification, section Release
2.0, where the mix and the pitch are derived). This record gives the runs
that decided where the spares stand and at which stage they go in, and one
that decided the clock root that came with them.

Runs
----

Every run is release 2.0's flow from the stage that changed, with release
1.0's settings. Setup and hold are the flow's own, at the slow and fast
corners with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - result
   * - 1
     - b6fbd0a
     - 30 clusters inserted before global placement, within two rows and
       40 sites of each grid point
     - 0 overflow, setup +0.662 ns, hold +0.124 ns. Sign-off: 90 tie nets
       without parasitics and gate-level simulation stopped, since each tie
       net had its tie cell's name. The spare flops' clock pins were open
       (their type is clock, not signal), and the view check failed on
       hclk's least period (161 ps)
   * - 2
     - b8aab88
     - tie nets renamed, clock pins tied
     - 0 overflow, setup +0.745 ns, hold +0.128 ns; view check 28 of 28;
       floorplan check passes. The worst distance from a logic cell outside
       the blockages to a spare was 928 um, in the rows under channel C
   * - 3
     - working tree
     - each cluster at the free spot nearest its grid point within half a
       pitch: 39 clusters
     - 6 gcells of vertical overflow between u_re0 and u_re1, where a
       cluster stood among the lane accumulators
   * - 4
     - working tree
     - each slice's rows kept clear: 37 clusters
     - 3 gcells of vertical overflow in the strip west of the column at
       channel A, carrying read data of u_bank0 and u_bank1 to bank-select
       gates that global placement had put in channel B
   * - 5
     - 38bd065
     - spares inserted after global placement, before detailed placement
     - 0 overflow, setup +0.515 ns, hold +0.126 ns. Full sign-off of this
       layout: 30 checks pass, ``record`` fails (no row yet). The view
       check failed on hclk's least period (151 ps at slow, 118 ps at fast)
   * - 6
     - 84cfe9a
     - one root buffer on each clock pin that drives several tree buffers
     - 0 overflow, setup +0.545 ns, hold +0.115 ns; view check 28 of 28
       (hclk 7.8 ps at slow, 5.4 ps at fast)

Run 4's overflow is the strip's old weakness (run 2026-12-25-global-route),
woken by the placement that the fixed clusters perturbed. Inserted after
global placement, the spares leave the placement as it is, and the
legalizer moves only the cells under each cluster. The stage is still ahead
of detailed placement, the tree and repair, so CI's flow reaches it.

The view check's failure in runs 1 and 5 came with a tree whose hclk pin
drove two branch buffers (and the bus's clock gate) directly, while release
1.0's hclk pin drives one root buffer. On run 5's layout with estimated
parasitics, the block's least hclk period was 5.725 ns and the view's
5.876 ns. With ideal clocks the two agreed within 0.2 ps, and with one
buffer inserted on the pin within 8 ps. Run 2's check passed, but its tree
was not kept, so its root was not looked at. The flow now gives every clock pin that drives more
than one tree buffer one root buffer beside the pin (``flow/clock_root.tcl``).

Spare report
------------

``make spare-report`` on the final DEF of run 6:

.. code-block:: text

   Clusters: 37, each of 13 cells

   master              cells  worst (um)  99% (um)  worst outside blockages (um)
   sg13g2_and2_1          37       981.7     588.1                         353.2
   sg13g2_buf_4           37       995.8     599.1                         339.1
   sg13g2_inv_1           74       974.5     581.9                         359.0
   sg13g2_mux2_1          37       991.5     596.3                         343.4
   sg13g2_nand2_1         37       977.6     584.6                         357.3
   sg13g2_nor2_1          37       979.5     586.3                         355.4
   sg13g2_or2_1           37       984.1     590.3                         350.8
   sg13g2_sdfrbp_1        37      1006.9     606.5                         328.0
   sg13g2_tielo          111       972.8     576.3                         316.0
   sg13g2_xor2_1          37       987.2     592.8                         347.7

   cells as sign-off counts them (no fill, decap, macro)   62700
     of which spares                                        481
   cells without the spares                               62219

The worst distances over all logic cells (about 1,000 um) belong to the
slice registers and their gates in the bank channels, where no spare may
stand. Over the cells outside every placement blockage the worst is 316 to
359 um, against the 256 um that the pitch was derived for: the grid points on
the column and among the lane accumulators under u_re0 have no free spot
within half a pitch, which leaves larger gaps beside them.

Checks of the spares
--------------------

The floorplan check on the placed and the final DEF counts 37 clusters, 481
cells, 777 tied inputs and 407 open outputs, and finds every cluster of the
same mix, every input on a tie net of its own cluster with at most 8 loads,
and every output open. Scratch copies of the placed DEF were seen to fail
it, once each: a spare input moved onto a functional net, a spare output
connected, a tie net with 9 loads, an XNOR2 in place of one cluster's XOR2,
and a wrong prefix (which also leaves 30 spare flops on no chain).

The spares never switch: every input is tied low, so they add only leakage
to the power figure (sign-off's ``power``, run 2026-12-26-release-2.0).

Not checked
-----------

No metal-only change has been made with the spares, so the 256 um design
distance and the delay it stands for are a derivation, not a measured
change.

.. figure:: 2026-12-26-spare-cluster.png
   :width: 600

   Cluster ``spare_5_2_`` in the final layout of run 6 (``make`` target
   ``build/v2/spare_picture.stamp``), with its cells and tie nets
   highlighted among the placed cells.
