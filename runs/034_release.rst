.. ============================================================================
.. 034_release.rst  Release 2.1, make signoff RELEASE=1 on a clean checkout
.. ============================================================================

=====================================================================
Run 034: release 2.1, ``make signoff RELEASE=1`` on a clean checkout
=====================================================================

1 Purpose
=========

Release 2.1 is cut from a clean checkout of commit a78c39f, with an empty
build folder. ``make signoff RELEASE=1`` builds the one layout from the RTL
to the GDS and the views of both grades, signs it off under both
configurations and sign-off's release bars side by side, and then runs every
check of the project on it, the setting coverage check and the hold
breakdown among them.

2 Results
=========

The run took 46 minutes, the two sign-off runs side by side on seven
threads each, and every step ended without error
(``runs/excerpts/034_make_signoff_release.txt``). The verdicts of the two
sign-off runs::

    SIGNOFF PASS ovl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ovl_1188: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both record checks passed, 22 of 22 items each, so every main figure lies
within 2% of run 033's record, and the figures printed are run 033's to the
last digit. The final DEF is equal to that of run 033, so the figures and
notes of run 033 stand for this layout. Every check of the project passed
on it: the switching simulations at both grades, the four-state reset, gated
reset, cursor copy, latency and scan shift simulations, the equivalence of
the placed and the tree netlists, the floorplan, cell (on every stage),
clock, capture and view checks, power in lo, idle and scan shift at both
grades with the window check against both windows, and the setting coverage
check. The hold breakdown counted 797 hold buffers, as in run 033.

The integration run, ``.ci/run`` from a fresh clone of the same commit with
an empty HOME, ended with 9 steps passed, none failed or skipped, in
5 minutes 56 seconds beside this run (``runs/excerpts/034_ci.txt``).

3 Not checked
=============

The release run repeats the layout of run 033, whose notes on what was not
checked stand. ``make fault_spares`` and the other broken-input targets are
not part of ``make signoff``. They were run on the run 033 layout, and every
broken copy failed its check (``runs/excerpts/033_checks.txt``).
