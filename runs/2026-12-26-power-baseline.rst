Power of release 2.0 by phase
=============================

Release 3.0 must lower sign-off's power on the workload run by 10% (43.21 mW
at typical on release 2.0) and the energy of a reference acquisition by 10%.
Before any change to the RTL or the flow, release 2.0's power was broken down
by phase with the phase power runs (``power/README.rst``) on its final layout
(``build/v2/final.v`` and ``final.def``, sha256 45f59147...), sign-off's
typical SPEF of the recorded run of commit bc3f5e0, and the functional
constraints. The runs were made with the files of the commit that adds this
record.

Calibration
-----------

Fed with sign-off's own pin activity of the workload run, the timing step
gives 43.199 mW against sign-off's 43.209 mW. Internal, leakage, clock,
register and combinational power are equal to the microwatt. Switching power
is 9 uW lower and macro power 9 uW lower, both on u_re0 and u_re1, whose
Liberty sign-off reads in edited copies (read data arcs made combinational).
The layout tool's timer gives 37.04 mW on the same input, 6.1 mW less
register internal power, so the runs use OpenROAD's timer.

The simulator of the project runs the netlist too slowly for a 6 ms phase
(a 1.55 ms search took 1,402 s and the capture would have taken about an
hour and a half), so the phase benches run in Verilator with cell models read
from the typical Liberty. On 1.05 ms of idle both simulators gave the same
toggles on all 62,847 nets (within 1e-5 per ns) and 1.0697 against
1.0692 mW. The whole workload run through the phase pipeline was not
finished when this record was written, so the simulation step was first
compared with sign-off's only on idle.

A later run closed that gap. The pipeline's workload bench (``make
power-calibration``'s steps, run one by one on commit 0ab2ad3's files) ran
sign-off's bench run ``workload`` over its whole 2.985 ms on release 2.0's
final netlist, rebuilt by a clean clone of commit 0ab2ad3 (final DEF
45f59147...), in 40 minutes of simulation, and the timer step read the
typical SPEF of that clone's recorded sign-off. Against that sign-off's
report:

.. code-block:: text

   figure          sign-off          workload simulated here
   total             43.209                 43.199 ( -0.02 %)
   internal          28.593                 28.593 ( -0.00 %)
   switching         14.601                 14.592 ( -0.06 %)
   leakage            0.014                  0.014 ( +0.00 %)
   clock              8.633                  8.633 ( +0.00 %)
   sequential        19.793                 19.793 ( +0.00 %)
   combinational     12.792                 12.792 ( -0.00 %)
   macro              1.990                  1.981 ( -0.45 %)

By unit, against sign-off's own per-instance table, every unit agrees to
the microwatt except u_nsss, 9 uW lower in its macros (the edited u_re0 and
u_re1 Liberty above), as when the timer step reads sign-off's own
activity. On the workload run, the simulation and activity steps move no
figure by more than the 9 uW that the timer step alone gives.

Phases
------

The reference acquisition is the one of the specification (section Release
3.0): a live search of 16 frames, the NSSS capture and the sweep of 504 cells,
with samples at 1.92 Msps throughout.

.. list-table::
   :header-rows: 1

   * - run
     - window
     - total mW
     - internal
     - switching
     - macros
     - clock network
     - registers
     - combinational
   * - search
     - 1.05 ms in frame 1
     - 4.444
     - 3.464
     - 0.967
     - 0.015
     - 2.068
     - 2.274
     - 0.088
   * - peak scan
     - 16 us
     - 17.419
     - 13.605
     - 3.801
     - 3.704
     - 4.623
     - 7.247
     - 1.845
   * - capture
     - the whole 6.07 ms
     - 7.377
     - 5.947
     - 1.416
     - 0.003
     - 3.112
     - 4.201
     - 0.061
   * - DFT
     - 100 us
     - 12.922
     - 9.493
     - 3.414
     - 2.115
     - 3.112
     - 5.105
     - 2.589
   * - sweep
     - 1.05 ms from 600 us
     - 47.006
     - 32.014
     - 14.978
     - 4.116
     - 9.134
     - 20.915
     - 12.841
   * - idle
     - 1.05 ms
     - 1.070
     - 0.736
     - 0.320
     - 0.003
     - 0.722
     - 0.335
     - 0.011
   * - sign-off workload
     - 343,257 cycles
     - 43.209
     - 28.593
     - 14.601
     - 1.990
     - 8.633
     - 19.793
     - 12.792

Leakage is 0.014 mW in every run. The sweep's window reads u_re0 in every
cycle, and macro power grows faster than the access rate in the timer, so
the window gives 4.1 mW of macro power against 2.0 mW averaged over
sign-off's workload, which also holds the capture and DFT.

.. list-table:: Energy of the reference acquisition
   :header-rows: 1

   * - phase
     - length
     - energy uJ
     - share
   * - search (161.067 ms at 4.444 mW, peak scan 2,440 cycles at 17.419 mW)
     - 161.09 ms
     - 716.19
     - 79.7%
   * - capture (6.067 ms at 7.377 mW, DFT 13,464 cycles at 12.922 mW)
     - 6.18 ms
     - 46.26
     - 5.1%
   * - sweep (333,477 cycles at 47.006 mW)
     - 2.90 ms
     - 136.30
     - 15.2%
   * - acquisition
     - 170.17 ms
     - 898.75
     -

Idle draws 1.070 mW. It is not part of the acquisition's energy.

Units
-----

Flat cells take the unit whose named cells their output reaches first, so
clock buffers follow the registers they clock.

.. list-table:: Power by unit, mW
   :header-rows: 1

   * - unit
     - search
     - capture
     - sweep
     - idle
     - sign-off workload
   * - u_frontend
     - 0.371
     - 0.370
     - 0.377
     - 0.003
     - 0.320
   * - u_npss
     - 2.711
     - 0.040
     - 0.040
     - 0.040
     - 0.040
   * - u_bins
     - 0.187
     - 0.127
     - 0.127
     - 0.127
     - 0.127
   * - u_nsss
     - 0.039
     - 3.772
     - 8.245
     - 0.039
     - 6.714
   * - five lanes
     - 0.055
     - 0.055
     - 35.311
     - 0.055
     - 33.108
   * - u_sorter
     - 0.011
     - 1.943
     - 1.825
     - 0.011
     - 1.822
   * - u_seq
     - 0.291
     - 0.291
     - 0.294
     - 0.018
     - 0.290
   * - u_regs
     - 0.534
     - 0.534
     - 0.534
     - 0.533
     - 0.534
   * - resets and synchronizers
     - 0.226
     - 0.226
     - 0.226
     - 0.225
     - 0.225

.. list-table:: Register clock edges removed by clock gates
   :header-rows: 1

   * - registers
     - search
     - capture
     - sweep
     - idle
   * - all 5,157 on core_clk
     - 90.6%
     - 84.4%
     - 38.8%
     - 99.8%
   * - u_npss (392)
     - 0%
     - 100%
     - 100%
     - 100%
   * - u_nsss (463)
     - 100%
     - 0%
     - 0%
     - 100%
   * - u_sorter (256)
     - 100%
     - 0%
     - 0%
     - 100%
   * - u_seq (33)
     - 0%
     - 0%
     - 0%
     - 0%
   * - each lane (470)
     - 100%
     - 100%
     - 0%
     - 100%
   * - u_frontend (381)
     - 88.1%
     - 88.1%
     - 88.1%
     - 100%
   * - all 448 on hclk
     - 68.7%
     - 68.7%
     - 68.7%
     - 68.7%

Of the hclk registers of u_regs, 29% are never gated, among them the
configuration words, which change only on a bus write.

.. list-table:: Macro accesses in the window
   :header-rows: 1

   * - run
     - accesses
   * - search (120,745 cycles)
     - u_bank0 252 reads and 252 writes, u_dline 2,520 reads and 504 writes
   * - capture (698,513 cycles)
     - u_re0 462 reads and 203 writes, u_re1 176 writes
   * - DFT (11,500 cycles)
     - u_re0 6,068 reads and 381 writes, u_re1 4,755 reads and 296 writes
   * - sweep (120,745 cycles)
     - u_re0 120,284 reads, u_re1 461 reads
   * - peak scan (1,840 cycles)
     - u_bank0 to u_bank4 195, 480, 480, 480 and 205 reads
   * - idle
     - none

Every read feeds a register that is used: the delay line's twelve accesses
per decimated sample, one bank update per decimated sample, and one RE macro
read per sweep cycle.

Registers that hold in the sweep
--------------------------------

From sign-off's pin activity of the workload run, 1,623 registers are clocked
in more than 90% of the cycles while their output toggles in fewer than 5%
of them. They draw 6.56 mW: 149 in each lane (magnitude, score and hypothesis
registers, 0.62 to 0.65 mW a lane), 342 in u_nsss (the DFT's products,
accumulator, result and write data, 1.75 mW), 257 in u_sorter (the best four
and the candidate, 1.15 mW), 146 hclk registers in u_regs (0.31 mW) and 29 in
u_seq (0.13 mW).

Not covered
-----------

- The search window lies in bank 0's bins. The fill and frame 0 ran at one
  sample a cycle to reach the window, and are counted at the window's power.
- The peak scan's and the DFT's windows cover about 75% and 85% of those
  parts, whose lengths come from the RTL (the DFT's 13,464 cycles agree with
  the 13,479 measured by polling).
- Glitches are not counted, as in sign-off. Every pin of a net takes the
  net's toggles.
- Samples are a random stream (each component the sum of four uniform
  values, about 300 LSB rms), not a cell's signal.
