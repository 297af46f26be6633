.. ============================================================================
.. 027_sram_clock_lead.rst  SRAM clock lead bounded after the tree
.. ============================================================================

=====================================================
Run 027: SRAM clock lead bounded after the tree
=====================================================

1 Purpose
=========

Run 026's layout failed the project's clock check at SS in hi with 84.2 ps
of clk_pix skew over every sink, against 80 ps. The earliest sinks were the
clock pins of ``u_p1_eotf_b`` (177.2 ps) and ``u_p1_eotf_g``, both fed from
``clknet_leaf_4``, whose registers arrive earlier than those of the leaves
next to the macros. Sign-off's skew figure (49.7 ps) leaves the SRAM clock
pins out, so it passed.

2 Change
========

``flow/cts.tcl`` gets a step after the ring tree delay: each SRAM clock pin
that leads the mean register arrival by more than 50 ps at SS is given a
BUFx4_ASAP7_75t_SL on its own net, one at a time and at most four, until
the lead is 50 ps or less. The step's log on this layout::

    cts: u_p1_eotf_b.u_macro/clk leads the registers by 77.8 ps at SS
    cts: u_p1_eotf_b.u_macro/clk leads the registers by 47.2 ps at SS
    cts: u_p1_eotf_g.u_macro/clk leads the registers by 74.1 ps at SS
    cts: u_p1_eotf_g.u_macro/clk leads the registers by 38.9 ps at SS
    cts: u_oetf_g.u_macro/clk leads the registers by 54.3 ps at SS
    cts: u_oetf_g.u_macro/clk leads the registers by 19.0 ps at SS

``u_oetf_r`` took one as well (54.2 to 18.7 ps). The other six SRAMs lead by
39.0 to 48.1 ps and took none.

3 Results
=========

Both whole sign-off runs with ``--record`` ended in SIGNOFF PASS with 28
checks each (``runs/excerpts/027_signoff_summary_ovl.txt``,
``027_signoff_summary_ovl_1188.txt``), and every check of the project
passed on the layout. The project's clock check now reads::

    PASS  hi_ss_skew      64.0 ps over 8205 sinks, earliest 196.8 ps at u_p0_eotf_g.u_macro/clk (limit 80 ps)
    PASS  hi_ss_insertion 260.8 ps from clk_hi to u_settings.csc_coef[235]$_SDFF_PP0_/CLK (limit 350 ps)
    PASS  hi_ff_skew      38.1 ps over 8205 sinks, earliest 126.8 ps at u_cursor_buffer.u_macro/clk (limit 80 ps)

The layout is set against run 026 below. Slacks are sign-off's worst over
every path group of the mode.

======================================  ============  ============
Figure                                  Run 026       Run 027
======================================  ============  ============
setup hi SS, 943 ps                     +121.7 ps     +121.4 ps
setup hi SS, 841 ps                     +19.7 ps      +19.4 ps
hold, worst of every mode and corner    +9.0 ps       +7.9 ps
own clk_pix skew, hi SS, every sink     84.2 ps       64.0 ps
own skew, ungated sinks, hi SS          84.2 ps       62.9 ps
sign-off skew / port skew               49.7 /        47.8 /
                                        25.4 ps       25.9 ps
power_mw / logic, 943 ps                60.36 /       60.35 /
                                        27.43 mW      27.42 mW
power_mw / logic, 841 ps                67.82 /       67.81 /
                                        30.68 mW      30.67 mW
IR drop, worst rail, 943 / 841 ps       0.98 /        0.98 /
                                        1.10%         1.10%
placed cells (sign-off)                 61,903        62,389
hold buffers                            2,417         2,751
SRAM write data hold buffers            655           878
======================================  ============  ============

The delayed SRAM clocks cost hold at their inputs. The hold buffers rose by
334, 223 of them on SRAM write data
(``runs/excerpts/027_hold_breakdown.txt``). Of the 2,751, 2,082 serve
endpoints that met hold in every mode and corner at the tree stage, before
the repair, which points at the repair's own margin.

4 Decision
==========

The SRAM clock lead step stays. The hold margin of the repair is taken up
next (run 028).
