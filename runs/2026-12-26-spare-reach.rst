Spare reach of release 2.0
==========================

.. code-block:: shell

   python3 scripts/spare_reach.py --release 1.0=build/pnr --release 2.0=build/v2 --spares 2.0 \
     --trace 'u_bins.u_bank2.u_macro/A_DIN[9]' 'g_lane[2].u_lane.prod_imag_q[27]$_DFF_PP0_/D' \
       'u_bins.u_bank3.rdata_q[5]$_DFFE_PP0P_->u_bins.u_bank2.u_macro/A_DIN[9]' 'u_bins.u_bank0.u_macro/A_DIN[56]' \
     --follow '2.0:_074714_' '2.0:_074715_' '2.0:rebuffer5748' '2.0:rebuffer5749' '2.0:fanout12069' \
       '2.0:load_slew16777' '1.0:_061165_' '1.0:_061166_' '1.0:rebuffer5463' \
     --add-cluster 250,646 250,1204 --drop-cluster spare_0_0 spare_1_0 spare_2_0

Run it from the top folder with the layout settings that make exports
(``TECH_LEF``, ``LEF_FILES``, ``SLOW_LIB_FILES``, ``RC_FILE``, ``RCX_RULES``,
``SPEF_SCALE_SLOW``, ``SPARE_PREFIX``, ``SPARE_MIX``). It runs ``openroad``
with ``scripts/spare_reach.tcl`` 19 times (15 DEFs, the final ones in three
modes), one run at a time on 4 threads, keeps the runs in ``build/reach``,
writes the report to ``build/reach/spare_reach.txt`` and took 9 minutes. It
stops with ``spare reach: FAIL`` on a missing layout, a missing setting, a
timing run that stops or an empty endpoint table. Each of these was seen
once.

The 250 um spare grid was derived from release 1.0's worst setup slack of
+0.725 ns (specification, section Spare cells). Release 2.0 signed off at
+0.403 ns. This record finds where the 0.32 ns went, measures how many
core_clk endpoints of release 2.0 can take a detour to a spare, and lists
what the next base-layer revision should change. Release 2.0 is not changed.

Layouts and timing
------------------

Every figure comes from the stage DEFs of the two releases in this
checkout: ``build/pnr`` for release 1.0 (final DEF sha256 c5f438eb…) and
``build/v2`` for release 2.0 (final DEF sha256 45f59147…), both the released
hashes. The DEFs are read because the flow's databases carry a newer schema
than OpenROAD reads.

Routed DEFs (``detail_route``, ``eco``, ``final``) are extracted with the
kit's rules and their capacitance scaled by 1.12, as sign-off extracts them,
and timed at the slow corner with the project's SDC of each mode. This
reproduces sign-off: the worst setup slack comes out at +0.7252 ns for
release 1.0 and +0.4026 ns for release 2.0 (sign-off +0.72515 and +0.402598),
and in a one-off comparison the slacks of all 10,831 core_clk setup
endpoints of release 2.0 in func mode agreed within 0.05 ps with the
per-endpoint table of the working tree's sign-off of the same final DEF.
Earlier DEFs are timed with the placement estimate of the platform's wire
RC, with ideal clocks before the clock tree.

Cause of the loss
-----------------

The two releases have different worst paths. Release 1.0's runs through the
multiplier of lane 2, with short wires. Release 2.0's is a bin update
(specification, section Bin accumulation): bank 3's read register, the
select of banks 3 and 4, the saturating adder and the write data of bank 2.
In release 2.0 the lane 2 path has +1.171 ns, and the bin path lost 2.17 ns
against release 1.0, where the same start and end had +2.575 ns.

.. list-table:: Worst core_clk paths, func mode, slow corner (final DEFs)
   :header-rows: 1

   * - release
     - path
     - slack (ns)
     - cells
     - routed wire (um)
     - longest nets (um, fF)
   * - 1.0
     - ``g_lane[2].u_lane.ref_difference_q[1]`` to ``prod_imag_q[27]/D``,
       (1708, 365) to (1776, 493)
     - +0.725
     - 34
     - 959
     - 76 and 19, 76 and 29, 75 and 17
   * - 2.0
     - ``u_bins.u_bank3.rdata_q[5]`` to ``u_bins.u_bank2.u_macro/A_DIN[9]``,
       (95, 561) to (125, 745)
     - +0.403
     - 36
     - 9,029
     - ``net5749`` 2,105 and 237, ``net16778`` 1,973 and 258,
       ``_025303_`` 954 and 115, ``_025304_`` 876 and 121
   * - 1.0
     - the same start and end as release 2.0's
     - +2.575
     - 28
     - 3,145
     - ``net5464`` 889 and 144, ``net5463`` 821 and 123,
       ``rdata_q[5]`` 709 and 94

The start of release 2.0's path, from the report:

.. code-block:: text

   driver pin                                 cell              x um    y um cell ns  cap fF arrival route um vias
   u_bins.u_bank3.rdata_q[5]$_DFFE_PP0P_/Q    sg13g2_sdfrbpq_1  94.6   561.0   0.789   123.1   2.944    780.8   34
   _074714_/Y                                 sg13g2_a22oi_1   151.7    24.5   1.477   115.4   4.464    954.3   14
   _074715_/X                                 sg13g2_and3_2    217.3   648.2   0.923   120.8   5.423    876.2   13
   _074716_/Y                                 sg13g2_xnor2_1   925.8   663.5   0.282     8.8   5.705      8.3    6

The AND-OR gate that selects bit 5 of bank 3 or bank 4 (``_074714_``) stands
at y = 24 um, in the seven rows between the core's south edge and channel
C's soft blockage (x 20 to 865 um, y 22.7 to 49.1 um), which no blockage
covers. Bank 3's read register in channel B drives 781 um of wire down to
it, and its drive-1 output runs 954 um back north. In release 1.0 the same
gate (``_061165_``, with bank 4's bit through a buffer) stands at (720, 605)
at the east end of channel B. The write data of bank 2 takes the same
detour: it leaves the adder at (927, 630), reaches the column at (126, 603)
and runs down to an inverter pair in the same rows (``rebuffer5748`` and
``rebuffer5749`` at y = 38 to 42 um) before it comes back north to the pins
at y = 745.

.. list-table:: Bit 5 from bank 3 to bank 2's write data, arrivals at the slow corner (ns)
   :header-rows: 1

   * - part
     - release 1.0
     - release 2.0
     - change
   * - launch clock at the read register
     - 2.302
     - 2.096
     - -0.206
   * - read register, select and AND, to the adder's first input
     - 2.007
     - 3.327
     - +1.320
   * - adder
     - 3.411
     - 2.766
     - -0.645
   * - adder's output to the macro pin
     - 0.321
     - 1.881
     - +1.560
   * - required time at the pin (slack plus arrival)
     - 10.616
     - 10.473
     - -0.143
   * - slack
     - +2.575
     - +0.403
     - -2.172

The arrivals are those of the timer's path listing, which gives four
digits, so each part is good to about 5 ps.

All five functional endpoints of release 2.0 below +0.725 ns are write data
pins of the banks (``A_DIN[9]`` of banks 2, 0 and 1, ``A_DIN[56]`` of banks
0 and 1). Bit 56 loses its slack the same way: the bank select enable runs
from ``u_bins.add_pair`` at (905, 475) over 1,244 um of wire to
``fanout12069`` at (151, 28) in the same rows, and back (+0.625 ns against
+1.697 ns in release 1.0).

The cells came there in steps. Global placement put the select and the
inverter pair in the rows below channel C, and they did not move after it:

.. code-block:: text

   release  cell            global_place     spares  detail_place     cts  global_route   final
   1.0      _061165_             720,605          -       720,605  720,605       720,605  720,605
   2.0      _074714_              150,24     150,24        150,23   150,23        150,23   150,23
   2.0      rebuffer5748          130,42     130,42        130,42   130,42        130,42   130,42
   2.0      rebuffer5749          122,39     122,39        122,38   122,38        122,38   122,38
   2.0      fanout12069                -          -       913,571   147,26        147,26   147,26
   2.0      load_slew16777             -          -             -        -       121,601  121,601

The spares stage came after global placement and moved none of these
cells. The repair in the clock tree stage moved ``fanout12069`` about
1,300 um (Manhattan) into the rows, and the repair at global route added
the write data's buffers along the detour.

.. list-table:: Setup slack by stage, func mode, slow corner (ns)
   :header-rows: 1

   * - stage
     - flow's log, 1.0
     - flow's log, 2.0
     - worst, 1.0
     - worst, 2.0
     - bit 5 path, 1.0
     - bit 5 path, 2.0
     - ``A_DIN[56]``, 1.0
     - ``A_DIN[56]``, 2.0
   * - global_place
     - not timed
     - not timed
     - -0.262
     - -0.281
     - +2.416
     - +2.105
     - +2.220
     - +2.591
   * - detail_place
     - not timed
     - not timed
     - -0.193
     - -1.744
     - +2.017
     - +1.204
     - +2.320
     - +2.493
   * - cts
     - +0.009 / +0.791
     - -0.043 / +1.038
     - +0.015
     - -0.464
     - +0.978
     - -0.290
     - +1.453
     - +1.052
   * - global_route
     - +0.080 / +0.827
     - -1.524 / +0.132
     - -0.041
     - -0.196
     - +1.871
     - +0.282
     - +1.606
     - -0.139
   * - detail_route
     - +0.796
     - +0.891
     - +0.725
     - +0.403
     - +2.575
     - +0.403
     - +1.697
     - +0.625
   * - final
     - +0.614
     - +0.545
     - +0.725
     - +0.403
     - +2.575
     - +0.403
     - +1.697
     - +0.625

The flow's columns are the first and last func_slow line of each stage's
log, before and after its repair. The other columns are this script's
timing of each stage's DEF. At global placement the bit 5 path had only
0.31 ns less than in release 1.0, and the select drove a placement buffer
beside it (``rebuffer9271``, in
``build/reach/2.0.global_place.func.trace2.json``). Detailed placement
removes the placement buffers but not the inverters, so that the reset nets
are rebuilt as trees, and the drive-1 select was then left to drive 688 um
on its own. The gap to release 1.0 grew to 0.81 ns there, to 1.59 ns at
global route and to 2.17 ns with the routed wire. The block's worst slack
in release 2.0 is below release 1.0's at every stage from detailed
placement on.

The flow's own timer saw less of it. Its final timing gives +0.545 ns for
release 2.0 against +0.614 ns for release 1.0, where sign-off's extraction
gives +0.403 and +0.725 ns. On three nets of the path, the summed resistance
in the flow's SPEF (``build/v2/final.slow.spef``) is 254 to 273 ohm lower
than in this script's (``build/reach/2.0.final.slow.spef``), with 14 to 15
vias on each, and the capacitances agree within about 3%. This fits a via
taken at about 2 ohm by the flow's extraction and at 20 ohm, the technology
LEF's cut resistance, by sign-off's. Only these three nets were compared.
The ECO stage started from the flow's +0.891 ns, above its 0.2 ns repair
margin, and changed nothing on the bin path.

Spare reach at release 2.0's slack
----------------------------------

A metal-only change cuts a net, runs it to the nearest spare at a distance
D and back, and adds the derivation's delay:

.. code-block:: text

   0.107 + (4.33 + 9.07) x 0.173e-3 x D + 2.07e-3 x 0.173e-3 x D^2  ns

The same delay is taken for every spare type, as the derivation takes it
(the slowest spare, ``sg13g2_xor2_1``, drives the return wire). An endpoint
is covered for a type when its slack is at least the delay at D. D is the
Manhattan distance from the centre of the cell that drives the endpoint's
net (the pin's centre where the driver is a macro) to the centre of the
nearest spare of that type, over the 37 clusters of the final DEF. The
second share measures D from the endpoint register's centre (the macro
pin's centre on a macro) instead.

The endpoints are the core_clk setup checks of the final DEF in func mode
at the slow corner, without the 99 under a max-delay exception. Of the
10,831 endpoints, 5,137 are scan data pins (``SCD``), which a functional
change does not reach in func mode, so the main table takes the 5,694
functional ones.

.. list-table:: Release 2.0, func mode, slow corner, 5,694 functional core_clk endpoints
   :header-rows: 1

   * - type
     - spares
     - D median (um)
     - D 90% (um)
     - D max (um)
     - covered
     - share
     - share, D from the endpoint
   * - inv
     - 74
     - 127.4
     - 239.1
     - 970.8
     - 5,479
     - 96.22%
     - 96.01%
   * - nand2
     - 37
     - 128.6
     - 240.7
     - 973.9
     - 5,475
     - 96.15%
     - 95.98%
   * - nor2
     - 37
     - 128.4
     - 241.1
     - 975.8
     - 5,473
     - 96.12%
     - 95.96%
   * - and2
     - 37
     - 128.0
     - 240.7
     - 978.0
     - 5,473
     - 96.12%
     - 95.93%
   * - or2
     - 37
     - 128.1
     - 240.1
     - 980.4
     - 5,472
     - 96.10%
     - 95.94%
   * - xor2
     - 37
     - 128.3
     - 240.3
     - 983.5
     - 5,472
     - 96.10%
     - 95.91%
   * - mux2
     - 37
     - 128.6
     - 239.5
     - 987.8
     - 5,472
     - 96.10%
     - 95.86%
   * - buf4
     - 37
     - 128.6
     - 240.0
     - 992.2
     - 5,469
     - 96.05%
     - 95.86%
   * - flop
     - 37
     - 129.3
     - 235.3
     - 1003.2
     - 5,464
     - 95.96%
     - 95.75%

5,461 endpoints (95.91%) have all nine types within reach. The other modes,
with D from the driver:

.. code-block:: text

   mode   set        endpoints     inv   nand2    nor2    and2     or2    xor2    mux2    buf4    flop all nine
   func   all            10831  98.01%  97.98%  97.96%  97.96%  97.95%  97.95%  97.95%  97.92%  97.88%   97.85%
   func   functional      5694  96.22%  96.15%  96.12%  96.12%  96.10%  96.10%  96.10%  96.05%  95.96%   95.91%
   shift  all            16047 100.00% 100.00% 100.00% 100.00% 100.00% 100.00% 100.00% 100.00% 100.00%  100.00%
   bist   all            11479  98.13%  98.09%  98.07%  98.07%  98.07%  98.07%  98.07%  98.04%  98.00%   97.97%
   bist   functional      6300  96.59%  96.52%  96.49%  96.49%  96.48%  96.48%  96.48%  96.43%  96.35%   96.30%

Every one of the 233 endpoints that miss a type lies in the bank column:

.. code-block:: text

   region                   endpoints  short worst slack   D max margin min   drivers x / y (um)      short drivers x / y (um)
   lanes, other                  2030      0       0.944   348.7      0.437   1067-2355 / 274-1480     -
   bank macro pins                380    131       0.403   898.1     -1.299   22-987 / 40-1264         22-645 / 558-1253
   bank slice registers           340    102       1.392  1003.2     -1.153   23-1008 / 43-1253        23-438 / 569-1253
   lane accumulators              325      0       1.087   286.1      0.579   1468-2064 / 769-1385     -
   u_bins                         226      0       1.276   242.3      1.108   317-1068 / 28-1249       -

Here D is that of the farthest of the nine types, and the margin is the
slack less the detour over it. The short endpoints' drivers stand in
channels B and A (y 558 to 1,253 um), where the nearest clusters are on the
rows below channel C or east of the band, about 600 to 1,000 um away. No
driver in channel C or below it is short, since the three clusters in the
rows below channel C are within reach.

Slack alone would limit few endpoints. Only 5 functional endpoints have less
than +0.725 ns (D of 256 um), and 34 less than +1.0 ns (365 um). 0.1% of
the endpoints can afford less than 268 um and 1% less than 392 um.

What the next base-layer revision should change
-----------------------------------------------

- **Bin path.** Keep the bank selects and their enables out of the rows
  between the core's south edge and channel C (x 20 to 865 um, y 22.7 to
  49.1 um), for instance by extending channel C's soft blockage to the core
  edge, as the rows above u_bank0 are blocked. In release 1.0 the same
  select stood at the east end of channel B, and the path had +2.575 ns.
  In release 2.0 the detour puts 9,029 um of wire on it (3,145 um in release
  1.0) and costs 2.17 ns. It holds all five functional endpoints below
  +0.725 ns. The three clusters in those rows (``spare_0_0``,
  ``spare_1_0``, ``spare_2_0``) then need a place in channel C. Counted
  without them, 5,401 endpoints (94.85%) reach all nine types. The 60
  more that fall short are 51 slice registers and 9 macro pins of banks 4
  and 3, with drivers at y 40 to 603 um.
- **Pitch.** Keep 250 um once the bin path is back to release 1.0's
  slack. The only endpoints that slack limits below the 256 um design
  distance are the five write data pins above, whose paths pass through
  those rows. A pitch derived from +0.403 ns instead gives D = 125 um and a
  125 um grid of 228 points against 54.
- **Clusters on the column.** Add one cluster in channel B and one in
  channel A, with rows kept free for them. Counted with a cluster at
  (250, 646) and one at (250, 1204), which the layout does not hold,
  5,690 of the 5,694 endpoints (99.93%) reach all nine types, against
  95.91%, and no bank slice register is short. The four still short are
  write data pins (``A_DIN[9]`` of banks 2 and 0, ``A_DIN[32]`` of bank 4,
  ``A_DIN[33]`` of bank 2). With these two clusters added and the three
  below channel C left out, 5,670 (99.58%) reach all nine types, and 15
  slice registers of channel C (drivers at y 134 to 138 um) are short, so
  channel C needs its own cluster as well. Whether the channels have room
  for 13 cells beside the slice rows was not checked.
- **Lane accumulators.** No cluster is needed there at release 2.0's
  slack. Every accumulator's driver has all nine types within 286 um, and
  the smallest margin is +0.579 ns. They need one only if their slack falls
  below 0.80 ns, the detour over 286 um.
- **Flow's extraction.** Give the flow's extraction sign-off's via
  resistance, so that the flow's repair sees the bin path as sign-off does.
  The flow's final timing showed 0.07 ns of the 0.32 ns loss.

Wires that ECO 2 adds
---------------------

``make eco2-wires`` times ECO 2's final layout (final DEF sha256
6fc01c27…, which commit d90d573 and every later commit build) at the slow corner with its extracted parasitics, with
``scripts/eco_wires.tcl``, for each of the 73 wires that the change adds
(``build/eco2/eco2_wires.txt``, written by the change script). The wire's
delay is the arrival at its load less the arrival at its driver's output,
rising. The driver's delay runs from its latest input, or from its clock
for a flop. The derivation's terms are those of one leg of a detour of the
wire's Manhattan length: the drive-1 cell's 4.33 ns/pF on the wire's
0.173 fF per um, and half of the wire's own RC at 2.07 ohm and 0.173 fF per
um. The table gives the shift mode, in which every wire is timed; the bist
mode gives the same wire delays on the wires that it times (it holds
``scan_en`` low, so the seven scan enable taps have no arrival).

What the measurement shows:

- A net that runs from one spare buffer to one load is routed at most 6%
  longer than its Manhattan distance.
- Every wire's own delay is small: at most 45.3 ps, on the 1,234 um scan
  link from the last stage of the ``bist_done`` chain to the first stage of
  the ``bist_fail`` chain, and 20.5 ps or less on every other wire. On the
  wires over 200 um whose net has no other load, the measured delay is
  0.14 to 0.87 of the derivation's wire term, so that term is on the safe
  side. The two wires where it is not (measured 1.50 and 1.58 times the
  term, 13.2 and 18.2 ps) belong to nets that also run to other loads,
  1,178 and 1,248 um of wire in all. Why the extracted wires are faster than the derivation's
  wire values was not traced.
- The drivers carry the wire's load instead. The spare drive-4 buffers take
  193 to 574 ps, the spare gates 179 to 706 ps and the spare flops 493 to
  1,046 ps from their clock, against the derivation's drive term of about
  190 ps at 250 um. The spare OR2s that now drive ``ahb_hrdata[8]`` and
  ``[9]`` run 656 and 644 um to the ports' buffers (706 and 523 ps), and
  the old drivers of those bits, which now drive 248 and 289 um of wire to
  the OR2s, take 883 and 314 ps.
- So the derivation's bound holds for ECO 2 by a wide margin: the worst
  path through a spare cell keeps +4.51 ns of setup at the slow corner
  (flow's timer), and release 2.0's worst slack, +0.403 ns, is on a path
  that the change does not touch.

.. list-table:: Wires that ECO 2 adds, shift mode, slow corner
   :header-rows: 1

   * - net
     - load pin
     - Manhattan (um)
     - routed net (um)
     - driver (ps)
     - wire (ps)
     - derivation, drive (ps)
     - derivation, wire (ps)
   * - ``net9403``
     - ``output9403/A``
     - 656
     - 661
     - 706.2
     - 20.5
     - 491
     - 77.0
   * - ``net9404``
     - ``output9404/A``
     - 644
     - 665
     - 523.2
     - 10.6
     - 483
     - 74.4
   * - ``net11162``
     - ``spare_4_4_and2/A``
     - 35
     - 535
     - 707.2
     - 0.7
     - 26
     - 0.2
   * - ``_001097_``
     - ``spare_4_3_buf4/A``
     - 149
     - 264
     - 1448.6
     - 2.1
     - 112
     - 4.0
   * - ``eco2_buf1``
     - ``spare_4_4_and2/B``
     - 263
     - 263
     - 474.5
     - 3.9
     - 197
     - 12.4
   * - ``eco2_spare_4_5_flop_q``
     - ``spare_4_4_buf4/A``
     - 253
     - 520
     - 704.6
     - 4.5
     - 190
     - 11.5
   * - ``eco2_buf2``
     - ``spare_5_4_and2/A``
     - 237
     - 251
     - 391.1
     - 3.1
     - 177
     - 10.0
   * - ``eco2_spare_3_5_flop_q``
     - ``spare_3_4_buf4/A``
     - 253
     - 1248
     - 1046.3
     - 18.2
     - 190
     - 11.5
   * - ``eco2_buf3``
     - ``spare_5_4_and2/B``
     - 472
     - 474
     - 574.2
     - 11.6
     - 354
     - 39.9
   * - ``eco2_n2``
     - ``spare_5_3_buf4/A``
     - 263
     - 270
     - 408.8
     - 3.6
     - 197
     - 12.4
   * - ``eco2_buf4``
     - ``spare_4_3_and2/A``
     - 264
     - 266
     - 296.4
     - 2.2
     - 197
     - 12.4
   * - ``eco2_spare_4_3_flop_q``
     - ``spare_4_3_and2/B``
     - 17
     - 545
     - 831.9
     - 1.4
     - 13
     - 0.1
   * - ``net11162``
     - ``spare_4_5_buf4/A``
     - 241
     - 535
     - 707.2
     - 4.1
     - 181
     - 10.4
   * - ``eco2_buf5``
     - ``spare_3_5_buf4/A``
     - 236
     - 236
     - 425.5
     - 2.2
     - 177
     - 9.9
   * - ``eco2_buf6``
     - ``spare_3_4_and2/A``
     - 263
     - 262
     - 212.0
     - 2.9
     - 197
     - 12.4
   * - ``_001095_``
     - ``spare_5_4_buf4/A``
     - 356
     - 374
     - 756.8
     - 5.6
     - 266
     - 22.7
   * - ``eco2_buf7``
     - ``spare_3_4_and2/B``
     - 499
     - 514
     - 527.7
     - 11.9
     - 374
     - 44.6
   * - ``eco2_n3``
     - ``spare_4_4_mux2/S``
     - 258
     - 538
     - 570.0
     - 10.3
     - 193
     - 11.9
   * - ``eco2_n4``
     - ``spare_4_4_mux2/A1``
     - 244
     - 503
     - 554.2
     - 8.4
     - 183
     - 10.7
   * - ``eco2_n1``
     - ``spare_4_4_or2/A``
     - 2
     - 3
     - 179.3
     - 0.0
     - 2
     - 0.0
   * - ``eco2_n5``
     - ``spare_4_4_or2/B``
     - 6
     - 13
     - 314.8
     - 0.0
     - 5
     - 0.0
   * - ``eco2_old1``
     - ``spare_4_3_or2/A``
     - 248
     - 248
     - 883.2
     - 3.9
     - 186
     - 11.0
   * - ``eco2_n6``
     - ``spare_4_3_or2/B``
     - 250
     - 253
     - 339.8
     - 3.7
     - 187
     - 11.1
   * - ``eco2_n3``
     - ``spare_5_4_mux2/S``
     - 508
     - 538
     - 570.0
     - 13.6
     - 381
     - 46.2
   * - ``eco2_spare_5_4_flop_q``
     - ``spare_5_4_mux2/A1``
     - 9
     - 359
     - 592.5
     - 0.9
     - 6
     - 0.0
   * - ``eco2_n8``
     - ``spare_5_5_buf4/A``
     - 254
     - 254
     - 508.3
     - 2.7
     - 190
     - 11.6
   * - ``eco2_buf8``
     - ``spare_4_5_mux2/S``
     - 255
     - 257
     - 277.8
     - 2.5
     - 191
     - 11.6
   * - ``eco2_n4``
     - ``spare_4_5_mux2/A1``
     - 494
     - 503
     - 554.2
     - 11.4
     - 370
     - 43.7
   * - ``eco2_old2``
     - ``spare_3_4_or2/A``
     - 289
     - 289
     - 314.3
     - 2.8
     - 216
     - 15.0
   * - ``eco2_n9``
     - ``spare_3_4_or2/B``
     - 491
     - 497
     - 396.7
     - 6.6
     - 368
     - 43.2
   * - ``eco2_spare_4_3_flop_q``
     - ``spare_4_5_flop/D``
     - 499
     - 545
     - 831.9
     - 15.5
     - 374
     - 44.6
   * - ``eco2_spare_4_5_flop_q``
     - ``spare_3_5_flop/D``
     - 236
     - 520
     - 704.6
     - 3.2
     - 177
     - 9.9
   * - ``eco2_spare_5_3_flop_q``
     - ``spare_5_4_flop/D``
     - 250
     - 265
     - 502.4
     - 3.2
     - 187
     - 11.1
   * - ``net9407``
     - ``spare_5_0_buf4/A``
     - 116
     - 657
     - 848.6
     - 3.5
     - 87
     - 2.4
   * - ``eco2_buf9``
     - ``spare_4_0_buf4/A``
     - 250
     - 251
     - 465.3
     - 3.8
     - 187
     - 11.2
   * - ``eco2_buf10``
     - ``spare_4_1_buf4/A``
     - 231
     - 232
     - 225.7
     - 2.4
     - 173
     - 9.5
   * - ``eco2_buf11``
     - ``spare_4_2_flop/D``
     - 253
     - 254
     - 193.2
     - 2.2
     - 190
     - 11.5
   * - ``eco2_spare_4_2_flop_q``
     - ``spare_4_3_flop/D``
     - 250
     - 265
     - 521.5
     - 3.6
     - 187
     - 11.1
   * - ``net9408``
     - ``spare_3_0_buf4/A``
     - 221
     - 1178
     - 1009.6
     - 13.2
     - 166
     - 8.8
   * - ``eco2_buf12``
     - ``spare_3_1_buf4/A``
     - 250
     - 250
     - 480.8
     - 2.5
     - 187
     - 11.1
   * - ``eco2_buf13``
     - ``spare_3_2_buf4/A``
     - 250
     - 254
     - 243.9
     - 4.3
     - 187
     - 11.1
   * - ``eco2_buf14``
     - ``spare_4_2_buf4/A``
     - 236
     - 240
     - 215.5
     - 2.4
     - 177
     - 9.9
   * - ``eco2_buf15``
     - ``spare_5_2_flop/D``
     - 254
     - 256
     - 201.2
     - 2.9
     - 190
     - 11.5
   * - ``eco2_spare_5_2_flop_q``
     - ``spare_5_3_flop/D``
     - 250
     - 265
     - 492.5
     - 2.9
     - 187
     - 11.1
   * - ``clknet_leaf_2_hclk``
     - ``spare_4_5_flop/CLK``
     - 126
     - 343
     - 150.3
     - 2.2
     - 94
     - 2.8
   * - ``net14000``
     - ``spare_4_5_flop/RESET_B``
     - 134
     - 323
     - 485.8
     - 2.3
     - 100
     - 3.2
   * - ``net11062``
     - ``spare_4_5_flop/SCE``
     - 30
     - 116
     - 453.7
     - 1.0
     - 22
     - 0.2
   * - ``clknet_leaf_2_hclk``
     - ``spare_3_5_flop/CLK``
     - 208
     - 343
     - 150.3
     - 2.9
     - 156
     - 7.7
   * - ``net14000``
     - ``spare_3_5_flop/RESET_B``
     - 200
     - 323
     - 485.8
     - 2.4
     - 150
     - 7.2
   * - ``net11061``
     - ``spare_3_5_flop/SCE``
     - 195
     - 272
     - 410.6
     - 1.6
     - 146
     - 6.8
   * - ``clknet_leaf_19_hclk``
     - ``spare_5_4_flop/CLK``
     - 258
     - 319
     - 127.5
     - 3.1
     - 193
     - 11.9
   * - ``net14035``
     - ``spare_5_4_flop/RESET_B``
     - 21
     - 46
     - 313.3
     - 0.2
     - 16
     - 0.1
   * - ``net10708``
     - ``spare_5_4_flop/SCE``
     - 20
     - 167
     - 265.0
     - 0.6
     - 15
     - 0.1
   * - ``clknet_leaf_8_hclk``
     - ``spare_4_2_flop/CLK``
     - 238
     - 306
     - 131.2
     - 2.3
     - 178
     - 10.2
   * - ``net14022``
     - ``spare_4_2_flop/RESET_B``
     - 234
     - 516
     - 615.8
     - 7.5
     - 175
     - 9.8
   * - ``net10758``
     - ``spare_4_2_flop/SCE``
     - 27
     - 133
     - 409.8
     - 0.3
     - 20
     - 0.1
   * - ``clknet_leaf_13_hclk``
     - ``spare_4_3_flop/CLK``
     - 79
     - 123
     - 126.9
     - 0.5
     - 59
     - 1.1
   * - ``net13982``
     - ``spare_4_3_flop/RESET_B``
     - 30
     - 101
     - 426.8
     - 0.4
     - 22
     - 0.2
   * - ``net10743``
     - ``spare_4_3_flop/SCE``
     - 70
     - 161
     - 411.2
     - 0.6
     - 52
     - 0.9
   * - ``clknet_leaf_5_hclk``
     - ``spare_5_2_flop/CLK``
     - 256
     - 402
     - 133.0
     - 3.6
     - 191
     - 11.7
   * - ``net14022``
     - ``spare_5_2_flop/RESET_B``
     - 137
     - 516
     - 615.8
     - 4.6
     - 103
     - 3.4
   * - ``net10616``
     - ``spare_5_2_flop/SCE``
     - 85
     - 174
     - 392.8
     - 2.6
     - 63
     - 1.3
   * - ``clknet_leaf_5_hclk``
     - ``spare_5_3_flop/CLK``
     - 97
     - 402
     - 133.0
     - 2.2
     - 72
     - 1.7
   * - ``net16436``
     - ``spare_5_3_flop/RESET_B``
     - 94
     - 171
     - 260.5
     - 0.7
     - 71
     - 1.6
   * - ``net10626``
     - ``spare_5_3_flop/SCE``
     - 23
     - 187
     - 393.7
     - 0.7
     - 17
     - 0.1
   * - ``u_regs.best_comb_q[8]``
     - ``spare_4_2_flop/SCD``
     - 419
     - 446
     - 685.0
     - 8.3
     - 314
     - 31.4
   * - ``eco2_spare_4_2_flop_q``
     - ``spare_4_3_flop/SCD``
     - 250
     - 265
     - 521.5
     - 3.6
     - 187
     - 11.1
   * - ``eco2_spare_4_3_flop_q``
     - ``spare_4_5_flop/SCD``
     - 499
     - 545
     - 831.9
     - 15.5
     - 374
     - 44.6
   * - ``eco2_spare_4_5_flop_q``
     - ``spare_3_5_flop/SCD``
     - 236
     - 520
     - 704.6
     - 3.2
     - 177
     - 9.9
   * - ``eco2_spare_3_5_flop_q``
     - ``spare_5_2_flop/SCD``
     - 1234
     - 1248
     - 1046.3
     - 45.3
     - 924
     - 272.7
   * - ``eco2_spare_5_2_flop_q``
     - ``spare_5_3_flop/SCD``
     - 250
     - 265
     - 492.5
     - 2.9
     - 187
     - 11.1
   * - ``eco2_spare_5_3_flop_q``
     - ``spare_5_4_flop/SCD``
     - 250
     - 265
     - 502.4
     - 3.2
     - 187
     - 11.1
   * - ``eco2_spare_5_4_flop_q``
     - ``u_regs.resp_q[2]$_DFFE_PN0P_/SCD``
     - 342
     - 359
     - 592.5
     - 5.3
     - 256
     - 20.9

Not checked
-----------

- No metal-only change has been routed. D is the Manhattan distance
  between cell centres, and a wire round the column or a macro is longer.
- The delay of every spare type is the derivation's (XOR2 driving back,
  drive-1 driving out). The derivation takes the XOR2 as the slowest spare,
  so the other types' shares are lower bounds. A detour that passes two
  spares is not counted.
- Only the slow corner and setup are measured. hclk endpoints, recovery
  checks and the 99 endpoints under a max-delay exception are left out.
- Why global placement chose the rows below channel C for the select was
  not found. The added and the left-out clusters were only counted, and no
  layout was built with the rows below channel C blocked.
- Release 1.0's timing was compared with sign-off on its worst slack
  only.
- Before routing, this script's timing disagrees with the flow's own timer
  (release 2.0 after the clock tree: -0.464 ns against +1.038 ns). The
  stage figures of both are given, and the conclusions rest on the
  extracted figures of the routed stages.
