Runs
====

Each row is one run of the flow that decided something. Its record, in this
folder, gives the failing paths or report lines, the diagnosis and the fix.
Setup and hold are at the slow corner (1.08 V, 125 C) with 5% derates in the
functional mode. Area is the standard-cell area from the run's own report.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - :doc:`2026-12-25-synthesis-lanes`
     - 1318e97
     - synthesis at LANES 5 to 8
     - -1.44 (estimate)
     - -287 (estimate)
     - 
     - 
     - 
     - 708,984 (LANES 5)
   * - :doc:`2026-12-25-placement`
     - 11e5196
     - detailed placement
     - +0.669
     - 0
     - -0.565 (ideal clocks)
     - 0.0994 (placement)
     - not run
     - 736,849 (synthesis)
