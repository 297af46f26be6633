.. ============================================================================
.. 036_base_skew_trace.rst  Pixel clock skew of release 2.1 traced to its cause
.. ============================================================================

=====================================================================
Run 036: pixel clock skew of release 2.1 traced to its cause
=====================================================================

1 Purpose
=========

``make check-clocks`` measured 72.0 ps of clk_pix skew over every sink at
SS in hi on the release 2.1 layout (run 033), against 62.9 ps on the release
2.0 layout (run 028). The layout has 894 clock buffers against 882, and
6.5 ps more insertion delay. This record traces the rise on the stage
databases of both runs and in four trials. Every trial ran the
layout scripts of commit a78c39f on 4 threads from the database named
below. The arrivals per sink were read with the clock check's own method
(6_final.def with 6_final.spef, SS libraries, derates off) and match its
figures to 0.1 ps.

2 Earliest and latest sinks
===========================

Both layouts have their earliest sink at an SRAM clock pin and their
latest at a settings register behind ``u_settings.u_plane1_copy_clock_gate``.
Neither is a ring tree sink, which the check leaves out, nor a port
register::

    run 028  PASS  hi_ss_skew  62.9 ps over 8205 sinks, earliest 198.7 ps at u_p0_eotf_g.u_macro/clk (limit 80 ps)
             PASS  hi_ss_insertion  261.6 ps from clk_hi to u_settings.csc_coef[235]$_SDFF_PP0_/CLK (limit 350 ps)
    run 033  PASS  hi_ss_skew  72.0 ps over 8269 sinks, earliest 196.1 ps at u_cursor_buffer.u_macro/clk (limit 80 ps)
             PASS  hi_ss_insertion  268.1 ps from clk_hi to u_settings.csc_coef[220]$_SDFF_PP1_/CLK (limit 350 ps)

The skew over every sink is the lead of the earliest SRAM clock pin over the
mean sink arrival plus the lag of the latest register behind that mean. The
figures of both runs at SS in hi are set out below.

==============================================  ==============  ==============
Figure (ps, SS, hi)                             Run 028         Run 033
==============================================  ==============  ==============
skew over every sink                            62.9            72.0
earliest sink                                   198.7           196.1
mean sink arrival                               245.7           247.2
latest sink                                     261.6           268.1
lead of the earliest SRAM over the mean         47.0            51.1
lag of the latest register behind the mean      15.9            20.9
register arrivals, SRAMs apart                  230.4 to 261.6  228.5 to 268.1
SRAM clock pins                                 198.7 to 226.5  196.1 to 231.1
plane 1 copy gate sinks (722), mean             254.9           261.7
gain registers (32 and 96)                      239.6 to 248.2  236.7 to 243.0
root cell output                                47.2            51.2
repeaters from the root to the sinks            357             404
skew at TT and FF                               45.6 and 38.4   57.1 and 50.6
==============================================  ==============  ==============

The earliest SRAM of run 028 took its tap at depth 3 with one leaf buffer
and no delay buffer, and led the mean register arrival by 48.1 ps at the
tree stage's estimate. The cursor buffer of run 033, whose tap stands at
depth 2 through its own gate, led by 49.2 ps there, just inside the 50 ps
at which the tree stage adds a delay buffer, and by 51.1 ps once routed.

The lag comes from the nets that carry the SRAM taps. The tree stage hangs
each SRAM's leaf buffer beside the macro on a tree net at depth 3 (2 for the
cursor buffer), after the tree builder has balanced that net, so the wire
to each macro loads every sink below it. Run 033's tree has only two nets
at depth 3, ``clknet_leaf_2`` and ``clknet_leaf_3``. All nine curve SRAM
taps land on them, about 595 um of wire by Manhattan distance, and the
cursor buffer's tap on the parent of ``clknet_leaf_3``. Those two nets also
clock the plane 1 copy, curve write data and output copy gates. The 2,246
sinks below both tapped nets of the east branch arrive at 255.6 ps on
average, against 243.8 ps for the 5,793 sinks with no tap above them. In
run 028 the 863 sinks below the tapped net of the plane 1 copy gate arrived
at 252.4 ps, against 244.8 ps for the 5,875 untapped ones.

3 Clock buffers
===============

The 12 clock buffers are a balance of two larger changes. The pixel tree
gained 47 repeaters and the ring tree lost 35, as the tree stage's log and
the final DEF count them.

==================================  =======  =======
Clock buffers                       Run 028  Run 033
==================================  =======  =======
pixel tree, tree builder                343      388
SRAM leaf buffers                        10       10
SRAM delay buffers                        4        6
ring tree, tree builder                 519      483
ring tree delay buffers                   3        4
source pin buffers                        3        3
all                                     882      894
==================================  =======  =======

In the pixel tree the builder made 318 leaf buffers against 270, and its
most common leaf drove 23 sinks, where run 028's drove 36. The 47
repeaters split by the gate above them as follows.

================================================  =======  =======
Pixel tree repeaters by the gate above them       Run 028  Run 033
================================================  =======  =======
none (trunk and ungated leaves)                        72       96
u_plane1_clock_gate                                    69      104
u_plane0_clock_gate                                    71       74
u_cursor.u_write_clock_gate                            25       28
u_settings.u_output_copy_clock_gate                     7        9
u_cursor_clock_gate                                    18       18
u_curve_write.u_write_data_clock_gate                  14        8
u_settings.u_plane0_copy_clock_gate                    39       28
u_settings.u_plane1_copy_clock_gate                    28       23
SRAM leaf and delay buffers                            14       16
all                                                   357      404
================================================  =======  =======

The root cell output is 4.0 ps later because the builder's BUFx24 root
buffer stayed in run 033, where run 028's tree repair had resized it to
BUFx8. That buffer's output is 3.0 ps earlier in run 033 (77.2 against
80.2 ps), so the root change does not reach the sinks.

4 Stage by stage
================

The skew and the latest sink were read at each stage, on placement
estimates up to the tree stage's end and on the extraction after routing.

=====================  ===============  ===============
Stage                  Run 028          Run 033
=====================  ===============  ===============
4_1_tree, estimate     107.9 / 282.4    106.9 / 296.7
4_2_tree_timed         73.1 / 285.8     73.3 / 294.9
4_cts                  71.9 / 285.6     73.4 / 295.1
5_route, extraction    63.1 / 261.8     72.2 / 268.3
6_final, extraction    62.9 / 261.6     72.0 / 268.1
=====================  ===============  ===============

Each entry is the skew over every sink and the latest arrival, in ps. From
4_cts to 6_final no clock buffer or gate of either layout was added,
removed, resized or moved, and no hold buffer stands on a clock net. The
routed hold repairs (5_3_eco, 5_4_eco_capture), the Vt stage and detailed
placement after routing moved the skew by 0.2 ps at most. The check read
the final DEF and SPEF of each run with the same script, which did not
change between the two releases.

5 Cause
=======

The rise is a different draw of the tree builder, not the effect of one
change. The builder's tree changes as a whole when a few hundred cells move
by a micron, and run 033's tree came out 8 to 10 ps above three others. No
flow script changed the tree, no stage after the tree changed it, and the
64 new registers did not raise the skew.

- The tree stage of commit a78c39f on run 028's placed database gave run
  028's 4_1_tree and 4_2_tree_timed DEFs to the byte, and on run 033's
  gave run 033's 4_1_tree and 4_cts DEFs. Between the releases the tree
  stage's script changed only in its hold repair, which follows the tree.
- The placement setup repair of run 033 acts after global placement. It
  changed two full adders to SLVT and swapped the pins of one cell, and
  nothing else. Trial A ran run 033's netlist from its power grid
  database without that repair. Global placement was identical, but
  detailed placement then put 712 cells differently (417 moved by at most
  1.03 um, 136 of them registers), and the builder made another tree.
- Trial B ran run 028's netlist through the whole flow of commit a78c39f.
  Global placement was run 028's, the repair changed eight cells (five
  to a larger drive, three in Vt) and swapped one pin, detailed placement
  put 1,965 cells differently, and the builder made another tree.
- Trial C took run 033's placed database with the two adders back at LVT
  and built the tree again. The tree was run 033's, cell for cell, so the
  builder follows the cells' positions, not their Vt.
- The 96 gain registers of run 033 arrive at 236.7 to 243.0 ps, in the
  middle of the spread, under the plane gates, whose sinks came 2 to 5 ps
  earlier than in run 028.

The four layouts below differ only by the netlist and by that repair. Their
trees hold from 295 to 404 repeaters, and only run 033 stands apart in skew.
The repair alone (trial B) and the new netlist alone (trial A) each left
the skew at run 028's level.

=========  ===========  ==========  =======  ==============  =========  =========
Layout     Netlist      Placement   Skew SS  Skew TT and FF  Insertion  Repeaters
                        repair
=========  ===========  ==========  =======  ==============  =========  =========
run 028    release 2.0  none           62.9  45.6 and 38.4       261.6        357
trial B    release 2.0  yes            62.4  49.5 and 43.5       265.4        403
trial A    release 2.1  none           63.9  46.0 and 42.3       254.7        295
run 033    release 2.1  yes            72.0  57.1 and 50.6       268.1        404
=========  ===========  ==========  =======  ==============  =========  =========

In all four the earliest sink is an SRAM clock pin 45.7 to 51.1 ps ahead of
the mean, and the latest register lags the mean by 15.9 to 20.9 ps. Run 033
takes the top of both ranges, as section 2 shows.

6 Trial on the SRAM taps
========================

Trial D moved each SRAM's leaf buffer from beside the macro to beside the
driver of its tap net, so that the tap net carries one buffer input and the
wire to the macro hangs on the SRAM's own net. On run 033's placed database
the latest register came 7.1 ps earlier, but the SRAM arrivals no longer
followed the tree stage's estimate, and the skew rose::

    trial D  PASS  hi_ss_skew  78.9 ps over 8269 sinks, earliest 182.1 ps at u_p0_eotf_b.u_macro/clk (limit 80 ps)
             PASS  hi_ss_insertion  261.0 ps from clk_hi to u_settings.gamut_coef[253]$_SDFF_PP0_/CLK (limit 350 ps)

``u_p0_eotf_g.u_macro/clk`` was estimated at 267.7 ps and routed at
204.1 ps. The tap rule therefore stays as it is, and no script change is
proposed. No fault was found in the tree stage's script or the settings,
and any change to the tree stage would move the base layout.

7 Not checked
=============

Sign-off's clock skew, 48.5 ps in run 028 and 43.2 ps in run 033, was not
traced. It leaves the SRAM clock pins out, and the spread of the registers
alone by the method above rose from 31.2 to 39.6 ps. Only mode hi was
traced, and no trial was signed off. Four layouts do not bound the spread
of the skew from one tree to the next, and the compact outline builds its
tree with the same scripts.
