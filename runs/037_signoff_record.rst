.. ============================================================================
.. 037_signoff_record.rst  Four sign-offs of release 3.0 with their memory
.. ============================================================================

=====================================================================
Run 037: the four sign-offs of release 3.0, compact against base
=====================================================================

1 Purpose
=========

This run signs off both layouts of one checkout with ``--record``: the base
under ``ovl`` and ``ovl_1188``, the compact layout under ``ovl_compact`` and
``ovl_compact_1188``. Both layouts were built by ``make OUTLINE=... final gds
views``, the compact one from the scripts of commit fc76c9b, which the
release commit keeps. The base, built again from the scripts before that
commit's change to the spare grid, gave a DEF equal to run 033's (md5
f16e770a), and that change leaves the base's placed DEF equal to run 033's
as well. Its sign-off figures are therefore release 2.1's, and its rows of
``runs/signoff.csv`` came out unchanged. Each run went through ``flow/measure.py``, which sums the
resident memory of every process of the run each second. The two runs of an
outline went side by side at ``-j 7``.

2 Verdicts and memory
=====================

Every run ended in SIGNOFF PASS with 28 checks passed and the record
written (``runs/excerpts/037_signoff_summary_*.txt``).

=================== ============ ========= ======== ==========================
Configuration       Verdict      Peak      Time     Side by side with
=================== ============ ========= ======== ==========================
ovl                 PASS         18.1 GB   28.2 min ovl_1188
ovl_1188            PASS         19.3 GB   28.1 min ovl
ovl_compact         PASS         16.7 GB   24.3 min ovl_compact_1188
ovl_compact_1188    PASS         16.7 GB   24.9 min ovl_compact
=================== ============ ========= ======== ==========================

Each outline's pair takes 37.4 or 33.4 GB together, which leaves 9.8 and
13.8 GB of the machine's 47.2 GB, more than the 6 GB margin that ``make
signoff`` asks before it runs two side by side. Four at once would take
about 71 GB, so the outlines go one after the other. The peaks are the
table ``runs/signoff_memory.tsv`` that ``make signoff`` reads.

3 Compact against base
======================

The compact layout is set against the base below, both built from the same
netlist and signed off by the same limits but for the die area. Setup and
hold are sign-off's worst over every path group of each mode and corner.
The clock figures are the project's own check in hi, which counts the SRAM
clock pins among the sinks, unless sign-off's are named. Power is sign-off's
over each grade's window; logic power is power_mw less the macro power that
the limits add to the SRAMs. Own power is ``make check-layout``'s, total
with the SRAMs' Liberty power and its logic part.

=========================================  ============================  ============================
Figure                                     Base (run 033 layout)         Compact
=========================================  ============================  ============================
die, um / um2                              337.5 x 135.0 / 45,562.5      305.1 x 122.04 / 37,234.4
core, um / um2                             333.18 x 130.68 / 43,540      300.78 x 117.72 / 35,408
starting / placed utilization of the core  51.6% / 54.8%                 63.5% / 67.3%
placed cells over area for placement       9,459 of 23,271 um2, 40.6%    9,438 of 15,139 um2, 62.3%
placement density                          0.60                          0.78
placed WNS, SS in hi at 841 ps             -20.4 (2.4%)                  -20.3 (2.4%)
global routes WNS / overflow (review)      -16.3 / 0                     -14.5 / 16
setup hi SS / TT / FF, 943 ps              +119.5 / +264.4 / +316.1      +120.2 / +247.4 / +307.3
setup hi SS / TT / FF, 841 ps              +17.5 / +208.3 / +260.0       +18.3 / +191.3 / +251.2
setup lo SS / TT / FF, both grades         +558.9 / +649.4 / +701.1      +528.5 / +632.4 / +692.3
setup shift SS / TT / FF, 943 ps           +833.7 / +861.9 / +874.1      +831.1 / +861.7 / +874.0
setup shift SS / TT / FF, 841 ps           +731.7 / +759.9 / +772.1      +729.1 / +759.7 / +772.0
hold hi, lo, shift SS / TT / FF, both      +18.5 / +9.8 / +1.9           +8.3 / +8.7 / +2.7
own clk_pix skew SS / TT / FF              72.0 / 57.1 / 50.6            74.3 / 51.8 / 42.5
own insertion, hi SS                       268.1                         279.0
own port registers from mean, hi SS        14.4                          12.1
sign-off port skew, hi SS / clock slew TT  19.8 / 35.1                   15.3 / 35.8
power_mw / logic, 943 ps, mW               60.38 / 27.46                 60.39 / 27.45
power_mw / logic, 841 ps, mW               67.84 / 30.72                 67.84 / 30.69
own power hi, 943 / 841, total / logic     55.32 / 27.76, 61.81 / 31.06  55.33 / 27.76, 61.81 / 31.04
own power lo / idle hi / idle lo, 943      31.82 / 30.60 / 17.86         31.89 / 30.62 / 17.92
own power idle hi / idle lo, 841           34.12 / 17.87                 34.12 / 17.93
own power in scan shift, 100 MHz           10.23                         10.44
IR drop, worst rail, 943 / 841 ps          0.96% / 1.08%                 0.87% / 0.98%
routed cells, unused spares apart          59,630                        59,740
cell area, spares included, um2            9,729.3                       9,740.4
wire length, um                            462,237                       456,070
hold buffers                               797                           649
spare clusters / cells                     49 / 1,029                    38 / 798
spare coverage, channels left out          20.8 um                       20.5 um
SLVT share of routed cells                 6.1%                          6.9%
latency, hi and lo                         32 clocks                     32 clocks
=========================================  ============================  ============================

Slacks, skews and delays are in ps. The hold buffers by endpoint class
(``make hold-breakdown``) are given below.

==========================  =======  =======
Class                       Base     Compact
==========================  =======  =======
SRAM write data                   0        0
SRAM address                     88       53
SRAM enables                      0        0
Scan stitch (SI)                137      122
Behind input ports              537      430
Register to register             35       44
All                             797      649
==========================  =======  =======

The compact layout meets every target at both grades with margins close to
the base's. Its power is within 0.03 mW of the base's at both grades, with
1.3% less wire, 148 fewer hold buffers and 481 more SLVT cells. Hold at SS
is 10 ps thinner, on a scan stitch into a settings register
(``u_plane1.u_csc.difference_1[0][6]`` to ``u_settings.csc_coef[144]/SI``),
and 0.8 ps thicker at FF. The IR drop is lower. Its worst point on VDD is a
leaf clock buffer at the foot of the pin channel between ``u_p1_eotf_g`` and
``u_p1_eotf_b`` at (147.5, 5.7) um, where the base's was the clock tree's
first buffer at the top of the SRAM row below the root, at (162.7, 85.1) um.
The drop was not traced further.

Its own skew at SS is 74.3 ps, 5.7 ps under the limit. The earliest sink is
the clock pin of ``u_p1_eotf_r``'s SRAM at 204.8 ps and the latest a plane 1
settings register, ``u_settings.csc_coef[282]``, at 279.0 ps, behind the
plane 1 copy gate, as in the base (run 036). The same placement with the
spare grid before its band cut gave 50.7 ps: the tree builder's response to
a few hundred cells that the spares move is as large on this outline as
run 036 found on the base.

4 Earlier compact layouts
=========================

Two compact layouts were signed off before this one and replaced, the second
one with ``--record``.

=================================== ================================= =================================
Figure                              Trial C of run 035                Trial H3 of run 035
=================================== ================================= =================================
pins, spares                        placed afresh, 23 clusters        release 1.0's table, 37 clusters
verdict                             ovl_compact_1188 alone: FAIL on   both PASS
                                    record only (no row yet), 28
                                    passed
setup hi SS, 841 / 943 ps           +18.1 / not run                   +18.5 / +120.5
hold FF                             +0.4                              +2.4
power_mw / logic, 841 ps            67.97 / 30.84                     67.81 / 30.66
own skew at SS                      52.6                              50.7
hold buffers                        1,006                             1,318
peak memory, time                   18.4 GB, 34.9 min alone           16.5 and 16.3 GB, 34.1 and 32.1
                                                                      min side by side
=================================== ================================= =================================

Trial C's pins lost release 1.0's layers and order, and both trials left the
logic in the gaps between SRAMs without spares within reach; H3's records
were written again by this run.

5 Not checked
=============

The SRAMs have typical timing views only, so slacks, power and IR drop
through them are estimates. The project's own equivalence proof of the
routed netlist was not run on either layout; sign-off's equivalence checks
pass. The compact layout's hold buffers were classed but not traced to a
cause beyond the breakdown's verdicts
(``runs/excerpts/037_hold_breakdown_compact.txt``).
