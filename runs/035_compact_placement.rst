.. ============================================================================
.. 035_compact_placement.rst  Compact outline judged at placement
.. ============================================================================

=====================================================================
Run 035: the compact outline at placement and on global routes
=====================================================================

1 Purpose
=========

The compact outline (305.1 x 122.04 um, specification section 14) was
placed and routed globally before any later stage ran, in nine trial
layouts (A to H3). Each trial was built by ``make OUTLINE=compact place
review`` from release 2.1's synthesized netlist, on 4 to 6 threads. The
review stage (``flow/review.tcl``) times the placed layout at SS in hi at
841 ps with scan flops, clock gates, OCV derates and the 28 ps setup
uncertainty, routes it globally with the routing stage's settings, reports
the overflow left after the router's iterations and the congestion map,
and times the layout again on the global routes. The base layout (run 033)
through the same stage gives the reference line.

2 Trials
========

The trials changed the placement density, the global placement's stopping
overflow, the routing capacity that global placement sees, the pins and
the spare grid, never the outline, the RTL or the function.

=====  =============================================  ========  ========  ========  =========  ========
Trial  Change                                         Placed    Global    Overflow  Global     Spare
                                                      WNS (ps)  routes    (tracks)  route      clusters
                                                                WNS (ps)            demand
=====  =============================================  ========  ========  ========  =========  ========
base   run 033, density 0.60                             -20.4     -16.3         0    775,179        49
A      density 0.70, pins placed afresh                  -41.2     -64.0        18    805,082        23
B      A, global placement to overflow 0.05              -98.2    -100.4        16    836,048        23
C      density 0.78                                      -10.6     -17.7        14    760,442        23
D      C, global placement to overflow 0.05              -22.6     -27.9        11    792,433        23
E      C, routability from the global router             -10.6     -17.7        14    760,442        23
F      C, routing adjustment seen by global placement    -26.8     -31.4        16    769,506        23
H1     C, pins mapped from the base's table              -21.7     -28.6        54    787,340        23
H2     C, spare tile share 10%                           -10.6     -19.6        21    760,849        37
H3     H1 with H2, east outputs over the whole edge      -20.3     -14.7        20    767,327        37
=====  =============================================  ========  ========  ========  =========  ========

The placement takes about 9,400 um2 of cells into an area of about 15,140 um2
(minimum feasible density 0.62 against 0.40 in the base), so the base's
density of 0.60 cannot be placed. At 0.70 (trial A) global placement
stopped at its default overflow of 0.1 with cells of the gamut stage over
the top of the last curve SRAM, which legalization moved up to 11 um to
either side; the worst path at SS runs through two of them (an FAx1 with
194.7 ps of delay on 6.6 fF). Density 0.78 (trial C) keeps the logic in the
band and the gaps, and the placed slack came to -10.6 ps. Pushing global
placement to a lower overflow (B, D) spread the cells and lost 10 to 90 ps;
the global router's routability estimate (E) left the placement unchanged,
and showing global placement the routing stage's capacity reduction (F)
spread it and lost 16 ps.

Trial C's pins were placed afresh within their edges' regions, which did
not keep release 1.0's layers or order (137 of 302 pins changed layer).
Mapping the base's table onto the outline (H1) keeps every edge, layer and
order, but the table packs the 34 outputs into the top 27 um of the east
edge, and on the compact outline that corner also takes the wires of the
last curve SRAM's east pins and the lower third of the cursor buffer's west
pins: 22 of the 54 overflowing edges lay at the cursor buffer's west edge.
Spreading the outputs over the whole edge below the cursor buffer (H3),
still in order, brought the overflow to 20 tracks and the slack on global
routes to -14.7 ps, within 1.7% of the period and 1.6 ps better than the
base.

The spare grid's rule gives a tile a cluster only where at least 20% of
it is free. The compact gaps between back-to-back SRAMs are 14.3 um wide,
which leaves 4.3 um beside the halos and the spare clearance, about 15% of
a tile, so in trials A to H1 no cluster stood in a gap, and the floorplan
check measured 103 um from the bottom of a gap to the nearest cluster. At a
share of 10% (H2, H3) the gaps get their clusters, 37 in all.

3 Chosen placement
==================

Trial H3 is the compact layout: density 0.78, pins mapped from release
1.0's table with the outputs spread below the cursor buffer, spare tile
share 10%. The layout through its review stage::

    [INFO GPL-1004] Minimum Feasible Density        0.6227 (cell_area / free_area)
    [INFO GPL-1019] Final overflow: 0.0989
    [INFO DPL-0009] Utilization: 67.5%
    review: placed: setup WNS -20.3 ps TNS -149.4 ps at SS in hi
    Total          3994504        767327           19.21%             3 /  1 / 20
    review: global routes: setup WNS -14.7 ps TNS -65.5 ps at SS in hi

The 20 overflowing edges, one track each, lie at the cursor buffer's west
edge (6), in two columns of the band at x = 126 and 132 um (8), and in the
band's middle (6). The routing stage's global route, with the tree, the
repairs and the fill in, left 60 tracks of overflow on H3 (5 on the base),
and detailed routing ended with no violation on every compact layout built
to the end (C and H3).

The floorplan check of H3's placed layout then missed two spare targets:
the cluster below the cursor buffer stood 21.4 um above its neighbour,
outside the 24 to 36 um that the check allows, and the mouth of a pin
channel lay 22.5 um from the nearest cluster, over 21 um. The compact spare
grid now cuts its rows at the band's bottom edge and takes 12 columns
(specification, section 14.6). Global placement is unchanged, since the
spares come after it, and the released layout through its review stage
gives::

    spares: 38 clusters, 798 cells
    review: placed: setup WNS -20.3 ps TNS -147.9 ps at SS in hi
    Total          3994569        767374           19.21%             3 /  1 / 16
    review: global routes: setup WNS -14.5 ps TNS -69.1 ps at SS in hi
    PASS  placement_cover                      9438 um2 of cells over 15139 um2 for placement, 62.3% (limit 65%)
    PASS  spare_coverage                       20.5 um at 202.7 119.7 um to the nearest of 38 clusters, pin channels left out, over 17893 lattice points (limit 21.0 um)

4 Pictures
==========

The placed layouts of trials A, B, C, D, F and H1 are
``runs/035_compact_placed_a.png`` and the like; the chosen layout's is
``runs/ovl_compact_placed.png``, with its spares in
``runs/ovl_compact_spares.png``.

5 Not checked
=============

The trials were judged at SS in hi at 841 ps alone. Trial C and H3 were
carried to whole sign-offs, and H3 with the spare grid above is the compact
layout of the release (run 037).
