.. ============================================================================
.. 022_release.rst  Release 1.2, make signoff RELEASE=1 on a clean checkout
.. ============================================================================

=====================================================================
Run 022: release 1.2, ``make signoff RELEASE=1`` on a clean checkout
=====================================================================

1 Purpose
=========

Release 1.2 is cut from a clean checkout of commit 11f4574, with an
empty build folder. ``make signoff RELEASE=1`` builds the base from the RTL
to the GDS and the views, signs it off under sign-off's release bars and runs
every check of the project on it, then applies ECO 1 to the base's routed
database, signs off the ECO layout under the same bars and runs every check
of the project on it.

2 Results
=========

The run took 128 minutes on eight threads and ended with exit status 0
(``runs/excerpts/022_make_signoff_release.txt``). The verdicts of the two
sign-off runs::

    SIGNOFF PASS ovl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ovl_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks passed (22 of 22 for the base, 22 of 22 for the ECO
layout), so every main figure lies within 2% of runs 020 and 021. The
base's final DEF and the ECO layout's final DEF are equal to those of runs
020 and 021, apart from their header comments, and the ECO script again
touched 92 nets. Every check of the project passed on both layouts: the RTL
and scan shift simulations, the equivalence of the placed and the tree
netlists, the floorplan, cell (on every stage), clock, capture and view
checks and the power in lo and idle on the base, and the floorplan, cell,
clock, capture and view checks, the scan shift simulation with the ECO's
chain table, the switching simulation on the patched RTL and the power in lo
and idle on the ECO layout.

The integration run, ``.ci/run`` from a fresh clone of the same commit with
an empty HOME, passed in 743 seconds beside this run
(``runs/excerpts/022_ci.txt``).

3 Not checked
=============

The release run repeats the layouts of runs 020 and 021, so their figures
and notes stand for it. ``make fault_spares`` is not part of
``make signoff``. It was run on the run 020 base, where every broken copy
failed its check (``runs/excerpts/020_fault_spares.txt``).
