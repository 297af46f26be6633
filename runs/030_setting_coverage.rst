.. ============================================================================
.. 030_setting_coverage.rst  Setting bits that no case checked, and the sweep
.. ============================================================================

===============================================================
Run 030: setting bits that no case checked, and the sweep case
===============================================================

1 Cause
=======

The mutant check of run 028 caught 29 of the 30 mutants drawn over all
modules and 19 of the 20 in control logic, at both grades. It left two
survivors::

    survivor 4 (all): rtl/ovl_settings.sv:200: u_settings.csc_post_offset[39] stuck at 0 (Yosys's $dff, pin Q, bit 6 of 11)
    survivor 90 (control): rtl/ovl_settings.sv:246: u_plane0.u_csc.rst inverted in 'cursor_enable | rst', in the logic of u_settings.cursor_clock_enable

Survivor 90 inverts the reset term of the cursor gate's enable. It changes no
port, and the gated reset simulation (``sim_gated_reset``) is its check, so
it stays listed. Survivor 4 holds bit 6 of the active CSC_POST_OFF[0] of
plane 1 at 0. No case streams a frame with that bit at 1 while plane 1 is
shown, so no compared output can tell. That is a hole of the cases rather
than of one bit: nothing held the cases to the register map, and the mutants
draw 50 places out of many thousands.

2 Check
=======

``tests/setting_coverage.py`` (``make check-settings``) reads the register map
of the *OVL interface specification*, sections 5.1, 5.2 and 5.4, 1,526
setting bits in 84 registers, and holds the model's register table to it. It
then reads the ring, pixel and expected programs of every case and lists each
setting bit that no case checks at 0 and at 1. A bit is checked at a value
when a frame-start copy certainly loads that value and a position streamed
under that copy is compared exactly at the east port with the bit's unit in
its path. The ring writes are ordered against the copies by the marks that
the two programs exchange and by the FRAME_COUNT polls, and the compared
positions are the exact and race entries of ``expect.hex``, paired with the
driven positions as the testbench pairs them. The full definition is in
*Simulation checks of ovl*, section 4.

On the seven cases of release 2.0 the check listed 144 bits and exited 1
(``runs/excerpts/030_check_settings_before.txt``)::

    0x20c P1 CSC_POST_OFF[0] [10:0] bit 6      at 1 written in first_frame, never active where it shows
    setting_coverage: 1382 of 1526 setting bits checked at both values, 144 not
    setting_coverage: FAIL

Of the 144, 92 are in the knee registers, 27 in the colour and gamut
matrices, 8 in the offsets and 15 in the background, and two are the plane
enables at 0. Apart from the enable of plane 1 at 0 and two background bits,
the missing values are written only by the register walk of first_frame,
which restores the reset values before any copy.

For each copy of the seven cases, the values that the check took as certain
were compared once with the settings that the model itself recorded for that
copy, and all of them agreed. The check took 43 bits as uncertain, those of
the races of curve_bank. This comparison was made by a script that was not
kept.

3 Fix
=====

The generator got a case, settings_sweep. For each of 16 frames it draws the
settings of both planes, the background and the cursor position afresh, and
the frame after it streams them through linear transfer and output curves,
32 positions by 4 lines. Pixels are found by inverting each plane's colour
matrix, so that the converted codes spread over the code range instead of
clamping. The knee positions are sorted and spread over the whole range,
towards black, or over bands whose top five bits are inverted in the next
band frame. The gains are bounded by the tops of their segments in two
frames of three and take inverted top bits in the third. Each plane is
disabled in one frame while its pixels stream, and the cursor stands at
negative and positive positions in turn. The case loads 1,523 of the 1,526
bits at both values by itself. The bank selects at 0 come from the other
cases.

Sign-off allows twelve runs of the bench, and the bench has twelve, so the
case runs as the second case of the write_refused run, renamed
write_refused_settings_sweep, in ``design.json`` at 0.943 ns and in
``design_1188.json`` at 0.841 ns with clk_ring at 5.0 ns. The generator writes
the seven existing cases byte for byte as before, and the testbench is
unchanged. The specification's table of bench runs names the new run.

With the case, the check lists nothing
(``runs/excerpts/030_check_settings_after.txt``)::

    settings_sweep      18       2176         3049
    setting_coverage: 1526 of 1526 setting bits checked at both values, 0 not
    setting_coverage: PASS

4 Results
=========

Both configurations were run on commit ff525c3, which holds main's RTL with
the tone map's gain register copied for each channel, with
``signoff run signoff/ovl.toml --only lock,design,bench,coverage,mutants -j 4
--out build/so_cases_ovl`` and the same for ``signoff/ovl_1188.toml`` into
``build/so_cases_1188``, side by side. Both ended in SIGNOFF PARTIAL with the
five checks passed (``runs/excerpts/030_signoff_summary_ovl.txt`` and
``030_signoff_summary_ovl_1188.txt``)::

    PASS  mutants      2 of 2 items passed, 228 s
            note: survivor 90 (control): rtl/ovl_settings.sv:246: u_plane0.u_csc.rst inverted in 'cursor_enable | rst', in the logic of u_settings.cursor_clock_enable
    5,all,caught,"test=write_refused_settings_sweep,case=write_refused,second_case=settings_sweep","rtl/ovl_settings.sv:200: u_settings.csc_post_offset[39] stuck at 0 (Yosys's $dff, pin Q, bit 6 of 11)"

The tone map change added a mutant to the draw at number 2, so the survivor
of run 028 is number 5 now. The settings_sweep case catches it at both
grades, from position 0 of its frame 3 on. To tell the effect of the case
from that of the RTL, main at b1b96fc, with the same RTL and without the
case, was run the same way from a clone into ``build/so_base_ovl`` and
``build/so_base_1188``. Its lock check had nothing to compare there, and its
other checks passed with mutant 5 and mutant 90 surviving at both grades.
The figures are given in the following table, equal at both grades in every
row.

============================  ====================  ====================  ====================
Figure                        Run 028               Main, b1b96fc         Run 030, ff525c3
============================  ====================  ====================  ====================
lines covered                 99.212%, 755 of 761   99.213%, 756 of 762   99.213%, 756 of 762
branches covered              98.134%, 263 of 268   98.134%, 263 of 268   98.134%, 263 of 268
mutants caught, all           96.667%, 29 of 30     96.667%, 29 of 30     100%, 30 of 30
mutants caught, control       95%, 19 of 20         95%, 19 of 20         95%, 19 of 20
survivors                     4 and 90              5 and 90              90
setting bits at both values   1,382 of 1,526        1,382 of 1,526        1,526 of 1,526
============================  ====================  ====================  ====================

Line and branch coverage did not move with the case. The list of what was
not reached, in the cursor write queue, the curve write staging and the copy
state machine, is the same in run 028 and in run 030. The mutant of run 028
is caught, and mutant 90 stays, with the gated reset simulation as its
check.

The run write_refused_settings_sweep took 0.84 s at 0.943 ns and 1.06 s at
0.841 ns, against 0.24 s for write_refused alone in run 028. The case checks
2,176 outputs and sends 5,687 ring writes, most of them curve words, and the
twelve runs together took under 10 s at each grade.

The new run was also made on the gate-level benches that sign-off compiled
in run 028 from the release 2.0 netlists, synthesized and final, at both
grades, from random starts with seeds 1 to 3 and from all ones. All 16 runs
passed, with 2,176 outputs of settings_sweep checked in each. A run on the
final netlist took about 27 s, against about 7 s for write_refused alone.

5 Failures seen
===============

``make fault_settings`` removes the 16 writes of settings_sweep to
CSC_POST_OFF[0] of plane 1 from a copy of the cases and passes only when the
check fails on the copy with that register listed. It printed the following
lines (``runs/excerpts/030_fault_settings.txt``)::

       16 writes to 0x20c removed from settings_sweep/ring.hex
      0x20c P1 CSC_POST_OFF[0] [10:0] bit 6      at 1 written in first_frame, never active where it shows
    setting_coverage: 1520 of 1526 setting bits checked at both values, 6 not
       pass  post_offset_writes: the check fails, exit status 1

The integration run makes ``check-settings`` and ``fault_settings`` as one
step, which took 1.8 s from a fresh clone of the branch. The whole
integration run was not made.

6 Not checked
=============

The check holds each bit to a compared frame in which its unit is in the
path, but not to an output that changes with the bit. Rounding, clamps and
an opaque cursor texel can hide a bit, and the cursor's alpha is not read.
In the model, 2,558 of the 3,052 bit values that settings_sweep loads change
a compared output when the bit alone is flipped. Most of the others are low
bits of knee positions, knee slopes and gamut coefficients. That count was
made once by a script that was not kept. The case runs in hi at both grades,
and not in lo or in scan mode. Gatesim was run only for the new run, on the
release 2.0 netlists, whose RTL precedes the tone map change. Sign-off's
gatesim, record and layout checks were not run on this commit.
``signoff lock signoff/ovl.toml``, as a configuration argument, is refused by
the command's usage, and ``signoff lock`` passed with 0 of 25 locked files
changed.
