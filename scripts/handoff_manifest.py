#!/usr/bin/env python3
"""Manifest of the hand-off folder: every view with its size, checksum, commit and the rule that made it."""

import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="hand-off folder; entries are relative to it")
    parser.add_argument("--checkout", required=True, help="commit of the checkout that ran the hand-off")
    parser.add_argument("--entry", action="append", required=True, metavar="LEVEL|VIEW|FILE|COMMIT|RULE,SCRIPT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    faults = []
    for entry in args.entry:
        fields = entry.split("|")
        if len(fields) != 5:
            faults.append(f"entry not understood: {entry!r}")
            continue
        level, view, name, commit, rule = fields
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            faults.append(f"{level} {view}: {name} is missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            faults.append(f"{level} {view}: {name} is empty")
            continue
        made, _, script = rule.partition(",")
        rows.append((level, view, name, size, sha256(path), commit, f"{made} ({script})" if script else made))

    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        print(f"hand-off: FAILED, {len(faults)} views missing or empty")
        return 1

    widths = [max(len(str(row[index])) for row in rows) for index in range(7)]
    header = ("level", "view", "file", "bytes", "sha256", "layout", "made by")
    widths = [max(width, len(title)) for width, title in zip(widths, header)]
    lines = [f"Vervain-ITM hand-off, written by make handoff from the checkout at {args.checkout}.",
             "The layout column gives the commit of the layout that each file was made from.", ""]
    lines.append("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"hand-off: {len(rows)} files in {args.folder}, listed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
