Integration notes
=================

baltrum_acq sits between the digital front end (west) and the OFDM
demodulator (east), with its register block on the modem's AHB-Lite fabric
(north). This note tells you how to connect it, how firmware drives an
acquisition, and which views you receive.

Connection
----------

- Drive ``fe_*`` from registers of the front end, in the same clock tree as
  ``core_clk``. The block allows 3.9 ns of input delay.
- ``dm_*`` leave from output registers with 3.5 ns of output delay left to
  the demodulator. The latency from the input register to the output
  register is exactly 5 ``core_clk`` cycles, so the demodulator can place
  its FFT window from the timing that firmware reads back.
- ``hclk`` and ``core_clk`` are asynchronous. Release ``hresetn``
  synchronously to ``hclk``, as AHB-Lite requires. ``core_rst_n`` may be
  asserted and released at any time. Hold either reset low for at least 4
  hclk cycles.
- Tie ``test_mode``, ``scan_en`` and ``bist_mode`` low in functional use.
- The block's supplies are its TopMetal1 straps. Nothing is drawn on
  TopMetal2, which is left to the modem top.

Acquisition sequence
--------------------

1. Program ``NPSS_CONFIG`` (frames and gain) and write ``NPSS_START``. Feed
   the capture buffer or live samples.
2. On ``npss_done``, read ``PEAK0`` and ``PEAK1``. The bin gives the timing
   of each candidate, and the angle the coarse CFO,
   ``angle / 65536 * 240000 / 17`` Hz.
3. Program ``NCO_STEP`` with the step that removes the coarse CFO of the
   stronger peak, ``round(f / 1.92e6 * 2**24) mod 2**24``, and
   ``NSSS_START`` with the NSSS subframe start of each candidate, then write
   ``NSSS_START`` to CTRL.
4. On ``nsss_done``, read ``BEST_0`` to ``BEST_3``. The combination
   ``c`` gives the timing candidate ``c // 3`` and the offset
   ``k = c mod 3 - 1``.
5. The final CFO is the value programmed in the NCO during the NSSS capture
   plus ``k * 240000 / 17`` Hz, whichever candidate wins. Do not start from
   the winning candidate's own coarse estimate, because the two candidates'
   estimates can lie on opposite sides of the wrap at +/-7.059 kHz.

With ``LANES`` lanes, the sweep of all 504 cell IDs takes
``6 * ceil(2016 / LANES) * 132`` cycles. Limiting ``CELL_RANGE`` shortens
it in proportion.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``baltrum_acq.gds``
     - layout, merged with the kit's cell and SRAM layouts
   * - ``baltrum_acq.lef``
     - abstract, with the TopMetal1 supply straps as pins
   * - ``baltrum_acq_slow.lib``, ``baltrum_acq_fast.lib``
     - timing models at 1.08 V, 125 C and 1.32 V, -40 C, each written in a
       session with that corner alone
   * - ``baltrum_acq.v``
     - netlist of the routed block, with the scan chains
   * - ``baltrum_acq_slow.spef``, ``baltrum_acq_fast.spef``
     - extracted parasitics
   * - ``func.sdc``, ``shift.sdc``, ``bist.sdc``, ``common.sdc``
     - constraints by mode

The slice report of the routed block is ``build/pnr/final.slices.txt``
(``make slice-report SLICE_ODB=build/pnr/final.odb``), and the register map
is in the interface specification.

The scan chains are listed in ``build/pnr/scan_chains.txt``: chains 0 to 7
on ``core_clk`` and chain 8 on ``hclk``, each from ``scan_in[i]`` to
``scan_out[i]``, shifted with ``test_mode`` and ``scan_en`` high at 25 MHz.
