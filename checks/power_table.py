#!/usr/bin/env python3
# ============================================================================
# power_table.py  Power of a layout by unit and by kind
# ============================================================================

import argparse
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# ----------------------------------------------------------------------------
# Units and kinds
# ----------------------------------------------------------------------------

# Registers keep their hierarchical names through synthesis and layout, and
# combinational cells do not, so only named cells reach a unit.
UNIT_RULES = [
    (r"u_plane0\.", "plane 0"),
    (r"u_plane1\.", "plane 1"),
    (r"u_settings\.", "settings"),
    (r"u_ring_node\.", "ring node"),
    (r"u_curve_write\.", "curve write"),
    (r"u_cursor\.", "cursor"),
    (r"u_blend\.", "blend"),
    (r"u_oetf\.", "output curve"),
    (r"u_timing\.", "timing"),
    (r"u_clock_mux\.", "clock mux"),
    (r"u_(pixel|ring)_reset_sync\.", "reset synchronizers"),
    (r"u_\w+_gate\.", "unit clock gates"),
    (r"clkbuf_", "clock tree"),
    (r"hold\d+$", "hold buffers"),
    (r"(rebuffer|input|output|load_slew|buf_select)\d+$", "repair and port buffers"),
    (r"_\d+_$", "unnamed logic"),
    (r"(FILLER|TAP|PHY)", "fill and taps"),
]

KINDS = ["flops", "clock gates", "clock tree buffers", "hold buffers", "repair and port buffers",
         "combinational cells", "fill and taps"]

# Registers whose clock could be gated, by name
REGISTER_GROUPS = [
    ("active copies (u_settings)", r"u_settings\."),
    ("ring-side copies (u_ring_node.ring_side_*)", r"u_ring_node\.ring_side_"),
    ("ring-side knee positions (u_ring_node.knee_position_store)", r"u_ring_node\.knee_position_store"),
    ("curve FIFO entries (u_curve_write.memory)", r"u_curve_write\.memory"),
    ("curve address (u_curve_write.curve_address)", r"u_curve_write\.curve_address"),
    ("curve staging (u_curve_write.staging)", r"u_curve_write\.staging"),
    ("curve quarter count (u_curve_write.quarter)", r"u_curve_write\.quarter"),
    ("shared SRAM write data (u_curve_write.sram_write_data)", r"u_curve_write\.sram_write_data"),
    ("cursor write staging (u_cursor.staging_*)", r"u_cursor\.staging_"),
    ("cursor write queue (u_cursor.queue_*)", r"u_cursor\.queue_"),
    ("cursor SRAM write data (u_cursor.write_data)", r"u_cursor\.write_data"),
]


def unit_of(name):
    for pattern, label in UNIT_RULES:
        if re.match(pattern, name):
            return label
    return name.split(".")[0] if "." in name else "other named cells"


def kind_of(name, cell):
    if re.match(r"(DECAP|FILLER|TAPCELL)", cell):
        return "fill and taps"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "flops"
    if name.startswith("clkbuf_") or name.startswith("u_clock_mux."):
        return "clock tree buffers"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(r"(rebuffer|input|output|load_slew|buf_select)\d+$", name):
        return "repair and port buffers"
    return "combinational cells"


def threshold_of(cell):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    return {"L": "LVT", "SL": "SLVT", "R": "RVT"}.get(match.group(1), match.group(1)) if match else "other"


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Sum:
    def __init__(self, rows=()):
        self.cells = 0
        self.flops = 0
        self.dynamic = 0.0
        self.leakage = 0.0
        for row in rows:
            self.add(row)

    def add(self, row):
        self.cells += 1
        self.flops += row["kind"] == "flops"
        self.dynamic += row["internal"] + row["switching"]
        self.leakage += row["leakage"]

    @property
    def total(self):
        return self.dynamic + self.leakage


def group_by(rows, key):
    groups = {}
    for row in rows:
        groups.setdefault(key(row), Sum()).add(row)
    return groups


def fail(message):
    print("power_table: %s" % message, file=sys.stderr)
    sys.exit(1)


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    if not lines or lines[0].split("\t") != COLUMNS:
        fail("%s does not start with the columns %s" % (path, " ".join(COLUMNS)))
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail("%s line %d cannot be read: %s" % (path, number, line[:80]))
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail("%s line %d cannot be read: %s" % (path, number, line[:80]))
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-12:
            fail("%s line %d does not add up: %s" % (path, number, line[:80]))
        name = fields[0].replace("\\", "")
        cell = fields[1]
        rows.append({"name": name, "cell": cell, "internal": internal, "switching": switching,
                     "leakage": leakage, "kind": kind_of(name, cell), "macro": cell.startswith("fakeram")})
    return rows


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def print_table(title, header, rows):
    columns = range(len(header))
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in columns]
    textual = [any(not re.fullmatch(r"[0-9.]+", str(line[column])) for line in rows) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    for index, line in enumerate([header] + rows):
        cells = [str(value).ljust(widths[column]) if textual[column] else str(value).rjust(widths[column])
                 for column, value in enumerate(line)]
        print("  ".join(cells).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    print()


def milliwatts(value, places=2):
    return "%.*f" % (places, 1e3 * value)


def power_columns(group, places=2):
    return [milliwatts(value, places) for value in (group.dynamic, group.leakage, group.total)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instance, cell, internal_w, switching_w, leakage_w, total_w")
    parser.add_argument("--limits", help="limits file whose macro power settings are added for comparison")
    parser.add_argument("--expect-macros", type=int, default=10)
    options = parser.parse_args()

    # Fill, decaps and taps count only where their views give them power
    rows = read_table(options.table)
    macros = [row for row in rows if row["macro"]]
    logic = [row for row in rows
             if not row["macro"] and (row["kind"] != "fill and taps" or Sum([row]).total > 0.0)]
    macro_sum = Sum(macros)
    logic_sum = Sum(logic)
    total = macro_sum.total + logic_sum.total
    if len(macros) != options.expect_macros:
        fail("%d SRAM instances in %s, %d expected" % (len(macros), options.table, options.expect_macros))
    if macro_sum.total <= 0.0 or logic_sum.total <= 0.0:
        fail("zero macro or logic power in %s" % options.table)

    # Totals
    lines = [["total", milliwatts(total)],
             ["macros (%d SRAMs, Liberty)" % len(macros), milliwatts(macro_sum.total)],
             ["logic", milliwatts(logic_sum.total)],
             ["leakage, logic", milliwatts(logic_sum.leakage)],
             ["leakage, macros", milliwatts(macro_sum.leakage)]]
    if options.limits:
        try:
            with open(options.limits, "rb") as handle:
                settings = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail("cannot read %s (%s)" % (options.limits, error))
        added = 1e-3 * sum(settings.get(row["cell"], 0.0) for row in macros)
        lines.append(["total with the macro settings of the limits", milliwatts(total + added)])
    print_table("Totals in mW:", ["figure", "mW"], lines)

    # By unit
    units = group_by(logic, lambda row: unit_of(row["name"]))
    order = [label for _, label in UNIT_RULES]
    names = sorted(units, key=lambda label: (order.index(label) if label in order else len(order), label))
    lines = [[label, units[label].flops, units[label].cells] + power_columns(units[label]) for label in names]
    lines.append(["logic", logic_sum.flops, logic_sum.cells] + power_columns(logic_sum))
    print_table("Logic power by unit:", ["unit", "flops", "cells", "dynamic", "leakage", "total"], lines)

    # By kind
    kinds = group_by(logic, lambda row: row["kind"])
    lines = [[kind, kinds[kind].cells] + power_columns(kinds[kind]) for kind in KINDS if kind in kinds]
    lines.append(["logic", logic_sum.cells] + power_columns(logic_sum))
    print_table("Logic power by kind:", ["kind", "cells", "dynamic", "leakage", "total"], lines)

    # Registers that gates could stop
    lines = []
    for label, pattern in REGISTER_GROUPS:
        group = Sum(row for row in logic if row["kind"] == "flops" and re.match(pattern, row["name"]))
        lines.append([label, group.flops] + power_columns(group, 3))
    print_table("Registers by group:", ["registers", "flops", "dynamic", "leakage", "total"], lines)

    # Threshold voltage
    pairs = group_by(logic, lambda row: (threshold_of(row["cell"]), row["kind"]))
    thresholds = group_by(logic, lambda row: threshold_of(row["cell"]))
    lines = [[label, kind, pairs[(label, kind)].cells] + power_columns(pairs[(label, kind)], 3)
             for label in sorted(thresholds) for kind in KINDS if (label, kind) in pairs]
    lines += [[label, "all", thresholds[label].cells] + power_columns(thresholds[label], 3)
              for label in sorted(thresholds)]
    header = ["threshold", "kind", "cells", "dynamic", "leakage", "total"]
    print_table("Logic cells by threshold voltage:", header, lines)


if __name__ == "__main__":
    main()
