.. ============================================================================
.. 039_signoff_record.rst  Mends of release 3.0's RTL, layouts rebuilt, sign-off
.. ============================================================================

====================================================================
Run 039: the mended RTL on both layouts, whole sign-offs with record
====================================================================

1 Purpose
=========

Three faults of release 3.0's RTL broke the specification with legal input:
a plane disabled by a copy in mid-line stayed visible with its last pixel,
the clock mux gave clk_pix phases far below half the hi period when clk_sel
was reversed before a switch ended or the pixel reset fell during a switch,
and a ring reset could write a stale curve FIFO word into a curve SRAM.
Their mends change the RTL, so the block was synthesized and laid out
again in both outlines, and all four configurations were signed off with
``--record``.

2 Mends and their tests
=======================

Each test below was run on release 3.0's RTL, where it failed, and passes on
this RTL. The commit messages give the runs before the mend.

================================== =============================================== =========================================
Fault                              Mend                                            Test
================================== =============================================== =========================================
Plane disabled in mid-line         each plane's valid masked with its active       bench cases plane_off_reset,
                                   enable before the blender, the transfer curve   plane_off_late and plane_off_lo, as
                                   SRAM reads masked likewise, and every copy      second cases of three runs at each
                                   clears the valid bits of a disabled plane or    grade
                                   cursor
Clock mux phases                   request and grant between the two sides, each   ``make sim_switching`` (reversals and
                                   enable through a rising-edge flop, a pixel      resets during a switch, both grades),
                                   reset that clears only a side that no longer    ``make sim_clock_mux`` (4,000 random
                                   drives clk_pix, 30 flops                        actions at each grade)
Stale curve FIFO word              write pointer cleared only once the pixel half  ``make sim_curve_reset``
                                   acknowledges the link reset; the ring-side
                                   copies take the ring reset two ring clocks late
================================== =============================================== =========================================

On the rebuilt compact layout a first sign-off failed the electrical check:
the placement's slew repair left a mux cell on the rst_pix_n port net. The
tree stage now gives the port a dont-touch buffer of its own.

3 Results
=========

The four runs of ``make signoff-runs SIGNOFF_FLAGS=--record`` on commit
6ef7f78 all ended in SIGNOFF PASS with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable
(``runs/excerpts/039_signoff_*.txt``). The figures are sign-off's.

=========================== =============== =============== =============== ================
Figure                      ovl             ovl_1188        ovl_compact     ovl_compact_1188
=========================== =============== =============== =============== ================
setup, worst over modes     +122.1 ps       +20.1 ps        +121.3 ps       +19.3 ps
hold, worst over modes      +2.0 ps         +2.0 ps         +2.0 ps         +2.0 ps
total power                 60.41 mW        67.87 mW        60.26 mW        67.70 mW
logic power                 27.48 mW        30.74 mW        27.34 mW        30.57 mW
cell area                   9,928 um2       9,928 um2       9,718 um2       9,718 um2
synthesized cells           55,123          55,123          55,123          55,123
peak memory, time           19.2 GB, 59 min 16.7 GB, 61 min 16.9 GB, 45 min 16.1 GB, 46 min
=========================== =============== =============== =============== ================

Against run 037 (release 3.0), setup at 841 ps rose from +17.5 to +20.1 ps
in the base and from +18.3 to +19.3 ps in the compact layout, hold at FF went
from +1.9 to +2.0 ps and from +2.7 to +2.0 ps, and the powers moved by less
than 0.15 mW.

Sign-off's mutant check left two survivors in all four runs: 96
(``cursor_clear`` stuck at 0) and 102 (the delayed settings reset stuck at 0
in a knee slope gate enable). The case ring_reset_values, committed after
this run, kills 102 (``runs/excerpts/039_mutants_ring_reset_values.txt``),
and its generator's check of settings kept through the reset stops on a
case without the background writes
(``runs/excerpts/039_reset_escapes_fault.txt``). Its benches pass at both
grades. Mutant 96 remains: a cursor that a copy disables in mid-line keeps
its valid flags until it is enabled again, and no case enables the cursor
again by a copy delayed into active video.

4 Not checked
=============

``make check-layout`` was not run on these layouts, and the layout pictures
in ``runs/`` are those of release 3.0. The release run of ``make signoff
RELEASE=1`` on a clean checkout was not made.
