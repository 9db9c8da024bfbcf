Release 2.0
===========

Release 2.0 is the implementation for the next base-layer tape-out: release
1.1's function synthesized as a whole, every signal pin from the pin plan,
37 spare clusters and one root buffer on each clock pin (specification,
section Release 2.0; runs 2026-12-26-pin-plan and 2026-12-26-spares). This
record gives the sign-off runs that release it.

.. figure:: 2026-12-26-release-2.0-layout.png
   :width: 700

   Release 2.0's routed block, from ``build/v2/routed.png`` of the layout
   signed off below.

Runs
----

Three runs on fresh clones, each with the lock folder beside it, so that
sign-off judged the lock:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - result
   * - recorded sign-off of release 2.0
     - 3a13171
     - ``make v2-route``, then ``signoff run signoff/baltrum_acq_v2.toml --record``
     - ``SIGNOFF PASS``, 30 passed (record not applicable while
       recording), 49 minutes. ``runs/signoff.csv`` gained release 2.0's
       rows, committed as 5c456d0; the other rows did not change
   * - release run
     - 5c456d0
     - ``make v2-route``, then ``signoff run signoff/baltrum_acq_v2.toml --release``
     - ``SIGNOFF PASS``, 31 passed, ``"release": true``, record 16 of 16
       figures matched, nothing open; 23 minutes with the build
   * - recorded ``make signoff`` of all three releases
     - ca465c2
     - ``make signoff SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS`` for ``signoff/baltrum_acq.toml`` (30 passed),
       ``signoff/baltrum_acq_eco1.toml`` (31 passed) and
       ``signoff/baltrum_acq_v2.toml`` (30 passed), record not applicable
       while recording, in 150 minutes. Its ``runs/signoff.csv`` came out
       equal to the committed one

The recorded ``make signoff`` rebuilt release 1.0, ECO 1 and release 2.0 from
the RTL, wrote the three releases' views and checked them, and ran every own
check on the three layouts before the three sign-off runs. The final DEFs of
that clean checkout:

.. code-block:: text

   c5f438eb35058409c6b1f2a905d10411c37d56bead23bd0e69bca842f8b2e491  build/pnr/final.def   (release 1.0)
   ec991f0c1d4d1eb10550485e81f6751f1c955cc30be0f65f65422a6d9c90b9cc  build/eco/final.def   (release 1.1)
   45f59147344e2568e7c273621c7ac3ea8e6e51296b877d8a68c3dea1ccccd773  build/v2/final.def    (release 2.0)

Release 1.0's and ECO 1's are the hashes of their releases. Release 2.0's
final DEF was the same in all three clones and in the working tree.

CI (``.ci/run``, which runs ``make check``) passed its 17 steps on a clean
clone of commit daca2f6 with an empty HOME in 6.7 minutes, and on commit
50df583 in 11.7 minutes while two sign-off runs shared the machine.

Figures
-------

Release 2.0's sign-off figures beside release 1.0's (sign-off run of commit
441e8e1). Both are the sign-off command's own figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 2.0
   * - setup slack, slow, func (ns)
     - +0.725
     - +0.403
   * - hold slack, worst of all modes and corners (ns)
     - +0.113
     - +0.120
   * - synthesized cells
     - 55,026
     - 55,084
   * - placed cells
     - 63,452
     - 62,700 (481 spares)
   * - standard-cell area (um2)
     - 903,404
     - 901,570
   * - wire length (um)
     - 3,366,466
     - 3,352,336
   * - power at typical on the workload (mW)
     - 43.69
     - 43.21
   * - IR drop VDD / VSS (%)
     - 0.058 / 0.056
     - 0.077 / 0.064
   * - clock slew at typical (ps)
     - 87.4
     - 80.7
   * - core_clk insertion at slow / fast (ns)
     - 1.944 / 0.852
     - 1.819 / 0.816
   * - hclk insertion at slow / fast (ns)
     - 0.880 / 0.367
     - 0.903 / 0.391
   * - coverage, lines / branches (%)
     - 98.8 / 97.7
     - 98.8 / 97.7
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - timed endpoints / excepted
     - 58,555 / 15,624
     - 58,555 / 15,624

Release 2.0's worst setup path runs from a bank read register in channel B
to u_bank2's write data (``u_bins.u_bank3.rdata_q[5]`` to
``u_bins.u_bank2.u_macro/A_DIN[9]``), a path of the bin unit that the pins
and spares do not touch. Its worst hold path ends at the delay line's write
data at the fast corner.

Report lines
------------

From the sign-off report of ``signoff/baltrum_acq_v2.toml``:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   slack setup/func/slow_1p08V_125C | 0.4026 ns (at least 0), u_bins.u_bank3.rdata_q[5]$_DFFE_PP0P_/Q to u_bins.u_bank2.u_macro/A_DIN[9]
   slack hold/func/fast_1p32V_m40C | 0.11957 ns (at least 0), u_npss.p_re[13]$_DFFE_PP0P_/Q to u_npss.u_dline.u_macro/B_DIN[13]
   rtl registers | 5149 of 5635 registers' next states proved equal to the RTL
   rtl random | 0 differences from the RTL in 64 random runs of 20000 cycles
   lvs top/baltrum_acq | compared 197840 instances, 63256 nets and 167 ports
   power total | 43.21 mW on the run test=workload, mode func, corner typ_1p20V_25C

From the release run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        63 of 63 items passed, 256 s
   PASS  drc          3 of 3 items passed, 1090 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 1109 s
           note: not a full proof: 538 of 19002 compare points rest on 20000 random cycles
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS baltrum_acq_v2: 31 passed; not applicable: frozen, rebuilt, levels

The five mutant survivors that the run names are release 1.0's: the lane's
``in_last_q`` reset, the sorter's ``done`` under abort, the peak unit's gate
enable, and the two terms of lane 0's test enable.

Own checks
----------

``make signoff`` ran these on release 2.0's layout, all passing:

.. code-block:: text

   slices: 828 registers, worst distance 0.00 um, 0 faults, report build/v2/final.slices.txt
   exception report: func, 426 endpoints under an exception, 0 outside their class
   exception report: shift, 6071 endpoints under an exception, 0 outside their class
   exception report: bist, 426 endpoints under an exception, 0 outside their class
   check_tm2: pass, TopMetal2 and TopVia2 are empty
   scan shift: 9 passed, 0 failed
   scan capture faults: 4 passed, 0 failed
   scan capture: pass, build/v2/final.v unloads the response of build/v2/detail_place.v
   check_floorplan: spares 37 clusters, 481 cells, 777 tied inputs, 407 unloaded outputs
   check_floorplan: all checks passed
   check views: tolerance 10 ps
   28 passed, 0 failed

The four-state check runs on the patched RTL, which release 1.1 and release
2.0 share.

Not checked
-----------

- The release run skips the kit's extra DRC rules for a block of over 10,000
  cells; they ran and passed in the recorded run. No run checks density.
- No ATPG pattern set or fault coverage figure exists.
- No metal-only change has been made with the spares (run
  2026-12-26-spares).
