Release 2.1
===========

Release 2.1 is release 2.0 with ECO 2, a metal-only change on release 2.0's
routed layout and spare cells, for parts of the next tape-out whose base
layers are already made (`ECO 2 record <../runs/2026-12-26-eco2.rst>`__).
It adds the BIST result and a revision to the bus registers. Firmware can
read the BIST result in STATUS[9:8] instead of from the ``bist_done`` and
``bist_fail`` pins, and can tell these parts from earlier ones by
ID[15:8] = 0x01 (interface specification, section BIST result over the
bus).

Each flag crosses into hclk through its own synchronizer. ``bist_done``
passes four stages, and STATUS[9] reads the third stage of ``bist_fail``
only while three samples of ``bist_done`` in a row are 1 (specification,
section Release 2.1).

Take release 2.1's views from ``make eco2-views`` (``build/eco2/views/``).
The abstract is release 2.0's, so a top's floorplan and routing stay. The
GDS, netlists, Liberty, parasitics, constraint views and scan chain list
are new and replace release 2.0's as a set (integration notes, section
Release 2.1).

How it is made
--------------

The change is ``eco/eco2_rtl.patch`` and its test ``eco/eco2_tb.patch``, on
ECO 1's patched copies. ``make eco2`` builds it in ``build/eco2/``. The
difference of the two syntheses is found by value, mapped onto 32 free
spare cells, stitched into chain 8 and routed on the 83 touched nets only.
``signoff/baltrum_acq_eco2.toml`` signs it off.

Sign-off
--------

The recorded ``make signoff SIGNOFF_FLAGS=--record`` of a clean checkout of
commit bc3f5e0, with the lock folder beside it, rebuilt all four releases
from the RTL. It ran every own check on their layouts and ended with
``SIGNOFF PASS`` at all four configurations. Its release 2.1 rows of
``runs/signoff.csv`` are commit 4b7658d.

On a fresh clone of 4b7658d, ``make eco2`` and then ``signoff run
signoff/baltrum_acq_eco2.toml --release`` ended with ``SIGNOFF PASS``,
release true. The recorded figures matched and nothing was open. Both runs
built the final DEF with sha256 6fc01c27...
(`release 2.1 record <../runs/2026-12-26-release-2.1.rst>`__).

Targets and results
-------------------

The figures come from the recorded run of commit bc3f5e0. Later commits
change documents and records only. Figures that ECO 2 does not touch are
release 2.0's (release 2.0, section Targets and results).

.. list-table::
   :header-rows: 1

   * - goal or figure
     - bound
     - measured
     - run
   * - cells added, removed, moved, resized (base layers, fill included)
     - 0 each
     - 0, 0, 0, 0; base layers, pins, pin order and outline frozen
     - sign-off ``frozen``, ``goals``, bc3f5e0
   * - nets routed again
     - at most the 83 nets that the change touches
     - 83
     - sign-off ``goals``, bc3f5e0
   * - clock
     - 115 MHz at slow with 5% OCV, hold also at fast
     - setup +0.403 ns, hold +0.120 ns, as release 2.0; paths through the
       spares +4.51 ns setup (flow's timer)
     - sign-off ``slack``, bc3f5e0
   * - function
     - twelve runs; ``bist_status`` fails on release 2.0 and on plain
       synchronizers
     - twelve runs pass, the twelfth chaining ``bist_release`` and
       ``bist_status``; ``bist_status`` with a random first-stage model
       passes on the patched RTL and on the synthesized and final netlists,
       fails on release 2.0's RTL and final netlist and on the
       plain-synchronizer copy
     - sign-off ``bench``, ``gatesim``, ``faults``;
       ``make bist-status-demo``, bc3f5e0
   * - equivalence
     - final netlist equal to the patched synthesis and the patched RTL
     - both pass
     - sign-off ``equiv``, ``rtl``, bc3f5e0
   * - crossings
     - the new crossing listed and of its scheme
     - 14 of 14 items pass
     - sign-off ``crossings``, bc3f5e0
   * - abstract
     - equal to release 2.0's
     - equal byte for byte
     - ``make eco2-views``, bc3f5e0
   * - Liberty views
     - agree with the block; moved arcs listed
     - 28 of 28 within 10 ps; 122 tables at slow and 85 at fast moved by
       more than 10 ps, listed in the integration notes
     - ``make check-eco2-views``, ``make eco2-arcs``, bc3f5e0
   * - scan
     - full scan, the new flops on a chain
     - chain 8 holds 455 registers; all 9 chains shift; capture matches the
       planned netlist; 3 planted faults seen
     - own scan checks, bc3f5e0
   * - own layout checks
     - as release 2.0, with the list of used spares
     - slices 828 at 0.00 um, TopMetal2 empty, 0 exception endpoints
       outside their class, floorplan check passes and fails with a used
       spare left off the list
     - ``make eco2-layout-checks``, bc3f5e0
   * - power, IR
     - (reported), 3%
     - 43.24 mW; 0.077%
     - sign-off ``power``, ``ir``, bc3f5e0

Building
--------

The test command ``make check`` writes ECO 2's patched copies and runs the
lock, design and bench checks of release 2.1's configuration.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make eco2``
     - release 2.1 in ``build/eco2/``: the patched copies, their synthesis,
       the change on release 2.0's spares, finish, GDS and a picture of the
       changed area
   * - ``make eco2-views``, ``make check-eco2-views``
     - release 2.1's views, with the abstract compared to release 2.0's,
       and their check
   * - ``make eco2-arcs``, ``make eco2-doc-tables``
     - the list of moved Liberty arcs checked against
       ``doc/liberty_arcs_eco2.rst``, and that list written
   * - ``make eco2-layout-checks``
     - every own check on release 2.1's layout with its own chains: slice,
       clock and exception reports, TopMetal2, scan shift, capture against
       the planned netlist, planted capture faults, and the floorplan check
       with the list of used spares and on a list with one left out
   * - ``make bist-status-demo``, ``make bist-status-rtl``,
       ``make bist-status-gates``
     - the ``bist_status`` runs with the random first-stage model on each
       design, each with its expected verdict, and the sign-off bench on
       scratch copies
   * - ``make eco2-wires``
     - the delay of each wire that ECO 2 adds

Open points
-----------

Parts of this release have the faults of the design review's rows 20 to
22 (section Found after release 4.0), which release 4.1 mends. The
interface specification (section BIST result over the bus) says how
firmware keeps clear of them.

These points are not covered by a sign-off check:

- The change script proves the two changed ports and the new registers'
  inputs exactly, and compares the other sinks on 256 random patterns.
  Sign-off's ``equiv`` is the proof.
- Five spares whose pins release 2.0's wires cover were found by routing,
  and a list leaves them out.
- The spare OR2s stand about 650 um from the read data buffers, and the
  read data arcs move by up to +0.863 ns at slow. Every budget still holds.
- The random first-stage model runs only in the project's own simulations.
  The sign-off bench has plain synchronizers and catches the
  plain-synchronizer copy on latency alone.
- The failing BIST comes from the bench's own model of the 512x32 memory,
  which fails every second BIST session on request.
- In release 2.1's bench, ``reset_both`` judges the random start on a
  variable of the bench, because a netlist shows too few registers at its
  outputs before reset
  (`ECO 2 bench record <../runs/2026-12-26-eco2-bench.rst>`__).
- Release 2.1's mutant draw on its patched RTL leaves release 1.0's five
  survivors (26 of 30 and 19 of 20 caught), compared in a later run
  (`release 2.1 record <../runs/2026-12-26-release-2.1.rst>`__, section
  Surviving mutants compared). Mutants of ECO 2's new logic that the draw
  did not pick are not tested.

The Liberty views give hclk's least period up to 7.8 ps longer than the
block's own timing, on the safe side of the view check's 10 ps. Release
2.0's own open points are given in its release document (release 2.0,
section Open points).
