Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, a functional ECO made on release
1.0's routed database (`ECO 1 record <../runs/2026-12-26-eco1.rst>`__). It
serves a top that already holds release 1.0's abstract. After a BIST,
lowering ``bist_mode`` hands the memories back to their functional ports at
once, so a search or sweep can follow with no core reset (interface
specification, section BIST).

Take release 1.1's views from ``make eco-views`` (``build/eco/views/``).
Their abstract equals release 1.0's byte for byte.

How it is made
--------------

The fix is ``eco/eco1_rtl.patch`` and its test ``eco/eco1_tb.patch``, which
``make eco`` applies to copies of ``rtl/`` and ``tb/`` in ``build/eco/``.
``scripts/eco_diff.py`` finds the difference of the patched synthesis by
value, and ``flow/eco1.tcl`` makes it on release 1.0's routed database. One
AND2 is placed in filler beside the BIST controller's clock gate and four
nets are routed again, with no cell moved or removed.

``signoff/baltrum_acq_eco1.toml`` signs the release off with a ``[frozen]``
table against release 1.0's final DEF and with goals on the figures that
change.

Sign-off
--------

The recorded ``make signoff`` of commit 383ab41 gave the figures below and
ended with ``SIGNOFF PASS``. The release run of commit acd14bb ended with
``SIGNOFF PASS``, release true
(`release 1.1 record <../runs/2026-12-26-release-1.1.rst>`__). The recorded
run of release 2.0 (commit ca465c2) rebuilt the ECO to the same final DEF
and signed it off again.

.. list-table::
   :header-rows: 1

   * - figure
     - goal or limit
     - measured
   * - cells added, removed, moved; nets rerouted
     - at most 1, 0, 0; 4
     - 1, 0, 0; 4
   * - clock at slow with 5% OCV, hold also at fast
     - no negative slack
     - setup +0.725 ns, hold +0.113 ns
   * - hand-off views
     - abstract equal to release 1.0's; Liberty within 10 ps
     - equal; 28 of 28
   * - final DEF
     - rebuilt from the checkout
     - sha256 ec991f0c...

Building
--------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make eco``
     - ECO 1 in ``build/eco/``: the patched copies of ``rtl/`` and ``tb/``,
       their synthesis, the layout commands, the ECO on the release's routed
       database, finish, GDS and a picture of the changed area
   * - ``make eco-views``, ``make check-eco-views``
     - release 1.1's hand-off views in ``build/eco/views/``, with the
       abstract compared to release 1.0's, and their check
   * - ``make scan-capture-eco``
     - the ECO's netlist (``ECO_NETLIST``, default ``build/eco/final.v``)
       against the placed netlist of release 1.0, where only the flops that
       the gated BIST enable reaches may differ
   * - ``make layout-checks LAYOUT_DIR=build/eco``
     - the project's own layout checks of release 1.0, run on the ECO

The ECO takes under a minute.

Open points
-----------

Parts of this release have the faults of the design review's rows 20 to
22 (section Found after release 4.0), which release 4.1 mends. The
interface specification (section BIST result over the bus) says how
firmware keeps clear of them.

The ECO gate's second input is the BIST clock gate's test enable
(``scan_en | bist_mode``). While the chains shift, the memories' BIST
enable therefore follows the register, as in release 1.0. Release 2.0 has
the RTL's ``bist_en & bist_mode`` in every mode.

The ECO record lists the weaknesses of ECO 1's own checks:

- The capture comparison excuses 465 flops.
- ``bist_release`` does not probe the same-cycle handover or a failing
  BIST.
- The ECO stage stops rather than repairs on a timing miss.
- The rise of 29 timed endpoints was not traced.

The Liberty views give hclk's least period up to 8.5 ps longer than the
block's own timing, on the safe side of the view check's 10 ps.
