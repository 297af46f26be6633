.. ============================================================================
.. 040_release.rst  Release 3.1, make signoff RELEASE=1 on a clean checkout
.. ============================================================================

=====================================================================
Run 040: release 3.1, ``make signoff RELEASE=1`` on a clean checkout
=====================================================================

1 Purpose
=========

Release 3.1 is cut from a clean checkout of commit e3216ec, with an empty
build folder. Its RTL mends three faults of release 3.0 (run 039), and its
documents state the end of a clock switch that a pixel reset meets. ``make
signoff RELEASE=1`` runs the one synthesis, builds the base and the compact
layout side by side to their GDS and views, signs each off under its two
configurations and sign-off's release bars, and then runs the design's
checks and every check of each layout. The project's layout checks had not
been run on the rebuilt layouts before this run.

2 Results
=========

The run took 71 minutes 20 seconds and ended with exit 0
(``runs/excerpts/040_make_signoff_release.txt``). The sign-offs of each
outline ran side by side, as their peaks in the table of run 039 left the
6 GB margin. The verdicts, each run's peak memory summed over its processes,
and its time are given below.

=================== ============================================================================ ======== ========
Configuration       Verdict                                                                      Peak     Time
=================== ============================================================================ ======== ========
ovl                 SIGNOFF PASS ovl: 29 passed                                                  17.1 GB  32.4 min
ovl_1188            SIGNOFF PASS ovl_1188: 29 passed                                             21.6 GB  32.0 min
ovl_compact         SIGNOFF PASS ovl_compact: 29 passed                                          17.2 GB  22.2 min
ovl_compact_1188    SIGNOFF PASS ovl_compact_1188: 29 passed                                     17.4 GB  22.3 min
=================== ============================================================================ ======== ========

Frozen, antenna, rebuilt, levels and faults were not applicable in each
run. The record check passed in all four (22 of 22 items), so every main
figure lies within sign-off's bound of run 039's record. The final DEFs
equal run 039's (md5 417b9025 base, b5e03abd compact), and so does every
sign-off figure that run 039 recorded. The peak of ovl_1188 rose from
16.7 GB in run 039 to 21.6 GB, and the base pair's peaks add up to 38.7 GB of
the machine's 47.2 GB. The table of measured peaks now holds this run's.

Sign-off's mutant check left one survivor in all four runs, mutant 96
(``u_settings.cursor_clear`` stuck at 0). Mutant 102, which survived run 039,
is killed by the ring_reset_values case. The bench passed 18 of 18 items at
each grade, with 99.2% of lines and 98.2% of branches covered.

The design's checks passed: switching at both grades' bounds, the mux
alone under random select and resets at both grades, four-state reset,
gated reset, cursor copy, the curve FIFO under a ring reset, latency in hi
and lo, and the setting coverage. Every check of each layout passed:
floorplan against the outline's own targets, cells on every stage,
equivalence of the placed and tree netlists, clocks at every corner in hi
and lo, capture, the views of every mode, corner and grade, scan shift with
the layout's chain table, power in hi, lo, idle and scan shift at both
grades with the window check, and the hold breakdown. The figures of both
layouts are given below, from sign-off (setup, hold, sign-off power, IR,
port skew, slew, cell area, wire) and from the project's checks (own).

=========================================  ============================  ============================
Figure                                     Base                          Compact
=========================================  ============================  ============================
setup hi SS / TT / FF, 943 ps              +122.1 / +269.0 / +322.7      +121.3 / +248.0 / +314.7
setup hi SS / TT / FF, 841 ps              +20.1 / +212.9 / +271.7       +19.3 / +191.9 / +258.6
setup lo SS / TT / FF, 943 ps              +232.9 / +290.6 / +322.7      +229.5 / +288.4 / +321.5
setup lo SS / TT / FF, 841 ps              +181.9 / +239.6 / +271.7      +178.5 / +237.4 / +270.5
hold, every mode, SS / TT / FF             +10.4 / +7.9 / +2.0           +12.6 / +7.8 / +2.0
own clk_pix skew SS / TT / FF              34.7 / 24.5 / 23.7            41.3 / 31.0 / 26.1
own insertion, hi SS                       250.3                         258.2
own port registers from mean, hi SS        12.3                          20.8
sign-off port skew / clock slew TT         27.1 / 35.9                   30.0 / 37.6
power_mw / logic, 943 ps, mW               60.41 / 27.48                 60.26 / 27.34
power_mw / logic, 841 ps, mW               67.87 / 30.74                 67.70 / 30.57
own power hi, 943 / 841, total / logic     55.35 / 27.78, 61.83 / 31.08  55.19 / 27.63, 61.66 / 30.91
own power lo / idle hi / idle lo, 943      31.89 / 30.60 / 17.90         31.79 / 30.51 / 17.84
own power idle hi / idle lo, 841           34.11 / 17.91                 34.01 / 17.85
own power in scan shift, 100 MHz           10.40                         10.20
IR drop, worst rail, 943 / 841 ps          0.80% / 0.90%, VDD            0.83% / 0.93%, VSS
placed cells (own check)                   62,007                        59,924
cell area, spares included, um2            9,928.0                       9,718.3
placed cells over area for placement       9,516 of 23,271 um2, 40.9%    9,459 of 15,139 um2, 62.5%
wire length, um                            476,985                       444,141
hold buffers                               2,487                         1,396
spare clusters / cells                     49 / 1,029                    41 / 861
spare coverage, channels left out          20.8 um                       20.4 um
SLVT share of routed cells                 5.5%                          5.6%
latency, hi and lo                         32 clocks                     32 clocks
=========================================  ============================  ============================

Slacks, skews and delays are in ps. Setup in lo and shift now depends on
the grade, because the mux's clk_hi side is timed in every mode. The worst
IR drop of both grades lies on VDD at the SRAM clock buffer of ``u_oetf_r``
in the base, and on VSS at a clock buffer of the tree's second level at
(147.5, 88.0) um in the compact layout. The hold buffers by endpoint class
(``make hold-breakdown``) are given below.

==========================  =======  =======
Class                       Base     Compact
==========================  =======  =======
SRAM write data               1,461      502
SRAM address                    277      223
SRAM enables                      8        0
Scan stitch (SI)                148      122
Behind input ports              539      493
Register to register             54       56
All                           2,487    1,396
==========================  =======  =======

Against release 3.0 (run 037), the own skew at SS fell from 72.0 to 34.7 ps
in the base and from 74.3 to 41.3 ps in the compact layout, and the hold
buffers rose from 797 to 2,487 and from 649 to 1,396, most of the rise on
SRAM write data, which had none. In release 3.0 the earliest clk_pix sink
at SS was an SRAM clock pin (``u_cursor_buffer.u_macro/clk`` at 196.1 ps in
the base), ahead of every register. In these layouts the earliest sink is a
register in the base (215.6 ps) and an SRAM clock pin in the compact layout
(``u_p1_eotf_r.u_macro/clk`` at 216.9 ps), within the smaller skew. The SRAM
clock pins therefore lead the registers far less than in release 3.0, which
is the likely cause of the write data buffers. Of the SRAM input buffers,
1,204 (base) and 505 (compact) stand at the inputs of the cursor buffer,
whose own gate delays its clock. The tree stage's hold
repair placed 1,381 of the base's 1,461 write data buffers.
Timing, power and every check still meet their limits. The hold buffers
draw 0.33 mW (base) and 0.27 mW (compact) of the own power in hi at
943 ps. The cause was not traced further, and the flow was not changed in
this release.

The integration run, ``.ci/run`` from a fresh clone of commit 88a969a (the
release commit with the layout pictures and the ECO 1 folder added, both
outside the build) with an empty HOME and ``CI_CORES=6``, ended with 15
steps passed, none failed or skipped, in 9 minutes 29 seconds
(``runs/excerpts/040_ci.txt``). It started while the release run's layout
checks were running.

3 Not checked
=============

The broken-input targets are not part of ``make signoff`` and were not run
on these layouts: ``make fault_floorplan``, ``make fault_spares``, ``make
fault_gated_reset``, ``make fault_cursor_copy``, ``make power-fault`` and
``make fault_settings``. The cause of the hold buffers on SRAM write data was
not traced beyond the clock arrivals above. The floorplan check's chain
lengths (637 to 689 flops, 5.7% from the mean) are those of the placed
stitch; the chains of the hand-off table, restitched after the clock tree,
hold 686 to 690 flops on clk_pix and 636 to 638 on clk_ring over both
layouts, within 6% of the mean, and no check holds their balance. The project's own equivalence proof of the routed netlist
was not run; sign-off's equivalence checks passed.
