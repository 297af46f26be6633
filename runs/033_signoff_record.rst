.. ============================================================================
.. 033_signoff_record.rst  Release 2.1 layout, whole sign-off at both grades
.. ============================================================================

=====================================================================
Run 033: the release 2.1 layout, whole sign-off at both grades
=====================================================================

1 Layout
========

The layout was built from the RTL by ``make final gds views`` at commit
012357b, which holds the repairs of run 032, and it equals trial H of that
run, DEF for DEF. The RTL gives each channel of the tone map its own copy
of the gain register. The placement repairs the paths that miss by more
than 4% of the hi period. Every hold repair pads only the endpoints that
miss. The shift input margin moves the ports' earliest arrival, and the
capture repair takes on only the copies between the two trees. The setup
repairs on the placement and on global routes change only the cells of
failing paths, and two routed stages repair hold in hi and in capture on the
extraction, aiming at 4 ps.

The flow placed the layout at -20.4 ps at SS in hi at 841 ps (2.4% of the
period), from ``u_plane1.u_tone_map.channel_low_13[11]`` to the stage 14
channel sum. Run 028 placed at -50.0 ps (5.9%). The setup repair on global
routes added 4 cells and resized 37, against 1,819 and 5,696 in run 028.

2 Sign-off
==========

Both whole sign-off runs with ``--record`` ended in SIGNOFF PASS with 28
checks each (``runs/excerpts/033_signoff_summary_ovl.txt`` and
``033_signoff_summary_ovl_1188.txt``)::

    figures: ... cell_area_um2=9729.3 ... power_mw=60.385 period_ns=0.943 setup_slack_ns=0.11949 hold_slack_ns=0.001903 ... logic_power_mw=27.458
    SIGNOFF PASS ovl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_hi_mpixels_per_s=1189.1 ... power_mw=67.844 period_ns=0.841 setup_slack_ns=0.017486 hold_slack_ns=0.001903 ... logic_power_mw=30.715
    SIGNOFF PASS ovl_1188: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both mutant checks caught every mutant but number 90, whose survival the
gated reset simulation covers (run 030). Every check of the project passed
on the layout: the switching simulation at both grades, the four-state
reset, gated reset, cursor copy, latency and scan shift simulations, both
equivalence proofs, the setting coverage check and its broken input, the
floorplan, cell, clock, capture and view checks, power in lo, idle and scan
shift, and the broken inputs of the spare, gated reset, cursor copy,
switching and power checks, each of which failed as it should.

3 Hold buffers
==============

The layout takes 797 hold buffers (``runs/excerpts/033_hold_breakdown.txt``).
None stands on SRAM write data, which took 597 in run 028, and none at the
cursor buffer's inputs, which took 453. 537 stand behind the input ports,
where the shift input margin needs about 25 ps of delay from each port, and
88 at the SRAM address inputs, where the macros ask for 50 ps of hold.

==========================  =======  =======
Class                       Run 028  Run 033
==========================  =======  =======
SRAM write data                 597        0
SRAM address                     84       88
SRAM enables                      7        0
Scan stitch (SI)                605      137
Behind input ports              587      537
Register to register            204       35
All                           2,084      797
==========================  =======  =======

Of the 797, 696 are needed on the routed layout by the breakdown's reading.
Of the other 101, 28 come from the routed repairs' 4 ps aim, 58 from the
repair on global routes, whose estimate read 18 of their endpoints below
zero where the routed layout does not, and 15 from the tree and capture
repairs. They were not traced further.

Sign-off reads the worst hold at FF as +1.9 ps, where the flow's final
timing reads +4.0 ps. The routed repairs' 4 ps aim covered the difference
between the two extractions here, which run 032 measured at up to 3.5 ps.

4 Against release 2.0
=====================

The release 2.1 layout is set against the release 2.0 layout below. Setup
and hold are sign-off's worst over every path group of each mode and corner.
The clock figures are the project's own check in hi, which counts the SRAM
clock pins among the sinks, and sign-off's clock figures follow them. Power is sign-off's over each grade's window. Own power is the total
with the macro settings of the limits.

========================================  ===========================  ===========================
Figure                                    Release 2.0 (run 028)        Release 2.1 (run 033)
========================================  ===========================  ===========================
setup hi SS / TT / FF, 943 ps             +121.0 / +276.9 / +324.7     +119.5 / +264.4 / +316.1
setup hi SS / TT / FF, 841 ps             +19.0 / +220.8 / +268.6      +17.5 / +208.3 / +260.0
setup lo SS / TT / FF, both grades        +578.3 / +661.9 / +709.7     +559.0 / +649.4 / +701.1
setup shift SS / TT / FF, 943 ps          +821.2 / +846.7 / +862.8     +833.7 / +861.9 / +874.1
setup shift SS / TT / FF, 841 ps          +719.2 / +744.7 / +760.8     +731.7 / +759.9 / +772.1
hold hi, lo, shift SS / TT / FF, both     +25.1 / +14.9 / +6.4         +18.5 / +9.8 / +1.9
own clk_pix skew SS / TT / FF             62.9 / 45.6 / 38.4           72.0 / 57.1 / 50.6
own insertion, hi SS                      261.6                        268.1
own port registers from mean, hi SS       15.1                         14.4
sign-off skew / port skew / latency       48.5 / 26.8 / 269.7          43.2 / 19.8 / 264.7
sign-off clock pin slew, TT               35.1                         35.1
power_mw / logic, 943 ps, mW              60.35 / 27.42                60.38 / 27.46
power_mw / logic, 841 ps, mW              67.81 / 30.67                67.84 / 30.72
own power lo / idle hi / idle lo, 943     37.18 / 35.86 / 23.17        37.19 / 35.97 / 23.23
own power lo / idle hi / idle lo, 841     38.20 / 40.38 / 24.19        38.22 / 40.51 / 24.26
own power in scan shift, 100 MHz          10.32 (run 031)              10.23
IR drop, worst rail, 943 / 841 ps         0.99% / 1.11%                0.96% / 1.08%
routed cells, unused spares apart         61,338                       59,630
cell area, spares included, um2           9,874.4                      9,729.3
hold buffers                              2,084                        797
cells changed by setup repair on global   1,819 added, 5,696 resized   4 added, 37 resized
routes
SLVT share of routed cells                5.6%                         6.1%
placed WNS, SS in hi at 841 ps            -50.0 (5.9%)                 -20.4 (2.4%)
latency, hi and lo                        32 clocks                    32 clocks
========================================  ===========================  ===========================

Slacks, skews and delays are in ps. Logic power is power_mw less the macro
power that the limits add to the SRAMs.

Logic power rose by 0.04 mW at both grades, although the hold buffers fell
by 1,287 and the cell area by 145 um2. By cell, from sign-off's power tables
at 943 ps, the hold buffers draw 0.12 mW less and the other logic cells
0.19 mW less, while the clock tree draws 0.20 mW more (894 buffers against
882, with 6.5 ps more insertion) and the flops 0.14 mW more, 64 of them the
new gain register copies. Both grades stay within their power goals.

The own skew over every sink rose from 62.9 to 72.0 ps at SS, within the
80 ps limit, while sign-off's skew, which leaves the SRAM clock pins out,
fell from 48.5 to 43.2 ps. Its earliest sink is the cursor buffer's clock pin at 196.1 ps
and its latest a settings register at 268.1 ps. The cursor buffer's inputs
need no hold buffer on this layout. This was not traced further.

5 Not checked
=============

The SRAMs have typical timing views only, so slacks, power and IR drop
through them are estimates. The project's own equivalence proof of the
routed netlist was not run; sign-off's equivalence checks pass.
