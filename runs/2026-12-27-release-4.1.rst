Release 4.1: the mends, a new layout and sign-off at release 4.0's limits
=========================================================================

Release 4.1 is release 4.0's sources with ``mend/rtl.patch``,
``mend/v41_rtl.patch`` and ``mend/tb.patch``, laid out by release 4.0's
stages and settings in ``build/v41`` (``flow/release41.mk``). The mends
change the reset of 317 result and handshake registers, add six live bits
to the front end and move the test enable of 40 group gates from
``test_mode`` to ``scan_en``, which a metal-only change of release 4.0's
layout cannot carry, so the block was laid out anew. No ECO script was
written.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - what happened
     - fix
   * - first
     - The clock tree stage stopped: ``eco2.sdc: 1 hclk registers take the
       BIST result, not 2``. Placement had put an inverter pair on
       ``bist_fail``'s wire (``_060510_`` and ``rebuffer8223``), and ECO 2's
       constraint walks through buffers only.
     - ``constraints/v41/bist_result.sdc`` walks through inverters too.
   * - second
     - Routed clean, final +0.080 / +0.127 ns. Sign-off's crossing check
       failed: ``stage 1 of 2 (u_regs.u_sync_bist_fail.stage1) must feed one
       flip-flop of its own clock and nothing else, and feeds scan_out[8]``.
       The hclk chain ended at that first stage, because the stitching's
       first-stage pattern matches no name (the common setting starts with
       a brace and loses its closing ``$`` to make).
     - Release 4.1 sets ``\\.stage1(\\[[0-9]+\\])?(\\x24_[A-Za-z0-9_]+)?\\Z``;
       the hclk chain now ends at ``u_regs.nco_step_q[12]``.
   * - third (final)
     - Global route with no congested gcell, detailed route with 0
       violations, final DEF sha256 05be8ab2...; the open extraction gives
       +0.260 / +0.085 ns, equal to sign-off's within 1 ps.
     -

A clean clone of a2c827e rebuilt the same synthesis netlist and final DEF
as the working tree.

.. image:: 2026-12-27-release-4.1-layout.png
   :width: 100%

The picture is the routed layout (``make v41-route``, scaled to 1000 pixels
for this record), with the bank column on the west, the RE macros in the
north-east and the delay line in the south, as in release 4.0.

Tests of the mends, before and after
------------------------------------

Release 4.0's RTL with release 4.1's bench (``make v4-sources
V4_SRC=build/verify/before/src V4_CHANGES=mend/tb.patch``), run by sign-off's
bench check and then by its bench binary with the error limit raised to
count every miss:

.. code-block:: text

   FAIL  bench        13 of 16 items passed, 35 s
   fail run/test=npss+npss_restart: BENCH FAIL npss_restart: after a core reset, every cycle: spacing 8: PEAK0 (0x030): 0x24dd0899, expected 0x24dd0898
   fail run/test=reset_core+done_reset: BENCH FAIL done_reset: search from sample 3, reset at -7: PEAK0 (0x030): 0x00000000, expected 0xbd5b033f
   fail run/test=ahb_errors+capture_hold+command_reset: BENCH FAIL capture_hold: NCO_STEP kept through capture (0x014): 0x00dcfba9, expected 0x00230456

.. list-table::
   :header-rows: 1

   * - test
     - release 4.0's RTL
     - release 4.1's RTL
   * - ``npss_restart``, 68 searches
     - 25 wrong: spacings 8 to 14 at full rate after a core reset and
       after an ABORT (7 each), and 6 and 5 of the random-rate searches
     - all 17 spacings in each of the four combinations, all right
   * - ``done_reset``, 20 reset offsets each
     - search: PEAK registers read 0 at offsets -7 to -2; sweep:
       ``npss_done`` set at -5 to +1
     - every outcome whole: searches 12 delivered and 8 dropped, sweeps 13
       delivered and 7 dropped
   * - ``capture_hold``
     - NCO_STEP, NPSS_CONFIG, FRAME_OFFSET and NSSS_START take the write data
     - every register holds
   * - ``lone_reset``, 24 resets, random first stage, seeds 1 to 4
     - 5, 10, 6 and 8 changed the registers
     - 0 at every seed
   * - ``command_reset``, 64 commands, random first stage, seeds 1 to 4
     - 16, 21, 17 and 17 ended other than with ERROR
     - 0 at every seed
   * - scan capture, stuck-at-0 on ``u_sorter.g_entry[0]``'s gate enable
     - response unchanged (release 4.0's final netlist)
     - response differs; 5 of 5 planted faults seen

The random first-stage rows come from ``make mend-random-demo`` on the
clean clone. The scan capture rows ran ``scripts/scan_capture_faults.sh``
with the added fault on both final netlists.

Sign-off runs
-------------

- ``signoff run signoff/baltrum_acq_v41.toml`` in the working tree on the
  final layout, before the bench's new tests existed: every check passed
  but ``record`` (30 passed), in 34.8 minutes.
- ``signoff run signoff/baltrum_acq_v41.toml --record`` on a clean clone of
  a2c827e (``make v41-route``, then the run): ``SIGNOFF PASS``, 30 passed,
  in 44.5 minutes. Its rows are commit aa89b12. Its mutant draw left
  ``u_regs.u_sync_toggle.stage2`` without its reset as a survivor, which
  ``cold_start`` answers (commit 6c8d0ef).
- The same recorded run on a clean clone of 6c8d0ef: ``SIGNOFF PASS``, 30
  passed, in 58.1 minutes beside the release run and CI, with
  ``runs/signoff.csv`` unchanged.
- On a fresh clone of 6c8d0ef, ``make v41-route`` and then ``signoff run
  signoff/baltrum_acq_v41.toml --release``: ``SIGNOFF PASS``, 31 passed,
  release true, 16 of 16 recorded figures matched, in 43.7 minutes; it
  skipped the kit's extra DRC rules, as a release run of this size does.
- CI (``.ci/run``) on a clean clone of 68f3897 with an empty HOME: 41 of 41
  steps passed in 20.7 minutes beside a sign-off run; on a clean clone of
  6c8d0ef, 41 of 41 in 24.6 minutes beside two sign-off runs. Later commits
  change documents and records only.

From the recorded run on 6c8d0ef and the release run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  slack        63 of 63 items passed, 170 s
   PASS  crossings    14 of 14 items passed, 870 s
   PASS  power        4 of 4 items passed, 1327 s
   PASS  lvs          12 of 12 items passed, 1560 s
   PASS  gatesim      24 of 24 items passed, 2481 s
   PASS  mutants      2 of 2 items passed, 2540 s
   PASS  drc          3 of 3 items passed, 3347 s
   PASS  faults       8 of 8 items passed, 132 s
   figures: ... power_mw=40.168 period_ns=7.692 setup_slack_ns=0.2603 hold_slack_ns=0.084755 ...
   SIGNOFF PASS baltrum_acq_v41: 30 passed; not applicable: frozen, rebuilt, levels, record
   (release run) PASS  record       16 of 16 items passed, 0 s
   (release run) SIGNOFF PASS baltrum_acq_v41: 31 passed; not applicable: frozen, rebuilt, levels

Mutants at 6c8d0ef: 27 of 30 and 18 of 20 caught; coverage 98.97% of lines
and 98.10% of branches. The bench's runs took 49 s in all, over sign-off's
guide of 40 s.

Own checks
----------

On the clean clone (commits a2c827e to 01c4eb5, whose layout files are
equal): ``make v41-views`` (the abstract's geometry equals release 2.0's),
``check-v41-views`` (28 passed, 0 failed), ``v41-layout-checks`` (slices,
clock report, exception report, TopMetal2 empty, scan shift, scan capture
with 5 of 5 planted faults seen, floorplan check, pin table, spare report),
``check-floorplan-v41-faults``, ``v41-xcheck`` (875 output samples, none
unknown), ``bist-status-v41`` (RTL, synthesized and final netlists),
``mend-random-demo``, ``equivalence-placed-v41``, ``v41-macro-reads``,
``v41-sync-mtbf``, ``v41-spare-reach``, ``v41-abstract-report`` and
``v41-arcs`` passed. The spare reach first stopped, since release 4.0's
target named its spares by label; the label is now a setting.

Figures against release 4.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 (recorded run)
     - release 4.1
   * - setup slack, slow; hold slack, fast
     - +0.206 ns, +0.088 ns
     - +0.260 ns, +0.085 ns
   * - power on the workload run, typical (goal 43.2 mW)
     - 41.09 mW
     - 40.17 mW
   * - clock network, registers, combinational, macros
     - 7.45, 16.57, 14.82, 2.25 mW
     - 6.61, 16.43, 14.89, 2.25 mW
   * - cells by synthesis, placed (559 spares)
     - 53,656, 62,255
     - 53,560, 62,497
   * - cell area
     - 892,048 um2
     - 895,987 um2
   * - clock arrival core_clk, hclk (slow)
     - 2.088, 0.918 ns
     - 1.891, 1.268 ns
   * - clock skew, port skew, clock slew
     - 0.243 ns, 0.183 ns, 91.5 ps
     - 0.228 ns, 0.153 ns, 99.6 ps
   * - macro reads: worst slack, read clock slew
     - +0.279 ns, 0.074 ns
     - +0.298 ns (u_re1), 0.074 ns
   * - spare reach, all nine types
     - 97.92% (5,610 of 5,729)
     - 96.04% (5,508 of 5,735)
   * - IR drop
     - 0.094%
     - 0.112%
   * - abstract
     - release 2.0's geometry, 66 pins' antenna figures differ from 3.0's
     - release 2.0's geometry, 84 pins' antenna figures differ from 4.0's

Not run or not covered
----------------------

- No phase power run was made on release 4.1's layout, so its acquisition
  energy and its search and idle power are not measured.
- The seven-release ``make signoff`` was not run.
- The bench's twelve runs took 49 s in all in the release run, over
  sign-off's guide of 40 s, and sign-off notes that this slows gatesim and
  mutants. The NPSS restart test's 68 searches take 1.9 million cycles.
- ``command_reset`` passes on release 4.0's RTL with the plain
  synchronizer, so in the sign-off bench it is a regression check; the
  random first-stage runs carry its case.
- At a random sample rate, ``npss_restart`` finds fault 1 only when a
  sample is in flight at the restart; the full-rate combinations find it
  every time.
- ``done_reset`` places its 20 offsets from a measured latency, so a large
  change of timing would fail its check that both outcomes occur rather
  than pass.
- A core reset that asserts within a flop's resolution window of the core
  edge at which a request is answered or a completion raised can leave the
  toggle and the answer or kind registers resolved apart. The register file
  does not order that case, so it is a metastability-class event, as for
  any synchronizer.
