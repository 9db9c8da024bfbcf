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

``make views`` writes everything that the modem top takes from the routed
block into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``baltrum_acq.gds``
     - layout, merged with the kit's cell and SRAM layouts
   * - ``baltrum_acq.lef``
     - abstract, with the TopMetal1 supply straps as pins
   * - ``baltrum_acq.v``
     - netlist of the routed block, with the scan chains
   * - ``baltrum_acq_pg.v``
     - the same netlist with supply pins and without fill cells
   * - ``baltrum_acq_scan_chains.txt``
     - each scan chain's ports, clock and length, and its registers in
       order from ``scan_in`` to ``scan_out``
   * - ``baltrum_acq_slow.lib``, ``baltrum_acq_fast.lib``
     - timing models of the functional mode at 1.08 V, 125 C and
       1.32 V, -40 C
   * - ``baltrum_acq_slow.spef``, ``baltrum_acq_fast.spef``
     - extracted parasitics of each corner
   * - ``func.sdc``, ``shift.sdc``, ``bist.sdc``, ``common.sdc``
     - sign-off constraints by mode (each mode file sources
       ``common.sdc``)
   * - ``slices/baltrum_acq_slices.txt``
     - slice report of the routed block: slot, place and distance of every
       scripted register
   * - ``slices/slice_report.tcl``, ``slice_slots.tcl``, ``open.tcl``,
       ``settings.sh``
     - the script that writes the slice report and the settings it reads
   * - ``baltrum_acq_registers.csv``
     - register map, generated from the table in the interface
       specification, with the indexed registers written out and the ID
       reset at the built lane count
   * - ``SHA256SUMS``
     - checksums of the files above
   * - ``logs/``
     - logs of the sessions that wrote the views

The scan chains are chains 0 to 7 on ``core_clk`` (650 registers each) and
chain 8 on ``hclk`` (448 registers), each from ``scan_in[i]`` to
``scan_out[i]``, shifted with ``test_mode`` and ``scan_en`` high at 25 MHz.
The list is traced through the buffers and inverter pairs that repair put
into the chains, and its lengths and end registers must agree with those of
the stitching.

``common.sdc`` sources ``/opt/signoff/sdc.tcl``, which belongs to the
sign-off command, for its port budgets. Your timer needs that file to read
the constraints as they are.

Timing views
~~~~~~~~~~~~

Each Liberty view is written in a timer session with its corner alone, from
``func.sdc`` read without the neighbours' driving cells. A session with both
corners gave the fast view the slow corner's least clock period. The views
carry their setup and hold checks derated by the constraints' 5% OCV, and
their delays without it, so a top that derates its cells by the same 5% reads
the times of a flat analysis. Each view also gives the least period of
``core_clk`` and ``hclk`` from the block's own paths.

The views leave out the constraints' exceptions that name an endpoint
(``-to``). ``hresetn`` therefore carries setup and hold checks to
``core_clk``, although the block's constraints bound it as a wire into the
core's reset synchronizer with no hold check. Give it the same exception at
the top.

``make check-views`` times the block with its parasitics and each view
inside a wrapper of the same ports, alike: without driving cells and
uncertainty, with the 5% derate and 10 fF on the outputs. It fails if a
figure differs by more than 10 ps or is missing on one side:

.. list-table::
   :header-rows: 1

   * - figure
     - ports
   * - setup and hold to ``core_clk``
     - ``fe_re[0]``
   * - clock to output, late and early, from ``core_clk``
     - ``dm_re[0]``
   * - clock to output, late and early, from ``hclk``
     - ``ahb_hrdata[0]``
   * - least period
     - ``core_clk``, ``hclk``

The views of this layout agree within 4.7 ps at these ports. Other read-data bits come out
up to 6.5 ps apart, and the timer gives the block's least period to 0.01 ns,
which sets the tolerance. The table goes to
``build/views/check/check_views.txt``. To check views from another folder,
give ``CHECK_VIEW_DIR`` and ``VIEW_CHECK_DIR``.
