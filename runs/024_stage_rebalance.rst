.. ============================================================================
.. 024_stage_rebalance.rst  Blender and cursor stages rebalanced
.. ============================================================================

==================================================
Run 024: blender and cursor stages rebalanced
==================================================

1 Purpose
=========

Run 023 found the cursor's stage 30 and the blender's stage 21 among the
longest at 841 ps. Both are mended by moving logic across existing
registers, with the latency kept at 32.

2 Changes
=========

- Blender stage 20 forms the top plane's difference from the same operands
  as the bottom result. With X the bottom sum, ts - floor(X / 1024) equals
  floor((1024 ts + 1023 - X) / 1024), and X lies in 0 to 1024 x 65535 + 512,
  so the 17-bit difference register replaces the top source register and
  stage 21 holds only the multiply.
- Cursor stage 30 splits the encoded colour's product at bit 5, and stage 31
  adds the halves with the cursor product and the rounding constant. This
  adds 30 flops.

Both configurations' benches passed on the new RTL before the layout was
built (latency 32 in hi and lo, 1,060.4 and 1,189.1 Mpixel/s).

3 Results
=========

Synthesis mapped 54,823 cells. The placed worst slack moved to the tone map
and reads -50.0 ps (5.9% of the period)::

    u_plane0.u_tone_map.gain_12[8] -> u_plane0.u_tone_map.channel_high_13[65]  -50.01

Of its 840 ps, 168 ps lie in two INVx1 after the gain register, which drive
18.4 fF and then eight pins before timing repair, and the multiplier after
them takes about 575 ps.
After the tree and its repair, setup at SS in hi was +34.3 ps, after global
route +30.8 ps and after detailed routing +29.2 ps, so the placed miss is
one of sizing, which repair mends, and not of logic depth. The Vt stage left
3,385 of 62,453 cells SLVT (5.4%). Runs on four and on eight threads gave the
same cell counts and slacks.

Sign-off at 943 ps (``--only power,slack``): power_mw 60.39, logic 27.46 mW,
setup hi SS +121.8 ps, hold +9.7 ps. The layout has 2,709 hold buffers, 896
of them on SRAM write data, none of which was below zero in any mode or
corner before the repair.

4 Decision
==========

The rebalance is kept. Power is unchanged within the run-to-run spread, and
the two stages that the blender and the cursor gave to the adders ahead of
their multiplies no longer lead the placed paths. The hold buffers at the
SRAM inputs are taken up in run 025.
