.. ============================================================================
.. 003_port_buffers_fill_scan_hold.rst  Port buffers, fill and scan-in hold
.. ============================================================================

=============================================
Run 003: port buffers, fill and scan-in hold
=============================================

1 Purpose
=========

Run 003 mends the one sign-off failure of run 002, cuts the number of fill
instances and closes a hold miss of mode shift that the flow's own reports
showed. It starts from the netlist of the cursor read fix and runs the whole
flow from synthesis to the views (``make cts route final gds views``, 4 min
on eight threads).

2 Causes and fixes
==================

Sign-off found ``clk_scan`` and ``clk_sel`` meeting logic with no buffer.
Both are under case analysis in the functional modes, which the placement's
port buffering passes over. The clock tree stage now puts a BUFx12f on
``clk_scan`` as on the other two source pins, and a BUFx2 on ``clk_sel``,
both kept by ``set_dont_touch``.

Filler cells placed after routing came to 546,253 instances of one and two
sites. Decap cells of up to 22 sites now go in first, and the fill is placed
before detailed routing so the router sees the decaps' M1. The count fell to
106,046 (66,820 of them decaps), and the router still ended with no
violations.

With the fill moved, the flow's own report of mode shift at FF showed one
hold miss::

    Startpoint: scan_in[10] (input port clocked by clk_scan)
    Endpoint: u_cursor.staging_data[182]$_DFFE_PP_ (SI)
      131.85  clock network delay (propagated), launch
      158.14  clock network delay (propagated), capture
      -3.05   slack (VIOLATED)

In mode shift the scan inputs are timed from the mean ``clk_scan`` arrival
over both trees, and the ring tree is the shorter one. Sign-off puts that
mean at 203 ps at SS, against 222 ps for clk_pix in mode hi, in which hold is
repaired, so mode hi never sees the difference. The first flop of each chain
now gets 15 ps of hold margin of its own during repair, as the SRAM inputs
get 10 ps.

3 Results
=========

The following table compares run 002, the intermediate run with the port
buffers and the fill placed first, and run 003 at SS unless stated. Hold is
the worst of the three modes at that corner.

======================================  ===============  ===============  ===============
Figure                                  Run 002          Fill first       Run 003
======================================  ===============  ===============  ===============
Setup WNS, hi (ps)                      31.4             31.2             25.7
Setup WNS, lo (ps)                      351.2            353.8            354.8
Setup WNS, shift (ps)                   839.6            841.0            841.6
Hold WNS at SS (ps)                     16.5             4.1              15.9
Hold WNS at FF (ps)                     6.8              -3.0             1.1
Setup WNS at global route (ps)          24.9             27.4             20.4
Global route overflow                   0                0                0
Router violations                       0                0                0
Fill instances                          546,253          106,006          106,046
Cells without taps and fill             65,691           not read         65,739
Sign-off electrical                     FAIL             not run          PASS
Sign-off slack                          PASS             not run          PASS
======================================  ===============  ===============  ===============

Run 002 started from the netlist before the cursor read fix, the other two
from the netlist after it. Run 003 has 4,250 hold buffers and 358 clock
buffers, a design area of 24,486 um2 (56% of the core) and 11.0% SLVT cells.

The clock tree at SS in mode hi, from the flow's own final report of run 003,
is given next.

========================================  ==============
Figure                                    Run 003
========================================  ==============
clk_pix latency from clk_hi, rise (ps)    201 to 254
clk_pix latency from clk_hi, fall (ps)    207 to 281
clk_pix skew with derates, rise (ps)      53.7
Port registers, largest offset (ps)       6.5 of 186
SRAM clock pins (ps)                      242 to 254
Register clock slew at SS / TT (ps)       52.5 / 43.6
========================================  ==============

4 Sign-off
==========

The full sign-off ran once on this layout (26 min with eight jobs). Every
layout and timing check passed: placement, grid, routing, DRC, LVS, slack,
clocks, electrical, parasitics, corners, power, IR drop, sdc, constrained and
exceptions. Its figures are given in the next table.

==================================  ==========================
Figure                              Sign-off, run 003
==================================  ==========================
Setup slack, SS hi (ps)             32.7
Hold slack, worst (ps)              0.3, shift at FF
Hold slack, hi at FF (ps)           5.5
clk_pix skew (ps)                   30.7
Clock latency (ps)                  226
Port register skew (ps)             13.8
Clock slew at TT (ps)               43.0
IR drop                             0.66 %
DRC markers beyond stock, router    0, 0
Placed cells, utilization           65,739, 56.2 %
==================================  ==========================

The failing checks do not concern the layout. The bench, coverage and gate
simulation fail the same curve_bank case on the RTL and on the final netlist
(``ERROR 0 writes refused in active video, the case needs at least 1``),
crossings fails an entry of the sign-off configuration
(``other/rst_pix_n: rst_ring_n: matches no crossing``), and record asks for a
recorded sign-off row. The worst hold slack, 0.3 ps, is the path from
``scan_in[10]`` in mode shift at FF, so the 15 ps margin of this run is too
small, which run 004 takes up.

5 Not checked
=============

The sign-off run of slack, clocks and electrical alone was stopped before its
clocks check ended, and the full run replaced it. Crosstalk is not modelled by
the flow's own reports.
