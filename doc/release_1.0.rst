Release 1.0
===========

Release 1.0 is the block as frozen at RTL freeze, at LANES 5. It is commit
068e700, and its release run ended with ``SIGNOFF PASS``, release true
(`release 1.0 record <../runs/2026-12-25-release.rst>`__,
`final sign-off record <../runs/2026-12-25-final-signoff.rst>`__). Its parts
must have a core reset after a BIST before a search or sweep, which later
releases do not need (section Open points).

Take release 1.0's views from ``make views`` (``build/views/``). The
integration notes tell you how to take them into the modem top.

Targets and results
-------------------

The figures come from the sign-off run of commit 441e8e1. The recorded runs
of commits 383ab41 and ca465c2 rebuilt the same final DEF
(sha256 c5f438eb...).

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
   * - clock
     - 115 MHz at slow 1.08 V 125 C with 5% OCV, hold also at fast
     - setup +0.725 ns, hold +0.113 ns in func, shift and bist at slow,
       typical and fast
   * - NSSS latency
     - at most 345,000 cycles
     - 333,477 cycles (LANES 5)
   * - outline
     - die area at most 3,612,500 um2
     - 2383.20 x 1515.78 um, 3,612,407 um2
   * - size
     - at most 66,000 cells
     - 55,026 cells
   * - coverage, mutants
     - 90% of lines and branches; 85% of 30 and 70% of 20
     - 98.8% and 97.7%; 26 of 30 and 19 of 20
   * - IR drop, power
     - within 3% per rail; reported
     - VDD 0.058%, VSS 0.056%; 43.7 mW at typical
   * - DRC, LVS, routing
     - clean, no waiver; Metal1 to Metal5
     - pass; 0 violations, TopMetal2 empty
   * - hand-off views
     - Liberty agrees with the block at its ports
     - 28 of 28 within 10 ps

RTL freeze
----------

The RTL is frozen at LANES 5. Synthesis gives 55,034 cells by its own count
(sign-off counts 55,026), 53,223 of them without buffers and ties, and
736,849 um2 of standard cells. The eight macros take 1,006,218 um2. At 53%
utilization, with every flop at its scan-flop area, this gives the core of
2342.88 x 1470.42 um that ``flow/outline.mk`` holds, as derived in the
specification.

Building
--------

These targets build release 1.0 and run the project's own checks on a
finished layout. The same checks serve the later releases through their own
targets.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make synth``
     - synthesis into ``build/synth/``
   * - ``make place``
     - floorplan through detailed placement into ``build/pnr/``, with a
       timing report and a picture
   * - ``make route``
     - clock trees, routing, ECO repair, extraction and the GDS
   * - ``make views``
     - the hand-off views in ``build/views/``
   * - ``make check-views``
     - the constraint views read alone, and the Liberty views against the
       block's own port timing
   * - ``make clock-report``
     - insertion delay, skew, macro clocks and slew of both trees at both
       corners
   * - ``make exception-report``
     - the endpoints under each timing exception in every mode, held to the
       class of its reason
   * - ``make scan-capture``
     - the scan capture simulation of the final netlist against the
       response of the placed netlist (``detail_place.v``), with the chain
       orders of the two held equal
   * - ``make scan-capture-faults``
     - stuck-at faults planted in copies of the final netlist, compared with
       its own response, each of which must change the response
   * - ``make layout-checks``
     - the project's own checks of a finished layout (``LAYOUT_DIR``,
       default ``build/pnr``, and ``build/eco`` for release 1.1): slice,
       clock and exception reports, TopMetal2, scan shift and planted
       capture faults

From the floorplan to the GDS the flow takes about 3 minutes at 4 threads.

Open points
-----------

Parts of this release have the faults of the design review's rows 20 to
22 (section Found after release 4.0), which release 4.1 mends. The
interface specification (section BIST result over the bus) says how
firmware keeps clear of them.

After a BIST the core must be reset before a search or sweep, because
lowering ``bist_mode`` alone leaves the memories on their BIST ports. The
interface specification and the integration notes keep this rule for
release 1.0 parts. Releases 1.1, 2.0 and 2.1 are free of it.

The Liberty views give hclk's least period up to 8.5 ps longer than the
block's own timing, which is on the safe side. The view check allows 10 ps.

The release run skips the kit's extra DRC rules for a block of this size.
They passed in the recorded runs, and no run checks density.

No ATPG pattern set and no fault coverage figure exist, and five mutants
survive (4 of 30, and 1 of 20 in control logic), which the release 1.0
sign-off record traces to no effect at a port. The README lists these with
the open points of every release (section What is closed and what is open).
