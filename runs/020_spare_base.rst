.. ============================================================================
.. 020_spare_base.rst  Base with spare cells, whole sign-off with --record
.. ============================================================================

===================================================================
Run 020: base with spare cells, whole sign-off with ``--record``
===================================================================

1 Purpose
=========

Release 1.1 has no spare cells, so a functional change after tape-out would
need new base layers. This run builds the base of release 1.2, in which a
flow stage after global placement adds 46 clusters of 21 spare cells
(specification, section 12), and signs it off against every target of
release 1.1. The RTL, constraints, pins and outline are those of release 1.1.

2 Changes
=========

- ``flow/spares.tcl`` takes the globally placed database, puts a cluster at
  the free point nearest the centre of each tile of about 30 um (half that
  over the ring node's word pipeline, packet and ring output registers),
  ties every input to the cluster's own tie cells, marks the gates, buffers,
  ties and tie nets dont-touch, runs detailed placement and fixes the
  spares. Detailed placement moved there from ``flow/place.tcl``.
- The cell, floorplan and clock checks hold the spare rules: the cell check
  on the DEF of every stage from detailed placement to the final layout
  (``make check-cells-stages``), the floorplan check on the grid, and the
  clock check on the trees. ``make fault_spares`` breaks the base in 19 ways,
  and every check fails on its copies.

3 Results
=========

The base reached the GDS and the views in one pass of ``make``, and the whole
sign-off run with ``--record`` ended in SIGNOFF PASS
(``runs/excerpts/020_signoff_summary.txt``). Lines of the run::

    PASS  goals        10 of 10 items passed, 0 s
    figures: ... power_mw=60.022 period_ns=0.943 setup_slack_ns=0.020117
             hold_slack_ns=0.008021 ... logic_power_mw=27.082
    SIGNOFF PASS ovl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A run without ``--record`` on the same layout just before gave the same
figures, and its record check found every figure within 2% of release 1.1's
record (22 of 22). The
project's own checks passed on the same layout: the floorplan check (70
checks, the spare grid among them), the cell check on all six stage DEFs, the
clock check in six sessions, the capture check at SS and FF, the nine view
checks, the RTL simulations, the scan shift simulation, the equivalence of the
placed and the tree netlists, and ``make power-lo`` and ``make power-idle``.

The main figures are set against release 1.1 below.

=====================================  ============  ============
Figure                                 1.1 (018)     Base (020)
=====================================  ============  ============
power_mw, streaming window             59.84         60.02
logic_power_mw                         26.90         27.08
setup, hi, SS                          +18.5 ps      +20.1 ps
hold, every mode, SS                   +24.3 ps      +29.7 ps
hold, every mode, FF                   +4.7 ps       +8.0 ps
scan capture hold, SS / FF             +21.7 /       +28.8 /
                                       +2.2 ps       +9.7 ps
clk_pix skew, SS                       77.3 ps       48.1 ps
insertion, SS                          264.9 ps      246.8 ps
port registers from their mean, SS     17.6 ps       17.3 ps
IR drop, worst rail                    0.63%         1.25%
placed cells, spares apart             55,649        55,649
spare cells                            0             966
cell area                              9,485.6 um2   9,667.4 um2
routed cells, spares apart             58,499        59,109
hold buffers                           2,291         2,870
SLVT share of routed cells             4.5%          4.1%
=====================================  ============  ============

The skew at SS fell from 77.3 to 48.1 ps. The cursor buffer, whose clock
arrived first in release 1.1, now arrives with the curve SRAMs, and the
earliest sink is u_p1_eotf_g's clock pin at 198.6 ps. The clusters are the only
change ahead of the tree, and no tree setting changed. The hold
repair, with the margins of release 1.1, placed 579 more buffers than then,
and the logic power rose by 0.18 mW. The breakdown by endpoint class
(``make hold-breakdown``, ``runs/excerpts/020_hold_breakdown.txt``) puts 826
at the cursor buffer's inputs, against 560, and 784 of the 823 write data
buffers serve endpoints that missed hold at FF before the repair. The later clock of the cursor
buffer, which helps the skew, costs hold at its inputs.

================================  ============  ============
Hold buffers by class             1.1 (018)     Base (020)
================================  ============  ============
SRAM write data                   545           823
SRAM address                      116           299
SRAM enables                      2             5
Scan stitch (SI)                  601           582
Behind input ports                656           803
Output ports                      0             3
Register to register              371           355
All hold buffers                  2,291         2,870
================================  ============  ============

The IR drop doubled to 1.25%, with the worst point at a clock buffer at (163.1,
78.0) um, at the top edge of the SRAM row and below the clock root. It stays
far below the 3% limit.

4 Spare cells
=============

The stage's lines::

    spares: dense area 127.2 96.3 to 200.2 142.6 um from 83 ring node registers
    spares: 46 clusters, 966 cells

The floorplan check's spare lines::

    PASS  spare_clusters     46 clusters of 21 cells, each the mix of its kinds and masters
    PASS  spare_grid_pitch   nearest neighbour within 20% of the pitch, 30.0 um main and 15.0 um dense
    PASS  spare_grid_distance farthest spare 3.02 um from its grid point (limit 5.0 um)
    PASS  spare_keep_outs    no spare on a macro with its 2.0 um halo or on a placement blockage
    PASS  spare_coverage     20.8 um at 334.7 83.7 um to the nearest of 46 clusters, pin channels left out
    INFO  spare_coverage_channels 44.6 um at 21.7 2.7 um with the pin channels included

The pin channels between facing SRAMs hold no cluster, because they are the
macros' pin access areas. The first check of the coverage counted them and
failed at 44.6 um, at the bottom of the first channel. The check now holds
the 21 um of the plan over the rest of the standard-cell area and prints the
figure with the channels beside it.

5 Not checked
=============

The dont-touch marks of the spares are not read by the cell check, because a
DEF does not carry them. The rules that they protect (master, place, ties,
no buffer on a tie net) are checked on every stage instead.
