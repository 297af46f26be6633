.. ============================================================================
.. 002_clock_tree_to_gds.rst  First clock tree, route and GDS
.. ============================================================================

==========================================
Run 002: first clock tree, route and GDS
==========================================

1 Purpose
=========

The first pass of the clock tree, routing and final stages took the placed
8-knee netlist of run 001 to a routed DEF and a GDS, and sign-off's slack,
clocks and electrical checks were run on that DEF.

2 Clock tree decisions
======================

With the stock tree build, the tree builder treated the ``clk_hi`` and
``clk_vid`` pins as roots of their own and balanced the four falling-edge
flops of the glitch-free mux against the 8,164 pixel sinks. It inserted a
chain of eight BUFx4 on ``clk_hi`` and thirteen buffers on ``clk_vid`` in
front of those flops (``clk_vid`` latency 48.7 to 306.2 ps), which would move
each enable late into its clock's low phase and add about 250 ps to the
``clk_vid`` side of the root cell in mode lo. The source nets were therefore
left out of the build (``-skip_nets``) and each got one BUFx12f afterwards.

The SRAM clock pins were taken off the net before the build. Hung on the
nearest ungated leaf net, the cursor buffer's pin came 229 ps after the
source against 153 ps for the earliest flop, because one BUFx4 leaf then
drove 25 fF of macro pin over up to 30 um. Each SRAM pin now gets a leaf
buffer of its own, of the neighbouring leaf's size, placed at the pin and
fed from that leaf's parent net.

The following table gives the tree as built and estimated after placement,
at SS in mode hi, derates included.

=====================================  ============  ============
Figure                                 Leaf net      Own leaf
=====================================  ============  ============
clk_pix latency, early to late (ps)    202 to 288    203 to 265
clk_pix skew with derates (ps)         86.0          61.7
Latest sink                            cursor SRAM   p0_eotf_g SRAM
Setup WNS after the tree (ps)          -45.2         -47.3
=====================================  ============  ============

3 Results
=========

Repair after the tree and on the global routes met setup and hold with hold
repair run at SS and FF together and ``scan_en`` free. The global route ended
with one gcell edge one track over its adjusted capacity, with free tracks
left, and detailed routing converged to no violations in eight passes.

=======================================  =================
Figure                                   Run 002
=======================================  =================
Setup WNS at SS, hi (ps)                 31.4
Setup WNS at SS, lo (ps)                 351.2
Setup WNS at SS, shift (ps)              839.6
Hold WNS at SS / FF, hi (ps)             16.5 / 6.8
Setup WNS at global route (ps)           24.9
Router violations                        0
Fill instances                           546,253
=======================================  =================

Sign-off's slack check passed all 63 items (setup 36.4 ps, hold 5.0 ps at
FF) and the clocks check all 21 (clk_pix port skew 9.1 to 10.1 ps against
47 ps in hi, clock slew 36.4 ps at TT against 60 ps). The electrical check
failed one item::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: clk_scan, clk_sel

Both pins are under case analysis in the functional modes, which the
placement's port buffering passes over, and ``clk_scan`` is a clock. Run 003
gives them buffers.

4 Not checked
=============

The placement, routing, power, drop, DRC and LVS checks of sign-off were not
run on this layout, nor was the GDS read back.
