#!/usr/bin/env python3
# ============================================================================
# setting_coverage.py  Setting bits that the cases check at the ports
# ============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from ovl_model import LATENCY, LAYOUT
from scenario import (
    EXPECT_CUT, EXPECT_END, EXPECT_PIXEL, MODE_EXACT, MODE_RACE, PIXEL_CYCLE, PIXEL_END,
    PIXEL_REQUIRE_REFUSAL, PIXEL_SIGNAL, PIXEL_WAIT_RING, RING_CHECK_REFUSALS, RING_CLEAR_REFUSALS,
    RING_END, RING_FOREIGN, RING_IDLE, RING_POLL, RING_POLL_FRAME, RING_RACE, RING_READ, RING_REFUSED,
    RING_RESET, RING_SIGNAL, RING_UNTIL_REFUSED, RING_WAIT_PIXEL, RING_WRITE)

INTERFACE   = os.path.join(ROOT, "doc", "interface.rst")
CASES       = os.path.join(ROOT, "tests", "cases")
MATRIX      = 3
FULL_ALPHA  = 1023
CURSOR_SIZE = 64

# Positions driven this close before a pixel reset may lose their outputs to
# it, and the bench then skips them
RESET_SKIP  = LATENCY + 4


class InputError(Exception):
    pass


# ============================================================================
# Register map from the interface specification
# ============================================================================

def section(text, title):
    # Body of one numbered section, up to the next heading
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.strip() == title and index + 1 < len(lines) and re.fullmatch(r"-+", lines[index + 1]):
            body = []
            for follow in range(index + 2, len(lines)):
                if follow + 1 < len(lines) and re.fullmatch(r"[-=]{3,}", lines[follow + 1]) \
                        and lines[follow].strip() and not lines[follow].startswith("="):
                    break
                body.append(lines[follow])
            return body
    raise InputError("%s: no section '%s'" % (INTERFACE, title))


def table(body, title):
    # Rows of the first simple table in a section; a row whose first cell is
    # empty continues the row above it
    rules = [index for index, line in enumerate(body) if re.fullmatch(r"=+( +=+)+", line.rstrip())]
    if len(rules) < 3:
        raise InputError("%s: section '%s' has no table" % (INTERFACE, title))
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", body[rules[0]])]
    rows = []
    for line in body[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        cells = []
        for number, (start, end) in enumerate(columns):
            stop = columns[number + 1][0] if number + 1 < len(columns) else len(line)
            cells.append(line[start:stop].strip())
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
        else:
            raise InputError("%s: section '%s' starts its table with a continuation" % (INTERFACE, title))
    return rows


def number(text, where):
    if re.fullmatch(r"0x[0-9A-Fa-f]+|\d+", text):
        return int(text, 0)
    raise InputError("%s: %s: unread value '%s'" % (INTERFACE, where, text))


def field_ranges(contents, where):
    # Every [high:low] range of a contents cell with the words that follow it
    fields = []
    for match in re.finditer(r"\[(\d+):(\d+)\]\s*([^,\[;]*)", contents):
        high, low = int(match.group(1)), int(match.group(2))
        if high < low:
            raise InputError("%s: %s: range [%d:%d]" % (INTERFACE, where, high, low))
        fields.append((match.group(3).strip() or "value", high, low))
    if not fields:
        raise InputError("%s: %s: no bit range in '%s'" % (INTERFACE, where, contents))
    return fields


class Register:
    def __init__(self, address, name, reset, fields):
        self.address = address
        self.name = name
        self.reset = reset
        self.fields = fields
        self.mask = 0
        for label, high, low in fields:
            self.mask |= ((1 << (high - low + 1)) - 1) << low


def global_settings(text):
    # Section 5.1, the rows marked active, with CTRL's bits from section 5.2
    rows = table(section(text, "5.1 Global registers"), "5.1 Global registers")
    control = table(section(text, "5.2 CTRL"), "5.2 CTRL")
    registers = []
    for cells in rows:
        if len(cells) != 6:
            raise InputError("%s: 5.1: row '%s' has %d cells" % (INTERFACE, cells[0], len(cells)))
        address, name, access, reset, active, contents = cells
        if active not in ("", "yes"):
            raise InputError("%s: 5.1: %s: Active reads '%s'" % (INTERFACE, name, active))
        if active != "yes":
            continue
        where = "5.1 " + name
        if "see 5.2" in contents:
            fields = [(bit_name, number(bit, "5.2"), number(bit, "5.2")) for bit, bit_name, meaning in control]
        else:
            fields = field_ranges(contents, where)
        registers.append(Register(number(address, where), name, number(reset, where), fields))
    return registers


def plane_settings(text):
    # Section 5.4: every register of a plane block is a setting
    body = section(text, "5.4 Plane registers")
    prose = " ".join(line.strip() for line in body)
    bases = re.findall(r"base (0x[0-9A-Fa-f]+) for plane (\d)", prose)
    knees = re.search(r"built with KNEES = (\d+)", prose)
    if len(bases) != 2 or knees is None:
        raise InputError("%s: 5.4: plane bases or KNEES not found" % INTERFACE)
    if "The position of knee 0 is fixed at 0" not in prose:
        raise InputError("%s: 5.4: the rule for the position of knee 0 is not found" % INTERFACE)
    knee_count = int(knees.group(1))
    ranges = {"i": range(MATRIX), "j": range(MATRIX), "k": range(knee_count)}
    registers = []
    for cells in table(body, "5.4 Plane registers"):
        if len(cells) != 4:
            raise InputError("%s: 5.4: row '%s' has %d cells" % (INTERFACE, cells[0], len(cells)))
        offset, name, contents, reset = cells
        where = "5.4 " + name
        match = re.fullmatch(r"(0x[0-9A-Fa-f]+)((?: *\+ *\d*[ijk])*)", offset)
        if match is None:
            raise InputError("%s: %s: unread offset '%s'" % (INTERFACE, where, offset))
        terms = [(int(term[:-1] or "1"), term[-1]) for term in re.findall(r"\d*[ijk]", match.group(2))]
        variables = sorted({variable for factor, variable in terms})
        fields = field_ranges(contents, where)
        combinations = [{}]
        for variable in variables:
            combinations = [dict(values, **{variable: value}) for values in combinations
                            for value in ranges[variable]]
        for values in combinations:
            relative = int(match.group(1), 16) + sum(factor * values[variable] for factor, variable in terms)
            label = name
            for variable in variables:
                label = label.replace("[%s]" % variable, "[%d]" % values[variable])
                label = label.replace("_%s" % variable, "_%d" % values[variable])
            value = plane_reset(reset, values, where)
            kept = fields
            if values.get("k") == 0 and name.startswith("KNEE") and "position" in contents:
                kept = [field for field in fields if "position" not in field[0]]
            for plane, base in ((int(plane), int(base, 16)) for base, plane in bases):
                registers.append(Register(base + relative, "P%d %s" % (plane, label), value, kept))
    return registers


def plane_reset(text, values, where):
    # The reset forms of section 5.4
    if re.fullmatch(r"0x[0-9A-Fa-f]+|\d+", text):
        return int(text, 0)
    match = re.fullmatch(r"(0x[0-9A-Fa-f]+) when i = j, else (0x[0-9A-Fa-f]+|\d+)", text)
    if match:
        return int(match.group(1), 16) if values["i"] == values["j"] else int(match.group(2), 0)
    match = re.fullmatch(r"gain (0x[0-9A-Fa-f]+); position (0x[0-9A-Fa-f]+) for k > 0", text)
    if match:
        position = int(match.group(2), 16) if values["k"] > 0 else 0
        return (int(match.group(1), 16) << 16) | position
    raise InputError("%s: %s: unread reset '%s'" % (INTERFACE, where, text))


def register_map():
    with open(INTERFACE) as handle:
        text = handle.read()
    registers = global_settings(text) + plane_settings(text)
    by_address = {}
    for register in registers:
        if register.address in by_address:
            raise InputError("%s: address %#x given twice" % (INTERFACE, register.address))
        by_address[register.address] = register

    # The model that wrote the cases must agree on every mapped setting
    for address, register in by_address.items():
        if LAYOUT.get(address) != (register.mask, register.reset):
            raise InputError("%s at %#x: the specification gives mask %#x reset %#x, the model %s"
                             % (register.name, address, register.mask, register.reset, LAYOUT.get(address)))
    return by_address


# ============================================================================
# Case programs
# ============================================================================

def hex_lines(path, digits):
    values = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if not re.fullmatch(r"[0-9a-fA-F]{%d}" % digits, line):
                raise InputError("%s:%d: unread line" % (path, line_number))
            values.append(int(line, 16))
    if not values:
        raise InputError("%s: no entries" % path)
    return values


RING_OPS = {RING_WRITE, RING_READ, RING_POLL, RING_POLL_FRAME, RING_SIGNAL, RING_WAIT_PIXEL, RING_FOREIGN,
            RING_RESET, RING_IDLE, RING_RACE, RING_CLEAR_REFUSALS, RING_CHECK_REFUSALS, RING_REFUSED,
            RING_UNTIL_REFUSED, RING_END}


def ring_program(path):
    # op, flags, count, extra, data, address as the bench splits them
    program = []
    for value in hex_lines(path, 32):
        op = value >> 120
        if op not in RING_OPS:
            raise InputError("%s: ring operation %d" % (path, op))
        program.append((op, (value >> 112) & 0xFF, (value >> 96) & 0xFFFF, (value >> 64) & 0xFFFFFFFF,
                        (value >> 32) & 0xFFFFFFFF, value & 0xFFFFFFFF))
        if op == RING_END:
            break
    if program[-1][0] != RING_END:
        raise InputError("%s: no end" % path)
    return program


class PixelCycle:
    __slots__ = ("rst", "valid", "dropped", "sof", "eol", "eof", "p0v", "p1v", "alpha0", "alpha1")


def pixel_program(path):
    # One entry for each pixel clock, repeats expanded, and the cycle at
    # which each mark is given or awaited
    cycles = []
    signal_at = {}
    wait_at = {}
    for value in hex_lines(path, 64):
        op = value >> 248
        if op == PIXEL_CYCLE:
            cycle = PixelCycle()
            cycle.p0v = (value >> 153) & 1
            cycle.p1v = (value >> 154) & 1
            cycle.valid = (value >> 155) & 1
            cycle.sof = (value >> 156) & 1
            cycle.eol = (value >> 157) & 1
            cycle.eof = (value >> 158) & 1
            cycle.rst = (value >> 159) & 1
            cycle.dropped = (value >> 160) & 1
            cycle.alpha0 = (value >> 30) & 0x3FF
            cycle.alpha1 = (value >> 70) & 0x3FF
            repeat = (value >> 176) & 0xFFFF
            if repeat == 0:
                raise InputError("%s: cycle entry with no repeat" % path)
            cycles.extend([cycle] * repeat)
        elif op == PIXEL_WAIT_RING:
            wait_at.setdefault(value & 0xFFFFFFFF, len(cycles))
        elif op == PIXEL_SIGNAL:
            signal_at[value & 0xFFFFFFFF] = len(cycles)
        elif op == PIXEL_REQUIRE_REFUSAL:
            continue
        elif op == PIXEL_END:
            return cycles, signal_at, wait_at
        else:
            raise InputError("%s: pixel operation %d" % (path, op))
    raise InputError("%s: no end" % path)


def expect_list(path):
    entries = []
    for value in hex_lines(path, 32):
        kind = value >> 124
        if kind == EXPECT_PIXEL:
            entries.append(("pixel", (value >> 68) & 0xF))
        elif kind == EXPECT_CUT:
            entries.append(("cut", None))
        elif kind == EXPECT_END:
            return entries
        else:
            raise InputError("%s: expected entry of kind %d" % (path, kind))
    raise InputError("%s: no end" % path)


# ============================================================================
# Frame-start copies and the settings that each one loads
# ============================================================================

def copies_of(cycles):
    # A copy follows every in_eof that is not lost to a pixel reset, and the
    # end of every pixel reset. Each is given by the cycle after which it
    # runs; positions after it stream under it.
    copies = []
    previous = 1
    for index, cycle in enumerate(cycles):
        if cycle.rst and not previous:
            copies.append(index)
        if cycle.valid and cycle.eof and not cycle.dropped and cycle.rst:
            copies.append(index)
        previous = cycle.rst
    return copies


class CaseCopies:
    def __init__(self, name, registers, ring, cycles, signal_at, wait_at):
        self.name = name
        self.registers = registers
        self.copies = copies_of(cycles)
        self.bounds(ring, signal_at, wait_at)
        self.history(ring)

    def bounds(self, ring, signal_at, wait_at):
        # Each ring operation is done before the pixel cycle `before` is
        # driven, and runs after the cycle `after` and after copy `confirmed`
        count = len(ring)
        self.before = [None] * count
        limit = None
        for index in range(count - 1, -1, -1):
            op, flags, repeat, extra, data, address = ring[index]
            if op == RING_SIGNAL and data in wait_at:
                limit = wait_at[data] if limit is None else min(limit, wait_at[data])
            self.before[index] = limit
        self.after = [0] * count
        self.confirmed = [-1] * count
        after = 0
        confirmed = -1
        base = 0
        for index, (op, flags, repeat, extra, data, address) in enumerate(ring):
            if op == RING_WAIT_PIXEL:
                if data not in signal_at:
                    raise InputError("%s: ring waits for pixel mark %d, which is never given" % (self.name, data))
                after = max(after, signal_at[data])
            self.after[index] = after
            self.confirmed[index] = confirmed
            if op == RING_RESET:
                # FRAME_COUNT restarts from the copies that follow the reset
                base = sum(1 for copy in self.copies if copy < after)
            if op == RING_POLL_FRAME:
                # The awaited copy must be one that the pixel side can reach
                # before the ring passes this poll, or the count is misread
                target = base + data - 1
                if data == 0 or target >= len(self.copies):
                    raise InputError("%s: FRAME_COUNT %d awaited, but the pixel program has %d copies"
                                     % (self.name, data, len(self.copies)))
                if self.before[index] is not None and self.copies[target] >= self.before[index]:
                    raise InputError("%s: FRAME_COUNT %d awaited at operation %d, but its copy follows "
                                     "the pixel cycle %d that waits for the ring"
                                     % (self.name, data, index, self.before[index]))
                confirmed = max(confirmed, target)

    def history(self, ring):
        # Writes that may change each setting, as (operation, possible values)
        self.writes = {address: [] for address in self.registers}
        self.written = {}
        for index, (op, flags, repeat, extra, data, address) in enumerate(ring):
            if op == RING_RESET:
                for register in self.registers.values():
                    self.writes[register.address].append((index, {register.reset}))
                continue
            if op not in (RING_WRITE, RING_RACE):
                continue
            address &= 0xFFF
            if address not in self.registers:
                continue
            mask = self.registers[address].mask
            values = {data & mask} if op == RING_WRITE else {data & mask, extra & mask}
            self.writes[address].append((index, values))
            for value in values:
                self.written.setdefault(address, set()).add(value)

    def settings(self, copy_number):
        # Possible values of every setting as this copy loads them: the last
        # write done before it, and any later write that may still land in it
        event = self.copies[copy_number]
        values = {}
        for address, register in self.registers.items():
            possible = {register.reset}
            for index, written in self.writes[address]:
                if self.confirmed[index] >= copy_number:
                    break
                if self.before[index] is not None and self.before[index] <= event:
                    possible = set(written)
                else:
                    possible |= written
            values[address] = possible
        return values


def certain_bits(register, possible):
    # Bits of the register on which every possible value agrees
    ones = (1 << 32) - 1
    zeros = (1 << 32) - 1
    for value in possible:
        ones &= value
        zeros &= ~value
    known = (ones | zeros) & register.mask
    return known, ones & register.mask


# ============================================================================
# Compared positions and what they show
# ============================================================================

def compared_positions(name, cycles, expected):
    # Pairs the driven positions with the expected list as the bench does and
    # keeps those compared exactly: after the power-up reset, in the exact or
    # race mode, and not so close before a pixel reset that their outputs may
    # be skipped
    falls = []
    previous = 1
    for index, cycle in enumerate(cycles):
        if not cycle.rst and previous:
            falls.append(index)
        previous = cycle.rst
    positions = []
    entry = 0
    x = y = 0
    cuts = 0
    previous = 1
    next_fall = 0
    for index, cycle in enumerate(cycles):
        if not cycle.rst and previous:
            if entry >= len(expected) or expected[entry][0] != "cut":
                raise InputError("%s: pixel reset at cycle %d has no cut in the expected list" % (name, index))
            entry += 1
            cuts += 1
        previous = cycle.rst
        if not cycle.valid or cycle.dropped:
            continue
        if entry >= len(expected) or expected[entry][0] != "pixel":
            raise InputError("%s: position at cycle %d has no expected pixel" % (name, index))
        mode = expected[entry][1]
        entry += 1
        if cycle.sof:
            x = y = 0
        while next_fall < len(falls) and falls[next_fall] <= index:
            next_fall += 1
        near_reset = next_fall < len(falls) and index + RESET_SKIP >= falls[next_fall]
        if cuts and mode in (MODE_EXACT, MODE_RACE) and not near_reset:
            positions.append((index, x, y, cycle))
        if cycle.eol:
            x = 0
            y += 1
        else:
            x += 1
    if entry != len(expected):
        raise InputError("%s: %d expected entries left over" % (name, len(expected) - entry))
    return positions


class Shown:
    # What the compared positions of one copy show, from its certain CTRL bits
    def __init__(self):
        self.any = False
        self.output = False
        self.background = False
        self.plane = [False, False]
        self.plane_present = [False, False]
        self.order = False
        self.cursor_window = False
        self.cursor = False


def shown_by(positions, control, cursor):
    shown = Shown()
    known, ones = control
    need = 0x1F
    for index, x, y, cycle in positions:
        shown.any = True
        if known & need != need or not ones & 1:
            continue
        shown.output = True
        enabled = [bool(ones & 2), bool(ones & 4)]
        valid = [cycle.p0v, cycle.p1v]
        alpha = [cycle.alpha0, cycle.alpha1]
        top = 0 if ones & 0x10 else 1
        covered = False
        for plane in (0, 1):
            other = 1 - plane
            hidden = other == top and valid[other] and enabled[other] and alpha[other] == FULL_ALPHA
            present = valid[plane] and alpha[plane] != 0 and not hidden
            if present:
                shown.plane_present[plane] = True
                if enabled[plane]:
                    shown.plane[plane] = True
            if valid[plane] and enabled[plane] and alpha[plane] == FULL_ALPHA:
                covered = True
        if not covered:
            shown.background = True
        if all(valid) and all(enabled) and all(alpha):
            shown.order = True
        if cursor is not None:
            cursor_x, cursor_y = cursor
            if 0 <= x - cursor_x < CURSOR_SIZE and 0 <= y - cursor_y < CURSOR_SIZE:
                shown.cursor_window = True
                if ones & 8:
                    shown.cursor = True
    return shown


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def shows_bit(register, bit, shown):
    # Whether the unit that reads this bit is in the path of a compared output
    name = register.name
    if name.startswith("P0 ") or name.startswith("P1 "):
        return shown.plane[int(name[1])]
    if name == "CTRL":
        return (shown.any, shown.plane_present[0], shown.plane_present[1], shown.cursor_window, shown.order,
                shown.plane[0], shown.plane[1], shown.output)[bit]
    if name in ("BG_RG", "BG_B"):
        return shown.background
    if name == "CURSOR_POS":
        return shown.cursor
    raise InputError("no rule for the setting %s" % name)


# ============================================================================
# Report
# ============================================================================

def bit_name(register, bit):
    for label, high, low in register.fields:
        if low <= bit <= high:
            if high == low:
                return "%s %s" % (register.name, label)
            return "%s [%d:%d] bit %d" % (register.name, high, low, bit - low)
    raise InputError("bit %d of %s is in no field" % (bit, register.name))


def main():
    parser = argparse.ArgumentParser(description="List setting bits that no case checks at both values")
    parser.add_argument("cases", nargs="*", help="case folders (default: every folder of tests/cases)")
    arguments = parser.parse_args()
    folders = arguments.cases or sorted(os.path.join(CASES, name) for name in os.listdir(CASES)
                                        if os.path.isdir(os.path.join(CASES, name)))
    try:
        registers = register_map()
        checked = set()
        written = {}
        totals = []
        for folder in folders:
            name = os.path.basename(os.path.normpath(folder))
            ring = ring_program(os.path.join(folder, "ring.hex"))
            cycles, signal_at, wait_at = pixel_program(os.path.join(folder, "pixel.hex"))
            expected = expect_list(os.path.join(folder, "expect.hex"))
            case = CaseCopies(name, registers, ring, cycles, signal_at, wait_at)
            for address, values in case.written.items():
                for value in values:
                    written.setdefault((address, value), set()).add(name)
            positions = compared_positions(name, cycles, expected)
            groups = [[] for copy in case.copies]
            copy_number = -1
            for position in positions:
                while copy_number + 1 < len(case.copies) and case.copies[copy_number + 1] < position[0]:
                    copy_number += 1
                if copy_number < 0:
                    raise InputError("%s: position at cycle %d streams before any copy" % (name, position[0]))
                groups[copy_number].append(position)
            # A bit counts at a value when a copy certainly loads that value
            # and a position compared under that copy has the bit's unit in
            # its path
            own = set()
            for copy_number, group in enumerate(groups):
                if not group:
                    continue
                values = case.settings(copy_number)
                control = certain_bits(registers[0x004], values[0x004])
                known, ones = certain_bits(registers[0x007], values[0x007])
                cursor = None
                if known == registers[0x007].mask:
                    cursor = (signed(ones & 0x1FFF, 13), signed((ones >> 16) & 0x1FFF, 13))
                shown = shown_by(group, control, cursor)
                for address, register in registers.items():
                    known, ones = certain_bits(register, values[address])
                    for bit in range(32):
                        if known >> bit & 1 and shows_bit(register, bit, shown):
                            own.add((address, bit, ones >> bit & 1))
            checked |= own
            totals.append((name, len(case.copies), len(positions), len(own)))
    except (InputError, OSError) as error:
        print("setting_coverage: %s" % error)
        print("setting_coverage: FAIL, the cases could not be read")
        return 2

    # Every bit of every setting, at both values
    bits = [(address, bit) for address, register in sorted(registers.items())
            for bit in range(32) if register.mask >> bit & 1]
    print("setting_coverage: %d setting bits in %d registers of the OVL interface specification, "
          "sections 5.1, 5.2 and 5.4" % (len(bits), len(registers)))
    print("%-14s %7s %10s %12s" % ("case", "copies", "compared", "bit values"))
    for name, copies, positions, values in totals:
        print("%-14s %7d %10d %12d" % (name, copies, positions, values))
    missing = []
    for address, bit in bits:
        absent = [value for value in (0, 1) if (address, bit, value) not in checked]
        if absent:
            missing.append((address, bit, absent))
    for address, bit, absent in missing:
        register = registers[address]
        notes = []
        for value in absent:
            writers = sorted({case for (where, data), cases in written.items()
                              if where == address and (data >> bit & 1) == value for case in cases})
            if writers:
                notes.append("at %d written in %s, never active where it shows" % (value, ", ".join(writers)))
            else:
                notes.append("at %d never written" % value)
        print("  %#05x %-36s %s" % (address, bit_name(register, bit), "; ".join(notes)))
    print("setting_coverage: %d of %d setting bits checked at both values, %d not"
          % (len(bits) - len(missing), len(bits), len(missing)))
    if missing:
        print("setting_coverage: FAIL")
        return 1
    print("setting_coverage: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
