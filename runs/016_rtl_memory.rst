.. ============================================================================
.. 016_rtl_memory.rst  Whole sign-off on the gated layout, rtl check error
.. ============================================================================

=================================================================
Run 016: whole sign-off on the gated layout, rtl check error
=================================================================

1 Purpose
=========

The layout of attempt C in run 015 met both power goals in sign-off's power
check. This run was the whole sign-off run on it with ``--record``, before
the release documents.

2 Results
=========

Every check passed but one, and the run ended in SIGNOFF FAIL. The power
goals passed, with ``power_mw`` 59.72 and ``logic_power_mw`` 26.77. The lines
of the failing check follow::

    ERROR rtl          0 of 1 items passed, 732 s
            error run: read_slang: these cells are in no Liberty file and no
            [[macro]]: $mem_v2; read_verilog: yosys exited with 1:
            rtl/ovl_ring_node.sv:112: ERROR: syntax error, unexpected TOK_ID
    SIGNOFF FAIL ovl (not signed off): 27 passed; failed: rtl

3 Cause and fix
===============

The rtl check reads the RTL with Yosys, collects memories and maps them to
flops. The curve FIFO's entries were an unpacked array, ``memory [DEPTH]``.
In release 1.0 one process wrote them on one clock, and the memory was mapped
to flops. With a gate for each entry, four processes write them on four
gated clocks, which Yosys collects into one memory with four write clocks
that its memory mapping leaves as a ``$mem_v2`` cell. The check then tried
Yosys's own parser, which stops at the ring node's first function. The entries
are now one packed array, ``[DEPTH-1:0][ENTRY_WIDTH-1:0] memory``, which is
no memory to Yosys. The check's read script, run on its own, left one
``$mem_v2`` cell on the unpacked RTL and none on the packed one. The register
names still begin with ``u_curve_write.memory``, which the crossing entries
and the shift-mode exceptions match.

The rebuilt layout moved almost every signal pin along its edge, because the
pin placer places them afresh from the netlist within each edge's span. A
chip built around release 1.0 would no longer meet the block's pins, so the
pins are now taken from a table written from release 1.0's routed DEF by
``flow/pin_table.py`` (``flow/pins_release_1_0.tsv``), and every pin of
release 1.1 stands exactly where it stood in release 1.0. The table read back
from the new pin stage's DEF equals the committed one.

4 Not checked
=============

The layout of this run was not released, and its figures are those of run
015, attempt C. The packed FIFO and the fixed pins were checked by the whole
sign-off run 017.
