Release 4.0
===========

Release 4.0 is the 130 MHz grade of release 3.0 on the next base-layer
revision: release 3.0's function, power levers, outline, pin plan, macro
placement, power grid and slice placement, with core_clk at 7.692 ns in the
functional and BIST modes. hclk, the scan shift clocks and every port budget
keep their figures in ns. No RTL changed but the revision: ID[15:8] reads
0x03, and every result at a port and in a register is release 3.0's, cycle
for cycle. The pass-through latency stays 5 cycles. The bench's NSSS latency,
counted from the acceptance of the last sample of the later NSSS window to
the hclk edge at which ``irq`` rises, reads 333,479 core cycles
(2.57 ms) against release 3.0's 333,477, because ``irq`` is raised in the
hclk domain after a two-stage synchronizer, which takes two core cycles more
at 130 MHz (interface specification, section BIST result over the bus).

Take release 4.0's views from ``make v4-views`` (``build/v4/views/``) as a
set. The abstract has release 2.0's outline, pins, layers and obstructions,
and its antenna figures are new, as are the Liberty arcs and the clock
insertion delays (integration notes, section Release 4.0).

How it is made
--------------

The specification (section Release 4.0) derives each change from release
3.0's sources synthesized for 7.692 ns and placed on release 3.0's floorplan
(`measurement record <../runs/2026-12-27-release-4.0-measure.rst>`__). No
path class misses there, so no register stage is taken, in the DFT or in the
lanes, and ``speed/changes/`` holds no patch.

- ``speed/v4_rtl.patch``: the revision, on release 3.0's patched RTL
- ``speed/v4_tb.patch``: the bench's default period of 7.692 ns, and a
  longer check after the ABORT of a search (below)
- ``constraints/v4/``: the modes at 7.692 ns, with the test, scan and BIST
  port budgets kept in ns (``port_budgets.sdc``)
- ``flow/settings_v4.mk`` and ``flow/release4.mk``: release 3.0's stages with
  three changes (`layout record <../runs/2026-12-27-release-4.0-layout.rst>`__):
  cells capped at 40% between TopMetal1 straps closer than 10 um, where
  global routing overflowed; each macro's BIST clock pin on the leaf of its
  functional clock pin, which keeps every read clock's slew at or under
  0.2 ns; and a routed repair to a margin of 0.2 ns, with a Metal2 cut of
  0.45

``make v4-sources`` applies ECO 1's, ECO 2's, release 3.0's and these
patches to copies in ``build/v4/src/``, and ``make v4-route`` lays out the
synthesis in ``build/v4/``. ``signoff/baltrum_acq_v4.toml`` signs it off
with ``signoff/baltrum_acq_v4.limits.toml``, and its ``[power]`` settings are
release 3.0's (none, so the same workload, mode and corner, run at the
constraint's period).

Sign-off
--------

``signoff run signoff/baltrum_acq_v4.toml --record`` on a clean clone of
commit e2c3b99, with the lock folder beside it, rebuilt release 4.0 and
ended with ``SIGNOFF PASS`` (30 passed). Its 14 rows of ``runs/signoff.csv``
are commit f18497b. On a fresh clone of f18497b, ``make v4-route`` and then
``signoff run signoff/baltrum_acq_v4.toml --release`` ended with
``SIGNOFF PASS`` (31 passed), release true, the 16 recorded figures matched
and nothing open. The release run skipped the kit's extra DRC rules, as a
release run of this size does, and the recorded run ran them. Both built the
final DEF with sha256 47e107d4..., as the working tree did.

The recorded ``make signoff SIGNOFF_FLAGS=--record`` of all six releases on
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
signed off again then. The second attempt, on a clean clone of commit
bfac16a alone on the machine, queued each configuration's sign-off as soon
as its final layout existed, two at a time (one sign-off peaked at 15.3 to
18.2 GB, the machine at 40.1 GB of 47 GB). It rebuilt the six final DEFs
with their released hashes, passed every own check, and ended with
``SIGNOFF PASS`` at all six configurations with the lock judged, the energy
check passing (52.25%) and ``runs/signoff.csv`` unchanged, in 170.5 minutes
(release record, section Six-release make signoff).

Targets and results
-------------------

The figures come from the recorded run on a clean clone of commit e2c3b99, whose figures equal those of ``signoff run signoff/baltrum_acq_v4.toml`` in the working tree on commit 518863a's layout, which passed every check but ``record`` before the rows existed (final DEF sha256 47e107d4f9eb3837...;
`release 4.0 record <../runs/2026-12-27-release-4.0.rst>`__).

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - release 4.0
     - release 3.0
   * - core_clk
     - 7.692 ns in func and bist
     - 7.692 ns
     - 8.695 ns
   * - setup slack, slow, every mode
     - not negative
     - +0.206 ns
     - +0.448 ns
   * - hold slack, fast
     - not negative
     - +0.088 ns
     - +0.116 ns
   * - flow's final slack against sign-off's
     - within 20 ps in every mode and corner
     - within 1 ps in func, shift and bist at both corners
     - within 1 ps
   * - power on the workload run, typical
     - at most 43.2 mW
     - 41.09 mW
     - 36.16 mW at 115 MHz
   * - power by class: clock network, registers, combinational, macros
     -
     - 7.45, 16.57, 14.82, 2.25 mW
     - 6.49, 14.65, 13.04, 1.99 mW
   * - reference acquisition's energy
     - report, no bar
     - 405.07 uJ (-5.6%; search 274.00, capture 19.44, sweep 111.63 uJ, the sweep in 2.57 ms)
     - 429.12 uJ
   * - search and idle power, typical
     - report, no bar
     - 1.70 and 0.98 mW: the clock trunks above the gates hold 43 core_clk
       and 29 hclk buffers against 72 and 50, which outweighs 13% more
       edges (``doc/power_v4_search_idle.rst``, release record)
     - 1.84 and 1.19 mW at 115 MHz
   * - NSSS latency, from the acceptance of the last sample of the later
       NSSS window to the hclk edge at which ``irq`` rises
     - at most 345,000 cycles
     - 333,479 cycles (2.57 ms)
     - 333,477 cycles (2.90 ms)
   * - spare reach, functional core_clk endpoints with all nine types
       within their detour
     - report, no bar
     - 97.92% (5,610 of 5,729)
     - 99.97% (5,727 of 5,729)
   * - macro reads: worst slack, read clock slew, read pin load
     - slew at most 0.2 ns, about 0.01 pF
     - +0.279 ns (u_re1), 0.074 ns, 0.0115 pF
     - +1.247 ns, 0.202 ns, 0.0112 pF (banks and RE macros)
   * - cells
     - at most 66,000 by synthesis
     - 53,656 by synthesis, 62,255 placed (559 spares)
     - 53,280 by synthesis, 61,922 placed (559 spares)
   * - cell area
     -
     - 892,048 um2
     - 889,586 um2
   * - clock arrival core_clk, hclk (slow); clock skew, port skew, clock slew
     - slew 150 ps at typical; port registers within 0.5 ns of the mean
     - 2.088, 0.918 ns; 0.243, 0.183 ns, 91.5 ps
     - 2.323, 1.058 ns; 0.313, 0.222 ns, 90.5 ps
   * - function
     - release 3.0's runs at 7.692 ns
     - 16 of 16 at 7.692 ns, ``bist_retain`` among them; gatesim 24 of 24; ``bist_status`` on the RTL, synthesized and final netlists
     - 16 of 16; gatesim 24 of 24
   * - planted faults
     - each fails its run
     - 4 of 4
     - 4 of 4
   * - equivalence
     - final netlist equal to the synthesis and the patched RTL
     - both pass
     - both pass
   * - coverage, mutants
     - 90%; 85% of 30, 70% of 20 in control logic
     - 98.9% of lines, 97.8% of branches; 28 of 30 and 17 of 20 caught
     - 98.9%, 97.8%; 27 of 30, 18 of 20
   * - slices
     - 828 registers within 5 um, in order
     - 828 at 0.00 um, none out of order
     - same
   * - IR drop
     - 3% per rail
     - 0.094%
     - 0.094%
   * - DRC, LVS, routing
     - clean
     - pass; 0 violations; TopMetal2 empty
     - pass

Detour slack of the spares
--------------------------

At 130 MHz the spares keep less of their reach. Of the 5,729 functional
core_clk endpoints, 5,610 (97.92%) have all nine spare types within the detour that their slack covers. The tightest endpoint (+0.206 ns) covers a detour of 43 um, 45 endpoints have less than +0.403 ns (about 125 um of detour), 405 less than +0.6 ns (about 206 um), and 1% of the endpoints reach less than 141 um. A metal-only change on a path closer
than about +0.4 ns must use a spare within about 125 um of its driver, and
the release 3.0 bar of 99% does not apply (review R4-2). The spare pin check
still finds every spare pin reachable (473 of 473 outputs and 903 of 903 inputs).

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

Open points
-----------

- Parts of this release have the faults of the design review's rows 20 to
  23 (section Found after release 4.0), which release 4.1 mends. The
  interface specification (section BIST result over the bus) says how
  firmware keeps clear of the first three.
- The abstract is not release 2.0's or release 3.0's byte for byte. Its
  geometry is release 2.0's (checked by ``make v4-views``), and the antenna
  figures of 66 of 167 pins differ from release 3.0's
  (``doc/abstract_antenna_v4.rst``), as the plan expects of every base-layer
  revision.
- The spare reach is a report with no bar at 130 MHz (97.92% (5,610 of 5,729)).
- No ATPG and no fault coverage figure, as in every release.
- The rtl check rests 538 of 19,023 compare points on 20,000 random cycles
  (the lane products), as in every release.
- The spare reach's BIST rows time ``u_regs.u_sync_bist_fail.stage1``
  without release 2.1's BIST constraint and show a false miss there, as in
  release 3.0.
- The synchronizers' MTBF rests on an assumed time constant and window,
  since the kit gives no metastability data (integration notes).
- The GDS carries no fill, and density is not checked on the block: fill
  and density are left to the top.
