.. ============================================================================
.. 006_signoff_pass.rst  Whole sign-off run with every check passed
.. ============================================================================

=====================================
Run 006: whole sign-off, SIGNOFF PASS
=====================================

1 Purpose
=========

Run 005 failed only its exceptions check, because a comment line was added to
``constraints/scan.sdc`` while it ran. The whole sign-off was run again, on
the same layout and the committed constraints, without any file being
changed during the run (26 minutes on eight cores).

2 Results
=========

The run ended in ``SIGNOFF PASS``, with 29 checks passed and frozen, antenna,
rebuilt, levels and faults not applicable. Its summary lines are kept in
``runs/excerpts/006_signoff_summary.txt``::

    PASS  exceptions   3 of 3 items passed, 1422 s
    PASS  slack        63 of 63 items passed, 627 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ovl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of run 005, because the layout is the same. The
record check found every main figure within 2% of ``runs/signoff.csv``.

3 Not checked
=============

The DRC deck ran on 96 of the die's 476 windows, as sign-off draws them. The
SRAMs have typical views only, so slack through them, power and IR drop are
estimates. The placed cell count of 66,112 is above the specification's
target of about 50,000, which is an item of the project's own, open in
``signoff/pending``.
