.. ============================================================================
.. 026_signoff_record.rst  Whole sign-off of run 025 at both grades
.. ============================================================================

==================================================================
Run 026: whole sign-off of run 025's layout at both grades
==================================================================

1 Purpose
=========

Run 025's layout is signed off under both configurations with ``--record``,
and the project's own checks run on it, before the release.

2 Results
=========

Both sign-off runs ended in SIGNOFF PASS, 28 checks each
(``runs/excerpts/026_signoff_summary_ovl.txt``,
``runs/excerpts/026_signoff_summary_ovl_1188.txt``)::

    figures: ... power_mw=60.361 period_ns=0.943 setup_slack_ns=0.12174 hold_slack_ns=0.008986 ... logic_power_mw=27.431
    SIGNOFF PASS ovl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... bench_hi_mpixels_per_s=1189.1 ... power_mw=67.815 period_ns=0.841 setup_slack_ns=0.019736 hold_slack_ns=0.008986 ... logic_power_mw=30.683
    SIGNOFF PASS ovl_1188: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed on the layout but one. The clock check failed at
SS in hi::

    FAIL  hi_ss_skew          84.2 ps over 8205 sinks, earliest 177.2 ps at u_p1_eotf_b.u_macro/clk (limit 80 ps)
    FAIL  hi_ss_ungated_skew  84.2 ps over 1525 ungated sinks, 177.2 to 261.4 ps (limit 80 ps)

Sign-off's own skew figure, 49.7 ps, leaves the SRAM clock pins out, while
the specification's target counts them. The SRAM arrivals at SS, read from
the routed layout, put ``u_p1_eotf_b`` at 625.9 ps and ``u_p1_eotf_g`` at
631.1 ps on the timer's scale, against 644.7 to 658.1 ps for the other
eight. Both are fed from ``clknet_leaf_4``, which the tap rule reached at
depth 3 but which lies above a slow branch: the registers of
``clknet_leaf_11``, the leaf nearest to the macros, arrive 112 ps after
those of ``clknet_leaf_4``.

The power runs in lo and with no pixels were stopped when the layout was
replaced, and the lo and idle figures of this layout were not measured.

3 Decision
==========

The record is kept in ``runs/signoff.csv`` until run 027 replaces it. Each
SRAM clock pin's lead over the registers is bounded after the tree (run
027).
