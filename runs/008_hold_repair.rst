.. ============================================================================
.. 008_hold_repair.rst  Hold buffers by cause, and their repair
.. ============================================================================

=========================================
Run 008: hold buffers traced to the cause
=========================================

1 Hold buffers of the signed-off layout
=======================================

The layout of runs 004 to 007 holds 4,654 hold buffers, 7% of its cells. They
were traced from the routed database with ``make hold-breakdown``. Each buffer
is followed through its chain and any logic to the timing endpoints that it
delays, and takes the class that most of them have. Each endpoint's hold slack
is then read in every mode at SS and FF on the database after setup repair at
the clock tree stage and before hold repair, with placement parasitics. The
flow was rebuilt from commit 13b45bc with only that database added, and it
gave the same 4,654 buffers. The table below is from
``runs/excerpts/008_hold_before.txt``. A scene column counts the buffers whose
endpoints missed hold in that mode and corner before repair.

======================  =======  =========  =====  =====  =====  =====  ========  ========
Class                   Buffers  Endpoints  hi SS  hi FF  lo SS  lo FF  shift SS  shift FF
======================  =======  =========  =====  =====  =====  =====  ========  ========
SRAM write data         1,313    1,036      0      730    0      730    0         730
SRAM address            508      88         39     434    39     434    39        434
SRAM enables            8        10         0      0      0      0      0         0
Scan stitch (SI)        2,172    1,262      76     720    76     720    72        710
Behind input ports      538      113        385    385    385    385    385       385
Register to register    115      366        12     19     12     19     10        17
======================  =======  =========  =====  =====  =====  =====  ========  ========

The cursor buffer's inputs took 872 buffers and the nine curve SRAMs 85 to
218 each. The SI pins of the scan flops are timed in every mode, because the
Liberty hold check of SI has no condition on SE. Of the scan stitch buffers,
1,450 sat at endpoints that met hold in every scene before repair. They were
added for the flow's 5 ps margin or after global routing. Three causes stand
out.

- A stitch between two leaves of the tree adds their skew to its hold check.
  Of the 10,690 stitches after placement, 3,217 crossed between leaves, and
  all 276 that missed hold before repair were among them. The 7,473 stitches
  within a leaf met hold by at least 8 ps at FF.
- The SRAM clock pins were clocked at the depth of the registers around
  them, while each SRAM input asks for 50 ps of hold at every corner, 55 ps
  with sign-off's 10% derate on typical-only views. The flow added 10 ps on
  top for that derate, where 5 ps covers it.
- The registers behind the pixel inputs are timed from a register near the
  mean arrival, early-derated, against their own clock, late-derated, with no
  common path to credit. That costs about 25 ps of the 5% OCV on top of their
  skew, and the flow adds a margin of 25 ps for mode shift (run 004).

2 Changes tried
===============

Each change was judged at the clock tree and global route, and the kept ones
also after detailed routing. The flow's own figures at the end of routing are
given in the next table, setup at SS in hi and hold as the worst of SS and FF
in hi with placement or extracted parasitics as the flow reads them. The skew is the project's own clock check on the extracted layout, over
flops and SRAM clock pins at SS. Cells were counted only for the first and the
last layout, and power only by the whole sign-off run.

===  ====================================================  ============  ==========  =========  ========  =============
No.  Change                                                Hold buffers  Setup (ps)  Hold (ps)  Skew SS   Kept
===  ====================================================  ============  ==========  =========  ========  =============
0    None (layout of runs 004 to 007)                      4,654         29.6        5.7        not run   
1    Chains stitched again by clock leaf after the tree    2,829         41.5        7.3        not run   yes
2    SRAM clock buffer fed one level up                    1,986         33.0        7.6        not run   replaced by 5
3    SRAM hold margin of 5 ps in place of 10               1,763         32.6        6.2        46.2 ps   yes
4    SRAM clock buffer fed two levels up                   1,377         29.7        7.4        76.7 ps   no
5    SRAM clock buffer fed from the tree's third level     1,337         22.6        7.7        60.1 ps   yes
6    Input registers one level ahead, before evening out   1,986         30.9        6.6        94.8 ps   no
7    Setup margin of repair 20 ps in place of 10           1,323         51.4        5.8        58.4 ps   replaced by 9
8    Input registers one level ahead, after evening out    2,193         39.8        7.2        94.2 ps   no
9    Change 7, each chain keeping its last flop            1,309         42.5        8.2        59.9 ps   yes
===  ====================================================  ============  ==========  =========  ========  =============

Change 1 takes each tree's flops leaf by leaf from west to east, cuts them into
chains of equal count, and runs each chain through its leaves as a snake and
within a leaf from flop to nearest flop. 289 of the 10,706 stitches then
crossed between leaves, and 302 in change 9. The scan shift simulation runs on the routed netlist with the
new chain table.

The first version of change 1, used for changes 1 to 8, moved the path to
``scan_out`` from each chain's old last flop to its new one. Where a repeater
on that path also drove the old flop's functional loads, those loads moved
with it. A partial sign-off run on the layout of change 7 passed its slack,
electrical and clock checks, and the whole run then found the fault. Its
equivalence check reported 43 registers whose next state differed from the
synthesized netlist (the red channel of the output curve, whose SRAM address
takes a bit from such a flop, and one tone-map bit), and the hi workload
failed on the final netlist with colour errors in its second frame. Change 9
keeps each chain's last flop at its end, so the path to ``scan_out`` is not
touched. The netlist after the restitch is now proved equal to the RTL in
``make signoff`` as well, and the proof ended ``EQUIVALENT`` on change 9.

Changes 2, 4 and 5 feed the SRAM clock buffer from higher up the tree. Two
levels up put the plane 1 SRAMs on the tree's first level, as the earliest
sinks at 183 ps at SS, and left 3.3 ps of the 80 ps skew target. Change 5 taps
every SRAM at the tree's third level instead, one level up for the plane SRAMs
and two for the output curve and the cursor buffer, which left 19.9 ps.

Change 5 lost setup, on multiplier paths of the CSC that do not touch an SRAM.
With the setup repair at the clock tree aiming 10 ps beyond zero, the slack at
the end of routing had varied from 22.6 to 41.5 ps over changes 0 to 5, always
on datapath paths. Change 7 aims 20 ps beyond zero, which brought setup at SS
in hi to 51.4 ps with 14 fewer hold buffers than change 5.

Changes 6 and 8 clocked the 152 registers behind the pixel and cursor inputs
one level ahead, each leaf's group on a buffer of its own fed from above the
leaf's parent. Both failed. The extra loads slowed the nets above the leaves
and with them every other register below those nets, so the skew rose to
94 ps and the port registers spread to 30.3 ps of their mean, against targets
of 80 and 30 ps. The outgoing paths of these registers, with 9 ps of hold
slack at FF in the worst case, then needed buffers of their own, and the total
rose to 2,193.

A hold delay at the shared write data register of the curve SRAMs was not
tried. After change 5 the write data missed hold nowhere before repair, and 23
buffers remain at single curve SRAM pins, fewer than one buffer for each of
the 128 bits at the register would add. A repair of hold in mode shift with
its own constraints, in place of the 25 ps input margin, was tried in one
session with both modes loaded. That session timed the input ports of mode
shift without the tree's latency at their reference register, and showed a
hold miss of 192 ps behind an input that no session of one mode shows, so it
was not used.

3 Result
========

The layout of change 9 holds 1,309 hold buffers, 72% fewer than before. The
table below is from ``runs/excerpts/008_hold_after.txt``.

======================  =======  =========  =====  =====  =====  =====  ========  ========
Class                   Buffers  Endpoints  hi SS  hi FF  lo SS  lo FF  shift SS  shift FF
======================  =======  =========  =====  =====  =====  =====  ========  ========
SRAM write data         73       84         0      0      0      0      0         0
SRAM address            213      53         0      197    0      197    0         197
Scan stitch (SI)        303      218        20     41     20     41     15        36
Behind input ports      557      113        432    432    432    432    397       430
Register to register    163      116        14     26     14     26     12        24
======================  =======  =========  =====  =====  =====  =====  ========  ========

The cells after routing fell from 66,112 to 62,777 (without taps, fill and
macros). The SRAM clock pins are clocked 12 to 49 ps before the registers'
mean arrival at SS, and between 1 ps after and 32 ps before it at FF. The largest class left is the
input registers, whose cause lies in the port timing, and the SRAM address
pins of the plane SRAMs, which get the least lead.

The whole sign-off run on this layout is recorded in section 4.

4 Sign-off
==========

The whole sign-off run on the layout of change 9 (commit fa38ae2, run 009 in
``runs/runs.csv``) ended in
``SIGNOFF PASS`` with 28 checks passed, the new goals on latency and outline
among them, in 48 minutes on eight cores. It was run with ``--record``, which
wrote the main figures into ``runs/signoff.csv``. Its summary lines are kept
in ``runs/excerpts/009_signoff_summary.txt``. The figures are compared with
those of run 006 in the next table.

==================================  ============  ============
Figure                              Run 006       Run 009
==================================  ============  ============
Setup slack, SS hi (ps)             35.8          48.5
Setup slack, SS lo (ps)             577.6         523.0
Setup slack, SS shift (ps)          842.6         842.1
Hold slack, SS (ps)                 20.5          20.8
Hold slack, FF (ps)                 5.6           7.9
clk_pix skew, sign-off (ps)         29.3          44.3
Port registers from the mean (ps)   13.5          21.3
Clock-pin slew at TT (ps)           42.7          38.4
Static IR drop (%)                  0.67          0.70
Power, hi workload (mW)             48.4          48.2
Hold buffers                        4,654         1,309
Cells after routing                 66,112        62,777
SLVT share of cells after routing   11.1 %        14.9 %
Wire length (um)                    467,215       464,778
==================================  ============  ============

``make signoff`` on a clean checkout of commit 54b6898 (run 010) rebuilt the
same layout from the committed files, and its sign-off run ended in
``SIGNOFF PASS`` with every main figure equal to the recorded ones. Every
check of the project passed, the proofs of the placed netlist and of the
netlist after the restitch among them
(``runs/excerpts/010_make_signoff_clean.txt``).

The sign-off skew, over registers alone, rose from 29.3 to 44.3 ps. Its cause
was not traced. The project's own skew over flops and SRAM clock pins is 59.9
ps at SS, within the 80 ps target. The SLVT share after routing rose to 14.9%,
below the limit of 32% (``make check-cells
PLACED_DEF=build/flow/ovl/6_final.def``). The worst hold at FF is a scan
stitch in the cursor, and the worst setup at SS in hi is in the output curve's
interpolation.
