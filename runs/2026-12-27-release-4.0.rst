Release 4.0: sign-off at 130 MHz
================================

Release 4.0's layout (final DEF sha256 47e107d4f9eb3837..., commit 518863a's flow;
`layout record <2026-12-27-release-4.0-layout.rst>`__) was signed off in the
working tree, by a recorded run and by a release run on clean clones. The
recorded ``make signoff`` of all six releases did not complete at the first
attempt; the second, on a clean clone of bfac16a alone on the machine,
ended with ``SIGNOFF PASS`` at all six configurations in 170.5 minutes
(section Six-release make signoff).

Sign-off runs
-------------

- ``signoff run signoff/baltrum_acq_v4.toml`` in the working tree on the
  final layout (commit 518863a's flow): every check passed but ``record``,
  since the rows did not exist yet.
- ``signoff run signoff/baltrum_acq_v4.toml --record`` on a clean clone of
  commit e2c3b99 (``make v4-route``, then the run): ``SIGNOFF PASS``, 30
  passed. Its rows are commit f18497b.
- On a fresh clone of f18497b, ``make v4-route`` and then ``signoff run
  signoff/baltrum_acq_v4.toml --release`` ended with ``SIGNOFF PASS`` (31
  passed), release true, the 16 recorded figures matched and nothing open;
  it skipped the kit's extra DRC rules, as a release run of this size does,
  which the recorded run ran.
- The recorded ``make signoff SIGNOFF_FLAGS=--record`` of all six releases on
  a clean clone of commit c84e41a rebuilt all six final DEFs with their
  released hashes (c5f438eb..., ec991f0c..., 45f59147..., 6fc01c27...,
  fc3d1762... and 47e107d4...) and passed every own check on the six layouts,
  but did not complete its sign-off phase. With a release run and CI beside
  it, the machine ran out of memory, and the kernel stopped release 3.0's
  sign-off after 22 passed checks. The run was then stopped for time with
  release 4.0 at 27 and release 2.0 at 21 passed checks, and releases 1.0, 1.1
  and 2.1 not started. In the same clone, ``make energy`` passed (release
  3.0's saving 52.25%, as recorded) and ``make energy-v4`` reported release
  4.0's acquisition. Afterwards, alone in the same clone, ``signoff run --record`` of releases
  3.0 and 2.0 ended with ``SIGNOFF PASS`` (30 passed each), and
  ``runs/signoff.csv`` came out unchanged. Releases 1.0, 1.1 and 2.1 were not
  signed off again at that point. From its logs and the kernel's:

  .. code-block:: text

     PASS  power        4 of 4 items passed, 2095 s
     Killed
     Out of memory: Killed process 3522 (python3) total-vm:12221112kB, anon-rss:6196716kB

- CI (``.ci/run``) on a clean clone of a517ac5 with an empty HOME: 32 steps
  passed in 1,094 s (18.2 minutes) beside the release run; on a clean clone
  of 33cb6a1 alone, 912 s. Later commits change documents and records only.

From the recorded run's report:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed, 2871 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 142 s
   figures: ... power_mw=41.085 period_ns=7.692 setup_slack_ns=0.20649 hold_slack_ns=0.088102 ...
   SIGNOFF PASS baltrum_acq_v4: 30 passed; not applicable: frozen, rebuilt, levels, record

The flow's final timing on the open extraction agrees with sign-off's within
1 ps in every mode and corner (func and bist +0.206 / +0.088 ns, shift
+4.755 / +0.088 ns, against sign-off's +0.2065, +0.0881 and +4.7545 ns).

Figures against release 3.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (recorded run)
     - release 4.0
   * - core_clk period
     - 8.695 ns
     - 7.692 ns
   * - setup slack, slow
     - +0.448 ns
     - +0.206 ns
   * - hold slack, fast
     - +0.116 ns
     - +0.088 ns
   * - power on the workload run, typical
     - 36.16 mW (goal 38.8 mW)
     - 41.09 mW (goal 43.2 mW)
   * - clock network, registers, combinational, macros
     - 6.49, 14.65, 13.04, 1.99 mW
     - 7.45, 16.57, 14.82, 2.25 mW
   * - energy of the reference acquisition
     - 429.12 uJ
     - 405.07 uJ (-5.6%), idle 0.98 mW (release 3.0: 1.19 mW)
   * - cells by synthesis, placed (559 spares)
     - 53,280, 61,922
     - 53,656, 62,255
   * - cell area
     - 889,586 um2
     - 892,048 um2
   * - spare reach, functional core_clk endpoints with all nine types
     - 99.97%
     - 97.92% (5,610 of 5,729)
   * - clock arrival core_clk, hclk (slow)
     - 2.323, 1.058 ns
     - 2.088, 0.918 ns
   * - clock skew, clock slew
     - 0.313 ns, 90.5 ps
     - 0.243 ns, 91.5 ps
   * - IR drop, VDD
     - 0.094%
     - 0.094%

Power, class by class
---------------------

The specification's estimate was 40.6 to 41.4 mW. Against release 3.0
scaled to 130 MHz (40.88 mW):

The release 3.0 column is its sign-off figure times 8.695 / 7.692.

.. list-table::
   :header-rows: 1

   * - class
     - release 3.0 at 130 MHz
     - estimate
     - release 4.0
   * - clock network
     - 7.34 mW
     - 7.0 to 7.3 mW
     - 7.45 mW
   * - registers
     - 16.56 mW
     - 16.56 mW
     - 16.57 mW
   * - combinational
     - 14.74 mW
     - 14.8 to 15.3 mW
     - 14.82 mW
   * - macros
     - 2.25 mW
     - 2.25 mW
     - 2.25 mW
   * - total (with 0.014 mW of leakage)
     - 40.88 mW
     - 40.6 to 41.4 mW
     - 41.09 mW, 2.11 mW under the goal

The clock network came out 0.1 mW over the scaled figure. The estimate
expected fewer clock buffers than release 3.0 from the two clock tree stages
(1,242 against 1,365), but the final layouts have about as many tree buffers
(1,242 against 1,226).

Paths
-----

The least slack of each path class at func_slow in sign-off's own timing of
the final layout, with the classes of the measurement:

.. code-block:: text

   endpoints   worst  class (launch -> capture)
         113   0.206  g_lane[*].u_lane.ref_difference_q[*] -> g_lane[*].u_lane.prod_imag_q[*]
          32   0.279  u_nsss.u_re1.u_macro/A_DOUT[*] -> u_nsss.u_re1.rdata_q[*]
          14   0.304  u_frontend.trig_sin[*] -> u_frontend.sum_re[*]
          27   0.306  g_lane[*].u_lane.ref_cos_q[*] -> g_lane[*].u_lane.prod_common_q[*]
          33   0.327  u_npss.product[*] -> u_npss.acc[*]
          48   0.341  g_lane[*].u_lane.in_im_q[*] -> g_lane[*].u_lane.prod_real_q[*]
          42   0.382  g_lane[*].u_lane.in_re_q[*] -> g_lane[*].u_lane.prod_imag_q[*]
          31   0.410  u_bins.scan_re[*] -> u_peak.mag[*]
          64   0.424  u_bins.u_bank1.u_macro/A_DOUT[*] -> u_bins.u_bank1.rdata_q[*]
           4   0.433  u_sorter.cand_cell_q[*] -> u_sorter.g_entry[*].u_cg_entry.u_cell
          64   0.436  u_bins.u_bank4.rdata_q[*] -> u_bins.u_bank4.u_macro/A_DIN[*]
         148   0.440  g_lane[*].u_lane.magnitude_re_q[*] -> g_lane[*].u_lane.score[*]
          64   0.453  u_bins.u_bank0.u_macro/A_DOUT[*] -> u_bins.u_bank0.rdata_q[*]
          64   0.501  u_bins.u_bank2.u_macro/A_DOUT[*] -> u_bins.u_bank2.rdata_q[*]
          16   0.505  u_nsss.coef_cos_q[*] -> u_nsss.prod_ic_q[*]
          32   0.510  u_nsss.u_re0.u_macro/A_DOUT[*] -> u_nsss.u_re0.rdata_q[*]
          64   0.512  u_bins.u_bank3.u_macro/A_DOUT[*] -> u_bins.u_bank3.rdata_q[*]
          64   0.520  u_bins.u_bank4.u_macro/A_DOUT[*] -> u_bins.u_bank4.rdata_q[*]
          64   0.521  u_bins.u_bank4.rdata_q[*] -> u_bins.u_bank0.u_macro/A_DIN[*]
          20   0.528  u_npss.stage[*] -> u_npss.d_re[*]
          24   0.535  u_npss.u_dline.b_rdata_q[*] -> u_npss.product[*]

The macro reads keep their margin with every read clock at 0.074 ns of slew
or less and 0.004 to 0.012 pF on each bank and RE read pin
(``make v4-macro-reads``, layout record). No useful-skew group was needed.
The bin update (``u_bins.add_channel`` and the bank read registers to the
banks' data pins) keeps +0.436 ns.

Energy of the reference acquisition
-----------------------------------

``make energy-v4`` in the clean clone of the six-release run, on sign-off's
typical SPEF of each layout (a report with no bar):

.. code-block:: text

     phase            3.0 ms     3.0 mW     3.0 uJ     4.0 ms     4.0 mW     4.0 uJ
     search         161.0879      1.838    296.130   161.0854      1.701    274.003
     capture          6.1837      3.092     19.123     6.1702      3.151     19.440
     sweep            2.8996     39.270    113.867     2.5651     43.519    111.630
     idle                  -      1.190          -          -      0.975          -
     acquisition                           429.121                          405.074
     acquisition energy of 4.0 against 3.0: -5.60 %

The sweep draws 11% more power for 12% less time. The search and idle draw
less than release 3.0's at the higher clock (1.70 against 1.84 mW, 0.98
against 1.19 mW). The same clone's ``make energy`` gave release 3.0's saving
as recorded (52.25%). The samples arrived 67 or 68 core cycles apart in the
130 MHz runs (1.92 Msps), against 59 or 60 at 115 MHz.

Six-release make signoff
------------------------

One sign-off measured first. ``signoff run signoff/baltrum_acq_v4.toml``
ran on release 4.0's final layout in the six-release run's build (clean
clone of c84e41a, final DEF 47e107d4...), from a clone of 4d0e311, while
only analysis scripts ran beside it, with ``scripts/mem_peak.sh`` summing
the resident memory of the run and every process below it every 5 s. It
took 2,626 s (43.8 minutes). The lock check failed there only because that
clone predates release 5.0's limits file in the lock; the other 30 checks
passed. Checks run side by side, and each ends at (seconds from the start):

.. code-block:: text

   design 2, size 20, bench 40, placement 52, structure 66, faults 86 (after the rest),
   antenna 93, grid 130, parasitics 174, electrical 177, equiv 179, slack 189,
   corners 197, macros 240, coverage 293, clocks 318, exceptions 320, sdc 320,
   constrained 324, crossings 793, routing 795, gatesim 823, mutants 830,
   power 836, ir 956, lvs 1,175, rtl 1,237, drc 2,523
   process_tree_peak_mb 15722 at 882 s (power, ir, lvs, gatesim and mutants running)
   during drc alone: about 9,100 MB, one core (the kit's extra rules)

DRC is the long pole: from 1,237 s to 2,523 s the run holds one core and
about 9 GB. The peak, 15.7 GB, falls while the timing, power, IR, LVS and
simulation checks overlap. Two runs side by side can take 31.4 GB at their
peaks together, which leaves 15 GB of the machine's 47 GB to the build and
the phase power simulations; three would take 47 GB and leave nothing.
``SIGNOFF_JOBS`` stays 2.

The first attempt lost its time to the order of the work: the build and
every own check of all six releases ran first (about 100 minutes), and only
then did the six sign-offs start, two at a time, in three rounds of 45 to
60 minutes. ``make signoff`` now queues each configuration's sign-off as
soon as its final layout exists (``scripts/signoff_queue.sh``): release 1.0
after its route, release 1.1 after its ECO, and so on, so that the four
earlier releases are signed off while releases 3.0 and 4.0 are laid out and
checked. Each queued run logs when it was queued, started and ended, and
its peak memory, in ``build/signoff_logs``; the target fails when any run
fails, when a run's memory was not measured, or when the queue has not
drained in six hours.

The second attempt: ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of commit bfac16a, alone on the machine (no other sign-off, CI, layout
or simulation beside it; only documents were written), from 09:58 to
12:49 UTC: 10,229 s, 170.5 minutes, exit 0. It rebuilt all six final DEFs
with their released hashes (c5f438eb..., ec991f0c..., 45f59147...,
6fc01c27..., fc3d1762..., 47e107d4...), passed every own check on the six
layouts (the build and checks ended at 11:18, 80 minutes in), and every
sign-off ended with ``SIGNOFF PASS`` with the lock judged:

.. code-block:: text

   baltrum_acq: SIGNOFF PASS baltrum_acq: 30 passed; not applicable: frozen, rebuilt, levels, record
   baltrum_acq: exit 0, waited 0 s, ran 2973 s, peak 16172 MB
   baltrum_acq_eco1: SIGNOFF PASS baltrum_acq_eco1: 31 passed; not applicable: rebuilt, levels, record
   baltrum_acq_eco1: exit 0, waited 0 s, ran 3152 s, peak 17356 MB
   baltrum_acq_v2: SIGNOFF PASS baltrum_acq_v2: 30 passed; not applicable: frozen, rebuilt, levels, record
   baltrum_acq_v2: exit 0, waited 5974 s, ran 2791 s, peak 15528 MB
   baltrum_acq_eco2: SIGNOFF PASS baltrum_acq_eco2: 31 passed; not applicable: rebuilt, levels, record
   baltrum_acq_eco2: exit 0, waited 2777 s, ran 3508 s, peak 18213 MB
   baltrum_acq_v3: SIGNOFF PASS baltrum_acq_v3: 30 passed; not applicable: frozen, rebuilt, levels, record
   baltrum_acq_v3: exit 0, waited 705 s, ran 3373 s, peak 15975 MB
   baltrum_acq_v4: SIGNOFF PASS baltrum_acq_v4: 30 passed; not applicable: frozen, rebuilt, levels, record
   baltrum_acq_v4: exit 0, waited 3152 s, ran 2851 s, peak 15315 MB
   energy_check: acquisition 898.754 uJ to 429.121 uJ, saving 52.25 % (target 10.0 %)
   energy-check-fails: failed as it must (exit 1)
   acquisition energy of 4.0 against 3.0: -5.60 %
   diff -q build/power/v4/search_idle.rst doc/power_v4_search_idle.rst   (no difference)

``record`` is not applicable in a recording run; every configuration wrote
its rows, and ``runs/signoff.csv`` came out byte for byte as committed
(``git status`` clean in the clone), so no row changed. The queue ran
releases 1.0 and 1.1 from 10:02 while the rest was built, then release 3.0
(queued at 10:40) and release 2.1, then releases 2.0 and 4.0 from 11:48;
the slots are not first come, first served, since each waiting run polls
every 15 s. The runs peaked at 15.3 to 18.2 GB each, more than the measured
15.7 GB (release 2.1's 18.2 GB came 322 s in, with the build beside it),
and the machine's used memory peaked at 40.1 GB of 47 GB, with two
sign-offs and the phase power simulations running. ``SIGNOFF_JOBS=2``
therefore stays: a third run would have passed 55 GB. The wall time went
to the build and checks (80 minutes, with releases 1.0 and 1.1 signed off
beside it) and then two more rounds of about 50 minutes, each ending on a
sign-off's DRC. This closes the six-release sign-off.

CI (``.ci/run``) on clean clones with an empty HOME after these changes: 32
steps passed in 922 s on 5d78660 (beside release 5.0's first placement) and
in 864 s on aa65d19. With release 5.0's two steps added, 34 steps passed in 843 s on
b1bc029.

Search and idle at 130 MHz
--------------------------

The drop was traced afterwards (commit c2a45cf) on the phase power runs of
that clone (clean clone of c84e41a, final DEFs fc3d1762... and 47e107d4...),
with no run redone. ``make power-compare-v4`` writes
``doc/power_v4_search_idle.rst``: both layouts' search and idle by kind,
class and unit, the clock edges in the window and at each register group and
macro clock pin, each macro's accesses, and the clock tree split into the
trunk of each clock (``scripts/clock_trunk.tcl``: the buffers from the port
down to the clock gates, the ungated registers and the macros, which toggle
on every edge whatever the enables) and the buffers behind each clock gate.

The runs take what the specification and the power README state: a 1.05 ms
window from 500 us (search) and from 20 us (idle), core_clk at 7.692 ns
(136,505 edges in the window against 120,745, 13.05% more), hclk at
20.834 ns (50,399 edges in both), 2,015 samples against 2,016 in the search
window, and sign-off's typical SPEF of release 4.0's layout. Macro accesses
are equal (bank 0 252 reads and 252 writes, the delay line 2,520 and 504 in
the search window; none in idle), and so are the macro clock edges.

.. code-block:: text

     idle, mW                     3.0      4.0   change
     total                      1.190    0.975   -0.216
     clock network              0.994    0.772   -0.222
       core_clk trunk           0.701    0.610   -0.091   72 buffers -> 43
       hclk trunk               0.265    0.132   -0.133   50 buffers -> 29
       gated branches           0.001    0.001    0.000   none toggled
       clock gates              0.030    0.034   +0.003
     registers                  0.184    0.189   +0.005
     search, mW
     total                      1.836    1.699   -0.137
     clock network              1.175    1.021   -0.154
       trunks                   0.966    0.742   -0.224
       gated branches           0.175    0.241   +0.066   282 toggling buffers -> 258
     registers                  0.561    0.577   +0.017

The whole drop is the trunks. Both trees were built by the same stage with
the same settings, and the trunks serve the same sinks: 15 clock gates and 8
ungated registers on core_clk, 6 clock gates and 68 ungated registers on
hclk. Release 4.0's builder laid them with 43 and 29 buffers and 8.49 and
3.98 mm of wire, where release 3.0's took 72 and 50 buffers and 9.46 and
4.88 mm. Most of release 3.0's extra buffers stand in levels 3 to 12 of the
core_clk trunk and levels 3 to 6 of the hclk trunk, which balance the
ungated sinks against the gated branches, and release 4.0's gated branches
reach their registers sooner: mean register arrival at slow 2.197 ns
against 2.440 ns on core_clk, 0.962 ns against 1.115 ns on hclk (clock
reports). Per edge the core_clk trunk takes 4.69 pJ against 6.10 pJ, so
13% more edges still cost 0.091 mW less; the hclk trunk, at the same rate in
both, takes half. Everything behind the gates rises with the rate as
expected (registers +3% in idle and search, the sequencer's branch +0.079 mW
in the search). The runs hold no error. Why the builder reached shorter
gated branches on release 4.0's placement was not traced further: it is a
result of the layout, not of the clock rate, and a later layout of either
release may land elsewhere. The integration notes give the idle figure as
release 4.0's layout's, with this cause.

Own checks on release 4.0's layout
----------------------------------

Run in the working tree on the final layout, and again by the recorded
``make signoff``:

- ``make v4-layout-checks``: slices 828 registers at 0.00 um, none out of
  order; clock report; exception report with 0 endpoints outside their
  class in func, shift and bist, with release 2.1's BIST constraint ending on
  its two first stages; TopMetal2 and TopVia2 empty; scan shift through all
  9 chains; scan capture against the placed netlist and 3 planted faults
  seen; floorplan check with release 4.0's pin plan and spare rules (43
  clusters, 3 in each of channels A, B and C, none in the wire band or the
  blocked rows); the pin table and the spare report (473 of 473 spare
  outputs and 903 of 903 inputs reachable)
- ``make check-floorplan-v4-faults``: the check fails with one channel
  cluster removed and with a cell in the blocked rows
- ``make v4-xcheck``: no unknown control output on release 4.0's RTL
- ``make bist-status-v4``: pass at seeds 1 to 4 on the RTL, the synthesized
  and the final netlist, at 7.692 ns
- ``make v4-views`` and ``make check-v4-views``: geometry equal to release
  2.0's, 28 of 28 view figures within 10 ps
- ``make v4-spare-reach`` (report): 97.92% (5,610 of 5,729)
- ``make v4-sync-mtbf`` (report): least resolution time 6.44 ns into
  core_clk

Surviving mutants
-----------------

Five mutants survive on release 4.0's RTL, and the draw caught 28 of 30
(93.3%) and 17 of 20 in control logic (85%). Four are release 3.0's: lane
1's ``in_last_q`` never reset, ``!abort`` removed from the sorter's done,
``scan_en`` lost from lane 0's gate test enable, and ``command_next != 0``
stuck at 1 in u_regs' command load. Release 3.0's fifth, ``bist_mode`` lost
from lane 0's gate test enable, was not drawn or was caught. The new one is
``abort`` stuck at 0 as the condition that returns u_npss to idle: after an
ABORT the NPSS unit then keeps accumulating the stream into the bins until
the next start, which clears its state, while the sequencer is idle and
ignores the unit's end. No port or register shows it, and the bins are
written anew by the next search's first frame. The bench now streams on to
the aborted search's last sample and waits a peak scan's length for a done
event that must not come (``speed/v4_tb.patch``), but that check passes on
the mutant too, so it stays a survivor.

Not covered
-----------

- The six-release ``make signoff`` with ``--record`` did not complete its
  sign-off phase (above). Releases 1.0 to 3.0 rest on their earlier recorded
  runs, and their final DEFs were rebuilt with the released hashes.
- The mutant survivor in u_npss's return to idle got a longer bench check,
  which does not kill it (above).
- The spare reach and the acquisition's energy are reports with no bar.
- The synchronizers' MTBF takes an assumed time constant and window.
- The release run skips the kit's extra DRC rules for a block of this size;
  the recorded run ran them.
- Density is not checked on the block, which carries no fill.
