.. ============================================================================
.. 031_shift_power.rst  Scan shift power of the release 2.0 layout
.. ============================================================================

===================================================
Run 031: scan shift power of the release 2.0 layout
===================================================

1 Purpose
=========

The chip's test power budget needs the block's power while its chains
shift. Sign-off measures power in mode hi only, and scan shift power had
not been measured. This run adds ``make power-shift``, which measures it on
whatever layout the flow built, and takes the figure on the layout of
release 2.0 (run 028). Shift power has no limit in the specification, so the
target is a measurement and fails only when one of its steps cannot run.

2 Method
========

The final netlist, DEF, SPEF and chain table of run 028 were copied into
``build/flow/ovl/``, and ``make -n power-shift`` was seen to start no flow
stage. The bench ``tests/power_shift_tb.sv`` runs the routed netlist without
cell delays, with the kit's cell models and the SRAM models of ``rtl/sim/``,
and takes the chain order, lengths and polarities from the layout's own
``scan_chains.tsv``. scan_mode and scan_en are held at 1, both resets
released and clk_sel at 0. clk_scan runs at 10.0 ns, and clk_hi (0.841 ns),
clk_vid (1.683 ns) and clk_ring (5.0 ns) run at the periods of the
constraints, as in the scan shift simulation.

Each of the 16 chains takes its own random bit at every clock. The bench
first shifts 684 bits, the longest chain, so every flop holds random data,
then fills every word and read register of the ten SRAM models with random
data, and dumps the nets of the design over the next 684 clocks (6,839 to
13,679 ns, 6,840 ns). The west, cursor and ring inputs take new random values
with every scan bit, as the registers of the neighbouring blocks would while
they shift. At every clock of the window the bench checks scan_out and every
chain flop against the bits shifted in, and counts the flops that changed.

The layout tool reads the dump and reports power at TT (0.70 V, 25 C) in mode
shift, with ``constraints/ovl_shift.sdc`` at the 841 ps grade and the routed
SPEF. ``checks/power.tcl`` got a shift mode for this. It takes clk_scan as the
clock that the mux output must show in the dump, reads a window counted in
shift clocks, and holds the share of chain flops toggling a clock in the dump
to the bench's own count within 0.5 points. Modes hi and lo are unchanged.
``checks/power_table.py`` splits the instance table, without the limits'
macro settings, which are allowances for the IR analysis in hi. The target
then fails if any of its figures, report_power groups or tables is missing.

3 Results
=========

Every step passed (``runs/excerpts/031_power_shift.txt``)::

    WINDOW 684 shift clocks, 6840.000 ns
    WINDOW 10740 flops, 3683336 toggles, 50.14 % of the flops a clock
    PASS  shift_841_activity                   258591 of 259600 cell pins annotated (99.61 %, at least 99 %), ...
    PASS  shift_841_pixel_clock                clk_pix toggles at 100.0 MHz in the dump, 100.0 MHz expected in mode shift (within 1 %)
    PASS  shift_841_flop_toggles               10740 chain flops toggle in 50.14 % of clocks in the dump, 10740 and 50.14 % by the bench (within 0.5)
    INFO  shift_841_total_mw                   10.32
    INFO  shift_841_macro_mw                   4.01 (Liberty alone, no allowance for IR drop added)
    INFO  shift_841_logic_mw                   6.30

The block draws 10.32 mW in scan shift at 100 MHz. The split of the power
report is given in the next table, in mW.

==============  ========  =========  =======  =====
Group           Internal  Switching  Leakage  Total
==============  ========  =========  =======  =====
sequential      2.03      0.50       0.04     2.57
combinational   1.01      1.66       0.05     2.73
clock           0.42      0.57       0.02     1.01
macro (SRAMs)   2.70      0.02       1.29     4.01
total           6.15      2.76       1.40     10.32
==============  ========  =========  =======  =====

The logic divides by kind as follows (mW). The clock tree buffers hold the
seven cells of the clock mux, and with the 98 clock gates they make up the
clock group above.

=======================  ======  =======  =======  =====
Kind                     Cells   Dynamic  Leakage  Total
=======================  ======  =======  =======  =====
flops                    10,842  2.53     0.04     2.57
clock gates              98      0.05     0.00     0.05
clock tree buffers       889     0.94     0.02     0.96
hold buffers             2,084   0.10     0.00     0.10
repair and port buffers  3,185   0.53     0.01     0.54
combinational cells      45,269  2.04     0.05     2.09
logic                    62,367  6.19     0.11     6.30
=======================  ======  =======  =======  =====

The chain flops toggled in 50.14% of the clocks, by the bench's count and by
the dump alike, the customary half for random data. Every gate passes its
clock while scan_en is 1, so every register is clocked at 100 MHz. The
SRAMs are clocked from the same tree and their Liberty views charge them at
every clock edge, so they are the largest single part, 2.72 mW of dynamic
power and 1.29 mW of leakage. The clock mux draws 0.01 mW with the
functional clocks running, and the 211 input buffers, which see the random
inputs, 0.03 mW.

The run was repeated with the simulator's seed at 2
(``make power-shift SIM_SEED=2 POWER_OUT=build/power/ovl_seed2``). The chain
flops then toggled in 49.59% of the clocks and the block drew 10.29 mW, 6.28
mW of it in the logic.

The requirements give clk_scan as 100 MHz, the clock of the run, so the
figure needs no scaling. At another shift clock the dynamic part, 8.91 mW,
scales with the frequency and the leakage, 1.40 mW, stays.

4 Modes hi and lo
=================

``make power-idle`` ran on the same copy with the changed report. Its four
runs printed the same check and figure lines and the same tables as the
project's own run on the run 028 layout: 35.86 and 40.38 mW in hi at the two
grades, 23.17 and 24.19 mW in lo, with the limits' macro settings.

5 Failures seen
===============

``make power-shift-fault`` gives each step a broken input and passes only when
the step fails with the message named. It printed the following lines
(``runs/excerpts/031_power_shift_fault.txt``)::

    [6799.000 ns] ERROR chain 0, shift 680: scan_out x, expected 0
    FAIL  fault_empty_inputs                   missing or empty (VCD_FILE build/power/ovl/fault_shift/empty.vcd)
    FAIL  fault_still_activity                 21 of 259600 cell pins annotated (0.01 %, at least 99 %), ...
    FAIL  fault_scope_activity                 21 of 259600 cell pins annotated (0.01 %, at least 99 %), ...
    FAIL  fault_count_flop_toggles             10740 chain flops toggle in 50.14 % of clocks in the dump, 10740 and 0.01 % by the bench (within 0.5)
    FAIL  shift_841_sections                   missing: Clock Logic_power_by_kind

The cases are listed in the next table. Each ended with exit status 1.

================  ==================================================  ============================
Case              Broken input                                        Step that fails
================  ==================================================  ============================
chain_table       chain table without the last flop of chain 0        shift bench
empty_dump        dump of no bytes                                    inputs of the report
no_changes        dump cut after its start values                     annotation of the report
dump_scope        dump read under the bench's top, not the design     annotation of the report
toggle_count      bench log whose toggle count is 1,000               flop toggles of the report
missing_sections  report without its clock group, tables without the  section check
                  table by kind
================  ==================================================  ============================

6 Time
======

The targets took the times below with four threads each.

=================  ==========  ================================================
Target             Time        Content
=================  ==========  ================================================
power-shift        1 min 2 s   cell models, simulation (43 s), report (15 s)
                               and tables, from an empty ``build/power/ovl``
power-shift        15 s        report and tables alone, with the simulation
                               up to date
power-shift-fault  58 s        six cases, on the simulation above
=================  ==========  ================================================

After the netlist and the chain table were touched, as a new flow run would
leave them, ``make power-shift`` made the cell models, the chain include and
the simulation again and printed the same figures. The simulation depends on
the netlist and the chain table of ``POWER_DIR``, and the report reads its DEF
and SPEF at every run. ``make signoff`` now runs ``power-shift`` after the
other power targets.

7 Not checked
=============

The figure is the average over the window, per instance, and the chip places
the block twice. The power of a single clock, the capture clocks and the
clocks that switch between shift and capture were not measured. Activity
comes from a simulation without cell delays, so glitch power is left out.
Power is reported at TT only, and leakage at a hot corner is higher. The SRAMs
have typical Liberty views only, so their 4.01 mW, and the total, are
estimates. No IR analysis was made in shift. The functional clocks ran during
the shift, and the figure includes their 0.01 mW or less in the clock mux.
