Trial synthesis at LANES 5 to 8
===============================

Synthesis ran on the full RTL of commit 1318e97 at the slow corner, with the
functional constraints, once for each value of the sizing parameter. The
counts are the synthesis tool's own, with buffers and ties counted apart.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - without buffers and ties
     - cells per lane
     - standard-cell area (um2)
     - macro area (um2)
   * - 5
     - 54,257
     - 52,421
     - 5,474 to 5,548
     - 708,984
     - 1,006,218
   * - 6
     - 59,802
     - 57,902
     - 5,490 to 5,533
     - 776,233
     - 1,006,218
   * - 7
     - 65,662
     - 62,432
     - 5,522 to 5,589
     - 847,556
     - 1,006,218
   * - 8
     - 70,829
     - 68,890
     - 5,439 to 5,580
     - 907,702
     - 1,006,218

No value of LANES comes near the planned 33,000 cells. Every unit is larger
than its estimate, and a lane is 5,500 cells against 3,300:

.. code-block:: text

   unit                      cells    logic  buffers     ties   macros
   g_lane[0].u_lane           5540     5394      146        0        0
   u_bins                     3364     3163      199        2        5
   u_frontend                 4820     4601      219        0        0
   u_npss                     4153     3950      203        0        1
   u_nsss                     5625     5516      109        0        2
   u_peak                     4125     3924      201        0        0
   u_regs                     1947     1779      168        0        0
   u_sorter                   1739     1700       39        0        0
   total                     54257    52421     1834        2        8

The lane holds a 16 x 12 complex multiplier built from three real
multipliers, a 66-entry phase table, two 32-bit accumulators and 359
registers. The peak unit's CORDIC and the NSSS unit's DFT engine carry 35-bit
and 32-bit datapaths that the estimate did not count.

Decision: LANES is 5, the value nearest the planned size, and the planned
size is corrected to about 55,000 cells. Nothing was padded or cut. Five
lanes still meet the latency budget: the workload measures 333,475 cycles
against 345,000.

The synthesis estimate put the lanes' score and product sums 1.2 to 1.4 ns
short (ideal clocks, wire load by fanout):

.. code-block:: text

   Endpoint g_lane[4].u_lane.score[31]  slack -1.436  from acc_im_q[31]
   Endpoint g_lane[0].u_lane.term_im_q[17]  slack -1.250  from prod_common_q[3]

Both paths were split into two stages in commit 11e5196, which takes the
final count at five lanes to 55,034 cells (736,849 um2).
