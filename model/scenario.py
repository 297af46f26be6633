# ============================================================================
# scenario.py  Test case builder and cycle-level stimulus model
# ============================================================================

import math
import os
import random

from ovl_model import (
    FIFO_DEPTH, LATENCY, LAYOUT, REG_BG_B, REG_BG_RG, REG_CURVE_ADDR, REG_CURVE_DATA, REG_FIFO_FREE,
    REG_FRAME_COUNT, REG_STATUS, SET_OUTPUT, STATUS_WRITE_REFUSED, CurveMemory, CursorBuffer, ModelError,
    RingSide, Settings, pixel_output)

# ----------------------------------------------------------------------------
# Program encodings shared with the testbench
# ----------------------------------------------------------------------------
RING_WRITE          = 1
RING_READ           = 2
RING_POLL           = 3
RING_POLL_FRAME     = 4
RING_SIGNAL         = 5
RING_WAIT_PIXEL     = 6
RING_FOREIGN        = 7
RING_RESET          = 8
RING_IDLE           = 9
RING_RACE           = 10
RING_CLEAR_REFUSALS = 11
RING_CHECK_REFUSALS = 12
RING_REFUSED        = 13
RING_UNTIL_REFUSED  = 14
RING_END            = 15

RESET_READ_ID      = 0
RESET_READ_STATUS  = 1
RESET_CLEAR_STATUS = 2

WRITE_WATCHED = 1

PIXEL_CYCLE           = 0
PIXEL_WAIT_RING       = 1
PIXEL_SIGNAL          = 2
PIXEL_END             = 3
PIXEL_REQUIRE_REFUSAL = 4

EXPECT_PIXEL = 0
EXPECT_CUT   = 1
EXPECT_END   = 2

MODE_EXACT    = 0
MODE_ANY      = 1
MODE_SETTLING = 2
MODE_RACE     = 3

PIXEL_DEPTH  = 1 << 16
RING_DEPTH   = 1 << 15
EXPECT_DEPTH = 1 << 16

# Cycles from the last beat of a cursor word to the first pixel showing it
CURSOR_MARGIN = 24
MIN_VBLANK    = 128

# A frame-start copy completes within COPY_CLOCKS pixel clocks of the moment
# it may start, and the crossing leaves a ring reset within CROSSING_RING ring
# clocks of the ring node, a few ring clocks in the interface specification
COPY_CLOCKS   = 60
CROSSING_RING = 8


class Frame:
    def __init__(self, width, lines, pixels, gaps=None, line_gap=0, vblank=MIN_VBLANK, junk=False):
        self.width = width
        self.lines = lines
        self.pixels = pixels
        self.gaps = gaps
        self.line_gap = line_gap
        self.vblank = max(vblank, MIN_VBLANK)
        self.junk = junk


class Epoch:
    # Settings active from one frame-start copy to the next, and the curve
    # words written while they were active
    def __init__(self, settings):
        self.settings = settings
        self.variants = None
        self.words = []
        self.straddle_sets = set()


def idle_cycle():
    return {"rst": 1, "valid": 0, "sof": 0, "eol": 0, "eof": 0, "p0v": 0, "p1v": 0,
            "p0": 0, "p1": 0, "cur_valid": 0, "cur_addr": 0, "cur_data": 0, "active": 0}


class Scenario:
    def __init__(self, name, seed, keep=None):
        self.name = name
        self.random = random.Random(seed)
        self.keep = keep
        self.knees = [16]
        self.ring = []
        self.cycles = []
        self.commands = {}
        self.events = {}
        self.ring_side = RingSide()
        self.epochs = [Epoch(Settings())]
        self.frame_count = 0
        self.ring_marker = 0
        self.pixel_marker = 0
        self.pending_pixel_wait = None
        self.release_marker = None
        self.outstanding = None
        self.load_tag = 0
        self.current_tag = None
        self.frame_number = 0
        self.straddle = False
        self.race_pending = None
        self.race_frame = False
        self.cut_release = None
        self.cursor_image = None
        self.image_number = 0
        self.slot_rows = [None] * 8
        self.slot_busy = [0] * 8
        self.slot_edge = [False] * 8
        self.cursor_port_free = 0
        self.plan_exact = []
        self.exact_rewrites = 0
        self.used = set()
        self.expected = []
        self.ring_period = None
        self.held_window = None
        self.held_mark = None
        self.history = []

    @property
    def epoch(self):
        return self.epochs[-1]

    # ------------------------------------------------------------------------
    # Ring program
    # ------------------------------------------------------------------------
    def ring_op(self, op, address=0, data=0, extra=0, count=0, flags=0):
        self.ring.append((op, address & 0xFFFFFFFF, data & 0xFFFFFFFF, extra & 0xFFFFFFFF, count, flags))

    def write(self, address, data, gap=0, accepted=False, watched=False):
        # An accepted write is sent once and must be acknowledged, where a
        # plain one is repeated until it is. A watched one reads STATUS after
        # every attempt and clears bit 3 once it has been acknowledged.
        if self.straddle and address in LAYOUT:
            raise ModelError("settings write across a frame start: %#x" % address)
        if self.outstanding is not None:
            if self.outstanding != (address, data & 0xFFFFFFFF) or accepted or watched:
                raise ModelError("write to %#x before the refused write to %#x is repeated"
                                 % (address, self.outstanding[0]))
            self.outstanding = None
        self.ring_op(RING_WRITE, address, data, count=WRITE_WATCHED if watched else 0,
                     flags=gap | (0x80 if accepted else 0))
        if not accepted and self.ring_side.refusable(address):
            self.ring_side.maybe_refused()
        if address in LAYOUT:
            self.history.append(("write", len(self.epochs), address))
        pushed = self.ring_side.write(address, data)
        if watched:
            self.ring_side.write(REG_STATUS, STATUS_WRITE_REFUSED)
        if pushed is not None:
            curve_set, channel, word, value = pushed
            self.epoch.words.append((curve_set, channel, word, value, self.current_tag))
            if self.straddle:
                self.epoch.straddle_sets.add(curve_set)

    def write_all(self, registers):
        for address, value in registers:
            self.write(address, value)

    def read(self, address, expected=None, mask=0xFFFFFFFF, unmapped_zero=False):
        if expected is None:
            expected = self.ring_side.read(address)
        self.ring_op(RING_READ, address, expected, mask, flags=int(unmapped_zero))

    def poll(self, address, value, mask, limit=4000):
        self.ring_op(RING_POLL, address, value, mask, count=limit)

    def poll_frame(self):
        self.ring_op(RING_POLL_FRAME, REG_FRAME_COUNT, self.frame_count, count=8000)

    def status_check(self):
        self.read(REG_STATUS, 0x4, 0x5)

    # ------------------------------------------------------------------------
    # STATUS bit 3, write_refused
    # ------------------------------------------------------------------------
    def status_read(self, refused, value=0, mask=0):
        # Bit 3 as the case expects it, which the model must know; the bench
        # also holds it against its own record of refused writes
        if self.ring_side.write_refused != refused:
            raise ModelError("STATUS bit 3 expected %s, model holds %s" % (refused, self.ring_side.write_refused))
        self.read(REG_STATUS, value | (STATUS_WRITE_REFUSED if refused else 0), mask | STATUS_WRITE_REFUSED)

    def clear_refused(self, data=STATUS_WRITE_REFUSED):
        self.write(REG_STATUS, data, accepted=True)

    def refused_write(self, address, data, gap=0):
        # Sent once and must be refused; the next write repeats it
        if not self.ring_side.refusable(address):
            raise ModelError("no rule refuses a write to %#x" % address)
        self.ring_op(RING_REFUSED, address, data, flags=gap)
        self.ring_side.refuse()
        self.outstanding = (address, data & 0xFFFFFFFF)

    def until_refused(self, address, data, probe=False, limit=400):
        # The same write until one is refused, then again until it is taken.
        # It must leave the registers as they were, so the frame-start copy
        # takes the same values whichever write the freeze meets.
        if address in LAYOUT:
            if self.ring_side.registers[address] != data & LAYOUT[address][0]:
                raise ModelError("write to %#x would change the setting" % address)
        elif address in REG_CURVE_ADDR:
            curve_set = REG_CURVE_ADDR.index(address)
            if self.ring_side.curve_quarter[curve_set] or self.ring_side.curve_address[curve_set] != data & 0x1FF:
                raise ModelError("write to %#x would change the curve address" % address)
        else:
            raise ModelError("write to %#x is not repeated unchanged" % address)
        self.ring_op(RING_UNTIL_REFUSED, address, data, count=limit, flags=int(probe))
        self.ring_side.refuse()

    def release_pixel_reset(self):
        # The held pixel reset rises in the first pixel clock after this mark,
        # so the next ring word falls in the first ring clock after the rise
        self.release_marker = self.ring_signal()

    def foreign(self, header, data, gap=0):
        self.ring_op(RING_FOREIGN, header, data, flags=gap)

    def ring_signal(self):
        self.ring_marker += 1
        self.ring_op(RING_SIGNAL, data=self.ring_marker)
        return self.ring_marker

    def wait_pixel(self, marker):
        self.ring_op(RING_WAIT_PIXEL, data=marker)

    def clear_refusals(self):
        self.ring_op(RING_CLEAR_REFUSALS)

    def check_refusals(self, least, most=0xFFFFFFFF, anywhere=False):
        # At least `least` refusals in active video, or anywhere if asked
        self.ring_op(RING_CHECK_REFUSALS, data=least, extra=most, flags=int(anywhere))

    def ring_reset(self, pulse, cut_address, cut_data, first=RESET_READ_ID):
        # The cut write meets the reset, so its value must not matter
        self.poll(REG_FIFO_FREE, FIFO_DEPTH, 0xF)
        self.ring_op(RING_RESET, cut_address, cut_data, count=pulse, flags=1 | (first << 1))
        self.history.append(("reset", len(self.epochs), dict(self.ring_side.registers)))
        self.ring_side.reset()
        self.frame_count = 0
        self.outstanding = None

    # ------------------------------------------------------------------------
    # Copies held into the next frame
    # ------------------------------------------------------------------------
    # Each runs in the ring program from the ring clock after the frame's
    # in_eof is driven and returns, in pixel clocks after that in_eof, the
    # first and last clock in which the held copy may load. The ring period
    # is given in pixel clocks as the shortest and longest of the runs that
    # take the case.
    def late_data_word(self, address, data, gap):
        # The header is taken before the freeze and the data word follows gap
        # ring clocks later, so the copy waits for it and takes its value
        if self.ring_period is None:
            raise ModelError("a held copy needs the ring period of the case")
        if address not in LAYOUT:
            raise ModelError("a held copy needs a settings write, not %#x" % address)
        self.write(address, data, gap=gap, accepted=True)
        shortest, longest = self.ring_period
        return (1 + gap) * shortest, (4 + gap) * longest + COPY_CLOCKS

    def spanning_ring_reset(self, idle, pulse):
        # The ring reset begins before the frame start and ends in the next
        # frame, so the copy loads the reset values once the crossing has left
        # reset. The ring node leaves reset three ring clocks after the pin at
        # most, and the crossing CROSSING_RING ring clocks after the node.
        if self.ring_period is None:
            raise ModelError("a held copy needs the ring period of the case")
        self.ring_op(RING_IDLE, count=idle)
        self.ring_op(RING_RESET, count=pulse)
        self.history.append(("reset", len(self.epochs), dict(self.ring_side.registers)))
        self.ring_side.reset()
        self.frame_count = 0
        self.outstanding = None
        shortest, longest = self.ring_period
        return (idle + pulse + 1) * shortest, (idle + pulse + 4 + CROSSING_RING) * longest + COPY_CLOCKS

    def race(self, address, value_a, value_b, final, phase=0, probe=None):
        # Writes of two values alternate across the frame-start freeze; the
        # frame after it carries both outcomes and the bench picks the one
        # that the acknowledgements showed. A probe address, unmapped or read
        # only, is written after every acknowledged write and must never be
        # refused, in the freeze included.
        if self.ring_side.read(address) != value_b:
            raise ModelError("a race starts with the register at its second value")
        if probe is not None and (probe in LAYOUT or probe in REG_CURVE_ADDR or probe in REG_CURVE_DATA):
            raise ModelError("probe address %#x is a register" % probe)
        field = 0 if probe is None else (1 << 28) | (probe << 16)
        self.ring_op(RING_RACE, field | address, value_a, value_b, count=400, flags=phase)
        self.ring_side.refuse()
        self.race_pending = (address, value_a, value_b)
        self.straddle = False
        self.write(address, final)
        self.straddle = True

    def load_curve(self, curve_set, channel, words, keep_all=False):
        # Loads only the words that the case reads, unless told otherwise
        self.load_tag += 1
        self.current_tag = self.load_tag
        keep = None
        if self.keep is not None and not keep_all:
            keep = {word for (tag, used_set, used_channel, word) in self.keep
                    if tag == self.load_tag and used_set == curve_set and used_channel == channel}
        next_word = None
        for word, value in enumerate(words):
            if keep is not None and word not in keep:
                continue
            if next_word != word:
                self.write(REG_CURVE_ADDR[curve_set], (channel << 7) | word)
            for quarter in range(4):
                self.write(REG_CURVE_DATA[curve_set], (value >> (32 * quarter)) & 0xFFFFFFFF)
            next_word = (word + 1) & 0x7F
        self.current_tag = None

    # ------------------------------------------------------------------------
    # Pixel program
    # ------------------------------------------------------------------------
    def command(self, cycle, entry):
        self.commands.setdefault(cycle, []).append(entry)

    def event(self, cycle, entry):
        self.events.setdefault(cycle, []).append(entry)

    def pixel_signal(self, cycle):
        self.pixel_marker += 1
        self.command(cycle, (PIXEL_SIGNAL, self.pixel_marker))
        return self.pixel_marker

    def extend(self, cycle):
        while len(self.cycles) < cycle:
            self.cycles.append(idle_cycle())

    def idle_cycles(self, count):
        self.extend(len(self.cycles) + count)

    def copy_event(self, cycle):
        self.epochs.append(Epoch(self.ring_side.snapshot()))
        self.event(cycle, ("copy", len(self.epochs) - 1))

    def power_on(self, pixel_reset=16, ring_reset=12):
        # The first frame may start in the first cycle after the reset ends
        for index in range(pixel_reset):
            entry = idle_cycle()
            entry["rst"] = 0
            self.cycles.append(entry)
        self.idle_cycles(2)
        self.ring_op(RING_RESET, count=ring_reset)
        self.frame_count = 1
        self.copy_event(len(self.cycles))
        self.poll_frame()
        self.status_check()

    def end(self):
        self.ring_op(RING_END)
        self.idle_cycles(LATENCY + 8)

    # ------------------------------------------------------------------------
    # Cursor
    # ------------------------------------------------------------------------
    def set_cursor_image(self, image):
        self.cursor_image = image
        self.image_number += 1

    def row_beats(self, slot, row):
        beats = []
        texels = self.cursor_image[row]
        for word in range(8):
            data = 0
            for pixel in range(8):
                data |= texels[word * 8 + pixel] << (32 * pixel)
            for beat in range(4):
                beats.append(((slot << 5) | (word << 2) | beat, (data >> (64 * beat)) & 0xFFFFFFFFFFFFFFFF))
        return beats

    def beat_window_free(self, start, count):
        for cycle in range(start, min(start + count, len(self.cycles))):
            entry = self.cycles[cycle]
            if entry["cur_valid"] or not entry["rst"] or entry.get("dropped"):
                return False
        return True

    def place_beats(self, start, beats):
        cycle = start
        while not self.beat_window_free(cycle, len(beats)):
            cycle += 1
        self.extend(cycle + len(beats))
        for offset, (address, data) in enumerate(beats):
            self.cycles[cycle + offset].update({"cur_valid": 1, "cur_addr": address, "cur_data": data})
        return cycle

    def add_beats(self, base, beats):
        for offset, address, data in beats:
            self.extend(base + offset + 1)
            self.cycles[base + offset].update({"cur_valid": 1, "cur_addr": address, "cur_data": data})

    def visible_column(self, frame, settings):
        # First raster column that the cursor covers, or None
        if not settings.cursor_enable or self.cursor_image is None:
            return None
        first_column = max(settings.cursor_x, 0)
        last_column = min(settings.cursor_x + 63, frame.width - 1)
        if first_column > last_column:
            return None
        return first_column

    def cursor_plan(self, frame, settings, start):
        # Slot rewrites that bring every line's cursor row in place, each at
        # the earliest allowed cycle; returns the shortfall instead when the
        # frame has to start later
        slots, eols, end = self.layout(frame, start)
        plan = []
        self.plan_exact = []
        first_column = self.visible_column(frame, settings)
        if first_column is None:
            return plan, 0, (slots, eols, end)
        rows = list(self.slot_rows)
        busy = list(self.slot_busy)
        busy_edge = list(self.slot_edge)
        exact = []
        reaches_edge = settings.cursor_x + 63 >= frame.width - 1
        port = max(self.cursor_port_free, len(self.cycles) - 200)
        for y in range(frame.lines):
            row = y - settings.cursor_y
            if not 0 <= row < 64:
                continue
            slot = row & 7
            first_cycle = slots[y * frame.width + first_column][0]
            if rows[slot] != (self.image_number, row):
                begin = max(busy[slot], port)
                while not self.beat_window_free(begin, 32):
                    begin += 1
                if begin == busy[slot] and busy_edge[slot]:
                    exact.append(begin)
                deadline = first_cycle - CURSOR_MARGIN - 32
                if begin > deadline:
                    return None, begin - deadline, None
                plan.append((begin, slot, row))
                rows[slot] = (self.image_number, row)
                port = begin + 32
            busy[slot] = eols[y] + LATENCY + 2
            busy_edge[slot] = reaches_edge
        self.plan_exact = exact
        return plan, 0, (slots, eols, end)

    def update_busy(self, frame, settings, slots, eols, cut):
        first_column = self.visible_column(frame, settings)
        if first_column is None:
            return
        for y in range(frame.lines):
            row = y - settings.cursor_y
            if 0 <= row < 64:
                if cut is not None and slots[y * frame.width + first_column][0] >= cut:
                    break
                self.slot_busy[row & 7] = eols[y] + LATENCY + 2
                self.slot_edge[row & 7] = settings.cursor_x + 63 >= frame.width - 1

    # ------------------------------------------------------------------------
    # Frames
    # ------------------------------------------------------------------------
    def layout(self, frame, start):
        slots = []
        eols = []
        cycle = start
        for y in range(frame.lines):
            for x in range(frame.width):
                if frame.gaps:
                    cycle += frame.gaps(x, y)
                slots.append((cycle, x, y))
                cycle += 1
            eols.append(cycle - 1)
            if y < frame.lines - 1:
                cycle += frame.line_gap
        return slots, eols, cycle

    def frame(self, frame, wait_ring=True, settling=False, reset=None, extra_beats=(),
              ring_during=None, straddle=None, strict_wait=False, require_refusal=False, hold_reset=False,
              held=None):
        settings = self.epoch.settings
        start = len(self.cycles)
        while True:
            plan, shortfall, geometry = self.cursor_plan(frame, settings, start)
            if plan is not None:
                break
            start += shortfall
        slots, eols, end = geometry
        self.extend(start)

        # Ring and pixel marks around the frame
        if self.pending_pixel_wait is not None and not settling:
            self.command(start, (PIXEL_WAIT_RING, self.pending_pixel_wait, 0))
        self.pending_pixel_wait = None
        if reset is not None:
            self.command(start, (PIXEL_WAIT_RING, self.ring_signal(), 0))
        frame_signal = self.pixel_signal(start)
        self.release_marker = None
        if ring_during is not None:
            self.wait_pixel(frame_signal)
            before = dict(self.ring_side.registers)
            ring_during()
            if reset is not None and self.ring_side.registers != before:
                raise ModelError("only curve writes may run while a pixel reset is pending")
        if hold_reset and (reset is None or self.release_marker is None):
            raise ModelError("a held pixel reset needs a release mark from the ring program")

        # Positions. Those in the pipeline while a held copy may load take any
        # colour, because the copy loads every setting in one clock wherever
        # they are, and those that enter after it are exact.
        self.extend(end)
        number = self.frame_number
        self.frame_number += 1
        last = len(slots) - 1
        cut = slots[reset[0]][0] if reset is not None else None
        mode = MODE_SETTLING if settling else MODE_EXACT
        if self.race_frame:
            mode = MODE_RACE
            self.race_frame = False
        window = self.held_window
        self.held_window = None
        if window is not None:
            if window[0] < start or window[1] + 2 >= slots[last][0] or reset is not None:
                raise ModelError("a held copy must load within the active positions of the next frame")
            for cycle in range(self.held_mark + 1, window[1] + 1):
                for command in self.commands.get(cycle, []):
                    if command[0] == PIXEL_WAIT_RING:
                        raise ModelError("the pixel side may not wait for the ring before a held copy")
        for index, (cycle, x, y) in enumerate(slots):
            p0_valid, p0_data, p1_valid, p1_data = frame.pixels(x, y)
            held_here = window is not None and window[0] - LATENCY - 2 <= cycle <= window[1] + 2
            self.cycles[cycle].update({
                "valid": 1, "p0v": p0_valid, "p0": p0_data, "p1v": p1_valid, "p1": p1_data,
                "sof": int(index == 0), "eol": int(x == frame.width - 1), "eof": int(index == last),
                "frame": number, "position": index,
                "mode": MODE_ANY if held_here else MODE_EXACT if settling and index == last else mode})
        for cycle in range(start, end):
            self.cycles[cycle]["active"] = 1
        if frame.junk:
            for cycle in range(start, end):
                entry = self.cycles[cycle]
                if not entry["valid"]:
                    entry.update({"sof": self.random.getrandbits(1), "eol": self.random.getrandbits(1),
                                  "eof": self.random.getrandbits(1), "p0v": 1, "p1v": 1,
                                  "p0": self.random.getrandbits(40), "p1": self.random.getrandbits(40)})

        # Cursor writes
        for begin, slot, row in plan:
            if self.place_beats(begin, self.row_beats(slot, row)) != begin:
                raise ModelError("cursor rewrite moved from cycle %d" % begin)
            self.slot_rows[slot] = (self.image_number, row)
            self.cursor_port_free = max(self.cursor_port_free, begin + 32)
        self.add_beats(start, extra_beats)
        self.exact_rewrites += len(self.plan_exact)
        self.update_busy(frame, settings, slots, eols, cut)

        if cut is not None:
            if require_refusal:
                self.command(cut, (PIXEL_REQUIRE_REFUSAL, 1))
            self.finish_cut(plan, cut, reset[1], self.release_marker if hold_reset else None)
            return number

        # End of frame and the frame-start copy
        if wait_ring:
            self.command(slots[last][0], (PIXEL_WAIT_RING, self.ring_signal(), int(strict_wait)))
        eof_cycle = slots[last][0]
        if held is not None:
            if straddle is not None:
                raise ModelError("a held copy takes no writes across its frame start")
            return self.hold_copy(frame, eof_cycle, held, number)
        eof_signal = self.pixel_signal(eof_cycle + 1)
        self.extend(eof_cycle + 1 + frame.vblank)
        if straddle is not None:
            self.wait_pixel(eof_signal)
        self.frame_count += 1
        self.copy_event(eof_cycle + 1)
        if straddle is not None:
            self.straddle = True
            self.race_pending = None
            straddle()
            self.straddle = False
            if self.race_pending is not None:
                address, value_a, value_b = self.race_pending
                base = self.epoch.settings
                self.epoch.variants = (base.with_register(address, value_a),
                                       base.with_register(address, value_b))
                self.race_frame = True
        self.poll_frame()
        return number

    def hold_copy(self, frame, eof_cycle, held, number):
        # The ring program waits for a mark given as the in_eof position is
        # driven, after the pixel side's wait for the ring, and holds the copy
        # off. The copy event stands after the positions that may meet it.
        if frame.junk:
            raise ModelError("a held copy needs a plain frame")
        mark = self.pixel_signal(eof_cycle)
        self.wait_pixel(mark)
        earliest, latest = held()
        self.extend(eof_cycle + 1 + frame.vblank)
        self.frame_count += 1
        self.held_mark = eof_cycle
        self.held_window = (eof_cycle + int(earliest), eof_cycle + int(math.ceil(latest)))
        self.copy_event(self.held_window[1] + 3)
        self.poll_frame()
        return number

    # ------------------------------------------------------------------------
    # Pixel reset
    # ------------------------------------------------------------------------
    def finish_cut(self, plan, cut, low, release_marker=None):
        # A held reset stays low past its length until the ring program
        # releases it
        release = cut + low + 2
        for cycle in range(cut, cut + low):
            self.cycles[cycle]["rst"] = 0
        del self.cycles[release:]
        if release_marker is not None:
            self.command(cut + low, (PIXEL_WAIT_RING, release_marker, 0))
        for begin, slot, row in plan:
            if begin + 32 > cut - 8:
                self.slot_rows[slot] = None
        for slot in range(8):
            self.slot_busy[slot] = min(self.slot_busy[slot], release)
        self.cursor_port_free = min(self.cursor_port_free, release)
        self.cut_release = release

    def after_reset(self, probe=True, cursor_probe=None, beats=(), idle=40):
        # Accesses in the first cycle after the pixel reset ends, then the
        # copy that follows the reset
        first = self.cut_release
        self.extend(first)
        if probe:
            self.extend(first + 1)
            self.cycles[first].update({"valid": 1, "p0v": 1, "p0": self.random.getrandbits(40),
                                       "frame": self.frame_number, "position": 0, "mode": MODE_ANY})
            self.frame_number += 1
        if cursor_probe is not None:
            slot, row = cursor_probe
            if self.place_beats(first, self.row_beats(slot, row)) != first:
                raise ModelError("cursor probe could not start in the first cycle")
            self.slot_rows[slot] = (self.image_number, row)
            self.cursor_port_free = first + 32
        self.add_beats(first, beats)
        self.idle_cycles(idle)
        self.wait_pixel(self.pixel_signal(len(self.cycles)))
        self.frame_count += 1
        self.copy_event(first)
        self.poll_frame()
        self.pending_pixel_wait = self.ring_signal()

    # ------------------------------------------------------------------------
    # Model run over the whole pixel program
    # ------------------------------------------------------------------------
    def mark_resets(self):
        # Positions and beats from the pin's fall to two cycles after its rise
        # meet the synchronized reset
        cycle = 0
        total = len(self.cycles)
        while cycle < total:
            if self.cycles[cycle]["rst"]:
                cycle += 1
                continue
            low = cycle
            while cycle < total and not self.cycles[cycle]["rst"]:
                cycle += 1
            for index in range(low, min(cycle + 2, total)):
                self.cycles[index]["dropped"] = 1

    def outputs_for(self, settings_list, memory, cursor, position, plane_valid, plane_data):
        outputs = []
        read_word = None
        for settings in settings_list:
            value, read_word = pixel_output(settings, memory, cursor, position, plane_valid, plane_data,
                                            self.knees[0])
            outputs.append(value)
            for knees in self.knees[1:]:
                if pixel_output(settings, memory, cursor, position, plane_valid, plane_data, knees)[0] != value:
                    raise ModelError("result depends on the knee count")
        return outputs, read_word

    def settling_alternative(self, settings, memory, cursor, position, plane_valid, plane_data):
        # A pixel that passed the blend before the copy and the output after it
        if any(plane_valid) or settings.cursor_enable or settings.bank[SET_OUTPUT] != 0:
            raise ModelError("a settling frame needs transparent planes, no cursor and output bank 0")
        registers = dict(settings.registers)
        reset = Settings().registers
        for address in (REG_BG_RG, REG_BG_B):
            registers[address] = reset[address]
        return pixel_output(Settings(registers), memory, cursor, position, plane_valid, plane_data)[0]

    def check_straddle(self, epoch_index):
        previous = self.epochs[epoch_index - 1].settings
        current = self.epochs[epoch_index].settings
        for curve_set in self.epochs[epoch_index].straddle_sets:
            if previous.bank[curve_set] != current.bank[curve_set]:
                raise ModelError("curve words cross a bank flip")

    def render(self):
        self.mark_resets()
        memory = CurveMemory()
        cursor = CursorBuffer()
        expected = []
        active = Settings()
        variants = None
        x = y = 0
        word_done = [None] * 64
        displayed = [[] for slot in range(8)]
        writes = [[] for slot in range(8)]
        line_slots = {}
        staging_first = None
        reset_low = False
        for cycle, entry in enumerate(self.cycles):
            for kind, value in self.events.get(cycle, []):
                if kind == "copy":
                    epoch = self.epochs[value]
                    active = epoch.settings
                    variants = epoch.variants
                    for curve_set, channel, word, data, tag in epoch.words:
                        memory.write(curve_set, channel, 1 - active.bank[curve_set], word, data, tag)
                    self.check_straddle(value)

            # Pixel reset: pipeline, staging, active copies and counters clear,
            # and a cursor word completed just before may be lost
            if not entry["rst"] and not reset_low:
                reset_low = True
                expected.append(("cut",))
                cursor.clear_staging()
                for index in range(64):
                    if word_done[index] is not None and word_done[index] >= cycle - 8:
                        cursor.words[index] = None
                for slot, first in line_slots.items():
                    displayed[slot].append((first - CURSOR_MARGIN, cycle + 2))
                line_slots = {}
                active = Settings()
                variants = None
                x = y = 0
            if entry["rst"]:
                reset_low = False
            dropped = entry.get("dropped", 0)

            # Cursor write port
            if entry["cur_valid"] and not dropped:
                if (entry["cur_addr"] & 3) == 0:
                    staging_first = cycle
                completed = cursor.beat(entry["cur_addr"], entry["cur_data"])
                if completed is not None:
                    word_done[completed] = cycle
                    writes[completed >> 3].append((staging_first, cycle))
            if dropped:
                cursor.clear_staging()

            # Pixel position
            if not entry["valid"] or dropped:
                continue
            if entry["sof"]:
                x = y = 0
            position = (x, y)
            plane_valid = (entry["p0v"], entry["p1v"])
            plane_data = (entry["p0"], entry["p1"])
            mode = entry.get("mode", MODE_EXACT)
            read_word = None
            if mode == MODE_ANY:
                outputs = [0]
            else:
                outputs, read_word = self.outputs_for(variants if variants else (active,), memory, cursor,
                                                      position, plane_valid, plane_data)
            if mode == MODE_SETTLING:
                outputs = [outputs[0], self.settling_alternative(active, memory, cursor, position,
                                                                 plane_valid, plane_data)]
            if read_word is not None:
                row, column = read_word
                index = ((row & 7) << 3) | (column >> 3)
                if word_done[index] is None or cycle - word_done[index] < CURSOR_MARGIN:
                    raise ModelError("cursor word %d written too late for cycle %d" % (index, cycle))
                line_slots.setdefault(row & 7, cycle)
            expected.append(("pixel", entry["frame"], entry["position"], mode, entry["sof"],
                             entry["eol"], entry["eof"], outputs))
            if entry["eol"]:
                for slot, first in line_slots.items():
                    displayed[slot].append((first - CURSOR_MARGIN, cycle + LATENCY + 2))
                line_slots = {}
                x = 0
                y += 1
            else:
                x += 1

        # A slot is rewritten only while no line shows it
        for slot in range(8):
            for begin, finish in writes[slot]:
                for low, high in displayed[slot]:
                    if begin < high and finish >= low:
                        raise ModelError("cursor slot %d rewritten at cycles %d..%d while shown %d..%d"
                                         % (slot, begin, finish, low, high))
        self.used = memory.used
        self.expected = expected

    # ------------------------------------------------------------------------
    # Settings that miss a ring reset
    # ------------------------------------------------------------------------
    def stale_epochs(self, epochs, address):
        # The epochs with one register at its value from before a ring reset,
        # from the first copy after the reset to the copy that takes the next
        # write to it
        spans = []
        start = None
        value = None
        for kind, epoch, item in self.history:
            if kind == "reset" and start is None:
                start = epoch
                value = item[address]
            elif kind == "write" and item == address and start is not None:
                spans.append((start, epoch, value))
                start = None
        if start is not None:
            spans.append((start, len(epochs), value))
        patched = []
        for index, epoch in enumerate(epochs):
            copy = Epoch(epoch.settings)
            copy.variants = epoch.variants
            copy.words = epoch.words
            copy.straddle_sets = epoch.straddle_sets
            for first, last, kept in spans:
                if first <= index < last:
                    copy.settings = epoch.settings.with_register(address, kept)
                    if epoch.variants:
                        copy.variants = tuple(variant.with_register(address, kept) for variant in epoch.variants)
            patched.append(copy)
        return patched

    def reset_escapes(self, addresses, knees):
        # Registers that can keep their value through every ring reset of the
        # case, until software writes them again, without changing a compared
        # output. The stimulus stays that of the case, and the outputs are
        # those of the block built with the given knee count, whose knees
        # above it are unmapped.
        epochs = self.epochs
        counts = self.knees
        reference = self.expected
        escapes = []
        try:
            self.knees = [knees]
            for address in addresses:
                self.epochs = self.stale_epochs(epochs, address)
                self.render()
                if self.expected == reference:
                    escapes.append(address)
        finally:
            self.epochs = epochs
            self.knees = counts
            self.render()
        return escapes

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------
    def pixel_lines(self):
        lines = []
        previous = None
        repeat = 0
        for cycle, entry in enumerate(self.cycles):
            commands = self.commands.get(cycle, [])
            if commands and previous is not None:
                lines.append(previous | (repeat << 176))
                previous = None
            for command in commands:
                if command[0] == PIXEL_WAIT_RING:
                    lines.append((PIXEL_WAIT_RING << 248) | (command[2] << 240) | command[1])
                else:
                    lines.append((command[0] << 248) | command[1])
            value = (entry["p0"] | (entry["p1"] << 40) | (entry["cur_data"] << 80) | (entry["cur_addr"] << 144)
                     | (entry["cur_valid"] << 152) | (entry["p0v"] << 153) | (entry["p1v"] << 154)
                     | (entry["valid"] << 155) | (entry["sof"] << 156) | (entry["eol"] << 157)
                     | (entry["eof"] << 158) | (entry["rst"] << 159) | (entry.get("dropped", 0) << 160)
                     | (entry["active"] << 161))
            if value == previous and repeat < 0xFFFF:
                repeat += 1
                continue
            if previous is not None:
                lines.append(previous | (repeat << 176))
            previous = value
            repeat = 1
        if previous is not None:
            lines.append(previous | (repeat << 176))
        lines.append(PIXEL_END << 248)
        return lines

    def expect_lines(self):
        lines = []
        for entry in self.expected:
            if entry[0] == "cut":
                lines.append(EXPECT_CUT << 124)
                continue
            kind, frame, position, mode, sof, eol, eof, outputs = entry
            second = outputs[1] if len(outputs) > 1 else outputs[0]
            lines.append((EXPECT_PIXEL << 124) | ((frame & 0xFFFF) << 88) | ((position & 0xFFFF) << 72)
                         | (mode << 68) | (eof << 66) | (eol << 65) | (sof << 64) | (second << 32) | outputs[0])
        lines.append(EXPECT_END << 124)
        return lines

    def ring_lines(self):
        return [(op << 120) | (flags << 112) | (count << 96) | (extra << 64) | (data << 32) | address
                for op, address, data, extra, count, flags in self.ring]

    def write_files(self, directory, generator, summary):
        banner = "// Generated by %s for case %s; do not edit.\n// %s\n" % (generator, self.name, summary)
        files = (("pixel.hex", self.pixel_lines(), 64, PIXEL_DEPTH),
                 ("ring.hex", self.ring_lines(), 32, RING_DEPTH),
                 ("expect.hex", self.expect_lines(), 32, EXPECT_DEPTH))
        os.makedirs(directory, exist_ok=True)
        for name, lines, digits, depth in files:
            if len(lines) > depth:
                raise ModelError("%s of case %s has %d entries, the bench holds %d"
                                 % (name, self.name, len(lines), depth))
            with open(os.path.join(directory, name), "w") as handle:
                handle.write(banner)
                for line in lines:
                    handle.write("%0*x\n" % (digits, line))
