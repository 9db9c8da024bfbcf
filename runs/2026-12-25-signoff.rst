Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit b032d17, with its own
build folder: synthesis, placement, routing, the hand-off views, the slice
report, the clock report, the TopMetal2 check, the scan shift simulation
through all nine chains, the four-state check, and then the sign-off
command on 8 cores. The layout came out identical to the rerun of the route
record (the same clock insertion, skew and slack), since every stage runs
at a pinned thread count. The sign-off command took 49 minutes, 42 of them
in the DRC decks.

.. code-block:: text

   scan shift: 9 passed, 0 failed
   check_tm2: pass, TopMetal2 and TopVia2 are empty
   PASS  bench        15 of 15 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  record       11 of 12 items passed
         fail listed: 4 figures are not in runs/signoff.csv (--record writes
         them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   figures: cell_area_um2=8.8778e+05 power_mw=42.9 period_ns=8.695
            setup_slack_ns=0.38291 hold_slack_ns=0.12591
   SIGNOFF FAIL baltrum_acq (not signed off): 28 passed; failed: record;
   open: mutants

The record had been written by runs of some checks only, and lacked the
figures of the constrained and exceptions checks. A run of those two with
``--record`` added them (commit 3cfd503), and the sign-off command then ran
again on the same build. ``lock`` reads N/A here because the clone has no
lock folder beside it; CI's clone has one.

The faults check planted a stuck bit in the banks' read registers and in the
delay line's port B read register; the ``bist`` run failed on each, as it
must. The static drop was 0.07% (0.87 mV) on the earlier layout of the
route record, fed over the block's TopMetal1 straps, which the modem top
joins; it leaves nearly all of the 3% to the levels above.

Not run: capture-mode test patterns, which need pattern generation.

Sign-off pass on commit 546c87c
-------------------------------

The mutation bar was the last open item: 25 of 30 drawn mutants caught
against 26. One survivor held u_re0's BIST compare flag on. In functional
mode that compare leaves a failure behind, which showed only if a BIST
followed without a reset. The interface now states that raising
``bist_mode`` on an idle core starts a BIST that reports its own run alone,
and the ``acquire`` run checks it after its sweep; the mutant then fails it
(``bist_fail 1``). No RTL changed.

``make signoff`` then ran again in the same clone, fast-forwarded to commit
546c87c. Every layout stage was up to date by content, so the views, the
project's own checks and the sign-off command ran on the same layout:

.. code-block:: text

   check_tm2: pass, TopMetal2 and TopVia2 are empty
   scan shift: 9 passed, 0 failed
   XCHECK PASS: 875 output samples, none unknown
   registers 828, worst distance 0.00 um, faults 0
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2864 s
   PASS  faults       2 of 2 items passed
   PASS  record       16 of 16 items passed
   figures: setup_slack_ns=0.38291 hold_slack_ns=0.12591 power_mw=42.9
            cell_area_um2=8.8778e+05 bench_nsss_latency_cycles=3.3348e+05
   SIGNOFF PASS baltrum_acq: 30 passed; not applicable: lock, frozen,
   rebuilt, levels

``lock`` is not applicable in that clone, which has no lock folder beside
it; in the working tree and in CI it passes (``PASS lock 2 of 2``). The four
survivors of the full draw change nothing that a port shows: a lane's
``in_last_q`` reset, the sorter's done under abort, the peak unit's
clock-gate enable, and lane 0's gate test enable in bist mode. Three of the
20 control mutants survive, within that draw's bar: the NPSS unit's abort,
``scan_en`` in lane 0's gate test enable, and one idle cycle between the two
BIST passes.
