.. ============================================================================
.. 011_release.rst  First release candidate under the release bars
.. ============================================================================

====================================================
Run 011: first release candidate, make signoff clean
====================================================

1 Purpose
=========

Release 1.0 hands the block to chip integration, and it was first cut at
commit f383c7a. Since run 010 the hand-off views changed and two checks were
added, while the RTL, the constraints and the flow up to the routed layout
stayed as they were.

- The abstract blocks M1 to M8 over the whole outline and leaves M9 to the
  supply pins, so that the chip's M9 straps can run onto them.
- The timing views are written for each mode at each corner, nine in all,
  because the case analysis of a mode decides the clock pin of the port arcs.
  The views of mode hi alone had ``clk_scan`` as a plain input.
- ``make check-views`` holds the abstract, the Liberty views, the netlist, the
  SPEF and the written constraints to the routed layout, one session for each
  mode and corner, and times the views.
- The clock check fails when an SRAM clock pin is fed from below a clock
  gate, which the review of the clock and scan change found possible under
  the plan's wording (design review, C1).

``make signoff RELEASE=1`` was run on a clean checkout of commit f383c7a
(70 minutes on eight cores, beside another sign-off run and a CI run).

2 Results
=========

The flow rebuilt the same layout as run 008. The whole sign-off run under
the release bars ended in SIGNOFF PASS, and every own check passed. Lines of
``runs/excerpts/011_make_signoff_release.txt`` follow::

    PASS  drc          3 of 3 items passed, 2817 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ovl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  hi_ss_sram_clocks                    10 of 10 SRAM clock pins reach the root through repeaters alone
    PASS  hi_ss_setup                          worst setup slack 42.5 ps in mode hi
    PASS  hi_ff_hold                           worst hold slack 8.2 ps in mode hi

The figures are compared with run 010 below. Every main figure of sign-off
equals that of ``runs/signoff.csv``.

=================================== ============= ==============
Figure                              Run 010       Run 011
=================================== ============= ==============
Setup at SS, hi                     +48.5 ps      +48.5 ps
Hold at FF, every mode              +7.9 ps       +7.9 ps
Routed cells                        62,777        62,777
Power, hi workload at TT            48.2 mW       48.2 mW
Static IR drop                      0.70%         0.70%
Timing views                        3, mode hi    9, every mode
View check, 9 sessions              not run       78 items, 0 missed
=================================== ============= ==============

The view sessions time the handed-off netlist, SPEF and written constraints
without sign-off's extraction, and their slacks differ from sign-off's by a
few picoseconds in hi. In lo their worst setup item is the clock gating check
at the mux's final cell, which sign-off does not list as setup.

.ci/run on a fresh clone of the same commit with an empty HOME passed in 870
seconds (``runs/excerpts/011_ci.txt``). Before the commit, a whole sign-off
run with the release bars on the same layout and sign-off version 1.6d had
also passed (58 minutes).

3 Not checked
=============

The SRAMs have typical views only, so slack through them, power and IR drop
are estimates. Power in lo and in shift is not measured, scan capture is not
a timed mode, and the project's own equivalence proof of the routed netlist
is not part of the run. Mirrored placement of the block is not checked.

4 After the run
===============

Scan capture was then timed on this layout and missed hold on 229 endpoints
at FF (run 012). Release 1.0 was cut again from the layout of run 012, and
its make signoff is run 013.
