Capture timing and the reach of the exceptions
==============================================

The block has three timing modes. Until commit 5d9af3a the shift mode held
``scan_en`` high, so the functional mode, which holds ``test_mode`` low, and
the shift mode between them left scan capture to the timer's own reading of
the scan flops. The shift mode now leaves ``scan_en`` free at the shift
clocks (40 ns in both domains). The flow reads the same SDC, so the next
layout run repairs these paths at both corners.

Both changes were judged by the sign-off command's timing group and its
crossings check on the released layout, with ``--only`` and an own output
folder, so the layout itself is the old one.

What the shift mode now times
-----------------------------

The timer had timed the data pins of the scan flops in the shift mode all
along, because case analysis on ``SCE`` does not remove the Liberty setup
and hold checks of ``D``. The observation registers of the bin adder, the
clock-gate enables and the reset bypass were therefore timed before the
change. What no mode timed were ``scan_en``'s own paths into the
scan-enable pins of the 5,613 scan flops and 15 clock gates. Those 5,628
pins are the new endpoints:

.. list-table::
   :header-rows: 1

   * - mode
     - before
     - scan_en free (5d9af3a)
     - exceptions cut back (8d9a828)
   * - func
     - 17,397
     - 17,397
     - 17,396
   * - shift
     - 17,451
     - 23,079
     - 23,079
   * - bist
     - 18,081
     - 18,081
     - 18,080
   * - sum (``timed_endpoints``)
     - 52,929
     - 58,557
     - 58,555
   * - ``exceptions``
     - 25
     - 24
     - 24
   * - ``excepted_endpoints``
     - 15,708
     - 16,342
     - 14,726

The one endpoint fewer in func and bist is the test input of the core
reset bypass mux, which the unbounded ``core_rst_n`` delay had made an
endpoint of its own. ``exceptions`` falls by one because the shift mode has
one case analysis fewer.

On the old layout, hold in the shift mode misses only on ``scan_en``:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -1.0533 ns, scan_en to u_core_reset.stage1$_DFF_PN0_/SCE; 26 of 17388 endpoints miss
   fail hold/shift/typ_1p20V_25C:   -0.71033 ns, scan_en to u_core_reset.stage1$_DFF_PN0_/SCE; 102 of 17388 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.52713 ns, scan_en to u_core_reset.stage1$_DFF_PN0_/SCE; 140 of 17388 endpoints miss

The worst path starts at ``scan_en`` against its hclk input delay and ends
at a core_clk flop, whose tree is about 0.5 ns longer than hclk's at the
fast corner. The capture paths themselves hold at the fast corner: the
observation registers by +0.444 ns (``u_bins.obs_q[0]``), the clock-gate
enables by +0.455 ns, and the ``hresetn`` bypass into the core logic, timed
since 8d9a828, by +0.062 ns (``u_regs.result_toggle_q``). Setup in the
shift mode is +13.16 ns at the slow corner. The functional and BIST
figures did not change.

Once ``scan_en`` switches in a mode, sign-off wants a buffer at its port
and a budget for it. ``buffer_ports`` leaves it out because the functional
SDC holds it, so the detailed placement stage now inserts one by hand
(commit 32574ae), and the configuration gives it 10 ns of the 40 ns shift
period, as for the chains. The crossings check now searches the shift mode
too, and the two reset bypasses there are listed as scheme ``other``.

Reach of each exception
-----------------------

``make exception-report`` reads each mode's SDC in the layout tool, records
every exception with its file and line, finds the endpoints of the paths
that it names, and holds them to the class that its section of the SDC
states. The counts below are endpoints of each ``set_max_delay`` and of its
``set_false_path -hold``, which cover the same ones. Shift counts are given
as before, with ``scan_en`` free, and after the cut-back.

.. list-table::
   :header-rows: 1

   * - exception (common.sdc)
     - class
     - func
     - shift
     - bist
     - outside the class before 8d9a828
   * - Core reset
     - reset pins
     - 3, then 2
     - 5,198
     - 3, then 2
     - the bypass mux input in func and bist
   * - Bus reset into the core
     - reset synchronizer
     - 2
     - 491, 491, 2
     - 2
     - 483 core data pins and 6 clock-gate enables through the test_mode bypass
   * - Command request
     - synchronizer first stage
     - 2
     - 2, 4, 2
     - 2
     - 2 scan-enable pins
   * - Command word and configuration
     - core loads on the request
     - 97
     - 97
     - 97
     - none
   * - Acknowledge and completion
     - synchronizer first stage
     - 2
     - 2, 4, 2
     - 2
     - 2 scan-enable pins
   * - Command error and result kind
     - bus loads on the toggles
     - 316
     - 316
     - 316
     - none
   * - Results copy
     - result copies
     - 308
     - 308, 616, 308
     - 308
     - 308 scan-enable pins
   * - Core ready and status
     - synchronizer first stage
     - 5
     - 5, 10, 5
     - 5
     - 5 scan-enable pins
   * - Scan enable into the bus domain (78cd0ed)
     - scan enables
     - 0
     - 449
     - 0
     - none

The command word reaches the 97 core registers that load on the
synchronized request (the configuration shadow, the two start pulses, the
abort and the command error) and nothing else, so it is unchanged. The
reset exceptions now end at reset pins, and the synchronizer and
result-copy exceptions at the D pins. The ``hresetn`` paths into the core
logic in test_mode are timed as any other bus input. The case analysis
settings (three in func and bist, two in shift) are listed in the table as
mode settings, with no endpoint count.

Sign-off counts 70 excepted endpoints fewer than the report, because it
gives each endpoint to the exception on its worst path: 5,163 of the 5,198
reset pins that ``core_rst_n`` reaches in the shift mode have their worst
recovery path from it.

The report fails on its own input. With the command word's bound widened
to ``-from [get_clocks hclk] -to [get_clocks core_clk]`` in func:

.. code-block:: text

   exception report: func   common.sdc:101 Command word and configuration   set_max_delay     101 endpoints (data 99, reset 2), 4 outside core loads on the request
   exception report:   outside: u_host_reset.stage1/RESET_B
   exception report:   outside: u_host_reset.stage2/RESET_B
   exception report:   outside: u_regs.u_sync_core.stage1[0]/D
   exception report:   outside: u_regs.u_sync_core.stage1[1]/D
   exception report: FAIL

and on the constraints of commit a6b6789 it failed with 2, 978 and 2
endpoints outside in func, shift and bist.

After the cut-back, sign-off's ``exceptions``, ``constrained``, ``sdc``,
``clocks``, ``corners``, ``parasitics`` and ``crossings`` checks pass.

scan_en in the rebuilt layout
-----------------------------

The first rebuild still gave ``scan_en`` an input delay against both
clocks, and the hold checks from its hclk budget to core_clk flops missed by
up to 1.05 ns. A false path between the two clocks through the ``scan_en``
port did not help: sign-off matched it to no path and read the same paths
as unbounded crossings. Since commit 78cd0ed the tester's timing of
``scan_en`` is stated once, against core_clk, the clock of eight of the nine
chains, and the paths into hclk registers are bounded like the other
crossings (``Scan enable into the bus domain``: half a bus period, no hold
check). They end at 448 scan-enable pins and one clock-gate test enable,
all in the class that the reason names:

.. code-block:: text

   exception report: shift  common.sdc:131 Scan enable into the bus domain  set_max_delay     449 endpoints (gate test enable 1, scan enable 448), 0 outside scan enables
   exception report: func, 426 endpoints under an exception, 0 outside their class
   exception report: shift, 6071 endpoints under an exception, 0 outside their class
   exception report: bist, 426 endpoints under an exception, 0 outside their class

Sign-off's timing checks on the layout of commit cc85ba8 with these
constraints (``--only`` with an own output folder):

.. code-block:: text

   PASS  crossings    13 of 13 items passed
   PASS  slack        63 of 63 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          30 of 30 items passed
   PASS  constrained  26 of 26 items passed
   figures: setup_slack_ns=0.38104 hold_slack_ns=0.1103 timed_endpoints=58555 exceptions=26 excepted_endpoints=15624

The final figures of the layout rebuilt with them are in the sign-off
record.

Open
----

Nothing. The ``slack`` and ``electrical`` misses of the old layout and the
``record`` difference were cleared by the rebuilt layout and the recorded
sign-off run.
