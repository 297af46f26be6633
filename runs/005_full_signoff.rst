.. ============================================================================
.. 005_full_signoff.rst  Full sign-off of the frozen RTL
.. ============================================================================

===================================
Run 005: full sign-off, frozen RTL
===================================

1 Purpose
=========

The frozen RTL was rebuilt from synthesis to GDS with the outline fixed at
337.5 x 135.0 um, and the whole sign-off ran on the result with the modes hi,
lo and shift at SS, TT and FF (25 minutes on eight cores). Its figures were
recorded in ``runs/signoff.csv``.

2 Results
=========

Every check passed except ``exceptions``, which reported the three shift-mode
hold exceptions of ``constraints/scan.sdc`` as matching no path::

    FAIL  exceptions   2 of 3 items passed, 1374 s
            fail paths: 3 of 22 exceptions match no path in any mode:
            set_false_path at constraints/scan.sdc:47, ...:52, ...:57

A comment line was added to ``constraints/scan.sdc`` while the run was going.
The timing sessions had read the file with the exceptions at lines 47, 52 and
57, and the check of the exceptions, which ran later, found them at lines 48,
53 and 58. The same three exceptions matched paths in run 003's full
sign-off. ``--only exceptions`` was run again on the committed constraints
(section 4).

The main figures are given in the following table.

==================================== =====================
Figure                               Run 005
==================================== =====================
Setup slack, SS, hi / lo / shift     35.8 / 577.6 / 842.6 ps
Hold slack, SS / TT / FF, all modes  20.5 / 11.1 / 5.6 ps
clk_pix skew                         29.3 ps
Port registers from their mean       13.5 ps
Clock latency, SS hi                 226 ps
Clock-pin slew at TT                 42.7 ps
Router violations, DRC violations    0, 0
Placed cells                         66,112
Utilization                          56.3 %
Power in the hi workload             48.4 mW
Static IR drop                       0.67 % (4.67 mV)
Lines and branches covered           99.2 % and 98.5 %
Mutants caught, all and control      30 of 30 and 19 of 20
==================================== =====================

3 Macro power
=============

The power report gives each SRAM's Liberty power in the hi workload, to which
sign-off adds its macro power setting of 0.5 mW for each 256x128 macro. The
instances are compared with the specification's figures for the IR analysis
in the next table.

============================ ============== =========== ============ =============
Instances                    Macro          Liberty     Counted      Specification
============================ ============== =========== ============ =============
u_p0_eotf_*, u_p1_eotf_*,    256x128 (x9)   2.984 to    3.484 to     3.5 mW
u_oetf_*                                    2.986 mW    3.486 mW
u_cursor_buffer              64x256         2.985 mW    2.985 mW     1 mW
============================ ============== =========== ============ =============

The total macro power is 34.35 mW. The cursor buffer counts about 2 mW more
than the specification gives it, because its Liberty charges every clock edge,
so the drop figure is pessimistic by that amount. Both macros have typical
views only, so these figures are estimates.

4 Not checked
=============

The exceptions check of section 2 was repeated alone, not within a whole run.
The DRC deck ran on 96 of the die's 476 windows, as sign-off draws them.
