# ============================================================================
# model.patch  Reference model of revision 2, write_refused case
# ============================================================================

--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,9 +13,10 @@
     CTRL_CURSOR_ENABLE, CTRL_OETF_BANK, CTRL_OUT_ENABLE, CTRL_P0_EOTF_BANK, CTRL_P1_EOTF_BANK,
     CTRL_PLANE0_ENABLE, CTRL_PLANE1_ENABLE, CTRL_PLANE_ORDER, FIFO_DEPTH, ID_VALUE, KNEES_MAX, LAYOUT,
     REG_BG_B, REG_BG_RG, REG_CTRL, REG_CURSOR_POS, REG_CURVE_ADDR, REG_CURVE_DATA, REG_FIFO_FREE, REG_ID,
-    REG_STATUS, SET_OUTPUT, SET_PLANE0, SET_PLANE1, CurveMemory, csc_coef_addr, csc_post_addr, csc_pre_addr,
+    REG_FRAME_COUNT, REG_STATUS, SET_OUTPUT, SET_PLANE0, SET_PLANE1, STATUS_COPY, STATUS_FIRST_COPY,
+    STATUS_PIXEL_RESET, STATUS_WRITE_REFUSED, CurveMemory, csc_coef_addr, csc_post_addr, csc_pre_addr,
     gamut_coef_addr, knee_addr, knee_slope_addr, output_code, sat_u16)
-from scenario import Frame, Scenario
+from scenario import RESET_CLEAR_STATUS, RESET_READ_STATUS, Frame, Scenario
 
 GENERATOR = "model/gen_cases.py"
 
@@ -678,13 +679,211 @@
     scenario.end()
 
 
+def case_write_refused(scenario):
+    # STATUS bit 3 of revision 2 for each refusal cause, its clearing write,
+    # both resets and the first ring clock after each, and the new ID
+    generator = scenario.random
+    width, lines = 64, 4
+    scenario.power_on()
+    scenario.read(REG_ID, ID_VALUE)
+    scenario.status_read(False)
+
+    def pixels(x, y):
+        return (1, plane_word(generator.choice((1023, 1023, 0, 600)), 200 + 24 * (x % 5), 300 + 8 * y,
+                              generator.choice((380, 420))), 0, 0)
+
+    blue = 700
+    settings = background(3000, 1500, blue) + [(REG_CTRL, ctrl(plane1=False, banks=(1, 0, 1)))]
+    linear = [curves.transfer_words(curves.transfer_table("linear"))] * 3
+    load_set(scenario, SET_PLANE0, linear)
+    load_set(scenario, SET_OUTPUT, output_set("srgb"))
+    scenario.write_all(settings)
+    scenario.frame(Frame(width, lines, pixels))
+    scenario.frame(Frame(width, lines, pixels))
+
+    # Clearing writes with bit 3 at 1 and at 0, and reads, leave it at 0
+    scenario.read(REG_STATUS, 0, 0)
+    scenario.clear_refused()
+    scenario.status_read(False)
+    scenario.clear_refused(0xFFFF_FFF7)
+    scenario.status_read(False)
+    scenario.status_read(False)
+
+    # Settings write refused by the frame-start freeze, with a clearing write
+    # to STATUS after each accepted attempt. Reads, writes of bit 3 to other
+    # read-only and unmapped addresses whose low bits match STATUS, and a
+    # write to STATUS with bit 3 at 0 leave the bit set, and the clearing
+    # write is acknowledged.
+    def freeze_settings():
+        scenario.until_refused(REG_BG_B, blue, probe=True)
+        for repeat in range(3):
+            scenario.status_read(True)
+        for address in (REG_ID, REG_FRAME_COUNT, 0x011, 0x0F1, 0x301, 0xFF1):
+            scenario.write(address, STATUS_WRITE_REFUSED, accepted=True)
+        scenario.status_read(True)
+        scenario.clear_refused(0xFFFF_FFF7)
+        scenario.status_read(True)
+        scenario.clear_refused()
+        scenario.status_read(False)
+        scenario.status_read(False)
+
+    scenario.frame(Frame(width, lines, pixels), straddle=freeze_settings)
+
+    # Curve write refused by the freeze. The master rules let a clearing write
+    # follow a refusal only once the refused write has been repeated and
+    # taken, so the clearing write comes right after the taken repeat and
+    # leaves the bit at 0.
+    def freeze_curve():
+        scenario.until_refused(REG_CURVE_ADDR[SET_PLANE1], 0)
+        scenario.clear_refused()
+        scenario.status_read(False)
+
+    scenario.frame(Frame(width, lines, pixels), straddle=freeze_curve)
+
+    # CURVE_DATA that completes a word while CURVE_FIFO_FREE is 0: five
+    # output words fill the FIFO and the SRAM write behind it in active video.
+    # They start 40 clocks into the frame, once the first positions read the
+    # output curve, so that none of them is written at once.
+    def fifo_full():
+        words = output_set("hlg")[0]
+        scenario.wait_pixel(scenario.pixel_signal(len(scenario.cycles) + 40))
+        scenario.clear_refusals()
+        scenario.write(REG_CURVE_ADDR[SET_OUTPUT], 0)
+        for word in range(FIFO_DEPTH + 1):
+            for quarter in range(4):
+                scenario.write(REG_CURVE_DATA[SET_OUTPUT], (words[word] >> (32 * quarter)) & 0xFFFF_FFFF)
+        scenario.poll(REG_FIFO_FREE, 0, 0xF)
+        quarters = [(words[FIFO_DEPTH + 1] >> (32 * quarter)) & 0xFFFF_FFFF for quarter in range(4)]
+        for quarter in range(3):
+            scenario.write(REG_CURVE_DATA[SET_OUTPUT], quarters[quarter], accepted=True)
+        scenario.refused_write(REG_CURVE_DATA[SET_OUTPUT], quarters[3])
+        scenario.status_read(True, 0, STATUS_PIXEL_RESET | STATUS_COPY)
+        scenario.write(REG_CURVE_DATA[SET_OUTPUT], quarters[3])
+        scenario.check_refusals(1)
+
+    scenario.frame(Frame(width, 10, pixels), ring_during=fifo_full)
+    scenario.frame(Frame(width, lines, pixels))
+
+    # Curve write refused while STATUS bit 0 shows the pixel reset. A refusal
+    # and a clearing write can never fall in one ring clock at this node,
+    # because a clock carries one word, and a refusal is taken at a header and
+    # a clearing write at a data word. The nearest sequences are tested both
+    # ways round instead. First the refused header comes in the clock right
+    # after the clearing write's data word, and the bit reads 1. Then the
+    # refusal comes first. The master may send the clearing write only after
+    # the refused write has been repeated and taken, so the clearing write
+    # follows that repeat at once, after the reset-exit copy, and the bit
+    # reads 0.
+    def reset_refusal():
+        scenario.poll(REG_STATUS, STATUS_PIXEL_RESET, STATUS_PIXEL_RESET)
+        scenario.status_read(True, STATUS_PIXEL_RESET, STATUS_PIXEL_RESET)
+        scenario.clear_refused()
+        scenario.refused_write(REG_CURVE_ADDR[SET_PLANE1], 0)
+        scenario.status_read(True)
+        scenario.release_pixel_reset()
+        scenario.write(REG_CURVE_ADDR[SET_PLANE1], 0)
+        scenario.clear_refused()
+        scenario.status_read(False)
+
+    scenario.frame(Frame(width, lines, pixels), reset=(100, 20), ring_during=reset_refusal, hold_reset=True)
+    scenario.after_reset()
+    scenario.frame(Frame(width, lines, pixels))
+
+    # Curve write in the first ring clock after rst_pix_n rises is refused.
+    # The reset alone, and reads of registers whose writes it refuses, left
+    # the bit at 0.
+    def first_write():
+        scenario.poll(REG_STATUS, STATUS_PIXEL_RESET, STATUS_PIXEL_RESET)
+        for address in (REG_CURVE_ADDR[SET_PLANE1], REG_CURVE_DATA[SET_PLANE1], REG_BG_B):
+            scenario.read(address)
+        scenario.status_read(False, STATUS_PIXEL_RESET, STATUS_PIXEL_RESET)
+        scenario.release_pixel_reset()
+        scenario.refused_write(REG_CURVE_ADDR[SET_PLANE1], 0)
+        scenario.status_read(True)
+        scenario.write(REG_CURVE_ADDR[SET_PLANE1], 0)
+
+    scenario.frame(Frame(width, lines, pixels), reset=(130, 8), ring_during=first_write, hold_reset=True)
+    scenario.after_reset()
+    scenario.frame(Frame(width, lines, pixels))
+
+    # STATUS read in the first ring clock after rst_pix_n rises; a pixel reset
+    # with no refused write leaves the bit set
+    def first_read():
+        scenario.poll(REG_STATUS, STATUS_PIXEL_RESET, STATUS_PIXEL_RESET)
+        scenario.release_pixel_reset()
+        scenario.status_read(True)
+
+    scenario.frame(Frame(width, lines, pixels), reset=(30, 1), ring_during=first_read, hold_reset=True)
+    scenario.after_reset()
+    scenario.status_read(True, STATUS_FIRST_COPY, STATUS_FIRST_COPY | STATUS_PIXEL_RESET)
+    scenario.clear_refused()
+    scenario.status_read(False)
+    scenario.frame(Frame(width, lines, pixels))
+
+    # Settings write refused by the reset-exit copy; settings writes are
+    # taken during the reset itself, so only the copy refuses this one
+    def copy_refusal():
+        scenario.poll(REG_STATUS, STATUS_PIXEL_RESET, STATUS_PIXEL_RESET)
+        scenario.status_read(False, STATUS_PIXEL_RESET, STATUS_PIXEL_RESET)
+        scenario.release_pixel_reset()
+        scenario.until_refused(REG_BG_B, blue)
+        scenario.clear_refused()
+        scenario.status_read(False)
+
+    scenario.frame(Frame(width, lines, pixels), reset=(50, 4), ring_during=copy_refusal, hold_reset=True)
+    scenario.after_reset()
+    scenario.frame(Frame(width, lines, pixels))
+
+    # Pixel reset alone with curve and settings writes in flight across both
+    # synchronized edges and the reset-exit copy. STATUS is read after every
+    # attempt, so the bit is held against each refused and each taken write,
+    # and cleared after each write that needed repeating. The settings writes
+    # repeat the stored value, so the copy takes the same value whenever they
+    # land. Four phases of the traffic against the reset edges.
+    for cut, low, gap in ((60, 150, 0), (90, 40, 1), (45, 97, 2), (70, 13, 0)):
+        def watched_traffic(gap=gap):
+            scenario.clear_refusals()
+            scenario.write(REG_CURVE_ADDR[SET_PLANE1], 0, watched=True)
+            for word in range(6):
+                for quarter in range(4):
+                    scenario.write(REG_CURVE_DATA[SET_PLANE1], generator.getrandbits(32), gap, watched=True)
+                    scenario.write(REG_BG_B, blue, gap, watched=True)
+            scenario.check_refusals(1, anywhere=True)
+            scenario.status_read(False)
+
+        scenario.frame(Frame(width, lines, pixels), reset=(cut, low), ring_during=watched_traffic)
+        scenario.after_reset()
+        scenario.frame(Frame(width, lines, pixels))
+
+    # Ring reset alone in mid-traffic clears the bit, with a STATUS read as
+    # the first access after it; then again with a clearing write first
+    for first in (RESET_READ_STATUS, RESET_CLEAR_STATUS):
+        scenario.frame(Frame(width, lines, pixels),
+                       straddle=lambda: scenario.until_refused(REG_BG_B, scenario.ring_side.read(REG_BG_B)))
+
+        def ring_pulse(first=first):
+            scenario.status_read(True)
+            scenario.ring_reset(1 if first == RESET_READ_STATUS else 4, REG_BG_RG, 0x1234, first)
+            scenario.status_read(False)
+            scenario.read(REG_ID, ID_VALUE)
+
+        scenario.frame(Frame(width, lines, pixels), ring_during=ring_pulse)
+
+    # Settings back; the curves stayed in the SRAMs
+    scenario.write_all(settings)
+    scenario.frame(Frame(width, lines, pixels))
+    scenario.frame(Frame(width, lines, pixels))
+    scenario.end()
+
+
 CASES = {
-    "stream":      (case_stream,      11, "sustained workload, both planes, cursor and output curve busy"),
-    "first_frame": (case_first_frame, 12, "reset state, disabled-plane load, out_enable"),
-    "curve_bank":  (case_curve_bank,  13, "bank flips, refused loads, frame-start freeze, frame count"),
-    "pq_tone":     (case_pq_tone,     14, "PQ near black and white, tone-map knees, saturation"),
-    "cursor":      (case_cursor,      15, "cursor edges, slot rewrites, beat staging"),
-    "resets":      (case_resets,      16, "each reset alone, one-clock pulses, first-cycle accesses"),
+    "stream":        (case_stream,        11, "sustained workload, both planes, cursor and output curve busy"),
+    "first_frame":   (case_first_frame,   12, "reset state, disabled-plane load, out_enable"),
+    "curve_bank":    (case_curve_bank,    13, "bank flips, refused loads, frame-start freeze, frame count"),
+    "pq_tone":       (case_pq_tone,       14, "PQ near black and white, tone-map knees, saturation"),
+    "cursor":        (case_cursor,        15, "cursor edges, slot rewrites, beat staging"),
+    "resets":        (case_resets,        16, "each reset alone, one-clock pulses, first-cycle accesses"),
+    "write_refused": (case_write_refused, 17, "revision 2 STATUS write_refused, each cause, clearing, resets, ID"),
 }
 
 
--- a/model/ovl_model.py
+++ b/model/ovl_model.py
@@ -4,7 +4,7 @@
 
 LATENCY    = 32
 KNEES_MAX  = 16
-ID_VALUE   = 0x4F564C01
+ID_VALUE   = 0x4F564C02
 FIFO_DEPTH = 4
 
 
@@ -33,6 +33,11 @@
 OFFSET_GAMUT_COEF = 0x10
 OFFSET_KNEE       = 0x20
 
+STATUS_PIXEL_RESET   = 1 << 0
+STATUS_COPY          = 1 << 1
+STATUS_FIRST_COPY    = 1 << 2
+STATUS_WRITE_REFUSED = 1 << 3
+
 CTRL_OUT_ENABLE    = 1 << 0
 CTRL_PLANE0_ENABLE = 1 << 1
 CTRL_PLANE1_ENABLE = 1 << 2
@@ -119,10 +124,27 @@
         self.curve_address = [0, 0, 0]
         self.curve_quarter = [0, 0, 0]
         self.curve_data = [0, 0, 0]
+        self.write_refused = False
+
+    def refusable(self, address):
+        return address in LAYOUT or address in REG_CURVE_ADDR or address in REG_CURVE_DATA
+
+    # STATUS bit 3 is None where the case cannot tell whether a write was
+    # refused; only a clearing write or the ring reset makes it known again
+    def refuse(self):
+        self.write_refused = True
+
+    def maybe_refused(self):
+        if not self.write_refused:
+            self.write_refused = None
 
     def write(self, address, data):
         # Returns the curve word pushed into the FIFO, if any
         data &= 0xFFFFFFFF
+        if address == REG_STATUS:
+            if data & STATUS_WRITE_REFUSED:
+                self.write_refused = False
+            return None
         if address in LAYOUT:
             mask = LAYOUT[address][0]
             self.registers[address] = data & mask
@@ -152,6 +174,8 @@
     def read(self, address):
         if address == REG_ID:
             return ID_VALUE
+        if address == REG_STATUS:
+            return STATUS_WRITE_REFUSED if self.write_refused else 0
         if address in LAYOUT:
             return self.registers[address]
         if address in REG_CURVE_ADDR:
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -7,8 +7,8 @@
 
 from ovl_model import (
     FIFO_DEPTH, LATENCY, LAYOUT, REG_BG_B, REG_BG_RG, REG_CURVE_ADDR, REG_CURVE_DATA, REG_FIFO_FREE,
-    REG_FRAME_COUNT, REG_STATUS, SET_OUTPUT, CurveMemory, CursorBuffer, ModelError, RingSide,
-    Settings, pixel_output)
+    REG_FRAME_COUNT, REG_STATUS, SET_OUTPUT, STATUS_WRITE_REFUSED, CurveMemory, CursorBuffer, ModelError,
+    RingSide, Settings, pixel_output)
 
 # ----------------------------------------------------------------------------
 # Program encodings shared with the testbench
@@ -25,8 +25,16 @@
 RING_RACE           = 10
 RING_CLEAR_REFUSALS = 11
 RING_CHECK_REFUSALS = 12
+RING_REFUSED        = 13
+RING_UNTIL_REFUSED  = 14
 RING_END            = 15
 
+RESET_READ_ID      = 0
+RESET_READ_STATUS  = 1
+RESET_CLEAR_STATUS = 2
+
+WRITE_WATCHED = 1
+
 PIXEL_CYCLE           = 0
 PIXEL_WAIT_RING       = 1
 PIXEL_SIGNAL          = 2
@@ -93,6 +101,8 @@
         self.ring_marker = 0
         self.pixel_marker = 0
         self.pending_pixel_wait = None
+        self.release_marker = None
+        self.outstanding = None
         self.load_tag = 0
         self.current_tag = None
         self.frame_number = 0
@@ -121,13 +131,24 @@
     def ring_op(self, op, address=0, data=0, extra=0, count=0, flags=0):
         self.ring.append((op, address & 0xFFFFFFFF, data & 0xFFFFFFFF, extra & 0xFFFFFFFF, count, flags))
 
-    def write(self, address, data, gap=0, accepted=False):
+    def write(self, address, data, gap=0, accepted=False, watched=False):
         # An accepted write is sent once and must be acknowledged, where a
-        # plain one is repeated until it is
-        if self.straddle and address not in REG_CURVE_ADDR and address not in REG_CURVE_DATA:
+        # plain one is repeated until it is. A watched one reads STATUS after
+        # every attempt and clears bit 3 once it has been acknowledged.
+        if self.straddle and address in LAYOUT:
             raise ModelError("settings write across a frame start: %#x" % address)
-        self.ring_op(RING_WRITE, address, data, flags=gap | (0x80 if accepted else 0))
+        if self.outstanding is not None:
+            if self.outstanding != (address, data & 0xFFFFFFFF) or accepted or watched:
+                raise ModelError("write to %#x before the refused write to %#x is repeated"
+                                 % (address, self.outstanding[0]))
+            self.outstanding = None
+        self.ring_op(RING_WRITE, address, data, count=WRITE_WATCHED if watched else 0,
+                     flags=gap | (0x80 if accepted else 0))
+        if not accepted and self.ring_side.refusable(address):
+            self.ring_side.maybe_refused()
         pushed = self.ring_side.write(address, data)
+        if watched:
+            self.ring_side.write(REG_STATUS, STATUS_WRITE_REFUSED)
         if pushed is not None:
             curve_set, channel, word, value = pushed
             self.epoch.words.append((curve_set, channel, word, value, self.current_tag))
@@ -152,6 +173,48 @@
     def status_check(self):
         self.read(REG_STATUS, 0x4, 0x5)
 
+    # ------------------------------------------------------------------------
+    # STATUS bit 3, write_refused
+    # ------------------------------------------------------------------------
+    def status_read(self, refused, value=0, mask=0):
+        # Bit 3 as the case expects it, which the model must know; the bench
+        # also holds it against its own record of refused writes
+        if self.ring_side.write_refused != refused:
+            raise ModelError("STATUS bit 3 expected %s, model holds %s" % (refused, self.ring_side.write_refused))
+        self.read(REG_STATUS, value | (STATUS_WRITE_REFUSED if refused else 0), mask | STATUS_WRITE_REFUSED)
+
+    def clear_refused(self, data=STATUS_WRITE_REFUSED):
+        self.write(REG_STATUS, data, accepted=True)
+
+    def refused_write(self, address, data, gap=0):
+        # Sent once and must be refused; the next write repeats it
+        if not self.ring_side.refusable(address):
+            raise ModelError("no rule refuses a write to %#x" % address)
+        self.ring_op(RING_REFUSED, address, data, flags=gap)
+        self.ring_side.refuse()
+        self.outstanding = (address, data & 0xFFFFFFFF)
+
+    def until_refused(self, address, data, probe=False, limit=400):
+        # The same write until one is refused, then again until it is taken.
+        # It must leave the registers as they were, so the frame-start copy
+        # takes the same values whichever write the freeze meets.
+        if address in LAYOUT:
+            if self.ring_side.registers[address] != data & LAYOUT[address][0]:
+                raise ModelError("write to %#x would change the setting" % address)
+        elif address in REG_CURVE_ADDR:
+            curve_set = REG_CURVE_ADDR.index(address)
+            if self.ring_side.curve_quarter[curve_set] or self.ring_side.curve_address[curve_set] != data & 0x1FF:
+                raise ModelError("write to %#x would change the curve address" % address)
+        else:
+            raise ModelError("write to %#x is not repeated unchanged" % address)
+        self.ring_op(RING_UNTIL_REFUSED, address, data, count=limit, flags=int(probe))
+        self.ring_side.refuse()
+
+    def release_pixel_reset(self):
+        # The held pixel reset rises in the first pixel clock after this mark,
+        # so the next ring word falls in the first ring clock after the rise
+        self.release_marker = self.ring_signal()
+
     def foreign(self, header, data, gap=0):
         self.ring_op(RING_FOREIGN, header, data, flags=gap)
 
@@ -166,15 +229,17 @@
     def clear_refusals(self):
         self.ring_op(RING_CLEAR_REFUSALS)
 
-    def check_refusals(self, least, most=0xFFFFFFFF):
-        self.ring_op(RING_CHECK_REFUSALS, data=least, extra=most)
+    def check_refusals(self, least, most=0xFFFFFFFF, anywhere=False):
+        # At least `least` refusals in active video, or anywhere if asked
+        self.ring_op(RING_CHECK_REFUSALS, data=least, extra=most, flags=int(anywhere))
 
-    def ring_reset(self, pulse, cut_address, cut_data):
+    def ring_reset(self, pulse, cut_address, cut_data, first=RESET_READ_ID):
         # The cut write meets the reset, so its value must not matter
         self.poll(REG_FIFO_FREE, FIFO_DEPTH, 0xF)
-        self.ring_op(RING_RESET, cut_address, cut_data, count=pulse, flags=1)
+        self.ring_op(RING_RESET, cut_address, cut_data, count=pulse, flags=1 | (first << 1))
         self.ring_side.reset()
         self.frame_count = 0
+        self.outstanding = None
 
     def race(self, address, value_a, value_b, final, phase=0, probe=None):
         # Writes of two values alternate across the frame-start freeze; the
@@ -188,6 +253,7 @@
             raise ModelError("probe address %#x is a register" % probe)
         field = 0 if probe is None else (1 << 28) | (probe << 16)
         self.ring_op(RING_RACE, field | address, value_a, value_b, count=400, flags=phase)
+        self.ring_side.refuse()
         self.race_pending = (address, value_a, value_b)
         self.straddle = False
         self.write(address, final)
@@ -373,7 +439,7 @@
         return slots, eols, cycle
 
     def frame(self, frame, wait_ring=True, settling=False, reset=None, extra_beats=(),
-              ring_during=None, straddle=None, strict_wait=False, require_refusal=False):
+              ring_during=None, straddle=None, strict_wait=False, require_refusal=False, hold_reset=False):
         settings = self.epoch.settings
         start = len(self.cycles)
         while True:
@@ -391,12 +457,15 @@
         if reset is not None:
             self.command(start, (PIXEL_WAIT_RING, self.ring_signal(), 0))
         frame_signal = self.pixel_signal(start)
+        self.release_marker = None
         if ring_during is not None:
             self.wait_pixel(frame_signal)
             before = dict(self.ring_side.registers)
             ring_during()
             if reset is not None and self.ring_side.registers != before:
                 raise ModelError("only curve writes may run while a pixel reset is pending")
+        if hold_reset and (reset is None or self.release_marker is None):
+            raise ModelError("a held pixel reset needs a release mark from the ring program")
 
         # Positions
         self.extend(end)
@@ -438,7 +507,7 @@
         if cut is not None:
             if require_refusal:
                 self.command(cut, (PIXEL_REQUIRE_REFUSAL, 1))
-            self.finish_cut(plan, cut, reset[1])
+            self.finish_cut(plan, cut, reset[1], self.release_marker if hold_reset else None)
             return number
 
         # End of frame and the frame-start copy
@@ -468,11 +537,15 @@
     # ------------------------------------------------------------------------
     # Pixel reset
     # ------------------------------------------------------------------------
-    def finish_cut(self, plan, cut, low):
+    def finish_cut(self, plan, cut, low, release_marker=None):
+        # A held reset stays low past its length until the ring program
+        # releases it
         release = cut + low + 2
         for cycle in range(cut, cut + low):
             self.cycles[cycle]["rst"] = 0
         del self.cycles[release:]
+        if release_marker is not None:
+            self.command(cut + low, (PIXEL_WAIT_RING, release_marker, 0))
         for begin, slot, row in plan:
             if begin + 32 > cut - 8:
                 self.slot_rows[slot] = None
