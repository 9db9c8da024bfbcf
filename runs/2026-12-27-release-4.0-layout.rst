Release 4.0 layout at 130 MHz
==============================

Release 4.0's synthesis (release 3.0's sources with the revision, built for
7.692 ns) was laid out with release 3.0's stages, the 130 MHz constraints
and ``flow/settings_v4.mk`` (``make v4-route``, 4 threads). Four runs
decided the settings. The first two share their placement and clock tree and
differ from global routing on. The third was placed afresh with the
blockage below (commit 237350e). The fourth moved two macro BIST clock pins
after the tree and is the release's layout (commit 518863a).

Global routing
--------------

With release 3.0's settings, global routing left overflow in two gcells,
and the stage stopped, as it must:

.. code-block:: text

   global_route: 2 congested gcells, report build/v4/global_route.congestion.rpt
   global_route: Vertical   tile x 1900..2000 y 1200..1300 um  excess     3 tracks  macros
   comment: capacity:6 usage:8 congestion:2
   bbox = (1922.4000, 1296.0000) - (1929.6000, 1303.2000)

The gcell at x 1922 um has 6 vertical tracks where its neighbours have 16.
Two TopMetal1 straps of the grid stand 9.4 um apart there (x 1926 and
1935 um, from y 1292 to 1493 um), and each has a via stack at every rail, so
the column between them keeps a third of its Metal2 and Metal4 tracks.
Release 3.0's placement stayed one track under it. At 130 MHz the repair adds
about 1.5% of wire (461,465 against 454,541 um of global routes), and the
lanes' wires crossed there.

Two fixes went into the next runs:

- A Metal2 cut of 0.45 in place of 0.5. Alone, it left the same gcell one
  track over and its west neighbour one over (capacity 16, usage 17).
- A partial placement blockage at 40% between any two TopMetal1 straps closer
  than 10 um, 4 um wider on each side (a stage of its own,
  ``flow/strap_rows.tcl``, after the grid). It takes the strap pair at
  x 1920 to 1941 um and the two ring pairs outside the rows.

With both, global routing had no overflow (tightest area 102% of what the
detailed router can fill, 0.0% of the die over 100%), and detailed routing
ended with 0 violations and no antenna net.

Macro read clocks
-----------------

The third layout met timing, with the macro reads at +0.281 to +0.496 ns,
but ``make v4-macro-reads`` showed u_bank2's read clock at 0.218 ns of slew,
over the specification's rule of 0.2 ns:

.. code-block:: text

   macro                      clock     slew ns  load min pF  load max pF read slack
   u_bins.u_bank2.u_macro     A_CLK       0.218       0.0063       0.0114      0.366

All five banks' clock pins hang on one gated clock, and the tree builder
clustered u_bank1's BIST clock pin with u_bank2's two clock pins. That leaf
ran 390 um up the column from u_bank2 to u_bank1 (u_bank1's BIST clock pin
read 0.280 ns). Release 3.0 has the same leaf, at 0.202 ns. A stage after
the tree (``flow/macro_clock_pins.tcl``) now moves each macro's BIST clock
pin onto the leaf of its functional clock pin, which is the same clock
through buffers only. It moved u_bank1's ``A_BIST_CLK`` and the delay
line's ``B_BIST_CLK``. Every read clock is then at 0.074 ns or less:

.. code-block:: text

   macro                      clock     slew ns  load min pF  load max pF read slack
   u_bins.u_bank0.u_macro     A_CLK       0.051       0.0060       0.0104      0.451
   u_bins.u_bank1.u_macro     A_CLK       0.053       0.0067       0.0113      0.422
   u_bins.u_bank2.u_macro     A_CLK       0.048       0.0065       0.0115      0.498
   u_bins.u_bank3.u_macro     A_CLK       0.071       0.0060       0.0113       0.51
   u_bins.u_bank4.u_macro     A_CLK       0.074       0.0070       0.0115      0.519
   u_npss.u_dline.u_macro     A_CLK       0.038       0.0037       0.0571      1.364
   u_npss.u_dline.u_macro     B_CLK       0.041       0.0034       0.0450      1.503
   u_nsss.u_re0.u_macro       A_CLK       0.058       0.0039       0.0082      0.508
   u_nsss.u_re1.u_macro       A_CLK       0.064       0.0040       0.0073      0.279

The banks' and RE macros' read pins carry 0.004 to 0.012 pF. The delay
line's read data fans out to the NPSS products and carries up to 0.057 pF,
with over 1.3 ns of slack.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup func_slow (ns)
     - hold func_fast (ns)
     - note
   * - clock tree, after repair (placement parasitics)
     - +0.215
     - +0.100
     - 1,242 clock buffers, 134 hold cells
   * - global route, after repair
     - +0.258
     - +0.100
     - 25 antenna diodes, no overflow (third run: +0.272 / +0.100)
   * - routed repair (margin 0.2 ns)
     - +0.258
     - +0.111
     - the layout tool's parasitics, 833 cells added
   * - final, open extraction with sign-off's via resistance
     - +0.206
     - +0.088
     - fourth run; the third gave +0.147 / +0.089

The final DEF has sha256 47e107d4f9eb3837... (the third run's was
44c530c5...). Sign-off on the third run's layout gave +0.147 ns, equal to
the flow's final slack within 1 ps.

.. image:: 2026-12-27-release-4.0-layout.png
   :width: 100%

The picture is the routed layout: the five banks in the column on the west,
the RE macros in the north-east and the delay line in the south, as in
release 3.0.

Not covered
-----------

- The Metal2 cut and the strap blockage were not tried apart on a full
  route. The cut alone was judged at global routing only.
