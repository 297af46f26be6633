.. ============================================================================
.. 018_signoff_record.rst  Release 1.1 layout, whole sign-off with --record
.. ============================================================================

=====================================================
Run 018: release 1.1 layout, whole sign-off, --record
=====================================================

1 Purpose
=========

The cursor buffer's gate was moved one tree level nearer the root after run
017, and the layout built so is the one released as 1.1. This run is its
whole sign-off run with ``--record``, with every check of the project on the
same layout.

2 Results
=========

The run ended in SIGNOFF PASS with both power goals met. Lines of the run::

    PASS  mutants      2 of 2 items passed, 2567 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... power_mw=59.842 period_ns=0.943 setup_slack_ns=0.018451
             hold_slack_ns=0.004744 ... logic_power_mw=26.901
    SIGNOFF PASS ovl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the project passed on this layout: the scan shift
simulation, the equivalence of the placed and the tree netlist with the RTL,
the floorplan, cell, clock (six sessions), capture and view (nine sessions)
checks, and ``make power-lo`` and ``make power-idle``. The RTL simulations
(switching, four-state reset, gated reset, cursor copy, latency) passed on
the same RTL.

The main figures are set against release 1.0 and run 017 below.

=====================================  =========  =========  =========
Figure                                 1.0 (013)  017        018
=====================================  =========  =========  =========
power_mw, streaming window             67.49      59.90      59.84
logic_power_mw                         32.09      26.96      26.90
setup, hi, SS                          +48.4 ps   +20.1 ps   +18.5 ps
hold, every mode, SS                   +25.7 ps   +26.0 ps   +24.3 ps
hold, every mode, FF                   +9.0 ps    +10.2 ps   +4.7 ps
scan capture hold, SS / FF             +26.1 /    +26.8 /    +21.7 /
                                       +9.2 ps    +7.8 ps    +2.2 ps
clk_pix skew, SS                       60.6 ps    70.9 ps    77.3 ps
insertion, SS                          256.1 ps   260.8 ps   264.9 ps
port registers from their mean, SS     9.8 ps     9.0 ps     17.6 ps
IR drop, worst rail                    0.69%      0.63%      0.63%
routed cells                           62,974     59,328     58,499
hold buffers                           1,454      3,028      2,291
SLVT share of routed cells             14.2%      4.7%       4.5%
=====================================  =========  =========  =========

The hold buffers of this layout are traced to their endpoints in
``runs/excerpts/018_hold_breakdown.txt``::

    Hold buffers: 2291
    SRAM write data             545        256         0         0         0         0         0         0
    Behind input ports          656        113       563       567       563       567       541       541
    SRAM input buffers by macro
      cursor_buffer               560

The cursor buffer's inputs hold 560 buffers against 1,076 in run 017, and
none of its write data endpoints missed hold before repair in any mode or
corner, so the 545 there were placed for the repair's margin alone. The
macro is now the earliest clk_pix sink, at 187.6 ps at SS, and sets the
skew of 77.3 ps, so its tap cannot move nearer the root without breaking
the 80 ps target.

The project's own power figures on this layout, with the macro settings of
the limits, are 36.88 mW in lo over the same two frames (15.49 mW logic),
35.89 mW with no pixels in hi (3.56 mW logic) and 23.20 mW with no pixels in
lo (2.15 mW logic). ``make gate-savings`` gives the same savings as run 015
to within 0.01 mW, 5.99 mW for all new gates.

3 Not checked
=============

The margins are thin at SS skew, at FF hold and at capture hold at FF. The
SRAMs have typical views only, so slack through them, power and IR drop are
estimates. Scan shift power is not measured, and the routed netlist's own
equivalence proof is not run.
