#!/usr/bin/env python3
# ============================================================================
# hold_table.py  Hold buffers by endpoint class, mode and corner
# ============================================================================

import collections
import csv
import sys

MODES = ["hi", "lo", "shift"]
CORNERS = ["SS", "FF"]
CLASSES = ["sram_data", "sram_address", "sram_control", "scan_stitch", "input", "output", "other"]
LABELS = {
    "sram_data": "SRAM write data",
    "sram_address": "SRAM address",
    "sram_control": "SRAM enables",
    "scan_stitch": "Scan stitch (SI)",
    "input": "Behind input ports",
    "output": "Output ports",
    "other": "Register to register",
}


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main(classes_file, slack_dir, macro_names):
    rows = read_rows(classes_file)
    slack = {}
    for mode in MODES:
        for corner in CORNERS:
            for row in read_rows(f"{slack_dir}/slack_{mode}_{corner}.tsv"):
                value = row["slack_ps"]
                if value == "untimed":
                    number = None
                else:
                    number = float(value)
                slack.setdefault(row["endpoint"], {})[(mode, corner)] = number

    # Each buffer takes the class that most of its endpoints have, and the
    # scenes in which any of them missed hold before repair.
    buffers = collections.defaultdict(list)
    for row in rows:
        buffers[row["buffer"]].append(row)

    count = collections.Counter()
    scene_count = collections.Counter()
    asked = collections.Counter()
    macro_count = collections.Counter()
    endpoints = collections.defaultdict(set)
    for name, loads in buffers.items():
        kind = collections.Counter(load["class"] for load in loads).most_common(1)[0][0]
        count[kind] += 1
        scenes = set()
        for load in loads:
            endpoint = load["endpoint"]
            endpoints[kind].add(endpoint)
            if endpoint not in slack:
                raise SystemExit(f"hold_table: no slack for {endpoint}")
            for scene, value in slack[endpoint].items():
                if value is not None and value < 0:
                    scenes.add(scene)
            instance = endpoint.split("/")[0]
            if kind.startswith("sram") and instance in macro_names:
                macro_count[macro_names[instance]] += 1.0 / len(loads)
        for scene in scenes:
            scene_count[(kind, scene)] += 1
        modes = sorted({mode for mode, corner in scenes})
        corners = sorted({corner for mode, corner in scenes})
        if not scenes:
            key = "none at the tree"
        else:
            key = "+".join(modes) + " at " + "+".join(corners)
        asked[(kind, key)] += 1

    total = sum(count.values())
    print(f"Hold buffers: {total}")
    print()
    header = f"{'Class':<22} {'Buffers':>8} {'Endpoints':>10} " + " ".join(
        f"{mode + ' ' + corner:>9}" for mode in MODES for corner in CORNERS)
    print(header)
    for kind in CLASSES:
        if count[kind] == 0:
            continue
        cells = " ".join(f"{scene_count[(kind, (mode, corner))]:>9}" for mode in MODES for corner in CORNERS)
        print(f"{LABELS[kind]:<22} {count[kind]:>8} {len(endpoints[kind]):>10} {cells}")
    print()
    print("Scenes that missed hold at the tree stage, before repair, per buffer")
    for (kind, key), value in sorted(asked.items()):
        print(f"  {LABELS[kind]:<22} {key:<28} {value:>6}")
    if macro_count:
        print()
        print("SRAM input buffers by macro")
        for name, value in sorted(macro_count.items()):
            print(f"  {name:<22} {value:>8.0f}")


if __name__ == "__main__":
    macros = {}
    for item in sys.argv[3:]:
        instance, label = item.split("=")
        macros[instance] = label
    main(sys.argv[1], sys.argv[2], macros)
