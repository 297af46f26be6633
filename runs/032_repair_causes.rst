.. ============================================================================
.. 032_repair_causes.rst  Hold buffers and remapped cells traced to their cause
.. ============================================================================

=====================================================================
Run 032: hold buffers and remapped cells traced to their cause
=====================================================================

1 Purpose
=========

Release 2.0 (run 028) took 2,084 hold buffers, and its breakdown found
1,485 of them on endpoints that met hold in every mode and corner at the
tree stage. Its setup repair on global routes added 1,819 cells and resized
5,696, and placed timing at SS in hi at 841 ps was -50.0 ps. This run traces
both to their cause on run 028's layout and then tries fixes at that cause
in eight trial layouts (A to H), each built from the RTL by ``make final``
and timed by the flow's final stage. Trial H is the layout of run 033.

2 Hold buffers of run 028
=========================

``make hold-breakdown`` now reads each buffered endpoint's hold slack in
hi, lo, shift and capture at SS and FF at three points: at the tree stage
before its hold repair on placement estimates, on the global routes that
the routing stage's repair reads, and on the routed layout's extraction.
It reads the delay of each hold buffer on the endpoint's worst path, and
takes each buffer's stage of insertion from the stage databases. A buffer
counts as needed when its endpoint, without the buffers of that stage and
later ones, misses hold on the routed layout in some mode and corner
(``runs/excerpts/032_hold_breakdown_028.txt``).

==========================  =======  ====================  =================
Stage of insertion          Buffers  Endpoint met before   Not needed once
                                     that stage's repair   routed
==========================  =======  ====================  =================
setup repair after the tree      32                    32                 14
hold repair after the tree    1,072                   580                482
capture repair                  397                   336                329
repair on global routes         583                   583                577
==========================  =======  ====================  =================

Three causes account for the 1,402 buffers that the routed layout does not
need.

- Every hold repair of the flow padded endpoints that already met hold. The
  layout tool keeps slack in hand at such endpoints for the wires to come,
  by default. 547 of the 597 SRAM write data buffers were of this kind, and
  577 of the 583 buffers of the repair on global routes.
- The shift input margin of 25 ps was set as hold uncertainty on the clock
  pins of the registers behind the input ports. It applied to every input
  of those registers, so their scan inputs and their other data inputs were
  padded as well, although only the path from the port needs the margin.
- The capture repair took on every path in capture mode with a margin of
  10 ps for the wires. Paths inside one tree are the same in capture as in
  shift and hi, and both of those modes repair and sign them off, so only
  the copies between the ring and pixel trees need the capture repair.

Of the buffers that the routed layout needs, most sit behind the input
ports (the shift input margin) and on the SRAM inputs, where the macros ask
for 50 ps of hold. Their slack was held or moved earlier by detailed
routing. The breakdown judges a buffer by its worst endpoint, and the
slack without a buffer is the routed slack less that buffer's own delay,
so a buffer whose removal would also change its driver's load is judged
only approximately.

3 Remapped cells of run 028
===========================

On the global routes, before its repair, run 028 met setup by 24.1 ps
against the repair's margin of 20 ps. The repair reads slack with the wires
taken a little worse than the estimate, found 15 endpoints under its aim
in the tone map, and then sized every cell together for slack and area. It
rebuilt 941 cones of logic, added 1,819 cells and resized 5,696 (its table
is in ``tools/excerpts/032_grt_repair_028.log``). The changed cells were
traced forward to the registers and macros that they feed
(``runs/excerpts/032_grt_repair_trace_028.txt``). Counted once for each
unit that they feed, they lie in the gamut matrices (3,575), the CSC and
tone map multipliers (2,645), the blender (1,200) and the settings (412),
on paths that met the margin before the repair. On the routed layout, after the Vt stage, 1,410 of the
7,515 changed cells drive an output with under 20 ps of setup slack.

The repairs on the placement and on global routes now change only the
cells of failing paths.

4 Placed timing
===============

At 841 ps the placed layout of run 028 missed by 50.0 ps from the tone
map's gain register ``gain_12[8]``, which drove 48 partial products of the
three channel multipliers through a small inverter. A copy of the register
for each channel moved the worst placed path to the stage 14 channel sum,
a carry chain of full adders, at -46.2 ps (trial A). A setup repair on
the placement of only the paths that miss by more than 4% of the period
(33.6 ps), changing only their cells, gave -20.4 ps (trials F to H). A
repair to zero (trial D), or one at 4% that sized every cell (trial E),
sped up short paths and added about 990 and 1,540 hold buffers at the tree
stage,
and both left hold below zero at FF.

5 Trials
========

Each trial adds to the one before, except D and E, which were dropped. The
hold buffer counts are by stage: setup repair after the tree, hold repair
after the tree, capture, global routes, routed layout. Hold is the worst of
hi, lo and shift at FF by the flow's final timing. Cells are those of the
DEF without fill, decap and tap cells, spares included.

=====  ===============================================  ========  =========================  =============  ======  ======
Trial  Change                                           Placed    Hold buffers               Global route   Cells   Hold
                                                        WNS, ps                              repair,                FF, ps
                                                                                             added/resized
=====  ===============================================  ========  =========================  =============  ======  ======
028    release 2.0                                      -50.0     32/1072/397/583/0 = 2,084  1,819/5,696    62,377  +7.4
A      gain register copy per channel                   -46.2     6/862/458/328/0 = 1,654    290/5,136      61,450  +4.6
B      A, tree and capture repairs pad only misses,     -46.2     6/608/399/663/0 = 1,676    4/25           61,473  +5.2
       global route repair changes failing paths only
C      B, routing repair pads only misses, capture      -46.2     6/608/80/69/0 = 763        5/7            60,561  +2.1
       repair only between the trees
D      C, placement setup repair to zero                +10.6     49/1594/87/52/0 = 1,782    14/18          61,520  -0.8
E      C, placement repair below -4%, every cell        -29.4     18/2144/30/162/0 = 2,354   4/6            62,015  -11.3
F      C, placement repair below -4%, failing paths     -20.4     14/724/303/91/0 = 1,132    4/32           61,003  -0.9
G      F, hold repair on the routed extraction at 4 ps  -20.4     14/724/303/91/45 = 1,177   4/32           61,048  +4.1
H      G, shift input margin on the ports, capture at   -20.4     14/617/38/83/45 = 797      4/37           60,669  +4.0
       zero and repaired again once routed
=====  ===============================================  ========  =========================  =============  ======  ======

Trial C passed sign-off's slack check at both grades with setup +20.0 ps at
841 ps and hold +1.4 ps, but sign-off read its hold lower than the flow on
some endpoints. Its layout was timed again by the flow on sign-off's own
extraction (``runs/excerpts/032_extraction_offset.txt``): over 5,733
endpoints under 20 ps at FF, sign-off's extraction reads hold 0.4 ps lower
on average and up to 3.5 ps lower. With no padding left, trial F missed hold
at FF by 0.9 ps after detailed routing, on SRAM address inputs. A new stage
after the Vt stage repairs hold on the routed layout's extraction and aims
at 4 ps for that offset (``flow/eco.tcl``); it placed 45 buffers in trial G.
In trial H a second routed stage repairs capture (``flow/eco_capture.tcl``)
in place of the capture margin.

Power was measured on trials G and H, whose changes were kept. Summed from
sign-off's power tables, trial G draws 27.50 mW of logic at 943 ps and
30.76 mW at 841 ps, against 27.42 and 30.67 mW in run 028. Trial H's figures
are those of run 033.

6 Breakdown of trial H
======================

Of trial H's 797 hold buffers, 101 serve endpoints that would meet hold on
the routed layout without them. 28 of these come from the routed repairs'
4 ps aim. 58 come from the repair on global routes, whose estimate read
18 of them below zero where the routed layout does not. The other 15 come
from the tree and capture repairs. These were not traced further. The
breakdown of run 033, which has trial H's layout, is in
``runs/excerpts/033_hold_breakdown.txt``.

7 Not checked
=============

Only trials C, G and H were timed by sign-off: C with its slack check, G
with its slack, power, electrical and IR checks, which passed (its clock
check was stopped before it ended), and H as run 033. Trial A's placed result comes
from the same flow as the others, without the placement repair. The
figures of trials D to F are the flow's own.
