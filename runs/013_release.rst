.. ============================================================================
.. 013_release.rst  Release 1.0, make signoff under the release bars
.. ============================================================================

========================================
Run 013: release 1.0, make signoff clean
========================================

1 Purpose
=========

Release 1.0 was cut again at commit 73d4b13, after scan capture had been
timed and repaired (run 012), and ``make signoff RELEASE=1`` was run on a
clean checkout of that commit (59 minutes on eight cores, part of
it beside a CI run). Since the first candidate (run 011) the commit adds the
ring tree delay, the capture hold repair stage, the capture check and the
position codes of the scan shift simulation.

2 Results
=========

The flow rebuilt the layout of run 012, with an identical DEF. The whole
sign-off run under the release bars ended in SIGNOFF PASS, with every main
figure equal to ``runs/signoff.csv``, and every own check passed. Lines of
``runs/excerpts/013_make_signoff_release.txt`` follow::

    PASS  drc          3 of 3 items passed, 2601 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ovl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  capture_ff_hold                      worst hold slack 9.2 ps, 0 endpoints below zero
    PASS  hi_ss_sram_clocks                    10 of 10 SRAM clock pins reach the root through repeaters alone
    PASS  hi_ss_setup                          worst setup slack 40.9 ps in mode hi

The figures equal those of run 012 (``runs/012_capture_hold.rst``). .ci/run
on a fresh clone of the same commit with an empty HOME passed in 707 seconds
(``runs/excerpts/013_ci.txt``).

3 Not checked
=============

The SRAMs have typical views only, so slack through them, power and IR drop
are estimates. Power in lo and in shift is not measured, capture is timed by
the project's own check at SS and FF only, and the project's own equivalence
proof of the routed netlist is not part of the run. Mirrored placement of the
block is not checked.
