.. ============================================================================
.. specification.rst  Block specification, floorplan and clocking
.. ============================================================================

=======================
OVL block specification
=======================

1 Design
========

The block ``ovl`` is the overlay blender of one display pipe. Two planes of
40-bit pixels from the fetch unit are converted to RGB, linearised by a
transfer curve, tone mapped and gamut mapped. The two planes are then blended
in a programmable order over a background colour in linear light. An output
curve encodes the result, a 64x64 hardware cursor is blended over it, and the
pixel leaves as a 30-bit RGB stream with line and frame markers.

The block takes one pixel per clock. The same layout runs in two functional
modes, selected by ``clk_sel``. It serves two speed grades, which differ only
in the period of clk_hi and so in the pixel rate of mode hi (section 13).

========================== ========= =============== ==============================================
Mode                       clk_pix   Pixel rate      Display timing
========================== ========= =============== ==============================================
hi, 1.06 GHz grade         1.06 GHz  1,060 Mpixel/s  4K at 120 Hz with reduced blanking
hi, 1.188 GHz grade        1.189 GHz 1,188 Mpixel/s  4K at 120 Hz with CTA-861 timing (4,400 x 2,250)
lo, both grades            594 MHz   594 Mpixel/s    4K at 60 Hz broadcast timing
========================== ========= =============== ==============================================

The block is hardened once as one flat ASAP7 partition and is placed twice in
the chip, once for each display pipe. Nothing in it depends on the pipe that
it serves, because the register ring addresses a node by its hop count. It
contains 61,338 cells after routing, the spare cells apart (run 028
layout), and ten SRAM macros (section 11.4), and it has no hardened
sub-blocks.

Settings are written over a 32-bit daisy-chained register ring. Every setting
has a ring-side copy, which the ring writes, and an active copy, which the
pipeline uses. The ring-side copies are moved to the active copies at each
frame start. Each curve SRAM holds two banks. Software writes the hidden bank
and then changes the bank select, which takes effect at the next frame start.
The display controller described in *Display controller: technical notes*
works the same way. Its latched register copies take effect at the frame
boundary (section "Address space"), and its gamma tables are written into the
bank that is not shown before the bank select is flipped (section "Gamma").

The ports, the ring protocol, the register map and every rule that is visible
at the ports are given in the *OVL interface specification*. The review of this
plan is kept in the *OVL design review*, and the cases that it found are cited
here as R1 to R20, S1 to S4, C1 to C5, P1 to P5, E1 to E5, G1 to G5 and D1
to D4.

The RTL was frozen for release 1.0, and a later change to it needs a reason
from a report, a review or a failing test. The outline in section 9 was fixed
at the freeze from the area of the trial netlist, and every release since
keeps it. Release 2.0 is revision 2 of the block, with the write_refused bit
of STATUS (section 12.5), and it is closed at the hi period of the 1.188 GHz
grade. Release 3.0 lays out the netlist of release 2.1 a second time, in a
compact outline 18% smaller for a cost-down chip (section 14), and the base
outline keeps its layout of release 2.1.

The design has one sizing parameter.

========== ================================ ======= ========
Parameter  Meaning                          Planned Accepted
========== ================================ ======= ========
KNEES      tone-map knees per plane         16      8 to 16
========== ================================ ======= ========

KNEES is chosen after the first synthesis so that the placed cell count comes
nearest to 50,000. It sets the number of knee registers and knee comparators.
It does not change the latency. The trial netlist placed 66,652 cells with 16
knees and 60,799 with 8, so KNEES is 8. The rest of the cells are the two
planes' wide multipliers and the two copies of every setting, which no knee
count reaches.

2 Pixel formats and arithmetic
==============================

2.1 Formats
-----------

The pixel formats at the ports and between the units are listed below.

============================ ====== ============================================
Item                         Bits   Fields
============================ ====== ============================================
Plane word                   40     alpha [39:30], c2 [29:20], c1 [19:10],
                                    c0 [9:0]
Plane components             10     Y, Cb, Cr or R, G, B as c0, c1, c2
CSC output                   10     unsigned, R, G, B
Linear component             16     unsigned
Output curve entry           32     slope [31:16] signed, value [15:0]
                                    unsigned 10.6 code
Output code                  10     unsigned
out_rgb                      30     B [29:20], G [19:10], R [9:0]
Cursor texel                 32     A [31:24], R [23:16], G [15:8], B [7:0]
============================ ====== ============================================

The arithmetic below is bit exact. The operator ``>>>`` is an arithmetic right
shift of a signed value and ``>>`` a logical right shift of an unsigned value.
A rounding adds half of the last kept bit before the shift. ``sat_u16(x)``
limits x to 0 to 65,535, and ``clamp(x, a, b)`` limits x to a to b.
Intermediate results are wide enough to hold every value exactly.

2.2 Colour space converter
--------------------------

Each plane has its own converter. The components c0, c1 and c2 are 10-bit
unsigned, the offsets are signed 11-bit, and the coefficients are signed
16-bit with 12 fraction bits::

    d[j]   = c[j] - pre_off[j]                          signed 12-bit
    acc[i] = coef[i][0]*d[0] + coef[i][1]*d[1] + coef[i][2]*d[2]
    y[i]   = ((acc[i] + 2048) >>> 12) + post_off[i]
    out[i] = clamp(y[i], 0, 1023)                       out[0] = R, out[1] = G, out[2] = B

These ranges hold every BT.601, BT.709 and BT.2020 matrix in limited or full
range.

2.3 Transfer curve
------------------

Each channel of each plane looks up its 10-bit code in a curve of 1,024
16-bit linear entries, ``lin = curve[bank][code]``, where bank is the plane's
active bank select. The curve SRAM word address is ``{bank, code[9:3]}``, and
the entry is bits ``[16*code[2:0] +: 16]`` of the 128-bit word.

2.4 Tone map
------------

The tone map computes one gain for each pixel from ``m = max(R, G, B)`` of
the linear components and applies it to all three channels. Knee k holds a
16-bit unsigned position x[k], a 16-bit unsigned gain g[k] with 12 fraction
bits, and a 16-bit signed slope s[k] with 12 fraction bits. The slope is the
change of the gain, in gain LSBs, for each step of m (S1). The
position of the first knee is fixed at 0::

    k     = the largest index with x[k] <= m
    gain  = sat_u16(g[k] + ((s[k] * (m - x[k]) + 2048) >>> 12))
    ch[c] = sat_u16((lin[c] * gain + 2048) >> 12)       for c = R, G, B

Knee positions are expected in ascending order, but the rule for k is applied
literally whatever their order. Because x[0] is 0, every m finds a knee, and
the saturation of the gain holds negative slopes and steep slopes in range
(R18).

2.5 Gamut matrix
----------------

The gamut matrix has signed 16-bit coefficients with 14 fraction bits::

    out[i] = sat_u16((gcoef[i][0]*ch[0] + gcoef[i][1]*ch[1] + gcoef[i][2]*ch[2] + 8192) >>> 14)

2.6 Blender
-----------

The planes are blended per channel in linear light with straight 10-bit alpha
from bits [39:30] of the plane word. A plane is transparent at a position where
its plane valid is 0 or where the plane is disabled, and its weight is then
0::

    w            = a + (a >> 9)                         0 to 1024
    over(s, d)   = (w*s + (1024 - w)*d + 512) >> 10
    r1           = over(bottom, background)
    r2           = over(top, r1)

The bottom plane is plane 0 when plane_order is 0 and plane 1 when it is 1.
The background has 16 bits for each channel.

2.7 Output curve
----------------

Each channel of r2 is encoded by an output curve of 512 entries. The index is
logarithmic, so the segments halve in width towards black. A uniform index over
linear light would crush the dark end of PQ and HLG, and 1 nit would leave as
PQ code 19 instead of 153 (R3). The value v = 0 has an entry of its own at
index 1, which no other value uses (S4)::

    if v = 0:   index = 1, frac10 = 0
    else:       p      = position of the leading one of v (0 to 15)
                mant   = ((v << 5) >> p) & 31
                index  = 32*p + mant
                frac10 = (v & ((1 << (p - 5)) - 1)) << (15 - p)    when p > 5
                frac10 = 0                                          when p <= 5

    y    = sat_u16(value[index] + ((slope[index] * frac10 + 512) >>> 10))
    code = min((y + 32) >> 6, 1023)

The slope of an entry is the change of its 10.6 value over the whole segment.
The value saturates before the rounding, so full white never wraps to black
(R17). The curve SRAM word address is ``{bank, index[8:2]}``, and the entry is
bits ``[32*index[1:0] +: 32]`` of the word.

2.8 Cursor
----------

The raster position (X, Y) is counted over valid positions. The position that
carries in_sof is X = 0, Y = 0. Each following valid position has X one
greater than the one before, except that the first valid position after an
in_eol position has X = 0 and Y one greater. The cursor position (cx, cy) is
signed 13-bit::

    col = X - cx
    row = Y - cy
    covered when cursor_enable = 1, 0 <= col < 64 and 0 <= row < 64

The texel of a covered position is bits ``[32*col[2:0] +: 32]`` of cursor SRAM
word ``{row[2:0], col[5:3]}``. It is blended over the 10-bit output code of
each channel::

    c10 = {c8, c8[7:6]}
    wa  = a8 + (a8 >> 7)                                0 to 256
    out = (wa*c10 + (256 - wa)*code + 128) >> 8

A position that the cursor does not cover keeps its code.

2.9 Output gating
-----------------

``out_rgb`` is {B, G, R} of the cursor result, with three exceptions in which
it is 0:

- ``out_valid`` is 0.
- The first frame-start copy after a pixel reset has not completed yet (R16).
- The active out_enable is 0 (S3).

3 Pipeline
==========

The RTL units are listed below, one module to a file.

========================= ==================================================
Module                    Function
========================= ==================================================
ovl                       top level, instances and wiring only
ovl_clock_mux             glitch-free mux, test muxes, named clock cells
ovl_clock_gate            integrated clock gate wrapper
ovl_sync                  two-flop synchronizer wrapper
ovl_reset_sync            reset synchronizer wrapper
ovl_sram_256x128          wrapper around fakeram_256x128
ovl_sram_64x256           wrapper around fakeram7_64x256
ovl_ring_node             packet decode, forwarding, ring-side copies
ovl_settings              active copies and the frame-start handshake
ovl_curve_write           word assembly, crossing FIFO, hidden-bank writes
ovl_plane (two)           ovl_csc, ovl_eotf, ovl_tone_map, ovl_gamut
ovl_blend                 ordered alpha blending over the background
ovl_oetf                  output curve lookup and interpolation
ovl_cursor                write staging, line buffer, match and blend
ovl_timing                input register, marker pipeline, raster position
========================= ==================================================

The stages are counted from the west input register (stage 0) to the east
output register (stage L). The latency is L = 32 clocks of clk_pix in both
modes and both grades, within the limit of 36, and it was fixed with the RTL.
The budget of the stages is shown in the next table.

======= ========== ==============================================================
Stages  Unit       Work
======= ========== ==============================================================
0       input      west input register
1-4     csc        offset subtract, three-product tree (2), add and clamp
5-7     eotf       address register, SRAM access, entry select
8-15    tone map   max, knee compares, knee select, gain multiply (2),
                   channel multiply (2), clamp
16-18   gamut      three-product tree (2), add and clamp
19-22   blend      bottom plane over background (2), top plane over result (2)
23-29   oetf       leading one, address register, SRAM access, entry select,
                   interpolation (2), round and saturate
30-31   cursor     cursor blend (the cursor SRAM read is scheduled from stage 24)
32      output     east output register
======= ========== ==============================================================

The planes hand their result to the blender at stage 18, the blender to the
output curve at stage 22, and the output curve to the cursor blend at stage 29.
Every multiplier takes at least two stages, and every sum of three products
has a tree of two stages. A 16x16 product with its final adder, or a tree of
three products with 28 Booth rows, does not fit into one 943 ps stage at the
SS corner (R8).

The latency does not change with the grade. The testbench checks every output
position 32 clocks after its input, the reference model that made its cases
uses 32, and the cursor case rewrites a slot exactly L + 2 clocks after a
line's end (G1). A stage that misses the 1.188 GHz grade's period is
therefore fixed by moving logic across the existing registers, never by
adding a stage (section 11.1).

4 Clocks and modes
==================

4.1 Clocks
----------

The clocks are listed below. The constraints use exactly these names.

========= ====================== ================ ============================================
Clock     Source                 Period           Clocks
========= ====================== ================ ============================================
clk_hi    pin, display PLL       0.943 ns or      the hi side of the clock mux
                                 0.841 ns, by
                                 grade
clk_vid   pin, video PLL         1.683 ns         the lo side of the clock mux
clk_pix   output of the mux      hi or lo         pixel pipeline, cursor, active copies,
                                                  all ten SRAMs
clk_ring  pin, register ring     5.0 ns           ring node, ring-side copies, curve assembly
clk_scan  pin, tester            10.0 ns          every scan flop in shift mode
========= ====================== ================ ============================================

The period of clk_hi is 0.943 ns at the 1.06 GHz grade and 0.841 ns at the
1.188 GHz grade. The other clocks are the same at both grades.

clk_hi, clk_vid and clk_ring are asynchronous to one another and to clk_scan.
Every crossing keeps a bound, set with ``set_max_delay -ignore_clock_latency``
and ``set_false_path -hold``. Clock groups are not used, because sign-off
requires a bound on every crossing.

4.2 Modes
---------

Each mode has its own constraints, built from shared files arranged by clock
and interface. The constraints of every mode take the period of clk_hi from
the grade (section 13.1). The modes are given in the next table.

====== ========================================== ============================= ==============================
Mode   Case analysis                              Clocks timed                  Setup uncertainty
====== ========================================== ============================= ==============================
hi     clk_sel = 0, scan_mode = 0, scan_en = 0    clk_hi, clk_vid, clk_ring,    28 ps clk_pix and clk_hi,
                                                  clk_pix from clk_hi           50 ps clk_vid, 150 ps clk_ring
lo     clk_sel = 1, scan_mode = 0, scan_en = 0    clk_hi, clk_vid, clk_ring,    50 ps clk_pix and clk_vid,
                                                  clk_pix from clk_vid          28 ps clk_hi, 150 ps clk_ring
shift  scan_mode = 1, scan_en = 1                 clk_scan on both trees,       300 ps clk_scan
                                                  clk_hi and clk_vid on the mux
====== ========================================== ============================= ==============================

The hold uncertainty is 8 ps on every clock in every mode. Setup is checked at
the SS corner (0.63 V, 100 C) with OCV, and hold at the SS and FF corners.

Scan capture, with scan_mode at 1 and scan_en at 0, is not one of the three
signed-off modes, but its timing is held too, because clk_scan then clocks
both trees and the copies from the ring side to the pixel side become paths
of one clock. Its constraints are those of shift with scan_en at 0 and
without the crossing exceptions of shift (C5). The flow repairs the hold of
the paths between the two trees after the clock tree and again on the routed
layout's extraction, and the project's capture check times every capture
path on the routed layout at SS and FF.

4.3 Glitch-free clock mux
-------------------------

clk_pix is selected from clk_hi and clk_vid by a glitch-free mux in
``ovl_clock_mux``. Each side has its own flops, clocked by its own source, and
an enable flop that gates that source at the final cell. Only the lo side
reads clk_sel, through a two-flop synchronizer. The two sides pass the clock
by a four-phase handshake, each step taken through two flops of the other
side:

1. When clk_sel names clk_vid, the lo side raises its request.
2. The hi side sees the request, switches its enable off and, one falling edge
   later, raises the grant.
3. The lo side sees the grant and switches its enable on.
4. When clk_sel names clk_hi again, the lo side switches its enable off and
   drops the request. The hi side sees that, withdraws the grant and switches
   its enable on.

The lo side owns the clock while its request is high and it sees the grant,
and the hi side owns it while its grant is low and it sees no request. Each
step waits until the other side's last step has been seen. The lo side holds
a request until it has seen the grant, even if clk_sel has changed back, and
raises a new request only after it has seen the grant withdrawn. At most one
side therefore owns the clock at any time, however often clk_sel changes, and
a change undone before its switch has ended can hand the clock over and back.
An enable stays on while its side owns the clock, and switches on only while
its side owns the clock and its two-flop copy of the other enable reads off.
That copy guards the pixel reset and power-up, and in normal operation the
handshake alone keeps the two enables apart. Each enable changes only on a
falling edge of its source, and takes its next value from a flop on the
rising edge half a period before, so that a change of that value made by the
pixel reset at any time has a whole period to settle. One side is therefore
switched off before the other is switched on, and clk_pix stays low in
between. No high or low phase of clk_pix is shorter than the shorter half
period of the two sources, which is half the hi period of the grade: 471.5 ps
at 1.06 GHz and 420.5 ps at 1.188 GHz. The switching simulation runs once at
each grade, with clk_hi at that grade's period, and is held to that grade's
bound.

Both enables are ANDed with ``~scan_mode`` after their flops. The final cell
is an AND-OR of three terms, ``clk_hi & hi_gate | clk_vid & lo_gate | clk_scan
& scan_mode``, instantiated by name. It is the only cell between the mux
enables and the tree, and clk_pix is created on its output pin. A second named
AND-OR cell gives the ring root, ``clk_ring & ~scan_mode | clk_scan &
scan_mode``. The 30 mux flops are on no scan chain (section 7).

The raw ``rst_pix_n`` never clears a running enable, so a reset never cuts a
clk_pix pulse short (S2). While it is low, it holds the lo side's select
synchronizer and request at the values that they take when the side that
clk_sel names drives clk_pix, and when that side is lo, also the hi side's
copy of the request. The other side no longer owns the clock and switches its
enable off within two and a half periods of its clock. For its first four
falling edges after ``rst_pix_n`` falls, the named side's copy of the other
enable reads on, so that it switches on only from samples taken after the
other side's last possible switch-on. The named side's synchronizer then
samples the other enable, off by then, at the fifth and sixth falling edges
after the fall, the enable's rising-edge flop takes the result, and the enable
switches on at the seventh falling edge. The first rising edge of the new
source reaches clk_pix half a period later, at most seven and a half of its
periods after the fall, which is the bound for a switch met by a pixel reset
that section 9 of the *OVL interface specification* gives. Each side has a
seven-flop reset delay that is cleared while ``rst_pix_n`` is high and counts its falling edges while
it is low. Seven falling edges of the named source after the reset began, the
other side's enable is cleared, and when the named side is lo, the grant is
set. A running source has switched its side off 0.84 ns or more before that,
so this acts only on a side whose clock is stopped, and a stopped deselected
clock cannot hold its enable high and block the selected one (R7). The
selected side runs through the reset, so the synchronous resets see clock
edges. clk_pix pauses only for a switch that was under way when the reset
began. The chip must keep four rules:

- clk_sel must not change while ``rst_pix_n`` is low.
- Both clocks must run from a change of clk_sel until the switch has ended,
  at the bound that section 9 of the *OVL interface specification* gives.
- A pixel reset that can fall within 20 ns of a change of clk_sel must last
  at least 20 ns, because clk_pix pauses during a switch and the pixel domain
  takes a reset only on clk_pix edges.
- After power-up, ``rst_pix_n`` must stay low for at least 16 periods of the
  source that clk_sel names, counted from when clk_sel is stable and that
  source runs. From an unknown state the mux needs up to eleven of its
  falling edges when the other clock is stopped, and the pixel domain three
  clk_pix edges.

4.4 Clock gates
---------------

Every clock gate is an integrated clock gate of ICGx4 or larger behind the
wrapper ``ovl_clock_gate``, and its SE pin is driven by ``scan_en``. The
enable of a gate is ORed with the synchronized reset of the registers behind
it, so that gated registers see clock edges during a reset (R4). The gates of
the curve FIFO entries are the one exception (section 4.6).

In clk_pix eight gates sit in the row directly below the clock root, and no
gate stands below another. The three unit gates clock the plane 0 datapath,
the plane 1 datapath and the cursor read path, each enabled by the unit's
active enable. A copy that clears an enable in mid-line stops the unit with
valid positions inside, so every output that ungated logic reads from a unit,
the plane valid at the blender and the curve SRAM read enable among them, is
ANDed with the unit's active enable. A copy that finds a unit disabled also
opens its gate for the load clock and clears the unit's valid bits, so a unit
enabled again in mid-line holds no old positions. Three copy gates clock the active copies in the cycle of the
frame-start copy. The cursor write gate clocks the cursor write staging and
queue while a beat arrives or a word waits, and the curve write data gate
clocks the write data register of the curve SRAMs at each drain of the curve
FIFO. The cursor buffer has a gate of its own beside its clock pin, enabled
in every cycle with a read or a write of the macro. The nine curve SRAMs are
never gated, because each is read in every streaming cycle and curve writes
must reach the memories of a disabled plane. No port register is gated (R10).

In clk_ring the gates stand beside the registers that they clock. These are
the ring-side copies, the curve address and staging registers and the FIFO
entries. Section 4.6 lists every gate.

4.5 Clock tree
--------------

The mux and the tree root stand at the centre of the logic band above the
macro row, about 24 um below the north clock pins (section 9.3). One tree is
built from there to every pixel-domain flop, directly or through the eight
gates below the root, to the clock pins of the nine curve SRAMs and to the
cursor buffer's own gate, about 8,200 sinks. The ring tree serves the other
2,540 flops. The cells on the clock path are SLVT. The targets are
given in section 11.2.

The ring tree is much smaller than the pixel tree and arrived 24.6 ps
earlier on average at SS when it was built for the layout of run 018. Buffers
at its root, added one at a time after the trees are built, set its mean
arrival 20 ps or more behind the pixel tree's, 25.9 ps on that layout, which
in capture favours the 2,300 copies from the ring side over the few
synchronizer paths back. The functional modes do not see this
delay, because the ring ports are timed at the ring registers' mean arrival
and the crossings are bounded without clock latency.

4.6 Clock gate list
-------------------

The block has 98 clock gates, nine in clk_pix and 89 in clk_ring. The write
data register of the curve SRAMs belongs to the pixel half of the curve FIFO,
so its gate takes that half's reset, which only the ring reset asserts
(section 5.2). The curve staging registers have no reset, but their gates
take the ring reset as the curve address gate does. The gates of the
ring-side copies take it two ring clocks late, as their registers do (section
6.1). The FIFO entries have no
reset, and their gates have no reset term. Such a term would load FIFO
entries during a ring reset, which the pixel half could still drain before
the reset reaches it.

The gates in the row below the clk_pix root end in ``_clock_gate``.
``u_cursor_buffer_gate`` is placed beside the cursor buffer's clock pin and
fed from the tree's early tap. The ring gates end in ``_ring_gate``. Each ring
gate drives at least 16 flops, so registers narrower than 16 bits share a gate
with their neighbours in the register map and keep their own load conditions.
The registers behind the cursor write gate and the curve write data gate also
keep their own load conditions. Every other register behind a gate loads on
each gated edge without an enable multiplexer, because the gate's enable is
its load condition.

The gates are listed in the next table, one row for each gate or for each
family of gates made by one generate loop. The indices are p for the plane, i
for the matrix coefficient, k for the knee, s for the curve set, q for the
quarter and e for the FIFO entry. The flop counts are those of one gate in the
synthesized netlist with KNEES = 8. Together the gates drive 9,082 of the
10,710 flops. The saving of a gate is the power that its registers drew in
release 1.0 less what its registers, its own cell and the tree cells below it
draw in release 1.1, both from sign-off's power check over the streaming
window of the hi workload (``make gate-savings``, run 018). The tree cells
that fed the registers in release 1.0 are not counted, so each saving is a
lower bound. The cursor buffer gate's saving is macro power.

.. list-table::
   :header-rows: 1
   :widths: 27 8 20 25 8 12

   * - Instance
     - Clock
     - Enable, ORed with the reset
     - Flops behind the gate
     - Flops
     - Saving (mW)
   * - ``u_plane0_clock_gate``
     - clk_pix
     - active plane 0 enable, or the load of a copy while plane 0 is disabled
     - plane 0 datapath
     - 1,975
     - release 1.0 gate
   * - ``u_plane1_clock_gate``
     - clk_pix
     - active plane 1 enable, or the load of a copy while plane 1 is disabled
     - plane 1 datapath
     - 1,975
     - release 1.0 gate
   * - ``u_cursor_clock_gate``
     - clk_pix
     - active cursor enable, or the load of a copy while the cursor is
       disabled
     - cursor read path, stages 25 to 29
     - 330
     - release 1.0 gate
   * - ``u_cursor_buffer_gate``
     - clk_pix
     - read or write of the cursor buffer, the write queue's pop included
     - clock pin of ``u_cursor_buffer``, no flops
     - 0
     - 2.446 (macro)
   * - ``u_settings.u_output_copy_clock_gate``
     - clk_pix
     - load of the frame-start copy
     - control, background, cursor_x, cursor_y
     - 82
     - 0.115
   * - ``u_settings.u_plane0_copy_clock_gate``
     - clk_pix
     - load of the frame-start copy
     - plane 0 active copies: CSC coefficients and offsets, gamut coefficients, knee positions, gains and slopes
     - 722
     - 1.078
   * - ``u_settings.u_plane1_copy_clock_gate``
     - clk_pix
     - load of the frame-start copy
     - plane 1 active copies, as plane 0
     - 722
     - 1.062
   * - ``u_cursor.u_write_clock_gate``
     - clk_pix
     - beat in the cursor port register, or a word in the write queue
     - staging_valid, staging_address, staging_data, queue_valid, queue_address, queue_data
     - 727
     - 0.604
   * - ``u_curve_write.u_write_data_clock_gate``
     - clk_pix
     - pop of the curve FIFO (the reset is that of the FIFO's pixel half)
     - pending_set, pending_select, pending_word, sram_write_data
     - 146
     - 0.215
   * - ``u_ring_node.u_control_ring_gate``
     - clk_ring
     - write of CTRL or BG_RG
     - ring_side_control, ring_side_background[0] and [1]
     - 40
     - 0.010
   * - ``u_ring_node.u_background_ring_gate``
     - clk_ring
     - write of BG_B
     - ring_side_background[2]
     - 16
     - 0.003
   * - ``u_ring_node.u_cursor_position_ring_gate``
     - clk_ring
     - write of CURSOR_POS
     - ring_side_cursor_x, ring_side_cursor_y
     - 26
     - 0.005
   * - ``u_ring_node.g_plane[p].g_coef[i].u_csc_coef_ring_gate``, 18 gates
     - clk_ring
     - write of CSC_COEF i of plane p
     - ring_side_csc_coef[p][i]
     - 16
     - 0.051 for all 18
   * - ``u_ring_node.g_plane[p].g_coef[i].u_gamut_coef_ring_gate``, 18 gates
     - clk_ring
     - write of GAMUT_COEF i of plane p
     - ring_side_gamut_coef[p][i]
     - 16
     - 0.050 for all 18
   * - ``u_ring_node.g_plane[p].u_pre_offset_ring_gate``, 2 gates
     - clk_ring
     - write of any CSC_PRE_OFF of plane p
     - ring_side_csc_pre_offset[p]
     - 33
     - 0.016 for both
   * - ``u_ring_node.g_plane[p].u_post_offset_ring_gate``, 2 gates
     - clk_ring
     - write of any CSC_POST_OFF of plane p
     - ring_side_csc_post_offset[p]
     - 33
     - 0.016 for both
   * - ``u_ring_node.g_plane[p].g_knee[k].u_knee_ring_gate``, 16 gates
     - clk_ring
     - write of KNEE_k of plane p
     - ring_side_knee_gain[p][k], knee_position_store[p][k]
     - 32, 16 for k = 0
     - 0.086 for all 16
   * - ``u_ring_node.g_plane[p].g_knee[k].u_slope_ring_gate``, 16 gates
     - clk_ring
     - write of KNEE_k_SLOPE of plane p
     - ring_side_knee_slope[p][k]
     - 16
     - 0.044 for all 16
   * - ``u_curve_write.u_address_ring_gate``
     - clk_ring
     - write of any CURVE_ADDR or CURVE_DATA register
     - curve_address and quarter of the three sets
     - 33
     - 0.008
   * - ``u_curve_write.g_set[s].g_quarter[q].u_staging_ring_gate``, 9 gates
     - clk_ring
     - CURVE_DATA write of set s in quarter q
     - staging[s][q]
     - 32
     - 0.052 for all 9
   * - ``u_curve_write.g_entry[e].u_entry_ring_gate``, 4 gates
     - clk_ring
     - push into entry e, no reset term
     - memory[e]
     - 139
     - 0.129 for all 4

5 Resets
========

5.1 Reset synchronizers
-----------------------

There are two reset pins, ``rst_pix_n`` and ``rst_ring_n``, both active low.
Each is synchronized into its own domain by ``ovl_reset_sync``, a two-flop
synchronizer of the raw level, so that both assertion and release are
synchronous and take two clocks of that domain. All functional flops have a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
clock keeps running during a reset. A reset pulse must last at least one period
of its domain's clock, and a shorter pulse is either ignored or taken as a
reset of one clock. In shift mode ``scan_mode`` bypasses the synchronizers to
the raw pins.

5.2 The crossing halves
-----------------------

The curve FIFO and the frame-start handshake have a half in each domain. Both
halves are reset by the ring reset alone, and always together (R11). The ring
half holds the pixel half in reset through a reset synchronizer on clk_pix and
waits for the pixel half to acknowledge through a synchronizer on clk_ring.
Only then does it clear its FIFO write pointer, and it releases the pixel half
two ring clocks later, after the cleared pointer has crossed. It leaves reset
itself only after it has seen the pixel half leave. A ring reset of any length, a single clock included, therefore clears
both halves before either restarts, and no pointer synchronizer samples a
half-cleared FIFO. The crossing leaves reset a few ring clocks after the ring
node does.

5.3 Reset of one domain alone
-----------------------------

Each domain can be reset while the other runs on. The next table gives the
effect of each reset on every part of the block.

==================================== ================================ =================================
Part                                 Pixel reset alone                Ring reset alone
==================================== ================================ =================================
pixel pipeline, markers, raster      cleared, input ports ignored     runs on
active copies                        reset values, then reloaded by   kept, then the reset values are
                                     the reset-exit copy              loaded at the next copy
cursor write staging and queue       cleared, port ignored            runs on
SRAM contents                        kept                             kept
clock gates                          clk_pix gates forced open,       clk_ring gates forced open,
                                     except the curve write data      except the FIFO entry gates,
                                     gate                             and the curve write data gate
clk_pix                              keeps running                    unaffected
ring node, ring-side copies,         run on                           reset values, ring port neither
curve address registers                                               forwards nor accepts
FRAME_COUNT                          runs on                          cleared
curve FIFO                           kept, drain paused               cleared in both halves, queued
                                                                      words are lost
frame-start handshake                paused                           cleared in both halves
==================================== ================================ =================================

A pixel reset alone keeps the acknowledged curve words in the FIFO (R5). While
the pixel domain is in reset the ring node refuses curve writes. As the pixel
reset ends, the reset-exit copy (section 6.1) loads before any queued curve
word is drained, so the drains go to the banks hidden by the bank selects that
the copy loads. A bank change written after the queued words and before the
reset is therefore applied before they drain, as section 11 of the interface
specification describes. The output stays 0 until that copy has completed.

A ring reset alone returns the ring-side copies to their reset values, and
these become active at the next frame-start copy, which switches the output
off because out_enable resets to 0. A frame start that comes while the
crossing is in reset is copied once the crossing has left reset. The port
view of both cases, including an access in the first cycle after each reset,
is given in section 10 of the interface specification.

6 Settings and crossings
========================

6.1 Frame-start copy
--------------------

The ring-side copies are moved to the active copies by a four-phase handshake
at each frame start, as defined in section 6 of the interface specification.
The steps are as follows.

1. The pixel side raises a request, which reaches clk_ring through a two-flop
   synchronizer.
2. Between packets, after the data word of any accepted write has been stored,
   the ring side stops accepting writes to settings and curves, records the
   curve FIFO write pointer and acknowledges.
3. The pixel side drains the FIFO up to the recorded pointer into the banks
   that are still hidden.
4. The pixel side loads every active copy, the bank selects included, in one
   clock and drops the request.
5. The ring side leaves its frozen state and increments FRAME_COUNT.

The ring-side copies do not change while they are sampled, so the copy is a
qualified crossing. The pixel side loads only while it sees the acknowledge. A
ring reset drops the acknowledge at once and changes the ring-side copies two
ring clocks later, after the acknowledge has crossed, so a copy that the reset
cuts short loads the old values whole or not at all. The handshake takes under
60 clocks in hi.

The pixel side keeps one flag for an owed copy, which a frame start and a
pixel reset set and a load clears. A pixel reset holds the handshake at the
step it has reached. The reset-exit copy, the one that completes as the pixel
reset ends, loads without step 3 or the rest of it, and the queued words are
drained after it. Section 11 of the interface specification gives which copy
that is when a pixel reset begins during a copy.

6.2 Curve FIFO
--------------

The curve FIFO is an asynchronous FIFO of four 139-bit entries (curve index,
word address and 128 data bits) with Gray-coded pointers. The ring side pushes
one entry when the fourth data write of a curve word arrives. The pixel side
drains the entries in order, one at a time. An entry is written to its SRAM in
a cycle in which no valid pixel is at that SRAM's read stage, which is always
the case during blanking. The valid bit of that test is ANDed with the unit's
active enable, so a disabled plane never blocks its memories (R4). The bank is
the inverse of the active bank select of the curve set in the cycle of the
write.

6.3 Other crossings
-------------------

FRAME_COUNT is kept in the ring domain and advances with each completed
handshake, so it never crosses bit by bit (R15). The status bits pixel reset,
copy in progress and first copy done reach the ring node through two-flop
synchronizers. clk_sel reaches the clock mux through the lo side's two-flop
select synchronizer, and the mux's request, grant and enables cross through
two flops of the other side (section 4.3).

7 Scan
======

Every flop is a scan flop, except the 30 flops of the clock mux. These are
clock control and are listed as non-scan with that reason. They are clocked by
clk_hi and clk_vid, not by clk_scan, and in shift mode their enables are forced
off after the enable flops, so their state has no effect on the shift clock.
They keep running their handshake while the tester drives clk_hi and clk_vid,
and the block is reset after scan as after power-up.

The scan flops are swapped in after the floorplan by the project's own script, and the chains
are stitched by location after the first global placement. After the clock tree
is built they are stitched again, leaf by leaf. Each tree's flops are taken a
leaf at a time from west to east and cut into chains of equal count, and a
chain runs through its leaves from north to south and back, from each flop to
the nearest one left on its leaf. A stitch within one leaf meets hold without a
buffer, while one between two leaves adds their skew to its hold check. Each
gated subtree has leaves of its own, and 554 of the 10,690 stitches cross
between leaves (run 018 layout), against about 300 in release 1.0. Each chain
keeps the last flop that it had after placement, because the repeaters on the
path to its ``scan_out`` port may also drive that flop's functional loads. There are 16
chains of about equal length, and no chain mixes the two trees. About 2,540 of
the 10,706 scan flops are in the ring domain, most of them the ring-side
copies, the curve word assembly and the FIFO storage. Four chains therefore
serve the ring tree and twelve the pixel tree, at 635 to 682 flops a chain.
ASAP7's SDFHx1 has only an inverted output, and the stitching keeps track of
each chain's polarity.

In shift mode clk_scan drives both trees, so the functional paths between the
ring and pixel domains become paths of one clock. The shift constraints give
exactly these crossing paths ``set_false_path -hold``. The reason is that
``scan_en`` selects the scan input at every capturing flop during shift (R6).
In capture, with ``scan_en`` at 0, these paths keep their hold checks
(section 4.2). The scan shift simulation asserts that no functional D input
is captured while ``scan_en`` is 1 and shifts a pattern through every chain.
It then loads each flop's position in the chain table, one bit a load, so a
table with two flops swapped fails (C2). ``scan_en`` also drives the SE pins
of the clock gates, so every gated register is clocked during shift.

8 Memories
==========

The ten SRAMs are listed below. Every macro stands inside its wrapper, and the
instance names are those of the wrappers.

=========================== ================= ======= ==================================================
Instances                   Macro             Words   Contents
=========================== ================= ======= ==================================================
u_p0_eotf_r, _g, _b         fakeram_256x128   256     plane 0 transfer curve, 8 entries of 16 bits a word
u_p1_eotf_r, _g, _b         fakeram_256x128   256     plane 1 transfer curve
u_oetf_r, _g, _b            fakeram_256x128   256     output curve, 4 entries of 32 bits a word
u_cursor_buffer             fakeram7_64x256   64      eight cursor lines, 8 texels a word
=========================== ================= ======= ==================================================

Each curve SRAM holds both banks of its curve, with the bank as the top
address bit. The macros have no write mask, so every write is a whole word.
Each macro has one port. The wrapper drives ``ce_in`` with the OR of read and
write enables and takes the write address during a write. Its writer raises a
write only in a cycle without a read. A curve SRAM is read in every cycle in
which a valid pixel is at its read stage. The nine curve SRAMs share one write
data register, which is clocked through its own gate (section 4.6). Its
long fan-out along the macro row and the early SRAM clocks of the clock tree
plan (section 11.2) are meant to meet the macros' hold at ``wd_in`` without
hold buffers. On the layouts of release 3.1 the inputs of the curve SRAMs
take 540 hold buffers in the base and 218 in the compact layout, write data
and address together, and those of the cursor buffer 1,204 and 505
(run 040, section 11.4).

The cursor buffer is read at the first covered position of a line and whenever
a new group of eight texels begins. A completed write word waits in a
two-entry queue and is written in the next cycle without a read.

The project has its own simulation models of both macros. They replace the
word on a write, register the read data at the clock edge when ``ce_in`` is 1
and hold it when ``ce_in`` is 0. The kit's model ORs the write data into the
array, and the 64x256 macro has no model. The macros have only a typical
Liberty view, and sign-off derates them by 10%. Figures that rest on these
views are estimates, among them the curve SRAM clock-to-output of 218 ps
typical (240 ps derated) and the macro power in section 10.

9 Floorplan
===========

This section gives the base outline, which every release keeps. The compact
outline of release 3.0 is derived from it in section 14.

9.1 Outline
-----------

The outline is a 2.5:1 rectangle with its long side from west to east. The
core is sized for 52% utilization counting cells and macros, from the area
estimate below.

================================= =========== =================================
Item                              Area (um2)  Basis
================================= =========== =================================
scan flops                        4,740       13,000 SDFHx1 of 1.350 x 0.270 um
other cells                       3,150       37,000 at about 0.085 um2
curve SRAMs                       12,640      9 of 16.72 x 84.00 um
cursor SRAM                       1,560       33.25 x 46.80 um
total                             22,080
core at 52%                       42,460
================================= =========== =================================

The macro sizes are those of the kit's LEF views. A margin of 2.16 um (eight
rows) separates the core from the die edge on every side, which keeps the pin
shapes and the ends of the power straps clear of the rows. With the die at
2.5:1, the estimate gives a die of 333.45 x 133.38 um.

The outline was fixed at RTL freeze from the area of the trial netlist, with
the same margin, aspect ratio and utilization. The synthesized cells and the
macros of that netlist cover 22,673 um2, which gives the outline below.

============= ==================== =====================================
Item          Size                 Derivation
============= ==================== =====================================
die           337.500 x 135.000 um core plus 2 x 2.16 um, 2.5:1
die area      45,562 um2
core          333.180 x 130.680 um 484 rows of 0.270 um, 6,170 sites
core area     43,540 um2           22,673 um2 at 52.1%
============= ==================== =====================================

9.2 Macro row
-------------

The nine curve SRAMs stand in one row along the south edge of the core, in
pipeline order from west to east. The transfer curves of plane 0 come first,
then those of plane 1, then the output curves. The macros are placed R0 or MY
and never rotated or flipped north to south. Their signal pins are M4 stubs on
one side edge, 267 on each macro, with clk, ce_in, we_in and the address at the
north end of that edge. R0 and MY keep those pins next to the logic band and
the clock tree, with the read data pins running down to the south end.

Neighbouring macros face their pin edges to a shared channel 12 um wide. The
first macro of each pair is MY, with its pins on its east edge, and the second
is R0, with its pins on its west edge. The ninth macro is MY and faces east,
towards the output logic under the cursor buffer. A soft placement blockage
keeps the logic out of the channels during global placement, but repair later
puts about 380 cells there. The channels bring the 534 signal pins of the two macros north to the logic band. A
12 um channel offers about 770 vertical tracks on M3, M5 and M7 (pitches 36,
48 and 64 nm), so those pins use about 70% of them in the worst case, in which
every pin net leaves the channel. The 128-bit write data bus runs over the row
on M6, which the macros do not block, and drops into each channel.

The row starts at the west edge of the core and ends 12 um short of the cursor
buffer. The space left over is shared out equally between the five units of
the row (four pairs and the ninth macro), which gives about 22.4 um of logic
between back-to-back edges. The resulting positions, as placed in the routed
layout, are listed below.

=========== =========== ================ ==============================
Instance    Orientation x (um)           Pin edge
=========== =========== ================ ==============================
u_p0_eotf_r MY          2.16 to 18.88    east, channel to u_p0_eotf_g
u_p0_eotf_g R0          30.83 to 47.55   west
u_p0_eotf_b MY          69.93 to 86.65   east, channel to u_p1_eotf_r
u_p1_eotf_r R0          98.66 to 115.38  west
u_p1_eotf_g MY          137.75 to 154.47 east, channel to u_p1_eotf_b
u_p1_eotf_b R0          166.43 to 183.15 west
u_oetf_r    MY          205.52 to 222.24 east, channel to u_oetf_g
u_oetf_g    R0          234.25 to 250.97 west
u_oetf_b    MY          273.35 to 290.07 east, open to the output logic
=========== =========== ================ ==============================

Every curve SRAM spans y = 2.16 to 86.16 um. Each plane thus reaches its
transfer curves in the west half, and the blender reaches the output curves in
the east half.

The cursor buffer stands at the north-east corner of the core, R0, flush with
the north and east core edges (x = 302.08 to 335.33 um, y = 86.02 to
132.82 um). Its pins face west, towards the cursor logic, and the cursor blend
and the east output register sit below and beside it. Every macro has a halo
of 2 um.

9.3 Logic band and clock root
-----------------------------

The logic band runs above the row, from y = 88.16 um to the top of the core
at 132.84 um, 44.7 um high. The clock mux and the tree root stand at its
centre, in the row at y = 110.43 um, 24.6 um below the north clock pins,
because the die centre (y = 67.5 um) lies inside the macro row. The pixel
pipeline runs west to east through the band and the gaps between the units.
The area left for cells, between and above the macros, is about 28,300 um2,
and the routed cells cover 9,486 um2 of it, about 34% (run 018).

9.4 Pins
--------

The pins are placed by edge as follows. Every later release keeps every
signal pin where release 1.0 placed it.

====== ====== ============ ========================================================
Edge   Pins   Layers       Placement
====== ====== ============ ========================================================
west   159    M4, M6       plane streams and cursor port, towards the north end,
                           level with the logic band and the input registers
east   34     M4, M6       output stream, below the cursor buffer, beside the east
                           output register
north  109    M5, M7       clock, reset, mode and mux pins at the centre above the
                           clock root, ring pins west of them above the ring node,
                           scan pins east of them, within x = 131.8 to 187.2 um
south  0
====== ====== ============ ========================================================

9.5 Routing layers
------------------

Signals use M1 to M7. M8 and M9 carry power only. M5, M6 and M7 carry power
straps and signals.

10 Power grid
=============

The power grid is described in the next table. The block's supply pins are
its M9 straps.

===== ========== ======== ======== =================================================
Layer Direction  Width    Pitch    Use
===== ========== ======== ======== =================================================
M1    horizontal 0.018 um 0.54 um  cell rails
M2    horizontal 0.018 um 0.54 um  followpins over the rails
M5    vertical   0.120 um 5.40 um  straps, shared with signals
M5    vertical   0.120 um 2.70 um  over every macro, joining its M4 supply stripes
M6    horizontal 0.288 um 5.40 um  straps, shared with signals
M7    vertical   0.544 um 10.80 um straps, shared with signals
M8    horizontal 1.600 um 16.20 um power mesh
M9    vertical   1.600 um 16.20 um power mesh and supply pins, 21 straps of each net
===== ========== ======== ======== =================================================

The pitch is that of one net, and the VDD and VSS straps alternate. The M8 and
M9 pitch of 16.2 um is below the 16.72 um width of a curve SRAM, so every
curve SRAM lies under one M9 strap and five M8 straps of each net. The M6 to
M7 and M8 to M9 vias use a wider cut pitch than the default, because the
default arrays break the kit's via spacing rules. Each 256x128 macro draws
5.0 mA at 0.70 V. The connection of the chip's grid is given in the *OVL integration
notes*, section 4.

The static IR drop must stay within 3% of the supply on each rail, 21 mV of
the nominal 0.70 V. The analysis takes 3.5 mW for each 256x128 macro and 1 mW
for the cursor buffer at 1.06 GHz, and these figures scale with the clock at
the 1.188 GHz grade. Sign-off adds its macro power setting to the power that
the macro's Liberty view already gives, which is 1.345 pJ for each clock edge
and 129 uW of leakage, about 3.0 mW at 1.06 GHz and 3.33 mW at 1,189 MHz. The
limits of the 1.06 GHz grade therefore add 0.5 mW to each 256x128 macro, for
3.5 mW (R13). The cursor buffer is clocked through its own gate only in
cycles with a read or a write, so the limits add 0.87 mW to it, its 1 mW less
its leakage, and it counts at least 1 mW however rarely its clock runs (P5).
The limits of the 1.188 GHz grade take the same figures scaled by
0.943 / 0.841, 3.92 mW and 1.12 mW. The settings of both grades are given in
the next table.

=================== ========== =============== ======================== ===========
Macro               Grade      For IR analysis From its Liberty view    Added
=================== ========== =============== ======================== ===========
fakeram_256x128     1.06 GHz   3.5 mW          about 3.0 mW             0.5 mW
fakeram_256x128     1.188 GHz  3.92 mW         3.33 mW                  0.60 mW
fakeram7_64x256     1.06 GHz   at least 1 mW   129 uW and its clocked   0.87 mW
                                               edges
fakeram7_64x256     1.188 GHz  at least        129 uW and its clocked   0.99 mW
                               1.12 mW         edges
=================== ========== =============== ======================== ===========

These macro powers rest on the typical-only Liberty views and are estimates.
The cell power is taken from the activity of the sustained workload in the
testbench, run at the hi period of the grade with clk_ring at 5.0 ns.

Power is judged over the streaming part of that workload (frames two and
three of the stream case with the frame-start copy between them, the pipeline
full), at TT. The logic power is the total less the macro power with its
settings. Each grade has its own window, because the workload runs at its own
hi period, and the goals of the 1.188 GHz grade are those of the 1.06 GHz
grade scaled by 0.943 / 0.841, which keeps release 1.1's energy per pixel. The
windows and goals are given below.

=========== ====================== ================= ================
Grade       Window                 Logic power       Total power
=========== ====================== ================= ================
1.06 GHz    16,030 to 19,010 ns    at most 28.0 mW   at most 62.0 mW
1.188 GHz   16,014 to 18,672 ns    at most 31.4 mW   at most 69.5 mW
=========== ====================== ================= ================

In the run at 0.841 ns the frame markers that bound the window fall at
16,011.4 and 18,674.8 ns. The goals of the 1.06 GHz grade are the harder bar
on the one layout, because the ring domain and the leakage do not scale with
the pixel clock. Release 1.2 left 0.91 mW under 28.0 mW, and that margin pays
for the added SLVT cells, the sizing and any register that release 2.0 adds
(G2), so the logic power at 0.943 ns is measured after each change from the
first placed run on.

The power of each release over its windows is listed in the next table.

================== ========= ==================== ============== ========================
Layout             Grade     Logic power          Total power    Source
================== ========= ==================== ============== ========================
release 1.0        1.06 GHz  32.1 mW              67.5 mW        run 014
release 1.1        1.06 GHz  26.9 mW              59.8 mW        run 018
release 1.2, base  1.06 GHz  27.1 mW              60.0 mW        run 020
release 1.2, ECO 1 1.06 GHz  27.1 mW              60.0 mW        run 021
release 2.0        1.06 GHz  27.42 mW             60.35 mW       run 028
release 2.0        1.188 GHz 30.67 mW             67.81 mW       run 028
================== ========= ==================== ============== ========================

Release 1.0's 48.3 mW was the average over the whole workload run, most of
which waits for ring writes with no pixels in the pipeline. The clock gates of
section 4.6 and the return of data-path cells from SLVT to LVT after routing
make the difference between releases 1.0 and 1.1 (run 015).

11 Budgets
==========

11.1 Stage timing
-----------------

The budget of one pixel stage in hi at the SS corner is shown below for both
grades. The layout is closed at the period of the 1.188 GHz grade, so every
stage meets the smaller budget, and the sign-off of the 1.06 GHz grade times
the same stages with 102 ps more.

========================================= ================ ================
Item                                      1.06 GHz (ps)    1.188 GHz (ps)
========================================= ================ ================
clk_pix period                            943              841
setup uncertainty                         -28              -28
OCV                                       about -50        about -45
clock-to-output, LVT scan flop            -76 to -91       -76 to -91
setup                                     about -25        about -25
skew between gated and ungated branches   about -40        about -40
logic and wire                            about 720        612 to 627
========================================= ================ ================

Release 1.0, with 14.2% SLVT cells, kept +48.4 ps of setup slack at SS in hi
at 0.943 ns (run 012), which would be about -54 ps at 0.841 ns. Release 2.0
closes that gap by synthesis and repair at the grade's period, by sizing and
by the two rebalanced pairs of stages below, and not by a higher SLVT share.
Synthesis at 841 ps maps more cells to SLVT, but the Vt stage keeps its rule
and returns to LVT every data-path cell whose paths keep 15 ps of setup slack
at SS in hi, so the routed layout has a lower SLVT share than release 1.0
(section 11.4). A curve SRAM stage holds the macro's clock-to-output, 240 ps
derated, and the entry select at both grades. The lo period of 1,683 ps leaves ample room for setup.
In lo the concern is hold, because the same tree serves both modes.

The paths from the active copies of the settings into the multipliers are
single-cycle paths at both grades. No multicycle path is set on them,
because a setting copy can change while valid pixels stand behind it. After
a pixel reset the west stream takes positions from the first clock, and the
reset-exit copy loads the active copies while valid pixels stand in stages 1
to 32 (G3). No active copy is registered a second time beside its unit.

Two pairs of stages are also rebalanced for the 1.188 GHz grade by moving
logic across the existing registers, as listed in the next table. Neither
move changes a result bit, a stage count or the latency.

.. list-table::
   :header-rows: 1
   :widths: 10 10 35 45

   * - Stages
     - Unit
     - Release 1.2
     - Release 2.0
   * - 20, 21
     - blend
     - Stage 20 forms the bottom result. Stage 21 subtracts it from the top
       plane's source and starts the top multiply.
     - Stage 20 forms the bottom result and, from the same operands, the top
       plane's difference to it. With ts the top plane's source and X the
       bottom sum before its shift by 10, ts - floor(X / 1024) is formed as
       floor((1024 ts + 1023 - X) / 1024), with X from 0 to
       1024 x 65,535 + 512. Stage 21 holds only the top multiply.
   * - 30, 31
     - cursor
     - Stage 30 forms the product of the encoded colour and the complement
       of the cursor weight in one multiply. Stage 31 adds it to the cursor
       colour's product.
     - Stage 30 splits the encoded colour's product at bit 5 into two
       narrower products. Stage 31 adds both halves, the upper one shifted by
       5, to the cursor colour's product.

Release 2.1 gives each channel's stage 13 multiplier its own copy of the
stage 12 gain register. One register bit drove 48 partial products of the
three channels through a small inverter, and the placed layout of release
2.0 missed by 50.0 ps at 841 ps from ``gain_12[8]``. The copies load the same
value in the same clock, so no result bit, stage count or latency changes.
The placement then repairs the paths that miss by more than 4% of the
period, and the release 2.1 layout places at -20.4 ps, on the stage 14
channel sum of plane 1 (run 032).

11.2 Clock tree
---------------

The clock targets apply at every corner and are listed below.

============================================== ==========
Target                                         Limit
============================================== ==========
insertion delay, source pin to clock root      80 ps
insertion delay, clock root to the sinks       250 ps
insertion delay, either source pin to a sink   350 ps
clk_pix skew in hi and lo                      80 ps
port registers against their mean arrival      30 ps
hold margin needed at each SRAM input          about 50 ps
============================================== ==========

The two parts of the insertion delay add up to 330 ps, which leaves 20 ps of
the 350 ps limit (R9). The SRAM clock pins are taken off the tree while it is
built, and each is then driven by a buffer of its own beside the pin, fed from
the tree on the path to the nearest ungated register leaf, so that no SRAM is
clocked through a unit clock gate (C1). The nine curve SRAMs are fed from the
tree's third level below the root. The cursor buffer's own gate stands between
its buffer and its pin and is the only cell besides repeaters on its way to
the root. Its tap is taken from the second level, so that the macro leads its
registers despite the gate's delay. With the tap at the third level, the gate
moved the macro's clock to the registers' arrival, and its inputs took 1,076
hold buffers (run 017). Every SRAM is thus clocked one or two tree levels
ahead of the registers around it. This adds to hold at its inputs, where the
macro asks for 50 ps at every corner, and to setup after its reads.

The layout of run 026 missed the skew target at SS. The project's clock
check in hi at SS measured a clk_pix skew of 84.2 ps over every sink, against
the limit of 80 ps, and its earliest sink was the clock pin of
``u_p1_eotf_b``, at 177.2 ps. The flow therefore bounds the lead of each SRAM
clock pin over the mean clock arrival of the registers, and this bound is
part of the clock tree plan. Once the tree is built, an SRAM clock pin that
leads the mean register arrival by more than 50 ps at SS gets a delay buffer,
a BUFx4_ASAP7_75t_SL, on its own net beside the pin. The lead is then
measured again, and a pin takes at most four such buffers. On the release 2.0
layout the clock pins of ``u_p1_eotf_b``, ``u_p1_eotf_g``, ``u_oetf_g`` and
``u_oetf_r`` took one buffer each, which brought their leads from 77.8, 74.1,
54.3 and 54.2 ps to 47.2, 38.9, 19.0 and 18.7 ps, as the clock tree stage
estimates them from the placement (run 028 layout). The delay brings these
SRAM clocks closer to the clock of the registers that drive their inputs, so
it takes from the hold margin at those inputs. Most of the cost falls on the
write data, whose hold buffers rose from 655 to 878 when the bound was
introduced (run 027, section 11.4).

The project's clock check measured both layouts of release 3.1 in both
modes at every corner (run 040), and every figure met its target. The
figures of the base layout in mode hi are given in the next table. Mode lo
has the same skews and port register offsets, and its insertion delays and
mean arrivals, taken from clk_vid, lie slightly below those of hi. The
compact layout's figures are given in the *OVL integration notes*, section
9.6.

===============================================  ========  ========  ========
Figure, mode hi, base layout                     SS        TT        FF
===============================================  ========  ========  ========
clk_pix skew over every sink, 8,269 sinks        34.7 ps   24.5 ps   23.7 ps
clk_pix skew over the 6,744 gated sinks          32.3 ps   22.6 ps   21.6 ps
clk_pix skew over the 1,525 ungated sinks        29.3 ps   24.2 ps   21.2 ps
insertion delay, clk_hi to the latest sink       250.3 ps  185.7 ps  155.3 ps
clk_hi to the clock root                         68.9 ps   51.6 ps   42.2 ps
mean arrival at the 186 port registers           225.5 ps  171.1 ps  141.5 ps
largest port register offset from that mean      12.3 ps   9.9 ps    9.9 ps
===============================================  ========  ========  ========

The earliest sink at every corner is a plane data register of ``u_timing``,
at 215.6 ps at SS, so on this layout no SRAM clock pin arrives ahead of
every register as the plan above intends. In the compact layout the earliest
sink at SS is the clock pin of ``u_p1_eotf_r``, at 216.9 ps. The write data of the SRAMs
took 1,461 hold buffers in the base and 502 in the compact layout (run 040).
Sign-off's clock check passed under all four configurations. Its own skew
figure is 57.2 ps in the base and 60.5 ps in the compact layout. No clock
arrival depends on the period of clk_hi, so these figures hold at both
grades.

The skew target counts the SRAM clock pins among the sinks. The port
registers are the west input and east output registers, the farthest apart of
all sinks, so their skew has its own target (R10). The project's own scripts
measure the skew and insertion delay.

11.3 Port environment
---------------------

Every input port is driven by a BUFx4_ASAP7_75t_L (output Y), and every output
port drives a load of 10 fF. The port budgets are given in the interface
specification.

11.4 Cells and threshold voltages
---------------------------------

The size was estimated before synthesis at about 50,000 placed cells, with
13,000 scan flops and 37,000 other cells. These included about 4,000 hold
buffers on SRAM inputs and about 3,600 for hold in scan shift (R20). Trial
synthesis with every unit at full size placed 66,652 cells at 16 knees and
60,799 at 8 (run 001). The knee count is therefore 8, and the planned size is
corrected to about 61,000 placed cells before the clock tree and hold repair.
The estimate had undercounted the multiplier chains of the two planes and the
two copies of every setting. Neither padding nor cutting a function is used
to move the count. The sign-off cell ceiling of 100,000 is twice the first
estimate, because synthesis settings alone move the count by half (R12).

The counts are compared in the following table.

===========================  ================  =========================================
Figure                       Cells             Source
===========================  ================  =========================================
Estimate before synthesis    about 50,000      plan
Corrected plan               about 61,000      trial synthesis at 8 knees, run 001
Synthesized, release 1.1     52,985            ``make synth-units``, release 1.1 RTL,
                                               with 10 macros
Placed, release 1.1          55,649            ``make check-cells``, run 018 layout
Routed, release 1.1          58,499            ``make check-cells``, run 018 layout
Placed, release 1.2 base     55,649            ``make check-cells``, run 020 layout,
                                               966 spare cells apart
Routed, release 1.2 base     59,109            ``make check-cells``, run 020 layout
Routed, ECO 1                59,155            ``make check-cells``, run 021 layout,
                                               with the 46 spares that it used
Synthesized, release 2.0     54,813            sign-off's synthesis check, run 028
Placed, release 2.0          57,726            ``make check-cells``, run 028 layout,
                                               1,029 spare cells apart
Routed, release 2.0          61,338            ``make check-cells-stages``, run 028
                                               layout
Placed, release 2.1          57,966            ``make check-cells``, run 033 layout,
                                               1,029 spare cells apart
Routed, release 2.1          59,630            ``make check-cells-stages``, run 033
                                               layout
===========================  ================  =========================================

Release 1.0 had 57,884 cells after synthesis, 60,943 after placement (run 008)
and 62,974 after routing (run 012). Most of the difference lies in the ring
node, the settings and the curve write unit, whose registers behind a gate
load without an enable multiplexer (section 4.6). Placement adds the port
buffers and the design-rule repair. The clock trees, timing repair and 2,291
hold buffers come after it, 196 of them for scan capture (run 018 layout).

Release 2.0 is synthesized from the RTL of revision 2, in which the
write_refused bit is an ordinary register of the ring node, and it places
its spare clusters as release 1.2 does (section 12). Release 2.1 adds a copy
of the tone map's gain register for each channel (64 registers), and its
hold repairs place 1,287 fewer buffers than release 2.0's.

The hold buffers are counted by the class of their endpoint in the next table,
from ``make hold-breakdown``. Release 1.0 had 1,454 hold buffers, which were
not traced by class. In run 017 the cursor buffer's gate was fed from the
tree's third level (section 11.2). Runs 018 and 020 are the layouts of
release 1.1 and of the base of release 1.2, run 028 is the layout of
release 2.0, run 033 that of release 2.1 and run 040 the base layout of
release 3.1. Run 024 is the design of release 2.0 with the SRAM clock pins'
own hold margin, run 025 the same without it (the layout that run 026 signed
off), and run 027 the layout with the bound on the SRAM clock lead of section
11.2. The layouts of runs 024, 025 and 027 keep the flow's hold margin
described below.

====================  =======  =======  =======  =======  =======  =======  =======  =======  =======  ===========
Class                 Run 040  Run 033  Run 028  Run 027  Run 025  Run 024  Run 020  Run 018  Run 017  Release 1.0
====================  =======  =======  =======  =======  =======  =======  =======  =======  =======  ===========
SRAM write data       1,461    0        597      878      655      896      823      545      1,052
SRAM address          277      88       84       117      69       84       299      116      127
SRAM enables          8        0        7        6        2        4        5        2        4
Scan stitch (SI)      148      137      605      670      674      682      582      601      658
Behind input ports    539      537      587      674      664      670      803      656      857
Output ports          0        0        0        0        0        0        3        0        0
Register to register  54       35       204      406      353      373      355      371      330
All hold buffers      2,487    797      2,084    2,751    2,417    2,709    2,870    2,291    3,028    1,454
====================  =======  =======  =======  =======  =======  =======  =======  =======  =======  ===========

Up to release 1.2 the flow's hold repair gave the SRAM clock pins a hold
margin of their own, 5 ps of hold uncertainty beyond the 8 ps of every other
pin (10 ps before run 008). It stood for a 10% derate of the macros' hold
checks that sign-off was taken to apply. The constraints derate only the
macros' delays, in the flow and in sign-off alike, so that margin stood for
nothing that either of them times, and release 2.0 drops it (run 025). On the
design of run 024 this took the hold buffers from 2,709 to 2,417, and those on
SRAM write data from 896 to 655.

The bound on the SRAM clock lead (section 11.2) delays the clocks of four
curve SRAMs. In run 027 it took the hold buffers from 2,417 to 2,751, most of
the increase at SRAM write data, from 655 to 878.

Up to run 027 both hold repairs, after the clock tree and on the global
routes, also aimed 5 ps beyond the 8 ps hold uncertainty of the constraints,
for the difference between placement estimates and routed parasitics. In run
027 the breakdown counted 2,082 of the 2,751 buffers, 876 of the 878 on write
data among them, as serving only endpoints that met hold in every mode and
corner at the tree stage before the repair. Release 2.0 removes that margin
at both repairs, which now aim at zero on top of the 8 ps hold uncertainty.
In run 028 a trial with no margin at the tree stage alone placed 2,297 hold
buffers, and with none at either stage the layout has 2,084. Its worst hold
slack is +7.4 ps in the flow's final timing and +6.4 ps in sign-off, both at
FF in every mode.

In release 2.1 the breakdown reads each buffered endpoint's hold slack in
hi, lo, shift and capture at SS and FF at three points: at the tree stage
before its hold repair, on the global routes that the routing repair reads,
and on the routed layout's extraction, less the delay of the buffers that a
stage and the later ones put in. It takes each buffer's stage of insertion
from the stage databases. On the release 2.0 layout it counts 1,402 of the
2,084 buffers as not needed on the routed layout (run 032). Three causes
account for them. Every hold repair padded endpoints that already met hold,
to keep slack in hand for the wires to come, which placed 547 of the 597
write data buffers and 577 of the 583 of the repair on global routes. The
margin for the shift inputs, 25 ps beyond the 8 ps, was set as hold
uncertainty on the clock pins of the registers behind the input ports, so it
padded their scan and other inputs as well. The capture repair aimed 10 ps
above zero for the wires and took on the paths inside each tree, which the
repairs of hi and shift already cover.

Release 2.1 removes each cause. Every hold repair pads only the endpoints
that miss. The shift input margin moves the earliest arrival of the input
ports instead, so it reaches only their paths. The capture repair takes on
only the copies between the ring and pixel trees and aims at zero. Two
stages after the Vt stage then repair hold on the routed layout's
extraction, the first in hi with scan_en free and the second in capture,
with new buffers routed in place. They aim at 4 ps, because sign-off's own
extraction read hold at FF up to 3.5 ps below the flow's on a trial layout
(0.4 ps on average over 5,733 endpoints, run 032). The release 2.1 layout
takes 797 hold buffers, 45 of them from the routed repairs, and its worst
hold slack is +4.0 ps in the flow's final timing, at FF in every mode. Of the
797, 101 serve endpoints that would meet hold without them on the routed
layout: 28 of the routed repairs' 4 ps aim, 58 of the repair on global
routes, whose estimate read 18 of their endpoints below zero where routing
does not, and 15 of the tree and capture repairs. Most of the rest sit behind
the input ports, where the shift input margin needs about 25 ps of delay
from each port, and at the SRAM address inputs, where the macros ask for
50 ps of hold. No output port has a hold buffer.

In run 018, 560 of the 2,291 stand at the 264 inputs of the cursor buffer,
against 1,076 in run 017. Every one of its 545 write data buffers was added
for the repair margin alone, with no mode or corner below zero before the
repair. The base of release 1.2 has 826 there (run 020), the layouts of runs
025 and 027 have 559 and 651, the release 2.0 layout has 453 (run 028
layout) and the release 2.1 layout none (run 033 layout).

The layouts of release 3.1 take 2,487 hold buffers in the base and 1,396 in
the compact layout, 1,204 and 505 of them at the inputs of the cursor buffer
(run 040). Their trees bring no SRAM clock pin ahead of every register
(section 11.2), so the write data of the cursor buffer, whose gate delays its
clock, needs hold buffers again, as in run 017. The tree hold repair placed
1,381 of the base's 1,461 write data buffers. The cause in the tree was not
traced further, and the flow is unchanged in release 3.1.

.. include:: cells_by_unit.rst

Of the 795 cells on the top-level row, 714 are inverters on nets between
units, which the per-unit run places outside every unit.

At most 32% of the cells may be SLVT. LVT is unrestricted and is used for the
flops and most of the logic, and SLVT for the cells on the clock path, the
clock gates and the slowest data paths. After routing, a flow stage returns
data-path SLVT cells to LVT wherever every swapped cell keeps 15 ps of setup
slack at SS in hi. It leaves 2,657 of the routed cells SLVT (4.5%, run 018
layout), against 14.2% in release 1.0 (run 012), and 4.1% in the ECO 1 layout
of release 1.2 (run 021).

In release 2.0 the same stage keeps 15 ps at SS in hi at 841 ps. Synthesis
at 841 ps mapped 18.8% of its cells to SLVT, against 11.9% for the same RTL
at 943 ps (run 023). The run 028 layout has 5,425 SLVT cells after
placement (9.4%) and 12,078 after the clock tree and its repair (20.3%). The
Vt stage leaves 3,408 of the 61,338 routed cells SLVT (5.6%, and 5.2% of the
cell area), fewer than in release 1.0. The run 033 layout of release 2.1 has
5,376 SLVT cells after placement (9.3%) and 11,714 after the clock tree and
its repair (19.7%), and the Vt stage leaves 3,653 of its 59,630 routed cells
SLVT (6.1%, and 5.8% of the cell area). These counts leave the spare cells
out.

12 Spare cells and metal-only changes
=====================================

12.1 Clusters
-------------

The layout holds clusters of spare cells, so that a later functional change
can be made in the metal and via layers alone. Release 1.2 added them to its
base. Release 2.0 has new base layers, and its flow places the clusters on
the same grid and keeps them under the same rules. Each cluster holds the 21
cells of the next table, all LVT, 2.52 um2 in all. The 46 clusters of the
release 1.2 base hold 966 cells and 116.0 um2, 1.2% of the 9,486 um2 of
standard cells of release 1.1 (run 020). The release 2.0 layout holds 49
clusters with 1,029 cells and 123.6 um2 (run 028 layout).

====== ================ ===== ==============
Kind   Cell             Count Inputs tied to
====== ================ ===== ==============
flop   SDFHx1           2     low
nand   NAND2x1          4     low
nor    NOR2x1           4     high
inv    INVx1            2     low
aoi    AOI22x1          1     low
oai    OAI22x1          1     high
xor    XOR2x1           1     low
xnor   XNOR2x1          1     high
mux    AO22x1           1     low
buf    BUFx2            2     low
tiehi  TIEHIx1          1
tielo  TIELOx1          1
====== ================ ===== ==============

The kit has no 2-input multiplexer cell, so the cluster holds an AO22, which
forms one with one of the cluster's inverters. The spare flop is the scan flop
that the design uses, and its clock, D, SE and SI pins are tied low like the
gate inputs. A cell is named ``spare_cNN_KINDn``, with the clusters numbered
from the south-west, row by row. Every input is tied through the cluster's own
tie cell, on the net ``spare_cNN_high`` or ``spare_cNN_low``, and never to a
rail, so that a change frees a pin by cutting one wire. The outputs are
unconnected. The tie-driven inputs are static, so the spares draw leakage
only.

12.2 Grid
---------

The clusters are made by a flow stage of their own, after global placement
and before detailed placement. It cuts the core into tiles of about 30 um, 12
columns of 27.77 um and 5 rows of 26.14 um, so that no point of a tile is
more than 19.2 um from its centre. A tile whose centre lies within 10 um of
the ring node's word pipeline, packet and ring output registers is cut into
four, because the register decode and read logic there take most later
changes. Each tile with at least 20% free area gets one cluster, at the free
point nearest its centre. A point is free when it lies at least 3 um outside
every macro halo and every pin channel blockage, and 5 um inside the core
edge, where the port buffers stand. Of two points closer than half their
pitch, the first is kept. Detailed placement legalizes the clusters next to
their points, and they are FIXED from then on.

On the base of release 1.2 the grid gave 38 clusters at the full pitch, 20
in the logic band and 18 in the gaps between the SRAM units and below the
cursor buffer, and 8 at half pitch over the ring node (x = 141 to 196 um,
y = 106 to 133 um). No point of the standard-cell area was more than 20.8 um
from a cluster (run 020). The pin channels between facing SRAMs are the
macros' pin access areas and hold no cluster, so the bottom of the first
channel lies 44.6 um from the nearest one. Only the macros' repeaters stand
there. The half-pitch tiles follow the placed ring node, so the count can
differ between layouts. On the release 2.0 layout 37 clusters stand at the
full pitch and 12 at half pitch, and no point of the standard-cell area
outside the pin channels is more than 20.8 um from a cluster (run 028
layout). The clusters of the placed base of release 1.2 are shown
below, in yellow.

.. image:: ../runs/ovl_spares.png
   :width: 600

12.3 Protection
---------------

The spare gates, buffers and tie cells and the tie nets are dont-touch, so no
repair, sizing, Vt or buffering step moves, sizes or removes them. The spare
flops are FIXED but not dont-touch, because the tree builder stops on a
dont-touch flop. Their tied inputs and unread outputs give no step anything
to repair, and the scan stitching, the clock tree and the hold repair leave
them out. The project's cell check counts the spares apart from the design's
cells and confirms after every stage that each spare keeps its master, its
place and its ties and is in no chain, tree or hold repair. The floorplan
check holds the grid: the cells of each cluster, the pitch, and no spare
over a macro, a halo or a blockage.

12.4 Metal-only changes
-----------------------

Release 1.2 made its change, ECO 1, by a script on the routed database of
its base, which make built from the committed files. The script took the
nearest unused spares of each kind to the nets that they joined, cut each
used input from its tie net, and used only spares and wires, for its logic
and for any timing repair. The spare flop took its clock from the nearest
ungated leaf net of its tree and joined the scan chain of that leaf, ahead of
the nearest chained flop on it, so that the chain gained one stage and one
inversion. The script wrote the list of the used spares, the touched nets and
the chain table of the new layout. The used spares then counted as design
cells, and the spare rules held for the unused ones.

Only the touched nets were routed again, in a scratch session read from the
patched DEF in which every other net was made special, with its wires as
special shapes, so that the router could not move them. A net that lost a
pin was routed anew, and a net that only gained pins kept its wires and got a
branch. The routed nets' wiring was then spliced into the patched DEF, from
which the final database was read. The router moves neighbouring wires and
clock trunks, whatever their wire type, when it routes on the full database,
and a moved clk_pix trunk would change the skew, the port register spread,
the insertion delay and the SRAM hold.

The scripts and the patches of ECO 1 belong to release 1.2 and stay at its
commit, 11f4574, from which its base and its ECO layout are built. Release
2.0 holds no metal-only change. Its spare clusters keep the rules of
sections 12.1 to 12.3, so that a later change of the 2.0 layout can be made
in metal by the same method.

12.5 ECO 1
----------

ECO 1 made revision 2 of the block in release 1.2: STATUS bit 3,
write_refused, and the ID 0x4F564C02 (*OVL interface specification*, section
5.3). The bit was one spare flop, which stored the bit and took the ring reset
through its D logic. Its set term was the claim of an untaken hop-0 write
header that the node does not accept, read from the D input of the
write_claimed register, and its clear term the data word of an accepted
write to STATUS with data bit 3 at 1. The read path added the bit to the D
input of the ring output register's bit 3 during the data word of a claimed
STATUS read, and at the ID address moved bits 0 and 1 of the same register's
D inputs. The logic used 45 spare gates, 15 NAND2, 20 NOR2 and 10 inverters,
and one spare flop, from 7 clusters of the ring node area. It touched 92
nets, 46 of them new.

Release 2.0 folds ECO 1 into the sources. The RTL, the reference model, the
testbench and its cases are those of revision 2, and revision 2 is the only
revision that they describe. The write_refused bit is a register of the ring
node in the RTL, with the same set, clear and priority as ECO 1 gave it. It
is synthesized, placed and stitched into a ring chain like every other ring
register, and it uses no spare cell. Both grades read the ID 0x4F564C02.

13 Speed grades
===============

13.1 One layout, two sign-offs
------------------------------

Release 2.0 serves two chips. The 1.06 GHz grade is the block as first
specified, with clk_hi at 0.943 ns. The 1.188 GHz grade serves a chip that
shows 4K at 120 Hz with CTA-861 timing, 4,400 x 2,250 clocks a frame, which
needs 1,188 Mpixel/s, so its clk_hi runs at 0.841 ns (1,189 MHz). The grades
differ only in the period of clk_hi. clk_vid, clk_ring and clk_scan, the
function, the latency, the outline, the pins and the register map are the
same, and the grade is not visible at the ring.

One layout serves both grades. It is built once, closed with clk_hi at
0.841 ns, and signed off twice from the same netlist, DEF and GDS, once under
the limits of each grade. A grade is therefore a set of limits with its clock
period, not a layout of its own. The two sign-off configurations are listed
in the next table. Both take the macros, scan, crossings and the project's
own port budgets from ``signoff/ovl.common.toml``.

=========================  =========  ================================  ====================  ============
Configuration              Grade      Limits                            Bench list            HI_PERIOD_PS
=========================  =========  ================================  ====================  ============
``signoff/ovl.toml``       1.06 GHz   ``signoff/ovl.limits.toml``       ``design.json``       943
``signoff/ovl_1188.toml``  1.188 GHz  ``signoff/ovl_1188.limits.toml``  ``design_1188.json``  841
=========================  =========  ================================  ====================  ============

Every constraint file takes the period of clk_hi from ``HI_PERIOD_PS``, in
ps, and stops with an error when it is unset or is neither 943 nor 841, so
that no mode is timed at a period by default. Each sign-off configuration
sets it in each of its modes, hi, lo and shift, because clk_hi is a clock of
every mode. It clocks the hi side of the clock mux, and its period bounds the
handover between the two sides. The flow builds the layout with
``HI_PERIOD_PS`` at 841.

The limits of the two grades differ in the figures of the next table and
agree in every other one, among them the uncertainties, the port budgets as
shares of the period, the latency goals, the die area, the IR drop limit and
the routing layers.

==========================  =======================  =======================
Figure                      1.06 GHz grade           1.188 GHz grade
==========================  =======================  =======================
clk_hi period, every mode   0.943 ns                 0.841 ns
clk_pix period, mode hi     0.943 ns                 0.841 ns
throughput in hi            at least 1,060 Mpixel/s  at least 1,188 Mpixel/s
power window                16,030 to 19,010 ns      16,014 to 18,672 ns
macro power added, 256x128  0.5 mW                   0.60 mW
macro power added, 64x256   0.87 mW                  0.99 mW
logic power                 at most 28.0 mW          at most 31.4 mW
total power                 at most 62.0 mW          at most 69.5 mW
==========================  =======================  =======================

13.2 Bench runs
---------------

The testbench takes the hi period from ``+period_ns`` (0.943 ns when absent)
and the ring period from ``+ring_ns`` (5.0 ns when absent), and clk_vid runs
at 1.683 ns. The number of pixel clocks per ring clock decides how far the
ring program gets while the pixels stream. A case waits at marks where its
checks need the other side to have reached a point, and a mark set as strict
fails the run when the other side is late. Every run of both configurations
is listed below with its pixel and ring periods, the pixel clocks per ring
clock and the reason for its ring period.

.. list-table::
   :header-rows: 1
   :widths: 15 13 12 15 15 30

   * - Run
     - Case
     - Mode
     - 1.06 GHz grade
     - 1.188 GHz grade
     - Reason for the ring period
   * - hi_workload
     - stream
     - hi
     - 0.943 and 5.0 ns, 5.30
     - 0.841 and 5.0 ns, 5.95
     - clk_ring's own period. The run gives the throughput figure, and each
       grade's power window was measured in it.
   * - lo_throughput
     - stream
     - lo
     - 1.683 and 5.0 ns, 2.97
     - as at 1.06 GHz
     - clk_ring's own period.
   * - first_frame_pq_tone
     - first_frame, then pq_tone
     - hi, clk_vid held still
     - 0.943 and 5.0 ns, 5.30
     - 0.841 and 4.46 ns, 5.30
     - The first_frame case loads the curves of a disabled plane while a
       frame of eight lines streams, and its strict mark 2 requires the load
       to be done by the frame's last position. The marks are set for 5.3
       pixel clocks per ring clock. At 0.841 ns with clk_ring at 5.0 ns the
       run fails with "ring program not at mark 2 in time", and at 4.46 ns it
       passes. This run is the 1.06 GHz run scaled in time and does not test
       the grade's ratio.
   * - first_frame_lo_plane_off
     - first_frame, then plane_off_lo
     - lo, clk_hi held still
     - 1.683 and 5.0 ns, 2.97
     - as at 1.06 GHz
     - clk_ring's own period. At 2.97 pixel clocks per ring clock the ring
       program gets further in each pixel clock than the marks assume.
       plane_off_lo is made for this ratio.
   * - curve_bank_plane_off_late
     - curve_bank, then plane_off_late
     - hi
     - 0.943 and 5.0 ns, 5.30
     - 0.841 and 5.0 ns, 5.95
     - clk_ring's own period, at the grade's own ratio (G4). plane_off_late
       is made for both ratios.
   * - curve_bank_lo
     - curve_bank
     - lo
     - 1.683 and 3.7 ns, 2.20
     - as at 1.06 GHz
     - None recorded (see below).
   * - write_refused_settings_sweep
     - write_refused, then settings_sweep
     - hi
     - 0.943 and 5.0 ns, 5.30
     - 0.841 and 5.0 ns, 5.95
     - clk_ring's own period, at the grade's own ratio (G4).
   * - cursor_ring_reset_values
     - cursor, then ring_reset_values
     - hi
     - 0.943 and 5.0 ns, 5.30
     - 0.841 and 5.0 ns, 5.95
     - clk_ring's own period, at the grade's own ratio (G4).
   * - cursor_lo
     - cursor
     - lo
     - 1.683 and 2.2 ns, 1.31
     - as at 1.06 GHz
     - None recorded (see below).
   * - resets_plane_off_reset
     - resets, then plane_off_reset
     - hi
     - 0.943 and 5.0 ns, 5.30
     - 0.841 and 5.0 ns, 5.95
     - clk_ring's own period, at the grade's own ratio (G4). plane_off_reset
       is made for both ratios.
   * - resets_lo
     - resets
     - lo
     - 1.683 and 3.1 ns, 1.84
     - as at 1.06 GHz
     - None recorded (see below).
   * - scan_clock
     - curve_bank
     - scan_mode at 1
     - 10.0 ns on both trees, 1.00
     - as at 1.06 GHz
     - In scan mode clk_scan clocks the pixel and the ring trees alike.

The bench list gives no reason for the ring periods of curve_bank_lo,
cursor_lo and resets_lo, 3.7, 2.2 and 3.1 ns, and the testbench uses them as
given. They do not scale clk_ring with the pixel clock. They give 2.2, 1.3
and 1.8 pixel clocks per ring clock, against 3.0 in the lo runs at 5.0 ns and
5.3 or 5.95 in hi. Each of the three also passes on the RTL of revision 2 with
clk_ring at 5.0 ns, so the shorter period is not what lets it pass. What
these runs add is a ring clock nearer the pixel clock than in any other run
with two clocks, so the crossings of their cases are also run at those
ratios. The lo period is the
same at both grades, so the 1.188 GHz configuration keeps these runs as they
are.

The ratio of the 1.188 GHz grade, 5.95 pixel clocks per ring clock, is
therefore tested by its hi_workload, curve_bank_plane_off_late,
write_refused_settings_sweep, cursor_ring_reset_values and
resets_plane_off_reset runs, all at
0.841 ns with clk_ring at 5.0 ns (G4).

Sign-off allows twelve runs of the bench, so the settings_sweep case runs as
the second case of the write_refused run. It loads every bit of every setting
at 0 and at 1 in frames that are compared at the east port, which the other
cases leave incomplete (run 030).

The ring_reset_values case runs as the second case of the cursor run. It
writes every setting away from its reset value and loads two curve sets,
resets the ring, reads every setting and curve address back at its reset
value, and writes CTRL alone, so that the next frame is drawn with every
other setting at its reset value. The frame after it also has the knee
positions and gains written with the slopes left at 0. The generator checks,
for each setting but CTRL, that keeping its value from before the reset
until its next write would change a compared output, and it stops
otherwise; CTRL is written again before the next copy, and the read-back
holds it to its reset value.

The three plane_off cases run as second cases for the same reason. Each
disables plane 0 by a frame-start copy that loads in line 1 of a frame whose
lines have no gaps, so that valid plane 0 pixels fill the plane's stages, and
then compares every frame after it with plane 0 transparent. The copy is
held off either by a ring reset from before the frame start into that line
or by a CTRL write whose data word follows its header by 95 or 115 ring
clocks. Both times are counted in ring clocks, so the generator takes the
clocks in which the copy may load from the pixel clocks per ring clock of the
runs that take the case, and from the bounds of the *OVL interface
specification*: the ring node leaves reset by the third clk_ring edge after
the pin rises, the crossing is taken to follow within eight ring clocks, and
a copy completes within 60 pixel clocks. Outputs of positions in the pipeline
in those clocks may take any colour, and every position that enters after
them is exact.

13.3 Results
------------

The release run of release 3.1 (run 040) signed off both layouts under the
four configurations, and its results are summarized in the next table. The
throughput and latency are the bench's figures, which do not depend on the
layout. Setup and hold are sign-off's worst slacks over every path group of
the mode, at the corner named. Setup in lo depends on the grade, because
the mux's clk_hi side is timed in every mode.

===========================  ==============  ==============  ==============  ================
Figure                       ovl             ovl_1188        ovl_compact     ovl_compact_1188
===========================  ==============  ==============  ==============  ================
layout                       base            base            compact         compact
grade                        1.06 GHz        1.188 GHz       1.06 GHz        1.188 GHz
result                       SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
checks passed                29              29              29              29
throughput in hi, Mpixel/s   1,060.4         1,189.1         1,060.4         1,189.1
latency, hi and lo, clocks   32 and 32       32 and 32       32 and 32       32 and 32
setup at SS in hi            +122.1 ps       +20.1 ps        +121.3 ps       +19.3 ps
setup at SS in lo            +232.9 ps       +181.9 ps       +229.5 ps       +178.5 ps
hold, FF, every mode         +2.0 ps         +2.0 ps         +2.0 ps         +2.0 ps
logic power                  27.48 mW        30.74 mW        27.34 mW        30.57 mW
total power                  60.41 mW        67.87 mW        60.26 mW        67.70 mW
static IR drop, worst rail   0.80%, VDD      0.90%, VDD      0.83%, VSS      0.93%, VSS
timing exceptions            19              19              19              19
===========================  ==============  ==============  ==============  ================

Release 3.1 adds no timing exception and no multicycle path (G3).

The project's own checks on both layouts passed in the same run. The clock
check met every target in hi and lo at SS, TT and FF (section 11.2), with a
clk_pix skew at SS of 34.7 ps in the base and 41.3 ps in the compact layout,
and the power in lo, with no pixels and in scan shift was measured at both
grades (*OVL integration notes*, section 4.4). The floorplan, cell, capture,
view and equivalence checks and the scan shift simulation passed on both
layouts. The switching, clock mux, four-state reset, gated reset, cursor
copy, curve FIFO reset and latency simulations, which run on the RTL,
passed as well.

14 Compact outline
==================

14.1 Derivation
---------------

Release 3.0 adds a second layout of the block for a cost-down chip, which
places two of them, one for each display pipe, and asks for the smallest
outline in which the block closes. The compact layout takes the synthesized
netlist of release 2.1 and its function unchanged (revision 2, ID
0x4F564C02, latency 32), and it is signed off at both grades (section 14.8).
The base outline of section 9 keeps its layout of release 2.1. Both layouts
are built from one checkout, and ``OUTLINE`` (base or compact) selects the
outline that the stages from the floorplan on build. The module is ``ovl``
in both.

The compact floorplan comes from the same scripts and rules as the base's.
The outline settings of the flow set only four values apart for it: the
die height of 122.04 um, release 1.0's pin table mapped onto the outline
(section 14.4), a placement density of 0.78 (section 14.7) and a spare grid
cut at the band's edge with a tile share of 10% (section 14.6). Every other
position in sections 14.2 to 14.7 follows from the core and the macros by
the queries of the floorplan, pin, power grid, placement and spare stages.

The outline is sized by the area that global placement can use, the core
less the macros, their 2 um halos and the soft placement blockage of the
four pin channels. The routed cells of release 2.1, 9,729 um2 with the
spares as sign-off measured them in run 033, may cover at most 65% of that
area. In the base that area is
23,271 um2, and those cells cover 41.8% of it at a density setting of 0.60.
The macros, halos and channel blockages take 20,268.6 um2 of the core in
both outlines, because the macros, the channels and the halos keep their
sizes and the parts of the halos outside the core are left out. That area
is made up as follows.

=============================== ============ ====================================
Item                            Area (um2)   Basis
=============================== ============ ====================================
curve SRAMs                     12,640.3     9 of 16.72 x 84.00 um
cursor SRAM                     1,556.1      33.25 x 46.80 um
halos inside the core           3,390.6      2 um around every macro
pin channels beyond the halos   2,681.6      4 channels of 7.95 or 8.01 x 84.00 um
total                           20,268.6
=============================== ============ ====================================

The die keeps the 2.5:1 aspect, the 2.16 um margin between core and die on
every side and the row and site grid of the base. The die width is 2.5
times the die height, so the core width is a whole number of 0.054 um sites
only for an even number of 0.270 um rows. The smallest even row count whose
placement area takes the routed cells at 65% or less is 436, as the next
table shows.

========== ================== ================== =============== =========
Rows       Die (um)           Core (um)          Placement area  Cover
========== ================== ================== =============== =========
434        303.75 x 121.50    299.43 x 117.18    14,818.6 um2    65.7%
436        305.10 x 122.04    300.78 x 117.72    15,139.2 um2    64.3%
484, base  337.50 x 135.00    333.18 x 130.68    23,271.3 um2    41.8%
========== ================== ================== =============== =========

The outline of the compact layout is given below.

==================== ==================== =============================================
Item                 Size                 Derivation
==================== ==================== =============================================
die                  305.100 x 122.040 um core plus 2 x 2.16 um, 2.5:1
die area             37,234.4 um2         81.7% of the base's 45,562.5 um2
core                 300.780 x 117.720 um 436 rows of 0.270 um, 5,570 sites
core area            35,407.8 um2
placement area       15,139.2 um2         core less 20,268.6 um2
starting utilization 63.5%                22,480.5 um2 of synthesized cells and macros
                                          (51.6% in the base)
==================== ==================== =============================================

The routed cells and macros of release 2.1, 23,925 um2, fill 67.6% of the
compact core, against 55.0% of the base's. The die area of 37,234.4 um2 is
the die area goal of both compact sign-off configurations.

14.2 Macro row
--------------

The macros keep the arrangement and the rules of section 9.2. The cursor
buffer takes the north-east corner of the core in R0. Its origin is set on
the site grid in x and on the M4 track pitch in y, so it stands 0.014 um
inside the east and 0.024 um inside the north core edge. The row of curve
SRAMs starts at the west edge of the core and ends 12 um short of the cursor
buffer. The row's five units (four pairs and the ninth macro) take
198.48 um, and the 57.04 um left over is shared out between the four gaps.
The macro origins are then set on the site grid, which gives the positions
below. The base's positions are listed beside them.

=============== =========== ================= ================= ===============================
Instance        Orientation x (um), compact   x (um), base      Pin edge
=============== =========== ================= ================= ===============================
u_p0_eotf_r     MY          2.16 to 18.88     2.16 to 18.88     east, channel to u_p0_eotf_g
u_p0_eotf_g     R0          30.83 to 47.55    30.83 to 47.55    west
u_p0_eotf_b     MY          61.83 to 78.55    69.93 to 86.65    east, channel to u_p1_eotf_r
u_p1_eotf_r     R0          90.56 to 107.28   98.66 to 115.38   west
u_p1_eotf_g     MY          121.55 to 138.27  137.75 to 154.47  east, channel to u_p1_eotf_b
u_p1_eotf_b     R0          150.23 to 166.95  166.43 to 183.15  west
u_oetf_r        MY          181.22 to 197.94  205.52 to 222.24  east, channel to u_oetf_g
u_oetf_g        R0          209.95 to 226.67  234.25 to 250.97  west
u_oetf_b        MY          240.95 to 257.67  273.35 to 290.07  east, open to the output logic
u_cursor_buffer R0          269.68 to 302.93  302.08 to 335.33  west
=============== =========== ================= ================= ===============================

Every curve SRAM spans y = 2.16 to 86.16 um, as in the base. The cursor
buffer spans y = 73.06 to 119.86 um, against 86.02 to 132.82 um in the base.
The gaps between back-to-back macro edges are 14.28 um wide, against
22.38 um in the base. The pin channels are 11.95 and 12.01 um wide in both
outlines. The row ends at x = 257.67 um, 12.01 um short of the cursor buffer,
so the area east of the ninth macro and below the cursor buffer, which
holds the output logic and the east output register, keeps the base's width
of 45.27 um.

14.3 Logic band and clock root
------------------------------

The logic band runs above the row, from y = 88.16 um to the top of the core
at 119.88 um, 31.72 um high against 44.68 um in the base. The placement stage
puts the glitch-free mux and the ring root cell in the row at the band's
middle height, centred on the core's middle at x = 152.55 um, and the clock
gates of clk_pix two rows below. A cell that would overlap a tap cell of its
row is placed east of it. In the placed layout the mux cells stand in the
row at y = 103.95 um, from x = 148.23 to 157.03 um, and the pixel root cell
``u_clock_mux.u_pix_root`` at x = 155.30 um. The root row lies 18.1 um below
the north clock pins, against 24.6 um in the base. The clock gates stand in
the row at y = 103.41 um, and the cursor buffer's own gate at x = 266.06 um,
y = 119.61 um, beside the macro's clock pin.

14.4 Pins
---------

Every signal pin keeps its edge, layer and order from release 1.0's table,
which the base places unchanged. The pin stage maps the table onto the
compact outline. The west inputs are scaled from the base's band into the
compact band, the north pins keep their offsets from the middle of the
edge, and the east outputs, which the table packs into the top 27 um of the
base's east edge, are spread over the whole edge below the cursor buffer's
halo. Each pin is then set on a track of its layer, at least two tracks from
the last pin of its layer and past its neighbour on the edge. The table
below lists the result.

====== ====== ================ ================================= ==========================
Edge   Pins   Layers           Region                            Span of the pins
====== ====== ================ ================================= ==========================
west   159    M4 (94), M6 (65) y = 88.16 to 119.88 um, the band  y = 88.48 to 119.53 um
east   34     M4 (21), M6 (13) y = 2.16 to 71.06 um, below the   y = 2.19 to 71.06 um
                               cursor buffer's halo
north  109    M5 (66), M7 (43) middle of the edge                x = 115.60 to 170.99 um
south  0
====== ====== ================ ================================= ==========================

The base's pins span y = 88.57 to 132.35 um on the west edge, y = 56.85 to
83.98 um on the east edge and x = 131.77 to 187.16 um on the north edge. The
six pins that feed the glitch-free mux (clk_hi, clk_sel, clk_vid,
scan_mode, clk_scan and rst_pix_n) stand in that order on M5 at x = 153.52
to 154.00 um, 16.18 um west of their base positions, as the whole north
group is. Packed as in the table, the outputs share the corner below the
cursor buffer with the wires of the last curve SRAM's east pins and of the
cursor buffer's lower west pins, and the placed layout's global routes
overflowed by 54 tracks there and elsewhere, against 20 with the outputs
spread (run 035).

14.5 Power grid
---------------

The power grid keeps the layers, widths, pitches and offsets of section 10,
and its straps are counted again over the compact core. The straps of each
net are counted below from the compact layout's power grid.

============================ ================ ================
Straps of each net           Base             Compact
============================ ================ ================
M5, core, 5.40 um pitch      62               56
M5, over each curve SRAM     6                6
M5, over the cursor buffer   12               12
M6, 5.40 um pitch            25               22
M7, 10.80 um pitch           31               28
M8, 16.20 um pitch           8                7 of VDD, 8 of VSS
M9, 16.20 um pitch           21               19
============================ ================ ================

The block's supply pins are its 38 M9 straps. The VSS straps start at
x = 5.36 um and the VDD straps at x = 8.56 um, each 1.6 um wide and repeated
every 16.2 um, as in the base. The VDD straps run from y = 2.15 to
119.89 um. The top M8 strap is a VSS strap at y = 119.56 um, which reaches
0.48 um past the core's north edge, so the VSS straps run up to y =
120.36 um. Every curve SRAM stands at the base's height and lies under one
M9 strap and five M8 straps of each net, as in the base. The static IR drop
limit of section 10 and its macro powers apply unchanged.

14.6 Spare cells
----------------

The clusters keep the cells, the pitch of about 30 um, the keep-outs and
the rules of section 12. The base cuts its core into even tiles, 12 columns
of 27.77 um and 5 rows of 26.14 um. On the compact core even rows, 4 of
29.43 um, put a tile's centre into the SRAMs' top and into the cursor
buffer, so the cluster below the cursor buffer stood 21.4 um above the one
below it, outside the 24 to 36 um that the floorplan check allows between
neighbours, and the single row of tiles in the band left 22.5 um to the
nearest cluster at the mouth of a pin channel, over the 21 um limit. The
compact grid therefore cuts its rows at the band's bottom edge
(y = 88.16 um): the band takes one row of tiles, and the SRAM row below
takes rows of 30 um down from that edge, the lowest one 26 um. It has 12
columns of 25.07 um, and the tiles over the ring node are cut into four.

A gap of 14.28 um between back-to-back macro edges leaves a strip of
4.28 um outside the halos and the 3 um clearance, about 15% of a tile, and
the base's rule gives a tile a cluster only with at least 20% of it free.
The gaps hold logic, so the compact layout takes a share of 10%. It holds 41
clusters with 861 cells, against 49 with 1,029 cells in the base (run 040):
12 in the four gaps, three east of the ninth curve SRAM, three below the
cursor buffer, seven along the band and 16 at half pitch over the ring node.
Every point of the standard-cell area outside the pin channels lies within
20.4 um of a cluster (20.8 um in the base). At the base's share no
cluster stood in a gap, and the farthest point lay 103 um from a cluster
(run 035).

14.7 Placement density
----------------------

Global placement runs at a density of 0.78 in the compact layout and 0.60
in the base. The routed cells of release 2.1 cover 64.3% of the compact
placement area, so the base's setting would ask for less than the average
cover. Global placement put the lowest feasible density of the compact
layout at 0.62, 9,309.7 um2 of placed cells over 14,949.7 um2 of free area,
against 0.40 in the base. At 0.70 global placement ended with cells over
the ninth curve SRAM, which legalization moved by up to 11 um, and the placed
layout missed setup at SS in hi at 841 ps by 41.2 ps, and by 64.0 ps on the
global routes. At 0.78, with the pins and spares of sections 14.4 and 14.6,
the placed layout misses by 20.3 ps, 2.4% of the period, and by 14.5 ps on
the global routes, with 16 tracks of overflow (run 035). The placed layout of the base misses by
20.4 ps, and by 16.3 ps on its global routes (run 033 layout).

14.8 Sign-off
-------------

The compact layout has two sign-off configurations, listed in the next
table. Their limits equal those of the base's configurations of the same
grade (section 13.1) but for the die area goal, 37,234 to 37,235 um2
against 45,562 to 45,563 um2. The base's two configurations are unchanged.

=================================  =========  ========================================  ============
Configuration                      Grade      Limits                                    HI_PERIOD_PS
=================================  =========  ========================================  ============
``signoff/ovl_compact.toml``       1.06 GHz   ``signoff/ovl_compact.limits.toml``       943
``signoff/ovl_compact_1188.toml``  1.188 GHz  ``signoff/ovl_compact_1188.limits.toml``  841
=================================  =========  ========================================  ============

The compact layout is judged first at placement and on the global routes,
by ``make review`` (placed timing at SS in hi at 841 ps, the global
router's overflow and congestion map, and the timing on the global routes),
before any later stage runs. Where it does not close, the placement density
and the floorplan change first (the channels' blockage, the gap widths, the
pin spread and the cursor buffer's place), never the outline, the RTL or
the function. The RTL is locked for each release, and an RTL change is a
new release of both outlines, each signed off again.
