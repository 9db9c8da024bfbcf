Release 1.1
===========

Release 1.1 of baltrum_acq is release 1.0 with ECO 1 (``runs/2026-12-26-eco1.rst``).
Its sign-off configuration is ``signoff/baltrum_acq_eco1.toml``, with the
specification's limits under the ECO's name (``signoff/baltrum_acq_eco1.limits.toml``),
and its views come from ``make eco-views``.

The recorded run
----------------

A fresh clone of commit 383ab41, with the lock folder beside it and its own
build folder, ran ``make signoff SIGNOFF_FLAGS=--record``. It rebuilt
release 1.0 from the RTL, then ECO 1 on its routed database, wrote and
checked the views of both layouts, ran the project's own checks on both,
and ran the sign-off command on both configurations. It took 93 minutes,
37 and 39 of them in the two runs' DRC decks with the kit's extra rules.
Lines of its log:

.. code-block:: text

   wrote build/pnr/final.def sha256=c5f438eb35058409c6b1f2a905d10411c37d56bead23bd0e69bca842f8b2e491
   wrote build/eco/final.def sha256=ec991f0c1d4d1eb10550485e81f6751f1c955cc30be0f65f65422a6d9c90b9cc
   28 passed, 0 failed
   eco views: build/eco/views/baltrum_acq.lef equals build/views/baltrum_acq.lef
   28 passed, 0 failed
   check_tm2: pass, TopMetal2 and TopVia2 are empty
   scan shift: 9 passed, 0 failed
   scan capture faults: 4 passed, 0 failed
   scan capture: pass, build/pnr/final.v unloads the response of build/pnr/detail_place.v
   xcheck: no unknown control output
   check_tm2: pass, TopMetal2 and TopVia2 are empty
   scan shift: 9 passed, 0 failed
   scan capture faults: 4 passed, 0 failed
   scan capture: pass, build/eco/final.v unloads the response of build/pnr/detail_place.v outside the flops of build/scan_capture_eco/may_differ.txt
   xcheck: no unknown control output
   SIGNOFF PASS baltrum_acq: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  bench        16 of 16 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  slack        63 of 63 items passed, 206 s
   PASS  frozen       5 of 5 items passed, 320 s
   PASS  gatesim      24 of 24 items passed, 585 s
   PASS  rtl          7 of 7 items passed, 810 s
   PASS  lvs          12 of 12 items passed, 948 s
   PASS  drc          3 of 3 items passed, 2222 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 28 s
   SIGNOFF PASS baltrum_acq_eco1: 31 passed; not applicable: rebuilt, levels, record

Release 1.0's figures came out equal to those recorded for commit 441e8e1,
so ``runs/signoff.csv`` kept its rows, and the run added the ECO's rows
(commit acd14bb). ``rebuilt`` and ``levels`` have nothing to judge in
either configuration, and ``record`` does not compare while it writes.

The release run
---------------

A fresh clone of commit acd14bb, which holds those recorded figures, with
the lock folder beside it, rebuilt release 1.0 and ECO 1 with ``make synth
route eco`` and ran ``signoff run signoff/baltrum_acq_eco1.toml --release``.
Every stage of that clone's build had the same inputs as those of the
recorded run, and the release run read the same final DEF. It took 16
minutes and ended with the sign-off report's ``"release": true``, verdict
``PASS`` and nothing left unrun:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 28 s
   PASS  slack        63 of 63 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  frozen       5 of 5 items passed, 345 s
   PASS  gatesim      24 of 24 items passed, 510 s
   PASS  mutants      2 of 2 items passed, 578 s
   PASS  rtl          7 of 7 items passed, 905 s
   PASS  drc          3 of 3 items passed, 920 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          12 of 12 items passed, 929 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 29 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS baltrum_acq_eco1: 32 passed; not applicable: rebuilt, levels

Notes
-----

As for release 1.0, the release run skips the kit's extra DRC rules for a
block of over 10,000 cells and checks no density. The extra rules ran and
passed in the recorded run of commit 383ab41, on both layouts. Density was
checked in no run.

The same five mutants survive as in release 1.0, none with an effect at a
port (listed in ``runs/2026-12-25-final-signoff.rst``). No ATPG pattern set
or fault coverage figure exists for either release.

``make eco-views`` writes release 1.1's hand-off views into
``build/eco/views/``. Its abstract equals release 1.0's, and the other
views carry the ECO's gate.
