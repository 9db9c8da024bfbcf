Release 4.0: release 3.0's sources at 130 MHz
==============================================

Release 3.0's sources, with only the revision patch (``speed/v4_rtl.patch``),
were synthesized with the 130 MHz constraints (``constraints/v4/func.sdc``,
core_clk 7.692 ns) and laid out with release 3.0's stages and settings on
release 3.0's floorplan (``make v4-place v4-cts`` of commit 046edf2, 4
threads). The endpoints with less than 0.5 ns of setup slack at func_slow were
then grouped by unit and path class (``make v4-path-classes``): at the
timing-driven global placement with placement parasitics and ideal clocks,
and after the clock tree and its repair with global-route parasitics. Release
3.0's own layout was grouped at the same stage with its own 8.695 ns
constraints, for comparison.

Synthesis
---------

Built for 7.692 ns, synthesis gives nearly the same netlist as for 8.695 ns.
The adders and multipliers come out faster for the same area.

.. list-table::
   :header-rows: 1

   * - synthesis
     - release 3.0, 8.695 ns
     - release 4.0 sources, 7.692 ns
   * - cells (buffers)
     - 53,288
     - 53,664 (3,303)
   * - standard-cell area
     - 725,184 um2
     - 726,071 um2
   * - worst slack before any repair (synthesis's own estimate)
     - -1.151 ns
     - -1.386 ns (lane 4 ``prod_imag_q``)

Placement
---------

At the timing-driven global placement, one endpoint fails, by 3 ps: a lane
accumulator's reset, through the 64-cell buffer string that global placement
builds on the reset net and that the detailed placement stage removes
before its repair. No datapath class fails.

.. code-block:: text

   481 endpoints in 25 classes
   unit                 endpoints   worst  median depth wire um  class (launch -> capture)
   g_lane[*].u_lane            26  -0.003   0.188    64    1023  u_core_reset.stage2 -> g_lane[*].u_lane.acc_re_q[*]
   u_bins                      64   0.014   0.108     2      62  u_bins.u_bank3.u_macro/A_DOUT[*] -> u_bins.u_bank3.rdata_q[*]
   u_nsss                      32   0.193   0.225     1      44  u_nsss.u_re0.u_macro/A_DOUT[*] -> u_nsss.u_re0.rdata_q[*]
   u_npss                       3   0.238   0.351    36     467  u_npss.product[*] -> u_npss.acc[*]
   g_lane[*].u_lane             1   0.457   0.457    31     583  g_lane[*].u_lane.ref_difference_q[*] -> g_lane[*].u_lane.prod_imag_q[*]

The clock columns of the table mean nothing before the tree is built, so
they are left out here.

After the clock tree
--------------------

After the tree and its repair, with global-route parasitics, no endpoint
fails at func_slow (worst +0.039 ns). The table gives the worst endpoint of
each class: its logic depth in cells after the launch register, the
Manhattan wire from each driver to the next pin on the path, the skew
(capture clock latency less launch clock latency), the OCV share (what the
5% derates add to the launch clock, the data and the capture clock, before
the common-path credit, which this timer does not report) and the data time
from the launch clock pin.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints under 0.5 ns
     - slack at 7.692 ns
     - depth, wire
     - skew, OCV, data (ns)
     - release 3.0 at 8.695 ns (slack, depth, wire, data)
   * - bank read, ``u_bank3.u_macro/A_DOUT`` to ``u_bank3.rdata_q`` (five banks)
     - 320
     - +0.039 to +0.097
     - 2, 62 um
     - +0.190, 0.400, 6.018
     - +1.023 to +1.040, 2, 61 um, 5.95
   * - RE read, ``u_re0`` and ``u_re1`` to their ``rdata_q``
     - 64
     - +0.171, +0.207
     - 1, 55 um
     - +0.110, 0.392, 5.829
     - +1.116, +1.127
   * - bin update, ``u_bank3.rdata_q`` to ``u_bank4.u_macro/A_DIN``
     - 2
     - +0.283
     - 22, 2,786 um
     - -0.476, 0.407, 6.219
     - +1.160 (``u_bank4`` to itself), 30, 2,776 um, 5.98
   * - front end, ``trig_sin`` to ``sum_re``
     - 6
     - +0.308
     - 37, 785 um
     - -0.129, 0.386, 5.403
     - +0.660 (``trig_cos`` to ``sum_im``), 35, 752 um, 5.84
   * - NPSS, ``stage`` to ``product``
     - 6
     - +0.330
     - 27 to 36, 646 um
     - -0.147, 0.386, 5.340
     - +0.755, 30, 886 um, 5.86
   * - lane multiplier, ``ref_difference_q`` to ``prod_imag_q``
     - 5
     - +0.346
     - 33, 619 um
     - -0.188, 0.384, 5.313
     - +0.690, 38, 653 um, 5.80
   * - DFT products, ``u_re0.rdata_q`` to ``prod_rs_q``, ``prod_rc_q``, ``prod_is_q``
     - 9
     - +0.348
     - 29, 1,389 um
     - -0.049, 0.389, 5.401
     - +0.740 to +0.796, 30 to 31, 1,449 to 1,703 um, 5.75 to 5.79
   * - lane accumulator, NSSS accumulator, lane reference
     - 11
     - +0.369 to +0.469
     - 31 to 37
     - about -0.14, 0.38, 5.2
     - +0.72 to +0.96

Findings
--------

- The estimates of about -0.55 ns on the DFT products and -0.47 ns on the
  lane multiplier scaled release 3.0's sign-off slack, whose paths were
  built for 8.695 ns. Built for 7.692 ns, the lane multiplier's data time
  falls from 5.80 to 5.31 ns (38 to 33 cells) and the DFT products' from
  5.79 to 5.40 ns, so both close with about +0.35 ns after the tree.
- The tightest class at 130 MHz is the macro read into its capture register:
  two cells and about 60 um of wire, so the read time itself (about 5.7 ns
  with the clock) sets it. Its slack moved by the full 1.0 ns of the period.
- The bin update keeps +0.283 ns after the tree, the slack that a later
  capture clock on a bank's read registers could be paid from.
- Each path carries about 0.38 to 0.41 ns of OCV before the common-path
  credit. The tree's latency is 0.53 to 2.15 ns (release 3.0's: 0.65 to 2.36
  ns), with 1,242 clock buffers against 1,365.
- Global routing of this layout left two vertical gcells one and two tracks
  over at x 1922 to 1930 um, y 1296 um. Two TopMetal1 straps stand 9.4 um apart
  there (x 1926 and 1935 um, y 1292 to 1493 um), and their via stacks at every
  rail leave the gcell column 6 of its vertical tracks. Release 3.0's
  placement stayed just under it.

The specification's section Release 4.0 derives the changes from this list.

The table script fails with exit 1 on a table with a figure that is not a
number (``line 3 has a figure that is not a number``) and on one with
missing columns, as seen once on two planted copies.

Not covered
-----------

- Hold and the other modes were not grouped: after the tree's repair, hold
  is +0.100 ns at fast and bist_slow equals func_slow.
- The grouping reads the layout tool's own global route and parasitics, not
  sign-off's extraction.
