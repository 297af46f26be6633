#!/usr/bin/env python3
# ============================================================================
# measure.py  Peak memory and time of a command
# ============================================================================

"""Runs a command and records the peak of the summed resident memory of
every process in its session, sampled each second, with its wall time and
exit status. The status is passed on."""

import argparse
import os
import subprocess
import sys
import time


def session_rss_kb(session):
    total = 0
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            if int(fields[3]) != session:
                continue
            with open(f"/proc/{entry}/status") as status:
                for line in status:
                    if line.startswith("VmRSS:"):
                        total += int(line.split()[1])
                        break
        except (OSError, IndexError, ValueError):
            continue
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="file for the figures")
    parser.add_argument("--label", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    start = time.monotonic()
    child = subprocess.Popen(command, start_new_session=True)
    peak = 0
    while child.poll() is None:
        peak = max(peak, session_rss_kb(child.pid))
        time.sleep(1.0)
    wall = time.monotonic() - start

    line = f"{args.label}\t{peak / 1048576:.1f}\t{wall / 60:.1f}\t{child.returncode}\n"
    with open(args.out, "w") as out:
        out.write("run\tpeak_gb\tminutes\tstatus\n")
        out.write(line)
    print(f"measure: {args.label}: peak {peak / 1048576:.1f} GB, {wall / 60:.1f} min, exit {child.returncode}")
    return child.returncode


if __name__ == "__main__":
    sys.exit(main())
