First placement
===============

The flow ran from the floorplan to detailed placement on the netlist of
commit 11e5196 (LANES 5, 55,034 cells), at 4 threads, in 22 s.

.. image:: 2026-12-25-placement.png
   :width: 600

Outline and placement
---------------------

The outline follows from the synthesis at 53% utilization with every flop at
its scan-flop area: 819,411 um2 of cells and 1,006,218 um2 of macros give a
core of 2342.88 x 1470.42 um (1.59:1). The bank column is 1202.4 um tall
with three 79.38 um channels, centred vertically.

.. code-block:: text

   Design area 1863337 um^2 54% utilization.
   [INFO GPL-1019] Final overflow: 0.0994
   slices: 828 registers, worst distance 0.00 um, 0 faults

Timing at the slow corner, with 5% derates and ideal clocks:

.. code-block:: text

   worst slack max 0.669
   tns max 0.000
   worst slack min -0.565
   g_lane[1].u_lane.prod_common_q[27]$_DFF_PP0_/D  8.07  7.40  0.67 (MET)
   u_frontend.sum_im[12]$_DFFE_PP0P_/D             8.06  7.36  0.70 (MET)
   u_npss.acc[32]$_DFFE_PP0P_/D                    8.07  7.33  0.73 (MET)

Setup is met with 0.67 ns to spare, well inside the target of -0.43 ns at
this stage. Hold is not judged before the clock tree.

Checks that failed and what followed
------------------------------------

1. The constraint check of every mode first found 18 supply pins on no net:
   the scan-out buffers that stitching adds, and the repair buffers of
   detailed placement, were created after the grid's global connection.
   Both stages now run ``global_connect`` after adding cells.
2. The early sign-off run could not read the placed DEF
   (``cannot find VIA GENERATE rule ... viaTop1Array``), because the flow
   used the kit's technology LEF and sign-off reads the layout platform's.
   The flow now reads the platform's technology and cell views.
3. The early run then failed 12 of 30 ``sdc`` items: no budget was given for
   ``hresetn``, the scan and BIST ports, the functional ports in the shift
   mode, or the drivers and loads. The sign-off configuration now states them
   (doc/interface.rst gives the same figures), and the rerun passes 30 of 30,
   with ``constrained`` and ``exceptions`` passing in all three modes.
4. In the functional mode, case analysis switches off the scan data inputs,
   the BIST controller and the observation registers, so ``check_setup``
   lists 687 unconstrained endpoints there. The flow's check now fails only
   on an endpoint that no mode times. Run on the functional log alone, it
   reports 738 findings, which shows that it fails on such a case. A test SDC
   with an unknown port and cell, checked as a fourth mode, made it fail on
   ``STA-0366``, ``STA-0349`` and ``STA-0471``.

Not yet run: clock tree, routing, parasitics and every sign-off check after
placement.
