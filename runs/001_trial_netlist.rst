.. ============================================================================
.. 001_trial_netlist.rst  Trial netlist and knee count
.. ============================================================================

=====================================
Run 001: trial netlist and knee count
=====================================

1 Purpose
=========

The first synthesis and placement of the full RTL set the tone-map knee count,
which the specification allows from 8 to 16 and which is chosen to bring the
placed cell count nearest to 50,000.

2 Results
=========

Both runs used the same flow (synthesis at 943 ps with LVT and SLVT cells at
SS, the 2.5:1 outline at 52% utilization, scan flops swapped and stitched,
global and detailed placement, timing at SS in hi with ideal clocks).

======================== ============ ============
Figure                   KNEES = 16   KNEES = 8
======================== ============ ============
Synthesized cells        63,150       57,780
Registers                12,264       10,710
Placed cells, no taps    66,652       60,799
Utilization after place  55.3 %       55.3 %
SLVT share               9.8 %        not read
Setup WNS at SS, hi      -1.5 ps      -28 ps
======================== ============ ============

KNEES is 8. The 16-knee netlist was from RTL before the ring node and reset
fixes of the same day, so its slack is not comparable with the second column.
The worst path of the 8-knee run is the gamut sum of six partial products
(``u_plane0.u_gamut.product_low_16`` to ``level_17``), 905 ps of arrival
against 878 ps required, within the 5% bound of the period (47 ps) that the
trial placement has to meet.

3 Cause of the excess over 50,000 cells
=======================================

The knee count moves about 5,900 cells. The rest lies in the two planes' wide
multipliers (about 16,000 cells each), the blend (4,600) and the two copies of
every setting (the ring node and the settings copy, about 16,000 together).
None of these can be left out without leaving out a function, so the count
stays above the target and is tracked in the README.

4 Not checked
=============

Hold, clock skew and routing were not run at this stage.
