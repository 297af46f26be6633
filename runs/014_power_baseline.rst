.. ============================================================================
.. 014_power_baseline.rst  Power of release 1.0 by unit, mode and load
.. ============================================================================

====================================================
Run 014: power of release 1.0 by unit, mode and load
====================================================

1 Purpose
=========

Release 1.0 reported 48.3 mW, the average over the whole hi workload run, in
which most clocks wait for ring writes with no pixels in the pipeline. Release
1.1 is judged on the power over the streaming part of that run, 16,030 to
19,010 ns (frames two and three of the stream case with the frame-start copy
between them). This run gives the baseline on the routed layout of run 013:
sign-off's figures in that window, split by unit and by kind of cell, and the
project's own figures for the same two frames in lo and for a block with no
pixels, which sign-off does not measure.

2 Method
========

Sign-off's power check ran as ``signoff run signoff/ovl.toml --only
power,ir`` with the limits of release 1.1, whose cursor buffer setting is
0.87 mW. Its instance table was split by ``checks/power_table.py``. Registers
keep their hierarchical names through synthesis and layout, so each flop is
given to its unit by the prefix of its name. Combinational cells lose their
names and are not given to units. Clock tree cells (``clkbuf_*``), hold
buffers (``hold*``) and repair and port buffers are told by their names, and
flops and clock gates by their masters.

The project's own figures come from ``make power-hi``, ``make power-lo`` and
``make power-idle`` with ``POWER_DIR=build/flow/ovl_r10``. The routed netlist
is simulated without cell delays, with the kit's cell models and the SRAM
models of ``rtl/sim/``, and the nets of the flat netlist are dumped over the
window. The layout tool gives each cell pin the activity of its net and
reports power at TT (0.70 V, 25 C) from the LVT, SLVT and SRAM Liberty views,
with the routed parasitics. The SRAMs count with their Liberty power alone,
without the macro power settings that sign-off adds for the IR analysis.

The stream runs use the sign-off testbench unchanged, inside
``tests/power_window_tb.sv``. The window opens at the rising edge that
launches the first output of frame two and closes at the edge that takes in
the last input of frame three, both found by the frame markers. In hi it runs
from 16,027.7 to 19,014.2 ns (3,167 clocks), 2.4 clocks before and 4.4 clocks
after sign-off's window, so both windows hold the same frames. In lo (the
bench's ``+test=lo_throughput`` run) it runs from 16,147.5 to 21,477.6 ns,
again 3,167 clocks.

The idle runs use ``tests/power_idle_tb.sv``. Both resets are released
together, and the reset-exit copy, which runs by itself, loads the reset
settings, in which CTRL is 0 (planes, cursor and output disabled). The bench
waits for STATUS to show the first copy completed and CTRL at 0, then holds
every input at 0 for 3,000 pixel clocks with clk_hi, clk_vid and clk_ring
running and clk_scan stopped. Waiting for the copy keeps the settings still
in the window, as they are in a configured block with no pixels.

3 Results
=========

Every run passed its checks. The lines below are from the make output::

    PASS  power_window                         markers at 16027.700 to 19014.181 ns, sign-off window 16030 to 19010 ns: -2.4 and +4.4 clocks (at most 8)
    PASS  stream_lo_activity                   270788 of 270788 cell pins annotated (100.00 %, at least 99 %), 17 of them from the clock definitions
    PASS  stream_lo_pixel_clock                clk_pix toggles at 594.2 MHz in the dump, 594.2 MHz expected in mode lo (within 1 %)
    INFO  stream_lo_total_mw                   36.10
    INFO  idle_hi_logic_mw                     8.79

Sign-off's power check passed on all 270,788 pins::

    PASS  power        5 of 5 items passed, 646 s
    PASS  ir           2 of 2 items passed, 900 s
    figures: power_mw=67.486

The totals of each run are compared in the next table, in mW. Logic is the
total less the ten SRAMs.

====================================  ========  ========  ========  ========  ========
Figure                                hi        hi        lo        idle hi   idle lo
                                      sign-off  own       own       own       own
====================================  ========  ========  ========  ========  ========
Total, Liberty                        62.12     62.35     36.10     38.61     22.71
SRAMs, Liberty                        30.03     30.03     17.39     29.81     17.27
Logic                                 32.09     32.32     18.71     8.79      5.44
Leakage of the logic                  0.19      0.19      0.19      0.20      0.20
Total with the limits' SRAM settings  67.49     67.72     41.47     43.98     28.08
====================================  ========  ========  ========  ========  ========

The own hi figure is 0.23 mW (0.7%) above sign-off's. Most of the difference
lies in the unnamed logic (9.74 against 9.60 mW) and the clock tree (5.46
against 5.35 mW), and the cursor is 0.12 mW lower (1.85 against 1.97 mW).
The SRAMs draw almost the same power with and without pixels, because their
Liberty views charge 1.345 pJ at every clock edge whether or not the macro is
enabled. The ten SRAMs are 48% of the streaming total in hi and 77% of the
idle total.

4 Logic power by unit
=====================

The logic power in the hi window is split by unit in the next table, from
sign-off's instance table, with the own lo and idle figures beside it (mW).
The flop count is that of the unit.

=========================  ======  ========  ======  =======
Unit                       Flops   hi        lo      idle hi
=========================  ======  ========  ======  =======
plane 0                    1,975   3.94      2.22    0.01
plane 1                    1,975   3.96      2.24    0.01
settings (active copies)   1,537   2.28      1.29    2.29
ring node                  1,651   0.43      0.43    0.42
curve write                1,051   0.47      0.36    0.38
cursor                     1,298   1.97      1.04    1.10
blend                      436     0.89      0.50    0.61
output curve               512     1.03      0.58    0.64
timing                     267     0.46      0.26    0.36
clock mux, synchronizers   8       0.01      0.01    0.01
unit clock gates (3)               0.02      0.01    0.00
clock tree (362 cells)             5.35      3.22    2.81
hold buffers (1,454)               0.37      0.21    0.00
repair and port buffers            1.30      0.81    0.02
unnamed combinational              9.60      5.51    0.10
Logic                      10,710  32.09     18.71   8.79
=========================  ======  ========  ======  =======

By kind, the hi window's logic power divides as shown below (mW).

=========================  ======  =======  =======  =====
Kind                       Cells   Dynamic  Leakage  Total
=========================  ======  =======  =======  =====
flops                      10,710  15.38    0.06     15.44
clock gates                3       0.02     0.00     0.02
clock tree buffers         369     5.35     0.01     5.36
hold buffers               1,454   0.37     0.00     0.37
repair and port buffers    3,652   1.28     0.03     1.30
combinational cells        46,786  9.51     0.09     9.60
Logic                      62,974  31.90    0.19     32.09
=========================  ======  =======  =======  =====

The clock tree kind holds the 362 tree cells and the seven cells of the clock
mux. With no pixels the plane gates are closed, and the logic still draws
8.79 mW in hi, 5.85 mW of it in flops whose clocks run (the active copies
alone 2.29 mW) and 2.81 mW in the clock tree.

5 Registers that gates could stop
=================================

The registers named for gating are listed in the next table with their power
in the hi window from sign-off's table and with no pixels in hi (mW). In the
idle run no register of the table is written, so its column is the power of
the clock pins and leakage alone.

==========================================================  =====  =====  =======
Registers                                                   Flops  hi     idle hi
==========================================================  =====  =====  =======
active copies (``u_settings``)                              1,537  2.284  2.294
ring-side copies (``u_ring_node.ring_side_*``)              1,302  0.330  0.331
ring-side knee positions (``u_ring_node.knee_position_*``)  224    0.057  0.057
curve FIFO entries (``u_curve_write.memory``)               556    0.141  0.114
curve address (``u_curve_write.curve_address``)             27     0.007  0.007
curve staging (``u_curve_write.staging``)                   288    0.073  0.059
curve quarter count (``u_curve_write.quarter``)             6      0.002  0.002
shared SRAM write data (``u_curve_write.sram_write_data``)  128    0.193  0.155
cursor write staging (``u_cursor.staging_*``)               201    0.268  0.219
cursor write queue (``u_cursor.queue_*``)                   526    0.740  0.572
cursor SRAM write data (``u_cursor.write_data``)            64     0.113  0.086
==========================================================  =====  =====  =======

The clock pins of every group were traced through the routed netlist to the
roots of the two trees. The active copies, the shared SRAM write data and the
three cursor groups hang on clk_pix, the other groups on clk_ring, and none
of them is behind a gate in release 1.0. The clk_pix registers cost about
1.5 uW a flop in hi (the active copies 2.28 mW for 1,537 flops) and the
clk_ring registers about 0.25 uW (the ring-side copies 0.33 mW for 1,302
flops). All the registers of the table together draw 4.21 mW in the window,
0.61 mW of it on clk_ring. A gate stops most of its registers' power, less
its own, and also that of the tree cells below it, which the table does not
hold. The logic goal of 28.0 mW asks for 4.1 mW. The cursor staging, the
cursor queue and the cursor SRAM write data draw 1.12 mW together and have no
gate in *Bidasoa-OVL architecture*, section 12.2.

The leakage of the logic is small. The table below splits it by threshold
voltage (mW, hi window).

=========  ======  =======  ======================================
Threshold  Cells   Leakage  Of which
=========  ======  =======  ======================================
LVT        54,004  0.070    flops 0.025, combinational 0.037
SLVT       8,970   0.118    combinational 0.054, flops 0.033,
                            repair buffers 0.020, clock tree 0.011
=========  ======  =======  ======================================

The SLVT cells draw 10.07 mW in all, 5.39 mW of it in the clock tree and the
clock gates, which stay SLVT. The 5,956 SLVT combinational cells draw 2.01 mW,
of which 0.054 mW is leakage.

6 Against the plan
==================

The table of logic power in *Bidasoa-OVL architecture*, section 12.1, agrees
with sign-off's instance table in every row to within 0.1 mW. Its
"combinational cells and hold buffers" row (11.3 mW) holds 9.60 mW of unnamed
combinational cells, 1.30 mW of repair and port buffers, 0.37 mW of hold
buffers and 0.03 mW of clock mux and gate cells. The hold buffers are a small
part of it. The section's leakage of 1.5 mW is that of the whole block (1.48
mW), of which the ten SRAMs draw 1.29 mW and the logic 0.19 mW. Returning
SLVT cells to LVT can therefore save at most about 0.1 mW of leakage, and the
logic goal has to be met by dynamic power.

7 Failures seen
===============

``make power-fault`` gives each step a broken input and passes only when the
step fails with the expected message. It printed the following lines::

    FAIL  fault_spef_inputs                    missing or empty (SPEF_FILE build/power/ovl_r10/fault/missing.spef)
    FAIL  fault_dump_inputs                    missing or empty (VCD_FILE build/power/ovl_r10/fault/missing.vcd, SIM_LOG build/power/ovl_r10/fault/missing.log)
    FAIL  fault_mode_pixel_clock               clk_pix toggles at 594.2 MHz in the dump, 1060.4 MHz expected in mode hi (within 1 %)
    FAIL  fault_scope_activity                 17 of 270788 cell pins annotated (0.01 %, at least 99 %), 17 of them from the clock definitions (_066283_/A, _066283_/Y, _066284_/A, _066284_/Y, _066285_/A and 270766 more)
    FAIL  power_window                         markers at 16027.700 to 19014.181 ns, sign-off window 16130 to 19010 ns: -108.5 and +4.4 clocks (at most 8)
    power_table: build/power/ovl_r10/fault/cut_instances.tsv line 2 cannot be read: u_settings.control    SDFHx1_ASAP7_75t_L    1e-06
    BENCH PASS
    [155003] ERROR STATUS xxxxxxxx after 1 reads, first copy not completed

The cases are listed in the next table. Each ended with exit status 1.

===================  ===============================================  ==========================
Case                 Broken input                                     Step that fails
===================  ===============================================  ==========================
missing_spef         SPEF that does not exist                         inputs of the report
missing_dump         dump and simulation log that do not exist        inputs of the report
lo_dump_as_hi        idle dump of lo reported in mode hi              pixel clock of the report
dump_scope           dump read under the bench's top, not the design  annotation of the report
shifted_window       limits window moved by 100 ns                    window check
cut_table            instance table with a short line                 table script
window_never_closes  window closed at a fourth frame, which the       stream bench, which ends
                     stream case does not have                        without ``TEST PASS``
copy_not_seen        idle bench reading STATUS once, in the reset     idle bench
===================  ===============================================  ==========================

``make power-idle`` with a SPEF that does not exist stopped with exit status 2
after the inputs line, and ``make power-lo`` on a layout folder without a
netlist stopped before simulating.

The targets took the times below with four threads each, on a machine shared
with other runs.

==============  ==========  ===============================================
Target          Time        Content
==============  ==========  ===============================================
power-idle      54 s        two idle simulations, two reports
power-lo        3 min 56 s  hi and lo stream simulations, the window check,
                            one report
power-hi        1 min 58 s  hi stream simulation, the window check, one
                            report; 32 s on the simulation of power-lo
power-fault     27 s        eight cases, on the simulations above; 2 min
                            48 s when it ran the hi stream and idle
                            simulations itself
==============  ==========  ===============================================

8 Not checked
=============

The SRAMs have typical Liberty views only, so every power figure here is an
estimate. Activity comes from simulations without cell delays, so glitch
power is left out, as it is in sign-off. The 17 pins on the nets from the
clock ports to the first buffers take the activity of the clock definitions,
which the benches match. Power is reported at TT only, and no IR analysis was
made from the own figures. The unnamed combinational cells, 9.60 mW in hi,
are not given to units. The causes of the 0.7% difference between the own hi
figure and sign-off's were not traced. The lo and idle figures have no
sign-off figure to compare with, and the two benches were broken on the RTL
only.
