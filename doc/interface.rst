.. ============================================================================
.. interface.rst  Ports, register ring and register map
.. ============================================================================

===========================
OVL interface specification
===========================

1 Interfaces
============

The block ``ovl`` has four interfaces. Two planes of pixels and the cursor
lines arrive from the fetch unit on the west edge, and the blended pixels leave
for the output formatter on the east edge. Both streams are timed to clk_pix
and have no back-pressure. The register ring enters and leaves on the north
edge, timed to clk_ring. The clocks, resets, mode pins and scan ports are also
on the north edge. The south edge has no signal pins.

The pixel arithmetic, the pipeline and the clocking are given in the *OVL
block specification*. This document gives everything that is seen at the
ports and registers, the outcome wherever two requests meet on one address or
resource, and the rules that the neighbouring units must keep.

This document describes revision 2 of the block, which reads the ID
0x4F564C02 and has the write_refused bit of STATUS. Revision 1 (ID
0x4F564C01) is the block without that bit, and software tells the two apart
by the ID register. Everything else is identical in both, and nothing in the
pixel domain differs. One layout of the block serves two speed grades, with
mode hi at 1.06 GHz or at 1.188 GHz. The grade is not visible at the ring,
and both grades read the same ID. The grade changes only the clk_pix period
of mode hi, and with it the port budgets of section 2.2 and the shortest
clock phase of section 9.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below by edge.

====== ====================================== ======= ==== ================= ===================
Edge   Port                                   Width   Dir  Clock             Budget
====== ====================================== ======= ==== ================= ===================
west   in_valid, in_sof, in_eol, in_eof       1 each  in   clk_pix           input delay 40%
west   in_p0_valid, in_p1_valid               1 each  in   clk_pix           input delay 40%
west   in_p0_data, in_p1_data                 40 each in   clk_pix           input delay 40%
west   cur_wr_valid                           1       in   clk_pix           input delay 40%
west   cur_wr_addr                            8       in   clk_pix           input delay 40%
west   cur_wr_data                            64      in   clk_pix           input delay 40%
east   out_valid, out_sof, out_eol, out_eof   1 each  out  clk_pix           output delay 45%
east   out_rgb                                30      out  clk_pix           output delay 45%
north  clk_hi, clk_vid, clk_ring, clk_scan    1 each  in   clock             none
north  clk_sel                                1       in   asynchronous      synchronized
north  rst_pix_n, rst_ring_n                  1 each  in   asynchronous      synchronized
north  scan_mode, scan_en                     1 each  in   static in a mode  case analysis
north  scan_in                                16      in   clk_scan          input delay 40%
north  scan_out                               16      out  clk_scan          output delay 45%
north  ring_in_valid, ring_in_sop             1 each  in   clk_ring          input delay 2.5 ns
north  ring_in_data                           32      in   clk_ring          input delay 2.5 ns
north  ring_out_valid, ring_out_sop           1 each  out  clk_ring          output delay 2.5 ns
north  ring_out_data                          32      out  clk_ring          output delay 2.5 ns
====== ====================================== ======= ==== ================= ===================

Every input port is registered at the boundary, and every output port is
driven from a flop through one port buffer. The percentages are of the period
of the port's clock in the mode and grade being timed. clk_pix is the clock at
the boundary of the west and east ports in both functional modes. Every data
port is timed in every mode. In hi and lo the scan ports are timed against the
tree of their chain, clk_pix for chains 0 to 11 and clk_ring for chains 12 to
15. In shift every data port is timed against clk_scan, which then drives both
trees.
``clk_sel`` selects clk_hi when it is 0 (mode hi) and clk_vid when it is 1
(mode lo).

2.2 Port budgets
----------------

The budgets in each mode are given below. Mode hi has one column for each
grade, and modes lo and shift are the same at both grades.

====================== ============ ============= ======== =======
Budget                 hi, 1.06 GHz hi, 1.188 GHz lo       shift
====================== ============ ============= ======== =======
clock period           0.943 ns     0.841 ns      1.683 ns 10.0 ns
west input delay, 40%  377.2 ps     336.4 ps      673.2 ps 4.0 ns
east output delay, 45% 424.4 ps     378.5 ps      757.4 ps 4.5 ns
ring input delay       2.5 ns       2.5 ns        2.5 ns   2.5 ns
ring output delay      2.5 ns       2.5 ns        2.5 ns   2.5 ns
scan_in 0 to 11, 40%   377.2 ps     336.4 ps      673.2 ps 4.0 ns
scan_out 0 to 11, 45%  424.4 ps     378.5 ps      757.4 ps 4.5 ns
scan_in 12 to 15, 40%  2.0 ns       2.0 ns        2.0 ns   4.0 ns
scan_out 12 to 15, 45% 2.25 ns      2.25 ns       2.25 ns  4.5 ns
====================== ============ ============= ======== =======

The clock period of the functional modes is that of clk_pix, and the ring
ports and the ring chains count from the 5.0 ns period of clk_ring. Every
minimum input and output delay is 0.

3 Pixel streams
===============

3.1 Input stream
----------------

The west stream delivers one position in each clock in which ``in_valid`` is
1. A clock with ``in_valid`` at 0 is a gap, and gaps may come anywhere, in the
blanking or within a line. At a valid position, ``in_p0_valid`` and
``in_p1_valid`` tell whether each plane has a pixel there, and
``in_p0_data`` and ``in_p1_data`` carry it as {alpha, c2, c1, c0}. A plane
without a pixel at a position is transparent there, and so is a disabled
plane.

The markers are taken only at valid positions. ``in_sof`` marks the first
position of a frame, ``in_eol`` the last position of each line and ``in_eof``
the last position of the frame. A marker in a clock with ``in_valid`` at 0 is
ignored.

The stream must keep two rules. At least 128 clocks must pass from the clock
of the ``in_eof`` position to the clock of the next ``in_sof`` position, so that
the frame-start copy of section 6 completes in between. Every display timing
exceeds this by far. A line must hold at least 64 positions, because the
cursor buffer is read once for each word of texels that a line covers, and the
two-entry write queue of section 8 is sized for reads at least eight positions
apart over most of a line. A line holds at most 8,192 positions and a frame at
most 8,192 lines. Every clock from an ``in_eof`` position to the next ``in_sof``
position must be a gap, unless a pixel reset comes in between.

3.2 Output stream
-----------------

Every clock of the west stream leaves on the east stream exactly L = 32 clocks
later, in both modes. ``out_valid``, ``out_sof``, ``out_eol`` and ``out_eof``
are ``in_valid`` and the three markers as taken at the west port, so a marker
that was ignored leaves as 0. ``out_rgb`` carries {B, G, R} of the position, 10
bits each, and is 0 whenever ``out_valid`` is 0. It is also 0 while the active
out_enable is 0, and after a pixel reset until the first frame-start copy has
completed.

4 Register ring
===============

4.1 Packets
-----------

The ring carries packets of two words. The header is the word presented with
``ring_in_valid`` and ``ring_in_sop`` at 1, and the data word is the next word
with ``ring_in_valid`` at 1 and ``ring_in_sop`` at 0. Clocks with
``ring_in_valid`` at 0 are idle and may come between packets or between the two
words of a packet. The master normally sends the data word in the clock after
its header, and it must do so to meet the copy time of section 6. A gap there
delays a pending frame-start copy by as long, because the copy waits for the
data word of a write that this node has taken. A copy delayed into active video
still loads every setting in one clock, and a cursor disabled by it stops
reading its buffer at once, so cursor writes keep draining. The header has the
following fields.

======= ========== ==========================================================
Bits    Field      Meaning
======= ========== ==========================================================
31:28   hop        number of nodes still to pass before the target
27      ack        set by the target when a read is answered or a write taken
26      taken      set by the node that claims the packet
25      read       1 for a read, 0 for a write
24:12   reserved   forwarded unchanged
11:0    address    register word address
======= ========== ==========================================================

The master sends every header with ack and taken at 0, and with hop equal to
the number of nodes between itself and the target. The first node has hop 0.
Because the node is addressed by its position on the ring, the two instances
of the block are identical.

4.2 Node behaviour
------------------

The node handles each header as given in the next table. A data word that does
not belong to a claimed read passes unchanged.

=================================== ==================================================
Header received                     Header sent on, and effect
=================================== ==================================================
taken 1                             unchanged
taken 0, hop greater than 0         hop reduced by 1
taken 0, hop 0, read                taken and ack set, the data word is replaced by
                                    the register's value
taken 0, hop 0, write accepted      taken and ack set, the data word is stored
taken 0, hop 0, write refused       taken set, ack left at 0, nothing is stored
=================================== ==================================================

A word sampled on ``ring_in`` at a clk_ring edge, with its valid, start mark
and data, is driven on ``ring_out`` from the next edge. The latency is the same
for words that the node changes and for words that it passes.

Reads are never refused. A write to a read-only or unmapped address is
accepted and has no effect, and a read of an unmapped address returns 0. A
write is refused in the following cases:

- It addresses a setting, a CURVE_ADDR or a CURVE_DATA register while the
  frame-start copy holds the ring side frozen (STATUS bit 1).
- It is the CURVE_DATA write that completes a 128-bit curve word while
  CURVE_FIFO_FREE is 0.
- It addresses a CURVE_ADDR or CURVE_DATA register while the ring side sees
  the pixel domain in reset (STATUS bit 0).

A refused write changes nothing in the block.

4.3 Master rules
----------------

The master keeps at most one unacknowledged write outstanding to this node. It
repeats a refused write, with the same address and data, before it sends any
other write to this node. A refused write can therefore never be overtaken,
which keeps every curve word whole and every setting at its last written value
(R1). A packet that returns with taken at 0 found no node at its hop count.
Words that arrive while this node is in reset are lost (section 10.2). The
outcome of a lost packet is unknown at the nodes that it had already passed,
and in this node the reset returns every register to its reset value.

5 Register map
==============

5.1 Global registers
--------------------

The ring addresses 32-bit words. The global registers are listed below. A
setting marked *yes* in the Active column has an active copy, loaded from its
ring-side copy at each frame-start copy. Reads of a setting return the
ring-side copy.

====== ================ ====== ========== ======= ===================================================
Addr   Name             Access Reset      Active  Contents
====== ================ ====== ========== ======= ===================================================
0x000  ID               RO     0x4F564C02         block identifier and revision, 0x4F564C01 in revision 1
0x001  STATUS           RO     see 5.3            state of the pixel domain and the copy, bit 3 cleared by writing 1
0x002  FRAME_COUNT      RO     0                  completed frame-start copies since the ring reset
0x003  CURVE_FIFO_FREE  RO     4                  [3:0] free entries of the four-entry curve FIFO
0x004  CTRL             RW     0          yes     enables, plane order and bank selects, see 5.2
0x005  BG_RG            RW     0          yes     [15:0] background R, [31:16] background G
0x006  BG_B             RW     0          yes     [15:0] background B
0x007  CURSOR_POS       RW     0          yes     [12:0] cx signed, [28:16] cy signed
0x008  CURVE_ADDR_P0    RW     0                  [8:7] channel, [6:0] word address, plane 0 curve
0x009  CURVE_DATA_P0    WO                        32 bits of a plane 0 curve word, reads 0
0x00A  CURVE_ADDR_P1    RW     0                  as CURVE_ADDR_P0, plane 1 curve
0x00B  CURVE_DATA_P1    WO                        as CURVE_DATA_P0, plane 1 curve
0x00C  CURVE_ADDR_OUT   RW     0                  as CURVE_ADDR_P0, output curve
0x00D  CURVE_DATA_OUT   WO                        as CURVE_DATA_P0, output curve
====== ================ ====== ========== ======= ===================================================

Bits that a register does not define read 0, and writes to them are ignored.
A signed field reads back in its own bits, with 0 above it. The addresses from
0x00E to 0x0FF, from 0x300 to 0xFFF and the gaps in the plane blocks are
unmapped.

5.2 CTRL
--------

The fields of CTRL are listed below. All of them are 0 after a ring reset.

===== ============== ===============================================================
Bit   Field          Meaning when 1
===== ============== ===============================================================
0     out_enable     the output carries pixels, otherwise out_rgb is 0
1     plane0_enable  plane 0 is shown and its clock gate is open
2     plane1_enable  plane 1 is shown and its clock gate is open
3     cursor_enable  the cursor is shown and the cursor read path is clocked
4     plane_order    plane 1 is the bottom plane, otherwise plane 0
5     p0_eotf_bank   bank 1 of the plane 0 transfer curves is active
6     p1_eotf_bank   bank 1 of the plane 1 transfer curves is active
7     oetf_bank      bank 1 of the output curves is active
===== ============== ===============================================================

5.3 STATUS
----------

The fields of STATUS are read through synchronizers in the ring domain and
follow the pixel domain a few ring clocks late.

===== ======================= ============================================================
Bit   Field                   Meaning when 1
===== ======================= ============================================================
0     pixel_reset             the pixel domain is in reset
1     copy_in_progress        a frame-start copy holds the ring side frozen
2     first_copy_done         the first copy after the last pixel reset has completed
3     write_refused           a write was refused since the bit was last cleared (revision 2)
===== ======================= ============================================================

Bit 3 is kept in the ring domain and exists in revision 2 only. Revision 1
reads it as 0. In revision 2 it behaves as follows.

- It is set at the end of the ring clock that carries the header of a refused
  write, for each of the three causes of section 4.2, and reads 1 from the
  next clock on.
- A write to STATUS with data bit 3 at 1 clears it at the end of the clock
  that carries the data word. The write is accepted and acknowledged, as every
  write to a read-only address, and is never refused, because STATUS is not a
  setting. The other data bits are ignored.
- A write to STATUS with data bit 3 at 0 changes nothing.
- If a refusal and a clearing write take effect in one clock, the bit stays
  set. At this node they cannot, because each clock carries one word and a
  refusal is taken at a header and a clearing write at a data word. A refused
  header in the clock right after a clearing data word sets the bit again.
- Reading STATUS never changes it.
- The ring reset clears it, and it reads 0 in the first clock after the reset
  ends. The pixel reset does not change it directly, but the writes that the
  pixel reset causes to be refused set it, as any refusal does (section 10.1).

5.4 Plane registers
-------------------

Each plane has a block of registers, at base 0x100 for plane 0 and at base
0x200 for plane 1. Every register in it is a setting with an active copy. The
offsets from the base are listed below, with i the output row and j the input
column of a matrix, and k the knee.

=============== ================= ======================================== ==========================
Offset          Name              Contents                                 Reset
=============== ================= ======================================== ==========================
0x00 + 3i + j   CSC_COEF[i][j]    [15:0] signed, 12 fraction bits          0x1000 when i = j, else 0
0x09 + j        CSC_PRE_OFF[j]    [10:0] signed                            0
0x0C + i        CSC_POST_OFF[i]   [10:0] signed                            0
0x10 + 3i + j   GAMUT_COEF[i][j]  [15:0] signed, 14 fraction bits          0x4000 when i = j, else 0
0x20 + 2k       KNEE_k            [15:0] position x[k], [31:16] gain g[k]  gain 0x1000; position
                                  with 12 fraction bits                    0xFFFF for k > 0
0x21 + 2k       KNEE_k_SLOPE      [15:0] slope s[k] signed, 12 fraction    0
                                  bits
=============== ================= ======================================== ==========================

There are KNEES knees, k = 0 to KNEES - 1, so the knee registers end at offset
0x1F + 2 KNEES. The block is built with KNEES = 8, so they end at 0x2F, and
0x30 to 0x3F are unmapped. The offsets above the last knee are
unmapped. The position of knee 0 is fixed at 0. It reads 0, and writes to it
are ignored. The matrices reset to identity. After a ring reset every knee
has a gain of 1.0 and no slope, and the knees above knee 0 stand at 0xFFFF, so
the tone map passes its input unchanged until software programs it.

6 Settings and frame start
==========================

Frame start is the clock after the ``out_eof`` position leaves the east
output register. At each frame start the ring-side copies of all settings are
moved to their active copies, the bank selects included, in one clock. The
copy waits for the data word of any write that the node has taken, then
holds the ring side frozen while curve words queued before it are written and the
active copies are loaded. STATUS bit 1 shows the freeze. When the freeze ends,
FRAME_COUNT increments. The copy completes under 60 clocks after frame start
in hi at either grade, about L + 60 clocks after ``in_eof``, well inside the
128 clocks of section 3.1.

The active copies change only at these copies, so a setting written during a
frame never acts on part of a frame. This follows the latched registers of the
display controller described in *Display controller: technical notes*,
section "Address space". Software may write the settings at any time. A
setting becomes active at the first copy whose freeze begins after its write
was accepted. Every write acknowledged before a read of FRAME_COUNT that
returns n is active once a read returns n + 1 or more, unless a pixel reset
comes in between. A copy that loads outside the blanking changes every setting
in one clock, and the colour of the positions then in the pipeline is not
specified.

One copy, the reset-exit copy, completes as a pixel reset ends, and it
increments FRAME_COUNT like the others. Section 11 gives which copy that is
when the reset begins during a copy. Until it has completed, ``out_rgb`` is 0
and STATUS bit 2 is 0. After it, ``out_rgb`` stays 0 while the active
out_enable is 0. Because out_enable resets to 0, the output is dark after
power-up until software has written the curves and set out_enable (S3).

7 Curves
========

7.1 Curve loading
-----------------

Each of the three curve sets (plane 0 transfer curves, plane 1 transfer curves
and output curves) has an address register and a data register. The address
register holds the channel in bits [8:7] (0 for R, 1 for G, 2 for B) and the
word address in bits [6:0]. Channel 3 has no SRAM, and the words written to it
pass through the FIFO and are then discarded. Four writes to the data register
fill bits [31:0], [63:32], [95:64] and [127:96] of one 128-bit word. The fourth
write completes the word, pushes it into the curve FIFO and increments the word
address, which wraps from 127 to 0 without changing the channel. A write to the
address register restarts the word at its first quarter. The three sets are
assembled independently, and their words share the FIFO.

The curve FIFO has four entries of one word each. The pixel side moves the
oldest entry into the curve write data register, where the word waits for a
cycle in which its SRAM is not read, and it moves the next entry no earlier
than the cycle in which that word is written. Up to five accepted words can
therefore wait for their SRAMs, four in the FIFO and one in that register. The
words are written in the order in which they were pushed.

CURVE_FIFO_FREE reads the number of empty entries, from 0 to 4. It falls at the
clk_ring edge that pushes a word. An entry that the pixel side has emptied is
counted at the second or third clk_ring edge after that, because the FIFO's
read pointer reaches the ring side through a two-flop synchronizer. The
register can therefore read fewer entries than are empty but never more, so
software that reads n may complete n words without a refusal, unless a freeze
or a reset comes first. It reads 4 when the FIFO is empty and 0 when the FIFO
holds four words. A ring reset, as at power-up, empties the FIFO. The register
reads 0 until the FIFO has left that reset, a few ring clocks after the ring
node (section 10.2), and 4 from then on. A pixel reset alone keeps the words in
the FIFO and pauses their drain, so the count does not rise until the copy at
the end of that reset has completed.

While CURVE_FIFO_FREE reads 0, the CURVE_DATA write that would complete a word,
the fourth of its set, is refused (section 4.2). Nothing is stored, the set
keeps its three quarters and its word address, and the master's repeat of that
write completes the word once the register has risen. A full FIFO refuses
neither the first three data writes of a word nor a CURVE_ADDR write. In
revision 2 the refusal sets STATUS bit 3.

Every word is written into the hidden bank of its curve set, the bank that
the active bank select does not choose at the time of the write. The write
takes a cycle in which no valid pixel is at the read stage of that SRAM, so
the words are written during the blanking of an enabled plane and at once for
a disabled one.

A curve set is updated in the following steps, the same as the gamma update
described in *Display controller: technical notes*, section "Gamma".

1. Write the address register of the set with the channel and word 0.
2. Write the 128 words of the channel, four data writes to a word.
3. Repeat the first two steps for the other channels.
4. Write CTRL with the bank select of the set inverted.
5. Wait for FRAME_COUNT to advance. The new curves are then active, and the
   old ones are in the hidden bank.

A load may span several frame starts, because the hidden bank changes only
when the bank select does.

7.2 Transfer curve words
------------------------

A transfer curve has 1,024 entries of 16 bits, eight to a word. Word w holds
entry 8w + e in bits [16e +: 16], for e = 0 to 7. Data write q of the word,
for q = 0 to 3, therefore carries entry 8w + 2q in bits [15:0] and entry
8w + 2q + 1 in bits [31:16]. The entry of code n is the linear value, 16 bits
unsigned, for the CSC output n.

7.3 Output curve words
----------------------

An output curve has 512 entries of 32 bits, four to a word. Word w holds entry
4w + e in bits [32e +: 32], for e = 0 to 3, so data write q of the word carries
exactly entry 4w + q. Each entry holds a signed 16-bit slope in bits [31:16]
and an unsigned 16-bit value in bits [15:0]. The value is the output code at
the start of the entry's segment in 10.6 fixed point, and the slope is the rise
of that code, in the same units, across the whole segment.

A linear value v uses the entry given below, where p is the position of its
leading one.

================= ======================================== ==================
Value v           Index                                    Segment width
================= ======================================== ==================
0                 1                                        1
1 to 65,535       32p + (((v << 5) >> p) & 31)             2^(p - 5) for
                                                           p > 5, else 1
================= ======================================== ==================

The segment of index 32p + m starts at v = 2^p + m 2^(p - 5) when p is 5 or
more. For p below 5 only the indices whose low 5 - p bits of m are 0 are used,
and each covers the one value 2^p + (m >> (5 - p)). Black has index 1 to
itself, which no other value uses (S4), and value 1 has index 0. The
interpolation is given in section 2.7 of the *OVL block specification*.

8 Cursor
========

8.1 Write port
--------------

The cursor is 64x64 texels of ARGB8888, {A[31:24], R[23:16], G[15:8],
B[7:0]}. Its lines are written over the cursor port into a buffer of eight
line slots. Each slot holds one line as eight words of 256 bits, and each word
holds eight texels, texel t of the word in bits [32t +: 32]. A word arrives as
four beats of 64 bits, one in each clock in which ``cur_wr_valid`` is 1.

=============== ========= ====================================================
Field           Bits      Meaning
=============== ========= ====================================================
slot            [7:5]     line slot, the cursor row modulo 8
word            [4:2]     word of the line, texels 8 word to 8 word + 7
beat            [1:0]     beat of the word, carrying bits [64 beat +: 64]
=============== ========= ====================================================

The four beats of a word are presented in order 0, 1, 2 and 3 with the same
slot and word, in consecutive clocks or with gaps. Beat 0 always starts a new
word and discards any word that was not complete. A beat 1, 2 or 3 is taken
when it follows the previous beat of the same slot and word. Any other beat
discards the incomplete word and is itself dropped. After beat 3 the whole word
waits in a two-entry queue and is written in the next cycle without a cursor
read. The port has no back-pressure, and the queue cannot overflow, because a
word takes at least four clocks.

8.2 Line slots
--------------

Cursor row r is kept in slot r modulo 8 and is displayed on raster line
Y = cy + r. Every word of a row must be complete, with its beat 3 presented, at
least 8 clocks before the first position of the raster line that displays it
enters the west port.

A slot may be rewritten only from L + 2 = 34 clocks after the ``in_eol`` of
the last raster line that displays its current row, so that the last read of
that row has taken place (R2). The rule counts from the clock of that
``in_eol`` position to the clock of the first beat of the new contents. A row
can then be written during the seven lines in which the other slots are shown.

8.3 Position and enable
-----------------------

CURSOR_POS gives the position of texel (0, 0) in raster coordinates, and
cursor_enable in CTRL shows the cursor. Both are settings, so the cursor moves
and appears only at a frame start and never tears within a frame. The
coverage and the blend are given in section 2.8 of the *OVL block
specification*.

9 Clock selection
=================

``clk_sel`` selects the source of clk_pix. It is static in each timing mode
and is synchronized inside the clock mux, and it may change again before a
switch has ended. When it changes, the old source is switched off on one of
its falling edges, and the new source is switched on on one of its own, so
that its first rising edge reaches clk_pix at most 20 ns after the last
change, or, if ``rst_pix_n`` falls during the switch, at most seven and a half
periods of the new source after it falls, whichever is later. clk_pix has no
edge in between, and none of its phases is shorter than
half the hi period of the grade, 471.5 ps at 1.06 GHz and 420.5 ps at
1.188 GHz. The chip keeps the rules of section 4.3 of the *OVL block
specification* for clk_sel and ``rst_pix_n``.

The streams are timed to clk_pix and pause with it. The pipeline keeps its
state across a switch and the latency stays L clocks. The output is specified
to be exact from the first frame start after a switch.

10 Resets
=========

10.1 Pixel reset
----------------

The pixel domain takes the reset at the third clk_pix edge after ``rst_pix_n``
falls, and takes its first position and cursor beat at the third edge after
``rst_pix_n`` rises, each give or take one clock for the synchronizer. The east
outputs are 0 from the first of these edges. ``rst_pix_n`` must be low for at
least one clk_pix period, and longer near a change of clk_sel and after
power-up, as section 4.3 of the *OVL block specification* gives. clk_pix keeps running throughout, apart from
the pause of a switch that was under way when the reset began.

While the pixel domain is in reset, the west stream and the cursor port are
ignored, and beats of an incomplete cursor word are discarded. ``out_valid``,
the output markers and ``out_rgb`` are 0. Positions that were in the pipeline
when the reset began never leave. The contents of the curve and cursor
SRAMs are kept. The ring node forwards and answers as usual. It accepts
writes to settings, which change only the ring-side copies. It refuses writes
to the CURVE_ADDR and CURVE_DATA registers while STATUS bit 0 is 1, and curve
words already in the FIFO are kept.
In revision 2 each of these refusals sets STATUS bit 3, and so does a
settings or curve write refused during the copy that follows the reset, while
STATUS bit 1 is 1.

In the first clock after the reset ends, the west stream and the cursor port
take positions and beats as usual. The copy of section 6 runs at once, and
``out_rgb`` is 0 until it has completed. Queued curve words are written after
that copy, into the banks hidden by the bank selects that it loaded (R5).
Between the end of the reset and the next ``in_sof``, the markers leave L
clocks after they entered. The colour of those positions is 0 until the copy
has completed and is not specified after it, because the raster position is
counted only from ``in_sof``. Everything is exact from the first ``in_sof``
that enters at least 128 clocks after the reset ends.

10.2 Ring reset
---------------

The ring node takes the reset at the third clk_ring edge after ``rst_ring_n``
falls, and takes its first ring word at the third edge after ``rst_ring_n``
rises, each give or take one clock for the synchronizer. ``ring_out_valid`` is
0 from the first of these edges.
``rst_ring_n`` must be low for at least one clk_ring period.

While the ring node is in reset, ``ring_out_valid`` is 0 and words presented
on ``ring_in`` are lost, neither forwarded nor taken, packets for other nodes
included. The ring-side copies, the curve address registers, FRAME_COUNT and,
in revision 2, STATUS bit 3 return to their reset values, and the curve words
in the FIFO are lost. The
pixel streams run on with the active copies that they have.

In the first clock after the node leaves reset, a word presented on
``ring_in`` is forwarded or taken as usual, and reads and settings writes are
served. The curve FIFO leaves reset a few ring clocks later. Until it has,
CURVE_FIFO_FREE reads 0 and a CURVE_DATA write that would complete a word is
refused. At the next frame start the reset values become active. out_enable
is then 0, so the output is dark from that frame on until software sets it
again.

11 Conflicts
============

The outcome of every case in which two requests can meet on one address or
resource is given below. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A curve word and a pixel read meet on one curve SRAM.
     - The read is served and the word waits in the FIFO for a cycle in which
       no valid pixel is at that SRAM's read stage. The word goes to the
       hidden bank, so no pixel sees it before the copy that makes that bank
       active.
   * - Curve words wait for different SRAMs.
     - They are written in the order in which they were pushed, one at a time.
       A word that waits for a busy SRAM holds the words behind it.
   * - Writes to different curve sets are interleaved.
     - The order between sets is free. Each set assembles its own words, and
       the words enter the FIFO in the order in which their fourth data writes
       were accepted.
   * - A CURVE_ADDR write meets an incomplete word of its set.
     - The quarters written so far are discarded, and the next data write
       starts the first quarter at the new address.
   * - Curve writes and a bank select change fall in one frame.
     - The order between them is free. Every word accepted before the copy's
       freeze is written into the old hidden bank before the new bank selects
       are loaded. Words accepted after that copy go to the bank that the new
       select hides. Software that has written a bank change waits for
       FRAME_COUNT to advance before it writes that curve set again.
   * - A ring write meets the frame-start copy.
     - A write whose header the node took before the freeze completes, and the
       copy takes its value. The freeze waits for the data word of such a
       write (R14). It begins in the first ring clock after the synchronized
       request in which no taken write waits for its data. A settings or curve
       write whose header arrives in that clock or during the freeze is
       refused, so packets sent back to back cannot hold off a copy.
   * - A read meets the frame-start copy.
     - It is answered, with the ring-side value.
   * - Two writes to one setting fall in one frame.
     - The ring-side copy holds the last accepted value, and the copy takes the
       value held at its freeze. The earlier value never becomes active.
   * - A read follows a write to the same register.
     - Packets are handled in ring order. A read whose header reaches the node
       after the data word of an accepted write returns the written value.
   * - FRAME_COUNT is read around a copy.
     - The count increments in the ring clock in which the freeze ends, after
       the active copies have been loaded. A read returns the count before or
       after the increment, never any other value.
   * - A cursor word and a cursor read meet on the cursor SRAM.
     - The read is served and the word is written in the next cycle without a
       read. If both address one word, the read returns the whole old word or
       the whole new word, never a mix. The slot rule of section 8.2 keeps the
       two apart.
   * - Cursor beats arrive out of order or with another address.
     - The incomplete word is discarded as given in section 8.1. Words already
       written are kept.
   * - A frame start comes while the curve FIFO and handshake are in reset.
     - The copy is made once they have left reset, and the active copies keep
       their values until then.
   * - A ring reset comes during a copy.
     - The settings of the frame that follows are not specified. The first
       copy after the crossing has left reset loads the ring-side copies as
       usual.
   * - A pixel reset begins during a copy.
     - If the pixel domain takes the reset before the copy has loaded the
       active copies, the copy completes after the reset as the reset-exit
       copy, and no other copy follows. The ring side stays frozen until then,
       so settings writes are refused for that time, and FRAME_COUNT advances
       by one. Otherwise the copy completes and ends the freeze, during the
       reset if ``rst_pix_n`` is still low, and the reset-exit copy follows
       after the reset, so FRAME_COUNT advances by two.
   * - A pixel reset comes while curve words wait in the FIFO.
     - The words are kept and are written after the reset-exit copy, into the
       banks hidden by the selects that it loads. If software wrote a bank
       change for the same set after those words and before the reset, the
       copy loads that change first, and the words land in the bank that is
       now hidden instead of the one that became active. Software that sees
       STATUS bit 0 during a curve load writes that curve set again.
   * - A settings write arrives during a pixel reset.
     - It is accepted into the ring-side copy and becomes active at the
       reset-exit copy, if it was accepted before that copy's freeze.
   * - A write is refused around a clearing write to STATUS (revision 2).
     - Each event takes effect at the end of its own clock, in ring order. A
       refusal after the clearing data word leaves bit 3 set, and a clearing
       write after a refusal leaves it clear. A refusal and a clearing write in
       one clock would leave it set.
   * - STATUS is read right after a refused write (revision 2).
     - The read returns bit 3 set, because the bit is set at the end of the
       refused header's clock, before the data word of any later packet.
   * - A curve write arrives during a pixel reset.
     - It is refused while STATUS bit 0 is 1. A word accepted in the few ring
       clocks before the ring side sees the reset stays in the FIFO and is
       written after the reset-exit copy.
   * - Any access during a ring reset.
     - Ring words are lost. The pixel streams and the cursor port are served
       as usual.
   * - An access in the first clock after each reset ends.
     - It is served as usual, with the exceptions given in sections 10.1 and
       10.2.
