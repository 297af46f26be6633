.. ============================================================================
.. 004_input_hold_margin.rst  Hold margin behind the input ports
.. ============================================================================

=======================================
Run 004: hold margin behind the inputs
=======================================

1 Cause
=======

The full sign-off of run 003 passed with 0.3 ps of hold slack, on the path
from ``scan_in[10]`` to ``u_cursor.staging_data[182]`` in mode shift at FF,
and the flow's own report of the same mode showed the input ports close
behind it::

    Startpoint: in_p0_data[37] (input port clocked by clk_scan)
    Endpoint: u_timing.plane_data[37]$_DFF_P_
                                      2.68   slack (MET)

Hold is repaired in mode hi, where the pixel inputs are timed from the mean
clk_pix arrival. In mode shift they are timed from the mean clk_scan arrival
over both trees, which the shorter ring tree pulls below the pixel tree's.
Run 003 gave extra margin to the first flops of the scan chains only, and
its search for them stopped at the inverter pairs that setup repair leaves
on input nets, so half of the registers behind the inputs were missed.

2 Fix
=====

The registers behind every pixel, cursor and scan input get 25 ps of hold
margin during repair, found through buffers, hold buffers and inverters (168
registers, against 93 without the inverters). The database and the DEF of
the route stage are also written before extraction now, because extraction
drops the router's patches.

3 Results
=========

The flow's own final reports are compared in the next table, at SS unless
stated, with hold taken as the worst of the three modes.

=========================================  ============  ============
Figure                                     Run 003       Run 004
=========================================  ============  ============
Setup WNS, hi (ps)                         25.7          29.6
Setup WNS, lo (ps)                         354.8         354.9
Setup WNS, shift (ps)                      841.6         841.7
Hold WNS at SS (ps)                        15.9          21.0
Hold WNS at FF (ps)                        1.1           5.7
Setup WNS at global route (ps)             20.4          21.5
Global route overflow                      0             0
Router violations                          0             0
Hold buffers                               4,250         4,654
Cells without taps and fill                65,739        66,112
Design area (um2)                          24,486        24,522
Utilization                                56 %          56 %
SLVT share                                 11.0 %        11.1 %
=========================================  ============  ============

The worst hold path at FF in run 003 was ``in_p0_data[37]`` in mode shift,
and in run 004 it is the scan path from ``u_plane1.u_tone_map.gain_12[11]``
to the SI pin of ``gain_12[12]``, met by 5.7 ps in every mode.

4 Sign-off
==========

Sign-off's slack, clocks and electrical checks passed on run 004 (13 min),
with the figures below against those of the full run on run 003.

==================================  ============  ============
Figure                              Run 003       Run 004
==================================  ============  ============
Setup slack, SS hi (ps)             32.7          35.8
Setup slack, SS lo (ps)             583.2         577.6
Setup slack, SS shift (ps)          842.1         842.6
Hold slack, FF hi and lo (ps)       5.5           5.6
Hold slack, FF shift (ps)           0.3           5.6
clk_pix skew (ps)                   30.7          29.3
Clock latency, SS hi (ps)           226           226
Port register skew (ps)             13.8          13.5
Clock slew at TT (ps)               43.0          42.7
==================================  ============  ============

5 Not checked
=============

The full sign-off ran on run 003, not on this layout. Its placement, grid,
routing, DRC and LVS checks were run again on this layout alone and passed
(11 min), with no router violation and no DRC marker beyond the rules that
stock blocks break. The DRC deck ran on 96 of the die's 476 windows. IR drop,
power, the bench and gate simulation were not run again.
