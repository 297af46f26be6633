#!/usr/bin/env python3
# ============================================================================
# cells_by_unit.py  Table of synthesized cells by unit
# ============================================================================

import re
import sys

TOP_LEVEL = "top level"
CELL_HEADER = ["cell", "type", "area", "register"]
SRAM_PREFIX = "fakeram"
RULE = ".. " + "=" * 76


def fail(message):
    sys.exit(f"cells_by_unit.py: {message}")


# ----------------------------------------------------------------------------
# Report readers
# ----------------------------------------------------------------------------

# Flat cell usage, as {type: (count, area)} and its totals
def read_cell_usage(path):
    patterns = [
        ("module", re.compile(r"=== (\S+) ===")),
        ("ports", re.compile(r"\d+\s+-\s+port(s| bits)")),
        ("total", re.compile(r"(\d+)\s+(\d+\.\d+)\s+cells")),
        ("type", re.compile(r"(\d+)\s+(\d+\.\d+)\s+(\S+)")),
        ("area", re.compile(r"Chip area for module '\\(\S+)': \d+\.\d+")),
        ("sequential", re.compile(r"of which used for sequential elements: .*")),
    ]
    modules = []
    total = None
    types = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            for kind, pattern in patterns:
                match = pattern.fullmatch(text)
                if match:
                    break
            else:
                fail(f"{path}:{number}: line not understood: {text}")
            if kind == "module":
                modules.append(match.group(1))
            elif kind == "total":
                total = (int(match.group(1)), float(match.group(2)))
            elif kind == "type":
                types[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if len(modules) != 1 or total is None or not types:
        fail(f"{path}: expected one flat module with a cell total, found {modules}")
    return types, total


# Cell and register counts of the run
def read_results(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"(cells|registers) (\d+)", line.strip())
            if match:
                if match.group(1) in figures:
                    fail(f"{path}: {match.group(1)} given twice")
                figures[match.group(1)] = int(match.group(2))
    if set(figures) != {"cells", "registers"}:
        fail(f"{path}: cells or registers missing")
    return figures


# Cell list, as (name, type, area, register)
def read_cells(path):
    cells = []
    names = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != CELL_HEADER:
            fail(f"{path}:1: header {header}, expected {CELL_HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0] or fields[3] not in ("0", "1"):
                fail(f"{path}:{number}: line not understood: {line.rstrip()}")
            try:
                area = float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: area not a number: {fields[2]}")
            if fields[0] in names:
                fail(f"{path}:{number}: cell {fields[0]} listed twice")
            names.add(fields[0])
            cells.append((fields[0], fields[1], area, int(fields[3])))
    if not cells:
        fail(f"{path}: no cells")
    return cells


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Top instance and kept sub-unit of a cell. In a cell name a slash follows a
# kept module and a dot a flattened level.
def unit_of(name):
    match = re.match(r"([^./]+)[./](.*)", name)
    if not match:
        return TOP_LEVEL, None
    inner = re.match(r"([^./]+)/", match.group(2))
    return match.group(1), inner.group(1) if inner else None


def add(figures, key, area, register):
    count, registers, total_area = figures.get(key, (0, 0, 0.0))
    figures[key] = (count + 1, registers + register, total_area + area)


def table_rows(cells):
    units = {}
    parts = {}
    for name, _, area, register in cells:
        unit, part = unit_of(name)
        add(units, unit, area, register)
        add(parts.setdefault(unit, {}), part, area, register)

    def by_size(figures):
        return sorted(figures, key=lambda key: (-figures[key][0], key))

    # Largest units first, each followed by its kept sub-units, top level last
    rows = []
    order = [unit for unit in by_size(units) if unit != TOP_LEVEL]
    if TOP_LEVEL in units:
        order.append(TOP_LEVEL)
    for unit in order:
        rows.append((unit, units[unit]))
        inner = parts[unit]
        if set(inner) == {None}:
            continue
        for part in by_size({key: value for key, value in inner.items() if key is not None}):
            rows.append((f"{unit}.{part}", inner[part]))
        if None in inner:
            rows.append((f"{unit}, rest", inner[None]))
    return rows


def write_table(path, rows, total, flat_cells, srams):
    cells, registers, area = total
    lines = [["Unit", "Cells", "Registers", "Area (um2)", "Share"]]
    for label, (count, flops, unit_area) in rows:
        lines.append([label, f"{count:,}", f"{flops:,}", f"{unit_area:,.1f}", f"{100 * count / cells:.1f}%"])
    lines.append(["Total", f"{cells:,}", f"{registers:,}", f"{area:,.1f}", "100.0%"])

    widths = [max(len(line[column]) for line in lines) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)

    def row(line):
        return "  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip()

    with open(path, "w") as handle:
        handle.write(f"{RULE}\n.. cells_by_unit.rst  Synthesized cells by unit\n{RULE}\n\n")
        handle.write(".. Generated by tools/cells_by_unit.py through make synth-units. Do not edit.\n\n")
        handle.write(
            "The cells of the synthesized netlist are counted by unit in the following\n"
            "table. A unit is an instance of the top level, and each plane is followed by\n"
            "the units inside it. Cells outside every unit stand on the top-level row.\n"
            f"The counts and the area include the {srams} SRAM macros, and the share is\n"
            f"that of the cell count. The counts add up to the {flat_cells:,} cells of the\n"
            "flat synthesis run.\n\n")
        handle.write("\n".join([rule, row(lines[0]), rule] + [row(line) for line in lines[1:]] + [rule]))
        handle.write("\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 6:
        sys.exit("usage: cells_by_unit.py CELL_LIST UNIT_CELL_REPORT UNIT_RESULTS FLAT_CELL_REPORT OUTPUT_RST")
    cell_list, unit_report, unit_results, flat_report, output = sys.argv[1:]

    cells = read_cells(cell_list)
    unit_types, (unit_count, unit_area) = read_cell_usage(unit_report)
    results = read_results(unit_results)
    flat_types, (flat_count, flat_area) = read_cell_usage(flat_report)

    # The cell list is the whole netlist of the per-unit run
    listed = {}
    for _, cell_type, _, _ in cells:
        listed[cell_type] = listed.get(cell_type, 0) + 1
    if listed != {cell_type: count for cell_type, (count, _) in unit_types.items()}:
        fail(f"{cell_list} does not hold the cells of {unit_report}")
    total = (len(cells), sum(cell[3] for cell in cells), sum(cell[2] for cell in cells))
    if total[0] != unit_count or total[0] != results["cells"] or total[1] != results["registers"]:
        fail(f"{cell_list}: {total[0]} cells and {total[1]} registers, "
             f"the run reports {results['cells']} and {results['registers']}")

    # The per-unit run must have built the flat run's cells
    print(f"per-unit run {unit_count} cells, {unit_area:.3f} um2; "
          f"flat run {flat_count} cells, {flat_area:.3f} um2")
    if unit_types != flat_types or (unit_count, unit_area) != (flat_count, flat_area):
        changed = sorted(cell_type for cell_type in set(unit_types) | set(flat_types)
                         if unit_types.get(cell_type) != flat_types.get(cell_type))
        first = [(cell_type, unit_types.get(cell_type), flat_types.get(cell_type)) for cell_type in changed[:3]]
        fail(f"the cells differ from the flat run's in {len(changed)} types, "
             f"first (type, this run, flat run): {first}")

    srams = sum(1 for cell in cells if cell[1].startswith(SRAM_PREFIX))
    write_table(output, table_rows(cells), total, flat_count, srams)


if __name__ == "__main__":
    main()
