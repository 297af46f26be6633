.. ============================================================================
.. 015_clock_gating.rst  Clock gating and Vt recovery, three attempts
.. ============================================================================

===========================================================
Run 015: clock gating and Vt recovery, three attempts
===========================================================

1 Purpose
=========

Release 1.0 draws 32.1 mW of logic power and 67.5 mW in all over the
streaming window (run 014), against the goals of 28.0 and 62.0 mW. The
active copies, the ring-side registers, the curve FIFO and the cursor buffer
are clocked at every edge but loaded rarely. Three attempts were measured by
sign-off's power check on the same window, each against the layout before it.

2 Attempts
==========

A, Vt recovery alone. The new stage after routing (``flow/vt.tcl``) was run
on the routed database of release 1.0. It swapped 6,868 data-path cells and
every fill and decap cell from SLVT to LVT, in rounds by setup slack at SS in
hi, and kept every swapped cell's output at 15 ps of slack or more. Logic
power fell by 0.53 mW, mostly in the flops' and gates' internal power, since
the logic's leakage is only 0.19 mW. The attempt was measured for power only
and not routed into a release.

B, the gates of the plan. The RTL got three copy gates below the clk_pix
root, 89 ring gates at their loads, and the cursor buffer's own gate beside
its pin, and the flow built the gated trees and ran the Vt stage. The copy
gates saved 2.25 mW and the cursor buffer gate 2.45 mW of macro power. Logic
power came to 28.10 mW, 0.10 mW over the goal, and the SS skew of clk_pix to
82.2 ps, over its 80 ps target. The first tree step of this layout had also
hung two curve SRAMs straight on the root, because a tree net that drives
only the clock gates near the root was taken for a register leaf. SRAM taps
are now chosen from register leaves alone.

C, two more gates below the root. The registers left on the ungated clock
were ranked by power in the window. The cursor write staging and write queue
(727 flops, 1.01 mW) and the shared curve write data register (146 flops,
0.22 mW) load only when a cursor word or a curve word passes, so each got a
gate in the row below the root under the same rules, with the port registers
left ungated. Logic power came to 26.77 mW and the total to 59.72 mW, and the
SS skew to 75.9 ps, because the later gated subtrees now meet the ungated
sinks within the tree builder's balance.

3 Results
=========

The figures of each attempt are listed below. Power is sign-off's over the
window, at TT. Slack and hold are sign-off's worst over every check of the
mode. Skew and insertion come from ``make check-clocks`` on the routed DEF
and SPEF.

================================  =========  =========  =========  =========
Figure                            1.0        A          B          C
================================  =========  =========  =========  =========
power_mw                          67.49      66.96      61.02      59.72
logic_power_mw                    32.09      31.56      28.10      26.77
macro power (Liberty + settings)  35.40      35.40      32.93      32.94
logic, flops                      15.43      15.12      12.54      11.69
logic, clock tree and gates       5.39       5.38       4.39       4.04
logic, combinational              10.90      10.70      10.72      10.67
logic, hold buffers               0.37       0.37       0.45       0.37
leakage, logic                    0.19       0.11       0.14       0.13
IR drop, worst rail               0.71%      not run    1.05%      0.85%
routed cells                      62,974     62,974     58,967     59,307
hold buffers                      1,454      1,454      2,532      2,702
clock tree cells                  362        362        825        848
clock gates                       3          3          96         98
SLVT share of cells               14.2%      3.3%       5.1%       4.8%
setup, hi, SS                     +48.4 ps   not run    +20.3 ps   +20.5 ps
hold, hi, SS / FF                 +25.7 /    not run    +28.3 /    +24.4 /
                                  +9.0 ps               +10.1 ps   +6.7 ps
hold, shift, FF                   +9.0 ps    not run    +6.5 ps    +6.7 ps
clk_pix skew, SS / TT / FF        60.6 / -   not run    82.2 /     75.9 /
                                  / -                   63.0 /     56.5 /
                                                        53.1 ps    46.4 ps
insertion, SS                     256.1 ps   not run    274.9 ps   264.1 ps
================================  =========  =========  =========  =========

The rows of A and of release 1.0 come from runs 013 and 014 and a power run
on the Vt-recovered database of release 1.0. The SLVT share of A counts the
cells after the Vt stage. Attempt B's timing comes from sign-off's slack
check alone, attempt C's from the whole sign-off run 016 on its layout.
Setup at SS in hi is lower than in release 1.0 by design, because the Vt
stage spends the slack above 15 ps of its own timing.

4 Saving of each gate
=====================

``make gate-savings`` traced each gate's registers and tree cells on the
layout of attempt C and set their power against the same registers in
release 1.0 (mW). The tree cells that fed them in release 1.0 are not
counted, so each saving is a lower bound. The unit gates of planes and cursor
are in both layouts and are not listed.

=========================================  =====  =====  ======  =====  ======
Gate group                                 Gates  Sinks  Before  After  Saving
=========================================  =====  =====  ======  =====  ======
u_settings.u_plane0_copy_clock_gate        1      722    1.083   0.006  1.078
u_settings.u_plane1_copy_clock_gate        1      722    1.067   0.006  1.061
u_settings.u_output_copy_clock_gate        1      82     0.116   0.001  0.115
u_cursor.u_write_clock_gate                1      727    1.009   0.410  0.598
u_curve_write.u_write_data_clock_gate      1      146    0.217   0.002  0.215
u_cursor_buffer_gate (macro)               1      1      3.004   0.559  2.445
u_ring_node ring-side copies               75     1,526  0.388   0.104  0.284
u_curve_write address, staging, FIFO       14     877    0.222   0.032  0.190
All new gates                              95            7.106   1.120  5.986
=========================================  =====  =====  ======  =====  ======

The cursor write gate's bank keeps 0.41 mW, so the gate is open in part of
the window, whenever a cursor beat arrives or a word waits. How many cursor
beats the stream case sends in the window was not counted.

5 Not checked
=============

Attempts A and B were not taken through a whole sign-off run. Attempt B's
skew at SS missed its target, and its timing was read from sign-off's slack
check alone. The hold buffers rose from 1,454 to 2,702, and were not traced
to their endpoints by ``make hold-breakdown``; their power in the window
stayed at 0.37 mW. The IR drop rose from 0.71% to 0.85%, at a clock leaf
buffer in the channel beside the output curve SRAMs, and stays far below the
3% limit.
