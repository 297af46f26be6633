.. ============================================================================
.. 012_capture_hold.rst  Scan capture hold, ring tree delay and repair
.. ============================================================================

===================================================
Run 012: scan capture hold and the ring tree delay
===================================================

1 Purpose
=========

None of the three signed-off modes times scan capture. With scan_mode at 1
and scan_en at 0, clk_scan clocks both trees, so the copies from the ring-side
settings to the active copies, about 2,300 paths that the functional modes
bound without hold checks, become paths of one clock. Capture was timed on
the routed layout of run 011 with constraints of its own
(``constraints/ovl_capture.sdc``: shift with scan_en at 0 and without the
crossing exceptions of shift).

2 Failure
=========

Hold missed on 229 endpoints at FF, by up to 15.5 ps, and on one at SS. The
worst paths run from the ring side to the pixel side::

    FAIL  capture_ff_hold     worst hold slack -15.5 ps, 229 endpoints below zero
    FAIL  capture_ss_hold     worst hold slack -0.5 ps, 1 endpoints below zero

    Startpoint: u_ring_node.ring_side_csc_coef[124]$_SDFFE_PP0P_
    Endpoint: u_settings.csc_coef[124]$_SDFFE_PP0P_
                            132.26  132.26   clock network delay (propagated)
                            183.51  183.51   clock network delay (propagated)
                                    -12.38   slack (VIOLATED)

The ring tree serves about 2,540 flops against 8,200 sinks of the pixel tree,
and its mean arrival at SS was 25.2 ps ahead of the pixel tree's. On the
worst paths the ring source was clocked 45 to 50 ps before the pixel
capture at FF.

3 Attempts
==========

A hold repair in capture after the clock tree, with a margin of 10 ps and
the trees as they were, found 1,315 endpoints and inserted 2,384 hold
buffers. That was rejected, because it would have undone most of the hold
buffer saving of run 008.

Buffers at the ring root were then added one at a time after the trees were
built, until the ring tree's mean arrival lagged the pixel tree's by at least
20 ps at SS. Four BUFx12f cells took the lead from 25.2 ps to -26.4 ps. The
ring side is set late rather than equal because the copies run from the ring
side to the pixel side, against a few synchronizer paths back. The same
repair in capture then found 89 endpoints and inserted 138 hold buffers. The
22 worst of them, which the stage report lists, were 15 ring inputs, whose
port timing in capture refers to the mean arrival over both trees, five
synchronizer captures on the ring side and the two enable flops of the mux.
The functional modes do not see the delay, because the ring ports are timed
at the ring registers' mean arrival and the crossings are bounded without
clock latency.

4 Results
=========

The figures before and after are compared in the next table.

=================================== ================ =================
Figure                              Run 011          Run 012
=================================== ================ =================
Capture hold at FF                  -15.5 ps, 229    +9.2 ps
Capture hold at SS                  -0.5 ps, 1       +26.1 ps
Hold buffers in the netlist         1,309            1,454
Routed cells                        62,777           62,974
Sign-off setup at SS, hi            +48.5 ps         +48.4 ps
Sign-off setup at SS, lo            +523.0 ps        +581.4 ps
Sign-off setup at SS, shift         +842.1 ps        +820.1 ps
Sign-off hold at SS, every mode     +20.8 ps         +25.7 ps
Sign-off hold at FF, every mode     +7.9 ps          +9.0 ps
Sign-off register skew              44.3 ps          42.3 ps
Sign-off port-register spread       21.3 ps          23.0 ps
clk_ring arrival at SS, hi          215.1 ps         265.3 ps
Power, hi workload at TT            48.2 mW          48.3 mW
Static IR drop                      0.70%            0.69%
=================================== ================ =================

The whole sign-off run on this layout, with ``--record`` so that
``runs/signoff.csv`` holds its figures, ended in SIGNOFF PASS (50 minutes on
eight cores). The project's own checks all passed on it: the clock check at
every mode and corner (skew 47.1 to 60.6 ps, port registers within 11.4 ps,
insertion 170.0 to 256.1 ps), the view check in its nine sessions, the SLVT
share of 14.2% after routing, the simulations and both equivalence proofs.
The ring tree's later arrival shows in the clk_ring figures only.

5 Not checked
=============

Capture is timed by the project's own check, not by sign-off, whose three
modes are those of the specification. Capture is checked at SS and FF, not
at TT.
