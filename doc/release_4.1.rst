Release 4.1
===========

Release 4.1 is release 4.0 with the mends of four faults, laid out anew on
release 4.0's floorplan and signed off at release 4.0's limits, with core_clk
at 7.692 ns (130 MHz). ID[15:8] reads 0x04. In normal operation every result
at a port and in a register is release 4.0's, cycle for cycle, and the
pass-through latency and the NSSS latency (333,479 core cycles) are release
4.0's. The four faults are in the design review (section Found after
release 4.0, rows 20 to 23) and the specification (section Release 4.1):

- an NPSS_START that restarts the stream 7 to 13 samples after a stream's
  start gives bins one decimated sample late (releases 1.0 to 4.0)
- a core reset just after a completion is raised delivers it with cleared
  results, or a sweep's as an NPSS completion (releases 1.0 to 4.0)
- a core reset alone can make a false acknowledge or completion
  (releases 1.0 to 4.0)
- scan capture does not test the register group gates' enables (releases
  3.0 and 4.0)

Take release 4.1's views from ``make v41-views`` (``build/v41/views/``) as a
set. The abstract has release 2.0's outline, pins, layers and obstructions
(checked by ``make v41-views``), and the antenna figures, Liberty arcs,
clock insertion delays, netlists and scan chains are new (integration notes,
section Release 4.1).

How it is made
--------------

``make v41-sources`` applies release 4.0's patches and then three more to
copies in ``build/v41/src/``:

- ``mend/rtl.patch``: the four mends, in the front end, the NPSS unit, the
  register file, the peak unit, the sorter and the top
- ``mend/v41_rtl.patch``: the revision 0x04
- ``mend/tb.patch``: the bench's tests of the mends (below)

``flow/release41.mk`` runs release 4.0's targets in ``build/v41/`` with
these sources, so release 4.1 takes release 4.0's synthesis, constraints,
outline, pin plan, macro placement, grid, slices, spares, stages and
settings, with three differences
(`release 4.1 record <../runs/2026-12-27-release-4.1.rst>`__):

- ``constraints/v41/bist_result.sdc`` finds the BIST result's two first
  stages through inverters as well as buffers, since release 4.1's
  placement puts an inverter pair on ``bist_fail``'s wire, where ECO 2's
  constraint found one stage of two and stopped the flow
- the scan stitching keeps a synchronizer's first stage off the end of a
  chain with a pattern that matches synthesis's register names, where the
  common setting matches no name; the first layout ended the hclk chain at
  ``u_sync_bist_fail.stage1``, which then drove ``scan_out[8]``, and
  sign-off's crossing check failed on it
- the layout checks add a stuck-at-0 on a sorter entry gate's enable to
  the planted scan capture faults

No ECO or metal change of release 4.0 was made, so no such script is left
out of the build. The ECO flows of releases 1.1 and 2.1 still run in
``make signoff`` at this commit, and release 4.1's sources still take ECO
1's and ECO 2's RTL patches. ``signoff/baltrum_acq_v41.toml`` signs release
4.1 off with ``signoff/baltrum_acq_v4.limits.toml``.

Tests of the mends
------------------

Each test fails on release 4.0's RTL with the same bench and passes on
release 4.1's. Each mend taken out again is a planted fault of the sign-off
configuration, which its run must report.

.. list-table::
   :header-rows: 1

   * - test (run)
     - what it does
     - release 4.0's RTL
   * - ``npss_restart`` (``+test=npss+npss_restart``)
     - NPSS_START at every sample spacing 0 to 16 after a core reset's
       release and after an ABORT, with samples in every cycle and at a
       random rate of 70 to 95%, each search against the model
     - 25 of 68 searches wrong, spacings 8 to 14 at full rate
   * - ``done_reset`` (``+test=reset_core+done_reset``)
     - ``core_rst_n`` falls at each of 20 core cycles around the end of a
       search and of a sweep of three cells, with a command written during
       the reset; the outcome must be the completion with its own done bit
       and true result, or no event with the results held
     - search: PEAK registers read 0 at 6 offsets; sweep: ``npss_done`` set
       at 7 offsets
   * - ``capture_hold`` (``+test=ahb_errors+capture_hold+command_reset``)
     - 20 hclk cycles of scan capture with no transfer and moving write
       data, then every configuration register read back
     - NCO_STEP, NPSS_CONFIG, FRAME_OFFSET and NSSS_START take the write data
   * - ``command_reset`` and ``lone_reset`` (``make mend-random-rtl``)
     - 64 commands held across a core reset, and 24 core resets alone after
       a completion, with the random first-stage model at seeds 1 to 4
     - 16 to 21 of 64 commands end with OKAY, 5 to 10 of 24 resets change
       the registers (``make mend-random-demo``)

``command_reset`` also runs in the sign-off bench with the plain
synchronizer, where release 4.0 passes it too. ``make v41-layout-checks``
plants a stuck-at-0 on ``u_sorter.g_entry[0]``'s gate enable in release
4.1's final netlist, and the scan capture simulation sees it in the
unloaded response; in release 4.0's final netlist the same fault leaves
the response unchanged.

Sign-off
--------

``signoff run signoff/baltrum_acq_v41.toml --record`` on a clean clone of
commit a2c827e, with the lock folder beside it, ended with ``SIGNOFF PASS``
(30 passed), and its 14 rows of ``runs/signoff.csv`` are commit aa89b12.
After the bench gained ``cold_start`` (commit 6c8d0ef), the same recorded
run on a clean clone of 6c8d0ef ended with ``SIGNOFF PASS`` (30 passed) in
58.1 minutes and left ``runs/signoff.csv`` unchanged. On a fresh clone of
6c8d0ef, ``make v41-route`` and then ``signoff run
signoff/baltrum_acq_v41.toml --release`` ended with ``SIGNOFF PASS`` (31
passed), release true, the 16 recorded figures matched and nothing open, in
43.7 minutes. The release run skipped the kit's extra DRC rules, as a
release run of this size does, and both recorded runs ran them. Every run
built the final DEF with sha256 05be8ab2..., as the working tree did.

Targets and results
-------------------

The figures come from the recorded run (final DEF sha256 05be8ab2...;
`release 4.1 record <../runs/2026-12-27-release-4.1.rst>`__) and the
project's own checks on the same layout.

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - release 4.1
     - release 4.0
   * - setup slack, slow, every mode
     - not negative
     - +0.260 ns
     - +0.206 ns
   * - hold slack, fast
     - not negative
     - +0.085 ns
     - +0.088 ns
   * - flow's final slack against sign-off's
     - within 20 ps in every mode and corner
     - within 1 ps in func, shift and bist at both corners
     - within 1 ps
   * - power on the workload run, typical
     - at most 43.2 mW
     - 40.17 mW
     - 41.09 mW
   * - power by class: clock network, registers, combinational, macros
     -
     - 6.61, 16.43, 14.89, 2.25 mW
     - 7.45, 16.57, 14.82, 2.25 mW
   * - NSSS latency, from the acceptance of the last sample of the later
       NSSS window to the hclk edge at which ``irq`` rises
     - at most 345,000 cycles
     - 333,479 cycles (2.57 ms)
     - 333,479 cycles
   * - spare reach, functional core_clk endpoints with all nine types
       within their detour
     - report, no bar
     - 96.04% (5,508 of 5,735)
     - 97.92% (5,610 of 5,729)
   * - macro reads: worst slack, read clock slew, read pin load
     - slew at most 0.2 ns, about 0.01 pF
     - +0.298 ns (u_re1), 0.074 ns, 0.0116 pF (banks and RE macros)
     - +0.279 ns, 0.074 ns, 0.0115 pF
   * - cells
     - at most 66,000 by synthesis
     - 53,560 by synthesis, 62,497 placed (559 spares)
     - 53,656, 62,255
   * - cell area
     -
     - 895,987 um2
     - 892,048 um2
   * - clock arrival core_clk, hclk (slow); clock skew, port skew, clock slew
     - slew 150 ps at typical; port registers within 0.5 ns of the mean
     - 1.891, 1.268 ns; 0.228, 0.153 ns, 99.6 ps
     - 2.088, 0.918 ns; 0.243, 0.183 ns, 91.5 ps
   * - function
     - release 4.0's runs and the tests of the mends at 7.692 ns
     - 16 of 16 at 7.692 ns, the tests of the mends and ``cold_start`` among them; gatesim 24 of 24; ``bist_status`` on the RTL, synthesized and final netlists; ``make mend-random-demo``
     - 16 of 16; gatesim 24 of 24
   * - planted faults
     - each fails its run
     - 8 of 8 (the four of release 4.0, with the group gate fault on the
       mended test enable, and each mend taken out)
     - 4 of 4
   * - equivalence
     - final netlist equal to the synthesis and the patched RTL
     - both pass
     - both pass
   * - coverage, mutants
     - 90%; 85% of 30, 70% of 20 in control logic
     - 98.97% of lines, 98.10% of branches; 27 of 30 and 18 of 20 caught
     - 98.9%, 97.8%; 28 of 30 and 17 of 20
   * - slices
     - 828 registers within 5 um, in order
     - 828 at 0.00 um
     - same
   * - IR drop
     - 3% per rail
     - 0.112%
     - 0.094%
   * - DRC, LVS, routing
     - clean
     - pass; 0 violations; TopMetal2 empty
     - pass

Surviving mutants
-----------------

The draw of the recorded run at commit a2c827e caught 26 of 30 (86.7%) and
18 of 20 in control logic (90%), and with ``cold_start`` the runs at commit
6c8d0ef catch 27 of 30 (90%) and 18 of 20. Four survivors are release 4.0's: lane 1's
``in_last_q`` never reset, ``!abort`` stuck at 1 in the sorter's done,
``abort`` stuck at 0 as u_npss's return to idle, and ``command_next != 0``
stuck at 1 in u_regs' command load. Two were new:

- ``u_peak.peak0_bin[3]`` inverted on the register's output, which feeds
  only its own hold path and the bus copy. The peak unit's clock runs for
  exactly one edge between the result's load and the bus copy (the cycle of
  ``done``), so the held bit is inverted once and read inverted once, and
  no functional run can tell the mutant apart. It stays a survivor.
- ``u_regs.u_sync_toggle.stage2`` never reset. The benches ran the clocks
  through every reset, which flushes the second stage, and with release
  4.1's mends the bus takes every toggle change as an event. The bench's
  ``cold_start`` run (``+test=cold_start+reset_host``) now holds the clocks
  still through a power-up reset and sees the false completion that such a
  stage gives (caught in the release run at commit 6c8d0ef).

Open points
-----------

- The abstract is not release 4.0's byte for byte. Its geometry is release
  2.0's, and the antenna figures of 84 of 167 pins differ from release
  4.0's (``doc/abstract_antenna_v41.rst``).
- No phase power run was made, so the acquisition energy and the search
  and idle power of release 4.1 are not measured.
- The bench's runs take longer than sign-off's guide of 40 s in all (49 s
  in the release run), which slows gatesim and mutants.
- ``command_reset`` passes on release 4.0's RTL with the plain
  synchronizer, so in the sign-off bench it is a regression check; the
  random first-stage runs carry its case.
- A core reset that asserts within a register's resolution window of the
  core edge at which a request is answered or a completion raised can leave
  the toggle and the answer or kind registers resolved apart. The register
  file does not order that case.
- The spare reach is a report with no bar, and the MTBF rests on an assumed
  time constant and window, as for release 4.0.
- No ATPG and no fault coverage figure; the rtl check rests part of its
  compare points on random cycles, as in every release.
- The GDS carries no fill, and density is not checked on the block: fill
  and density are left to the top.
