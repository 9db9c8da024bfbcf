ECO 1: the memories leave BIST when bist_mode falls
===================================================

Release 1.0 keeps the macros' BIST enable high after a BIST when
``bist_mode`` falls with no core reset. ``acq_bist`` registers ``bist_mode``
as ``bist_en`` on its gated clock, and that clock gate shuts once
``bist_done`` is high, so the register never sees ``bist_mode`` fall. A
search that follows reads through the BIST ports and returns wrong results
(``runs/2026-12-26-eco1-bench.rst`` shows the failure on the release's RTL
and final netlist).

The fix (``eco/eco1_rtl.patch``) keeps the register and the BIST sequence
as they are and ANDs the register with ``bist_mode`` on its way to the
memories: ``bist_mem_en = bist_en & bist_mode``. It is one gate on the
routed block, where any change to the register's clock or enable would
also have changed the clock gate and its enable logic. ``bist_done`` and
``bist_fail`` keep their values, since the controller's clock stays shut.
The specification states the new behaviour for release 1.1 parts and keeps
the reset rule for release 1.0 parts (interface specification, section BIST).

How the ECO is made
-------------------

``make eco`` runs these stages in ``build/eco``, each redone only when the
content of its inputs changes:

1. ``sources``: copies ``rtl/`` and ``tb/`` and applies ``eco/eco1_rtl.patch``
   and ``eco/eco1_tb.patch``.
2. Synthesis of the patched copy with the release's script and settings,
   into ``build/eco/synth``. This netlist is the ECO's equivalence reference
   (``files.synth``). The optimizer restructures the whole netlist when any
   part of the RTL changes (55,092 cells against the release's 55,034), so
   the change cannot be read off the two netlists gate by gate.
3. ``eco_diff``: ``scripts/eco_diff.py`` gives both synthesized netlists and
   the release's final netlist the same random values at every input,
   register output and macro output (256 patterns) and compares every sink
   pin (register and macro inputs, outputs). 47 of 19,088 sink pins change
   function, all of them BIST pins of the eight macros and read or check
   registers in the memory wrappers. Three new gates in the fan-in of those
   pins read only signals that the release already has. The script tries
   each, widest reach first, in place of one of its inputs at that input's
   loads, in both polarities. The first is a NAND2 of the BIST enable
   register and ``bist_mode``, and its inverse in place of the register's
   output makes all 47 sink pins agree, so the change is one AND2 between
   the register and its loads, and the other two are not needed. The script then finds the same nets in the release's final
   netlist by their values, and writes the layout commands below. Applied
   to the final netlist in memory, they match the patched netlist at all
   19,079 compared sink pins.
4. ``eco``: ``flow/eco1.tcl`` reads the release's ``build/pnr/final.odb``,
   runs the commands, puts the new cell into the nearest run of filler beside
   the BIST controller's clock gate, removes the wires of the touched nets,
   routes them by incremental global routing and the detailed router, and
   times the paths through the new cell in every mode and corner.
5. ``final``: ``flow/finish.tcl``, as in the release, fills the gap, checks
   wiring, antennas and the router's rules, and writes the DEF, the netlists
   and the SPEF of both corners. ``gds`` streams the layout.

.. code-block:: text

   # insert eco1_cell1 between u_bist.bist_en$_DFF_PP0_/Q and the loads of u_bist.bist_en
   make_net eco1_net1
   disconnect_pin {u_bist.bist_en} {u_bist.bist_en$_DFF_PP0_/Q}
   connect_pin eco1_net1 {u_bist.bist_en$_DFF_PP0_/Q}
   make_instance eco1_cell1 sg13g2_and2_1
   connect_pin {u_bist.bist_en} {eco1_cell1/X}
   connect_pin {_001971_} {eco1_cell1/A}
   connect_pin eco1_net1 {eco1_cell1/B}
   disconnect_pin {net14664} {u_bist.bist_done$_DFFE_PP0P_/SCD}
   connect_pin eco1_net1 {u_bist.bist_done$_DFFE_PP0P_/SCD}

Two choices in the commands need a word:

- The scan chain runs from the enable register into ``u_bist.bist_done``'s
  scan input through the buffered enable net ``net14664``. That scan input
  moves to the register's own output, since behind the new gate it would
  read 0 during shift.
- The gate's second input is ``_001971_``, the test enable of the BIST
  controller's clock gate (``scan_en | bist_mode``), which equals
  ``bist_mode`` whenever ``scan_en`` is low. The script holds ``scan_en``
  low when it pairs nets and takes a port's own net only where no inner net
  serves. On the ``bist_mode`` port net itself the new gate would change
  that pin's antenna figures in the abstract, which must stay equal to the
  release's (a first run did exactly that). So while the chains shift, the
  memory enable follows the register, as in release 1.0. In every other
  case it is the patched RTL's function, which the sign-off ``equiv`` and
  ``rtl`` checks prove and test with ``scan_en`` held low.

The block has no spare cells, so the ECO changes the base layers: one new
standard cell in place of filler, and new wires on the four touched nets.

.. code-block:: text

   eco: eco1_cell1 placed at (1752.96, 226.80) R0, 3.84 um from u_bist.u_cg.u_cell, in place of FILLER_54_3609, FILLER_54_3613
   eco: 4 nets to route: eco1_net1, u_bist.bist_en, _001971_, net14664
   eco: 0 router violations, report build/eco/eco.drc.rpt
   eco: paths through the new cells, worst 1.671639 ns setup and 0.550240 ns hold

.. image:: 2026-12-26-eco1-area.png
   :width: 480
   :alt: the changed area

The picture shows 60 um around the new cell (green) with the four touched
nets highlighted and the other wires hidden.

Changes
-------

.. list-table::
   :header-rows: 1

   * - figure
     - goal, derived from the change
     - measured (sign-off ``frozen``)
   * - cells added
     - 1, the AND2
     - 1
   * - cells removed
     - 0
     - 0
   * - cells resized
     - (no goal)
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 4: the register's new output net, the enable net that the gate now
       drives, the gate test enable that gains the gate's input, and the
       buffered enable net that gives up the scan input
     - 4

The two filler cells that the gate displaced, and the filler that closes the
gap beside it, are not counted as placed cells by the comparison.
``frozen`` keeps pins, pin order, outline, placement and the clock trees
unchanged from the release's final DEF. No timing repair was needed: the
stage times every path through the new cell and would stop on a miss.

Timing before and after
-----------------------

Sign-off slack (ns) of the recorded run of commit 383ab41: release 1.0's
configuration before, the ECO's after, every mode at every corner with
extracted parasitics and 5% OCV.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, slow
     - +0.725
     - +0.725
     - +0.330
     - +0.329
   * - func, typ
     - +2.662
     - +2.662
     - +0.199
     - +0.199
   * - func, fast
     - +3.320
     - +3.320
     - +0.113
     - +0.113
   * - shift, slow
     - +4.625
     - +4.598
     - +0.330
     - +0.329
   * - shift, typ
     - +6.674
     - +6.657
     - +0.199
     - +0.199
   * - shift, fast
     - +7.808
     - +7.808
     - +0.113
     - +0.113
   * - bist, slow
     - +0.725
     - +0.725
     - +0.330
     - +0.329
   * - bist, typ
     - +2.662
     - +2.662
     - +0.199
     - +0.199
   * - bist, fast
     - +3.320
     - +3.320
     - +0.113
     - +0.113

The worst slacks are unchanged: setup +0.725 ns in func and bist at slow,
hold +0.113 ns at fast. Shift setup at slow fell by 27 ps, on paths whose
worst is 4.6 ns long of slack. The flow's own timing after the ECO stage
(nominal extraction, ``build/eco/eco.before.txt`` and ``eco.after.txt``)
agreed within 28 ps in every scene. The paths through the new gate have
+1.672 ns of setup and +0.550 ns of hold slack at worst, in bist and shift;
in func it is constant, since its second input is low. Timed endpoints rose
from 58,555 to 58,584, and the cause of the 29 more was not traced; the 26
exceptions cover the same 15,624 endpoints as before. Power (43.7 mW), IR
drop (0.058%), clock latency and skew are equal to the release's within
0.1%.

The rebuilt release
-------------------

The ECO starts from the release's database as ``make`` rebuilds it. The
clean-checkout ``make signoff`` of commit 383ab41 (recorded in ``runs/2026-12-26-release-1.1.rst``)
rebuilt the release and printed

.. code-block:: text

   wrote build/pnr/final.def sha256=c5f438eb35058409c6b1f2a905d10411c37d56bead23bd0e69bca842f8b2e491
   wrote build/eco/final.def sha256=ec991f0c1d4d1eb10550485e81f6751f1c955cc30be0f65f65422a6d9c90b9cc

The first line is the same as in the recorded sign-off run of commit
441e8e1, so the rebuilt final DEF equals release 1.0's. A rebuild from a
clone of commit a678b7a gave the same release DEF, and the ECO's DEF of the
working tree at commit db01665 equals the clean checkout's. Between release
1.0 and this ECO the flow scripts, constraints, settings, RTL, testbench and
sign-off configuration of the release are unchanged (``git diff 068e700`` on
them shows only the new files ``flow/eco1.tcl`` and ``flow/eco_picture.tcl``).

The difference script seen to fail
----------------------------------

Given the release's synthesized netlist as the patched one, it stops with
``eco diff: FAIL: the patched netlist has the same function``. Given a copy
of the release's final netlist in which one AND2 that reads the BIST enable
(``_050966_``) was made an OR2, it writes its commands and then stops at its
own check: ``the edited layout netlist differs from the patched netlist at
31 sink pins``. Its match of 256 random patterns is a check of the script,
not a proof: the sign-off ``equiv`` check proves the ECO's final netlist
equal to the synthesized patched RTL.

Not done
--------

- No timing repair step ran, since no path through the new cell missed.
- The difference script handles a change that puts new gates between
  existing nets and their loads. A change that adds or removes registers,
  or that needs several new gates in a row, stops it with a failure.
