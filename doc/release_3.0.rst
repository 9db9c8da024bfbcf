Release 3.0
===========

Release 3.0 is the next base-layer revision of the block: release 2.1's
function, clock, throughput, outline, pins, macro placement and power grid,
at lower power. The register groups go behind clock gates of their own, the
NPSS unit's clock runs only in cycles with work, and the clock gates stand
among their registers. The rows below the macro column are blocked and the
bank channels hold spare clusters, as release 2.0's spare reach record
proposed. ID[15:8] reads 0x02 (interface specification, section BIST result
over the bus).

Take release 3.0's views from ``make v3-views`` (``build/v3/views/``) as a
set. The abstract has release 2.0's outline, pins, layers and obstructions,
but the antenna figures of 78 of its 167 pins differ from release 2.0's (see
Open points). The clock insertion delays are new, so balance the top to
release 3.0's views (integration notes, section Release 3.0).

How it is made
--------------

The specification (section Release 3.0) derives each lever from release
2.0's power by phase (`power baseline record
<../runs/2026-12-26-power-baseline.rst>`__), and each lever was built and
measured alone (`lever record <../runs/2026-12-26-power-levers.rst>`__):

- ``power/v3_rtl.patch``: the revision and ``group_test_en``, which is
  ``test_mode`` alone, for every new group gate
- ``power/levers/01_clock_groups.patch``: 40 group gates over 1,325
  registers that hold in most cycles of a phase (lanes, DFT, sorter,
  sequencer, configuration words and command)
- ``power/levers/02_npss_gate.patch``: the NPSS unit's gate opens for an
  accepted sample and its schedule only
- the clock tree lever: each clock gate placed among its registers before
  the tree, with leaf clusters of 150 um (``flow/settings_v3.mk``)

The lane-input lever was taken back, since it could not be laid out alone
and its estimate was under 0.05 mW. Sizing within the spare detours resized
nothing and is off. Memory enables needed no change.

``make v3-sources`` applies ECO 1's and ECO 2's patches and these to copies
in ``build/v3/src/``, and ``make v3-route`` lays the synthesis out in
``build/v3/`` (`layout record <../runs/2026-12-26-release-3.0-layout.rst>`__).
The flow differs from release 2.0's in the blocked rows, the channel spare
clusters, the free Metal2 track over each spare output until the final
stage, sign-off's via resistance, the clock tree lever, a routed repair to
the setup goal with margin, and a final timing on the open extraction.
``signoff/baltrum_acq_v3.toml`` signs it off with
``signoff/baltrum_acq_v3.limits.toml``, and its ``[power]`` settings are
release 2.0's (none, so the same workload, mode and corner).

Sign-off
--------

``signoff run signoff/baltrum_acq_v3.toml --record`` on a clean clone of
commit 17d2d0d, with the lock folder beside it, rebuilt release 3.0 and
ended with ``SIGNOFF PASS`` (30 passed). Its 14 rows of ``runs/signoff.csv``
are commit 1b0f14c. On a fresh clone of 1b0f14c, ``make v3-route`` and then
``signoff run signoff/baltrum_acq_v3.toml --release`` ended with
``SIGNOFF PASS``, release true, the recorded figures matched and nothing
open. Both built the final DEF with sha256 fc3d1762... The recorded
``make signoff`` of all five releases on a clean clone of commit 0ab2ad3
built the same DEF and ended with ``SIGNOFF PASS`` at all five
configurations, with release 3.0's recorded rows unchanged, and its energy
check passed (52.25%).

Targets and results
-------------------

The figures come from ``signoff run signoff/baltrum_acq_v3.toml --record``
on a clean clone of commit 17d2d0d, which ended with ``SIGNOFF PASS``, and
from the sign-off of the same layout in the working tree (final DEF sha256
fc3d1762...; `release 3.0 record <../runs/2026-12-26-release-3.0.rst>`__).
The energy of the reference acquisition comes from the phase power runs on
that layout with sign-off's typical SPEF. Later commits change documents,
records, a comment in the settings and the spare reach target, which now
extracts each layout afresh.

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - release 3.0
     - release 2.0
   * - power on the workload run, typical
     - at most 38.8 mW
     - 36.16 mW (-16.3%)
     - 43.21 mW
   * - reference acquisition's energy
     - at least 10% below release 2.0's
     - 429.12 uJ (-52.3%)
     - 898.75 uJ
   * - setup slack, slow, every mode
     - at least +0.40 ns
     - +0.448 ns
     - +0.403 ns
   * - hold slack, fast
     - not negative
     - +0.116 ns
     - +0.120 ns
   * - flow's final slack against sign-off's
     - within 20 ps in every mode and corner
     - within 1 ps
     - 0.107 ns with the layout tool's own extraction (release 3.0's
       first layout)
   * - spare reach, functional core_clk endpoints with all nine types
       within their detour
     - at least 99%
     - 99.97% (5,727 of 5,729)
     - 95.91%
   * - bin path (``u_bins.u_bank3.rdata_q[5]`` to ``u_bank2`` A_DIN[9])
     - 
     - +1.953 ns
     - +0.403 ns (release 1.0: +2.575 ns)
   * - spare pins reached without moving a wire
     - every pin
     - 473 of 473 outputs, 903 of 903 inputs
     - 380 of 407 outputs
   * - cells
     - at most 66,000
     - 53,280 by synthesis, 61,935 placed (559 spares)
     - 55,084 and 62,700 (481 spares)
   * - cell area
     -
     - 889,586 um2
     - 901,570 um2
   * - clock power, register power
     -
     - 6.49 mW, 14.65 mW
     - 8.63 mW, 19.79 mW
   * - clock skew, port skew, clock slew
     - slew 150 ps at typical
     - 0.313 ns, 0.222 ns, 90.5 ps
     - 0.528 ns, 0.457 ns, 80.7 ps
   * - function
     - release 2.1's twelve runs and ``bist_retain``
     - 16 of 16 bench items; gatesim 24 of 24; ``bist_status`` with the
       random first-stage model on the RTL, synthesized and final netlists
     - 
   * - planted faults
     - each fails its run
     - 4 of 4, among them the group gates with ``bist_mode`` in their test
       enable, which ``bist_retain`` reports
     - 
   * - equivalence
     - final netlist equal to the synthesis and the patched RTL
     - both pass
     - 
   * - coverage, mutants
     - 90%; 85% of 30, 70% of 20 in control logic
     - 98.9% of lines, 97.8% of branches; 27 of 30 and 18 of 20 caught
       (one more of each proved equivalent)
     - 98.8%, 97.7%; 26 of 30 and 19 of 20
   * - slices
     - 828 registers within 5 um, in order
     - 828 at 0.00 um, none out of order
     - same
   * - IR drop
     - 3% per rail
     - 0.094%
     - 0.077%
   * - DRC, LVS, routing
     - clean
     - pass; 0 violations; TopMetal2 empty
     - pass

Energy of the reference acquisition
-----------------------------------

``make energy`` runs the phase power runs on both releases' final layouts
with sign-off's typical SPEF of each and fails below a 10% saving. On
release 2.0 against itself it fails, as it must.

.. list-table::
   :header-rows: 1

   * - phase
     - release 2.0 mW
     - release 3.0 mW
     - release 2.0 uJ
     - release 3.0 uJ
   * - search, with the peak scan
     - 4.446
     - 1.838
     - 716.19
     - 296.13
   * - capture, with the DFT
     - 7.482
     - 3.092
     - 46.26
     - 19.12
   * - sweep
     - 47.006
     - 39.270
     - 136.30
     - 113.87
   * - acquisition
     -
     -
     - 898.75
     - 429.12 (-52.3%)
   * - idle
     - 1.070
     - 1.190
     -
     -

Idle draws 0.12 mW more: its clock network takes 0.27 mW more, on the
ungated wire from the tree to each unit gate, which now stands among its
registers (u_sorter, u_nsss, u_frontend and u_peak gain most), and its
registers 0.15 mW less, with u_regs' configuration words behind group gates.
Idle is not part of the acquisition. The sweep's window gives 39.27 mW against
sign-off's 36.16 mW on its workload run, since the window reads u_re0 in
every cycle (power baseline record).

Surviving mutants
-----------------

Five mutants survive on release 3.0's RTL. Four are release 1.0's: lane 1's
``in_last_q`` never reset, ``!abort`` removed from the sorter's done,
``bist_mode`` lost from lane 0's gate test enable, and ``scan_en`` lost from
lane 0's gate test enable (release 1.0's sign-off record gives why no port
shows them). Release 1.0's fifth, the peak unit's gate enable stuck at 1,
was caught or not drawn. The new one is ``command_next != 0`` stuck at 1 in
u_regs' command load: the command register then also loads a zero word,
which is never read, since a write of no command starts no request and the
next command loads the register again. It costs one clock pulse and shows
at no port.

Open points
-----------

- The abstract is not release 2.0's byte for byte. Its outline, pins,
  layers and obstructions are equal, but the antenna figures of 78 of 167
  pins differ, since they come from the wires and cells on each port net
  inside the new layout (``make check-v3-abstract`` fails and stays as a
  listed miss). A top that holds release 2.0's abstract keeps its
  floorplan and routing, but must take release 3.0's abstract for its
  antenna check. ``make v3-abstract-report`` lists the 78 pins with the
  cells on each port net (``doc/abstract_antenna_v3.rst``): on 59 the
  figures are worse for a top, most on ``fe_im[4]``, whose largest
  cumulative ratio went from 26.1 to 245.8 (the largest of the block is
  253.9, against 262.0 in release 2.0). Two pins can't get release 2.0's
  figures while release 3.0 keeps its function and its clock tree lever,
  so no layout attempt was made: ``bist_mode`` feeds five cells in
  release 3.0's netlist against four, with 1.258 against 0.829 um2 of
  gate, and ``core_clk`` feeds the clock tree lever's root buffer
  (``sg13g2_buf_4`` at the core's centre, against ``sg13g2_buf_16``
  beside the pin). Of the others, five nets end
  on cells of other sizes or count (``hresetn``, ``scan_en``,
  ``test_mode``, ``ahb_hwdata[2]``, and ``fe_im[4]`` with a repair diode),
  24 front-end inputs run to registers deep in the new placement, and 47
  follow port buffers that the placer put up to 16 sites or one row away,
  or flipped.
- The lane-input lever was not measured on a routed layout: alone, with the
  clock tree lever, and with a Metal2 cut of 0.45, global routing left 3 to
  5 tracks over in one tile among the lanes below the RE macros.
- The spare reach timing and the exception report read release 2.1's BIST
  constraint only where noted: the spare reach's BIST rows show a false
  miss on ``u_regs.u_sync_bist_fail.stage1``. The core_clk figures are
  unaffected.
- The spare pin check models Metal2 landings only, and spare inputs rely on
  their tie net being cut when a change uses them.
- ``bist_retain`` sees the R3-2 hazard through the register file only: the
  core-side group gates opened by ``bist_mode`` alone do not change any
  register that the bench reads.
- The group gates' functional enables are not tested by the scan capture,
  since ``test_mode`` holds every group gate open (design review, row 23).
  Parts of this release also have the faults of rows 20 to 22 (section Found
  after release 4.0), and release 4.1 mends all four. The interface
  specification (section BIST result over the bus) says how firmware keeps
  clear of the first three.
- Repairs before the final timing still read the layout tool's extraction,
  which is about 0.1 ns pessimistic, so they over-repair.
- The GDS carries no fill, and density is not checked on the block:
  density is a check made on a filled design, so fill and density are left
  to the top's fill step on the merged GDS (integration notes, section
  Release 3.0). Sign-off ran without fill.
