Design review
=============

The plan was reviewed twice against the requirements, each time by readers
who had no part in it and who worked concrete cases through it. The table
keeps every finding with its failing case, its severity, the fix now in the
specification and the test or run that covers it. A cover marked *open* has
not been run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The bank channels could not carry the bin buses out of the macro
       column: a 60 um channel gives about 213 tracks eastward, and channel B
       needed 232 (374 with BIST buses).
     - serious
     - BIST data is generated beside each macro, u_dline moved to the south
       edge, the ``fe_`` pins cross u_bank2 on Metal5, and no Metal5 strap
       runs over a channel. The plan's pair select in the channel did not
       survive placement: only the slice registers and their gates stay in
       a channel, so each pair's channel carries two read buses, and the
       channels are 140, 200 and 110 um instead of 80 um.
     - run 2026-12-25-route: with 80 um channels the first global route
       overflowed 3,766 tracks at the channel mouths. Channels of 140, 200
       and 110 um with the bank selects east of the column left 60 to 150
       gcells a track or two over. Run 2026-12-25-global-route: with a band
       of wires east of the column, the west strip open, no via stacks in
       either and no channel cuts of their own, global route has no
       overflow, and the flow stops on any
   * - 2
     - ``core_rst_n`` falling 2 ns before an hclk edge let command writes in
       the next two to three hclk cycles get OKAY, and the command was lost
       or ran after the reset.
     - serious
     - A command write is held until the core domain answers, and ends with
       ERROR and no effect if the core is or goes into reset first.
     - bench run ``ahb_errors`` (core reset in each hclk cycle of a command
       write)
   * - 3
     - With ``hresetn`` through a two-stage synchronizer, a write in the
       first hclk cycle after the release completed with OKAY and was
       dropped.
     - serious
     - ``hresetn`` resets the hclk domain directly, with its release timed
       against hclk. Only the core domain's copy is synchronized.
     - bench run ``reset_host`` (write and read-back in the first hclk cycle
       after the release); recovery and removal pass in sign-off's slack
       check of the routed layout
   * - 4
     - In bist mode the unit clock gates were closed, so the read registers
       held their last value and March C- failed at its first r1 on a good
       macro.
     - serious
     - Every clock gate's test enable includes ``bist_mode``, and each
       macro's functional clock, BIST clock and capture register share one
       gated net.
     - bench run ``bist``; the planted faults of the sign-off configuration
       put a stuck bit into the banks' read registers, which the ``bist``
       run must then fail
   * - 5
     - A search started in the first cycle after a core reset read delay-line
       words that had not been written.
     - serious
     - The first bin update waits until 256 decimated samples of the new
       stream have been written.
     - bench run ``search_after_reset``
   * - 6
     - One strong cell seen at both timing candidates took ranks 1 and 2 of
       the best four.
     - serious
     - The sorter keeps one entry per hypothesis and replaces it when the
       same hypothesis scores higher elsewhere.
     - bench run ``workload`` (strong cell at both candidates, weaker second
       cell among four distinct results)
   * - 7
     - The slice list named bin registers that the datapath did not have.
     - minor
     - Slices are named bin read, bin sum (the registered addend), bin write
       (address and enable), broadcast and lane accumulator.
     - slice report of the routed layout in run 2026-12-25-route: 828
       registers, worst distance 0.00 um, none out of order
   * - 8
     - The broadcast with no repeater broke the fanout limit of 8 at 8 lanes.
     - minor
     - No register stages on the broadcast, buffers allowed.
     - the fanout items of sign-off's electrical check pass on the routed
       layout (run 2026-12-25-route)
   * - 9
     - The CFO ambiguity was stated as 15 kHz, and a +12 kHz offset ended
       882 Hz off.
     - minor
     - The ambiguity is the reciprocal of the lag, 240 kHz / 17 =
       14.118 kHz.
     - bench run ``acquire`` (+12 kHz, offset +1)
   * - 10
     - Port B of u_dline was left out of BIST.
     - minor
     - Both DLY pins tied to 1 and both BIST enables raised. March C- runs
       writing through one port and reading through the other, then the
       reverse.
     - bench run ``bist``; a planted fault sticks a bit of port B's read
       register, which the ``bist`` run must then fail
   * - 11
     - The SRAM hold figures were understated (up to 1.16 ns at the slow
       corner with a 0.35 ns clock slew).
     - minor
     - The macro clock slew is held to 0.2 ns and the macro clock is planned
       early by an amount taken from the Liberty tables.
     - run 2026-12-25-route: hold WNS +0.126 ns at the fast corner and
       +0.372 ns at the slow one after routing, with 125 hold cells at the
       clock tree; sign-off's slack check passes all 63 items
   * - 12
     - u_bank4's read bus to the adder runs about 1.33 mm, not 1.2 mm.
     - minor
     - The column is centred vertically, and the plan states 1.35 mm.
     - run 2026-12-25-route: the bin update into u_bank4 is the worst
       setup path of the routed layout, +0.33 ns at the slow corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - In capture-buffer replay a decimated sample arrives every 8 cycles,
       but ten delay-line reads through one port do not fit in 8 cycles.
     - serious
     - The delay line stores the lag products as well as the samples, and
       both ports read through their own capture registers: 12 accesses
       fit in the 16 port slots of 8 cycles. BIST reads through both ports.
     - bench runs ``npss`` and ``acquire`` (replay at one sample a cycle)
   * - 14
     - A second search without a core reset correlated samples left from
       the previous capture.
     - serious
     - The fill count restarts at every search start.
     - bench run ``npss`` (second search equals the model's fresh start)
   * - 15
     - Neither scan nor BIST observed the bin adder, whose output ends at
       the SRAM data pins.
     - serious
     - 16 observation registers, clocked in test_mode, capture the write
       data bus XOR-folded four to one and join the scan chains.
     - the scan capture simulation on the final netlist (8 random loads,
       one capture pulse per domain) sees a stuck-at-0 on sum bit 20 in the
       unloaded response (runs: scan capture); capture paths are timed in
       the shift mode; no ATPG pattern set or fault coverage figure exists
       (*open*)
   * - 16
     - With ``test_mode`` as the gates' test enable, scan capture never
       exercised a functional clock-gate enable.
     - serious
     - The test enable is ``scan_en | bist_mode``.
     - the top assigns ``gate_test_en = scan_en | bist_mode`` to every
       gate; the scan capture simulation sees a stuck-at-0 on lane 0's
       functional gate enable in the unloaded response (runs: scan
       capture); no ATPG pattern set exists (*open*)
   * - 17
     - The final CFO could be 14.1 kHz wrong when the second timing
       candidate wins near the wrap of the coarse estimate.
     - serious
     - The final CFO is the value programmed in the NCO during the capture
       plus ``k`` times the ambiguity step, whichever candidate wins.
     - integration notes; bench run ``acquire``
   * - 18
     - After an hclk reset alone, a sweep that kept running could complete
       as the result of a newer command.
     - serious
     - An hclk reset cancels any search, capture or sweep and its pending
       done event.
     - bench run ``reset_host``

Found after release 1.0
-----------------------

This case was found in a testbench run after release 1.0, not by a review,
and is kept here with its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - After a BIST, lowering ``bist_mode`` with no core reset left the
       memories on their BIST ports, because the BIST controller's clock
       gate is shut once ``bist_done`` is high and its enable register never
       sees ``bist_mode`` fall. A search then read wrong data.
     - serious
     - ECO 1 (release 1.1) gates the memories' BIST enable with
       ``bist_mode``. Release 1.0 parts need a core reset after a BIST.
     - bench run ``bist_release`` of ECO 1's configuration; run
       2026-12-26-eco1-bench and run 2026-12-26-eco1

Release 2.0 review
------------------

The release 2.0 plan (pin plan, spare cells, ECO 1 synthesized) was reviewed
against the requirements and the block as built for release 1.0. Four
faults were found, and each is fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A pin check tightened to bit order would fail release 1.0's frozen
       DEF, in which ``dm_im`` rises out of bit order and
       ``ahb_hwdata[31:29]`` stand 600 um from the other bits. Every landing
       would fail, with no way to mend release 1.0.
     - serious
     - The floorplan check takes its pin rules per release. Release 1.0's
       DEF keeps its edge and layer rules. Release 2.0's is also held to
       each group's edge, layer, order, pitch and contiguity from the pin
       plan.
     - CI steps ``floorplan-targets`` (release 1.0's placed DEF, its rules)
       and ``v2-flow-to-detailed-placement`` (release 2.0's rules), and
       ``v2-pin-check-fails-on-swap``, which requires the check to fail on
       a copy of release 2.0's placed DEF with ``dm_re[3]`` and
       ``dm_re[4]`` swapped; run 2026-12-26-pin-plan
   * - R2-2
     - Spare scan flops on no chain fail the rule that every scan flop is on
       a chain, and spares inserted after the last stage that CI runs would
       first be seen in ``make signoff``.
     - serious
     - Spares carry the prefix ``spare_``. The chain rules leave it out and
       count the clusters, tied inputs and open outputs instead. The spares
       are inserted between global and detailed placement, which CI's flow
       of release 2.0 reaches.
     - CI step ``v2-flow-to-detailed-placement`` (37 clusters, 777 tied
       inputs, 407 open outputs), CI step ``v2-scan-shift`` and the scan
       shift of the final netlist; run 2026-12-26-spares
   * - R2-3
     - The east pins were to be centred on registers that are not placed
       when the pins are, and the pass-through's output registers stand
       about 900 um west of the east edge, because they also feed the
       decimator.
     - medium
     - The east group's height is computed from the outline and macros, and
       the pin table in the integration notes gives the registers' distance
       to their pins (804 to 1,078 um), which the 3.5 ns output budget
       covers.
     - sign-off's port budget items of ``signoff/baltrum_acq_v2.toml``; the
       pin table; run 2026-12-26-pin-plan
   * - R2-4
     - "One pitch" conflicted with the ``fe_`` pins as built, which have one
       wider step at a Metal5 strap over u_bank2, and pairing
       ``scan_in[i]`` with ``scan_out[i]`` would split both buses.
     - medium
     - Release 2.0's pin script chooses a pitch of 4.20 um, which puts
       every strap between two pins, and orders the south group
       ``scan_in[0:8]`` then ``scan_out[0:8]``.
     - release 2.0's pin check (one pitch a group) and sign-off's routing
       check; run 2026-12-26-pin-plan

Release 2.1 review
------------------

The release 2.1 plan (ECO 2, a metal-only change on release 2.0 that makes
the BIST result and a revision readable over the bus) was reviewed in one
round by a reader who had no part in it, against the requirements, the
specification and the block as built for release 2.0. Four serious and four
minor faults were found, and each is fixed in the specification. The covers
are those of the release as built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R2.1-1
     - About two thirds of the hclk sinks are clocked through the result
       copy's clock gate, whose enable is a result event and whose test
       enable is ``scan_en | bist_mode``. With a synchronizer stage on such a
       leaf, lowering ``bist_mode`` after an in-field BIST stops its clock. A
       core reset then leaves STATUS[9:8] at 11 until the next search ends,
       and ``hresetn`` alone leaves 00 while the ``bist_done`` pin is high.
     - serious
     - The change script takes spare flops' clocks only from hclk leaf nets
       reached from the hclk pin through buffers alone. Its exact check
       requires the ``CLK`` of each new flop to come from hclk through
       buffers.
     - bench run ``bist_status`` (``bist_mode`` lowered after done, then
       each domain reset alone) in gate-level simulation of ECO 2's final
       netlist; sign-off's ``equiv`` on ECO 2
   * - R2.1-2
     - The clock tree's leaves, the host reset buffers and the register
       file's decode nets are built to the fanout limit of 8. A ninth load
       from a spare's ``CLK``, ``RESET_B`` or decode input fails sign-off's
       fanout check, and a metal-only change has no buffers to add but the
       clusters' spares.
     - serious
     - The change script counts each touched net's loads against the limit
       before it connects. Clock, reset, scan enable and tapped nets take
       the nearest net with room, and long taps run through spare drive-4
       buffers.
     - sign-off's ``electrical`` items on ECO 2's layout; the change
       script's report (``build/eco2/eco2_report.txt``, loads after each
       connection)
   * - R2.1-3
     - A failing BIST followed about one hclk period later by a core reset
       puts the flags' rise in the setup window of one hclk edge and their
       fall in that of the next. ``bist_done``'s first stage can take 1 at
       both edges while ``bist_fail``'s takes 0 at both, so with six flops
       STATUS[9:8] reads 01, a pass, for a cycle.
     - serious
     - Seven flops, as the specification derives. ``bist_done`` passes four
       stages and its view is the AND of stages 2, 3 and 4. STATUS[9] is
       ``bist_fail``'s stage 3 ANDed with the view.
     - bench run ``bist_status`` with the random first-stage model and
       ``core_rst_n`` in each hclk cycle 0 to 4 after done
   * - R2.1-4
     - In simulation both flags change at the same instant, so both first
       stages take them at the same edge, and a design that reads two plain
       synchronizers passed every planned run. ``hresetn`` was applied only
       while both flags were 0.
     - serious
     - A random first-stage model, used only by the bench in the project's
       simulations, takes each change one edge late at random, separately
       per chain. Resets are swept over the crossing, every read checks
       ``bist_fail`` against the BIST's result while ``bist_done`` reads 1,
       and a planted copy with plain synchronizers
       (``tests/cases/faults/eco2_plain_sync.patch``) must fail.
     - bench run ``bist_status`` on the planted copy
   * - R2.1-5
     - The bench's reset-value check requires ID[15:8] = 0x00, so the twelve
       runs would fail on release 2.1.
     - minor
     - The expected revision is the bench's define ``ID_REVISION``, 0 by
       default and 1 in ECO 2's design file.
     - the twelve runs on release 2.0's and release 2.1's function
   * - R2.1-6
     - The floorplan check requires every spare input tied and every output
       open, and the exception report puts a new synchronizer endpoint
       outside the status crossing's class. Both fail on a used spare.
     - minor
     - ``scripts/check_floorplan_eco.py`` and
       ``scripts/exception_report_eco.tcl`` take ECO 2's list of used
       spares.
     - both on ECO 2's layout; ``make check-floorplan-eco2-unlisted``, which
       requires the floorplan check to fail on a copy of the list with one
       used spare left out
   * - R2.1-7
     - The first stages tap the registers that drive the ``bist_done`` and
       ``bist_fail`` ports. About 150 um of tap adds roughly 0.1 ns to the
       slow clock-to-output arc, and a 1.7 mm tap would exceed the flop's
       capacitance limit, so Liberty arcs move beyond the read path.
     - minor
     - The taps of ``bist_done`` and ``bist_fail`` run through spare drive-4
       buffers. The integration notes include the generated list of Liberty
       arcs that moved by more than 10 ps from release 2.0's
       (``doc/liberty_arcs_eco2.rst``).
     - the view check of ECO 2; that list
   * - R2.1-8
     - The scan checks leave the spare prefix out, so seven functional flops
       on no chain would not be reported, and full scan would be lost
       unseen.
     - minor
     - The seven flops are stitched into the hclk chain (chain 8) by metal,
       and ECO 2 has its own chain report, with 455 registers on chain 8.
     - the scan shift simulation through every chain of ECO 2's final
       netlist

Release 3.0 review
------------------

The release 3.0 plan (power recovery on a new base-layer revision, with the
spare reach fixes of release 2.0 carried in) was reviewed in one round by a
reader who had no part in it, against the requirements and the
specification. Three serious and two minor faults were found, and each is
fixed in the specification (section Release 3.0). The covers are those of
the release as built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - Sizing for power spends the slack that a metal-only change needs for
       its detour to a spare. A path at +1.0 ns that reaches every spare
       type, sized down to +0.45 ns, still meets the setup goal but no
       longer covers a 500 um detour, so the spare reach falls with each
       legal step.
     - serious
     - The sizing gives every register a bound of its detour to the
       farthest spare type, and at least +0.40 ns, and the spare reach is
       measured on the final layout, after sizing. The setup goal is release
       2.0's margin. Within those bounds the sizing resized nothing, so
       release 3.0 leaves it off.
     - ``make v3-spare-reach`` on release 3.0's final layout (99.97% of
       the functional core_clk endpoints reach all nine types, at least 99%
       required), and sign-off's ``goals`` (setup +0.448 ns, at least
       +0.40 ns)
   * - R3-2
     - A group gate whose test enable takes ``bist_mode`` opens in every
       cycle of an in-field BIST, and a configuration register whose hold it
       replaced loads the bus's write data, so the next search runs with
       another word. Equivalence does not see it, and ``bist_status`` reads
       only STATUS and ID.
     - serious
     - Every group gate's test enable is ``group_test_en``, which is
       ``test_mode`` alone.
     - the bench run ``bist_retain`` (chained after ``passthrough``): it
       reads back every configuration and result register after a BIST and
       repeats the search; sign-off's ``faults`` requires it to fail on
       ``tests/cases/faults/v3_group_gate_bist.patch``
   * - R3-3
     - A goal on the sweep's power alone can pass while the search, which
       takes 80% of an acquisition's energy and where registers idle in 59
       of 60 cycles, keeps its energy.
     - serious
     - The breakdown covers every phase of a reference acquisition, and its
       energy must fall by at least 10%, measured by the project's phase
       power runs with sign-off's analysis, corner and parasitics.
     - ``make energy`` (in ``make signoff``), which fails below 10% and is
       seen to fail on release 2.0 against itself
   * - R3-4
     - Behind a gate that shuts while the core is idle, a synchronizer or
       ECO 2's flops would miss ``bist_done``, and a gated reset
       synchronizer would never release.
     - minor
     - Synchronizers, reset synchronizers, the core's copy of ``hresetn``
       and the seven registers of the BIST result stay on their release 2.1
       clocks.
     - ``make bist-status-v3`` on release 3.0's RTL, synthesized and final
       netlists, and the bench's reset runs
   * - R3-5
     - Release 2.0's spare checks count its own clusters and regions, so a
       correct release 3.0 layout with clusters in the bank channels fails
       them.
     - minor
     - The spare rules (cluster and cell counts, blocked rows, regions that
       must or must not hold clusters) are an input of the floorplan check
       per release (``flow/spare_rules_v2.txt``,
       ``flow/spare_rules_v3.txt``).
     - ``make check-floorplan-v2`` and ``make check-floorplan-v3`` on each
       release's placed and final layouts, and
       ``make check-floorplan-v3-faults``, which requires the check to fail
       with one channel cluster removed and with a cell in the blocked rows

Release 4.0 review
------------------

The release 4.0 plan (a 130 MHz grade of release 3.0 on the next base-layer
revision) was reviewed against the requirements and the specification. Three
serious and three minor faults were found, and each is fixed in the
specification (section Release 4.0). The covers are those of the release as
built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - The power goal leaves about 2.3 mW over release 3.0's 36.16 mW scaled
       to 130 MHz (40.88 mW). A register clocked in every sweep cycle costs
       about 6.9 uW with its leaf buffers, so a 56-bit or 112-bit stage in
       each of the five lanes takes 1.9 to 3.9 mW before its data activity
       and the tighter repair.
     - serious
     - The specification derives release 4.0's power class by class and
       change by change from the measured paths before any RTL change. Built
       for 7.692 ns, no class misses, so no register stage is taken, in the
       lanes or in the DFT.
     - sign-off's ``power`` and ``goals`` on release 4.0, and the power by
       class in the release record
   * - R4-2
     - Carried unchanged, release 3.0's own checks bring back the 99% spare
       reach bar, which no 130 MHz layout can meet: a lane path's detour
       margin of +0.075 ns at 8.695 ns is about -0.93 ns at 7.692 ns.
     - serious
     - Each own check takes its bars per release. Release 4.0's spare reach
       and energy are reports with no bar, and the release document states
       what detour slack the spares keep. Release 3.0 keeps its bars.
     - ``make v4-spare-reach`` and the energy report of release 4.0 beside
       release 3.0's figures, and ``make signoff``, which applies release
       3.0's bars to release 3.0
   * - R4-3
     - A buffer at every port pin cannot keep the abstract's antenna figures
       or the Liberty arcs fixed: the Metal5 wire from each ``fe_`` pin to its
       first cell, about 865 um, is routed anew in each revision, core_clk's
       root buffer stands about 750 um from its pin, and every arc counts the
       insertion delay.
     - serious
     - No port buffer is added. The abstract keeps release 2.0's geometry,
       and the integration notes list the antenna figures and the arcs that
       moved by more than 10 ps from release 3.0's.
     - ``make v4-views`` (geometry equal to release 2.0's), ``make
       check-v4-views``, ``make v4-abstract-report`` and ``make v4-arcs``,
       and the integration notes' tables
   * - R4-4
     - The ``dm_`` output budget was estimated with the insertion delay in
       it. Sign-off counts port budgets from the mean clock arrival, so the
       insertion cancels, and what the ports need is a small spread of the
       port registers about that mean.
     - minor
     - The budget is clock to output, wire and spread. The port registers
       take no useful skew and stay within 500 ps of the mean clock arrival.
     - sign-off's ``slack`` and ``clocks`` on release 4.0
   * - R4-5
     - The bin update's +2.481 ns at 8.695 ns came from a layout without
       the power levers. The released layout gives +1.953 ns, about +0.95 ns
       at 7.692 ns.
     - minor
     - The specification takes the measured figure (+0.28 ns after the
       tree at 130 MHz).
     - sign-off's ``slack`` on release 4.0 and the path table of the release
       record
   * - R4-6
     - The macro read budget left out the capture register's setup. With
       6.31 to 6.73 ns of read data at slow, 5% OCV and 0.22 to 0.34 ns of
       setup, the read keeps +0.04 to +0.48 ns only while the macro clock
       slew stays at 0.2 ns or less and each read pin carries about 0.01 pF.
     - minor
     - Those limits stand as rules in the specification. A later capture
       clock on a bank's read registers, paid from the bin update's slack,
       is allowed as one named useful-skew group, and is taken only if the
       routed reads miss.
     - sign-off's ``slack`` on every macro read path of release 4.0, listed
       in the release record with the macro clock slew and the read pins'
       load

Found after release 4.0
-----------------------

These faults were found at the ports of release 4.0 after its release, not
by a review. Faults 20 to 22 are in release 1.0's RTL and so in releases 1.0
to 4.0, and fault 23 is in releases 3.0 and 4.0. Release 4.1 mends all four
(specification, section Release 4.1).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - An NPSS_START that the core takes 7 to 13 samples after a stream's
       start (after a core reset's release, or after an NPSS_START that was
       aborted) reports every bin one decimated sample late, because the
       unit took the old stream's first decimated sample as m = 0.
     - serious
     - A restart clears a live bit that travels with each front-end
       sample, so no decimated sample of the old stream leaves the front end
       after it, and the unit takes the first decimated sample after its
       start.
     - bench run ``npss+npss_restart`` (every spacing 0 to 16 after a core
       reset and after an ABORT, every cycle and at a random rate, against
       the model); planted fault ``v41_npss_old_first_sample``
   * - 21
     - ``core_rst_n`` falling just after the core raised a completion let
       the bus copy cleared results, mark them valid, and call a sweep's
       completion an NPSS one.
     - serious
     - The results, the result kind and the answer are not cleared by a
       core reset.
     - bench run ``reset_core+done_reset`` (the reset at each of 20 core
       cycles around the end of a search and of a sweep); planted faults
       ``v41_results_core_reset`` and ``v41_handshake_core_reset``
   * - 22
     - A core reset alone could make a false acknowledge or completion,
       since it cleared the toggles and ``core_ready`` at once and either
       could cross first. A held command then ended with OKAY and no
       effect, and a valid result was replaced by zeros.
     - serious
     - The toggles are cleared by the core's copy of ``hresetn`` alone, and
       the bus keeps its view of them; the core takes up a request without
       an answer while it is in reset.
     - ``make mend-random-demo`` (core resets after an odd number of
       completions and across held commands, with the random first-stage
       model, seeds 1 to 4); bench run
       ``ahb_errors+capture_hold+command_reset``; row 2's case is in
       ``done_reset``
   * - 23
     - With ``test_mode`` as the group gates' test enable, scan capture
       loaded every group whatever its functional enable, so a stuck-at-0
       on a group gate's enable escaped scan test, as row 16 found for the
       unit gates.
     - serious
     - The group gates' test enable is ``scan_en``, which keeps
       ``bist_mode`` out of them (R3-2).
     - bench run ``ahb_errors+capture_hold+command_reset``; the scan
       capture simulation of release 4.1's final netlist sees a stuck-at-0
       on a sorter entry gate's enable (``make v41-layout-checks``); planted
       fault ``v41_group_gate_capture``
