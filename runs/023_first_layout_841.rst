.. ============================================================================
.. 023_first_layout_841.rst  Release 1.2's RTL closed at 841 ps
.. ============================================================================

=====================================================
Run 023: release 1.2's RTL closed at 841 ps
=====================================================

1 Purpose
=========

The 1.188 GHz grade needs clk_hi at 841 ps on the same layout that still
serves 1.06 GHz. This run takes revision 2 of the sources (ECO 1 folded into
the RTL, no other change) through the whole flow with every mode's
constraints at the grade's hi period, to find the stages that miss before any
of them is rebalanced. The flow, floorplan, spare clusters and margins are
those of release 1.2's base.

2 Changes
=========

- Every SDC takes the hi period from ``HI_PERIOD_PS`` and stops when it is
  unset. The flow runs at 841 ps.
- ``signoff/ovl.toml`` and ``signoff/ovl_1188.toml`` read the one layout,
  with the mission's limits at 943 ps and the grade's at 841 ps.

3 Results
=========

Synthesis at 841 ps mapped 54,716 cells, 18.8% of them SLVT, against 53,121
and 11.9% for the same RTL at 943 ps. Placement, with scan flops, clock
gates, OCV and uncertainty in and before the tree, left -35.3 ps at SS in hi,
4.2% of the period. The worst placed paths::

    u_oetf.out_code[2]                  -> u_cursor.code_product_30[15]  -35.31
    u_oetf.out_code[2]                  -> u_cursor.code_product_30[17]  -25.44
    u_plane1.u_gamut.product_high_16[1] -> u_plane1.u_gamut.level_17[1] -16.79
    u_blend.bottom_result_20[17]        -> u_blend.top_low_21[1][18]     -11.37

The cursor's stage 30 multiplies the encoded colour, which crosses the block
from the output curve's stage 29 register, by the cursor's complement
weight. The blender's stage 21 subtracts the bottom result from the top
source before its multiply, which was release 1.2's worst path at 943 ps.

The tree and its repair brought setup to +34.5 ps, and the routed layout
had +42.1 ps before the Vt stage,
and the Vt stage then returned 8,490 cells to LVT down to its 15 ps floor,
leaving 3,339 of 61,783 cells SLVT (5.4%). Sign-off's power, IR, slack,
clock and electrical checks passed at both grades on this layout
(``--only power,ir,slack,clocks,electrical``).

==================================  =============  =============
Figure (sign-off, worst over        Mission,       Grade,
every group)                        943 ps         841 ps
==================================  =============  =============
setup hi SS                         +86.8 ps       +18.0 ps
hold, every mode and corner         +8.2 ps        +8.2 ps
power_mw                            60.43          67.89
logic power                         27.50 mW       30.76 mW
IR drop, worst rail                 0.70%          0.79%
clk_pix skew                        42.7 ps        42.7 ps
==================================  =============  =============

Logic power is 27.50 mW against 27.08 on release 1.2's base (run 020), with
0.50 mW left under the mission's 28.0 mW. The layout has 2,490 hold buffers.

4 Decision
==========

The stages close at 841 ps without a stage added, and the power goals of
both grades hold. The two stages named above are rebalanced across their
registers (run 024), because each of them does an adder's work ahead of a
multiply that the next stage could take. The gamut's stage 17 adds six
partial products, and cutting it moves about 200 flops per plane pair, which
costs more power than the 0.50 mW allows, so it is left.
