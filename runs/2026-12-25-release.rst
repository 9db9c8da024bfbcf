Release 1.0
===========

Release 1.0 of baltrum_acq is commit 068e700. It holds the RTL frozen at
LANES 5, the flow that builds the block from it, the hand-off views' targets
and the figures of the recorded sign-off run (``runs/signoff.csv``).

Two fresh clones of that commit, each with the lock folder beside it and its
own build folder, ran:

- ``make signoff``: the whole flow from the RTL, the views and their check,
  the project's own checks, and the sign-off command;
- ``make signoff SIGNOFF_FLAGS=--release``: the same, with the sign-off
  command's release bars, under which nothing may be open.

The release run took 34 minutes from the clone. Its log, and the sign-off
report's own entry (``"release": true``, verdict ``PASS``, nothing left
unrun):

.. code-block:: text

   check views: tolerance 10 ps
   28 passed, 0 failed
   check_tm2: pass, TopMetal2 and TopVia2 are empty
   scan shift: 9 passed, 0 failed
   scan capture faults: 4 passed, 0 failed
   xcheck: no unknown control output
   PASS  lock         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       16 of 16 items passed
   figures: power_mw=43.688 period_ns=8.695 setup_slack_ns=0.72515
            hold_slack_ns=0.11268 timed_endpoints=58555 exceptions=26
            excepted_endpoints=15624
   SIGNOFF PASS baltrum_acq: 31 passed; not applicable: frozen, rebuilt, levels

The plain ``make signoff`` of the same commit took 50 minutes, 41 of them
in the DRC decks with the kit's extra rules, and ended alike:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2489 s
   PASS  faults       2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS baltrum_acq: 31 passed; not applicable: frozen, rebuilt, levels

Notes of the release run
------------------------

The figures equal those of the recorded run of commit 441e8e1, so the
``record`` check passes with every figure. ``frozen``, ``rebuilt`` and
``levels`` have nothing to judge: the block freezes nothing, commits no
built view and holds no hardened block.

The DRC check of the release run notes that the kit's extra rules were not
run for a block of over 10,000 cells, and that density was not checked. The
extra rules ran and passed in the plain ``make signoff`` runs of commits
441e8e1 and 068e700. Density was checked in none of them.

What the release leaves open is listed in the README: no ATPG pattern set
or fault coverage figure, the reset that must follow a BIST, five mutants
that no port shows, and the 8.5 ps by which the Liberty view overstates
hclk's least period.

What the modem top takes
------------------------

``make views`` writes into ``build/views/`` the GDS, the abstract LEF, the
final netlist and its scan-chain list, Liberty of the functional mode at the
slow and fast corners, SPEF at both corners, one resolved SDC for each mode,
the slice scripts with their report, and the register map.
``make check-views`` reads each SDC alone and compares the Liberty views
with the block's own timing at its ports. The integration notes (``doc/integration.rst``) tell
how to take the block.
