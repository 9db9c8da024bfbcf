Release 2.1
===========

Release 2.1 is release 2.0 with ECO 2: the BIST result in STATUS[9:8] and
the revision 0x01 in ID[15:8], made in metal only on release 2.0's spare
cells (specification, section Release 2.1; runs 2026-12-26-eco2,
2026-12-26-eco2-bench and 2026-12-26-spare-reach). This record gives the
runs that release it.

.. figure:: 2026-12-26-eco2-area.png
   :width: 700

   The changed area of release 2.1, from ``build/eco2/eco_area.png`` of
   the layout signed off below (the same picture as in run
   2026-12-26-eco2: the final DEF is the same).

Runs
----

Each run on a fresh clone, with the lock folder beside it, so that sign-off
judged the lock:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - result
   * - recorded ``make signoff`` of all four releases
     - bc3f5e0
     - ``make signoff SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS`` for ``signoff/baltrum_acq.toml`` (30 passed),
       ``signoff/baltrum_acq_eco1.toml`` (31 passed),
       ``signoff/baltrum_acq_v2.toml`` (30 passed) and
       ``signoff/baltrum_acq_eco2.toml`` (31 passed), record not
       applicable while recording, in 110 minutes. ``runs/signoff.csv``
       gained release 2.1's 14 rows, committed as 4b7658d; the other rows
       did not change
   * - release run
     - 4b7658d
     - ``make eco2``, then ``signoff run signoff/baltrum_acq_eco2.toml --release``
     - ``SIGNOFF PASS``, 32 passed, ``"release": true``, record 16 of 16
       figures matched, nothing open; 20 minutes with the build (3.5
       minutes of it the build)
   * - CI
     - bc3f5e0
     - ``.ci/run`` with an empty HOME
     - 19 steps pass in 492 s (8.2 minutes), while the recorded run above
       built its first releases on the same machine
   * - CI
     - 242bd64
     - ``.ci/run`` with an empty HOME
     - 19 steps pass in 428 s (7.1 minutes), the machine otherwise idle

The recorded ``make signoff`` rebuilt releases 1.0, 1.1, 2.0 and 2.1 from
the RTL, wrote and checked the four releases' views, ran every own check on
the four layouts and the ``bist_status`` runs on each design, and then ran
the four sign-offs two at a time (1.0 with 1.1, then 2.0 with 2.1). The
final DEFs of that clean checkout:

.. code-block:: text

   c5f438eb35058409c6b1f2a905d10411c37d56bead23bd0e69bca842f8b2e491  build/pnr/final.def   (release 1.0)
   ec991f0c1d4d1eb10550485e81f6751f1c955cc30be0f65f65422a6d9c90b9cc  build/eco/final.def   (release 1.1)
   45f59147344e2568e7c273621c7ac3ea8e6e51296b877d8a68c3dea1ccccd773  build/v2/final.def    (release 2.0)
   6fc01c27e3b25b5da243dc754afd26e6fa2feee49af8cace89adc9f76dc39acd  build/eco2/final.def  (release 2.1)

The first three are the hashes of their releases. Release 2.1's is the one
that the clean clone of d90d573 and the working tree gave (run
2026-12-26-eco2). The release run's clone of
4b7658d built the same final DEF.

Figures
-------

Release 2.1's sign-off figures beside release 2.0's, both from the recorded
run of bc3f5e0 (the sign-off command's own figures):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup slack, slow, func (ns)
     - +0.4026
     - +0.4025
   * - hold slack, worst of all modes and corners (ns)
     - +0.1196
     - +0.1196
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets routed again (goal at most 83)
     - 
     - 83
   * - synthesized cells
     - 55,084
     - 55,044
   * - standard-cell area (um2)
     - 901,570
     - 901,570
   * - wire length (um)
     - 3,352,336
     - 3,366,630
   * - power at typical on the workload (mW)
     - 43.21
     - 43.24
   * - timed endpoints / excepted
     - 58,555 / 15,624
     - 58,621 / 15,642
   * - exceptions
     - 26
     - 28

Release 2.1's synthesis has 40 cells fewer than release 2.0's, since the
patched RTL is synthesized afresh only to find the difference; the layout
keeps release 2.0's cells, with 32 spares connected. The two new exceptions
are the status crossing's max delay and hold false path on the new first
stages; the 66 new timed endpoints and 18 new excepted ones are the seven
new registers' pins. The wire length grows by 14.3 mm: the 83 nets routed
again, among them the clock, reset and scan taps of the seven spare flops
and the bus read path to the OR2 spares about 650 um away (run
2026-12-26-eco2).

Report lines
------------

From the recorded sign-off of ``signoff/baltrum_acq_eco2.toml`` (bc3f5e0):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 450 s
   frozen base_layers | 0 changes
   frozen pins | 0 changes
   frozen pin_order | 0 changes
   frozen outline | 0 changes
   goals cells_added | 0 (at most 0)
   goals cells_removed | 0 (at most 0)
   goals cells_moved | 0 (at most 0)
   goals cells_resized | 0 (at most 0)
   goals nets_rerouted | 83 (at most 83)
   slack setup/func/slow_1p08V_125C | 0.40251 ns (at least 0), u_bins.u_bank3.rdata_q[5]$_DFFE_PP0P_/Q to u_bins.u_bank2.u_macro/A_DIN[9]
   slack hold/func/fast_1p32V_m40C | 0.11964 ns (at least 0), u_npss.p_re[13]$_DFFE_PP0P_/Q to u_npss.u_dline.u_macro/B_DIN[13]
   PASS  crossings    14 of 14 items passed, 913 s
   crossings synchroniser/u_bist.bist_done | 2 crossings
   equiv registers | 5658 of 5658 registers' next states proved equal to the synthesised netlist
   rtl registers | 5157 of 5642 registers' next states proved equal to the RTL
   rtl random | 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 485 of 19023 compare points rest on 20000 random cycles
   faults eco2_plain_sync | caught by bench:run/test=bist_release+bist_status,sram_stuck_bit=5: BENCH FAIL bist_status: BIST 3: STATUS[8] reads 1 2 edges after bist_done rose
   lvs top/baltrum_acq | compared 197840 instances, 63256 nets and 167 ports
   power total | 43.24 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  drc          3 of 3 items passed, 2458 s
           note: density was not checked
   SIGNOFF PASS baltrum_acq_eco2: 31 passed; not applicable: rebuilt, levels, record

From the release run (4b7658d):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        63 of 63 items passed, 140 s
   PASS  frozen       4 of 4 items passed, 315 s
   PASS  drc          3 of 3 items passed, 814 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 929 s
           note: not a full proof: 485 of 19023 compare points rest on 20000 random cycles
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS baltrum_acq_eco2: 32 passed; not applicable: rebuilt, levels

Own checks
----------

The recorded ``make signoff`` ran these on release 2.1's layout and designs,
all passing (excerpt of its log):

.. code-block:: text

   eco2 views: build/eco2/views/baltrum_acq.lef equals build/v2/views/baltrum_acq.lef
   28 passed, 0 failed                                   (check-eco2-views)
   liberty arcs: slow: 894 tables, 122 moved by more than 10 ps
   liberty arcs: fast: 894 tables, 85 moved by more than 10 ps   (equal to doc/liberty_arcs_eco2.rst)
   slices: 828 registers, worst distance 0.00 um, 0 faults, report build/eco2/final.slices.txt
   check_tm2: pass, TopMetal2 and TopVia2 are empty
   scan shift: 9 chains from build/eco2/scan_chains.txt
   scan shift: 9 passed, 0 failed
   scan capture: pass, build/eco2/scan_capture_netlists/final.v unloads the response of build/eco2/scan_capture_netlists/planned.v
   scan capture faults: 4 passed, 0 failed
   check_floorplan_eco: spares 37 clusters, 32 cells used, 704 tied inputs, 368 unloaded outputs
   check_floorplan: all checks passed
   check-floorplan-eco2-unlisted: the check fails on the used spare left off the list, as it must
   xcheck: no unknown control output                      (on build/eco2/rtl)
   bist_status: rtl_v2: fail at every seed, as expected
   bist_status: gates_v2_final: fail at every seed, as expected
   bist_status: rtl_plain_sync: fail at every seed, as expected
   bist_status: rtl_eco2: pass at every seed, as expected
   bist_status: gates_eco2_synth: pass at every seed, as expected
   bist_status: gates_eco2_final: pass at every seed, as expected
   bench check: v2: pass, as expected
   bench check: eco2: pass, as expected
   bench check: v2_status: fail, as expected
   bench check: plain_sync: fail, as expected

The exception report of release 2.1 found 0 endpoints outside their class
in each mode (426 excepted endpoints in func, 6,080 in shift, 428 in bist).
The change's two exceptions end on the two new first stages, 2 endpoints
each in shift and bist; in func they reach none, since case analysis on
``bist_mode`` holds the BIST controller's clock gate shut:

.. code-block:: text

   exception report: func   eco2.sdc:30  ECO 2: the BIST result into hclk set_max_delay       0 endpoints (), 0 outside synchronizer first stage
   exception report: shift  eco2.sdc:30  ECO 2: the BIST result into hclk set_max_delay       2 endpoints (data 2), 0 outside synchronizer first stage
   exception report: bist   eco2.sdc:30  ECO 2: the BIST result into hclk set_max_delay       2 endpoints (data 2), 0 outside synchronizer first stage

Not checked
-----------

- The release run skips the kit's extra DRC rules for a block of over 10,000
  cells; they ran and passed in the recorded run. No run checks density.
- The rtl check rests 485 of 19,023 compare points on 20,000 random cycles
  rather than a proof (the lane product registers, as in every release);
  equiv proves every register of the final netlist against the patched
  synthesis.
- No ATPG pattern set or fault coverage figure exists.
- Release 2.1's five surviving mutants are release 1.0's five (section
  Surviving mutants compared, below).

Surviving mutants compared
--------------------------

A later run on commit 0ab2ad3, with release 2.1's sources from
``make eco2-sources``:
``signoff run signoff/baltrum_acq_eco2.toml --only lock,design,bench,coverage,mutants``
(SIGNOFF PARTIAL, as a run of five checks must end; lock, design, bench,
coverage and mutants pass). The mutant check caught 26 of 30 (1 more proved
equivalent) and 19 of 20 in control logic (3 more proved equivalent), as in
release 2.1's recorded run. Its five survivors, from the report's notes:

.. code-block:: text

   survivor 0 (all): acq_lane.sv:163: g_lane[1].u_lane.in_last_q is never reset
   survivor 4 (all): acq_sorter.sv:197: '!abort' stuck at 1, in the logic of u_sorter.done
   survivor 12 (all): acq_clock_gate.sv:9: u_peak.u_cg.enable stuck at 1 at pin GATE of u_peak.u_cg.u_cell
   survivor 17 (all): baltrum_acq.sv:57: u_bist.bist_mode stuck at 0 in 'scan_en | bist_mode', in the logic of g_lane[0].u_lane.gate_test_en
   survivor 100 (control): baltrum_acq.sv:57: scan_en stuck at 0 in 'scan_en | bist_mode', in the logic of g_lane[0].u_lane.gate_test_en

These are release 1.0's five, which release 1.0's sign-off record traces to
no effect at a port (:doc:`2026-12-25-final-signoff`, section Mutants). ECO
2's patches add no survivor in this draw. The draw picks its mutants from
the patched RTL, so a mutant of ECO 2's new logic that was not drawn is not
tested by this comparison.
