Integration notes
=================

``baltrum_acq`` is a hard block of 2383.20 x 1515.78 um (sign-off runs of
commits 441e8e1 and ca465c2) that sits between the digital front end (west) and the OFDM
demodulator (east), with its register block on the modem's AHB-Lite fabric
(north) and its test ports on the south edge. Its signal pins are on Metal2,
Metal3 and Metal5, its supply pins are TopMetal1 straps, and TopMetal2 is
left to the modem top. Coordinates below are in um from the block's
south-west corner, and positions along an edge are pin centres.

Release 2.0
-----------

Release 2.0 is a new implementation of the block for the next base-layer
tape-out, with release 1.1's function, a designed pin plan and spare cells.
Its outline, supply straps, modes, constraints, port budgets, scan chain
lengths, resets, firmware rules and BIST sequence (release 1.1 parts) are
those given in the sections below. Its pins, clock insertion delays, views
and spares are its own, and this section gives them. Figures here come from
the sign-off runs of release 2.0's layout (commit ca465c2, run
2026-12-26-release-2.0) unless another source is named.

Take release 2.0's views as a whole, from ``make v2-views``
(``build/v2/views/``). Its abstract is new, since every signal pin has
moved, and its netlist, GDS, parasitics, timing models and constraint views
belong to that abstract alone. Do not mix them with release 1.0's or 1.1's
files.

.. include:: pin_table_v2.rst

Clocks of release 2.0
~~~~~~~~~~~~~~~~~~~~~

Release 2.0's trees have their own insertion delays. Each clock pin drives
one root buffer beside it. Balance your tree to these figures, read as the
table in section Clocks explains (sign-off's timer, functional mode):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion delay to balance (ns)
     - port registers off that mean, at most (ns)
   * - core_clk
     - slow, 1.08 V, 125 C
     - 1.819
     - 0.116
   * - core_clk
     - fast, 1.32 V, -40 C
     - 0.816
     - 0.053
   * - hclk
     - slow, 1.08 V, 125 C
     - 0.903
     - 0.026
   * - hclk
     - fast, 1.32 V, -40 C
     - 0.391
     - 0.029

The constraint views count the port budgets from
``g_lane[2].u_lane.prod_common_q[13]$_DFF_PP0_`` (core_clk, func),
``u_sorter.best_cell[11]$_DFFE_PP0P_`` (core_clk, shift and bist) and
``u_regs.best_score_q[6]$_DFFE_PN0P_`` (hclk). The static IR drop in the
block is 0.077% on VDD and 0.064% on VSS, and the block takes 43.2 mW at
the typical corner on the workload run, of which the spares take 85 nW of
leakage.

The pass-through's output registers (``dm_*``) also feed the decimator and
stand near it, 804 to 1,078 um from the east pins. The flow's timing of the
routed layout gives their worst path at the slow corner 3.08 ns of slack
against the 3.5 ns output budget, and sign-off's timing of every port
budget passes.

Spare cells
~~~~~~~~~~~

Release 2.0 carries 37 clusters of spare cells on a 250 um grid for
metal-only changes, all named ``spare_<column>_<row>_<role>``
(specification, section Release 2.0). Every input is tied low, every output
is open, and the scan flop of each cluster is held in reset on no chain.
The spares never switch, so they add only leakage, and your scan patterns
need not know them. The report below is generated from the final DEF.

.. include:: spare_report_v2.txt
   :literal:

Release 2.1
-----------

Release 2.1 is release 2.0 with ECO 2, made in metal only on release 2.0's
routed layout for parts whose base layers are already made. It adds the
revision ID[15:8] = 0x01 and the BIST result in STATUS[9:8] (interface
specification, section BIST result over the bus). Its base layers, pins,
pin order, outline, supply straps, modes and port budgets are release
2.0's. Figures here come from the build of commit d90d573 (final DEF sha256
6fc01c27…) and its sign-off (run 2026-12-26-release-2.1).

Take the views from ``make eco2-views`` (``build/eco2/views/``). Their
abstract LEF equals release 2.0's byte for byte, so a top that holds release
2.0's abstract keeps it, and its floorplan and routing stay. Replace all the
other views as a set: the GDS, the netlists, the Liberty views, the
parasitics, the constraint views and the scan chain list. Chain 8 holds 455
registers in release 2.1 (448 in release 2.0), since the seven new
registers are stitched into it; the other chains are unchanged.

The clock trees are release 2.0's, with seven more sinks on hclk leaves:
hclk's insertion delay at slow is 0.905 / 0.930 / 0.940 ns (min / mean /
max), 2 ps over release 2.0's, and core_clk's is within 1 ps of release 2.0's. Balance a top to
release 2.1's views, not to release 2.0's.

These are the Liberty arcs that moved from release 2.0's views by more than
10 ps (largest change at any point of the table that both views share).
The read data arcs move most, up to +0.863 ns at slow on ``ahb_hrdata[8]``
and ``[9]``, and ``hresetn``'s setup by +0.361 ns; every budget of the
specification still holds, which sign-off checks on the block.

.. include:: liberty_arcs_eco2.rst

Release 3.0
-----------

Release 3.0 is a new layout of release 2.1's function at lower power, for
the next base-layer revision (release 3.0 document). Its pins, pin order,
outline, macro placement, supply straps, modes and port budgets are release
2.0's, and ID[15:8] reads 0x02. Figures here come from the sign-off of
commit 17d2d0d's layout (run 2026-12-26-release-3.0).

Take the views from ``make v3-views`` (``build/v3/views/``) as a set. The
abstract's outline, pins, layers and obstructions are release 2.0's, so
your floorplan and routing stay, but the antenna figures of 78 pins differ:
run your antenna check on release 3.0's abstract. On 59 of them a figure
that your check adds to your wire grew (or a protecting gate area fell);
the pin-by-pin table, with the cells on each port net, follows this
section. The largest cumulative ratio that the block gives is on the
front-end inputs, 253.9 on ``fe_re[8]`` (release 2.0: 262.0 on
``fe_re[3]``). The scan chain list is
new (the chains are stitched afresh), and so are the GDS, the netlists, the
Liberty views, the parasitics and the constraint views.

Power on sign-off's workload run at typical is 36.16 mW (release 2.0:
43.21 mW). A reference acquisition (a live search of 16 frames, the NSSS
capture and the full sweep) takes 429.12 uJ (release 2.0: 898.75 uJ), and
the block draws 1.19 mW (release 2.0: 1.07 mW) between acquisitions with its clocks running.

The clock trees are new. The clock gates stand among their registers, and
the register groups add a second gate level, so the insertion delays grew.
Balance your tree to these, from sign-off's timer in the functional mode:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean register arrival, release 3.0 (ns)
     - release 2.0 (ns)
     - port registers off that mean, at most (ns)
   * - core_clk
     - slow, 1.08 V, 125 C
     - 2.323
     - 1.819
     - 0.194
   * - core_clk
     - typical, 1.20 V, 25 C
     - 1.449
     - 1.183
     - 0.152
   * - core_clk
     - fast, 1.32 V, -40 C
     - 0.952
     - 0.816
     - 0.132
   * - hclk
     - slow
     - 1.058
     - 0.903
     - 0.041
   * - hclk
     - typical
     - 0.681
     - 0.577
     - 0.035
   * - hclk
     - fast
     - 0.464
     - 0.391
     - 0.035

These are the Liberty arcs that moved from release 2.0's views by more than
10 ps (largest change at any point of the table that both views share), and
the arcs that only one view has. Nearly every arc moved, since the block was
placed and routed afresh. Every budget of the specification holds, which
sign-off checks on the block.

.. include:: liberty_arcs_v3.rst

The abstract's antenna figures that differ from release 2.0's, written by
``make v3-abstract-report`` from both releases' abstracts and final DEFs:

.. include:: abstract_antenna_v3.rst

The block's GDS carries no fill, in any release, and density is not
checked on the block: density is a check made on a filled design, so fill
and density are left to the top. The abstract obstructs Metal1 to TopMetal1
over the whole outline, so a fill step that reads only the abstract leaves
the block's area empty: fill it on the merged GDS, where the block's shapes
are seen, on Activ, GatPoly, Metal1 to Metal5 and the top metals, and check
density there. The block's sign-off ran without fill, so its timing views
hold no fill coupling.

Release 4.0
-----------

Release 4.0 is a new layout of release 3.0's function with core_clk at
130 MHz (7.692 ns), for the next base-layer revision (release 4.0
document). Its pins, pin order, outline, macro placement, supply straps and
modes are release 2.0's, hclk stays at 20.833 ns, every port budget keeps its
figure in ns, and ID[15:8] reads 0x03. Figures here come from the sign-off of commit 518863a's layout (run 2026-12-27-release-4.0).

Take the views from ``make v4-views`` (``build/v4/views/``) as a set. The
abstract's outline, pins, layers and obstructions are release 2.0's, so your
floorplan and routing stay, but run your antenna check on release 4.0's
abstract: the antenna figures of 66 pins differ from release
3.0's, and the table with the cells on each port net follows this section.
The scan chain list, the GDS, the netlists, the Liberty views, the
parasitics and the constraint views are new.

Run core_clk at up to 130 MHz. The pass-through latency is 5 cycles, as in
every release, and the NSSS interrupt comes 333,479 core cycles (2.57 ms at
130 MHz, against 333,477 cycles and 2.90 ms at 115 MHz, since the interrupt
crosses into hclk) from the acceptance of the last sample of the later NSSS
window to the hclk edge at which ``irq`` rises. The ports keep their
budgets in ns:

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - least slack inside (slow)
   * - ``fe_*`` inputs
     - 3.9 ns of input delay (core_clk)
     - +0.878 ns (``fe_valid`` into the front end's clock gate)
   * - ``dm_*`` outputs
     - 3.5 ns of output delay (core_clk)
     - +2.178 ns
   * - AHB inputs, ``hresetn``
     - 11.4 ns of input delay (hclk)
     - +5.225 ns
   * - AHB outputs, ``irq``
     - 10.4 ns of output delay (hclk)
     - +4.954 ns
   * - ``test_mode``, ``bist_mode``, ``bist_done``, ``bist_fail``
     - 4.3475 ns (core_clk)
     - held by case analysis in func; ``bist_done`` and ``bist_fail`` +1.431 ns in bist
   * - ``scan_en``, core chains (func and bist)
     - 2.17375 ns (core_clk)
     - +3.667 ns in, +3.364 ns out

Power on sign-off's workload run at typical and 130 MHz is 41.09 mW
(release 3.0: 36.16 mW at 115 MHz). A reference acquisition takes
405.07 uJ (release 3.0: 429.12 uJ), and the block draws 0.98 mW
between acquisitions with its clocks running at 130 MHz (release 3.0:
1.19 mW at 115 MHz). Idle is lower, and the search (1.70 mW against
1.84 mW) too, because release 4.0's clock trunks, the buffers above the
clock gates that toggle on every edge, came out with 72 buffers against
release 3.0's 122, not because of the rate; these figures belong to this
layout (release 4.0 record, section Search and idle at 130 MHz).

The clock trees are new. Balance your tree to these, from sign-off's timer
in the functional mode:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean register arrival, release 4.0 (ns)
     - release 3.0 (ns)
   * - core_clk
     - slow, 1.08 V, 125 C
     - 2.088
     - 2.323
   * - core_clk
     - typical, 1.20 V, 25 C
     - 1.307
     - 1.449
   * - core_clk
     - fast, 1.32 V, -40 C
     - 0.862
     - 0.952
   * - hclk
     - slow
     - 0.918
     - 1.058
   * - hclk
     - typical
     - 0.580
     - 0.681
   * - hclk
     - fast
     - 0.384
     - 0.464

Each synchronizer's first stage has at least 6.44 ns to resolve at
the slow corner into core_clk (130 MHz) and 19.41 ns into hclk
(``make v4-sync-mtbf``). The kit gives no metastability data, so the MTBF
below takes a time constant of 100 ps and a window of 100 ps, both larger
than a flop of this library should show, and data that change at half the
source clock's rate. Even so the least MTBF is 9.5e14 years, for the
core reset's synchronizer, and every other is longer:

.. code-block:: text

   first stage                              clock      slack ns  data MHz   MTBF years
   u_core_reset.stage1$_DFF_PN0_            core_clk      6.441      24.0     9.52e+14
   u_host_reset.stage1$_DFF_PN0_            core_clk      6.738      24.0     1.87e+16
   u_regs.u_sync_bist_done.stage1$_DFF_PN0_ hclk         19.536      65.0     7.08e+71
   u_regs.u_sync_bist_fail.stage1$_DFF_PN0_ hclk         19.484      65.0     4.23e+71
   u_regs.u_sync_core.stage1[0]$_DFF_PP0_   core_clk      6.728      24.0     1.68e+16
   u_regs.u_sync_core.stage1[1]$_DFF_PP0_   core_clk      6.717      24.0     1.51e+16
   u_regs.u_sync_status.stage1[0]$_DFF_PN0_ hclk         19.522      65.0     6.17e+71
   u_regs.u_sync_status.stage1[1]$_DFF_PN0_ hclk         19.523      65.0     6.23e+71
   u_regs.u_sync_status.stage1[2]$_DFF_PN0_ hclk         19.410      65.0        2e+71
   u_regs.u_sync_status.stage1[3]$_DFF_PN0_ hclk         19.453      65.0      3.1e+71
   u_regs.u_sync_status.stage1[4]$_DFF_PN0_ hclk         19.502      65.0     5.03e+71
   u_regs.u_sync_toggle.stage1[0]$_DFF_PN0_ hclk         19.437      65.0     2.63e+71
   u_regs.u_sync_toggle.stage1[1]$_DFF_PN0_ hclk         19.458      65.0     3.24e+71

These are the Liberty arcs that moved from release 3.0's views by more than
10 ps (largest change at any point of the table that both views share). Nearly
every arc moved, since the block was placed and routed afresh and core_clk's
period changed. Every budget of the specification holds, which sign-off
checks on the block.

.. include:: liberty_arcs_v4.rst

The abstract's antenna figures that differ from release 3.0's, written by
``make v4-abstract-report`` from both releases' abstracts and final DEFs:

.. include:: abstract_antenna_v4.rst

The block's GDS carries no fill, as in every release, and density is not
checked on the block. Fill the merged GDS and check density at the top.

Release 4.1
-----------

Release 4.1 is a new layout of release 4.0 with the mends of four faults
(release 4.1 document), for the next base-layer revision. Its pins, pin
order, outline, macro placement, supply straps, modes, clocks and port
budgets are release 4.0's, and ID[15:8] reads 0x04. Firmware runs
unchanged: every result and every bus cycle is release 4.0's in normal
operation. Figures here come from the sign-off of the final DEF with sha256
05be8ab2... (run 2026-12-27-release-4.1).

Take the views from ``make v41-views`` (``build/v41/views/``) as a set. The
abstract's outline, pins, layers and obstructions are release 2.0's, so
your floorplan and routing stay, but run your antenna check on release
4.1's abstract: the antenna figures of 84 pins differ from release 4.0's
(56 of them worse for a top). The GDS, netlists, scan chain list, Liberty
views, parasitics and constraint views are new.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - least slack inside (slow)
   * - ``fe_*`` inputs
     - 3.9 ns of input delay (core_clk)
     - +0.929 ns (``fe_valid`` into the front end's clock gate)
   * - ``dm_*`` outputs
     - 3.5 ns of output delay (core_clk)
     - +2.003 ns
   * - AHB inputs, ``hresetn``
     - 11.4 ns of input delay (hclk)
     - +5.070 ns
   * - AHB outputs, ``irq``
     - 10.4 ns of output delay (hclk)
     - +4.352 ns
   * - ``bist_done``, ``bist_fail``
     - 4.3475 ns (core_clk)
     - +1.869 ns in bist
   * - ``scan_en``, core chains (func and bist)
     - 2.17375 ns (core_clk)
     - +3.424 ns in, +3.561 ns out

Power on sign-off's workload run at typical and 130 MHz is 40.17 mW
(release 4.0: 41.09 mW): 6.61 mW of clock network against 7.45 mW, with the
other classes within 0.15 mW of release 4.0's. No phase power run was made
on release 4.1's layout, so its acquisition energy and its search and idle
power are not given.

The clock trees are new. Balance your tree to these, from sign-off's timer
in the functional mode:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean register arrival, release 4.1 (ns)
     - release 4.0 (ns)
   * - core_clk
     - slow, 1.08 V, 125 C
     - 1.891
     - 2.088
   * - core_clk
     - typical, 1.20 V, 25 C
     - 1.195
     - 1.307
   * - core_clk
     - fast, 1.32 V, -40 C
     - 0.804
     - 0.862
   * - hclk
     - slow
     - 1.268
     - 0.918
   * - hclk
     - typical
     - 0.793
     - 0.580
   * - hclk
     - fast
     - 0.515
     - 0.384

Each synchronizer's first stage has at least 6.51 ns to resolve at the slow
corner into core_clk and 19.48 ns into hclk (``make v41-sync-mtbf``), and
with release 4.0's assumed time constant and window the least MTBF is
1.9e15 years, for the core reset's synchronizer.

These are the Liberty arcs that moved from release 4.0's views by more than
10 ps. Most arcs moved, since the block was placed and routed afresh.

.. include:: liberty_arcs_v41.rst

The abstract's antenna figures that differ from release 4.0's, written by
``make v41-abstract-report``:

.. include:: abstract_antenna_v41.rst

Pins
----

Each pin of the routed layout (sign-off run of commit 441e8e1) is placed as
follows. Metal2 pins are 0.20 um wide and 0.72 um deep, and Metal3 and Metal5
pins 0.72 um deep and 0.20 um wide. The abstract gives every bit's exact
place.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position along the edge (um)
   * - west
     - Metal5
     - ``fe_im[11:0]``, ``fe_re[11:0]``, ``fe_valid``
     - y 787.50 to 889.56, bit 0 southmost, in the order listed
   * - east
     - Metal3
     - ``dm_im[11:0]``, ``dm_re[11:0]``
     - y 413.28 to 524.58, in no bit order
   * - east
     - Metal3
     - ``dm_valid``, ``dm_frame``
     - y 535.08 and 560.28
   * - north
     - Metal2
     - ``hresetn``
     - x 1216.32
   * - north
     - Metal2
     - ``ahb_hwdata[31:0]``
     - x 1218.72 to 1281.12, except bits 31 to 29 (810.72 to 815.52),
       1 (1408.32) and 28 (1489.92)
   * - north
     - Metal2
     - ``ahb_hrdata[31:0]``, ``ahb_haddr[11:0]``
     - x 1283.52 to 1386.72, the address within 1309.92 to 1343.52
   * - north
     - Metal2
     - ``ahb_hready``
     - x 1389.12
   * - north
     - Metal2
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``, ``ahb_hsize[0]`` to
       ``ahb_hsize[2]``, ``ahb_htrans[1]``, ``ahb_hwrite``, ``hclk``, ``irq``
     - x 1391.52 to 1415.52, in the order listed, with ``ahb_hwdata[1]``
       between ``ahb_htrans[1]`` and ``ahb_hwrite``
   * - north
     - Metal2
     - ``ahb_htrans[0]``
     - x 1492.32
   * - south
     - Metal2
     - ``core_clk``
     - x 1717.44
   * - south
     - Metal2
     - ``bist_done``, ``bist_fail``, ``bist_mode``, ``core_rst_n``,
       ``scan_en``, ``scan_out[0]`` to ``scan_out[8]``, ``test_mode``,
       ``scan_in[0]`` to ``scan_in[6]``
     - x 1727.52 to 1777.92, in the order listed, 2.4 um apart
   * - south
     - Metal2
     - ``scan_in[7]``, ``scan_in[8]``
     - x 2358.72 and 2361.12

Supplies
--------

The block's supply pins are vertical TopMetal1 straps that run over nearly
its full height. Your grid must join every one of them on TopMetal2 through
TopVia2. TopMetal2 is left entirely to you, and the block draws nothing on
TopMetal2 or TopVia2 (sign-off run of commit 441e8e1). The abstract
obstructs Metal1 to TopMetal1 over the whole block.

The straps of the routed layout (sign-off run of commit 441e8e1) are:

.. list-table::
   :header-rows: 1

   * - net
     - shapes on TopMetal1
     - width (um)
     - pitch (um)
     - x of the centres (um)
     - y (um)
   * - VSS
     - 23 straps
     - 4
     - 100.8
     - 70.56 to 2288.16
     - 6.68 to 1509.10
   * - VDD
     - 23 straps
     - 4
     - 100.8
     - 120.96 to 2338.56
     - 6.68 to 1509.10
   * - VDD
     - 2 ring sides
     - 5
     - 
     - 6.66 and 2376.54
     - 6.68 to 1509.10
   * - VSS
     - 2 ring sides
     - 5
     - 
     - 13.66 and 2369.54
     - 13.68 to 1502.10
   * - VSS
     - 1 piece between u_re0 and u_re1
     - 4
     - 
     - 1925.96
     - 1292.13 to 1493.32

The straps alternate VSS and VDD every 50.4 um, starting 50.4 um inside the
core edge at x 20.16 um.

The budget for static IR drop is 3% of 1.2 V on each rail, from the pads to
the cells. The block was held to that limit on its own, fed ideally at all
its TopMetal1 pin shapes, and uses a small part of it (sign-off run of
commit 441e8e1):

.. list-table::
   :header-rows: 1

   * - rail
     - budget
     - drop in the block
     - left to your grid
   * - VDD
     - 3% (36 mV)
     - 0.058% (0.699 mV)
     - 2.94% (35.30 mV)
   * - VSS
     - 3% (36 mV)
     - 0.056% (0.667 mV)
     - 2.94% (35.33 mV)

The block takes 43.7 mW at the typical corner on the workload run (sign-off
run of commit 441e8e1).

Clocks
------

``core_clk`` (8.695 ns, 115 MHz) and ``hclk`` (20.833 ns, 48 MHz) are
asynchronous to each other, and both run at 40 ns in scan shift (sign-off
configuration, sign-off run of commit 441e8e1). Each has its own buffered
tree inside the block. Drive ``fe_*`` and capture ``dm_*`` with registers
on the same tree as ``core_clk``, and connect the AHB-Lite signals to
registers on the fabric's ``hclk`` tree.

The port budgets below count from the mean clock arrival at the block's
registers. Your tree must therefore reach the block's clock pin earlier than
your own registers by this insertion delay:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion delay to balance (ns)
     - port registers off that mean, at most (ns)
     - register arrivals, clock report (ns)
   * - core_clk
     - slow, 1.08 V, 125 C
     - 1.944
     - 0.218
     - 1.921 to 2.237
   * - core_clk
     - fast, 1.32 V, -40 C
     - 0.852
     - 0.069
     - 0.769 to 0.915
   * - hclk
     - slow, 1.08 V, 125 C
     - 0.880
     - 0.012
     - 0.899 to 0.915
   * - hclk
     - fast, 1.32 V, -40 C
     - 0.367
     - 0.012
     - 0.358 to 0.374

All figures in this table come from the sign-off run of commit 441e8e1. The
first two columns of figures are the sign-off timer's, in the functional
mode, and the bist mode agrees with them within 1 ps. The shift mode gives
the same insertion delays, but it counts every scan register as a port
register, so ``core_clk``'s registers there lie up to 0.251 ns (slow) and
0.102 ns (fast) off the mean. The last
column is the flow's clock report, which takes the late arrival on the
flow's own parasitics, so its figures differ from the sign-off timer's by up
to 0.04 ns. The Liberty views count their arcs from the clock pins, so they
already contain the insertion delay.

Port budgets
------------

The block was closed against the budgets below (sign-off configuration,
sign-off run of commit 441e8e1). An input delay is the time that your logic
may take from its clock edge to the pin, and an output delay the time that
your logic needs from the pin to its clock edge. Every minimum delay is
0 ns. Every input was driven by ``sg13g2_buf_4`` and every output loaded
with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func and bist (ns)
     - shift (ns)
   * - ``fe_valid``, ``fe_re``, ``fe_im``
     - core_clk
     - input 3.9
     - input 3.9
   * - ``dm_valid``, ``dm_re``, ``dm_im``, ``dm_frame``
     - core_clk
     - output 3.5
     - output 3.5
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``, ``hresetn``
     - hclk
     - input 11.4
     - input 11.4
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - hclk
     - output 10.4
     - output 10.4
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - core_clk
     - input, output 2.174
     - input, output 10.0
   * - ``scan_in[8]``, ``scan_out[8]``
     - hclk
     - input, output 5.208
     - input, output 10.0
   * - ``bist_done``, ``bist_fail``
     - core_clk
     - output 4.348
     - output 20.0
   * - ``scan_en``
     - core_clk
     - held constant
     - input 10.0
   * - ``test_mode``, ``bist_mode``
     - static
     - held constant
     - held constant

Tie ``test_mode``, ``scan_en`` and ``bist_mode`` low in functional use.
``core_rst_n`` is asynchronous and has no budget at the port.

Resets
------

Both resets are active low and must be held low for at least 4 hclk cycles
(83.4 ns), as the interface specification requires (section Resets at the
interface).

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
   * - ``hresetn``
     - at any time
     - synchronously to ``hclk``, as AHB-Lite requires, within the input
       budget of 11.4 ns
   * - ``core_rst_n``
     - at any time
     - at any time, through a two-stage synchronizer on ``core_clk``

In ``test_mode`` both synchronizers are bypassed, so both reset pins then
reach the core registers directly.

Firmware
--------

After ``nsss_done``, the combination ``c`` of ``BEST_0`` gives the timing
candidate ``c // 3`` and the offset ``k = c mod 3 - 1``. The final CFO is
the NCO's value during the NSSS capture plus ``k * 240000 / 17`` Hz,
whichever candidate wins (specification, section NSSS capture and DFT). The
NCO's value is the step in force during the capture, normally the one that
``NSSS_START`` loaded, read as a signed 24-bit number and multiplied by
``1.92e6 / 2**24`` Hz. Do not start from the winning candidate's own coarse
estimate, because the two candidates' estimates can lie on opposite sides of
the wrap at +/-7.059 kHz.

The NSSS is sent only in subframe 9 of even frames, and the NPSS search does
not tell the parity. If no hypothesis stands out, capture again one frame
later.

Scan and BIST
-------------

For scan shift, hold ``test_mode`` and ``scan_en`` high and ``bist_mode``
low, and shift at 25 MHz (40 ns) on both clocks (specification, section
Modes). Every clock gate is then open. The chains of the routed layout
(sign-off run of commit 441e8e1) are:

.. list-table::
   :header-rows: 1

   * - chain
     - in
     - out
     - clock
     - length (flops)
   * - 0 to 7
     - ``scan_in[0]`` to ``scan_in[7]``
     - ``scan_out[0]`` to ``scan_out[7]``
     - core_clk
     - 650 each
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - hclk
     - 448

The SRAM BIST runs March C- on all eight macros at once, as the specification
gives it (section SRAM BIST). To run it:

1. Hold ``core_rst_n`` low, with ``test_mode`` and ``scan_en`` low and
   ``core_clk`` running at up to 115 MHz (specification, section Modes).
2. Raise ``bist_mode`` and release ``core_rst_n``. The BIST starts in the
   first cycle after the reset synchronizer releases.
3. Wait for ``bist_done``, which rises 10,247 ``core_clk`` cycles after
   the release and then holds (interface specification, section BIST).
4. Read ``bist_fail``. It is high if any read mismatched.
5. Lower ``bist_mode``. On release 1.1 parts a search or sweep can follow
   at once, and ``bist_done`` and ``bist_fail`` hold until the next core
   reset. On release 1.0 parts reset the core before any search or sweep,
   since lowering ``bist_mode`` alone leaves the memories on their BIST
   ports there, and a search would read wrong data.

The bus and the samples are not used in bist mode, and the memories'
contents are lost. Raising ``bist_mode`` on an idle core that is out of
reset also starts a BIST, which then reports that run alone. One BIST runs
after each core reset.

Hand-off views
--------------

``make views`` writes the views of the routed release 1.0 block into
``build/views/``, and ``make eco-views`` those of release 1.1, the block
after ECO 1, into ``build/eco/views/``. Take release 1.1's. Its abstract is
the same file as release 1.0's, byte for byte, so your floorplan and routing
of the top need not change, while its netlist, GDS, parasitics and timing
models carry the ECO's new gate. ``make check-views`` and
``make check-eco-views`` read each constraint view in a session of its own
and compare each Liberty view with the block's own timing at a few ports, at
both corners.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``baltrum_acq.gds``
     - layout, merged with the kit's cell and SRAM layouts
   * - ``baltrum_acq.lef``
     - abstract, with the TopMetal1 straps as supply pins
   * - ``baltrum_acq.v``
     - final netlist, with the scan chains
   * - ``baltrum_acq_pg.v``
     - the same netlist with supply pins and without fill cells
   * - ``baltrum_acq_scan_chains.txt``
     - each scan chain's ports, clock and length, and its registers in
       order from ``scan_in`` to ``scan_out``, marked where one holds the
       shifted bit inverted
   * - ``baltrum_acq_slow.lib``, ``baltrum_acq_fast.lib``
     - timing models of the functional mode at 1.08 V, 125 C and
       1.32 V, -40 C, each written in a session with that corner alone
       and without the neighbours' driving cells
   * - ``baltrum_acq_slow.spef``, ``baltrum_acq_fast.spef``
     - extracted parasitics at the same corners
   * - ``baltrum_acq_func.sdc``, ``baltrum_acq_shift.sdc``,
       ``baltrum_acq_bist.sdc``
     - constraints of each mode, written by the timer with every value
       resolved
   * - ``slices/baltrum_acq_slices.txt``
     - slice report of the routed block: slot, place and distance of every
       scripted register
   * - ``slices/slice_report.tcl``, ``slice_slots.tcl``, ``open.tcl``,
       ``settings.sh``
     - the script that writes the slice report and the settings it reads
   * - ``baltrum_acq_registers.csv``
     - register map, generated from the table in the interface
       specification, with the indexed registers written out and the ID
       reset at the built lane count
   * - ``SHA256SUMS``
     - checksums of the files above
   * - ``logs/``
     - logs of the sessions that wrote the views, and each constraint
       session's own record of its mode

The scan chain list is traced on the routed layout through the buffers and
inverter pairs that repair put into the chains, and its lengths and end
registers must agree with those of the stitching.

Constraint views
~~~~~~~~~~~~~~~~

Each mode's constraints are written by the timer in a session that has read
the routed block at both corners, with its parasitics, and then the mode's
own SDC. The views hold plain SDC commands with every value resolved, so
your timer reads them without the project's scripts, without the sign-off
command's procedures (``/opt/signoff/sdc.tcl``) and without any variable.
The project's own SDC files are not handed off, because they source that
file for their port budgets, and the views hold all of their constraints.

The port budgets count from the clock pin of one register of the block
(``-reference_pin``), the one nearest the mean clock arrival at both
corners in that mode:

.. list-table::
   :header-rows: 1

   * - clock
     - reference register
   * - core_clk
     - ``u_host_reset.stage2$_DFF_PN0_`` (func and shift),
       ``u_regs.u_sync_core.stage2[1]$_DFF_PP0_`` (bist)
   * - hclk
     - ``u_regs.best_score_q[111]$_DFFE_PN0P_``

The views therefore apply to the block's netlist (``baltrum_acq.v``) with
its parasitics, for example in a flat analysis of the top, and not to the
Liberty views. The driving cells name the slow standard-cell library
(``sg13g2_stdcell_slow_1p08V_125C``), so your session must have read that
library, even to time the fast corner. A session with the fast Liberty alone
stops at the first ``set_driving_cell``.

The timer merges the hold exceptions that share a clock, so the 18
exception commands of each mode come out as 15 in its view. The views of
this layout hold these constraints:

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - input delays
     - output delays
     - exceptions
     - commands in all
   * - func
     - 2
     - 180
     - 144
     - 15
     - 518
   * - shift
     - 2
     - 180
     - 144
     - 15
     - 517
   * - bist
     - 2
     - 180
     - 144
     - 15
     - 518

``make check-views`` reads each view with the view netlist and the Liberty
of both corners, in a session that refuses every ``source`` command. It
fails if the session stops or warns, if the view holds a command other than
an SDC constraint or defines a command of its own, or if the session holds
another number of clocks, input delays, output delays, exceptions or
commands than the session that wrote the view. That session's own record is
kept in ``logs/``. The table goes to ``build/views/check/check_sdc.txt``,
and ``make check-view-sdc`` runs this part alone.

Timing views
~~~~~~~~~~~~

The views are written from ``func.sdc``. A session with both corners gave
the fast view the slow corner's least clock period, so each corner has a
session of its own. The views carry their setup and hold checks derated by
the constraints' 5% OCV, and their delays without it, so a top that derates
its cells by the same 5% reads the times of a flat analysis. Each view also gives the least period of
``core_clk`` and ``hclk`` from the block's own paths.

The views leave out the constraints' exceptions that name an endpoint
(``-to``). ``hresetn`` therefore carries setup and hold checks to
``core_clk``, although the block's constraints bound it as a wire into the
core's reset synchronizer with no hold check. Give it the same exception at
the top.

``make check-views`` times the block with its parasitics and each view
inside a wrapper of the same ports, alike: without driving cells and
uncertainty, with the 5% derate and 10 fF on the outputs. It fails if a
figure differs by more than 10 ps or is missing on one side:

.. list-table::
   :header-rows: 1

   * - figure
     - ports
   * - setup and hold to ``core_clk``
     - ``fe_re[0]``
   * - clock to output, late and early, from ``core_clk``
     - ``dm_re[0]``
   * - clock to output, late and early, from ``hclk``
     - ``ahb_hrdata[0]``
   * - least period
     - ``core_clk``, ``hclk``

The views of this layout agree within 5.0 ps at these ports. Other
read-data bits come out up to 6.5 ps apart, and the view gives the least
period of ``hclk`` up to 8.5 ps longer than the block's own timer, on the
safe side. These set the tolerance. The block's least periods are read in
picoseconds, because the timer prints them to 0.01 of its unit. The table goes to
``build/views/check/check_views.txt``. To check views from another folder,
give ``CHECK_VIEW_DIR`` and ``VIEW_CHECK_DIR``.
