Release 3.0
===========

Release 3.0 is release 2.1's function at lower power on new base layers
(specification, section Release 3.0; records 2026-12-26-power-baseline,
2026-12-26-power-levers and 2026-12-26-release-3.0-layout). This record
gives the runs that sign it off and release it.

.. figure:: 2026-12-26-release-3.0-layout.png
   :width: 700

   Release 3.0's routed block, from ``build/v3/routed.png`` of the layout
   signed off below, scaled to 1,000 pixels.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - result
   * - sign-off of the working tree
     - 17d2d0d's layout
     - ``signoff run signoff/baltrum_acq_v3.toml``
     - 30 passed; ``record`` failed, since ``runs/signoff.csv`` had no row
       for release 3.0 yet; 54 minutes beside other runs
   * - recorded sign-off on a clean clone
     - 17d2d0d
     - ``make v3-route``, then ``signoff run signoff/baltrum_acq_v3.toml
       --record``
     - ``SIGNOFF PASS``, 30 passed, record not applicable while recording,
       in 56 minutes with the build. ``runs/signoff.csv`` gained release
       3.0's 14 rows, committed as 1b0f14c
   * - release run on a clean clone
     - 1b0f14c
     - ``make v3-route``, then ``signoff run signoff/baltrum_acq_v3.toml
       --release``
     - ``SIGNOFF PASS``, 31 passed, ``"release": true``, record 16 of 16
       figures matched, nothing open; 49 minutes with the build. The kit's
       extra DRC rules were not run, as for every release run of a block of
       this size
   * - recorded ``make signoff`` of all five releases
     - 17d2d0d
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2``
     - not finished at landing. It rebuilt all five releases from the RTL
       to their final DEFs (below), wrote and checked every release's views
       and ran every own check on the five layouts in 63 minutes, then
       signed off release 3.0 and release 2.0 side by side: ``SIGNOFF
       PASS`` for both (30 passed each), and ``runs/signoff.csv`` came out
       equal to commit 1b0f14c's, so release 3.0's recorded rows repeat.
       ``make energy`` on that clone gave the same 898.754 and 429.121 uJ
       (52.25%). At landing the sign-offs of releases 1.0 and 1.1 had
       passed 27 and 28 checks with none failed and were in their DRC, and
       release 2.1's had not started
   * - recorded ``make signoff`` of all five releases, repeated
     - 0ab2ad3
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2`` on a clean
       clone with an empty build folder and HOME
     - exit 0 in 207.8 minutes: the five releases from the RTL to their
       final DEFs (below), their views and every own check in 48 minutes;
       ``SIGNOFF PASS`` at all five configurations (releases 1.0, 2.0 and
       3.0 30 passed, releases 1.1 and 2.1 31 passed, ``lock`` passed in
       each, the kit's extra DRC rules run), two side by side; the same
       five surviving mutants as before in each; ``make spare-power``;
       ``make energy`` 898.754 to 429.121 uJ, 52.25%, PASS. The rows that
       ``--record`` wrote left ``runs/signoff.csv`` equal to the commit's,
       so every release's recorded figures repeat
   * - CI
     - 771fe3c
     - ``.ci/run`` with an empty HOME
     - 26 steps pass in 28.0 minutes, beside the lever layouts, their phase
       power runs and a sign-off on the same machine (load about 30)
   * - CI
     - ee7536b
     - ``.ci/run`` with an empty HOME
     - 26 steps pass in 11.6 minutes, beside the recorded builds (load
       about 8)
   * - CI
     - 1ad4ed4
     - ``.ci/run`` with an empty HOME
     - 26 steps pass in 11.3 minutes, beside the recorded ``make signoff``'s
       builds and a power simulation (load about 5)

Every clean clone had the lock folder beside it, so that sign-off judged the
lock. The working tree and all four clean clones built the same final DEF of
release 3.0, and both clean clones of the recorded ``make signoff`` rebuilt
the released DEFs of the other four:

.. code-block:: text

   c5f438eb35058409...  build/pnr/final.def   (release 1.0)
   ec991f0c1d4d1eb1...  build/eco/final.def   (release 1.1)
   45f59147344e2568...  build/v2/final.def    (release 2.0)
   6fc01c27e3b25b5d...  build/eco2/final.def  (release 2.1)
   fc3d17627540d4015b73ec05a401af8e213751f97e5fc0d24df288dccfc93bcb  build/v3/final.def  (release 3.0)

The last lines of the five sign-off logs of the repeated recorded
``make signoff`` (commit 0ab2ad3):

.. code-block:: text

   SIGNOFF PASS baltrum_acq: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS baltrum_acq_eco1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS baltrum_acq_v2: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS baltrum_acq_eco2: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS baltrum_acq_v3: 30 passed; not applicable: frozen, rebuilt, levels, record

From the recorded run of 17d2d0d's report:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS baltrum_acq_v3: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures
-------

Sign-off's figures of release 3.0 (recorded run) beside release 2.0's
(recorded run of bc3f5e0), and the energy of the reference acquisition from
``make energy`` with sign-off's typical SPEF of each:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 3.0
     - change
   * - power on the workload run, typical
     - 43.21 mW
     - 36.16 mW
     - -16.3% (goal: at most 38.8 mW)
   * - clock network, registers, combinational, macros
     - 8.63, 19.79, 12.79, 1.99 mW
     - 6.49, 14.65, 13.04, 1.99 mW
     -
   * - energy of the reference acquisition
     - 898.75 uJ
     - 429.12 uJ
     - -52.3% (target: at least -10%)
   * - setup slack, slow
     - +0.403 ns
     - +0.448 ns
     - goal: at least +0.40 ns
   * - hold slack, fast
     - +0.120 ns
     - +0.116 ns
     -
   * - cells by synthesis, placed
     - 55,084, 62,700
     - 53,280, 61,935
     -
   * - cell area
     - 901,570 um2
     - 889,586 um2
     - -1.3%
   * - clock arrival core_clk, hclk (slow)
     - 1.819, 0.903 ns
     - 2.323, 1.058 ns
     -
   * - clock skew, port skew, clock slew
     - 0.528 ns, 0.457 ns, 80.7 ps
     - 0.313 ns, 0.222 ns, 90.5 ps
     -
   * - IR drop, VDD
     - 0.077%
     - 0.094%
     -

The flow's final timing on the open extraction equals sign-off's within
1 ps in every mode and corner (func and bist +0.448 / +0.116 ns, shift
+4.129 / +0.116 ns).

Own checks on release 3.0's layout
----------------------------------

Run in the working tree on the same layout, and again by the recorded
``make signoff``:

- ``make v3-layout-checks``: slices 828 registers at 0.00 um, none out of
  order; clock report (core_clk 2.440 ns mean at slow, skew 0.325 ns);
  exception report 0 endpoints outside their class in func, shift and
  bist, with release 2.1's BIST constraint ending on its two first stages;
  TopMetal2 and TopVia2 empty; scan shift through all 9 chains; scan
  capture against the placed netlist and 3 planted faults seen; floorplan
  check with release 3.0's pin plan and spare rules (43 clusters, 3 in each
  of channels A, B and C, none in the wire band or the blocked rows); the
  pin table and the spare report (473 of 473 spare outputs and 903 of 903
  inputs reachable)
- ``make check-floorplan-v3-faults``: the check fails with one channel
  cluster removed and with a cell in the blocked rows
- ``make v3-xcheck``: no unknown control output on release 3.0's RTL
- ``make bist-status-v3``: ``bist_status`` with the random first-stage
  model passes at four seeds on the RTL, the synthesized and the final
  netlists
- ``make v3-spare-reach``: 5,727 of 5,729 functional core_clk endpoints
  (99.97%) have all nine spare types within their detour; the bin path
  from ``u_bins.u_bank3.rdata_q[5]`` to ``u_bank2``'s A_DIN[9] has
  +1.953 ns (release 2.0 +0.403, release 1.0 +2.575)
- ``make v3-views``, ``make check-v3-views``, ``make v3-arcs``: the views;
  the Liberty check passes 28 of 28 within 10 ps; the moved arcs match
  ``doc/liberty_arcs_v3.rst``. ``make check-v3-abstract`` fails: 78 of
  167 pins' antenna figures differ from release 2.0's
- energy: the phase power runs on release 3.0's final layout with the
  recorded run's typical SPEF, and ``make energy-check`` against release
  2.0's tables of the power baseline record: 52.25% saving. ``make
  energy-check-fails`` fails the check on release 2.0 against itself, as
  it must. The recorded ``make signoff`` reruns both releases in
  ``make energy``

Density
-------

``make v3-density`` of commit 3f809a1, on the final GDS of release 3.0
(sha256 bcfad07c98fdbd9a..., built by the clean clone of the recorded
``make signoff``), ran the kit's KLayout density deck at 4 threads in 11
minutes. The deck ended with exit 1, and the table's judgement fails, since
the block carries no fill (``build/v3/density/density.txt``):

.. code-block:: text

   layer       density  minimum  maximum  verdict
   Activ        31.83%   35.00%   55.00%  below minimum
   GatPoly      23.32%   15.00%        -  ok
   Metal1       25.72%   35.00%   60.00%  below minimum
   Metal2       15.23%   35.00%   60.00%  below minimum
   Metal3       17.78%   35.00%   60.00%  below minimum
   Metal4       17.94%   35.00%   60.00%  below minimum
   Metal5        9.21%   35.00%   60.00%  below minimum
   TopMetal1     8.50%   25.00%   70.00%  below minimum
   TopMetal2     0.00%   25.00%   70.00%  below minimum
   LBE           0.00%        -   20.00%  ok
   violated rules: AFil.g, M1.j, M1Fil.h, M2.j, M2Fil.h, M3.j, M3Fil.h, M4.j, M4Fil.h, M5.j, M5Fil.h, TM1.c, TM2.c
   density: FAIL, 8 layers outside their limits, 13 rules violated

The judgement failed, as it must, with exit 2 on a copy of the log without
Metal3's line and on one with Metal3's figure made unreadable. Fill is
left to the top (integration notes, section Release 3.0).

The project's judgement of density was withdrawn after this run, and
``make v3-density`` and its table script were removed: density is a check
that sign-off makes on a filled design, and the block carries no fill, so
the project does not judge it itself. The table above stays as a record of
what was run.

Not covered
-----------

- The abstract is not release 2.0's byte for byte (above).
- The release run skips the kit's extra DRC rules for a block of this
  size; the recorded run ran them.
- The GDS carries no fill, and density is not checked on the block; fill
  and density are left to the top. The density table below was measured
  once, and its judgement was withdrawn.
- The spare reach's BIST rows time ``u_regs.u_sync_bist_fail.stage1``
  without release 2.1's BIST constraint and show a false miss there.
