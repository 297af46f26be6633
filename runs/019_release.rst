.. ============================================================================
.. 019_release.rst  Release 1.1, make signoff under the release bars
.. ============================================================================

========================================
Run 019: release 1.1, make signoff clean
========================================

1 Purpose
=========

Release 1.1 was cut at commit 5165a75, and ``make signoff RELEASE=1`` was
run on a clean checkout of that commit (65 minutes on eight threads, part of
it beside a CI run). The commit holds the clock gates, the flow's gated trees
and Vt stage, the pins of release 1.0, the project's power measurement and
the documents of run 018.

2 Results
=========

The flow rebuilt the layout of run 018, with an identical DEF and netlist.
The whole sign-off run under the release bars ended in SIGNOFF PASS, with
every recorded figure equal to ``runs/signoff.csv``, and every check of the
project passed. Lines of ``runs/excerpts/019_make_signoff_release.txt``
follow::

    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ovl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  hi_ss_sram_clocks                    10 of 10 SRAM clock pins reach the root through repeaters alone, the cursor buffer's through its own gate
    PASS  capture_ff_hold                      worst hold slack 2.2 ps, 0 endpoints below zero
    exit 0

The figures equal those of run 018 (``runs/018_signoff_record.rst``):
59.84 mW in all and 26.90 mW of logic power over the streaming window.
``.ci/run`` on a fresh clone of the same commit with an empty HOME passed in
716 seconds (``runs/excerpts/019_ci.txt``).

3 Not checked
=============

The SRAMs have typical views only, so slack through them, power and IR drop
are estimates. Scan shift power is not measured, capture is timed by the
project's own check at SS and FF only, and the project's own equivalence
proof of the routed netlist is not part of the run. Mirrored placement of
the block is not checked.
