#!/usr/bin/env python3
# ============================================================================
# splice.py  Touched nets' wiring into the patched DEF
# ============================================================================

import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def net_entries(path):
    """Every entry of the NETS section, by name, as its lines."""
    entries = {}
    order = []
    before, after = [], []
    section = "before"
    current = None
    with open(path) as handle:
        for line in handle:
            if section == "before":
                before.append(line)
                if re.match(r"^NETS \d+ ;", line):
                    section = "nets"
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    section = "after"
                    after.append(line)
                    continue
                match = NET_START.match(line)
                if current is None:
                    if not match:
                        sys.exit(f"splice.py: {path}: unparsed line in NETS: {line.rstrip()}")
                    current = match.group(1)
                    entries[current] = []
                    order.append(current)
                entries[current].append(line)
                if line.rstrip().endswith(";"):
                    current = None
                continue
            after.append(line)
    if section != "after":
        sys.exit(f"splice.py: {path}: no complete NETS section")
    return before, order, entries, after


def via_definitions(lines):
    """The VIAS section's entries, by name."""
    vias = {}
    inside = False
    current = None
    for line in lines:
        if re.match(r"^VIAS \d+ ;", line):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END VIAS"):
            break
        match = NET_START.match(line)
        if current is None and match:
            current = match.group(1)
            vias[current] = []
        if current is not None:
            vias[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    return vias


def add_vias(lines, definitions):
    result = []
    for line in lines:
        match = re.match(r"^VIAS (\d+) ;", line)
        if match:
            line = f"VIAS {int(match.group(1)) + len(definitions)} ;\n"
        if line.startswith("END VIAS"):
            for definition in definitions:
                result.extend(definition)
        result.append(line)
    return result


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: splice.py PATCHED_DEF SCRATCH_DEF TOUCHED_NETS OUTPUT_DEF")
    patched, scratch, touched_file, output = sys.argv[1:]
    touched = [line.strip() for line in open(touched_file) if line.strip()]

    before, order, entries, after = net_entries(patched)
    _, _, routed, _ = net_entries(scratch)

    # Only touched nets change, and each must have its new wiring.
    missing = [name for name in touched if name not in entries or name not in routed]
    if missing:
        sys.exit(f"splice.py: {len(missing)} touched nets missing: {missing[:10]}")
    for name in touched:
        entries[name] = routed[name]

    # Vias that the router made in the scratch session join the VIAS section.
    patched_vias = via_definitions(before)
    scratch_vias = via_definitions(open(scratch).readlines())
    added = [name for name in scratch_vias if name not in patched_vias]
    if added:
        before = add_vias(before, [scratch_vias[name] for name in added])

    with open(output, "w") as handle:
        handle.writelines(before)
        for name in order:
            handle.writelines(entries[name])
        handle.writelines(after)
    print(f"splice.py: {len(touched)} nets spliced of {len(order)}, {len(added)} vias added")


if __name__ == "__main__":
    main()
