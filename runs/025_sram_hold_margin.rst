.. ============================================================================
.. 025_sram_hold_margin.rst  Hold repair without the SRAM margin
.. ============================================================================

===============================================
Run 025: hold repair without the SRAM margin
===============================================

1 Purpose
=========

Run 024 added 896 hold buffers on SRAM write data, and the hold breakdown
found no mode or corner below zero at any of those endpoints before the
repair. The flow's hold repair gave the SRAM clock pins 5 ps of hold
uncertainty beyond the 8 ps of every other pin, for a 10% derate of the
macros' hold checks that sign-off was taken to apply. The derate lines that
sign-off read in run 023 (its effective SDC) are the project's own::

    set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
    set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]

They derate the macros' delays and not their checks, in the flow and in
sign-off alike, so the extra margin stood for nothing that either times.

2 Changes
=========

``flow/settings.tcl``: the SRAM clock pins get no hold margin of their own.
The 5 ps margin of every endpoint, for the difference between placement
estimates and routed parasitics, stays.

3 Results
=========

The hold buffers by endpoint class (``make hold-breakdown``,
``runs/excerpts/025_hold_breakdown.txt``) against run 024 and release 1.2's
base:

=====================  ============  ============  ============
Class                  Run 020       Run 024       Run 025
=====================  ============  ============  ============
SRAM write data        823           896           655
SRAM address           299           84            69
SRAM enables           5             4             2
Scan stitch (SI)       582           682           674
Behind input ports     803           670           664
Output ports           3             0             0
Register to register   355           373           353
All hold buffers       2,870         2,709         2,417
=====================  ============  ============  ============

Sign-off at 943 ps (``--only power,slack``): power_mw 60.36, logic
27.43 mW, setup hi SS +121.7 ps, hold +9.0 ps at FF (+9.7 ps in run 024).
The Vt stage left 3,504 of 61,903 cells SLVT (5.7%).

Of the 655 write data buffers, 654 were still added with no mode or corner
below zero before the repair. The nine curve SRAMs share one write data
register a bit, so a buffer at the driver serves nine pins and the
breakdown counts it at each, and the cursor buffer's 256 data inputs, whose
worst slack before the repair was 5.1 ps at FF, took 559 buffers. These come
from the 5 ps margin of every endpoint and were not traced further. The
scan stitch (596) and register to register (335) classes hold most of the
other buffers that no scene needed before the repair.

4 Decision
==========

This layout is release 2.0's candidate. Its whole sign-off runs at both
grades follow (run 026).
