.. ============================================================================
.. 041_release.rst  Release 3.2, make signoff RELEASE=1 on a clean checkout
.. ============================================================================

=====================================================================
Run 041: release 3.2, ``make signoff RELEASE=1`` on a clean checkout
=====================================================================

1 Purpose
=========

Release 3.2 is cut from a clean checkout of commit 473a2d4, with an empty
build folder. Against release 3.1 it changes documents only: the row of
interface specification section 11 for a pixel reset that begins during a
frame-start copy, the paragraph of section 6 on the reset-exit copy, and
block specification sections 5.3 and 6.1. RTL, testbench, cases,
constraints, flow and limits are those of release 3.1. ``make signoff
RELEASE=1`` runs the one synthesis, builds the base and the compact layout
side by side to their GDS and views, signs each off under its two
configurations and sign-off's release bars, and then runs the design's
checks and every check of each layout.

2 Results
=========

The run took 68 minutes 22 seconds and ended with exit 0
(``runs/excerpts/041_make_signoff_release.txt``, selected lines). The
sign-offs of each outline ran side by side. The verdicts, each run's peak
memory summed over its processes, and its time are given below.

=================== ============================================================================ ======== ========
Configuration       Verdict                                                                      Peak     Time
=================== ============================================================================ ======== ========
ovl                 SIGNOFF PASS ovl: 29 passed                                                  17.3 GB  32.0 min
ovl_1188            SIGNOFF PASS ovl_1188: 29 passed                                             17.9 GB  32.4 min
ovl_compact         SIGNOFF PASS ovl_compact: 29 passed                                          19.1 GB  22.2 min
ovl_compact_1188    SIGNOFF PASS ovl_compact_1188: 29 passed                                     16.3 GB  22.3 min
=================== ============================================================================ ======== ========

Frozen, antenna, rebuilt, levels and faults were not applicable in each
run. The record check passed in all four (22 of 22 items). The final DEFs
equal those of runs 039 and 040 (md5 417b9025 base, b5e03abd compact).
Sign-off's figures of the four runs (setup, hold, power, logic power, cell
area) equal run 040's, and each of the 99 result lines of the project's
checks in run 040's excerpt (placement cover, spares, SLVT share, clocks,
capture, power totals, hold buffer classes) appears unchanged in this
run's output. The figures of the layouts in run 040's record therefore
stand for release 3.2. Sign-off's mutant check left mutant 96 as the one
survivor in all four runs.

The peaks differ from run 040's by up to 3.7 GB for the same layouts and
configurations (ovl_1188 21.6 GB in run 040, 17.9 GB here; ovl_compact
17.2 GB there, 19.1 GB here). The table of measured peaks now holds this
run's, and every pair still leaves the 6 GB margin with run 040's larger
figures.

The integration run, ``.ci/run`` from a fresh clone of commit 4368f9f (the
README of release 3.2 on top of its record) with an empty HOME and
``CI_CORES=6``, ended with 15 steps passed, none failed or skipped, in
8 minutes 44 seconds (``runs/excerpts/041_ci.txt``). A first attempt, started
with the whole environment cleared, failed at synthesis, because the kit's
path (FLOW_HOME) was then unset; the passing run keeps the machine's
environment and empties HOME alone.

3 Not checked
=============

The broken-input targets are not part of ``make signoff`` and were not run:
``make fault_floorplan``, ``make fault_spares``, ``make fault_gated_reset``,
``make fault_cursor_copy``, ``make power-fault`` and ``make fault_settings``.
No simulation of a pixel reset that begins during a frame-start copy was run
for this release; the two outcomes that interface specification section 11 now
states were read from the RTL of the copy handshake (the pixel side's
owed-copy flag and states, and the ring side's freeze), which is the same in
every release from 1.2 on. The open items of run 040's record (hold buffers on
SRAM write data and at the cursor buffer, chain balance after the restitch,
mutant 96) are unchanged.
