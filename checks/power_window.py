#!/usr/bin/env python3
# ============================================================================
# power_window.py  Marker window of a run against the sign-off window
# ============================================================================

import argparse
import json
import re
import sys
import tomllib


def fail(message):
    print("FAIL  %-36s %s" % ("power_window", message))
    print("power_window: 1 checks, 1 missed")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="simulation log with the WINDOW lines")
    parser.add_argument("limits", help="limits file with [power] from_ns and to_ns")
    parser.add_argument("design", help="design.json, for the clock period")
    parser.add_argument("clock", help="clock port of the run's mode")
    parser.add_argument("clocks", type=float, help="largest distance allowed at either end, in clocks")
    options = parser.parse_args()

    try:
        text = open(options.log).read()
        with open(options.limits, "rb") as handle:
            power = tomllib.load(handle)["power"]
        clocks = json.load(open(options.design))["clocks"]
    except (OSError, KeyError, ValueError) as error:
        fail("cannot read the inputs (%s)" % error)

    period = [clock["period_ns"] for clock in clocks if clock["port"] == options.clock]
    start = re.search(r"^WINDOW from ([0-9.]+) ns", text, re.M)
    end = re.search(r"^WINDOW to ([0-9.]+) ns", text, re.M)
    if len(period) != 1 or "from_ns" not in power or "to_ns" not in power or not start or not end:
        fail("no clock %s, no sign-off window or no WINDOW lines in %s" % (options.clock, options.log))

    start_clocks = (float(start.group(1)) - power["from_ns"]) / period[0]
    end_clocks = (float(end.group(1)) - power["to_ns"]) / period[0]
    passed = abs(start_clocks) <= options.clocks and abs(end_clocks) <= options.clocks
    print("%-4s  %-36s %s" % ("PASS" if passed else "FAIL", "power_window",
          "markers at %s to %s ns, sign-off window %s to %s ns: %+.1f and %+.1f clocks (at most %g)"
          % (start.group(1), end.group(1), power["from_ns"], power["to_ns"], start_clocks, end_clocks,
             options.clocks)))
    print("power_window: 1 checks, %d missed" % (0 if passed else 1))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
