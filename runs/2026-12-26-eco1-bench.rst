ECO 1 bench run
===============

Release 1.0 keeps the memories on their BIST ports when ``bist_mode`` falls
after a BIST with no core reset, so a search that follows reads wrong data.
The bench patch ``eco/eco1_tb.patch`` (commit 014a5e1) adds the run
``bist_release`` to ``tb/baltrum_acq_tb.sv`` to show it. The run resets the
core with ``bist_mode`` high and waits for ``bist_done``, which must rise
exactly 10,247 core cycles after the release with ``bist_fail`` low. It then
lowers ``bist_mode`` and keeps the core out of reset to the end. A search
and a sweep follow on the acquire vectors, as the acquire run makes them,
and their results are compared with the model's (``acquire.npss.exp.hex``
and ``acquire.nsss.exp.hex``). ``bist_done`` and ``bist_fail`` are sampled
at every core cycle from the fall of ``bist_mode`` to the end and must stay
at 1 and 0. The patch also adds the run's name to the list of known runs and
its own start block, and leaves the eleven runs of release 1.0 as they were.

How it was run
--------------

Every run used a copy of the project in ``build/eco1/`` with its own
``design.json``, which lists the runs to simulate, and a scratch
configuration ``signoff/eco1.toml``, which includes
``signoff/baltrum_acq.limits.toml`` and names the macros and the held scan
inputs as the project's configuration does. The bench patch was applied to
the copy of ``tb/`` in ``rtl10``, ``rtl11`` and ``gate10``, and the RTL
patch ``eco/eco1_rtl.patch`` to the copy of ``rtl/`` in ``rtl11``. The
copy ``orig10`` holds release 1.0 as it is. ``gate10`` holds copies of the
release build's ``build/pnr/final.v`` and ``build/pnr/final.def``. Its
configuration gives ``final.v`` as the synthesized netlist, and the final
netlist is the one that the sign-off command writes from ``final.def``, so
both slots of the netlist check simulate the routed release 1.0 netlist.
Each command ran inside its copy on 4 cores:

.. code-block:: text

   signoff run signoff/eco1.toml --only bench -j 4 --out ../../signoff/eco1-bench-orig10
   signoff run signoff/eco1.toml --only bench -j 4 --out ../../signoff/eco1-bench-rtl10
   signoff run signoff/eco1.toml --only bench -j 4 --out ../../signoff/eco1-bench-rtl11
   signoff run signoff/eco1.toml --only gatesim -j 4 --out ../../signoff/eco1-gatesim-gate10

The simulator ran all twelve runs on the patched RTL and ``bist_release``
on the release 1.0 RTL as well, on 4 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - design
     - runs
     - ``bist_release``
     - other runs
   * - release 1.0 RTL
     - bench check, 12 runs
     - fails
     - 11 pass
   * - release 1.0 RTL
     - simulator
     - fails, 12 errors
     - not run
   * - release 1.1 RTL (ECO patch)
     - bench check, 12 runs
     - passes
     - 11 pass
   * - release 1.1 RTL (ECO patch)
     - simulator, 12 runs
     - passes
     - 11 pass
   * - release 1.0 netlist, both slots
     - netlist check, ``bist`` and ``bist_release``, 3 random starts and all ones
     - fails from all 4 starts
     - ``bist`` passes from all 4 starts

On the release 1.0 RTL the BIST itself passes, and the search then returns
wrong peaks. The bench check stops at the first error:

.. code-block:: text

   [89303.6 ns]   check bist_release: cycles from the release to bist_done: 10247 (0x2807), expected 10247, ok
   [89303.6 ns]   check bist_release: bist_done and bist_fail: bist_done 1 bist_fail 0 ok
   [89477.5 ns] phase: lower bist_mode with no reset
   [797018.8 ns]   check bist_release: npss_done: irq rises: after 2460 core cycles ok
   BENCH FAIL bist_release: peaks word 0 (0x030): 0x47050000, expected 0xe15902dc under mask 0xffffffff
   FAIL  bench        15 of 16 items passed, 20 s

The simulator runs to the end and finds all four peak words and all eight
best-four words wrong:

.. code-block:: text

   BENCH FAIL bist_release: peaks word 1 (0x034): 0x00000000, expected 0x000130f4 under mask 0xffffffff
   BENCH FAIL bist_release: best four word 0 (0x040): 0x80000086, expected 0x80220089 under mask 0xffffffff
   BENCH FAIL 12 errors

The release 1.0 netlist fails in the same place with the same value, from
every start:

.. code-block:: text

   FAIL  gatesim      2 of 4 items passed, 221 s
         fail synth/test=bist_release: fails from seed1, seed2, seed3, ones: BENCH FAIL bist_release:
         peaks word 0 (0x030): 0x47050000, expected 0xe15902dc under mask 0xffffffff
         fail final/test=bist_release: fails from seed1, seed2, seed3, ones: BENCH FAIL bist_release:
         peaks word 0 (0x030): 0x47050000, expected 0xe15902dc under mask 0xffffffff

On the patched RTL every word equals the model's, and the BIST outputs hold:

.. code-block:: text

   [797060.5 ns]   check bist_release: peaks word 0 (0x030): 0xe15902dc, expected 0xe15902dc under mask 0xffffffff, ok
   [1081491.1 ns]   check bist_release: nsss_done: irq rises: after 32655 core cycles ok
   [1081527.9 ns]   check bist_release: best four word 0 (0x040): 0x80220089, expected 0x80220089 under mask 0xffffffff, ok
   [1082152.9 ns]   check bist_release: bist_done and bist_fail held since bist_mode fell: bist_done 1 and bist_fail 0 in 114153 of 114153 core cycles ok
   BENCH PASS
   PASS  bench        16 of 16 items passed, 19 s

The run simulates 1.08 ms (124,467 core cycles) and takes 0.52 s in the
bench check, against 8.5 s for all twelve runs together. On the netlist it
took 25 s up to its failure.

The eleven runs of release 1.0 were also run with the bench as released, on
the release 1.0 RTL. Their logs equal those of the patched bench on both
RTL versions, line for line, apart from the source line printed at
``$finish`` and the lines of run time.

The hold check seen to fail
---------------------------

On release 1.0 the BIST outputs hold, so only the search fails there. To see
the hold check fail, a copy of the patched RTL was given a planted fault
that ANDs ``bist_done`` with ``bist_mode`` at the top level. The search and
sweep then pass, and the run fails on the hold alone:

.. code-block:: text

   [89486.2 ns]   bist_done 0 bist_fail 0 at core cycle 10290
   BENCH FAIL bist_release: bist_done and bist_fail held since bist_mode fell: bist_done 1 and bist_fail 0 in 0 of 114153 core cycles

On the ECO
----------

The ECO's configuration (``signoff/baltrum_acq_eco1.toml``) lists
``bist_release`` as the twelfth run, the most that the sign-off command
takes, on the patched copies in ``build/eco/``. Its first full sign-off run
passed the bench (16 of 16 items) and ``gatesim`` with 24 of 24 items: every
run, ``bist_release`` among them, on the synthesized patched RTL and on the
ECO's final netlist, from three random starts and from all ones. The
configuration also plants the release's ungated enable
(``tests/cases/faults/eco1_enable_ungated.patch``) and requires
``bist_release`` to fail on it.

Not checked
-----------

- The search starts about five core cycles after ``bist_mode`` falls. The
  handover in the very cycle of the fall is not probed.
- ``bist_fail`` is held only at 0. A failing BIST followed by a release was
  not simulated.
- The hold check's planted fault was run once in a scratch copy and is not
  kept as a fault of the configuration.
