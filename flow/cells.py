#!/usr/bin/env python3
"""Cell counts, threshold mix and area of a gate netlist, from the LEF sizes of its cells."""

import argparse
import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# flops that the scan swap replaces, with their scan twin
SCAN_TWINS = {"DFFHQNx1_ASAP7_75t_R": "SDFHx1_ASAP7_75t_R"}

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def lef_sizes(paths=None):
    """Width and height in um of every MACRO in the platform's LEF files."""
    if paths is None:
        paths = sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef")))
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def instances(netlist):
    """Master of every instance in a flat netlist."""
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    masters = []
    with open(netlist) as text:
        for line in text:
            found = pattern.match(line)
            if found and found.group(1) not in keywords:
                masters.append(found.group(1))
    return masters


def threshold(master):
    """RVT, LVT, SLVT or none, from the ASAP7 name suffix."""
    if master.endswith("_ASAP7_75t_SL"):
        return "SLVT"
    if master.endswith("_ASAP7_75t_L"):
        return "LVT"
    if master.endswith("_ASAP7_75t_R"):
        return "RVT"
    return None


def summary(netlist, sizes, scan_swap=True):
    """Counts and areas of one netlist; blocks that the LEF does not know are listed apart."""
    result = {"cells": 0, "flops": 0, "macros": 0, "cell_area": 0.0, "macro_area": 0.0,
              "vt": {"RVT": 0, "LVT": 0, "SLVT": 0}, "blocks": {}, "masters": {}}
    for master in instances(netlist):
        if master.startswith(PHYSICAL):
            continue
        vt = threshold(master)
        if vt is None and master not in sizes:
            result["blocks"][master] = result["blocks"].get(master, 0) + 1
            continue
        if scan_swap and master in SCAN_TWINS:
            master = SCAN_TWINS[master]
        width, height = sizes[master]
        result["masters"][master] = result["masters"].get(master, 0) + 1
        if vt is None:
            result["macros"] += 1
            result["macro_area"] += width * height
            continue
        result["cells"] += 1
        result["cell_area"] += width * height
        result["vt"][vt] += 1
        if master.startswith(("DFF", "SDF")):
            result["flops"] += 1
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    stats = summary(args.netlist, lef_sizes(), scan_swap=False)
    cells = stats["cells"]
    if cells == 0:
        print(f"{args.netlist}: no standard cells found")
        return 1
    slvt_pct = 100.0 * stats["vt"]["SLVT"] / cells
    print(f"netlist       {args.netlist}")
    print(f"cells         {cells}")
    print(f"flops         {stats['flops']}")
    print(f"macros        {stats['macros']}")
    print(f"cell area     {stats['cell_area']:.1f} um2")
    print(f"macro area    {stats['macro_area']:.1f} um2")
    for vt in ("RVT", "LVT", "SLVT"):
        print(f"{vt:<13} {stats['vt'][vt]} ({100.0 * stats['vt'][vt] / cells:.1f}%)")
    for block, count in sorted(stats["blocks"].items()):
        print(f"block         {block} x {count}")
    if slvt_pct >= args.max_slvt_pct:
        print(f"FAIL: SLVT share {slvt_pct:.1f}% is not under {args.max_slvt_pct:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
