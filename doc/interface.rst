baltrum-acq interface
=====================

This document gives what is seen at the ports and registers of
``baltrum_acq``. It is written so that you can verify the block from it. The
algorithms behind the results are in the specification (``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - core_clk
     - in
     - 1
     - 
     - south
     - core clock, 40 to 115 MHz (40 to 130 MHz in release 4.0)
   * - core_rst_n
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - fe_valid
     - in
     - 1
     - core_clk
     - west
     - sample strobe
   * - fe_re, fe_im
     - in
     - 12 each
     - core_clk
     - west
     - sample, two's complement
   * - dm_valid
     - out
     - 1
     - core_clk
     - east
     - corrected sample strobe
   * - dm_re, dm_im
     - out
     - 12 each
     - core_clk
     - east
     - corrected sample
   * - dm_frame
     - out
     - 1
     - core_clk
     - east
     - frame marker, with dm_valid
   * - hclk
     - in
     - 1
     - 
     - north
     - bus clock, 48 MHz
   * - hresetn
     - in
     - 1
     - hclk
     - north
     - bus reset, active low, released synchronously
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     - 
     - hclk
     - north
     - AHB-Lite slave inputs
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - out
     - 
     - hclk
     - north
     - AHB-Lite slave outputs
   * - irq
     - out
     - 1
     - hclk
     - north
     - interrupt, active high, level
   * - test_mode
     - in
     - 1
     - static
     - south
     - scan test, bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     - static
     - south
     - scan shift enable
   * - scan_in[8:0], scan_out[8:0]
     - in, out
     - 9 each
     - core_clk (0 to 7), hclk (8)
     - south
     - scan chains
   * - bist_mode
     - in
     - 1
     - static
     - south
     - SRAM BIST
   * - bist_done, bist_fail
     - out
     - 1 each
     - core_clk
     - south
     - BIST result

Samples
-------

A sample is accepted at a rising edge of ``core_clk`` where ``fe_valid`` is
high and the core domain is out of reset. ``fe_valid`` may be high in any
pattern, at most once a cycle (capture buffer replay) and typically once
every 59.9 cycles (1.92 Msps). A sample accepted at edge ``t`` leaves with
``dm_valid`` high in the output register from edge ``t + 5``. Samples
offered while ``core_rst_n`` is low, or in the two cycles of the
synchronizer after its release, are dropped, and ``dm_valid`` stays low for
them. ``dm_frame`` is high with the output sample whose stream index modulo
19200 equals ``FRAME_OFFSET``.

AHB-Lite slave
--------------

The slave decodes a transfer when ``ahb_hsel`` and ``ahb_hready`` are high
and ``ahb_htrans`` is NONSEQ or SEQ. Only 32-bit transfers
(``ahb_hsize = 2``) to word addresses in the map are legal. Any other
transfer, and any transfer to an address outside the map, gets a two-cycle
ERROR response and has no effect. Reads of write-only fields return 0, and
writes to read-only registers are ignored with OKAY. Every transfer
completes with no wait state except a write to CTRL. The write data of a
transfer arrives too late in the data phase to decide ``ahb_hreadyout``, so
every CTRL write takes at least one wait state.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0xBA17_00LL
     - [7:0] LANES, [31:16] 0xBA17
   * - 0x004
     - CTRL
     - WO
     - 
     - command: [0] NPSS_START, [1] NSSS_START, [2] ABORT, [3] NCO_LOAD
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] core_ready, [1] npss_busy, [2] nsss_busy, [5:4] nsss_phase
       (0 idle or npss, 1 capture, 2 DFT, 3 sweep), [6] npss_valid,
       [7] nsss_valid
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] npss_done, [1] nsss_done, [2] core_reset
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [2:0] enables of IRQ_STATUS
   * - 0x014
     - NCO_STEP
     - RW
     - 0
     - [23:0] phase step per sample, two's complement
   * - 0x018
     - NPSS_CONFIG
     - RW
     - 0
     - [7:0] frames - 1, [11:8] gain
   * - 0x01C
     - FRAME_OFFSET
     - RW
     - 0
     - [14:0] stream index of the frame marker, 0 to 19199
   * - 0x020
     - NSSS_START
     - RW
     - 0
     - [11:0] bin of candidate 0, [27:16] bin of candidate 1, 0 to 2399
   * - 0x024
     - CELL_RANGE
     - RW
     - 0x01F7_0000
     - [8:0] first cell, [24:16] last cell
   * - 0x030
     - PEAK0
     - RO
     - 0
     - [11:0] best bin, [31:16] its angle
   * - 0x034
     - PEAK0_MAG
     - RO
     - 0
     - magnitude of the best bin, saturated to 32 bits
   * - 0x038
     - PEAK1
     - RO
     - 0
     - second bin and angle, as PEAK0
   * - 0x03C
     - PEAK1_MAG
     - RO
     - 0
     - magnitude of the second bin
   * - 0x040 + 8 r
     - BEST_r (r = 0 to 3)
     - RO
     - 0
     - [8:0] cell, [17:16] phase, [22:20] combination, [31] valid
   * - 0x044 + 8 r
     - SCORE_r
     - RO
     - 0
     - score of entry r

Writable fields hold only the bits listed, and other bits read as 0. A
field value outside its stated range (a frame offset over 19199, a bin over
2399, a cell over 503 or a last cell below the first) is a firmware error,
and its outcome is not specified. The result registers are copied from the
core domain: an NPSS completion copies PEAK0 to PEAK1_MAG, and an NSSS
completion copies BEST_0 to SCORE_3. Each group holds until the next
completion of its kind or an hclk reset. ``npss_valid`` and ``nsss_valid``
in STATUS say that the copy holds a result, and they are cleared by an
accepted start of the same kind. From the read whose address phase is
sampled at a start's OKAY edge, STATUS shows the operation busy and its
valid bit clear. At its end, busy can read 0 up to two hclk cycles before
the valid bit, the done bit and the results show the completion, so wait
for the done or the valid bit. ``nsss_phase`` crosses into hclk in Gray
code, so a read in the cycle of an abort from the DFT phase may show a phase
between the old and the new one.

Commands
~~~~~~~~

A write to CTRL with any of bits [3:0] set is a command. The register file takes a
snapshot of NCO_STEP, NPSS_CONFIG, FRAME_OFFSET, NSSS_START and CELL_RANGE,
passes the command to the core domain and holds the data phase with
``ahb_hreadyout`` low until the core domain answers, which takes about five
hclk cycles. A write with bits [3:0] clear completes with OKAY after its
wait state and does nothing. With more
than one bit set, only the highest-priority one is carried out: ABORT, then
NPSS_START, NSSS_START and NCO_LOAD.

.. list-table::
   :header-rows: 1

   * - command
     - core idle
     - core busy
   * - NPSS_START
     - OKAY; loads the snapshot, restarts the stream index and NCO phase,
       starts the fill
     - ERROR, no effect
   * - NSSS_START
     - OKAY; loads the snapshot, clears the best-four list, arms the capture
     - ERROR, no effect
   * - ABORT
     - OKAY, no effect
     - OKAY; returns to idle, no done event
   * - NCO_LOAD
     - OKAY; loads NCO_STEP and FRAME_OFFSET only
     - OKAY; the same, which also changes the NCO of a running search

A command write gets ERROR and has no effect when the core domain is in
reset at its data phase or enters reset before it answers
(``STATUS.core_ready`` low). The register file then drops the request. The
request leaves in the second hclk cycle of the data phase, reaches the core
two to three core_clk cycles later, and the core answers in the next cycle. The answer then takes two
to three hclk cycles to cross back. A core reset that falls after the answer
can therefore still let the transfer end with OKAY. The reset then cancels
the operation that the command started and sets ``IRQ_STATUS.core_reset``,
so firmware must treat a ``core_reset`` event as cancelling any command
that ended before it. In no case does a command run after the reset ends. A
write to any other register while a command write is held waits, as in any
AHB-Lite stall.

Interrupt
~~~~~~~~~

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. It is
a register: it follows IRQ_STATUS from the hclk edge that changes it, and
IRQ_ENABLE from the edge after the one that writes it.
``npss_done`` is set when an NPSS search has written its result,
``nsss_done`` when the sweep has written the best four, and ``core_reset``
when the register file sees ``core_ready`` fall. Writing 1 to a bit clears
it. An event in the same cycle as a clearing write of its bit leaves the bit
set.

Resets at the interface
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - bus
     - samples
     - core operation
   * - ``hresetn`` low
     - every register at its reset value; a held command write is dropped,
       though the core may already have acted on it (an NPSS_START restarts
       the stream index and NCO phase)
     - pass-through continues; NCO step and frame offset cleared
     - cancelled, no done event
   * - first hclk cycle after ``hresetn`` rises
     - a transfer may start and completes normally, but a command whose
       address phase is sampled at the first edge gets ERROR and has no
       effect, because ``STATUS.core_ready`` reads 0 until the second edge
     - unchanged
     - idle
   * - ``core_rst_n`` low
     - a held command ends with ERROR; ``core_ready`` falls within 3 hclk
       cycles and ``core_reset`` is set
     - not accepted, ``dm_valid`` low
     - cancelled
   * - first core_clk cycles after ``core_rst_n`` rises
     - ``core_ready`` rises within 2 core_clk cycles and 3 hclk cycles of
       the synchronizer's release; a command before that gets ERROR
     - accepted from the third rising edge after the release
     - idle

Each reset must be held low for at least 4 hclk cycles (83.4 ns). For
``hresetn`` this covers the core's three-cycle reset synchronizer over the
core_clk range of section Ports.

BIST
----

Hold ``core_rst_n`` low, raise ``bist_mode`` and release the reset. The
BIST starts in the first cycle after the reset synchronizer releases and
runs on all eight macros at once. ``bist_done`` rises 10,247 core_clk
cycles after the release of ``core_rst_n`` (two passes of 10 x 512 March
operations back to back, and 7 cycles of start and finish) and then holds,
with ``bist_fail`` high if any read mismatched. The bus and the samples are
not used in bist mode.

BIST can also be started without a reset: raising ``bist_mode`` while the
core is out of reset and idle starts it within a few cycles, and
``bist_fail`` then reports that run alone, whatever functional traffic came
before. The memories' contents are lost. One BIST runs after each core
reset, so a second one needs a reset before ``bist_mode`` is raised again.

From release 1.1 on, lowering ``bist_mode`` after ``bist_done`` has risen
returns the memories to their functional ports in the same cycle, and a
search or sweep can follow with no reset. ``bist_done`` and ``bist_fail``
keep their values until the next core reset.

Release 1.0 parts differ here. Their BIST controller keeps the memories on
the BIST ports after ``bist_mode`` falls, because its clock gate is already
shut, and a search that follows reads wrong data. On those parts you must
reset the core (``core_rst_n`` low) after a BIST and before any search or
sweep.

BIST result over the bus
------------------------

From release 2.1 on, you can read the BIST result in STATUS instead of from
the ``bist_done`` and ``bist_fail`` pins. ID[15:8] tells you which parts
have the bits.

.. list-table::
   :header-rows: 1

   * - field
     - releases 1.0, 1.1 and 2.0
     - release 2.1
     - release 3.0
     - release 4.0
     - release 4.1
   * - ID[15:8]
     - 0x00
     - 0x01
     - 0x02
     - 0x03
     - 0x04
   * - STATUS[8] bist_done
     - reads 0
     - ``bist_done``, synchronized into hclk
     - as release 2.1
     - as release 2.1
     - as release 2.1
   * - STATUS[9] bist_fail
     - reads 0
     - ``bist_fail``, valid while STATUS[8] reads 1, reads 0 while STATUS[8]
       reads 0
     - as release 2.1
     - as release 2.1
     - as release 2.1

Release 3.0 behaves as release 2.1 at every port and register. It draws
less power, and every configuration and result register keeps its value
through a BIST, as in earlier releases.

Release 4.0 behaves as release 3.0 at every port and register, cycle for
cycle, with core_clk at up to 130 MHz (7.692 ns). The pass-through latency
stays 5 cycles, and the core takes the same cycles as release 3.0. The
NSSS interrupt, which is raised on hclk, comes 333,479 core cycles (2.57 ms
at 130 MHz) from the acceptance of the last sample of the later NSSS window
to the hclk edge at which ``irq`` rises, against 333,477 at 115 MHz. hclk
and every port budget keep their figures in ns.

Release 4.1 behaves as release 4.0 at every port and register, cycle for
cycle, and keeps the rules of this document in four cases that releases 1.0
to 4.0 break:

- An NPSS_START that restarts the stream 7 to 13 samples after the stream
  began (after a core reset's release or an aborted start) gives the
  stream's own bins, where earlier releases report every bin one decimated
  sample late.
- A completion that the core has raised when ``core_rst_n`` falls is
  delivered with its own done bit and its true results, where earlier
  releases can copy zeros and mark them valid, or call a sweep's completion
  an NPSS one.
- A core reset makes no acknowledge or completion of its own, so a command
  held across it ends with ERROR and has no effect, and the results and
  valid bits hold.
- In scan capture (``test_mode`` 1, ``scan_en`` 0) a register behind a group
  gate loads only when its functional enable is high (releases 3.0 and 4.0
  load every group in capture).

On a part of an earlier release, start a search no sooner than 14 samples
(7.3 us at 1.92 Msps) after a core reset's release or an aborted start. After
a ``core_reset`` interrupt, repeat the operation and any command that was in
flight, since their results and answers cannot be trusted.

Read ID[15:8] before you trust STATUS[9:8]. A revision of 0x00 means that
the bits are not implemented and read 0. On such a part a reading of 00
looks the same as a BIST that has not ended, so you must take the result
from the pins.

STATUS[9:8] reads 00 (no result), 01 (the BIST passed) or 11 (it failed),
and never 10. Whenever STATUS[8] reads 1, STATUS[9] is the result of the
BIST that set it. The bits follow ``bist_done`` and ``bist_fail`` with the
latency of the synchronizers, counted in rising edges of hclk after the
change. A read returns the bits as they stand after the edge that samples
its address phase, because ``ahb_hrdata`` is combinational in the data
phase.

.. list-table::
   :header-rows: 1

   * - event
     - STATUS[9:8]
     - changes after the k-th rising edge of hclk following the event
   * - end of a passing BIST
     - 00 to 01
     - 4th, at the latest 5th
   * - end of a failing BIST
     - 00 to 11, in one step
     - 4th, at the latest 5th
   * - core reset (``core_rst_n`` falls)
     - to 00, both bits together
     - 2nd, at the latest 3rd
   * - ``hresetn`` low
     - 00
     - at once, while it is low
   * - release of ``hresetn``
     - back to the pins' levels
     - 4th after the release
   * - ``bist_mode`` falls after ``bist_done``
     - unchanged
     - held until a core reset or ``hresetn``

A core reset clears ``bist_done`` and ``bist_fail`` as ``core_rst_n``
falls, and both bits clear within the latency above, which the minimum
reset length covers. If ``core_rst_n`` falls less than three hclk periods
(62.5 ns) after the end of a BIST, STATUS[8] may not read 1 for that BIST at
all.

``hresetn`` alone clears both bits at once. It does not reset the BIST
controller, so ``bist_done`` and ``bist_fail`` keep their levels, and the
bits return to them after the latency in the table. A read whose address
phase is sampled at edge 1, 2 or 3 after the release returns 00 even if the
BIST has ended. A BIST that is running when ``hresetn`` is applied runs on,
and its result appears as at any other end of a BIST.

Lowering ``bist_mode`` after ``bist_done`` has risen leaves both bits at the
BIST's result, because the core holds ``bist_done`` and ``bist_fail`` until
the next core reset. A core reset or ``hresetn`` after that behaves as
above.

Test mode
---------

With ``test_mode`` high both reset synchronizers are bypassed and every
clock gate follows ``scan_en``. Shift at 25 MHz with ``scan_en`` high; the
chains are listed in the scan report of the layout.
