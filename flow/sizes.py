#!/usr/bin/env python3
"""Partition and die sizes of the floorplan, from the synthesized areas.

Writes a Tcl file of `set` lines (sizes in um) that every level's floorplan reads.
"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402

UTILIZATION = 0.52
ASPECT = 1.3
SLICES = 4

# top strips and channels
CHANNEL = 12.0
NORTH_STRIP = 20.0
SOUTH_STRIP = 6.0
WEST_STRIP = 6.0
EAST_REGION = 72.0

# grids: rows and sites, and a step on which the pins of M4 and M6 stay on track
ROW = 0.27
SITE = 0.054
PIN_STEP = 0.192
MARGIN_X = 9 * SITE
MARGIN_Y = 2 * ROW

# the cell SRAMs stand full height in the slice's band, on the 0.048 um grid of M4
CELL_SRAM_HEIGHT = 84.0 + 0.048

# estimates of the plan, used only for a level that has no netlist yet
PLANNED_CORE = {"itm_slice": 31700.0, "itm_distributor": 32600.0}


def down(value, step):
    return math.floor(value / step + 1e-9) * step


def up(value, step):
    return math.ceil(value / step - 1e-9) * step


def core_area(netlist, sizes, utilization):
    stats = cells.summary(netlist, sizes)
    return (stats["cell_area"] + stats["macro_area"]) / utilization, stats


def solve(slice_core, distributor_core):
    """Slice core height from the die's 1.3 : 1 outline.

    With a slice core h high and A_s / h wide, and a distributor as high as the slice
    stack, the die is H = 4h + 3c + north + south high and W = west + w_s + c + w_d + east
    wide, each partition with its core margin all round.
    """
    def excess(h):
        height = SLICES * (h + 2 * MARGIN_Y) + (SLICES - 1) * CHANNEL
        width = (WEST_STRIP + slice_core / h + 2 * MARGIN_X + CHANNEL
                 + distributor_core / (height - 2 * MARGIN_Y) + 2 * MARGIN_X + EAST_REGION)
        return ASPECT * (height + NORTH_STRIP + SOUTH_STRIP) - width

    low, high = 20.0, 400.0
    for _ in range(100):
        middle = (low + high) / 2
        if excess(middle) > 0:
            high = middle
        else:
            low = middle
    return (low + high) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", help="synthesized netlist of itm_slice")
    parser.add_argument("--distributor", help="synthesized netlist of itm_distributor")
    parser.add_argument("--distributor-utilization", type=float, default=UTILIZATION)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = cells.lef_sizes()
    notes = []
    cores = {}
    utilization = {"itm_slice": UTILIZATION, "itm_distributor": args.distributor_utilization}
    for level, netlist in (("itm_slice", args.slice), ("itm_distributor", args.distributor)):
        if netlist and os.path.exists(netlist):
            cores[level], stats = core_area(netlist, sizes, utilization[level])
            notes.append(f"{level}: {stats['cells']} cells ({stats['flops']} flops as scan flops), "
                         f"{stats['cell_area']:.0f} um2 of cells, {stats['macro_area']:.0f} um2 of macros, "
                         f"{100 * utilization[level]:.0f}% utilization")
        else:
            cores[level] = PLANNED_CORE[level]
            notes.append(f"{level}: no netlist, the plan's core of {cores[level]:.0f} um2 is used")

    # slice: full-height SRAMs set the least height
    slice_height = max(solve(cores["itm_slice"], cores["itm_distributor"]), CELL_SRAM_HEIGHT)
    slice_core_height = up(slice_height, ROW)
    slice_core_width = up(cores["itm_slice"] / slice_core_height, SITE)
    slice_height = up(slice_core_height + 2 * MARGIN_Y, PIN_STEP)
    slice_width = up(slice_core_width + 2 * MARGIN_X, PIN_STEP)

    # distributor: full height beside the slice stack
    channel = down(CHANNEL, PIN_STEP)
    distributor_height = SLICES * slice_height + (SLICES - 1) * channel
    distributor_core_height = down(distributor_height - 2 * MARGIN_Y, ROW)
    distributor_core_width = up(cores["itm_distributor"] / distributor_core_height, SITE)
    distributor_width = up(distributor_core_width + 2 * MARGIN_X, PIN_STEP)

    # die
    south = down(SOUTH_STRIP, PIN_STEP)
    north = down(NORTH_STRIP, PIN_STEP)
    west = down(WEST_STRIP, PIN_STEP)
    die_height = south + distributor_height + north
    die_width = up(ASPECT * die_height, PIN_STEP)
    slice_x = west
    distributor_x = slice_x + slice_width + channel
    east_region = die_width - distributor_x - distributor_width

    values = {
        "slice_width": slice_width, "slice_height": slice_height,
        "slice_core_width": slice_core_width, "slice_core_height": slice_core_height,
        "distributor_width": distributor_width, "distributor_height": distributor_height,
        "distributor_core_width": distributor_core_width,
        "distributor_core_height": distributor_core_height,
        "margin_x": MARGIN_X, "margin_y": MARGIN_Y, "channel": channel,
        "die_width": die_width, "die_height": die_height,
        "north_strip": north, "south_strip": south, "west_strip": west,
        "east_region": east_region,
        "slice_x": slice_x, "distributor_x": distributor_x, "distributor_y": south,
    }
    for s in range(SLICES):
        values[f"slice{s}_y"] = south + (SLICES - 1 - s) * (slice_height + channel)

    with open(args.output, "w") as out:
        out.write("# Generated by flow/sizes.py from the synthesized netlists; sizes in um\n")
        for note in notes:
            out.write(f"# {note}\n")
        for name, value in values.items():
            out.write(f"set {name} {value:.3f}\n")
    for note in notes:
        print(note)
    print(f"slice {slice_width:.3f} x {slice_height:.3f}, distributor {distributor_width:.3f} x "
          f"{distributor_height:.3f}, die {die_width:.3f} x {die_height:.3f} "
          f"(east region {east_region:.1f})")
    if east_region < EAST_REGION - 2 * PIN_STEP:
        print(f"FAIL: the east region is {east_region:.1f} um, under {EAST_REGION:.0f}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
