#!/usr/bin/env python3
"""Flat timing across the levels: every boundary and every path meets setup and hold."""

import argparse
import re
import sys

PARTITIONS = ("u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_distributor")
SLICES = PARTITIONS[:4]

# Each slice exchanges its buses with the distributor, and every partition exchanges the
# register bus, reset and scan with the top
PAIRS = [("top", name) for name in PARTITIONS] + [(name, "top") for name in PARTITIONS] \
    + [(name, "u_distributor") for name in SLICES] + [("u_distributor", name) for name in SLICES]

NUMBER = r"-|[-+]?\d+(?:\.\d+)?"
INSTANCE_HEADER = re.compile(r"instance\s+side\s+setup SS\s+hold SS\s+setup FF\s+hold FF$")
INSTANCE_ROW = re.compile(r"(\S+)\s+(in|out|all)\s+(%s)\s+(%s)\s+(%s)\s+(%s)$" % ((NUMBER,) * 4))
PAIR_HEADER = re.compile(r"from\s+to\s+hold SS\s+hold FF$")
PAIR_ROW = re.compile(r"(\S+)\s+(\S+)\s+(%s)\s+(%s)$" % ((NUMBER,) * 2))
SUMMARY = re.compile(r"boundary checks that fail: (\d+)$")
INSTANCE_COLUMNS = ("setup SS", "hold SS", "setup FF", "hold FF")
PAIR_COLUMNS = ("hold SS", "hold FF")


def read_report(path):
    """Rows of the instance and pair tables, the summary count and every line not understood."""
    instances, pairs, unread = {}, {}, []
    summary = None
    section = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if INSTANCE_HEADER.match(line):
                section = "instances"
                continue
            if PAIR_HEADER.match(line):
                section = "pairs"
                continue
            match = SUMMARY.match(line)
            if match:
                summary = int(match.group(1))
                continue
            match = INSTANCE_ROW.match(line) if section == "instances" else None
            if match:
                instances[(match.group(1), match.group(2))] = dict(zip(INSTANCE_COLUMNS, match.groups()[2:]))
                continue
            match = PAIR_ROW.match(line) if section == "pairs" else None
            if match:
                pairs[(match.group(1), match.group(2))] = dict(zip(PAIR_COLUMNS, match.groups()[2:]))
                continue
            unread.append(f"line {number}: {line}")
    return instances, pairs, summary, unread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="flat_timing.rpt of the flat timing run")
    arguments = parser.parse_args()

    try:
        instances, pairs, summary, unread = read_report(arguments.report)
    except OSError as error:
        print(f"FAIL  {error}")
        print("flat timing: FAIL, the report can't be read")
        return 1

    faults = [f"not understood, {line}" for line in unread]
    if summary is None:
        faults.append("the report has no count of failing boundary checks")
    expected = [(name, side) for name in PARTITIONS for side in ("in", "out")] + [("all", "all")]
    for key in expected:
        if key not in instances:
            faults.append(f"no row for {key[0]} {key[1]}")
    for key in PAIRS:
        if key not in pairs:
            faults.append(f"no row for {key[0]} -> {key[1]}")

    # A boundary that no path crosses is not timed, which is no pass either
    negative = 0
    for (name, side), row in sorted(instances.items()):
        for column, value in row.items():
            if value == "-":
                faults.append(f"{name} {side} {column}: no path")
            elif float(value) < 0:
                negative += name != "all"
                faults.append(f"{name} {side} {column}: {float(value):+.1f} ps")
    for (source, sink), row in sorted(pairs.items()):
        for column, value in row.items():
            if value == "-":
                faults.append(f"{source} -> {sink} {column}: no path")
            elif float(value) < 0:
                negative += 1
                faults.append(f"{source} -> {sink} {column}: {float(value):+.1f} ps")
    if summary is not None and summary != negative:
        faults.append(f"the report counts {summary} failing boundary checks, its rows {negative}")

    print("Worst boundary hold at FF, by pair of levels")
    timed = []
    for (source, sink), row in sorted(pairs.items()):
        value = row["hold FF"]
        print(f"  {source:<14} -> {sink:<14} {value:>8}")
        if value != "-":
            timed.append((float(value), source, sink))
    if timed:
        worst = min(timed)
        print(f"worst: {worst[1]} -> {worst[2]} {worst[0]:+.1f} ps at FF")

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"flat timing: FAIL, {len(faults)} faults")
        return 1
    print("flat timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
