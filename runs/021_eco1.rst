.. ============================================================================
.. 021_eco1.rst  ECO 1 on the spare base, whole sign-off with --record
.. ============================================================================

============================================================
Run 021: ECO 1 on the spare base, whole sign-off, --record
============================================================

1 Purpose
=========

ECO 1 makes revision 2 of the block, with STATUS bit 3 (write_refused) and
the ID 0x4F564C02, in the metal and via layers of the base of run 020. This
run applies the change by script to the base's final database, routes the
touched nets alone, and signs off the result with its own configuration,
``signoff/ovl_eco.toml``, which freezes the base and counts what changed.

2 The change
============

``eco/apply.tcl`` builds the change from a table of 45 gates and one flop,
each placed on the nearest unused spare of its kind to the pins that it
joins. The spares used, all from the half-pitch clusters over the ring node,
are listed below, one row for each cluster.

======== ===== ===== ===== ===== ======================================================
Cluster  Flop  NAND2 NOR2  INV   Logic
======== ===== ===== ===== ===== ======================================================
c29            1     2     2     address decode
c30            4     4     2     address decode, STATUS address
c31            1     3           refusal, next state of the bit
c42                  2     1     ring output bit 3, bit kept
c43      1     4     4     2     the bit's flop, data word, read, ID bits 0 and 1
c44            4     4     2     write, clear, hop 0, header, reset
c45            1     1     1     write claim
======== ===== ===== ===== ===== ======================================================

The flop, ``spare_c43_flop0``, takes its clock from the ungated ring leaf
``clknet_leaf_70__012115_`` and enters chain 13 at position 589, ahead of
``u_ring_node.word_data[12]``, the nearest chained flop on that leaf. Its SE
comes from that flop's SE net. The script wrote the chain table of the ECO
layout from the base's own, with the 47 flops behind the new one moved one
place and their inversion changed; chain 13 grows from 636 to 637 flops.

The script touched 92 nets: 46 new ones, 18 that lost a pin (the 14 tie nets
of the seven clusters, the D nets of ring_out_data bits 0, 1 and 3, and the
stitch into word_data[12]), and 28 that only gained one (the QN nets of the
word pipeline and packet registers, the D net of write_claimed, a buffered
copy of the ring reset, the ring leaf and the SE net). The first two kinds
lost their wires and were routed anew, and the third kept them and got a
branch. In the scratch session, 67,838 other nets were made special with
1,208,536 shapes, and the router took 14 s with no violation left.

3 Attempts
==========

The routing was tried five ways before the one kept, and each was judged by
the layers whose wires or vias changed against the base.

- A: every touched net lost its wires and was routed on M2 to M7. Clean, but
  the word_data[3] QN net and the reset copy lost their M6 and M7 segments,
  so M1 to M7 and every via layer up to V6 changed.
- B: nets that only gained a pin kept their wires, routed on M2 to M7. The
  new branches used M6 in nine nets.
- C: as B on M2 to M4 alone. The router then took the kept nets' wires above
  M4 as out of range and rerouted them (127 segments of the reset copy on M5
  to M7).
- D: as B with no global routing capacity on M5 to M7 and the detailed router
  free up to M7. This is the version kept.
- E: the kept nets' wires made special shapes of their own net, routed on M2
  to M4. The router found no access to 15 pins, because it took
  those shapes as obstacles, and stopped.

With D, sign-off's frozen check, run with every signal layer listed, found
changes on these layers: M1 84, V1 84, M2 92, V2 86, M3 86, V3 63, M4 64, V4
32, M5 32, V5 9, M6 9, V6 1 and M7 1. The change on M7 is one segment of the
word_data[3] QN net split at a new V6 via, with its metal unchanged (M7's
wire length is 21,903.144 um on both layouts). The configuration therefore
freezes V7, M8, V8 and M9 with the base layers, pins and outline, and the
masks of M1 to M7 and V1 to V6 change.

4 Results
=========

The whole sign-off run of the ECO layout ended in SIGNOFF PASS. Lines of the
run::

    PASS  frozen       7 of 7 items passed, 488 s
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    goals  cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0
    goals  nets_rerouted/min 92 (at least 92), nets_rerouted/max 92 (at most 92)
    figures: ... power_mw=60.026 ... setup_slack_ns=0.020094 hold_slack_ns=0.007169 ... logic_power_mw=27.086
    SIGNOFF PASS ovl_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The equiv check proved 10,712 registers of the ECO netlist equal to the
patched RTL synthesized again, and the rtl check compared it with the patched
RTL. The bench, coverage, mutant and gate-level checks ran the patched bench:
12 runs, 99.2% of lines and 98.1% of branches, 29 of 30 and 19 of 20 mutants
caught (the same two survivors in ovl_settings as on the base). The project's
own checks passed on the ECO layout with its list of used spares
(``make eco-checks``): floorplan, cells, clocks in six sessions, capture at SS
and FF, the nine views, the scan shift simulation through every chain with
the ECO's chain table, the switching simulation on the patched RTL, and power
in lo and idle with the patched bench.

The ECO layout is set against the base below. Setup and hold are sign-off's
worst slacks of each mode and corner; the rest are the project's checks.

======================================  ============  ============
Figure                                  Base (020)    ECO (021)
======================================  ============  ============
setup hi SS / TT / FF                   +20.1 /       +20.1 /
                                        +273.8 /      +273.8 /
                                        +367.7 ps     +367.6 ps
setup lo SS / TT / FF                   +632.0 /      +633.0 /
                                        +736.5 /      +737.0 /
                                        +789.7 ps     +789.6 ps
setup shift SS / TT / FF                +818.5 /      +818.5 /
                                        +844.9 /      +844.9 /
                                        +861.6 ps     +861.6 ps
hold hi and lo, SS / TT / FF            +29.7 /       +29.7 /
                                        +16.7 /       +16.7 /
                                        +10.0 ps      +10.0 ps
hold shift, SS / TT / FF                +29.7 /       +29.7 /
                                        +16.7 /       +16.7 /
                                        +8.0 ps       +7.2 ps
scan capture hold, SS / FF              +28.8 /       +28.9 /
                                        +9.7 ps       +8.7 ps
clk_pix skew, SS / TT / FF              48.1 /        48.1 /
                                        43.4 /        43.4 /
                                        41.6 ps       41.6 ps
insertion, hi SS                        246.8 ps      246.8 ps
port registers from their mean, hi SS   17.3 ps       17.3 ps
power_mw, streaming window              60.022        60.026
logic_power_mw                          27.082        27.086
own power, lo / idle hi / idle lo       36.98 /       36.98 /
                                        35.84 /       35.84 /
                                        23.17 mW      23.17 mW
IR drop, worst rail                     1.25%         1.25%
routed cells, unused spares apart       59,109        59,155
unused spares                           966           920
registers                               10,710        10,711
wire length                             432,890 um    433,497 um
======================================  ============  ============

The hold slack of shift at FF fell by 0.8 ps and scan capture hold at FF by
1.0 ps. Both worst paths lie elsewhere, and the rerouted ring nets changed
only the coupling of their neighbours' extracted parasitics. No timing fix
was needed, so no spare served as a delay and no wire was added for timing.

5 Not checked
=============

The bit's set term has priority over its clear term in the RTL. A refusal
and a clearing write never fall in one ring clock at the node, so no test at
the ports can tell the two orders apart, and a hand mutant with the clear
first survives the patched bench. Sign-off's own mutant draw took no line of
the new logic. Nine hand mutants of it were run on the patched bench outside
sign-off, and eight of them failed the write_refused run.
