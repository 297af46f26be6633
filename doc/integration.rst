.. ============================================================================
.. integration.rst  Integration notes for the chip
.. ============================================================================

=====================
OVL integration notes
=====================

1 Design
========

The block ``ovl`` is the overlay blender with hardware cursor of one display
pipe, hardened as one flat ASAP7 partition in two layouts, the base layout
of 337.5 x 135.0 um and the compact layout of 305.1 x 122.04 um. A chip
places the block twice, once for each pipe, and both instances are the same
layout. The function, pipeline and clocking are given in the *OVL block
specification*, and every port, register and software rule in the *OVL
interface specification*. These notes give what the chip needs to place,
supply, clock, reset, test and time the block.

The chip receives the layouts of release 3.1, revision 2 of the block, which
reads ID 0x4F564C02, has STATUS bit 3 (write_refused) and a latency of 32
clocks. Each layout serves both speed grades of the *OVL block
specification*, section 13: the 1.06 GHz grade, with clk_hi at 0.943 ns, and
the 1.188 GHz grade, with clk_hi at 0.841 ns. Each layout is closed at
0.841 ns and signed off at each grade under that grade's limits. The grades
share the GDS, the abstract, the netlist and the parasitics, and each grade
has its own timing views and constraints (section 2). A chip that runs mode
hi at 1.06 GHz takes the views of the 1.06 GHz grade, and a chip that runs it
at 1.188 GHz those of the 1.188 GHz grade. The grade is not visible at the
ring.

Release 3.1 has the function, register map, latency, outlines, pins and
sign-off configurations of release 3.0. Its RTL mends three faults that the
RTL of every earlier release holds:

- A plane that a copy disables in mid-line stays visible with its last
  pixel.
- The clock mux gives clk_pix phases far below half the hi period when
  clk_sel is reversed before a switch has ended, or when rst_pix_n falls
  during a switch.
- A ring reset can write a stale word of the curve FIFO into a curve SRAM.

Both layouts were synthesized and laid out again from the mended RTL, so
their cells differ from those of every earlier release, and a chip that
takes either layout takes every mask. Release 3.1 is built from commit
e3216ec. Every chip that takes the full outline takes its base layout, and
the cost-down chip, which places two blocks, takes its compact layout.

The 1.06 GHz chip keeps release 1.2, at commit 11f4574, whose layout is its
base with ECO 1 in the metal and via layers (M1 to M7 and V1 to V6 changed).
The first 1.188 GHz tape-out keeps release 2.0, at commit 34b0cb7. Each is
built, with its views and its integration notes, from its commit, and both
read the same ID as release 3.1. Their clock mux, plane units and curve
write unit are those of release 3.0, so both hold the three faults above as
known faults. The tests that show the faults were run on the RTL of release
3.0 only.

The compact layout has the function, ports, clocks, modes and register map
of the base layout described in sections 2 to 8, but its own outline, pins,
supply straps, clock figures and views. Section 9 gives it and every
difference from the base layout.

The figures below come from run 040 of ``runs/runs.csv``, which made
release 3.1 with ``make signoff RELEASE=1`` on a clean checkout of commit
e3216ec. It built both layouts from the synthesis on, signed each off under
the limits of both grades and the release bars, and ran the project's own
checks on both. Its final DEFs equal those of run 039, and the record
check of each sign-off passed against the figures that run 039 recorded. The
four sign-off runs ended with the following lines::

    SIGNOFF PASS ovl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ovl_1188: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ovl_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ovl_compact_1188: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS in mode hi kept +122.1 ps at 1.06 GHz and +20.1 ps at 1.188 GHz
on the base layout, and +121.3 and +19.3 ps on the compact layout. The worst
hold slack was +2.0 ps, at FF in every mode, on both layouts at both grades
(run 040). That hold slack is counted after the 8 ps of hold uncertainty of
the constraints, which is its only margin. The goals checks of the four runs
measured the power given below, against the two power goals of each grade in
the *OVL block specification*, section 10.

======= ========= =========== =============== =========== ===============
Layout  Grade     Logic power Goal            Total power Goal
======= ========= =========== =============== =========== ===============
base    1.06 GHz  27.48 mW    at most 28.0 mW 60.41 mW    at most 62.0 mW
base    1.188 GHz 30.74 mW    at most 31.4 mW 67.87 mW    at most 69.5 mW
compact 1.06 GHz  27.34 mW    at most 28.0 mW 60.26 mW    at most 62.0 mW
compact 1.188 GHz 30.57 mW    at most 31.4 mW 67.70 mW    at most 69.5 mW
======= ========= =========== =============== =========== ===============

Every check of the project passed on both layouts in run 040:

- the clock check in modes hi and lo at SS, TT and FF (section 5.3)
- scan capture timing at SS and FF
- cell count and SLVT share at every stage, spare cells, floorplan and scan
  chains
- the 18 timing views, nine for each grade, and the abstract
- power in modes hi and lo and with no pixels at both grades (section 4.4),
  and in scan shift (section 4.5)
- the scan shift simulation, with the layout's own chain table
- equivalence with the RTL of the placed netlist and of the netlist after the
  clock tree

The project's own equivalence proof was not run on the routed netlists.
Sign-off's equivalence check proved each routed netlist equal to the
synthesized one, with scan_en and scan_mode at 0, in all four runs.

The switching simulation and the simulation of the clock mux under random
selects and resets, each at both grades, and the four-state reset, gated
reset, cursor copy, curve FIFO ring reset and latency simulations run on the
RTL alone. They passed in run 040, as did the check that every setting bit
is exercised at both values.

Figures that rest on the SRAMs' typical-only Liberty views are estimates and
are marked so.

2 Views
=======

The views are built by ``make views`` from the routed database and land in
``build/flow/ovl/views/``. The layout and its parasitics are the same at both
grades. The timing views and constraints are written once for each grade and
are named by its hi period in ps, 943 or 841. The views are listed in the
next table. The views of both layouts were built and passed
``make check-views`` in all three modes and corners at both grades (run 040).

=========== =================================== ============================================
View        File                                Content
=========== =================================== ============================================
GDS         ``ovl.gds``                         merged layout with the cells and SRAM macros
Abstract    ``ovl.lef``                         outline, pins, supply straps and blockages
Timing      ``ovl_MODE_CORNER_PERIOD.lib``, 18  timing model of one mode at one corner,
            files, from ``ovl_hi_SS_943.lib``   for one grade
            to ``ovl_shift_FF_841.lib``
Parasitics  ``ovl_rcx_patterns.spef``           one extraction of the routed block with the
                                                kit's only rules, for every corner. The SS,
                                                TT and FF timing views of every mode and
                                                grade were written with it, and sign-off
                                                timed SS, TT and FF on its own extraction
                                                with the same single set of rules
Netlist     ``ovl.v``                           routed netlist with clock tree and scan,
                                                without fill and tap cells
Constraints ``ovl_MODE_PERIOD.sdc``, six files, the block's constraints of each mode and
            from ``ovl_hi_943.sdc`` to          grade, as read on the routed layout with
            ``ovl_shift_841.sdc``               its clock tree
=========== =================================== ============================================

The views of each grade are given in the next table. Both grades take the
same GDS, abstract, netlist and parasitics. The lo and shift views of the two
grades differ only in the period of clk_hi, which the constraints of every
mode define for the clock mux (section 5.5).

========= ================================================== =======================================
Grade     Timing views                                       Constraints
========= ================================================== =======================================
1.06 GHz  ``ovl_hi_SS_943.lib`` to ``ovl_shift_FF_943.lib``, ``ovl_hi_943.sdc``, ``ovl_lo_943.sdc``,
          nine files                                         ``ovl_shift_943.sdc``
1.188 GHz ``ovl_hi_SS_841.lib`` to ``ovl_shift_FF_841.lib``, ``ovl_hi_841.sdc``, ``ovl_lo_841.sdc``,
          nine files                                         ``ovl_shift_841.sdc``
========= ================================================== =======================================

The routed database is ``build/flow/ovl/6_final.odb``, in the format of the
layout tool named in ``tools/README.rst``, and ``6_final.def`` holds the same
layout for other tools. The scan chain order is
``build/flow/ovl/scan_chains.tsv`` (section 7).

The corners are those of the ASAP7 libraries, given below.

====== ========= ============ =====================================
Corner Supply    Temperature  Use
====== ========= ============ =====================================
SS     0.63 V    100 C        setup and hold
TT     0.70 V    25 C         power, clock slew, typical timing
FF     0.77 V    0 C          hold
====== ========= ============ =====================================

The kit has one set of extraction rules, the ASAP7 platform's
``rcx_patterns.rules``, which serves every corner. The flow therefore extracts
the final layout once, after its database has been written, and keeps the
result as ``6_final.spef``. The timing views of SS, TT and FF and the
flow's final timing reports of every mode and corner all read that file, and
``make views`` hands it off unchanged as ``ovl_rcx_patterns.spef``. Sign-off
extracts the routed DEF again, with the one set of rules that it has for
ASAP7, so its setup and hold at SS, TT and FF also rest on a single set of
parasitics. A chip that times the block at any corner reads
``ovl_rcx_patterns.spef``.

Each mode has its own timing views, because its case analysis decides the
clock pin that the port arcs refer to: clk_hi in hi, clk_vid in lo and
clk_scan in shift. Each grade has its own, because the period of clk_hi sets
the port budgets in hi. Each timing view was written with only its own
corner's libraries loaded, and without the port driving cells, so that no arc
carries a driver's delay or another corner's clock-to-output. The
views carry the block's 5% OCV derate and the 10% derate that stands in for
the SRAMs' missing corners. The SRAMs have a typical Liberty view only. Every
arc of the timing views that passes through an SRAM, and the power and IR
drop figures of section 4, therefore rest on that view and are estimates.

3 Placement
===========

3.1 Outline and orientation
---------------------------

The block is a rectangle of 337.5 x 135.0 um (45,562 um2), long side west to
east. It is placed in orientation R0 only. The pins, the SRAM row along the
south edge and the vertical M9 supply straps then lie as the floorplan of the
*OVL block specification*, section 9, gives them. Mirrored or rotated
placement has not been checked, and a rotation would turn the block's routing
and strap directions against the chip's.

3.2 Pins
--------

Every signal pin stands exactly where release 1.0 placed it. The flow takes
the pins from a table written from release 1.0's routed DEF, and the 302
signal pins of the base layout of run 040 agree with that table in layer,
shape and position. Releases 1.2 and 2.0 take their pins from the same
table, and sign-off's frozen check of run 021 found the pins of the release
1.2 ECO layout equal to those of its base. A chip route made to the pins of
release 1.0 therefore serves releases 1.2, 2.0 and 3.1 unchanged. Each pin is
a shape at the block edge, 24 nm wide on M4 and M5 and 32 nm wide on M6 and M7,
on a routing track of its layer. The pins are placed by edge as follows.

====== ====== ================ ==============================================================
Edge   Pins   Layers           Span
====== ====== ================ ==============================================================
west   159    M4 (94), M6 (65) y = 88.6 to 132.3 um, level with the input registers above
                               the SRAM row
east   34     M4 (21), M6 (13) y = 56.8 to 84.0 um, below the cursor buffer
north  109    M5 (66), M7 (43) x = 131.8 to 187.2 um, ring pins west of the clock pins,
                               scan pins east of them
south  0
====== ====== ================ ==============================================================

The six pins that feed the glitch-free mux (clk_hi, clk_sel, clk_vid,
scan_mode, clk_scan and rst_pix_n) stand in that order within 0.5 um at
x = 169.7 to 170.2 um on M5, directly above the mux. clk_ring and rst_ring_n
stand at x = 166.7 and 164.8 um.

3.3 Blockages and halo
----------------------

The abstract blocks M1 to M8 and the threshold-voltage layers over the whole
outline, so the chip routes no signal across the block and reaches each pin
from outside the edge. M9 holds only the supply pins (section 4) and carries
no blockage. The abstract carries no halo. The chip must keep its cells and
rows out of a 2 um band along the west, east and north edges, so that the
302 pin nets can leave the edge on M4 to M7. The block's own rows end 2.16 um
inside every edge.

3.4 Layers left to the chip
---------------------------

Over the block, M1 to M8 are the block's. M9 is open for the chip's power
straps only, which must run on the block's own M9 pins or between them. No
chip signal crosses the block on any layer.

3.5 Two instances
-----------------

Both instances are placed in R0. Each instance's x origin must put its M9
pins on the chip's M9 grid (section 4.2). Its y origin is free, but the chip's
M8 straps must stop at the block edge. An instance may stand with its south
edge against the other instance or against other logic, because that edge has
no pins. North of an instance a channel of at least 10 um must be left for
the 109 north pin nets. As they turn towards the ring, the clock sources and
the test controller, they take about 55 horizontal tracks on each of M4 and
M6, 3.5 um at the M6 pitch, and their drivers need rows beside them. Nothing in
the block depends on which pipe it serves, because the ring addresses a node
by its position (section 8.2).

4 Power
=======

4.1 Block grid
--------------

The block has one supply, VDD at 0.70 V nominal, and ground VSS. Its grid is
given in the *OVL block specification*, section 10. The straps that matter to
the chip are listed below.

====== =========== ========= ======== ===========================================
Layer  Direction   Width     Pitch    Use
====== =========== ========= ======== ===========================================
M7     vertical    0.544 um  10.8 um  block grid, under the blockage
M8     horizontal  1.600 um  16.2 um  block mesh, under the blockage
M9     vertical    1.600 um  16.2 um  block mesh and supply pins
====== =========== ========= ======== ===========================================

The supply pins are the block's 42 M9 straps, 21 of each net, which run from
y = 2.15 to 132.85 um. The VSS straps start at x = 5.36 um and the VDD straps
at x = 8.56 um, each repeated every 16.2 um, so the gap between a VDD strap and
the next VSS strap is 11.4 um.

4.2 Joining the chip grid
-------------------------

The chip joins the block on M9 only. Its M9 straps must run onto every one of
the block's 42 M9 straps, across the block edge, so that each is fed at both
ends and along its length. The chip's M9 pitch over the block is therefore
16.2 um or a divisor of it, with the block's x origin chosen so that the
straps coincide. Extra chip M9 straps in the gaps are allowed. The chip's M8
straps stop at the block edge. The block's own M8 straps end 4.6 um inside
its west edge and 3.3 um inside its east edge.

4.3 IR drop
-----------

The static IR drop limit is 3% of the supply on each rail, 21 mV, and it is
divided between the block and the chip's grid, because their drops add.
Sign-off measured the block's own drop at each grade with every M9 strap fed
at its pins (run 040). The figures are given in the next table, as drop and
share of 0.70 V.

================================= ================= =================
Item                              1.06 GHz grade    1.188 GHz grade
================================= ================= =================
limit on each rail                21.0 mV, 3.00%    21.0 mV, 3.00%
block grid, worst rail            5.6 mV, 0.80%     6.3 mV, 0.90%
left to the chip's grid and bumps 15.4 mV, 2.20%    14.7 mV, 2.10%
================================= ================= =================

Each grade's figure takes the macro powers of its own limits over its own
streaming window of the hi workload, as given in the next table. The curve
SRAMs count at their IR figure, of which their Liberty views give about
3.0 mW at 1.06 GHz and 3.33 mW at 1,189 MHz, and the cursor buffer at its
Liberty power in the window plus the added setting.

======================== ============================= =============================
Macro                    1.06 GHz grade                1.188 GHz grade
======================== ============================= =============================
each curve SRAM, 256x128 3.5 mW, 0.5 mW added          3.92 mW, 0.60 mW added
cursor buffer, 64x256    its Liberty power and 0.87 mW its Liberty power and 0.99 mW
======================== ============================= =============================

The chip's grid must leave the block the share of the grade that the chip
runs. The worst point of the block's grid lies on VDD at both grades, at a
clock buffer of the ``u_oetf_r`` SRAM at the head of the pin channel between
``u_oetf_r`` and ``u_oetf_g`` (x = 224.9 um, y = 86.1 um), at 6.3 mV at the
1.188 GHz grade and 5.6 mV at the 1.06 GHz grade. VSS drops 6.1 and 5.5 mV at
the same buffer (run 040). These macro powers are estimates (section 2).

4.4 Power by mode
-----------------

Sign-off measures power in mode hi, at the TT corner, over the streaming part
of the testbench's sustained workload, frames two and three with the
frame-start copy between them. Each grade runs the workload at its own hi
period with clk_ring at 5.0 ns, so the window is 16,030 to 19,010 ns at
1.06 GHz and 16,014 to 18,672 ns at 1.188 GHz. The project's own measurement
(``make power-hi``, ``make power-lo``, ``make power-idle``) simulates the
routed netlist at each grade over the same two frames in hi and in lo, found
by their frame markers, and with no pixels (planes, cursor and output
disabled, every input still, clocks running), and reports power at TT with
the routed parasitics. Its own hi
figures, 60.72 mW at 1.06 GHz and 68.22 mW at 1.188 GHz, lie 0.5% above
sign-off's. The figures are listed below, with the macro settings of each
grade's limits included in the totals.

================== ========= ========= ========= =================================
Item               Grade     Total     Logic     Source
================== ========= ========= ========= =================================
mode hi, streaming 1.06 GHz  60.41 mW  27.48 mW  sign-off, run 040
mode hi, streaming 1.188 GHz 67.87 mW  30.74 mW  sign-off, run 040
mode lo, streaming 1.06 GHz  37.26 mW  15.87 mW  ``make power-lo``, run 040
mode lo, streaming 1.188 GHz 38.28 mW  15.88 mW  ``make power-lo``, run 040
mode hi, no pixels 1.06 GHz  35.97 mW  3.64 mW   ``make power-idle``, run 040
mode hi, no pixels 1.188 GHz 40.50 mW  4.04 mW   ``make power-idle``, run 040
mode lo, no pixels 1.06 GHz  23.27 mW  2.22 mW   ``make power-idle``, run 040
mode lo, no pixels 1.188 GHz 24.30 mW  2.23 mW   ``make power-idle``, run 040
scan shift         both      10.40 mW  6.40 mW   ``make power-shift``, run 040
================== ========= ========= ========= =================================

clk_vid runs at 1.683 ns at both grades, so the lo figures of the two grades
differ mainly in the macro settings of each grade's limits. The lo streaming
window of the project's measurement runs from 16,147.5 to 21,477.6 ns, 3,167
pixel clocks, and each run with no pixels covers 3,000 pixel clocks. The
scan shift figure holds for both grades and takes the SRAMs at their Liberty
power alone, because the settings serve the IR analysis at the pixel rate
(section 4.5).

Logic is the total less the ten SRAMs with their settings. The nine curve
SRAMs are clocked at every edge and draw about 27 mW from their Liberty views
at 1.06 GHz and about 30 mW at 1,189 MHz even with no pixels, which is most
of the idle power. In hi streaming the SRAMs account for 32.9 mW at 1.06 GHz
and 37.1 mW at 1.188 GHz with their settings, 27.6 and 30.8 mW of it from
their Liberty views. Leakage is 1.4 mW at both grades, 1.3 mW of it in the
SRAMs (run 040). Every figure through the SRAMs is an estimate (section 2).

4.5 Scan shift power
--------------------

For the chip's test power budget the block draws 10.40 mW at TT while its
chains shift at 100 MHz, the clk_scan of the *OVL block specification*,
section 4.1. That is the figure of one instance, and the chip places two. It
was measured on the base layout by ``make power-shift`` (run 040), and is
split in the next table.

=============================== ======== =========================================
Part                            Power    Content
=============================== ======== =========================================
flops                           2.61 mW  10,808 chain flops, 98 spare flops and
                                         the 30 flops of the clock mux
combinational cells and buffers 2.74 mW  logic, hold, repair and port buffers
clock tree and clock gates      1.05 mW  825 tree and mux cells, 98 gates
SRAMs, Liberty                  4.01 mW  ten macros, 1.29 mW of it leakage
total                           10.40 mW 1.41 mW of it leakage
=============================== ======== =========================================

The routed netlist was simulated in shift, with scan_mode and scan_en at 1,
both resets released and the chain order of the layout. Each chain takes a
random bit at every clock. The chains are first filled with 690 random bits,
the length of the longest chain, and the power is the average over the next
690 clocks (6,900 ns), so every chain flop shifts random data throughout and
toggles in half the clocks (50.16% in the dump). The west, cursor and ring
inputs take random values with every bit, and the SRAMs hold random words.
clk_hi, clk_vid and clk_ring run at 0.841, 1.683 and 5.0 ns, and the clock
mux draws 0.05 mW of the total. Power is reported from the TT Liberty views
(0.70 V, 25 C) with the routed parasitics and the shift constraints. The
simulation was run with one seed only on this layout.

Every clock gate passes its clock while scan_en is 1, so every register and
all ten SRAMs are clocked at the shift clock. At a shift clock other than
100 MHz the dynamic part of 8.99 mW scales with the frequency, and the
leakage of 1.41 mW does not.

The figure leaves out the capture clocks and the clocks that change between
shift and capture, the power of any single clock, glitch power, since the
activity comes from a simulation without cell delays, and the other corners,
whose leakage is higher when hot. The SRAM part rests on their typical-only
views and is an estimate (section 2). No IR analysis was made in shift.

5 Clocks and modes
==================

5.1 Clock pins
--------------

The block takes four clocks, listed below. clk_pix is made inside the block
and never appears at a pin.

======== ========= ======== ================================================
Pin      Frequency Period   Use
======== ========= ======== ================================================
clk_hi   1.06 GHz  0.943 ns clk_pix in mode hi, display PLL, 1.06 GHz grade
clk_hi   1.189 GHz 0.841 ns clk_pix in mode hi, display PLL, 1.188 GHz grade
clk_vid  594 MHz   1.683 ns clk_pix in mode lo, video PLL, both grades
clk_ring 200 MHz   5.0 ns   ring node, ring-side copies, curve assembly
clk_scan 100 MHz   10.0 ns  both trees while scan_mode is 1
======== ========= ======== ================================================

clk_hi, clk_vid and clk_ring are asynchronous to one another and to clk_scan.
The chip's drivers at the clock pins must be at least as strong as the
BUFx4_ASAP7_75t_L that sign-off assumed at every input.

5.2 Mode selection
------------------

The modes are set by three pins, as given in the next table.

====== ========= =========== ========= ======================================
Mode   clk_sel   scan_mode   scan_en   clk_pix
====== ========= =========== ========= ======================================
hi     0         0           0         clk_hi
lo     1         0           0         clk_vid
shift  any       1           1         clk_scan, on the ring tree as well
====== ========= =========== ========= ======================================

clk_sel may change at any time during operation, also before a switch has
ended. It is synchronized inside the glitch-free mux, so the chip needs no
synchronizer of its own. The chip must keep the four rules of the *OVL block
specification*, section 4.3: both clocks run during a switch, clk_sel holds
still while rst_pix_n is low, a pixel reset near a change of clk_sel lasts at
least 20 ns, and rst_pix_n stays low after power-up for at least 16 periods
of the source that clk_sel names.

A switch ends with the first rising edge of the new source on clk_pix,
within the bound that section 9 of the *OVL interface specification* gives,
as the four-phase handshake of the block specification passes the clock.
clk_pix has no edge in between and no phase shorter than half the hi period
of the grade, 471.5 ps at 1.06 GHz and 420.5 ps at 1.188 GHz.
The switching simulation (``make sim_switching``) and the simulation of the
mux alone (``make sim_clock_mux``) run on the RTL once at each grade. Their
figures in the release run (run 040) are given in the next table.

================================================================ ============ ============
Figure                                                           1.06 GHz     1.188 GHz
================================================================ ============ ============
shortest clk_pix phase, both simulations                         471.5 ps     420.5 ps
longest clk_pix low phase, switching                             11,436.5 ps  11,613.5 ps
last clk_sel change to new source, mux, no pixel reset in switch 19,157.5 ps  17,633.0 ps
================================================================ ============ ============

The pipeline keeps its state and its latency of 32 clocks across a
switch. The output is exact from the next frame start, as
section 9 of the *OVL interface specification* gives.

5.3 Latency and skew
--------------------

The chip balances its clock trees against the block's insertion delay at
the pins. The figures below were measured on the routed block. No clock
arrival depends on the period of clk_hi, so they hold at both grades. The
mean arrival is that at the port registers, against which the port budgets
are timed. The gated sinks are those behind the nine clk_pix gates. The
first five rows come from the project's clock check in mode hi. The check
measured mode lo at every corner as well, with the same skews and with
arrivals from clk_vid 1.5 to 2.4 ps below those from clk_hi. The mean
arrivals come from sign-off's clock check.

==================================== ======== ======== ======== =================================
Figure                               SS       TT       FF       Source
==================================== ======== ======== ======== =================================
clk_hi to clk_pix root (mux output)  68.9 ps  51.6 ps  42.2 ps  check-clocks, hi, run 040
clk_hi to any clk_pix sink, longest  250.3 ps 185.7 ps 155.3 ps check-clocks, hi, run 040
clk_pix skew over every sink         34.7 ps  24.5 ps  23.7 ps  check-clocks, hi, run 040
clk_pix skew over the gated sinks    32.3 ps  22.6 ps  21.6 ps  check-clocks, hi, run 040
clk_pix skew over the ungated sinks  29.3 ps  24.2 ps  21.2 ps  check-clocks, hi, run 040
clk_hi to the port registers, mean   224.2 ps 171.9 ps 144.0 ps sign-off, run 040
clk_vid to the port registers, mean  221.4 ps 169.7 ps 142.2 ps sign-off, run 040
clk_ring to its port registers, mean 256.6 ps 197.9 ps 166.8 ps sign-off, run 040
clk_scan to the port registers, mean 226.6 ps 173.6 ps 145.3 ps sign-off, run 040
==================================== ======== ======== ======== =================================

The earliest clk_pix sink at every corner is a plane data register of
``u_timing``, at 215.6 ps at SS. The latest is an active copy register of
``u_settings`` at SS and TT, at 250.3 ps at SS, and a cursor pipeline
register at FF. Sign-off's own skew figure for the same layout is 57.2 ps,
and it puts the clk_pix port registers within 14.1 ps of their mean at every
corner. The project's check, which counts the SRAM clock pins among the
sinks, measured its own 186 port registers within 12.3 ps of their mean of
225.5 ps at SS in hi.

clk_ring arrives later than clk_pix on purpose, because its tree is delayed
at its root for scan capture (*OVL block specification*, section 4.5). The
timing views carry the same insertion delays as clock tree path arcs of each
clock pin. The limits of the *OVL block specification*, section 11.2, are
350 ps of insertion from either source pin and 80 ps of skew, and the block
meets both at every corner.

5.4 Generated clock
-------------------

The mode constraints create clk_pix on the output pin of the mux's final
AND-OR cell, ``u_clock_mux.u_pix_root/Y``, as a combinational generated clock
of clk_hi in mode hi and of clk_vid in mode lo. Its latency is traced through
the cell's clock input only, never through the enable flops. In mode shift no
generated clock is made, and clk_scan propagates through the same cell and
through the ring's root cell, ``u_clock_mux.u_ring_root``. The chip's
constraints of the block must create clk_pix in the same way. The crossings
between clk_pix and clk_ring are bounded by ``set_max_delay`` inside the
block and need nothing at the chip.

5.5 Constraints by grade
------------------------

The chip times the block with the constraints of its mode and grade, listed
below. They are the files of section 2, written with the grade's period in
place. clk_hi is a clock of every mode, because it clocks the hi side of the
glitch-free mux, and its period also bounds the handover between the two
sides. The lo and shift files of the two grades therefore differ in that
period alone.

===== ============ ============================== ==============================
Mode  clk_pix      1.06 GHz grade                 1.188 GHz grade
===== ============ ============================== ==============================
hi    from clk_hi  ``ovl_hi_943.sdc``, 0.943 ns   ``ovl_hi_841.sdc``, 0.841 ns
lo    from clk_vid ``ovl_lo_943.sdc``, 1.683 ns   ``ovl_lo_841.sdc``, 1.683 ns
shift clk_scan     ``ovl_shift_943.sdc``, 10.0 ns ``ovl_shift_841.sdc``, 10.0 ns
===== ============ ============================== ==============================

The constraint files of the repository, from which these are written, take
the period of clk_hi from ``HI_PERIOD_PS``, 943 for the 1.06 GHz grade and
841 for the 1.188 GHz grade, and stop with an error when it is unset or has
any other value. The same holds for ``constraints/ovl_capture.sdc`` of
section 7.

6 Resets and start-up
=====================

6.1 Reset pins
--------------

There are two reset pins, both active low and asynchronous. Each is
synchronized inside the block, so both assertion and release are
synchronous to the domain's clock. The clock must run during a reset, and a
reset must last at least one period of its domain's clock.

========== ========= ============================================================
Pin        Domain    Resets
========== ========= ============================================================
rst_pix_n  clk_pix   pipeline, active copies, cursor write staging, deselected
                     side of the clock mux
rst_ring_n clk_ring  ring node, ring-side copies, curve address registers,
                     FRAME_COUNT, both halves of the curve FIFO and handshake
========== ========= ============================================================

Each domain can be reset while the other runs on. The effect of a reset of
one domain alone on every part of the block is given in the *OVL block
specification*, section 5.3, and at the ports in the *OVL interface
specification*, section 10.

6.2 Start-up
------------

The two resets may be released in either order. The sequence below is the
one that the switching simulation uses.

1. Start clk_ring and the source that clk_sel selects, with scan_mode and
   scan_en at 0. The other source may still be stopped.
2. Hold rst_pix_n and rst_ring_n low for at least one period of their clocks.
   clk_sel must stay still while rst_pix_n is low.
3. Release rst_ring_n, then rst_pix_n. As the pixel reset ends, one
   frame-start copy runs and loads the reset values, so the output stays 0,
   and FRAME_COUNT advances to 1.
4. Write the curves over the ring into the hidden banks and the settings,
   then set out_enable and the bank selects in CTRL. They become active at the
   next frame start.

out_enable resets to 0, so the east stream carries 0 from power-up until
software has set it (*OVL interface specification*, section 6). Curve writes
are refused while STATUS bit 0 shows the pixel domain in reset. The software
rules that the chip's driver must follow are given in the *OVL interface
specification*, section 4.3 for the ring master, section 7.1 for curve
loading and section 11 for writes that meet a copy or a reset.

7 Scan
======

Every functional flop is a scan flop, except the 30 flops of the clock mux.
The write_refused bit of revision 2 is an ordinary flop of the ring domain
and is stitched like the others. The 98 spare flops, two in each cluster, are
in no chain, and their inputs are tied low. There are 16 chains, each on one
clock tree, listed below from the chain order of the base layout of run 040.

======== ======== ===================== ================= ======================
Chains   Tree     Flops a chain         scan_in, scan_out Port timing
======== ======== ===================== ================= ======================
0 to 11  clk_pix  686 to 690            bits 0 to 11      against the pixel tree
12 to 15 clk_ring 637 to 638            bits 12 to 15     against the ring tree
======== ======== ===================== ================= ======================

In shift mode (scan_mode and scan_en at 1) clk_scan drives both trees through
the two root cells, at up to 100 MHz. scan_mode also passes both reset pins
around their synchronizers to the flops and holds the mux enables off.
scan_en drives the SE pin of each of the 98 clock gates, so every gated
register and the cursor buffer are clocked while the chains shift. The scan
inputs have an input delay of 40% and the scan outputs an output delay of 45%
of the clk_scan period.

The chain order is written by the flow to ``build/flow/ovl/scan_chains.tsv``.
The chains are stitched by location, so the order belongs to the layout, and
the pattern generator must take the table of the layout that it tests. The
chains of releases 1.2 and 2.0 are not those of release 3.1, and the compact
layout has its own (section 9.5). The table has one row per flop: chain,
clock, position from scan_in, instance and whether the flop holds its bit
inverted. ASAP7's SDFHx1 has only an inverted output, so a chain may invert
between scan_in and scan_out, and the pattern generator must take the
polarity of each position from that file. The scan shift simulation
(``make sim_scan_shift``) shifts a pattern through every chain of the routed
netlist in that order, and it passed on both layouts of run 040, with 10,808
flops in 16 chains. The power in shift is given in section 4.5.

Capture, with scan_mode at 1 and scan_en at 0, is not one of the three modes
that sign-off times. Its constraints are ``constraints/ovl_capture.sdc``. The
flow repairs the hold of the paths between the two trees after the clock tree
and again on the routed layout's extraction, and ``make check-capture`` times
every capture path of the routed layout at SS and FF, with ``HI_PERIOD_PS``
at 841. clk_scan then clocks both trees, so the copies from the ring side to
the pixel side are paths of one clock. The ring tree is delayed at its root
to lag the pixel tree for them (*OVL block specification*, section 4.5). In
capture every clock gate follows its enable, so the pattern generator must
model the gates (listed in the *OVL block specification*, section 4.6) to
know which registers capture. On the base layout of run 040 the worst capture
hold slack was +11.5 ps at SS and +4.1 ps at FF, and the worst capture setup
slack was +161.0 ps at SS.

8 Port budgets and the ring
===========================

8.1 Port budgets
----------------

Every input is registered at the block edge and every output is driven from
a flop through one port buffer. The budgets of every port in every mode are
given in the *OVL interface specification*, section 2.2. Each is a delay
outside the block, set against the clock at the mean arrival of the port
registers, so the chip sees the block's clock latency at the pin (section
5.3) ahead of every budget. The minimum input and output delay is 0 on every
port. Sign-off timed the ports with a BUFx4_ASAP7_75t_L driving each input
and 10 fF on each output.

The budgets of the west and east ports in mode hi scale with the period of
the grade, as given in the next table. Mode lo, the ring ports and mode shift
are the same at both grades.

================================================= ============== ===============
Budget in mode hi                                 1.06 GHz grade 1.188 GHz grade
================================================= ============== ===============
clk_pix period                                    943 ps         841 ps
west input delay, 40%                             377.2 ps       336.4 ps
east output delay, 45%                            424.4 ps       378.5 ps
east output valid after the clk_pix edge, at most 518.6 ps       462.5 ps
================================================= ============== ===============

A west input, for example, must arrive at the pin no later than 377.2 ps
after the clk_pix edge at the port registers in mode hi at 1.06 GHz, and no
later than 336.4 ps at 1.188 GHz. Seen from the clk_hi pin, that edge comes
later by the mean arrival of the port registers, 224.2 ps at SS
(section 5.3). An east output is valid at the pin at most 518.6 ps after the
clk_pix edge at the port registers at 1.06 GHz and 462.5 ps at 1.188 GHz,
which leaves the output formatter 424.4 or 378.5 ps before its own capture
edge.

8.2 The ring
------------

The block is one node of the 32-bit register ring. ring_in comes from the
previous node or the master, and ring_out goes to the next. Each word leaves
ring_out one register stage after ring_in, whether the node changes it or
passes it, as section 4.2 of the *OVL interface specification* gives. A node
is addressed by its hop count, so the two instances are the same and only
their order on the ring tells them apart. Two
instances can be chained directly, ring_out of one to ring_in of the other,
since the 2.5 ns output budget of one and the 2.5 ns input budget of the
other add up to the 5.0 ns period, with the wire and the skew of clk_ring
between the instances taken from both. The packets, the node's behaviour and
the master's rules are given in the *OVL interface specification*,
section 4, and the register map in section 5.

9 Compact block
===============

9.1 Outline and placement
-------------------------

The compact block is the layout of release 3.1 for a chip that asks for the
smallest outline in which the block closes. It is laid out from the
synthesized netlist of the base layout unchanged, so its function, ports,
port budgets, clocks, modes, resets, scan structure and register map are
those of sections 5 to 8, and it reads the same ID, 0x4F564C02. Its
floorplan is given in the *OVL block specification*, section 14. The module
keeps the name ``ovl``, so a chip takes the views of one outline and never
mixes them.

The block is a rectangle of 305.1 x 122.04 um (37,234.4 um2), long side west
to east, 81.7% of the base's area. It is placed in orientation R0 only. The
rules of sections 3.3 to 3.5 hold unchanged. The abstract blocks M1 to M8
over the whole outline, M9 holds only the supply pins, the chip keeps its
cells and rows out of a 2 um band along the west, east and north edges, and
the block's own rows end 2.16 um inside every edge. North of an instance a
channel of at least 10 um must be left for the 109 north pin nets, and the
south edge has no pins.

9.2 Pins
--------

Every signal pin keeps its edge, layer, shape and order from release 1.0
(section 3.2), and only its position along the edge moves with the compact
macro row and logic band. A chip route made to the pins of the base layout
must therefore be moved, but not reordered. The pins are placed by edge as
follows.

====== ====== ================ ==============================================================
Edge   Pins   Layers           Span
====== ====== ================ ==============================================================
west   159    M4 (94), M6 (65) y = 88.5 to 119.5 um, level with the logic band above the
                               SRAM row, scaled from the base's band
east   34     M4 (21), M6 (13) y = 2.2 to 71.1 um, spread over the edge below the cursor
                               buffer
north  109    M5 (66), M7 (43) x = 115.6 to 171.0 um, the base's offsets from the middle
                               of the edge
south  0
====== ====== ================ ==============================================================

The north pins stand 16.18 um west of their base positions, as the middle
of the edge is, so the six pins that feed the glitch-free mux (clk_hi,
clk_sel, clk_vid, scan_mode, clk_scan and rst_pix_n) stand in that order at
x = 153.5 to 154.0 um on M5, above the mux. The layer and shape of every pin
are in the compact block's abstract, and ``flow/pin_table.py`` writes them
as a table from its routed DEF::

    python3 flow/pin_table.py build/flow/ovl_compact/6_final.def pins_compact.tsv "the compact layout"

9.3 Supply pins
---------------

The block's grid keeps the layers, widths, pitches and offsets of section
4.1, with fewer straps over the smaller core. The supply pins are the
block's 38 M9 straps, 19 of each net, each 1.6 um wide. The VSS straps start
at x = 5.36 um and the VDD straps at x = 8.56 um, each repeated every
16.2 um, as in the base, so the gap between a VDD strap and the next VSS
strap is 11.4 um. The VDD straps run from y = 2.15 to 119.89 um and the VSS
straps from y = 2.15 to 120.36 um, because the top M8 strap, a VSS strap at
y = 119.56 um, reaches 0.48 um past the core's north edge. The last VDD strap
ends 3.34 um inside the east edge. The block's M8 straps, 7 of VDD and 8 of
VSS, run from x = 4.62 to 301.76 um (VDD) and from x = 3.89 to 298.56 um
(VSS).

The chip joins the block on M9 only, as section 4.2 gives. Its M9 straps
must run onto all 38 of the block's M9 straps, at a pitch of 16.2 um or a
divisor of it, and its M8 straps stop at the block edge. A chip M9 grid that
serves the base block serves the compact block at the same x origin.

9.4 IR drop
-----------

The static IR drop limit is 3% of the supply on each rail, 21 mV, shared
between the block and the chip's grid as section 4.3 gives, with the same
macro powers at each grade. The block's own drop, fed at its M9 pins, was
measured by the two whole sign-offs of the compact layout (run 040) and is
given in the next table as drop and share of 0.70 V.

================================= ================= =================
Item                              1.06 GHz grade    1.188 GHz grade
================================= ================= =================
limit on each rail                21.0 mV, 3.00%    21.0 mV, 3.00%
block grid, VDD                   4.42 mV, 0.63%    4.96 mV, 0.71%
block grid, VSS                   5.81 mV, 0.83%    6.51 mV, 0.93%
left to the chip's grid and bumps 15.19 mV, 2.17%   14.49 mV, 2.07%
================================= ================= =================

The worst point on VSS is a clock tree buffer at the head of the pin channel
between ``u_p1_eotf_g`` and ``u_p1_eotf_b``, at (147.5, 88.0) um, and on VDD
a leaf clock buffer at the north edge of the logic band above
``u_p0_eotf_g``, at (37.6, 119.1) um. The base block's own drop is 0.80% at
the 1.06 GHz grade and 0.90% at the 1.188 GHz grade, so the compact block
leaves the chip slightly less.

9.5 Views
---------

The compact block has the same set of views as the base (section 2), built
by ``make OUTLINE=compact views`` from its routed database into
``build/flow/ovl_compact/views/``, with the same file names: ``ovl.gds``,
``ovl.lef``, ``ovl.v``, ``ovl_rcx_patterns.spef``, 18 timing views from
``ovl_hi_SS_943.lib`` to ``ovl_shift_FF_841.lib`` and six constraint files
from ``ovl_hi_943.sdc`` to ``ovl_shift_841.sdc``. The routed database is
``build/flow/ovl_compact/6_final.odb``, with ``6_final.def`` beside it, and
the scan chain order is ``build/flow/ovl_compact/scan_chains.tsv``. The
chains are stitched by location, so the pattern generator must take the
compact block's own table. The block's insertion delays and the arrival of
the clocks at its port registers belong to its own tree and are carried by
its own timing views, not by the figures of section 5.3. Its own figures
are given in section 9.6.

The compact layout is signed off by two configurations, ``ovl_compact`` with
clk_hi at 0.943 ns and ``ovl_compact_1188`` at 0.841 ns, whose limits equal
those of the base's configurations of the same grade but for the die area
goal, 37,234 to 37,235 um2.

9.6 Differences from the base
-----------------------------

The compact block differs from the base block in the items below, taken from
the layouts of run 040. Everything else is the same: the RTL, the synthesized
netlist and its function, the ports and their budgets, the constraints of
every mode, the number of scan chains, the 98 clock gates, the macro
orientations, the 12 um pin channels, the layers, widths, pitches and
offsets of the power grid, and the IR drop limit with its macro powers.

=============================== ===================================== =====================================
Item                            Base                                  Compact
=============================== ===================================== =====================================
outline                         337.5 x 135.0 um, 45,562.5 um2        305.1 x 122.04 um, 37,234.4 um2
core                            484 rows of 6,170 sites               436 rows of 5,570 sites
area for global placement       23,271 um2                            15,139 um2
placement density               0.60                                  0.78
gaps between back-to-back SRAMs 22.38 um                              14.28 um
cursor buffer                   x = 302.08 to 335.33 um,              x = 269.68 to 302.93 um,
                                y = 86.02 to 132.82 um                y = 73.06 to 119.86 um
logic band above the SRAM row   44.68 um, y = 88.16 to 132.84 um      31.72 um, y = 88.16 to 119.88 um
clock root row                  y = 110.43 um, 24.6 um below the      y = 103.95 um, 18.1 um below the
                                clock pins                            clock pins
signal pins                     release 1.0's places                  release 1.0's edges, layers and order
west pin span                   y = 88.6 to 132.3 um                  y = 88.5 to 119.5 um
east pin span                   y = 56.8 to 84.0 um                   y = 2.2 to 71.1 um
north pin span                  x = 131.8 to 187.2 um                 x = 115.6 to 171.0 um
glitch-free mux pins            x = 169.7 to 170.2 um                 x = 153.5 to 154.0 um
M9 supply straps                42, 21 of each net,                   38, 19 of each net, VDD to
                                y = 2.15 to 132.85 um                 y = 119.89 um, VSS to 120.36 um
M8 straps                       8 of each net                         7 of VDD, 8 of VSS
tap and end cap cells           1,071 and 6,072                       723 and 5,976
spare clusters                  49, 1,029 cells, 98 spare flops       41, 861 cells, 82 spare flops
flops a chain, 0 to 11          686 to 690                            686 to 689
flops a chain, 12 to 15         637 to 638                            636 to 638
sign-off configurations         ``ovl``, ``ovl_1188``                 ``ovl_compact``, ``ovl_compact_1188``
die area goal                   45,562 to 45,563 um2                  37,234 to 37,235 um2
views and routed database       ``build/flow/ovl/``                   ``build/flow/ovl_compact/``
=============================== ===================================== =====================================

The clock figures of the compact block were measured as in section 5.3 and
are given in the next table. The check measured mode lo at every corner as
well, with the same skews and with arrivals from clk_vid 0.2 to 0.3 ps below
those from clk_hi.

==================================== ======== ======== ======== =================================
Figure                               SS       TT       FF       Source
==================================== ======== ======== ======== =================================
clk_hi to clk_pix root (mux output)  68.5 ps  51.2 ps  41.7 ps  check-clocks, hi, run 040
clk_hi to any clk_pix sink, longest  258.2 ps 195.4 ps 162.0 ps check-clocks, hi, run 040
clk_pix skew over every sink         41.3 ps  31.0 ps  26.1 ps  check-clocks, hi, run 040
clk_pix skew over the gated sinks    37.8 ps  29.9 ps  25.8 ps  check-clocks, hi, run 040
clk_pix skew over the ungated sinks  41.3 ps  29.5 ps  23.6 ps  check-clocks, hi, run 040
clk_hi to the port registers, mean   230.9 ps 177.0 ps 148.3 ps sign-off, run 040
clk_vid to the port registers, mean  230.4 ps 176.5 ps 147.9 ps sign-off, run 040
clk_ring to its port registers, mean 268.4 ps 208.2 ps 176.7 ps sign-off, run 040
clk_scan to the port registers, mean 234.6 ps 180.3 ps 151.5 ps sign-off, run 040
==================================== ======== ======== ======== =================================

Sign-off's own skew figure for the compact block is 60.5 ps, and it puts the
clk_pix port registers within 19.2 ps of their mean at every corner. The
project's check measured its own 186 port registers within 20.8 ps of their
mean of 246.3 ps at SS in hi.

The power of the compact block in mode hi is given in section 1. In the
other modes it was measured as in section 4.4 and is given in the next table,
with the macro settings of each grade's limits included in the totals.

================== ========= ========= ========= =================================
Item               Grade     Total     Logic     Source
================== ========= ========= ========= =================================
mode lo, streaming 1.06 GHz  37.16 mW  15.78 mW  ``make power-lo``, run 040
mode lo, streaming 1.188 GHz 38.18 mW  15.79 mW  ``make power-lo``, run 040
mode hi, no pixels 1.06 GHz  35.88 mW  3.55 mW   ``make power-idle``, run 040
mode hi, no pixels 1.188 GHz 40.40 mW  3.94 mW   ``make power-idle``, run 040
mode lo, no pixels 1.06 GHz  23.21 mW  2.17 mW   ``make power-idle``, run 040
mode lo, no pixels 1.188 GHz 24.24 mW  2.17 mW   ``make power-idle``, run 040
scan shift         both      10.20 mW  6.20 mW   ``make power-shift``, run 040
================== ========= ========= ========= =================================

The compact block holds 41 spare clusters: 12 in the four gaps between
back-to-back SRAMs, three east of the ninth curve SRAM, three below the
cursor buffer, seven along the logic band and 16 at half pitch over the ring
node. Every point of its standard-cell area outside the pin channels lies
within 20.4 um of a cluster, against 20.8 um in the base (run 040). The grid
is given in the *OVL block specification*, section 14.6.
