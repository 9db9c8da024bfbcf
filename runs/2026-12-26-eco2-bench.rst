ECO 2 bench run
===============

ECO 2 makes the BIST result readable in STATUS[9:8] and sets ID[15:8] to
0x01. The bench patch ``eco/eco2_tb.patch`` goes onto ECO 1's patched bench
(release 2.0's) and adds three things. The expected revision becomes the
define ``ID_REVISION`` (0 unless the design file's bench sets it), which the
reset-value check compares with ID[15:8]. The run ``bist_status`` reads
STATUS and ID in every hclk cycle through 24 BISTs, and an entry can chain
runs with ``+``, so that ``+test=bist_release+bist_status`` runs both, each
from its own resets, and fails if either fails. The patch also adds two
bench-only models, ``tb/acq_sync_random.sv`` and
``tb/sram_1p512x32_model.sv``.

The run bist_status
-------------------

The bus carries a read in every hclk cycle for the whole run, of STATUS in
every cycle within eight edges of a change of ``bist_done`` or of a host
reset, and of ID in every fourth cycle otherwise. Each read is judged
against ``bist_done`` and ``bist_fail`` as the bench sampled them at each
hclk edge up to the edge that formed the read data. A read fails the run
when STATUS[8] reads 1 with STATUS[9] other than the BIST's own
``bist_fail``, when STATUS[9] reads 1 with STATUS[8] at 0, when ID[31:8] is
not 0xBA17 followed by ``ID_REVISION``, or when STATUS[8] leaves the
latency of the interface specification (section BIST result over the bus).
STATUS[8] must change after the 4th or the 5th edge that samples
``bist_done`` high, after the 4th where the count starts at the release of
``hresetn``, and after the 2nd or the 3rd edge that samples it low. It must
rise and fall once for each rise of ``bist_done``.

The 24 BISTs run with ``bist_mode`` high from a release of the core reset.
Each case below runs twice, once with a passing and once with a failing
BIST.

.. list-table::
   :header-rows: 1

   * - BISTs
     - after ``bist_done`` rises
   * - 1 to 10
     - ``core_rst_n`` falls in hclk cycle 0, 1, 2, 3 and 4 after the rise,
       at a random point 20% to 80% of the way through the cycle (for
       cycle 0, through the rest of it)
   * - 11 to 22
     - ``hresetn`` alone falls in hclk cycle 0 to 5 and rises 1 ps after
       the next edge, and ``core_rst_n`` falls 40 cycles later
   * - 23 and 24
     - ``hresetn`` alone in mid-BIST, then ``bist_mode`` falls at the next
       core_clk fall after done, ``hresetn`` alone about 12 cycles later,
       and ``core_rst_n`` alone 12 cycles after that, released with
       ``bist_mode`` low

The failing BIST comes from the memory model. With ``+sram_stuck_bit=5``,
bit 5 of the read data of each RM_IHPSG13_1P_512x32 instance reads 1 in the
second, fourth and every later even BIST session of that instance, a session
starting where the memory clock samples ``A_BIST_EN`` high after low.
Without the plusarg the model acts as the kit's. The run requires at least
one rise of ``bist_done`` with ``bist_fail`` low and one with it high. In
the chained entry ``bist_release`` takes the first session, which passes,
so ``bist_release`` is unchanged. The model reaches the sign-off bench as
the macro's ``model`` in the configuration, so the bench never reaches
inside the design.

Random first stage
------------------

In simulation both flags change at the same instant, so every first stage
takes them on the same edge. For the project's own runs the model
``acq_random_stage`` takes each change of its input at the edge that samples
it or, at random, one edge later. A level that held still across a host
reset is taken at once. The model draws from ``+sync_seed`` and its own
instance name, so each bit and each chain resolves on its own. On RTL its
``acq_sync`` replaces ``build/eco2/rtl/acq_sync.sv`` and so affects every
synchronizer of the block. On a netlist, ``scripts/random_first_stage.py``
walks back from the ``bist_done`` and ``bist_fail`` ports through buffers
and inverters to the core registers, and forward from them through buffers
and inverters to flop D pins clocked from hclk. It fails unless each port
finds exactly one such flop, and writes a copy of the netlist with those two
flops swapped for model cells with the same pins. The sign-off bench keeps
the plain synchronizer.

How it was run
--------------

``flow/eco2_bench.mk`` was not yet included by the Makefile when these runs
were made, so each target was given both files; it is now, and ``make
signoff`` runs ``bist-status-demo``. The demonstration runs bist_status in the simulator
at seeds 1 to 4 on each design, through ``tools/bist_status_run.sh``, and
then the bench check of the sign-off command on four scratch copies of the
project under ``build/eco2_bench/``. The copies carry release 2.0's design
file and configuration with the RTL under test, the patched bench, the
memory model as the 512x32 macro's model, the revision as a bench define
and, except for release 2.0's own twelve runs, the chained twelfth entry
``+test=bist_release+bist_status +sram_stuck_bit=5``:

.. code-block:: text

   make eco2-sources
   make -f Makefile -f flow/eco2_bench.mk bist-status-demo
   make -f Makefile -f flow/eco2_bench.mk bist-status-rtl BIST_STATUS_SEEDS="5 6 7 8 9 10 11 12"
   make -f Makefile -f flow/eco2_bench.mk bist-status-rtl BIST_STATUS_RTL=build/eco2_bench/plain_sync/rtl BIST_STATUS_SEEDS=1

The first command writes ``build/eco2/tb`` from the patch, and the second ran
in 4 minutes 50 s and passed, with every expected fail failing and every
expected pass passing. The third adds seeds 5 to 12 on ECO 2's RTL, and
passed. The fourth expects a pass on the planted copy and was run to see the
verdict logic fail, which it did. ECO 2's final netlist was the one in
``build/eco2`` at the time (``final.v`` sha256 fd2762cd…, from
``final.def`` sha256 506f0890…), and its synthesized netlist had sha256
78abdde6….

The chained entry was also run alone on ECO 2's netlists in the sign-off
command's netlist check, from a scratch copy whose configuration names ECO
2's synthesized netlist and final DEF:

.. code-block:: text

   signoff run signoff/scratch.toml --only gatesim -j 4 --out ../out_gates

Results
-------

.. list-table::
   :header-rows: 1

   * - design
     - run
     - verdict
   * - release 2.0 RTL (``build/eco/rtl``), revision 0
     - bist_status, seeds 1 to 4
     - fails at every seed, 396 misses each
   * - release 2.0 final netlist (``build/v2/final.v``)
     - first-stage script
     - refuses it, no hclk flop behind ``bist_done``
   * - release 2.0 final netlist, as it is
     - bist_status, seeds 1 to 4
     - fails at every seed
   * - planted plain synchronizers
       (``tests/cases/faults/eco2_plain_sync.patch``)
     - bist_status, seeds 1 to 4
     - fails at every seed, 57 to 68 misses, with STATUS[9:8] = 01 in a
       failing BIST at every seed
   * - ECO 2 RTL (``build/eco2/rtl``), revision 1
     - bist_status, seeds 1 to 12
     - passes at every seed
   * - ECO 2 synthesized netlist, stages 1 of ``u_sync_bist_done`` and
       ``u_sync_bist_fail`` random
     - bist_status, seeds 1 to 4
     - passes at every seed
   * - ECO 2 final netlist, ``spare_5_2_flop`` and ``spare_3_5_flop``
       random
     - bist_status, seeds 1 to 4
     - passes at every seed
   * - release 2.0 function, revision 0
     - sign-off bench, twelve runs
     - 16 of 16 items pass
   * - ECO 2 function, revision 1, chained twelfth entry
     - sign-off bench, twelve runs
     - 16 of 16 items pass, 12.8 s of simulation for all twelve
   * - release 2.0 function, chained twelfth entry
     - sign-off bench, twelve runs
     - fails in the chained run alone
   * - planted plain synchronizers, chained twelfth entry
     - sign-off bench, twelve runs
     - fails in the chained run alone
   * - ECO 2 synthesized and final netlists
     - netlist check, chained entry alone, three random starts and all ones
     - passes from all 4 starts on both

On every passing design STATUS[8] rose 4 to 5 edges after ``bist_done`` and
fell 2 to 3 edges after it, so the random model did take changes late. Each
run saw 10 passing and 10 failing rises of ``bist_done``. Cycle-0 cases and
host resets that strike before the first edge count as neither, and 77,644
STATUS and 25,743 ID reads were judged in each run.

Release 2.0 reads STATUS[9:8] as 00 and misses from the first BIST that
holds ``bist_done`` long enough:

.. code-block:: text

   BENCH FAIL bist_status: BIST 11: STATUS[8] reads 0 4 edges after bist_done rose and hresetn was released

At every seed the planted copy shows a pass in a failing BIST, the fault
that item R2.1-3 of the review of the release 2.1 plan describes:

.. code-block:: text

   BENCH FAIL bist_status: BIST 4: STATUS[9:8] = 01 at edge 17129, but the BIST ended with bist_fail 1
   BENCH FAIL bist_status: BIST 4: STATUS[8] reads 1 2 edges after bist_done rose

Without the random model the sign-off bench can only catch the planted copy
on latency, which it does at the first short pulse:

.. code-block:: text

   fail run/test=bist_release+bist_status,sram_stuck_bit=5: BENCH FAIL bist_status: BIST 3: STATUS[8] reads 1 2 edges after bist_done rose

The chained run takes 3.24 ms of simulated time, 1.7 to 2.7 s in Verilator
on RTL. In the netlist check it took 17 to 23 s on the synthesized netlist
and 103 to 106 s on the final netlist for each start, 243 s for the check.

Not checked
-----------

- ECO 2's final netlist may still change. The runs above took the one
  named above, and the demonstration must be run again on the one that is
  released.
- The full sign-off of ECO 2 (netlist check of all twelve runs, coverage,
  mutants and the planted copy as a fault of the configuration) was not
  run. The configuration of ECO 2 must give the 512x32 memory its model
  and the chained entry its plusarg.
- The netlist check with the random model was not run. It runs in the
  project's own simulator only.
- ID is not read during a change or within eight edges of one.
- More than 20 misses in a run are counted and not printed one by one.
