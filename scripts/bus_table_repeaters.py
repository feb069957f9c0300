#!/usr/bin/env python3
"""Writes the repeater counts that the layout check read from the routed top into the
Repeaters column of the bus table."""

import argparse
import re
import sys

COLUMN = 7  # Bus, Bits, From, To, Route, Layers, Stations, Repeaters


def counts_from(report):
    for line in report.splitlines():
        if line.startswith("NOTE  repeaters:"):
            counts = {}
            for item in line.split(":", 1)[1].split(","):
                found = re.fullmatch(r"\s*(.+?) (\d+)\s*", item)
                if not found:
                    raise SystemExit(f"bus_table_repeaters: unreadable count '{item.strip()}'")
                counts[found.group(1)] = int(found.group(2))
            return counts
    raise SystemExit("bus_table_repeaters: the layout report has no 'NOTE  repeaters:' line")


def rewrite(table, counts):
    lines = table.split("\n")
    done = set()
    index = 0
    while index < len(lines):
        row = re.fullmatch(r"   \* - (.+)", lines[index])
        if row and row.group(1).strip("`") in counts:
            name = row.group(1).strip("`")
            cell = index + COLUMN
            if cell >= len(lines) or not re.fullmatch(r"     - .*", lines[cell]):
                raise SystemExit(f"bus_table_repeaters: row {name} has no Repeaters cell")
            lines[cell] = f"     - {counts[name]}"
            done.add(name)
        index += 1
    missing = sorted(set(counts) - done)
    if missing:
        raise SystemExit(f"bus_table_repeaters: no row in the table for {', '.join(missing)}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="output of scripts/bus_table.py layout")
    parser.add_argument("--table", default="doc/bus_table.rst")
    args = parser.parse_args()
    with open(args.report) as handle:
        counts = counts_from(handle.read())
    with open(args.table) as handle:
        table = handle.read()
    with open(args.table, "w") as handle:
        handle.write(rewrite(table, counts))
    print(f"bus_table_repeaters: {len(counts)} repeater counts written into {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
