.. ============================================================================
.. integration.rst  Integration notes for the chip
.. ============================================================================

=====================
OVL integration notes
=====================

1 Design
========

The block ``ovl`` is the overlay blender with hardware cursor of one display
pipe, hardened as one flat ASAP7 partition of 337.5 x 135.0 um. The chip
places it twice, once for each pipe, and both instances are the same layout.
The function, pipeline and clocking are given in the *OVL block
specification*, and every port, register and software rule in the *OVL
interface specification*. These notes give what the chip needs to place,
supply, clock, reset, test and time the block.

The chip receives the layout of ECO 1, revision 2 of the block, which reads
ID 0x4F564C02 and has STATUS bit 3 (write_refused). It is the base layout of
release 1.2 with a change in the metal and via layers alone: every cell,
fill included, every pin and the outline are the base's, and so are V7, M8,
V8 and M9. M1 to M7 and V1 to V6 change. The base, revision 1, reads ID
0x4F564C01 and is built from the same commit, but it is not handed off.
Software tells the two apart by the ID (*OVL interface specification*,
section 1).

The figures below come from release 1.2. Run 021 of ``runs/runs.csv`` is the
whole sign-off run of the ECO layout, and the project's own checks on the
same layout are cited as the run 021 layout. Run 021 ended with the following
line::

    SIGNOFF PASS ovl_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.2 is therefore signed off in modes hi, lo and shift on one layout,
and so is its base (run 020). The goals check of run 021 measured 27.086 mW
of logic power against the goal of at most 28.0 mW, and 60.026 mW in all
against at most 62.0 mW. These are the two power goals of the *OVL block
specification*, section 10. The project's own checks also passed on the run
021 layout:

- clock skew and insertion delay in hi and lo at every corner
- scan capture timing at SS and FF
- cell count, SLVT share, spare cells, floorplan and scan chains
- the nine timing views
- power in lo and with no pixels
- the scan shift simulation, with the ECO layout's own chain table
- the switching simulation on the patched RTL

The four-state reset, gated reset, cursor copy and latency simulations run on
the RTL alone, and they passed on the release 1.1 RTL, which the base keeps.

Figures that rest on the SRAMs' typical-only Liberty views are estimates and
are marked so.

2 Views
=======

The views are built by ``make eco-views`` from the routed database of the ECO
layout and land in ``build/eco/flow/views/``. They are listed in the next
table. The views of the run 021 layout were built and passed
``make check-views`` in all nine modes and corners.

=========== ============================================== ============================================
View        File                                           Content
=========== ============================================== ============================================
GDS         ``ovl.gds``                                    merged layout with the cells and SRAM macros
Abstract    ``ovl.lef``                                    outline, pins, supply straps and blockages
Timing      ``ovl_MODE_CORNER.lib``, nine files,           timing model of one mode at one corner
            from ``ovl_hi_SS.lib`` to ``ovl_shift_FF.lib``
Parasitics  ``ovl_SS.spef``, ``ovl_TT.spef``,              extraction of the routed block, one for each
            ``ovl_FF.spef``                                corner
Netlist     ``ovl.v``                                      routed netlist with clock tree and scan,
                                                           without fill and tap cells
Constraints ``ovl_hi.sdc``, ``ovl_lo.sdc``,                the block's constraints of each mode, as
            ``ovl_shift.sdc``                              written after the clock tree was built
=========== ============================================== ============================================

The routed database is ``build/eco/flow/6_final.odb``, in the format of the
layout tool named in ``tools/README.rst``, and ``6_final.def`` holds the same
layout for other tools. The scan chain order is ``build/eco/flow/scan_chains.tsv``
(section 7). The spares that the ECO used and the nets that it rerouted are
listed in ``spares_used.tsv`` and ``touched_nets.txt`` beside them.

The corners are those of the ASAP7 libraries, given below.

====== ========= ============ =====================================
Corner Supply    Temperature  Use
====== ========= ============ =====================================
SS     0.63 V    100 C        setup and hold
TT     0.70 V    25 C         power, clock slew, typical timing
FF     0.77 V    0 C          hold
====== ========= ============ =====================================

The kit extracts with one set of rules, so the three SPEF files hold the same
parasitics. Each mode has its own timing views, because its case analysis
decides the clock pin that the port arcs refer to: clk_hi in hi, clk_vid in
lo and clk_scan in shift. Each timing view was written in a session that had
only its own corner loaded, and without the port driving cells, so that no
arc carries a driver's delay or another corner's clock-to-output. The views
carry the block's 5% OCV derate and the 10% derate that stands in for the
SRAMs' missing corners. The SRAMs have a typical Liberty view only. Every arc
of the timing views that passes through an SRAM, and the power and IR drop
figures of section 4, therefore rest on that view and are estimates.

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
signal pins and both supply pins of the routed layout of run 018 agree with
those of release 1.0 in layer, shape and position. Sign-off's frozen check
of run 021 found the pins of the ECO layout equal to those of the base of
release 1.2, which takes them from the same table. A chip route made to the
pins of release 1.0 therefore serves release 1.2 unchanged. Each pin is a
shape at the block edge, 24 nm wide on M4 and M5 and 32 nm wide on M6 and M7,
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
shared between the block and the chip's grid, because their drops add.
Sign-off measured the block's own drop with every M9 strap fed at its pins.

=================================== ======== =======================
Item                                mV       Share of 0.70 V
=================================== ======== =======================
limit on each rail                  21.0     3.00%
block grid, worst rail (run 021)    8.7      1.25%
left to the chip's grid and bumps   12.3     1.75%
=================================== ======== =======================

The block figure takes each curve SRAM at 3.5 mW and the cursor buffer at
its Liberty power in the window plus 0.87 mW, about 1.4 mW, all at 1.06 GHz
over the streaming window of the hi workload. The worst point is on VSS at a
clock buffer at the top edge of the SRAM row below the clock root (x = 163.1
um, y = 77.8 um). These macro powers are estimates (section 2).

4.4 Power by mode
-----------------

Sign-off measures power in mode hi, at the TT corner, over the streaming part
of the testbench's sustained workload (16,030 to 19,010 ns, frames two and
three with the frame-start copy between them). The project's own measurement
(``make power-lo``, ``make power-idle``) simulates the routed netlist over the
same two frames in lo, found by their frame markers, and with no pixels
(planes, cursor and output disabled, every input still, clocks running), and
reports power at TT with the routed parasitics. Its hi figure for release 1.0
lay 0.7% above sign-off's (run 014). The figures are listed below, in mW,
with the macro settings of the limits included in the totals.

=============================== ========= ========= ===========================
Item                            Total     Logic     Source
=============================== ========= ========= ===========================
mode hi, streaming              60.0      27.1      sign-off, run 021
mode lo, streaming              37.0      15.6      own, run 021 layout
mode hi, no pixels              35.8      3.5       own, run 021 layout
mode lo, no pixels              23.2      2.1       own, run 021 layout
scan shift                                          not measured
=============================== ========= ========= ===========================

Logic is the total less the ten SRAMs with their settings. In hi streaming,
the SRAMs account for 32.9 mW, 27.6 mW from their Liberty views and 5.4 mW
added by the limits for the IR analysis. The nine curve SRAMs are clocked at
every edge and draw about 27 mW from their Liberty views even with no pixels,
which is most of the idle power. Leakage is 1.4 mW, 1.3 mW of it in the SRAMs.
Release 1.0's 48.3 mW was the average over the whole workload run, most of
which waits for ring writes with no pixels in the pipeline. Over the
streaming window release 1.0 drew 67.5 mW. Every figure through the SRAMs
is an estimate (section 2).

5 Clocks and modes
==================

5.1 Clock pins
--------------

The block takes four clocks, listed below. clk_pix is made inside the block
and never appears at a pin.

========= ========== ========== ============================================
Pin       Frequency  Period     Use
========= ========== ========== ============================================
clk_hi    1.06 GHz   0.943 ns   clk_pix in mode hi, display PLL
clk_vid   594 MHz    1.683 ns   clk_pix in mode lo, video PLL
clk_ring  200 MHz    5.0 ns     ring node, ring-side copies, curve assembly
clk_scan  100 MHz    10.0 ns    both trees while scan_mode is 1
========= ========== ========== ============================================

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

clk_sel may change during operation. It is synchronized on each side of the
glitch-free mux, so the chip needs no synchronizer of its own. The chip must
keep two rules.

- Both clk_hi and clk_vid must run while clk_sel changes and until the switch
  has completed.
- clk_sel must not change while rst_pix_n is low.

A switch takes two falling edges of the old source to stop it and then two
falling edges of the new source to start it, plus up to one period of each
to synchronize clk_sel. clk_pix has no edge in between and no phase shorter
than 471.5 ps. In the switching simulation (``make sim_switching``) the
longest pause of clk_pix in a switch was 3.96 ns, and the shortest high and
low phases were 471.5 ps. The pipeline keeps its state and its latency of 32
clocks across a switch. The output is exact from the next frame start, as
section 9 of the *OVL interface specification* gives.

5.3 Latency and skew
--------------------

The chip balances its clock trees against the block's insertion delay at
the pins. The figures below were measured on the routed block. The mean
arrival is that at the port registers, against which the port budgets are
timed. The gated sinks are those behind the nine clk_pix gates.

======================================= ======== ======== ======== ================================
Figure                                  SS       TT       FF       Source
======================================= ======== ======== ======== ================================
clk_hi to clk_pix root (mux output)     54.2 ps  41.2 ps  34.1 ps  check-clocks, run 021 layout
clk_hi to the port registers, mean      230.7 ps 180.6 ps 154.0 ps check-clocks, run 021 layout
clk_hi to any clk_pix sink, longest     246.8 ps 196.7 ps 170.6 ps check-clocks, run 021 layout
clk_pix skew over every sink, hi and lo 48.1 ps  43.4 ps  41.6 ps  check-clocks, run 021 layout
clk_pix skew over the gated sinks       32.0 ps  23.6 ps  21.7 ps  check-clocks, run 021 layout
clk_pix skew over the ungated sinks     48.1 ps  43.4 ps  41.6 ps  check-clocks, run 021 layout
clk_vid to the port registers, mean     229.3 ps 179.5 ps 153.0 ps check-clocks, run 021 layout
clk_ring to its port registers, mean    247.2 ps 191.3 ps 161.8 ps sign-off, run 021
clk_scan to the port registers, mean    223.9 ps 172.8 ps 145.6 ps sign-off, run 021
======================================= ======== ======== ======== ================================

clk_ring arrives later than clk_pix on purpose, because its tree is delayed
at its root for scan capture (*OVL block specification*, section 4.5). The
timing views carry the same insertion delays as clock tree path arcs of each
clock pin. The limits of the *OVL block specification*, section 11.2,
are 350 ps of insertion from either source pin and 80 ps of skew.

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

Every functional flop is a scan flop, except the four falling-edge flops of
the clock mux. The 91 spare flops that ECO 1 left unused are in no chain,
and their inputs are tied low. There are 16 chains, each on one clock tree, listed below from
the chain order of the routed layout of run 021.

========= ========= =============== ==================== =========================
Chains    Tree      Flops a chain   scan_in, scan_out    Port timing
========= ========= =============== ==================== =========================
0 to 11   clk_pix   679 to 682      bits 0 to 11         against the pixel tree
12 to 15  clk_ring  635 to 637      bits 12 to 15        against the ring tree
========= ========= =============== ==================== =========================

In shift mode (scan_mode and scan_en at 1) clk_scan drives both trees through
the two root cells, at up to 100 MHz. scan_mode also passes both reset pins
around their synchronizers to the flops and holds the mux enables off.
scan_en drives the SE pin of each of the 98 clock gates, so every gated
register and the cursor buffer are clocked while the chains shift. The scan
inputs have an input delay of 40% and the scan outputs an output delay of 45%
of the clk_scan period.

The chain order of the base is written by the flow to
``build/flow/ovl/scan_chains.tsv``, and that of the ECO layout by the ECO's
script to ``build/eco/flow/scan_chains.tsv``. The ECO's spare flop stands in
chain 13, which it lengthens by one flop and one inversion, so the pattern
generator must take the table of the layout that it tests. Each table has
one row per flop: chain, clock, position from scan_in, instance and
whether the flop holds its bit inverted. ASAP7's SDFHx1 has only an inverted
output, so a chain may invert between scan_in and scan_out, and the pattern
generator must take the polarity of each position from that file. The scan
shift simulation (``make sim_scan_shift``) shifts a pattern through every
chain of the routed netlist in that order, and it passed on the run 021
layout.

Capture, with scan_mode at 1 and scan_en at 0, is not one of the three modes
that sign-off times. Its constraints are ``constraints/ovl_capture.sdc``, the
flow repairs its hold after the clock tree, and ``make check-capture`` times
the routed layout in capture at SS and FF. clk_scan then clocks both trees,
so the copies from the ring side to the pixel side are paths of one clock.
The ring tree is delayed at its root to lag the pixel tree for them
(*OVL block specification*, section 4.5). In capture every clock gate follows
its enable, so the pattern generator must model the gates (listed in the *OVL
block specification*, section 4.6) to know which registers capture.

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

A west input, for example, must arrive at the pin no later than 377 ps after
the clk_pix edge at the port registers in mode hi, which is 377 + 240 =
617 ps after the clk_hi edge at its pin at SS (section 5.3). An east output
is valid at the pin at most 943 - 424 = 519 ps after the clk_pix edge at the
port registers, which leaves the output formatter 424 ps before its own
capture edge.

8.2 The ring
------------

The block is one node of the 32-bit register ring. ring_in comes from the
previous node or the master, and ring_out goes to the next. Each word leaves
ring_out two ring clocks after it entered ring_in, whether the node changes
it or passes it. A node is addressed by its hop count, so the two instances
are the same and only their order on the ring tells them apart. Two
instances can be chained directly, ring_out of one to ring_in of the other,
since the 2.5 ns output budget of one and the 2.5 ns input budget of the
other add up to the 5.0 ns period, with the wire and the skew of clk_ring
between the instances taken from both. The packets, the node's behaviour and
the master's rules are given in the *OVL interface specification*,
section 4, and the register map in section 5.
