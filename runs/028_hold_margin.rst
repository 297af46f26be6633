.. ============================================================================
.. 028_hold_margin.rst  Hold repair without a flow margin, release record
.. ============================================================================

================================================================
Run 028: hold repair without a flow margin, whole sign-off
================================================================

1 Purpose
=========

The layout of run 027 took 2,751 hold buffers. The breakdown found 2,082 of
them on endpoints that met hold in every mode and corner at the tree stage,
before the repair. Both hold repairs, after the tree on placement
parasitics and on global routes, aimed 5 ps above zero on top of the
constraints' 8 ps of hold uncertainty. This run asks which of those buffers
any corner of the routed layout needs.

2 Attempts
==========

Two settings were tried from the same placed database, and each was routed
and timed at every mode and corner by the flow's final stage. The hold rows
give the worst over the three modes.

================================  ============  ============  ============
Setting                           Run 027       Trial         Run 028
================================  ============  ============  ============
margin after the tree             5 ps          0             0
margin on global routes           5 ps          5 ps          0
hold buffers                      2,751         2,297         2,084
hold at FF, flow's final timing   +9.4 ps       +9.1 ps       +7.4 ps
hold at SS, flow's final timing   +21.5 ps      +19.0 ps      +20.5 ps
================================  ============  ============  ============

The margin after the tree placed about 450 buffers whose endpoints the
repair on global routes would have left alone, and the margin on global
routes another 213, with no mode or corner of the routed layout below zero
without them. ``flow/settings.tcl`` now sets the hold margin to zero. The
constraints' 8 ps of hold uncertainty, which sign-off reads as well, stays
the only margin. The trial's layout was not signed off.

The hold breakdown (``runs/excerpts/028_hold_breakdown.txt``) still finds
1,485 buffers whose endpoints met hold everywhere at the tree stage. With no
margin left, the repair on global routes placed them, where those endpoints
were below zero or shared a net with one that was. The breakdown reads slack
at the tree stage only, so this is not traced further.

The hold buffers fell by 667 but the routed cells only by 22. In this run
the setup repair on global routes replaced 1,815 cells by remapped ones and
placed 179 fewer rebuffers, so cell area (9,874.4 against 9,874.1 um2) and
logic power (27.42 mW) stayed as they were.

3 Sign-off
==========

Both whole sign-off runs with ``--record`` ended in SIGNOFF PASS with 28
checks each (``runs/excerpts/028_signoff_summary_ovl.txt``,
``028_signoff_summary_ovl_1188.txt``)::

    figures: ... power_mw=60.352 period_ns=0.943 setup_slack_ns=0.121 hold_slack_ns=0.0064 ... logic_power_mw=27.423
    SIGNOFF PASS ovl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... bench_hi_mpixels_per_s=1189.1 ... power_mw=67.806 period_ns=0.841 setup_slack_ns=0.019 hold_slack_ns=0.0064 ... logic_power_mw=30.674
    SIGNOFF PASS ovl_1188: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the project passed on the layout: the switching simulation at
both grades, the four-state reset, gated reset, cursor copy, latency and
scan shift simulations, both equivalence proofs, the floorplan, cell, clock,
capture and view checks, and power in lo and idle with both window checks.

Release 1.2's ECO layout was timed again at both grades with the same
constraints (``--only slack``, ``runs/excerpts/028_release_1_2_slack_943.txt``
and ``028_release_1_2_slack_841.txt``), and its power was measured at 841 ps
with the bench of revision 2 (``--only power``,
``028_release_1_2_power_841.txt``). At 841 ps it misses setup at SS in hi by
81.9 ps, from ``u_settings.control[3]`` to
``u_cursor.cursor_product_30[35]``, with 1,007 endpoints below zero.

4 Against release 1.2
=====================

The release 2.0 layout is set against release 1.2's ECO layout below. Setup
and hold are sign-off's figures of each mode and corner, the worst over
every path group of the mode, outputs included. The clock figures are the
project's own check in hi, which counts the SRAM clock pins among the
sinks, and sign-off's clock figures follow them.

======================================  ===========================  ===========================
Figure                                  Release 1.2 (run 021)        Release 2.0 (run 028)
======================================  ===========================  ===========================
setup hi SS / TT / FF, 943 ps           +20.1 / +265.7 / +315.3      +121.0 / +276.9 / +324.7
setup hi SS / TT / FF, 841 ps           -81.9 / +171.8 / +259.2      +19.0 / +220.8 / +268.6
setup lo SS / TT / FF, both grades      +557.7 / +650.7 / +700.3     +578.3 / +661.9 / +709.7
setup shift SS / TT / FF, 943 ps        +818.5 / +844.9 / +861.6     +821.2 / +846.7 / +862.8
setup shift SS / TT / FF, 841 ps        +716.5 / +742.9 / +759.6     +719.2 / +744.7 / +760.8
hold hi, lo SS / TT / FF, both grades   +29.7 / +16.7 / +10.0        +25.1 / +14.9 / +6.4
hold shift SS / TT / FF, both grades    +29.7 / +16.7 / +7.2         +25.1 / +14.9 / +6.4
own clk_pix skew SS / TT / FF           48.1 / 43.4 / 41.6           62.9 / 45.6 / 38.4
own insertion, hi SS                    246.8                        261.6
own port registers from mean, hi SS     17.3                         15.1
sign-off skew / port skew / latency     45.7 / not kept / not kept   48.5 / 26.8 / 269.7
power_mw / logic, 943 ps, mW            60.03 / 27.09                60.35 / 27.42
power_mw / logic, 841 ps, mW            67.44 / 30.30                67.81 / 30.67
own power lo / idle hi / idle lo, mW    36.98 / 35.84 / 23.17        37.18 / 35.86 / 23.17
IR drop, worst rail, 943 / 841 ps       1.25% / not run              0.99% / 1.11%
routed cells, unused spares apart       59,155                       61,338
hold buffers                            2,870                        2,084
SLVT share of routed cells              4.1%                         5.6%
latency, hi and lo                      32 clocks                    32 clocks
======================================  ===========================  ===========================

Slacks, skews and delays are in ps. Release 1.2's own clock figures and hold
buffers are those of its base (run 020), which the ECO left unchanged. Logic
power is power_mw less the macro power that the limits add to the SRAMs.

5 Not checked
=============

Release 1.2 was not signed off whole at 841 ps, so its IR drop at that
grade was not measured. The trial layout was routed and timed by the flow
only. The remapped cells of the setup repair were not traced to their
cause.
