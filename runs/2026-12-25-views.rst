Hand-off views
==============

``make views`` and ``make check-views`` ran on commit 44d489a against the
routed build of commit a6b6789 (LANES 5), at 4 threads. Every layout stage
was up to date, so the views were written from the signed-off layout
unchanged. ``make views`` took 17 s, of which the slow Liberty view took 6 s
and the fast one 5 s, each in a session of its own. ``make check-views``
took 7 s and passed all 28 figures.

.. code-block:: text

   views: slow Liberty in 6 s
   views: fast Liberty in 5 s
   scan chains: 9 chains written to build/views/baltrum_acq_scan_chains.txt
   registers 828, worst distance 0.00 um, faults 0
   register map: 22 registers written to build/views/baltrum_acq_registers.csv
   slow   clock_to_output_max  ahb_hrdata[0]  rise    5.1082    5.1126     4.46
   slow   minimum_period       core_clk       -       8.3200    8.3241     4.14
   check views: tolerance 10 ps
   28 passed, 0 failed

Driving cells and corners
-------------------------

The views had been written with all three modes loaded, and the fast view
took its nominal temperature from the SRAMs' library (-55 C). Each view is
now written from ``func.sdc`` alone, read without ``set_driving_cell``, and
the fast view states -40 C. Its tables are unchanged.

With the driving cells left in, the timer wrote both views byte for byte as
without them, although the clock network delay to ``dm_re[0]`` in that
session grew from 1.987 to 2.072 ns. Its model starts every arc at the port,
so the check cannot fail on such a view here. It does fail on the two kinds
of bad view that could be made:

- A fast view written in a session with both corners loaded carries the slow
  corner's least clock periods. Its port arcs are right.
- OpenROAD's model of the slow corner, written with the driving cells, adds
  the clock ports' drivers to every clock-to-output arc, 76 to 84 ps from
  ``core_clk`` and 169 to 186 ps from ``hclk``. Its model differs from the
  block by 44 to 1,995 ps even without them, most on the early arcs of
  ``ahb_hrdata[0]``, and it gives no least period.

.. list-table::
   :header-rows: 1

   * - views checked
     - largest difference (ps)
     - result
   * - ``make views``
     - 4.6 (``ahb_hrdata[0]``, late, slow)
     - 28 passed, 0 failed
   * - driving cells in, same timer
     - 4.6 (files identical)
     - 28 passed, 0 failed
   * - fast view from a session with both corners
     - 4,834 (least period of ``core_clk``)
     - 26 passed, 2 failed
   * - OpenROAD, slow, driving cells in
     - 2,163 (``ahb_hrdata[0]``, early, fall)
     - 14 passed, 14 failed
   * - OpenROAD, slow, driving cells out
     - 1,995 (``ahb_hrdata[0]``, early, fall)
     - 14 passed, 14 failed

.. code-block:: text

   fast   minimum_period       core_clk       -       3.4900    8.3241  4834.14  FAIL
   fast   minimum_period       hclk           -       2.5800    5.9166  3336.59  FAIL
   26 passed, 2 failed

   slow   clock_to_output_max  dm_re[0]       rise    3.4518    3.5912   139.34  FAIL
   FAIL: slow minimum_period core_clk - is measured on one side only
   14 passed, 14 failed

Tolerance
---------

Over 220 figures, 110 at each corner (four ``fe_re`` bits, every ``dm_re``
bit, eleven ``ahb_hrdata`` bits and the two least periods), the good views
came within 6.5 ps of the block. The largest differences are on the late read-data paths at the slow
corner, which are about 5 ns long. The block's least period is printed to
0.01 ns. The tolerance is therefore 10 ps, well under the 76 ps and more that
the drivers put into OpenROAD's model, and the nanoseconds of a wrong corner.

The scan chain list was seen to stop on a stitching report with one length
changed (chain 3 traced as 650 registers, stitched as 649), and the register
map on a table with two registers at one offset. The list, traced on the
layout database, names the same 5,648 registers in the same order as the
scan capture's own tracer on the final netlist (``scan_chain_order.py``),
and no register of this layout holds its bit inverted. It was written again
into ``build/views`` at commit 3235b52, when the inverted column was added.

Resolved constraints
--------------------

The views had held copies of the project's SDC files, and ``common.sdc``
sources the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, so the
modem top could not read them alone. ``make views`` now writes one SDC per
mode with the timer's ``write_sdc``, in a session that reads the final
layout at both corners, its parasitics and then the mode's SDC, and the
copies are gone. It ran at commit 06dbc9d against the routed build of commit
546c87c (LANES 5) with the constraints of 06dbc9d, and took 22 s and 29 s in
two runs, about 3 s of it for each constraint session. Both reference
registers lie within 3 ps of their clock's mean arrival at both corners
(core_clk 1.9855 ns against 1.9840 ns and hclk 0.8620 ns against 0.8590 ns,
slow). The register chosen changes with the corners loaded and with reading
the parasitics before or after the SDC, so a sign-off session with other
corners can pick another one.

``make check-views`` read each view in a fresh session that refuses
``source`` and passed, and the fresh session wrote each view back
unchanged. It failed on three bad views: func with the hold false path of
``core_rst_n`` removed, shift with one input delay given as
``{*}[at_mean_arrival hclk]``, and the project's own ``bist.sdc`` with
``common.sdc`` beside it. The Liberty check passed all 28 figures as
before.

.. list-table::
   :header-rows: 1

   * - views checked
     - result
   * - ``make views``
     - func, shift and bist passed (2 clocks, 182 input delays, 144 output
       delays, 13 exceptions)
   * - func without one false path
     - failed, 12 exceptions against 13
   * - shift with ``at_mean_arrival``
     - failed, the session stopped on the unknown command
   * - the project's ``bist.sdc``
     - failed, three commands that are no constraints, and the session
       stopped at the ``source`` of ``common.sdc``

.. code-block:: text

   func   exceptions          13     12  FAIL
   FAIL: func: exceptions 13 in the writing session, 12 after a fresh read
   FAIL: build/views-bad/baltrum_acq_bist.sdc holds a command that is no SDC constraint: source [file join [file dirname [info script]] common.sdc]
   FAIL: build/views-bad/check/sdc/read_bist.log: Error: baltrum_acq_bist.sdc, 12 read view sdc: the view sources build/views-bad/common.sdc
   check view sdc: bist failed

The views were read only by the flow's own timer, not by the sign-off timer
or a top, and the check compares counts, not values. A session with the
fast Liberty alone stops at the first driving cell, which names the slow
library, and the integration notes say so.

Least period of hclk
--------------------

On the newest routed build, checked at commit f06701f, ``make check-views`` failed on the
least period of ``hclk`` at the slow corner, 6.7200 ns for the block
against 6.7323 ns in the view. The block's figure was the timer's report,
which prints two decimals of its unit. Read in picoseconds, the same
report gives 6723.82 ps, so 3.8 ps of the 12.3 ps were rounding. The check
now reads the block's least periods in picoseconds, and the view's figures
are unchanged.

The rest is the view's own. In the session that writes it, the timer's
least period of ``hclk`` is 6723.82 ps and the model's 6732.30 ps. Taking
the nine worst endpoints out one by one moves both alike and leaves the
model 8.47 to 8.48 ps longer each time, so the model keeps the block's
paths. The gap does not move with the uncertainty, the data-path derate or
the clock port's slew. It is 4.4 ps without derates and grows with the
derate on the clock paths (8.5 ps at 5%, 12.5 ps at 10%). ``core_clk``
agrees to 0.01 ps. The view is therefore long on the safe side, and the
10 ps tolerance now covers this gap in place of the rounding.

.. list-table::
   :header-rows: 1

   * - views checked
     - largest difference (ps)
     - result
   * - ``make views``, block period rounded
     - 12.3 (least period of ``hclk``, slow)
     - 27 passed, 1 failed
   * - ``make views``, block period in ps
     - 8.5 (least period of ``hclk``, slow)
     - 28 passed, 0 failed
   * - fast view from a session with both corners
     - 4,820 (least period of ``core_clk``)
     - 26 passed, 2 failed
   * - OpenROAD, slow, driving cells in
     - 2,219 (``ahb_hrdata[0]``, early, fall)
     - 15 passed, 13 failed
   * - OpenROAD, slow, driving cells out
     - 2,049 (``ahb_hrdata[0]``, early, fall)
     - 20 passed, 8 failed

.. code-block:: text

   slow   minimum_period       hclk           -       6.7238    6.7323     8.48
   fast   minimum_period       hclk           -       2.8087    2.8153     6.63
   28 passed, 0 failed

The cause of the model's extra clock-path time inside the writer was not
found, and only 1.5 ps of the tolerance are left over it at the slow
corner.

Open
----

- The check covers three ports and the two least periods. Other ports, the
  abstract, the GDS and the parasitics were not compared, only copied.
- The block side and the wrapper side are timed by the same timer that
  writes the views.
- ``hresetn`` has setup and hold arcs to ``core_clk`` in the views, because
  they leave out the exceptions with ``-to``. The integration notes say so.
- No view of the shift or BIST mode is written, and no top has read these
  views yet.
