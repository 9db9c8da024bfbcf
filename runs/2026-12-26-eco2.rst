ECO 2: metal-only change on release 2.0's spares
================================================

ECO 2 makes the BIST result and a revision readable over the bus
(specification, section Release 2.1) on release 2.0's routed layout, in
metal only: no cell is added, moved, resized or removed, fill included, and
the base layers are release 2.0's. It is the first use of release 2.0's
spare cells. Every figure here comes from the build of commit d90d573 (final
DEF sha256 6fc01c27…), which later commits build unchanged, unless another
run is named. The release record (2026-12-26-release-2.1) has the sign-off.

.. image:: 2026-12-26-eco2-area.png
   :width: 400
   :alt: the area that ECO 2 changed, with the used spares and their nets

The picture shows the used spare cells and the nets on their pins, from
``make eco2`` (``build/eco2/eco_area.png``, halved). The BIST registers
stand at the bottom, the bus register file at the top.

How it is made
--------------

``flow/eco2.mk`` runs these steps in ``build/eco2``:

1. ``make eco2-sources``: ``eco/eco2_rtl.patch`` and ``eco/eco2_tb.patch``
   go onto copies of ECO 1's patched RTL and bench.
2. Synthesis of the patched RTL with release 1.0's script
   (``build/eco2/synth``), the reference of ``equiv``.
3. ``scripts/eco_spares.py`` finds the difference by value and writes it as
   layout commands. It pairs the registers of both syntheses by name (seven
   are new), and takes as changed the sinks that the new registers reach or
   that differ on 256 random patterns: ``ahb_hrdata[8]`` and ``[9]``. For
   each it builds the exact function of the patched synthesis and of the
   layout's netlist as decision diagrams over their sources
   (``scripts/bdd.py``), and splits the difference by the new registers'
   values into functions of the old sources: ``ahb_hrdata[8]`` = old OR
   (read of ID) OR (three ``bist_done`` stages AND read of STATUS), and
   ``ahb_hrdata[9]`` = old OR (three ``bist_done`` stages AND ``bist_fail``
   stage 3 AND read of STATUS). The two read decodes are found in the layout
   as the AND of two existing nets each. That gives 10 gates (7 AND2, 3 OR2)
   and 7 registers. The script then checks the edited layout netlist against
   the patched synthesis exactly at both ports and at the seven data inputs,
   and on random patterns at all 19,079 other sink pins.
4. Mapping onto spares, nearest first by type. The registers take the seven
   free spare flops within 300 um of an hclk leaf that has no clock gate
   between it and the hclk pin and has room for a load, in the assignment
   with the least data wire of all (4,200 um). Gates take the nearest free
   AND2 and OR2 within 400 um of the old drivers; where none was left, an
   AND2 is built from a MUX2 whose A0 keeps its tie (three times). Each tap
   of an existing net starts at the spare buffer nearest its driver when it
   is longer than 150 um, and every run over 400 um goes through spare
   drive-4 buffers.
5. Connections. Each spare flop takes ``CLK`` from the nearest such hclk
   leaf, ``RESET_B`` from the nearest ``hresetn`` buffer net and ``SCE``
   from the nearest ``scan_en`` net, each with fewer than 8 loads, and the
   seven flops join chain 8 between ``u_regs.best_comb_q[8]`` and
   ``u_regs.resp_q[2]`` in their data order, so chain 8 holds 455
   registers. The script writes the chain report that the scan checks read.
6. ``flow/eco2.tcl`` on release 2.0's ``final.odb``: releases the used
   spares from dont_touch, runs the commands, checks that every cell keeps
   its master, place and orientation, destroys the wires of the touched
   nets only, and routes them (incremental global route, then the detailed
   router). A round in which the router moves another net's wires is taken
   back, and the nets that it moved are held as special nets, whose wires
   the router keeps, in the next round.
7. ``flow/eco2_finish.tcl``: the release's finish without fill, with the
   change's constraint (``eco/eco2.sdc``) after each mode's.

Spares left out
---------------

The router can reach some spare pins only through release 2.0's wires. With
those wires held, it reported no access to ``spare_4_3_mux2/X`` (DRT-0073)
and shorts or spacing faults against the held wires at the pins of
``spare_5_4_or2``, ``spare_4_5_and2``, ``spare_4_4_flop`` and
``spare_3_4_mux2``. These five are left out of the mapping
(``ECO2_AVOID``), found in four rounds of the mapping and the route. With
them out, the first round moves no other net, so none is held.

Spare cells used
----------------

32 spare cells from 16 clusters: 7 flops, 4 AND2, 3 MUX2 used as AND2,
3 OR2 and 15 drive-4 buffers. The distance is the Manhattan distance from
the cell to the pin that it drives.

.. list-table:: Spare cells that ECO 2 uses (``build/eco2/eco2_used.txt``)
   :header-rows: 1

   * - cell
     - cluster
     - used as
     - for
     - drives (Manhattan um)
   * - ``spare_3_0_buf4``
     - 3_0
     - buf4
     - repeats u_regs.u_sync_bist_fail.stage1/D from u_bist.bist_fail
     - ``spare_3_1_buf4/A`` (250)
   * - ``spare_3_1_buf4``
     - 3_1
     - buf4
     - repeats u_regs.u_sync_bist_fail.stage1/D from u_bist.bist_fail
     - ``spare_3_2_buf4/A`` (250)
   * - ``spare_3_2_buf4``
     - 3_2
     - buf4
     - repeats u_regs.u_sync_bist_fail.stage1/D from u_bist.bist_fail
     - ``spare_4_2_buf4/A`` (236)
   * - ``spare_3_4_and2``
     - 3_4
     - and2
     - eco2_n4
     - ``spare_4_4_mux2/A1`` (244), ``spare_4_5_mux2/A1`` (494)
   * - ``spare_3_4_buf4``
     - 3_4
     - buf4
     - repeats eco2_n2
     - ``spare_5_4_and2/B`` (472)
   * - ``spare_3_4_or2``
     - 3_4
     - or2
     - net9404 (``ahb_hrdata[9]``)
     - ``output9404/A``, the port's buffer (644)
   * - ``spare_3_5_buf4``
     - 3_5
     - buf4
     - repeats eco2_n4 input A
     - ``spare_3_4_and2/A`` (263)
   * - ``spare_3_5_flop``
     - 3_5
     - flop
     - u_regs.bist_done_s4
     - ``spare_3_4_buf4/A`` (253), ``spare_5_2_flop/SCD`` (1234)
   * - ``spare_4_0_buf4``
     - 4_0
     - buf4
     - repeats u_regs.u_sync_bist_done.stage1/D from u_bist.bist_done
     - ``spare_4_1_buf4/A`` (231)
   * - ``spare_4_1_buf4``
     - 4_1
     - buf4
     - repeats u_regs.u_sync_bist_done.stage1/D from u_bist.bist_done
     - ``spare_4_2_flop/D`` (253)
   * - ``spare_4_2_buf4``
     - 4_2
     - buf4
     - repeats u_regs.u_sync_bist_fail.stage1/D from u_bist.bist_fail
     - ``spare_5_2_flop/D`` (254)
   * - ``spare_4_2_flop``
     - 4_2
     - flop
     - u_regs.u_sync_bist_done.stage1
     - ``spare_4_3_flop/D`` (250), ``spare_4_3_flop/SCD`` (250)
   * - ``spare_4_3_and2``
     - 4_3
     - and2
     - eco2_n3
     - ``spare_4_4_mux2/S`` (258), ``spare_5_4_mux2/S`` (508)
   * - ``spare_4_3_buf4``
     - 4_3
     - buf4
     - repeats eco2_n1 input B
     - ``spare_4_4_and2/B`` (263)
   * - ``spare_4_3_flop``
     - 4_3
     - flop
     - u_regs.u_sync_bist_done.stage2
     - ``spare_4_3_and2/B`` (17), ``spare_4_5_flop/D`` (499), ``spare_4_5_flop/SCD`` (499)
   * - ``spare_4_3_or2``
     - 4_3
     - or2
     - net9403 (``ahb_hrdata[8]``)
     - ``output9403/A``, the port's buffer (656)
   * - ``spare_4_4_and2``
     - 4_4
     - and2
     - eco2_n1
     - ``spare_4_4_or2/A`` (2)
   * - ``spare_4_4_buf4``
     - 4_4
     - buf4
     - repeats eco2_n2
     - ``spare_5_4_and2/A`` (237)
   * - ``spare_4_4_mux2``
     - 4_4
     - AND2 from MUX2, A0 held low
     - eco2_n5
     - ``spare_4_4_or2/B`` (6)
   * - ``spare_4_4_or2``
     - 4_4
     - or2
     - eco2_n6
     - ``spare_4_3_or2/B`` (250)
   * - ``spare_4_5_buf4``
     - 4_5
     - buf4
     - repeats eco2_n4 input A
     - ``spare_3_5_buf4/A`` (236)
   * - ``spare_4_5_flop``
     - 4_5
     - flop
     - u_regs.bist_done_s3
     - ``spare_4_4_buf4/A`` (253), ``spare_3_5_flop/D`` (236), ``spare_3_5_flop/SCD`` (236)
   * - ``spare_4_5_mux2``
     - 4_5
     - AND2 from MUX2, A0 held low
     - eco2_n9
     - ``spare_3_4_or2/B`` (491)
   * - ``spare_5_0_buf4``
     - 5_0
     - buf4
     - repeats u_regs.u_sync_bist_done.stage1/D from u_bist.bist_done
     - ``spare_4_0_buf4/A`` (250)
   * - ``spare_5_2_flop``
     - 5_2
     - flop
     - u_regs.u_sync_bist_fail.stage1
     - ``spare_5_3_flop/D`` (250), ``spare_5_3_flop/SCD`` (250)
   * - ``spare_5_3_buf4``
     - 5_3
     - buf4
     - repeats eco2_n3
     - ``spare_4_3_and2/A`` (264)
   * - ``spare_5_3_flop``
     - 5_3
     - flop
     - u_regs.u_sync_bist_fail.stage2
     - ``spare_5_4_flop/D`` (250), ``spare_5_4_flop/SCD`` (250)
   * - ``spare_5_4_and2``
     - 5_4
     - and2
     - eco2_n2
     - ``spare_5_3_buf4/A`` (263)
   * - ``spare_5_4_buf4``
     - 5_4
     - buf4
     - repeats eco2_n4 input B
     - ``spare_3_4_and2/B`` (499)
   * - ``spare_5_4_flop``
     - 5_4
     - flop
     - u_regs.bist_fail_s3
     - ``spare_5_4_mux2/A1`` (9), ``u_regs.resp_q[2]$_DFFE_PN0P_/SCD`` (342)
   * - ``spare_5_4_mux2``
     - 5_4
     - AND2 from MUX2, A0 held low
     - eco2_n8
     - ``spare_5_5_buf4/A`` (254)
   * - ``spare_5_5_buf4``
     - 5_5
     - buf4
     - repeats eco2_n9
     - ``spare_4_5_mux2/S`` (255)

Nets changed
------------

83 nets: 51 nets of release 2.0 whose connections change, and
32 new ones (``build/eco2/eco2_nets.txt``). Only these are routed
again; every other net keeps release 2.0's wires, which sign-off's
``nets_rerouted`` confirms (83, goal at most 83).

Release 2.0's nets: ``net9403``, ``net9404``, ``spare_4_4_low0``, ``net11162``, ``spare_4_3_low1``, ``_001097_``, ``spare_4_4_low1``, ``spare_5_4_low0``, ``spare_3_4_low1``, ``spare_5_3_low1``, ``spare_4_3_low0``, ``spare_4_5_low1``, ``spare_3_5_low1``, ``spare_3_4_low0``, ``spare_5_4_low1``, ``_001095_``, ``spare_5_5_low1``, ``spare_4_5_low2``, ``spare_3_5_low2``, ``spare_5_4_low2``, ``spare_5_0_low1``, ``net9407``, ``spare_4_0_low1``, ``spare_4_1_low1``, ``spare_4_2_low2``, ``spare_4_3_low2``, ``spare_3_0_low1``, ``net9408``, ``spare_3_1_low1``, ``spare_3_2_low1``, ``spare_4_2_low1``, ``spare_5_2_low2``, ``spare_5_3_low2``, ``clknet_leaf_2_hclk``, ``net14000``, ``net11062``, ``net11061``, ``clknet_leaf_19_hclk``, ``net14035``, ``net10708``, ``clknet_leaf_8_hclk``, ``net14022``, ``net10758``, ``clknet_leaf_13_hclk``, ``net13982``, ``net10743``, ``clknet_leaf_5_hclk``, ``net10616``, ``net16436``, ``net10626``, ``u_regs.best_comb_q[8]``.

New nets: ``eco2_old1``, ``eco2_old2``, ``eco2_n1``, ``eco2_n2``, ``eco2_n3``, ``eco2_n4``, ``eco2_n5``, ``eco2_n6``, ``eco2_n8``, ``eco2_n9``, ``eco2_spare_4_5_flop_q``, ``eco2_spare_3_5_flop_q``, ``eco2_spare_4_3_flop_q``, ``eco2_spare_5_4_flop_q``, ``eco2_spare_5_3_flop_q``, ``eco2_spare_4_2_flop_q``, ``eco2_spare_5_2_flop_q``, ``eco2_buf1``, ``eco2_buf2``, ``eco2_buf3``, ``eco2_buf4``, ``eco2_buf5``, ``eco2_buf6``, ``eco2_buf7``, ``eco2_buf8``, ``eco2_buf9``, ``eco2_buf10``, ``eco2_buf11``, ``eco2_buf12``, ``eco2_buf13``, ``eco2_buf14``, ``eco2_buf15``.

Loads on the nets that the change taps
--------------------------------------

No tapped net goes over the fanout limit of 8. After the change the clock
leaves that the spare flops take hold 6 to 8 loads, the ``hresetn`` nets 4
to 8 and the ``scan_en`` nets 7 to 8 (``build/eco2/eco2_report.txt``). Every
tap of an existing data net is on a net with fewer than 8 loads, and the
spare buffers carry the long runs.

Timing
------

The flow's timer, extracted, at both corners, with the change's constraint
(``build/eco2/final.timing.txt``) against release 2.0's final timing:

.. list-table::
   :header-rows: 1

   * - scene
     - release 2.0 setup / hold (ns)
     - ECO 2 setup / hold (ns)
   * - func slow
     - +0.545 / +0.339
     - +0.545 / +0.339
   * - func fast
     - +3.489 / +0.115
     - +3.489 / +0.115
   * - shift slow
     - +3.831 / +0.339
     - +3.831 / +0.339
   * - shift fast
     - +7.507 / +0.115
     - +7.506 / +0.115
   * - bist slow
     - +0.545 / +0.339
     - +0.545 / +0.339
   * - bist fast
     - +3.507 / +0.115
     - +3.507 / +0.115

The worst paths through the used spares have +4.507 ns of setup and +0.440
ns of hold (``build/eco2/eco.paths.txt``). The delay of every wire that the
change adds, against the spare pitch derivation, is in the spare reach
record (2026-12-26-spare-reach).

The change taps the read strobe and two word decodes of the read path with
150 to 360 um of wire to the nearest spare buffers. The clock-to-output arcs
of ``ahb_hrdata`` move, up to +0.863 ns at slow on
bits 8 and 9 and up to +0.717 ns on others, and the ``hresetn`` setup arc
by +0.361 ns at slow, where the spare flops' reset taps load the reset
nets. That the read arcs move through the load on the tapped decodes is
inferred from where the taps are, and was not traced bit by bit. The integration notes list every arc that moved by more than 10 ps
(``make eco2-arcs``: 122 tables at slow and 85 at fast). The
``bist_done`` and ``bist_fail`` arcs moved by less than 10 ps, since each
flag's tap starts at a spare buffer 116 and 221 um from its register.

Checks on ECO 2's layout
------------------------

``make eco2-layout-checks`` on this build:

- slice report: 828 registers, worst 0.00 um, none out of order;
- clock report in every mode and corner: hclk insertion 0.905 / 0.930 /
  0.940 ns (min / mean / max) at slow against release 2.0's 0.903 / 0.928 /
  0.938 ns, skew 0.035 ns in both;
- exception report with the change's constraint: 0 endpoints outside their
  class in any mode; the change's two exceptions end on the two first
  stages only, 2 endpoints each in the shift and bist modes and none in the
  functional mode, where case analysis on ``bist_mode`` holds the BIST
  controller's clock gate shut (counts from the recorded run of bc3f5e0,
  run 2026-12-26-release-2.1);
- TopMetal2 and TopVia2 empty;
- scan shift through all nine chains at their lengths, chain 8 with 455;
- scan capture of the final netlist against the netlist that the change
  planned (``build/eco2/eco2_planned.v``, release 2.0's final netlist with
  the edits made in it), 8 random loads: the responses match;
- planted capture faults: all three change the response;
- floorplan check with the list of used spares: passes (37 clusters, 32
  cells used, 704 tied inputs, 368 open outputs), and fails on a copy of
  the list with one used OR2 left out (``make check-floorplan-eco2-unlisted``);
- views: ``make eco2-views`` writes ECO 2's views, whose abstract LEF equals
  release 2.0's byte for byte, and ``make check-eco2-views`` passes 28 of 28.

Weaknesses
----------

- The change script's exact check covers the two changed ports and the new
  registers' data inputs; the other sink pins are compared on 256 random
  patterns only. Sign-off's ``equiv`` is the proof.
- The changed sinks are those that the new registers reach or that differ
  on random patterns, so a sink whose function changed without a new
  register and without showing on 256 patterns would be missed; ``equiv``
  would then fail.
- The difference must split into product terms of the new registers and
  functions of the old sources that one layout net, or the AND or OR of two,
  carries; the script fails otherwise.
- The five spares left out were found by routing, not by a check of pin
  access before the mapping.
- The spare OR2s stand 650 um from the ports' buffers, since the gates go
  to the spares nearest the old drivers, not the loads.
- The ``bist_fail`` first stage (``spare_5_2_flop``) takes its clock over
  255 um of wire, and the chain's stages stand 250 um apart, as the grid
  gives them.
