.. ============================================================================
.. 017_cursor_hold.rst  Whole sign-off pass, hold buffers at the cursor buffer
.. ============================================================================

====================================================================
Run 017: whole sign-off pass, hold buffers at the cursor buffer
====================================================================

1 Purpose
=========

After the fixes of run 016 (the packed FIFO entries and the pins of release
1.0), the layout was built again and the whole sign-off run made with
``--record``, with every check of the project on the same layout.

2 Results
=========

The run ended in SIGNOFF PASS with both power goals met, and every check of
the project passed (simulations, equivalence of the placed and the tree
netlist, floorplan, cells, clocks, capture and views). Lines of the run::

    PASS  rtl          7 of 7 items passed, 1255 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... power_mw=59.895 period_ns=0.943 setup_slack_ns=0.020148
             hold_slack_ns=0.010246 ... logic_power_mw=26.955
    SIGNOFF PASS ovl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout held 3,028 hold buffers, against 1,454 in release 1.0, and ``make
hold-breakdown`` traced 1,076 of them to the 264 inputs of the cursor buffer
(``runs/excerpts/017_hold_breakdown.txt``)::

    SRAM write data            1052        256         0      1009         0      1009         0      1009
    SRAM input buffers by macro
      cursor_buffer              1076

3 Cause and fix
===============

The tree step feeds every SRAM from the tree's third level, on the path to
the register leaf nearest its pin, so that the macro is clocked one or two
levels ahead of the registers around it and its 50 ps hold need is met with
few buffers. Release 1.1 put the cursor buffer's own gate between that tap
and the macro's pin, and the gate's delay moved the macro's clock to the
registers' arrival. Every input of the macro then missed hold at FF, and the
write data took a chain of buffers each. The gate's tap now stands one level
nearer the root (``sram_gate_clock_depth`` in ``flow/settings.tcl``), which
gives the macro back the lead it had in release 1.0. Run 018 gives the
result.

4 Not checked
=============

The other hold classes grew too (857 buffers behind the input ports against
557, 658 on scan stitches), and were left as they are. This layout is not
the release. Its figures stand in ``runs/runs.csv``, and ``runs/signoff.csv``
holds those of run 018.
