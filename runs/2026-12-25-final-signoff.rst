Sign-off of the final layout
============================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
441e8e1 with the lock folder beside it, so the lock was judged. It rebuilt
the block from the RTL (synthesis, placement, routing, ECO, GDS), built the
hand-off views and checked them, ran the slice report, the clock report, the
TopMetal2 check, the scan shift and scan capture simulations with their
planted faults and the four-state check, and then the sign-off command,
which wrote its figures to ``runs/signoff.csv``. The routed DEF is
identical to the working tree's run of commit cc85ba8.

The run took 43 minutes, 36 of them in the DRC decks (the kit's extra rules
included). Excerpts of its log:

.. code-block:: text

   slices: 828 registers, worst distance 0.00 um, 0 faults, report build/pnr/final.slices.txt
   check views: tolerance 10 ps
   28 passed, 0 failed
   check_tm2: pass, TopMetal2 and TopVia2 are empty
   scan shift: 9 passed, 0 failed
   scan capture: pass, build/pnr/final.v unloads the response of build/pnr/final.v
   scan capture faults: 4 passed, 0 failed
   xcheck: no unknown control output
   PASS  lock         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: cell_area_um2=9.034e+05 power_mw=43.688 period_ns=8.695
            setup_slack_ns=0.72515 hold_slack_ns=0.11268 timed_endpoints=58555
            exceptions=26 excepted_endpoints=15624 max_delays_ns=99.945
   SIGNOFF PASS baltrum_acq: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst setup path is inside lane 2
(``g_lane[2].u_lane.ref_difference_q[1]`` to ``prod_imag_q[27]``); the
static drop is 0.058% on VDD and 0.056% on VSS, and power 43.7 mW on the
workload run at the typical corner.

An earlier clean run of commit 2866f47 failed only in ``gatesim``: on the
final netlist, from random start 2, the ``reset_both`` run found no output
away from its reset value before the reset, although ``scan_out`` read
0x100. The check did not count ``scan_out``, which the RTL ties low and the
final netlist drives from the chains' last flops. It counts every output
since commit 441e8e1, and ``gatesim`` passes 22 of 22.

Capture paths and endpoints
---------------------------

The shift mode leaves ``scan_en`` free at the shift clocks, so capture is
timed there (see :doc:`2026-12-25-exceptions`). Against the sign-off run of
commit 546c87c:

.. list-table::
   :header-rows: 1

   * - figure
     - 546c87c
     - 441e8e1
   * - timed endpoints
     - 52,929
     - 58,555
   * - exceptions
     - 25
     - 26
   * - excepted endpoints
     - 15,708
     - 15,624
   * - setup slack (ns)
     - +0.383
     - +0.725
   * - hold slack (ns)
     - +0.126
     - +0.113
   * - standard-cell area (um2)
     - 887,779
     - 903,404
   * - power (mW)
     - 42.9
     - 43.7

The 5,626 new endpoints are the scan-enable pins of the scan flops and clock
gates. Every exception ends in the class its reason names, in every mode
(``make exception-report``: 0 endpoints outside).

Mutants
-------

The full draw of 30 mutants and the control draw of 20 are fixed by the
sign-off command. After the new tests the bench catches 26 of 30 and 19 of 20
(17 of 20 before). The new tests:

- ``bist`` and ``reset_both`` require ``bist_done`` exactly 10,247 cycles
  after the reset release, two March passes back to back; the control
  survivor that put an idle cycle between the passes now fails at 10,248.
- ``acquire`` aborts a search in its accumulation and a sweep half-way,
  then checks the next search and sweep against the model, that the core is
  idle, that no done event comes and that the result registers hold.
- ``peaks`` aborts five searches just before their last sample and starts
  the next at five delays; the control survivor whose aborted search keeps
  running ends the new search early with a false ``npss_done``.

Each new check was seen to fail on the mutant or on a hand-made fault in a
scratch copy of the RTL. The five survivors below have no effect at any port
of the block, and the bench may not look inside the design (sign-off's
design check refuses a bench that reaches into ``dut``), so no bench test
can catch them:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no port shows it
   * - all 0: ``g_lane[1].u_lane.in_last_q`` never reset
     - a core reset in the one cycle where the flag is high leaves it set;
       it clears at the next pass while the data-valid flags are low, and
       the sweep that follows matches the model
   * - all 4: ``!abort`` removed from the sorter's done
     - the sequencer goes idle on the same abort and ignores the sorter's
       done when idle; STATUS and IRQ are unchanged
   * - all 12: the peak unit's clock-gate enable stuck at 1
     - the gate saves power only; every register behind it loads under its
       own enable
   * - all 17: ``bist_mode`` lost from lane 0's gate test enable
     - the lanes have no memory for the BIST to reach; the gate saves power
       only
   * - control 100: ``scan_en`` lost from lane 0's gate test enable
     - the RTL ties ``scan_out`` low, since the chains are stitched in the
       layout; on the netlist, the scan shift simulation would see the
       lane's registers stop shifting, but it does not run on RTL mutants

Checked and not checked
-----------------------

- DRC ran the kit's deck and its extra rules. Density was not checked, as
  the command notes; the release run also leaves the extra rules out for a
  block of over 10,000 cells (see the release record).
- ``rtl`` proves 18,465 of 19,002 compare points and covers the other 537
  (lane product registers) by 20,000 random cycles.
- ``equiv`` and ``rtl`` compare with ``scan_en`` and ``test_mode`` low, so
  the scan outputs are not compared; the scan shift and capture simulations
  cover the chains.
- No ATPG pattern set or fault coverage figure exists.
