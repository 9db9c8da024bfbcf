Release 2.0
===========

Release 2.0 is the block for the next base-layer tape-out. It carries
release 1.1's function synthesized as a whole, every signal pin placed from
a pin plan, and spare cells for metal-only changes. Take release 2.0 for a
new top.

.. figure:: ../runs/2026-12-26-release-2.0-layout.png
   :width: 480

   Release 2.0's routed block (commit ca465c2).

The bank column stands on the west edge, with the ``fe_`` pins at the
height of u_bank2. The bus pins are over the register block on the north
edge, the ``dm_`` pins are mid-way up the east edge, and the test pins are
east of the delay line on the south edge.

Take release 2.0's views from ``make v2-views`` (``build/v2/views/``) as a
whole, because the abstract is new. The integration notes give its pin
table and spare report (integration notes, section Release 2.0).

How it is built
---------------

Release 2.0 runs release 1.0's stage scripts and settings in ``build/v2/``
on the synthesis of ECO 1's patched RTL (``build/eco/synth/``). No ECO gate
is carried, so the memory BIST enable is ``bist_en & bist_mode`` in every
mode. The outline, macro placement, power grid, slice placement,
constraints and modes are release 1.0's. Three things differ, each derived
in the specification (section Release 2.0) and set in
``flow/settings_v2.mk`` and ``flow/release2.mk``:

- Pins. ``flow/pins_v2.tcl`` places every signal pin from the pin plan
  (``flow/pin_plan_v2.txt``). Each bus is one contiguous group in bit
  order, at one pitch and on one layer, at positions computed from the
  outline, the macros and the track grid
  (`pin plan record <../runs/2026-12-26-pin-plan.rst>`__). The floorplan
  check holds release 2.0's DEFs to the plan and release 1.0's to their
  edge and layer rules.
- Spare cells. ``flow/spares.tcl`` puts 37 clusters of 13 cells on a 250 um
  grid between global and detailed placement, clear of the channels, the
  wire band, the blocked rows and the slice rows
  (`spares record <../runs/2026-12-26-spares.rst>`__). A cluster holds two
  inverters, NAND2, NOR2, AND2, OR2, XOR2, MUX2, a drive-4 buffer, a scan
  flop held in reset and three tie cells.
- Clock roots. ``flow/clock_root.tcl`` gives each clock pin one root buffer
  after the clock tree stage, as release 1.0's trees have. This keeps the
  Liberty view's least hclk period within 10 ps of the block's own timing.

``signoff/baltrum_acq_v2.toml`` signs release 2.0 off with the locked
limits (``signoff/baltrum_acq_v2.limits.toml``), on the patched RTL and
bench (``design_v2.json``).

Sign-off
--------

The recorded ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit ca465c2, with the lock folder beside it, rebuilt releases 1.0,
1.1 and 2.0 from the RTL. It ran every own check on the three layouts and
ended with ``SIGNOFF PASS`` at all three configurations
(`release 2.0 record <../runs/2026-12-26-release-2.0.rst>`__).

Release 2.0 is commit 5c456d0, which adds release 2.0's recorded figures to
``runs/signoff.csv``. On a fresh clone of it, with the lock folder beside
it, ``make v2-route`` and then ``signoff run signoff/baltrum_acq_v2.toml
--release`` ended with ``SIGNOFF PASS``. Every release bar was met, the
recorded figures matched and nothing was open. The final DEF has sha256
45f59147..., the same in every clone that built it. Later commits change
documents and records only.

The release run skips the kit's extra DRC rules for a block of this size,
and no run checks density. The extra rules passed in the recorded runs.

Targets and results
-------------------

The figures come from the sign-off of ``signoff/baltrum_acq_v2.toml`` in
the recorded run of commit ca465c2 unless another run is named. The same
figures came from the sign-off of the same layout in the working tree, and
again from the recorded ``make signoff`` of commit bc3f5e0, which rebuilt
the same final DEF (`release 2.1 record <../runs/2026-12-26-release-2.1.rst>`__).

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - clock
     - 115 MHz (8.695 ns) at slow 1.08 V 125 C with 5% OCV, hold also at
       fast
     - setup slack +0.403 ns, hold slack +0.120 ns; 63 of 63 slack items
       pass in func, shift and bist at slow, typical and fast
     - sign-off, ca465c2
   * - function
     - release 1.1's: the RTL and bench with ECO 1's patches, synthesized
       as a whole
     - twelve bench runs pass on the patched RTL, and on the synthesized
       and final netlists from three random starts and all ones
     - sign-off ``bench``, ``gatesim``, ca465c2
   * - equivalence
     - final netlist equal to the synthesis and to the patched RTL,
       scan_en held low only for the inserted scan ports
     - both pass; 64 random runs of 20,000 cycles show no difference from
       the RTL
     - sign-off ``equiv``, ``rtl``, ca465c2
   * - NSSS latency
     - at most 345,000 cycles
     - 333,477 cycles (LANES 5)
     - sign-off goal, bench run ``workload``, ca465c2
   * - outline
     - die area at most 3,612,500 um2
     - 2383.20 x 1515.78 um, 3,612,407 um2, as release 1.0
     - sign-off goal, ca465c2
   * - size
     - at most 66,000 cells (twice the planned 33,000)
     - 55,084 cells by synthesis; 62,700 placed, 62,219 without the 481
       spares
     - sign-off ``size``, spare report, ca465c2
   * - pins
     - every signal pin from the pin plan, each bus in bit order at one
       pitch on one layer
     - 165 of 165; floorplan check passes, and fails on a copy with two
       bits swapped
     - floorplan check, CI, `pin plan record
       <../runs/2026-12-26-pin-plan.rst>`__, ca465c2
   * - east output registers
     - distance stated, 3.5 ns output budget met
     - 804 to 1,078 um from the pins; worst ``dm_*`` path +3.08 ns at slow
       (flow's timer) and every port budget passes
     - pin table, sign-off ``slack``, ca465c2
   * - spare cells
     - clusters on a grid from the metal-only wire budget, about 1% of the
       cells
     - 37 clusters of 13 cells on a 250 um grid, 481 cells (0.77%); every
       logic cell outside the blockages within 316 to 359 um of a spare of
       each type
     - spare report, `spares record <../runs/2026-12-26-spares.rst>`__,
       ca465c2
   * - spares in power
     - never switch
     - 0 internal and switching power, 85 nW leakage of 43.21 mW
     - ``make spare-power`` on the power table of the ca465c2 sign-off
   * - coverage
     - 90% of lines and branches
     - 98.8% of lines, 97.7% of branches
     - sign-off ``coverage``, ca465c2
   * - mutants
     - 85% of 30, 70% of 20 in control logic
     - 26 of 30, 19 of 20
     - sign-off ``mutants``, ca465c2
   * - global route
     - no overflow
     - 0 gcells over; 0 router violations
     - flow, ca465c2
   * - slice placement
     - every scripted register within 5 um, in bit order
     - 828 registers, worst 0.00 um, none out of order, after routing
     - slice report, ca465c2
   * - static IR drop
     - within 3% per rail
     - VDD 0.077% (0.92 mV), VSS 0.064% (0.77 mV)
     - sign-off ``ir``, ca465c2
   * - power
     - (reported)
     - 43.21 mW on the workload run at typical
     - sign-off ``power``, ca465c2
   * - routing
     - Metal1 to Metal5, nothing on TopMetal2
     - 0 violations, 0 antenna nets, TopMetal2 and TopVia2 empty
     - sign-off ``routing``, ``antenna``, own TopMetal2 check, ca465c2
   * - DRC and LVS
     - clean, no waiver
     - both pass
     - sign-off ``drc``, ``lvs``, ca465c2
   * - clock slew
     - 150 ps at typical on clock pins
     - 80.7 ps worst; 24 of 24 clock items pass
     - sign-off ``clocks``, ca465c2
   * - timing exceptions
     - each with a reason, ending where it says
     - 26 exceptions over 15,624 of 58,555 timed endpoints; 0 outside
       their class in any mode
     - sign-off ``exceptions``, own exception report, ca465c2
   * - scan
     - every chain shifts; capture matches the placed netlist
     - 9 chains (8 x 650 on core_clk, 448 on hclk) shift; 8 random loads
       match the placed netlist; 3 planted faults change the response
     - own scan shift and capture simulations, ca465c2
   * - four-state check
     - no control output unknown after reset
     - passes on the patched RTL
     - own four-state check, ca465c2
   * - hand-off views
     - Liberty agrees with the block at its ports; new abstract
     - 28 of 28 within 10 ps (hclk's least period 7.8 ps longer at slow);
       abstract differs from release 1.0's
     - ``make check-v2-views``, ca465c2
   * - CI
     - about 20 minutes
     - 19 steps pass in 7.1 minutes on a clean clone with an empty HOME on
       an idle machine (242bd64), and in 8.2 minutes beside the recorded
       sign-off's builds (bc3f5e0)
     - ``.ci/run``, 242bd64

Building
--------

``make v2-place`` and ``make v2-route`` build release 2.0, ``make v2-views``
writes its views and ``make v2-layout-checks`` runs every own check of
release 1.0 on its layout, with the pin table and the spare report. From
the floorplan to the GDS the flow takes about 3 minutes at 4 threads.

The test command ``make check`` runs release 2.0's flow through the spares
to detailed placement with its constraint and floorplan checks, and the pin
check on a copy with two bits swapped, which must fail. It also runs the
equivalence of the placed netlist with the patched RTL, the scan shift
simulation and an early sign-off run.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make v2-place``, ``make v2-route``
     - release 2.0 in ``build/v2/``: floorplan, its pins, slices,
       placement, spares, clock trees and roots, routing, extraction, GDS
       and pictures
   * - ``make v2-views``, ``make check-v2-views``
     - release 2.0's hand-off views in ``build/v2/views/``, with the
       abstract required to differ from release 1.0's, and their check
   * - ``make v2-layout-checks``
     - every own check of release 1.0 on release 2.0's layout with its own
       chains and placed netlist, the floorplan check with the pin plan and
       spares, the pin table and the spare report
   * - ``make ci-flow-v2``, ``make check-pin-swap-v2``,
       ``make equivalence-placed-v2``
     - release 2.0's CI flow through detailed placement with its checks,
       the pin check on a swapped copy, and the equivalence of its placed
       netlist with the patched RTL
   * - ``make port-nets``
     - port-net wire lengths, overflow and port slacks of releases 1.0 and
       2.0 at global route
   * - ``make pin-table``, ``make spare-report``, ``make spare-power``,
       ``make doc-tables``
     - release 2.0's pin table and spare report, the spares' share of the
       sign-off power, and their copies in ``doc/``
   * - ``make spare-reach``
     - the spare reach of release 2.0 (about 10 minutes)

Open points
-----------

Parts of this release have the faults of the design review's rows 20 to
22 (section Found after release 4.0), which release 4.1 mends. The
interface specification (section BIST result over the bus) says how
firmware keeps clear of them.

The spare reach record gives the cause of one loss and how far the spares
reach (`spare reach record <../runs/2026-12-26-spare-reach.rst>`__).
Release 2.0 lost 0.32 ns against release 1.0 on one bin path, whose select
and write-data buffers global placement put in the open rows below channel
C, not through the spares. By the pitch derivation, 95.91% of release
2.0's core_clk endpoints have every spare type within a detour that their
slack covers. The rest are bank macro pins and slice registers in the
channels. The record proposes blocking those rows, one cluster in each of
channels A and B, and keeping the 250 um pitch. The derivation's wire term
is on the safe side for ECO 2's wires.

The pin table traces port registers through six levels of logic only. The
clock and reset pins, ``scan_en``, the unread inputs and ``scan_out[2]``
therefore have no register distance in it.

The Liberty views give hclk's least period up to 7.8 ps longer than the
block's own timing, on the safe side of the view check's 10 ps. Release 2.0
needed a root buffer on each clock pin for that (spares record).

No ATPG pattern set and no fault coverage figure exist. The same five
mutants as in release 1.0 survive (4 of 30, and 1 of 20 in control logic),
which release 1.0's sign-off record traces to no effect at a port. The
README lists these with the open points of every release (section What is
closed and what is open).
