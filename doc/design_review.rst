.. ============================================================================
.. design_review.rst  Review of the plan and its fixes
.. ============================================================================

=================
OVL design review
=================

1 Review
========

The plan was reviewed before any design work, from the requirements and the
plan alone, by reviewers who had no part in it. Each fault below was shown
with a failing case worked through step by step, and the plan was then
fixed. A second pass over the fixed
plan, also before design work, found four more faults, listed here as S1 to
S4. The change to the clock and scan plan that came with the hold repair
(SRAM clocks taken from the tree's third level, and scan chains stitched again
by clock leaf) was reviewed in the same way, and its faults are C1 to C4.
C5 was found afterwards by timing scan capture, which no signed-off mode
covers. The power recovery of release 1.1, which adds clock gates to the
active copies, the ring-side registers and the cursor buffer, was reviewed in
the same way from the requirements and the changed plan. Streaming in hi and
lo, ring and curve writes, the frame-start copy, cursor reads and writes, and
each reset alone with the first access after it showed no fault. Its faults
are P1 to P5. The spare-cell base and the first metal-only change of release
1.2 were reviewed in the same way, and their faults are E1 to E5. The
1.188 GHz grade of release 2.0 was reviewed in the same way from the
requirements and the changed plan, with its budgets and limits recomputed.
The stage budget at 0.841 ns, the curve SRAM stage, the port budgets, the
macro powers for the IR analysis, the scaled power goals and their window,
the throughput, the bound on the clock phases, the frame-start copy within
the blanking and the curve writes in CTA-861's horizontal blanking showed no
fault. Its faults are G1 to G4. G5 was found afterwards by the project's
clock check on the layout of run 026, and its fix is part of the clock tree
plan of release 2.0. The compact outline of release 3.0 was reviewed in the
same way from the requirements and the changed plan, with its outline,
macro row, pins and budgets recomputed. The west, east and north pins at
the base's spacing, the cursor buffer's place and the pin nets leaving it,
the IR drop scaled from the base, the clock distances, CI's time with two
more early runs and the power goals showed no fault. Its faults are D1 to
D4.
F1 to F4 were found afterwards in the RTL of release 3.0, each with a
failing input at the ports or at the unit, and the clock mux that mends F2
and F3 was reviewed in the same way from the requirements and the changed
plan. Single switches with either outcome of a synchronizer's first flop,
random select changes and resets in a model of the plan, power-up with every
mux flop random and either clock stopped, and the latency showed no fault.
Its faults are M1 to M9.

A fault is serious when a reachable case breaks a requirement, loses data or
stops the block. It is minor when it gives a wrong result in a corner case or
a misleading figure. Every fault is covered by a case of the self-checking
testbench, named "bench:", or by a run of the flow, of sign-off or of one of
the project's scripts, named "run:". A later change to the architecture is
reviewed in the same way and added here.

2 Results
=========

The faults, their fixes and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A master with several writes in flight has the last data write of a
       curve word refused while the FIFO is full, and a write of the next
       word accepted when it frees. The repeat then pushes a mixed word, and a
       repeated settings write can overwrite a newer value.
     - serious
     - At most one unacknowledged write is outstanding to the node and a
       refused write is repeated before any other. The FIFO free count is
       readable.
     - bench: ring master refusals during active video and during the copy,
       every curve word checked
   * - R2
     - With the cursor at the right edge, the last word of a line is read
       about 20 clocks after that line's in_eol, and a slot rewrite started at
       in_eol reaches the SRAM first.
     - serious
     - A slot may be rewritten only from L + 2 = 34 clocks after the in_eol of
       the last line that displays it.
     - bench: cursor right edge, rewrites at the earliest allowed clock
   * - R3
     - A uniform output curve index over linear light spans 0 to 19 nits with
       its first segment, so 1 nit leaves as PQ code 19 instead of 153.
     - serious
     - Logarithmic index from the leading one and the next five bits, with one
       more stage.
     - bench: PQ output curve, codes at 0.15, 1 and 5 nits within one code
   * - R4
     - A plane disabled at reset has its clock gate closed, so its synchronous
       reset never acts and its valid bit can stay 1. Its curve writes never
       drain, the FIFO fills, the copy waits for ever and every settings write
       is refused.
     - serious
     - The synchronized pixel reset is ORed into every gate enable, and the
       SRAM idle test uses the valid bit ANDed with the unit's enable.
     - bench: reset with planes and cursor disabled, curve load into a
       disabled plane, then enable; run: four-state reset simulation; run:
       gated reset simulation (``make sim_gated_reset``), which fails on
       each gate enable with its reset term inverted
       (``make fault_gated_reset``)
   * - R5
     - A pixel reset alone drops the queued curve words while the node goes
       on acknowledging, and the reset bank selects send later drains to the
       bank that software means to keep.
     - serious
     - The FIFO and handshake are reset by the ring reset only, curve writes
       are refused during a pixel reset, and the reset-exit copy runs before
       any drain.
     - bench: pixel reset during a curve load with words queued, each word
       read back through the pixel path
   * - R6
     - In shift mode clk_scan drives both trees, so about 3,000 crossing paths
       that carry a hold exception in hi and lo are hold checked and never
       repaired.
     - serious
     - The shift constraints give exactly those paths a hold exception with
       its reason, and the scan simulation asserts that no functional input is
       captured while scan_en is 1.
     - run: shift-mode hold at the FF corner in sign-off; run: scan shift
       simulation with the capture check
   * - R7
     - At power-up the lo enable flop comes up 1 while clk_vid is stopped, so
       the hi side never enables and no reset recovers clk_pix.
     - serious
     - Seven falling edges of the named source after the pixel reset began,
       the other side's enable is cleared, which acts only on a side whose
       clock is stopped (F3), and a switch needs both clocks running.
     - run: four-state simulation that starts in hi with clk_vid stopped and
       sees clk_pix toggle and the reset release
   * - R8
     - With 76 to 91 ps of clock-to-output and 40 ps of gated skew a stage has
       about 720 ps of logic, and the gamut sum of three 16x16 products needs
       about 880 ps.
     - serious
     - Every three-product tree and the output interpolation take two stages,
       and L becomes 32.
     - run: sign-off setup at SS in hi with scan, clock gates, 5% OCV and
       uncertainty, +48.5 ps (run 009)
   * - R9
     - Two mux levels, a test mux and an ICGx1 cost 110 to 150 ps before the
       first tree buffer, the root stood at the north edge, and an LVT tree
       takes about 300 ps, over the 350 ps insertion limit.
     - serious
     - The test selection is folded into the final mux cell, clock cells are
       SLVT, the root is at the centre of the logic band, the gates are ICGx4
       or larger, and the budget is 80 ps to the root and 250 ps of tree.
     - run: insertion-delay script from each source pin at every corner after
       clock tree synthesis
   * - R10
     - The west input and east output registers are the farthest-apart sinks,
       so an 80 ps tree spread puts the east group 66 ps from the port
       registers' mean, over sign-off's 47 ps in hi (5% of the period) and
       the plan's 30 ps.
     - serious
     - Port registers have a 30 ps target against their mean, and none is
       behind a clock gate.
     - run: sign-off clock checks in hi and lo at every corner; run: skew
       script
   * - R11
     - After a two-clock pixel reset the pixel half of the FIFO restarts while
       the ring half still holds its pointer, so stale entries are written or
       the full flag is wrong.
     - serious
     - Both halves of each crossing are reset together, and the ring half
       stays in reset until the pixel half has acknowledged.
     - bench: one-clock reset pulses of each domain in mid-traffic, with an
       access in the first cycle after each
   * - R12
     - The sign-off cell ceiling of 100,000 reads as a relaxation of about
       50,000 placed cells.
     - serious
     - None. The ceiling is twice the estimate because synthesis settings
       alone move the count by half. Trial synthesis at full size placed
       60,799 cells at the knee floor of 8, so the planned size is corrected
       to about 61,000 placed cells, which the placed cell count tracks.
     - run: placed and routed cell counts against the estimate and the
       corrected plan in the targets table (runs 001 and 008)
   * - R13
     - Sign-off adds its macro power setting to the macro's Liberty power of
       about 3.0 mW, so 3.5 mW set directly would be counted twice.
     - serious
     - The limit adds 0.5 mW to each 256x128 macro, for 3.5 mW, and nothing to
       the cursor buffer, which counts about 3.0 mW against its 1 mW.
     - run: sign-off power report for each macro instance
       (``runs/005_full_signoff.rst``, section 3)
   * - R14
     - A ring write whose data word follows the copy request could change a
       setting while it is copied.
     - minor
     - The ring side freezes only between packets.
     - bench: write header accepted in the cycle the copy request arrives
   * - R15
     - A multi-bit frame count passed through per-bit synchronizers can be
       read as a value that never existed.
     - minor
     - The count is kept in the ring domain and advances with each completed
       handshake.
     - bench: FRAME_COUNT reads around frame starts
   * - R16
     - The first frame after a reset passes the background through curve
       banks that were never written.
     - minor
     - out_rgb is 0 until the first copy after a pixel reset has completed.
     - bench: first frame after reset; run: four-state reset simulation
   * - R17
     - The rounding of the interpolated output value wraps full white to
       black.
     - minor
     - The value saturates before and after the rounding.
     - bench: full-white input
   * - R18
     - The tone map has no knee below the first position, and a steep or
       negative slope drives the gain out of range.
     - minor
     - The first knee's position is fixed at 0, and the gain saturates to 0 to
       0xFFFF before the channel multiply.
     - bench: tone-map values below, at and above the knees, with a negative
       slope
   * - R19
     - Cursor beats on both sides of a pixel reset form a word from two
       different writes.
     - minor
     - A valid bit for each beat, and a word is written only when beats 0 to 3
       of one address have arrived in order.
     - bench: pixel reset between cursor beats
   * - R20
     - The cell estimate left out about 4,000 hold buffers on SRAM inputs and
       3,600 for scan shift.
     - minor
     - The estimate includes them, and the nine curve SRAMs share one write
       data register. The SRAM clocks lead the registers and the scan chains
       are stitched again by clock leaf, which leaves 1,309 hold buffers,
       and 1,454 with the capture repair of C5.
     - run: hold buffers by endpoint class, mode and corner (run 008)
   * - S1
     - With a tone-map slope in whole gain LSBs for each step of m, a gain
       that falls from 1.0 to 0.5 between m = 8,192 and 65,535 needs -0.036
       LSB a step, which rounds to 0 or to -1. The curve is either flat or
       reaches a gain of 0 and turns the highlights black.
     - serious
     - The slope has 12 fraction bits, and its product is rounded before it is
       added to the gain.
     - bench: tone-map slopes smaller than one gain LSB a step, against the
       model
   * - S2
     - With all four mux flops cleared by the raw pixel reset, a reset that
       falls while clk_hi is high clears the hi enable at once and cuts a
       clk_pix pulse short for every flop and SRAM.
     - serious
     - The reset never clears a running enable (F3), so the selected side
       runs through the reset, and clk_sel must not change while rst_pix_n
       is low.
     - run: HI-LO-HI switching simulation, with pixel resets 60 ps after a
       rising edge in HI and in LO, the pulse-width check on every clk_pix
       phase and queued curve words checked afterwards
   * - S3
     - The copy that runs as a pixel reset ends completes within about 60
       clocks, which ends the zero output of R16 while both banks still hold
       curves that were never written.
     - minor
     - CTRL has an out_enable bit, 0 after reset, and out_rgb is 0 while the
       active out_enable is 0.
     - bench: first frames after reset with the curves unwritten; run:
       four-state reset simulation
   * - S4
     - The value 0 has no leading one and falls to index 0, the entry of value
       1, so black leaves with the code of the smallest linear step, a raised
       black in PQ.
     - serious
     - The value 0 has its own entry at index 1, which no other value uses.
     - bench: black and value 1 with a PQ output curve
   * - C1
     - The plan fed each SRAM clock from the tree's third level on the path to
       the nearest register leaf. Where that leaf is a gated plane or cursor
       register, the SRAM is clocked through the gate, and curve or cursor
       words written while the unit is disabled are lost.
     - serious
     - The tap is taken on the path to the nearest ungated leaf, as the clock
       tree script already did, and the plan now says so. No SRAM clock in the
       routed layout passes a clock gate.
     - run: SRAM clock item of the clock check at every mode and corner,
       which fails on a layout with one SRAM clock moved below a gate
   * - C2
     - The new chain order is handed to test, and a chain with two flops
       swapped in the table keeps its length and polarity, so a shift through
       the chain alone passes.
     - minor
     - None in the design. The scan shift simulation reads every flop after
       the shift and compares it with its position and polarity in the table,
       and then loads each flop's position, one bit a load, so that any two
       flops differ in some load.
     - run: scan shift simulation on the routed netlist, which fails on a
       table with two flops swapped that the first pattern alone passed
   * - C3
     - The plan said every SRAM is clocked ahead of the registers around it,
       but at FF one is up to 1 ps late, and its inputs get no hold help.
     - minor
     - The text gives the measured range at FF, and the hold buffers cover the
       difference.
     - run: sign-off hold at FF in every mode (run 009)
   * - C4
     - The interface said the scan ports are timed in shift alone, while the
       constraints of hi and lo time them against their chain's tree.
     - minor
     - The interface gives the budget of every port in every mode.
     - run: sign-off port budgets in hi, lo and shift (run 009)
   * - C5
     - In capture clk_scan clocks both trees, and the copies from the ring
       side to the pixel side become paths of one clock, which no signed-off
       mode checks for hold. The ring tree arrives earlier, and the routed
       layout of run 011 missed hold on 229 endpoints at FF, by up to
       15.5 ps.
     - serious
     - The ring tree is delayed at its root to lag the pixel tree, the flow
       repairs capture hold after the clock tree with constraints of its own,
       and the capture check times the routed layout.
     - run: capture check at SS and FF (``make check-capture``), which fails
       on the layout of run 011
   * - P1
     - A gate on the cursor buffer clock contradicts the SRAM clock rule,
       because the clock tree step joins every SRAM clock pin to an ungated
       early tap, so the gate would drive nothing and the netlist would differ
       from the RTL. Placed below the cursor unit gate instead, a frame-start
       copy that turns the cursor off stops the macro clock while a queued
       word pops, and the word is lost.
     - serious
     - The cursor buffer has a gate of its own beside its clock pin, fed from
       an early tap and never below a unit gate, enabled by any read or
       write of the cycle, a queue pop included, or the pixel reset. The SRAM
       clock check is restated, and hold at the macro's inputs is timed again
       at FF. That timing found 1,076 hold buffers at the macro's inputs with
       the gate on the curve SRAMs' tap level (run 017), so its tap stands one
       level nearer the root.
     - run: cursor copy simulation (``make sim_cursor_copy``), in which a copy
       turns the cursor off with a word queued and every word is read back,
       and which fails with the pop dropped from the gate enable and with the
       macro clocked from clk_cursor (``make fault_cursor_copy``); run:
       equivalence of the placed and clock tree netlists with the RTL
       (``make equiv``); run: SRAM clock item of the clock check
       (``make check-clocks``); run: sign-off hold at FF in every mode
   * - P2
     - The clk_pix sinks of release 1.0 spread from 195.5 to 256.1 ps at SS
       (60.6 ps of 80), and a gate at a leaf adds about 30 ps, which gives
       about 90 ps. Gates fed a level higher failed the skew and port
       register targets in run 008.
     - serious
     - In clk_pix, gates stand only in the row below the root, one for each
       group of active copies, each driving a subtree that the tree builder
       balances. No gate stands below another, and leaf gates are used in
       clk_ring alone.
     - run: skew and insertion delay at every corner over all sinks, and for
       the gated and the ungated sinks apart (``make check-clocks``); run:
       sign-off clock checks in hi and lo
   * - P3
     - Gating erodes hold on paths that are already tight, while the plan
       read as if hold buffers were not allowed. Scan capture at FF stands at
       +9.2 ps on the ring-to-pixel copy paths, a later capture clock on the
       active copies takes that away, and every gated bank becomes a leaf of
       its own for the scan stitches.
     - serious
     - Hold is repaired after the tree in hi, lo, shift and capture, and its
       cells and power count in the goals. The ring tree's lag is measured
       again, and the chains are stitched again by leaf with the gated
       subtrees as groups.
     - run: sign-off hold at SS and FF in every mode; run: capture check at
       SS and FF (``make check-capture``); run: scan shift simulation on the
       routed netlist (``make sim_scan_shift``)
   * - P4
     - The power goals were read as unmeasurable, because only the locked
       bench could mark the streaming window.
     - minor
     - None for the measurement. Sign-off takes the window as absolute times
       in the limits, and its macro power holds the Liberty power and the
       added setting together, so the logic power is the total less the
       macro power (32.1 mW on the release 1.0 layout, 66.6 mW less
       34.5 mW). The plan said that 66.6 mW is drawn, although 4.5 mW of it
       is the allowance for the IR analysis, and that wording is corrected.
     - run: goals check of the whole sign-off run (``make signoff``)
   * - P5
     - A cursor buffer setting of 0.6 mW counts under the specification's
       1 mW on a 4K raster, where the gated macro is clocked in well under
       10% of cycles. A gate on the curve address registers enabled by their
       writes alone misses the address step on the fourth data write and the
       quarter count on every data write.
     - serious
     - The cursor buffer setting is 0.87 mW, its 1 mW less its leakage. The
       gate enables of the curve address registers include both steps. The
       return from SLVT to LVT leaves clock-path cells and gates alone (R9).
     - run: sign-off power and IR drop, with the cursor buffer's figure in
       the power report; bench: curve loads of up to 128 words after one
       address write in every case, read back through the pixel path; run:
       insertion-delay item of the clock check (``make check-clocks``)
   * - E1
     - Every spare marked dont-touch, the spare flops included, stops the
       base at the clock tree, because the tree builder stops on a
       dont-touch flop. Integration ends after global placement and would not
       show it.
     - serious
     - The spare gates, buffers and tie cells and the tie nets are
       dont-touch, and the spare flops are FIXED only. The cell check confirms
       after each stage that every spare keeps its master, place and ties and
       is in no chain, tree or hold repair.
     - run: the base built to GDS by ``make signoff``; run: cell check on the
       DEF of every stage from detailed placement to the final layout
       (``make check-cells-stages``), which fails on 13 broken copies
       (``make fault_spares``)
   * - E2
     - Incremental routing on the routed database moves neighbouring wires
       and clock trunks, whatever their wire type. The change lies beside the
       ring node, about 25 um from the clk_pix root, so a moved trunk would
       change the skew (77.3 of 80 ps at SS in release 1.1), the port
       register spread, the insertion delay and the SRAM hold, and no SLVT
       clock cell may be added to repair it.
     - serious
     - Only the touched nets are routed, in a scratch session read from the
       patched DEF with every other net made special with its wires, and
       their wiring is spliced into the patched DEF. A goal of the ECO's
       sign-off holds the rerouted nets to exactly the touched ones.
     - run: the ECO sign-off's frozen check and its nets_rerouted goal; run:
       clock check on the ECO layout (``make eco-checks``)
   * - E3
     - One committed chain order cannot serve both layouts. The ECO flop adds
       a stage and, through SDFHx1's QN, an inversion, so either the base's
       or the ECO's flush fails, and a committed order goes stale whenever
       placement changes.
     - serious
     - The ECO script writes the ECO's chain table from the base's own
       stitching output beside the ECO database, and each scan shift
       simulation reads the table of its own layout. No committed file holds
       a chain order.
     - run: scan shift simulation through every chain of the base and of the
       ECO layout (``make sim_scan_shift``, ``make eco-checks``)
   * - E4
     - The plan's pixel-reset case expected the bit unchanged. A pixel reset
       refuses curve writes, and the copy that follows it refuses settings,
       so a correct design sets the bit under traffic. The first access after
       the pixel reset ends was missing.
     - serious
     - Three cases: a pixel reset in mid-traffic, in which exactly the refused
       writes set the bit, one with no refused write, which leaves it
       unchanged, and a curve write and a STATUS read in the first ring cycle
       after rst_pix_n is released.
     - bench: run write_refused of the patched bench, with four pixel resets
       in mid-traffic and STATUS read after every write attempt, a pixel reset
       with no refused write, and a curve write and a STATUS read in the
       first ring clock after rst_pix_n rises; every STATUS read of every run
       compared with the bench's own count of refused writes
   * - E5
     - The spare rules of the project's checks fail on the ECO layout, where
       the used flop stands on a ring leaf and in a chain.
     - minor
     - The ECO script lists the used spares. The rules hold for the unused
       ones, the used ones count as design cells, and the count of cells in
       each cluster stays the base's.
     - run: cell, clock and floorplan checks on the ECO layout
       (``make eco-checks``); run: the same checks on a broken copy with and
       without the list of used spares (``make fault_spares``)
   * - G1
     - The plan allowed up to four stages to be added within the limit of 36.
       The locked testbench checks every output position 32 clocks after its
       input, the model that made the cases uses 32, and the cursor case
       rewrites a slot exactly L + 2 clocks after the line's in_eol. At
       L = 33 every run of the bench fails, and with it the gate-level
       simulation and the mutant check.
     - serious
     - The latency stays exactly 32 clocks in hi and lo at both grades. A
       long stage is fixed by moving logic across the existing registers,
       never by adding a stage. A change of latency would be a decision of
       its own, with its own change to the testbench, the model and the
       cases.
     - bench: latency figures in hi and lo; bench: every run of the locked
       bench in the configurations of both grades
   * - G2
     - The 1.06 GHz grade's goal of 28.0 mW of logic power leaves 0.91 mW
       above release 1.2's 27.1 mW (run 021). A plane flop draws about 2.0 uW and the
       tree about 0.65 uW for each sink (run 014), so a stage added to both
       planes costs about 0.58 mW and one in the blender about 0.29 mW, and
       a higher SLVT share takes back part of the 0.53 mW that the return to
       LVT saved (run 015). The same layout must meet both grades' goals.
     - serious
     - No stage is added (G1). The margin pays for the SLVT cells, the sizing
       and any setting register, each clock gated where it loads rarely. The
       logic power at 0.943 ns is measured after each change from the first
       placed run on. If 28.0 mW cannot be held after three well-founded
       attempts, the miss stands on the 1.06 GHz configuration with its
       figure, and release 1.2 stays the hand-off of the 1.06 GHz chip.
     - run: the whole sign-off runs of both configurations; run: the logic
       power at 0.943 ns in the record of each run after each change, 27.50,
       27.46, 27.43, 27.43, 27.42 and 27.42 mW in runs 023 to 028
   * - G3
     - The plan allowed a multicycle path from an active setting copy
       wherever the copy never changes while a valid pixel can be captured
       behind it. After a pixel reset the west stream takes positions from
       the first clock and the reset-exit copy runs at once, with valid
       pixels in stages 1 to 32, so no such condition holds in the locked
       resets case.
     - serious
     - No multicycle path on these paths, which stay single-cycle paths. A
       setting may instead be registered again beside its unit, recoded for
       its multiplier, which adds one clock to the copy and none to the
       pixels. Release 2.0 registers no setting again.
     - bench: resets and first_frame runs of the locked bench at both
       grades; run: sign-off's count of timing exceptions in both
       configurations, against 19 in release 1.2 (run 021)
   * - G4
     - The plan said that the lo runs scale clk_ring with the pixel clock,
       which they do not: 3.7, 2.2, 3.1 and 5.0 ns give 2.2, 1.3, 1.8 and
       3.0 pixel clocks per ring clock. The first_frame run at 0.841 ns with
       clk_ring at 4.46 ns keeps the 1.06 GHz grade's 5.3 and never sees the
       1.188 GHz grade's 5.95.
     - minor
     - The specification gives every run's ring period with its reason. The
       curve_bank, cursor, resets and write_refused runs at 0.841 ns with
       clk_ring at 5.0 ns cover the grade's ratio, and the first_frame run
       at 4.46 ns is named as a copy of the 1.06 GHz run scaled in time.
     - bench: curve_bank, cursor, resets and write_refused in the
       configuration of the 1.188 GHz grade, at 0.841 and 5.0 ns
   * - G5
     - The skew target of 80 ps counts the SRAM clock pins among the sinks,
       but those pins are taken off the tree and fed from early taps, so the
       tree builder balanced the registers alone. On the layout of run 026
       the earliest sinks were the clock pins of u_p1_eotf_b (177.2 ps) and
       u_p1_eotf_g, tapped above a branch whose registers arrive early, and
       the project's clock check measured 84.2 ps of clk_pix skew over every
       sink in hi at SS. Sign-off's own skew figure, 49.7 ps, leaves the
       SRAM clock pins out and passed.
     - serious
     - After the tree is built, an SRAM clock pin that leads the mean
       register arrival by more than 50 ps at SS gets a delay buffer on its
       own net beside the pin, one at a time and at most four, until its
       lead is 50 ps or less. Four curve SRAMs took one buffer each, which
       brought their leads from 77.8, 74.1, 54.3 and 54.2 ps to 47.2, 38.9,
       19.0 and 18.7 ps and added 223 hold buffers on SRAM write data
       (run 027).
     - run: the clock tree stage's lead of each SRAM clock pin at SS in its
       log and its SRAM clock report; run: clock check in hi and lo at every
       corner (``make check-clocks``), whose skew over every sink counts the
       ten SRAM clock pins and names the earliest, 64.0 ps at SS in hi on
       the layout of run 027
   * - D1
     - The first draft sized the compact outline at 299.7 x 119.88 um and
       counted about 16,400 um2 for the cells, the four pin channels
       included, which the base keeps clear of logic with a soft placement
       blockage (2,688 um2). Global placement would have had about
       13,860 um2, which release 2.1's 9,729 um2 of routed cells fill at
       70%, against 42% in the base, and no step of the plan freed area.
     - serious
     - The outline is sized by the area that global placement can use, the
       core less the macros, their halos and the channels' blockage, which
       release 2.1's routed cells may cover at 65% at most. That gives
       305.1 x 122.04 um, 15,139 um2 for placement covered at 64.3%, and a
       die 18% smaller than the base's. The compact layout is judged at
       placement and on the global routes (placed timing, overflow and
       congestion map) before any later stage, and the channels' blockage
       and the density setting are the first changes where it does not
       close.
     - run: record of the first placement and global route of the compact
       outline (run 035); run: both compact sign-offs, ``ovl_compact`` and
       ``ovl_compact_1188``
   * - D2
     - The plan allowed an RTL change for a path that the compact floorplan
       makes long. Both outlines take one synthesis, so such a change would
       move the base, whose figures, release run and logic power margin of
       0.54 mW at 0.943 ns belong to release 2.1.
     - serious
     - The RTL of release 2.1 is locked for release 3.0, and the compact
       layout closes by physical means alone. An RTL change would be a new
       release of both outlines, each signed off again.
     - run: sign-off's lock check; run: the base's DEF compared with run
       033's in the record of the release run of release 3.0
   * - D3
     - The plan ran the four whole sign-offs of make signoff two at a time.
       At up to 36 GB each that can need about 72 GB on a machine of 47 GB,
       and a sign-off stopped for lack of memory fails make signoff.
     - serious
     - Two sign-offs run side by side only where their measured peaks
       together leave a margin of 6 GB on the machine, and one at a time
       otherwise or where a peak has not been measured. Each run records
       its peak memory and its time.
     - run: the release run of release 3.0 (``make signoff``) and its
       record, with the peak memory of each sign-off
   * - D4
     - The first draft gave the die area as 35,927.8 um2, but
       299.7 x 119.88 um is 35,928.04 um2, so a window of 1 um2 around the
       stated figure would have failed both compact configurations.
     - minor
     - The die area is that of the outline of D1, 305.1 x 122.04 um =
       37,234.40 um2, inside the window of 37,234 to 37,235 um2 of the
       locked limits.
     - run: die area goal of both compact sign-offs
   * - F1
     - A copy that clears a plane enable in mid-line stops the plane's gated
       clock with valid positions inside, and the blender reads the held
       stage 18 valid, so a plane disabled by a late copy or by the copy
       after a ring reset stays opaque with its last pixel.
     - serious
     - Every output that ungated logic reads from a gated unit is ANDed with
       the unit's active enable, the plane valid at the blender and the curve
       SRAM read enable among them, and a copy that finds a unit disabled
       clears its valid bits.
     - bench: plane_off_reset, plane_off_late and plane_off_lo
   * - F2
     - The two mux sides decided from independent samples of clk_sel, each
       testing only the other side's enable flop. A select change reversed
       2.0 ns later turned both enables on, with clk_pix phases down to
       34 ps at the ports.
     - serious
     - A four-phase request and grant handshake in which only the lo side
       reads clk_sel and every step waits until the other side's last step
       has been seen (section 4.3 of the specification).
     - run: switching simulation with reversals (``make sim_switching``);
       run: the mux alone under random select changes (``make
       sim_clock_mux``)
   * - F3
     - The pixel reset cleared the side that clk_sel deselects, so a reset
       during a switch cleared the enable of the side that still drove
       clk_pix in the middle of a high phase, giving high phases of 58 to
       100 ps.
     - serious
     - The reset never clears a running enable. It holds the handshake
       towards the named side, and clears the other enable only after seven
       edges of the named source, when a running source has switched itself
       off.
     - run: switching simulation with resets during switches; run: the mux
       alone with resets after select changes
   * - F4
     - The curve FIFO's ring half cleared its write pointer in the ring clock
       in which it raised the link reset. The two reach clk_pix through
       separate synchronizers, so the pixel half could see the pointer jump
       from 6 to 0 while out of reset and write a stale entry into a curve
       SRAM.
     - serious
     - The ring half clears its write pointer only after the pixel half has
       acknowledged its link reset, and releases it two ring clocks later,
       after the cleared pointer has crossed. A ring reset changes the
       ring-side copies two ring clocks after it drops the copy's
       acknowledge, so a copy that it cuts short loads whole values or none.
     - run: curve FIFO ring reset simulation with either synchronizer a
       clock late (``make sim_curve_reset``)
   * - M1
     - The reset holds the handshake flops at once, so it can change an
       enable's next value at any time. An enable flop that samples that
       change at its falling edge has only the low phase to settle.
     - serious
     - Each enable takes its next value from a flop on the rising edge of its
       source, so such a change has a whole period to settle.
     - run: the mux alone with resets 0.1 to 5 ns after select changes
   * - M2
     - A reset of one clk_pix period that falls and rises inside the pause of
       a switch meets no clk_pix edge, so the pixel domain is never reset.
     - serious
     - A pixel reset that can fall within 20 ns of a change of clk_sel must
       last at least 20 ns, a rule of section 4.3 of the specification.
     - run: switching simulation, 10 ns resets during switches with the
       reset-exit copy seen
   * - M3
     - The plan gave a switch 8 to 15 ns, but a change undone before its
       switch has ended hands the clock over and back, and the last switch
       can end about 20 ns after the last change.
     - minor
     - The switch time is given from the last change, with the bound of
       section 9 of the interface specification.
     - run: the mux alone, longest time from the last change to the new
       source, 19.2 ns at 1.06 GHz
   * - M4
     - The integration notes quoted the longest low phase of the earlier
       mux, 2.6 ns, which this handshake cannot give.
     - minor
     - The figures are those of the switching simulation of this RTL.
     - run: switching simulation
   * - M5
     - Half the 1.06 GHz period is 471.7 ps, not 471.5 ps.
     - minor
     - None. The specification's hi period at the 1.06 GHz grade is
       0.943 ns, which gives 471.5 ps, and the phase bound follows it.
     - run: switching simulation at 0.943 ns
   * - M6
     - The plan did not say when a side owns the clock, so an enable built
       on clk_sel, the grant and the stale copy of the other enable could
       switch on beside the other.
     - minor
     - Section 4.3 defines ownership by the request, the grant and their
       copies, and says that the copy of the other enable only guards the
       reset and power-up.
     - run: the mux alone
   * - M7
     - The plan did not say how long the named side's copy of the other
       enable reads on, and held for the whole reset it would keep clk_pix
       stopped.
     - minor
     - It reads on for the first four falling edges of the named source
       after the reset began.
     - run: switching simulation, resets during switches
   * - M8
     - clk_sel is set up during the power-up reset, so the rule that it
       holds still while rst_pix_n is low cannot be kept from the first
       clock.
     - minor
     - The power-up reset is counted from when clk_sel is stable and the
       named source runs.
     - run: four-state reset simulation with either clock held
       (``make sim_reset_x``)
   * - M9
     - The plan did not say whether the mux flops are scanned, nor what a
       tester's clocks do to them.
     - minor
     - The mux flops are on no chain, scan_mode forces both enables off
       after their flops, and the block is reset after scan.
     - run: floorplan check of the non-scan flops; run: scan shift
       simulation
