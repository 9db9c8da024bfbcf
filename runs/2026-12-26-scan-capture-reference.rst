Scan capture against the placed netlist
=======================================

The scan capture check now takes its golden response from the netlist that
the flow writes after detailed placement (``build/pnr/detail_place.v``).
The chains are stitched by then, and clock trees, hold buffers, timing
repair and routing come later, so a capture path that any of those steps
breaks in ``final.v`` shows as a differing bit. Before this change the
reference was ``final.v`` itself, and the check could only show that the
simulation repeats. The runs below used release 1.0's ``final.v``,
``detail_place.v`` and ``scan_chains.txt``, copied into ``build/pnr/``, on
commit 5400644. Patterns, seed and testbench are those of the first record
(:doc:`2026-12-25-scan-capture`): eight loads, seed 1, one capture pulse on
``core_clk`` and then one on ``hclk``.

Chain order
-----------

The chains of both netlists are traced from ``scan_in`` to ``scan_out``,
each is held to the chain report, and the candidate's order is then held
to the reference's position by position (flop name and inversion). A
candidate whose chains differ or do not trace fails with status 3, and the
simulation still runs so that the response shows what the difference does.
An unreadable candidate fails with status 2.

.. list-table::
   :header-rows: 1

   * - netlist
     - scan links through buffers or inverters
     - hold delay cells on scan links
     - result
   * - ``detail_place.v``
     - 197
     - 0
     - 9 chains, 5,648 flops, none inverted
   * - ``final.v``
     - 471
     - 4 (two ``dlygate4sd2_1``, two ``dlygate4sd3_1``)
     - the same order at every position

The trace follows buffers, delay cells and inverters, so the hold and
repair cells on scan links do not break it. The check was seen to fail on
a reference order with two flops of chain 0 swapped (``2 positions differ
..., first chain 0 position 9``), on a chain report with chain 8 one flop
short, and on the planted fault that ties ``u_bins.sum_re[20]``'s output
(``chain 0: u_bins.sum_re[20]$_DFFE_PP0P_ reaches nothing``).

Release 1.0
-----------

You run the check with ``make scan-capture``. The two responses of
release 1.0 are equal bit for bit:

.. code-block:: text

   scan chain order: 9 chains of 5648 flops traced in build/pnr/final.v, 0 of them holding the shifted bit inverted, in the order of .../scan_capture/order.txt
   scan compare: 44960 bits compared, 11882 of them changed by the capture, 224 unknown in the golden response and not compared
   scan compare: the responses match
   scan capture: pass, build/pnr/final.v unloads the response of build/pnr/detail_place.v

The check was then run on a copy of ``final.v`` in which the ``D`` input
of ``g_lane[1].u_lane.sum_re_q[22]$_DFF_PP0_`` is tied to 0
(``scripts/plant_fault.py --pin ... --stuck 0``). It failed with status 3:

.. code-block:: text

   scan compare: 6 mismatches in 6 of 8 patterns on 1 registers, and 6 of the 6 bits read back as loaded
     pattern 1 chain 7 position 371 g_lane[1].u_lane.sum_re_q[22]$_DFF_PP0_: expected 1, read 0, loaded 0
   scan capture: FAIL: build/demo/d_tied.v unloads a response other than that of build/pnr/detail_place.v

``make scan-capture-faults`` still plants its three faults in ``final.v``
and compares each with ``final.v``. It ended with
``scan capture faults: 4 passed, 0 failed``.

First ECO
---------

The first ECO puts an AND gate between the register
``u_bist.bist_en$_DFF_PP0_`` and the memories' BIST enable, with
``bist_mode`` on its second input, and keeps the scan path on the
register's output. Its final netlist is compared with release 1.0's placed
netlist by ``make scan-capture-eco``. The bits that may differ are
computed from the ECO netlist by ``scripts/flops_reached.py``, which starts
at the gate's output net (``ECO_CHANGED_NET``, default ``u_bist.bist_en``)
and follows it forward through every cell that is not a flop. Macros are
passed like gates, because a memory keeps what it was given and its read
data can differ from then on. A flop is taken when a reached net meets one
of its inputs other than the scan pins and its clock is pulsed later in
the capture (``core_clk`` first, then ``hclk``), and its output is then
followed on for the later clock. The trace fails with status 2 when the
start net is driven by a flop (the ECO is missing), and with status 3 when
the net reaches a scan pin directly or reaches no flop.

.. list-table::
   :header-rows: 1

   * - registers reached
     - flops
   * - ``rdata_q`` of ``u_bins.u_bank0`` to ``u_bank4`` (64 each)
     - 320
   * - ``rdata_q`` of ``u_nsss.u_re0``, ``u_nsss.u_re1``, and ``a_rdata_q``,
       ``b_rdata_q`` of ``u_npss.u_dline`` (32 each)
     - 128
   * - read and check flags (``read_q``, ``read_issued_q``, ``check_q``,
       ``a_read_q``, ``b_read_q``)
     - 17
   * - total, all on ``core_clk``, all through ``D``
     - 465

The compare then fails on any difference outside the list and reports
those inside it. No ECO netlist exists yet, so a stand-in was made from
release 1.0's ``final.v`` with ``scripts/eco1_stand_in.py`` (gate
``eco1_bist_mem_en``, register output moved to ``eco1_bist_en_q``, which
also feeds the scan input of ``u_bist.bist_done$_DFFE_PP0P_``):

.. code-block:: text

   python3 scripts/eco1_stand_in.py build/pnr/final.v build/eco1/final.v
   make scan-capture-eco ECO_NETLIST=build/eco1/final.v

.. list-table::
   :header-rows: 1

   * - candidate and allowed list
     - bits differing inside the list
     - outside
     - status
   * - stand-in, computed list of 465 flops
     - 794 on 414 flops, 275 of them unknown in the stand-in
     - 0
     - 0, pass
   * - stand-in, empty list
     - 0
     - 794
     - 3
   * - stand-in with ``D`` of ``u_nsss.coef_cos_q[3]$_DFF_PP0_`` tied to 0,
       computed list
     - 794
     - 6, all on ``u_nsss.coef_cos_q``
     - 3
   * - stand-in with ``u_bist.bist_done``'s scan input left behind the gate
     - 
     - 
     - 3 (``the change reaches 1 scan pins``), and the chain trace fails
       at ``u_bist.bist_en$_DFF_PP0_``
   * - release 1.0 ``final.v``, no gate
     - 
     - 
     - 2 (``net u_bist.bist_en is driven by flop ...``)

All differences fall in the read registers of the eight memories, as the
change leads one to expect. In the reference, the enable register holds
random scan bits, and the memories are switched to their BIST ports
whenever it holds 1. In the ECO netlist ``bist_mode`` is low, so they never
are, and the stored words and the read data can differ from then on. A list that names a flop on
no chain makes the compare fail with status 2.

Run time
--------

All runs used 4 simulator threads.

.. list-table::
   :header-rows: 1

   * - command
     - wall time
   * - ``make scan-capture``
     - 16.4 s
   * - ``make scan-capture-eco`` (trace 5.5 s, two simulations 2 to 3 s each)
     - 25.4 s
   * - ``make scan-capture-faults``
     - 82.8 s

On the ECO's netlist
--------------------

Once ECO 1 was made, ``make scan-capture-eco`` ran on its final netlist
(``build/eco/final.v``, at commit db01665) against release 1.0's placed
netlist. The trace starts at the net that the new gate drives and gives the
same 465 flops as on the stand-in, since the gate sits where the stand-in
put it. 35 bits of 16 of them differed, because ``bist_mode`` is low in the
capture and the gate holds the memories' BIST enable low where the release
passed the register's loaded value:

.. code-block:: text

   scan compare: 465 flops may differ (build/scan_capture_eco/may_differ.txt), and 35 of their bits did, in 3 patterns on 16 flops of 16 registers, 0 of them unknown in the candidate
   scan compare: the responses match outside the flops that may differ
   scan capture: pass, build/eco/final.v unloads the response of build/pnr/detail_place.v outside the flops of build/scan_capture_eco/may_differ.txt

What is not covered
-------------------

The allowed list of the ECO holds every memory read register, because the
gate reaches all eight memories, so a broken capture path into any of
those 465 flops would pass ``make scan-capture-eco``. The release check
(``make scan-capture``) still covers them for ``final.v``, but the ECO's
own placed netlist does not exist, because the ECO is made on the routed
database. The trace tells flops and macros by their cell names
(``sg13g2_sdf``, ``RM_IHPSG13_``), so a flop of another type would be
passed as a gate and widen the list. ``bist_mode`` is low in every run, so
the gate's other input is never exercised. A stuck input is found only
when the eight random loads make it matter, and the tied ``D`` above was
chosen because its golden capture value is 1 in six patterns. The
detailed-placement netlist is taken as correct. ``make equivalence-placed``
can prove it equal to the RTL, and it was not run for this record.
