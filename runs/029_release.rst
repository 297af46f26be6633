.. ============================================================================
.. 029_release.rst  Release 2.0, make signoff RELEASE=1 on a clean checkout
.. ============================================================================

=====================================================================
Run 029: release 2.0, ``make signoff RELEASE=1`` on a clean checkout
=====================================================================

1 Purpose
=========

Release 2.0 is cut from a clean checkout of commit 34b0cb7,
with an empty build folder. ``make signoff RELEASE=1`` builds the one layout
from the RTL to the GDS and the views of both grades, signs it off under
both configurations and sign-off's release bars side by side, and then runs
every check of the project on it.

2 Results
=========

The run took 58 minutes, the two sign-off runs side by side on seven
threads each, and every step ended without error
(``runs/excerpts/029_make_signoff_release.txt``). The verdicts of the two
sign-off runs::

    SIGNOFF PASS ovl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ovl_1188: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both record checks passed, 22 of 22 items each, so every main figure lies
within 2% of run 028's record. The final DEF is equal to that of run 028,
and KLayout's strmcmp found no difference between the layouts of the two
GDS files, whose checksums differ. The figures and notes of run 028
therefore stand for this layout. Every check of the project
passed on it: the switching simulations at both grades, the four-state
reset, gated reset, cursor copy, latency and scan shift simulations, the
equivalence of the placed and the tree netlists, the floorplan, cell (on
every stage), clock, capture and view checks, and power in lo and idle at
both grades with the window check against both windows.

The integration run, ``.ci/run`` from a fresh clone of the same commit with
an empty HOME, passed in 6 minutes 38 seconds beside this run
(``runs/excerpts/029_ci.txt``).

3 Not checked
=============

The release run repeats the layout of run 028, whose notes on what was not
checked stand. ``make fault_spares`` is not part of ``make signoff``. It
was run on the run 028 layout beside this run, and every broken copy failed
its check (``runs/excerpts/028_fault_spares.txt``).
