#!/usr/bin/env python3
# ============================================================================
# hold_table.py  Hold buffers by endpoint class, stage and cause
# ============================================================================

import argparse
import collections
import csv
import re

MODES = ["hi", "lo", "shift", "capture"]
CORNERS = ["SS", "FF"]
POINTS = ["tree", "grt", "routed"]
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
STAGES = ["tree setup repair", "tree hold repair", "capture repair", "routing repair", "routed repair",
          "routed capture repair"]

# A slack that moves by less than this between two points is taken as held
MOVE_PS = 2.0


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def hold_buffers(def_file):
    names = set()
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"\s*- (hold\d+) ", line)
            if match:
                names.add(match.group(1))
    return names


def number(text):
    return None if text in ("", "untimed") else float(text)


def read_slack(slack_dir):
    slack = {}
    for point in POINTS:
        for mode in MODES:
            for corner in CORNERS:
                rows = read_rows(f"{slack_dir}/slack_{point}_{mode}_{corner}.tsv")
                if not rows:
                    raise SystemExit(f"hold_table: no rows for {point} {mode} {corner}")
                for row in rows:
                    values = {key: number(row[key]) for key in
                              ("slack_ps", "arrival_ps", "required_ps", "clock_ps")}
                    values["buffers"] = {}
                    for item in filter(None, row["hold_buffers_ps"].split(",")):
                        name, delay = item.split("=")
                        values["buffers"][name] = float(delay)
                    slack.setdefault(row["endpoint"], {})[(point, mode, corner)] = values
    return slack


# Slack and data arrival that an endpoint would have on the routed layout
# without the hold buffers of its worst path that a stage or a later one put in
def without(values, stage_index, buffer_stage):
    removed = sum(delay for name, delay in values["buffers"].items() if buffer_stage[name] >= stage_index)
    return values["slack_ps"] - removed, values["arrival_ps"] - removed


def first_point(stage):
    return {"routing repair": "grt", "routed repair": "routed", "routed capture repair": "routed"}.get(stage, "tree")


# Modes that the stage's repair reads
def stage_modes(stage):
    return ["capture"] if "capture" in stage else ["hi", "lo", "shift"]


def cause(endpoint, stage, slack, buffer_stage):
    point = first_point(stage)
    index = STAGES.index(stage)
    scenes = [(mode, corner) for mode in stage_modes(stage) for corner in CORNERS]
    before = [slack[endpoint][(point,) + scene] for scene in scenes]
    before = [values for values in before if values["slack_ps"] is not None]
    if point == "routed":
        before = [dict(values, slack_ps=without(values, index, buffer_stage)[0]) for values in before]
    everywhere = [(mode, corner) for mode in MODES for corner in CORNERS]
    routed = [(scene, slack[endpoint][("routed",) + scene]) for scene in everywhere]
    routed = [(scene, values) for scene, values in routed if values["slack_ps"] is not None]
    if not before or not routed:
        return "untimed", "untimed"
    missed_before = min(values["slack_ps"] for values in before) < 0
    worst_scene, worst = min(routed, key=lambda item: without(item[1], index, buffer_stage)[0])
    worst_slack, worst_arrival = without(worst, index, buffer_stage)
    first = "missed at the stage" if missed_before else "met at the stage"
    if point == "routed":
        return first, "needed when routed" if worst_slack < 0 else "met without it when routed"
    if worst_slack >= 0:
        return first, "met without it when routed"
    start = slack[endpoint][(point,) + worst_scene]
    if start["slack_ps"] is None:
        return first, "needed when routed"
    if worst_slack - start["slack_ps"] > -MOVE_PS:
        return first, "needed, slack held"
    clock_move = 0.0
    if worst["clock_ps"] is not None and start["clock_ps"] is not None:
        clock_move = worst["clock_ps"] - start["clock_ps"]
    data_move = worst_arrival - start["arrival_ps"]
    if clock_move > -data_move:
        return first, "needed, capture clock later"
    return first, "needed, data earlier"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", required=True)
    parser.add_argument("--slack-dir", required=True)
    parser.add_argument("--stages", nargs=len(STAGES), required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    arguments = parser.parse_args()

    macro_names = dict(item.split("=") for item in arguments.macros)
    present = [hold_buffers(path) for path in arguments.stages]
    rows = read_rows(arguments.classes)
    slack = read_slack(arguments.slack_dir)

    buffer_stage = {}
    for index in reversed(range(len(STAGES))):
        for name in present[index]:
            buffer_stage[name] = index

    def stage_of(name):
        if name not in buffer_stage:
            raise SystemExit(f"hold_table: {name} is in no stage database")
        return STAGES[buffer_stage[name]]

    # Each buffer takes the class that most of its endpoints have, and the
    # cause of its worst endpoint.
    buffers = collections.defaultdict(list)
    for row in rows:
        buffers[row["buffer"]].append(row)

    count = collections.Counter()
    by_stage = collections.Counter()
    by_cause = collections.Counter()
    macro_count = collections.Counter()
    endpoints = collections.defaultdict(set)
    for name, loads in buffers.items():
        kind = collections.Counter(load["class"] for load in loads).most_common(1)[0][0]
        stage = stage_of(name)
        count[kind] += 1
        by_stage[(kind, stage)] += 1
        verdicts = []
        for load in loads:
            endpoint = load["endpoint"]
            if endpoint not in slack:
                raise SystemExit(f"hold_table: no slack for {endpoint}")
            endpoints[kind].add(endpoint)
            verdicts.append(cause(endpoint, stage, slack, buffer_stage))
            instance = endpoint.split("/")[0]
            if kind.startswith("sram") and instance in macro_names:
                macro_count[macro_names[instance]] += 1.0 / len(loads)
        needed = [verdict for verdict in verdicts if verdict[1].startswith("needed")]
        verdict = needed[0] if needed else verdicts[0]
        by_cause[(kind, stage) + verdict] += 1

    total = sum(count.values())
    print(f"Hold buffers: {total}")
    print()
    print(f"{'Class':<22} {'Buffers':>8} {'Endpoints':>10} " +
          " ".join(f"{label.split()[0] + ' ' + label.split()[1]:>13}" for label in STAGES))
    for kind in CLASSES:
        if count[kind] == 0:
            continue
        cells = " ".join(f"{by_stage[(kind, stage)]:>13}" for stage in STAGES)
        print(f"{LABELS[kind]:<22} {count[kind]:>8} {len(endpoints[kind]):>10} {cells}")
    print(f"{'All':<22} {total:>8} {'':>10} " +
          " ".join(f"{sum(value for key, value in by_stage.items() if key[1] == stage):>13}" for stage in STAGES))
    print()
    print("Buffers by stage of insertion, the endpoint's slack before that stage's repair in the")
    print("modes that it repairs, and the slack on the routed layout in every mode without the")
    print("hold buffers of that stage and later ones (the worst endpoint of a buffer decides)")
    for key in sorted(by_cause):
        kind, stage, before, after = key
        print(f"  {LABELS[kind]:<22} {stage:<18} {before:<20} {after:<30} {by_cause[key]:>6}")
    print()
    print("Totals by verdict on the routed layout")
    totals = collections.Counter()
    for key, value in by_cause.items():
        totals[(key[1], key[2], key[3])] += value
    for key in sorted(totals):
        print(f"  {key[0]:<18} {key[1]:<20} {key[2]:<30} {totals[key]:>6}")
    if macro_count:
        print()
        print("SRAM input buffers by macro")
        for name, value in sorted(macro_count.items()):
            print(f"  {name:<22} {value:>8.0f}")


if __name__ == "__main__":
    main()
