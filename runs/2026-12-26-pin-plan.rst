Release 2.0 pin plan
====================

Release 1.0 placed only the ``fe_`` pins by script. Every other signal pin
was left to the pin placer inside an edge region, so ``dm_re`` and ``dm_im``
rose out of bit order on the east edge, ``ahb_hwdata[31:29]`` stood about
400 um from the rest of the bus on the north edge, and ``scan_in`` spanned
600 um of the south edge. Release 2.0's pin script (``flow/pins_v2.tcl``)
places every signal pin from the pin plan (``flow/pin_plan_v2.txt``), as the
plan derives it (specification, section Release 2.0).

Layout of these figures: release 2.0's flow at commit 84cfe9a, rebuilt
unchanged at ca465c2 (final DEF equal byte for byte in ``build/v2`` and a
second folder).

Pins as placed
--------------

From the generated pin table (``scripts/pin_table.py`` on the final DEF):

.. code-block:: text

   edge   layer   first pin     at                  last pin     at                  pitch  pins
   west   Metal5  fe_valid      (0.36, 788.76)      fe_im[11]    (0.36, 889.56)      4.20   25
   east   Metal3  dm_valid      (2382.84, 632.94)   dm_im[11]    (2382.84, 685.44)   2.10   26
   north  Metal2  ahb_haddr[0]  (1046.40, 1515.42)  irq          (1257.60, 1515.42)  2.40   89
   south  Metal2  core_clk      (1717.44, 0.36)     single                                  1
   south  Metal2  core_rst_n    (1727.52, 0.36)     scan_out[8]  (1782.72, 0.36)     2.40   24

Every strap over u_bank2 stands exactly between two ``fe_`` pins, 1.0 um
from each pin's centre, and eight straps fall inside the group. The east
group is centred between the core's bottom and the RE macros' halo.

Judged at global route
----------------------

``make port-nets`` reads the global-route database of each release, follows
each pin's net through its port buffers to the first other cell, takes the
global router's wire length of those nets and times each edge's ports in the
functional mode at the slow corner (placement parasitics on the global-route
database). Overflow is the global-route stage's own count.

.. code-block:: text

   layout edge  pins pin nets (um) pin to logic (um) worst port slack (ns) overflow (gcells)
   1.0    west  25   23414         23414             +1.468                0
   1.0    east  26   691           27720             +3.185                0
   1.0    north 89   2852          47304             +5.060                0
   1.0    south 25   965           9086              +4.733                0
   2.0    west  25   24005         24710             +1.772                0
   2.0    east  26   706           26438             +3.061                0
   2.0    north 89   2175          42272             +5.266                0
   2.0    south 25   1490          12758             +3.304                0

The north group stands over the register block and shortens the bus wiring
by 5,000 um. The south group is compact, so the scan chains' ends, which lie
along the south edge across the block, reach it over longer wires (+3,700
um), still with 3.3 ns to spare in the functional mode. The west nets are
the Metal5 runs over u_bank2 in both releases. The whole design's global
route length is 4,481,957 um against 4,495,593 um in release 1.0, and both
have no overflow.

The pass-through's output registers stand 804 to 1,078 um from the east
pins (846 to 1,050 um in release 1.0), since they also feed the decimator.
The 3.5 ns output budget covers that (sign-off's port items, run
2026-12-26-release-2.0).

Pin check
---------

``scripts/check_floorplan.py`` takes the pin plan with ``--pin-plan`` and
then holds each group to its edge, layer, order along the edge, pitch and
contiguity, and every signal pin to the plan. Without it, release 1.0's DEFs
keep their edge and layer rules, and both of release 1.0's DEFs (placed and
final) pass. ``make check-pin-swap-v2``, a CI step, swaps the places of
``dm_re[3]`` and ``dm_re[4]`` in a copy of release 2.0's placed DEF and
requires the check to fail on it:

.. code-block:: text

   pin swap: build/v2/detail_place.def passes
   FAIL: east group dm_valid to dm_im[11]: in the plan's order by rising y (1 out of order, first dm_re[3] at y 645.540 um, then dm_re[4] at 643.440 um)
   FAIL: east group dm_valid to dm_im[11]: every step 2.10 um (3 steps off, first dm_re[2] to dm_re[3] 4.200 um)
   pin swap: pass, the check fails on the swapped copy

A copy with ``dm_valid`` on Metal4, one with ``irq`` moved between two
``dm_re`` pins, and a plan without ``irq`` were also seen to fail it, once
each, in scratch copies that are not kept.

Not checked
-----------

The pin table traces port registers through at most six levels of logic, so
``hclk``, ``hresetn``, ``core_clk``, ``core_rst_n``, ``scan_en``, the
unread inputs and ``scan_out[2]`` (behind a longer chain of hold buffers)
have no register distance in it.
