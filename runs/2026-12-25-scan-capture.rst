Scan capture on the final netlist
=================================

The scan capture simulation ran on the routed netlist of the sign-off
layout (``build/pnr/final.v`` with its ``scan_chains.txt``), on commit
9b544ac. It loads eight pseudo-random patterns (a 32-bit xorshift, seed 1)
into all nine chains, gives one capture pulse on ``core_clk`` and then one
on ``hclk`` with ``test_mode`` high and ``scan_en`` low, and unloads each
response while the next pattern loads. The cell models run without timing.
The golden response is the fault-free netlist's own unload, and a candidate
netlist is compared with it bit by bit. Bits that are unknown in the golden
response are not compared: 223 of 45,184, all in the read registers of
``u_bank0``, ``u_bank3`` and the delay line, which took unknown read data
from their SRAMs. To rerun, type ``make scan-capture`` and
``make scan-capture-faults``.

The order of each chain is traced in the netlist, from ``scan_in`` to
``scan_out``, and held to the chain report (lengths, first and last flop,
and all 5,648 scan flops on a chain). Timing repair joined some links
through inverter pairs (``u_bins.u_bank0.rdata_q[0]`` reaches the next scan
input through a logic inverter and the repair inverter ``rebuffer15784``),
so the trace follows inverters too. No flop holds its bit inverted.

Planted faults
--------------

Each fault is planted by a script in a copy of the netlist, at a site named
by instance and pin, so that the list still holds after a new layout.

In ``acq_bins.sv``, ``sum_re`` is the registered addend, which holds the
update value while the bank is read. The adder's sum is ``total_re``, the
saturated sum of the read word and ``sum_re``. It drives the banks' data
pins (``write_data``) and the observation register ``obs_q[4]``, which folds
bits 4, 20, 36 and 52 of the write bus. In the netlist, sum bit 20 is net
``_049256_``, the output of the o21ai gate ``_098609_``. It reaches all five
banks' ``A_DIN[20]`` through the repair inverters ``rebuffer15940`` and
``rebuffer15941`` (and ``rebuffer5393`` and ``load_slew16493``), and
``obs_q[4]`` through an XOR and an XNOR gate. The script finds it from
``u_bins.u_bank0.u_macro/A_DIN[20]`` back through buffers and inverters,
cuts its driver off and ties it to 0. The addend ``u_bins.sum_re[20]`` was
planted as well, stuck at 0 on its Q net. That net also feeds the next
flop's scan input, so this fault breaks chain 0 at position 489. The flops
between it and ``scan_out`` then load zeros, those between ``scan_in`` and
it unload as zeros, and the scan shift simulation would see it too.

The lane fault ties the functional enable (``GATE``) of
``g_lane[0].u_lane.u_cg.u_cell`` to 0. The gate's test enable is
``scan_en | bist_mode``, which is low in capture, so the lane's flops then
get no capture pulse.

.. list-table::
   :header-rows: 1

   * - candidate
     - mismatching bits
     - patterns that differ
     - where
     - verdict
   * - fault-free netlist against itself
     - 0 of 44,961
     - none
     - 
     - pass
   * - adder sum bit 20 (``_049256_``) stuck at 0
     - 9
     - 5 of 8
     - ``u_bins.obs_q[4]`` (4), bit 20 of the read registers of banks 0, 1,
       3 and 4 (5)
     - differs
   * - lane 0 clock-gate enable stuck at 0
     - 1,338
     - 8 of 8
     - 47 registers, all in ``g_lane[0].u_lane``, every bit as loaded
     - differs
   * - addend ``u_bins.sum_re[20]`` stuck at 0
     - 2,229
     - 8 of 8
     - 2,185 on chain 0, which the fault breaks, and 44 on chain 1
     - differs

The sum fault shows in ``obs_q[4]`` within the capture of patterns 0, 3, 5
and 6. In patterns 6 and 7 it also shows in bit 20 of bank read registers,
through words that the banks wrote earlier in the run and read back. With
the lane gate held shut, every differing bit reads back as it was loaded,
and nothing outside lane 0 differs.

.. code-block:: text

   scan compare: 44961 bits compared, 12195 of them changed by the capture, 223 unknown in the golden response and not compared
   scan compare: the responses match
   plant fault: u_bins.u_bank0.u_macro/A_DIN[20] is driven from net _049256_ through rebuffer15941, rebuffer15940
   plant fault: net _049256_ (driven by sg13g2_o21ai_1 _098609_/Y, 2 loads) stuck at 0
   scan compare: 9 mismatches in 5 of 8 patterns on 5 registers, and 5 of the 9 bits read back as loaded
     pattern 0 chain 0 position 610 u_bins.obs_q[4]$_DFF_PP0_: expected 0, read 1, loaded 0
   plant fault: pin g_lane[0].u_lane.u_cg.u_cell/GATE (net _024943_) stuck at 0
   scan compare: 1338 mismatches in 8 of 8 patterns on 47 registers, and 1338 of the 1338 bits read back as loaded
   scan compare: by unit: g_lane[0].u_lane 1338
   scan capture faults: 4 passed, 0 failed

Run time
--------

Each simulation of eight patterns (5,868 clock periods) took 2 to 4 s on 4
threads. Reading and tracing the 12 MB netlist takes about 9 s, and planting
a fault about as long. ``make scan-capture`` took 16.5 s and
``make scan-capture-faults`` 86 s.

Failures
--------

The check exits with status 3 on a differing response and with 2 when it
cannot run. It was seen to fail on a missing netlist (``missing.v is
missing``), on a truncated netlist (the simulator stopped on a module with
no end, status 1, so the check exited with 2), on a chain report with chain
8 one flop short (the trace gave 448 flops against 447), and on a response
whose unload equals its load, which the comparison refuses because the
capture changed nothing.

What is not covered
-------------------

No ATPG pattern set and no fault coverage figure exist. The eight random
loads are not graded, so nothing is known of the stuck-at faults that they
detect beyond the three planted here. The run has no cell timing, so it
says nothing of capture at speed or of hold in capture. The primary inputs
are held constant and only ``scan_out`` is observed. The two domains are
captured one after the other, ``core_clk`` first, so ``hclk`` flops see
values that ``core_clk`` flops captured, and a tester must pulse them in the
same order to match this response. Neither ``make signoff`` nor
``make check`` runs the capture simulation yet.
