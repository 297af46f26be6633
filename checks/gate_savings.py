#!/usr/bin/env python3
# ============================================================================
# gate_savings.py  Measured saving of each group of clock gates
# ============================================================================
"""Usage: gate_savings.py BANKS BEFORE_INSTANCES AFTER_INSTANCES [--flatten NAME=WIDTH ...] [KEPT_GATE ...]

BANKS is the table of gate_banks.tcl on the gated layout. The instance tables
are sign-off's power tables of the ungated and the gated layout over the same
window. A bank's saving is the power of its registers (or macro) before, less
that of its registers, its gate and the tree cells below the gate after. The
tree cells that fed the same registers before are not counted, because the
ungated tree shares them with other registers, so each saving is a lower
bound. Gates that both layouts have (KEPT_GATE) are listed with their
power after alone and left out of the total.
"""

import csv
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL  gate_savings  {message}")
    sys.exit(1)


FLATTENED = {}


# A register's cell name ends in its flop type, which a gate changes (an
# enable flop becomes a plain one), so the type is left out of the match.
def register_name(instance):
    name = re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$", "", instance.replace("\\", ""))
    for array, width in FLATTENED.items():
        match = re.fullmatch(re.escape(array) + r"\[(\d+)\]\[(\d+)\]", name)
        if match:
            return f"{array}[{int(match.group(1)) * width + int(match.group(2))}]"
    return name


def read_power(path):
    power = {}
    try:
        with open(path, newline="") as table:
            rows = csv.reader(table, delimiter="\t")
            header = next(rows)
            if header[:2] != ["instance", "cell"] or "total_w" not in header:
                fail(f"{path} has no instance and total_w columns")
            column = header.index("total_w")
            for row in rows:
                power[register_name(row[0])] = float(row[column]) * 1e3
    except (OSError, StopIteration, ValueError, IndexError) as error:
        fail(f"{path} cannot be read: {error}")
    if not power:
        fail(f"{path} holds no instance")
    return power


def group_name(gate):
    name = re.sub(r"\.u_gate$", "", gate)
    return re.sub(r"\.g_[a-z_]+\[\d+\]", "", name)


def main():
    if len(sys.argv) < 4:
        fail(__doc__.splitlines()[0])
    banks_path, before_path, after_path = sys.argv[1:4]
    rest = sys.argv[4:]
    kept = set()
    while rest:
        argument = rest.pop(0)
        if argument == "--flatten":
            if not rest or not re.fullmatch(r"\S+=\d+", rest[0]):
                fail("--flatten needs NAME=WIDTH")
            array, width = rest.pop(0).split("=")
            FLATTENED[array] = int(width)
        else:
            kept.add(argument)
    before = read_power(before_path)
    after = read_power(after_path)

    banks = defaultdict(lambda: defaultdict(list))
    try:
        with open(banks_path, newline="") as table:
            rows = csv.reader(table, delimiter="\t")
            if next(rows) != ["gate", "kind", "instance"]:
                fail(f"{banks_path} has an unexpected header")
            for gate, kind, instance in rows:
                banks[group_name(gate)][kind].append(register_name(instance))
    except (OSError, StopIteration, ValueError) as error:
        fail(f"{banks_path} cannot be read: {error}")
    if not banks:
        fail(f"{banks_path} holds no gate")

    missing = []
    totals = [0.0, 0.0]
    print(f"{'gate group':44} {'gates':>5} {'sinks':>6} {'before mW':>9} {'after mW':>9} {'saving mW':>9}")
    for group in sorted(banks):
        kinds = banks[group]
        sinks = kinds["flop"] + kinds["macro"]
        for name in sinks:
            if name not in before:
                missing.append(f"{name} (before)")
        for name in sinks + kinds["gate"] + kinds["tree"]:
            if name not in after:
                missing.append(f"{name} (after)")
        power_before = sum(before.get(name, 0.0) for name in sinks)
        power_after = sum(after.get(name, 0.0) for name in sinks + kinds["gate"] + kinds["tree"])
        if group in kept:
            print(f"{group:44} {len(kinds['gate']):5d} {len(sinks):6d} {'kept':>9} {power_after:9.3f} {'':>9}")
            continue
        totals[0] += power_before
        totals[1] += power_after
        print(f"{group:44} {len(kinds['gate']):5d} {len(sinks):6d} {power_before:9.3f} "
              f"{power_after:9.3f} {power_before - power_after:9.3f}")
    print(f"{'all gates':44} {'':5} {'':6} {totals[0]:9.3f} {totals[1]:9.3f} {totals[0] - totals[1]:9.3f}")

    unknown = kept - set(banks)
    if unknown:
        fail(f"kept gates not found: {', '.join(sorted(unknown))}")
    if missing:
        shown = ", ".join(missing[:5])
        fail(f"{len(missing)} instances are missing from the power tables ({shown})")
    print("PASS  gate_savings  every gated sink found in both power tables")


if __name__ == "__main__":
    main()
