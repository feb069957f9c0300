#!/usr/bin/env python3
"""Router markers drawn in red over a picture that covers a level's die exactly."""

import argparse
import re
import sys

from klayout import lay

RED = 0xFFFF0000
WHITE = 0xFFFFFFFF
SMALLEST = 9


class ReportError(Exception):
    pass


def die_area(path):
    """Die corners in um, from the DEF's header."""
    units = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if units is None or len(numbers) != 4:
                    raise ReportError(f"{path}: unparsed DIEAREA line")
                return [number / units for number in numbers]
            elif words[:1] == ["COMPONENTS"]:
                break
    raise ReportError(f"{path}: no DIEAREA before the components")


def markers(path):
    """Type and box (um) of every marker of a router's DRC report."""
    boxes = []
    kind = None
    box = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("violation type:"):
                if kind is not None:
                    raise ReportError(f"{path}:{number}: marker without a box")
                kind = line.split(":", 1)[1].strip()
            elif "bbox" in line:
                found = box.search(line)
                if found is None or kind is None:
                    raise ReportError(f"{path}:{number}: unparsed box")
                boxes.append((kind, [float(value) for value in found.groups()]))
                kind = None
    if kind is not None:
        raise ReportError(f"{path}: last marker has no box")
    return boxes


def draw_square(image, left, top, side, color):
    for step in range(side):
        for x, y in ((left + step, top), (left + step, top + side - 1),
                     (left, top + step), (left + side - 1, top + step)):
            if 0 <= x < image.width() and 0 <= y < image.height():
                image.set_pixel(x, y, color)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that the picture was drawn from")
    parser.add_argument("--drc", required=True, help="router's DRC report")
    parser.add_argument("--image", required=True, help="picture of the die")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        x_min, y_min, x_max, y_max = die_area(args.def_file)
        found = markers(args.drc)
    except (OSError, ReportError) as error:
        print(f"FAIL: {error}")
        return 1
    image = lay.PixelBuffer.read_png(args.image)

    # The picture must cover the die exactly, or the markers would land off their place
    scale = image.width() / (x_max - x_min)
    if abs(image.height() - (y_max - y_min) * scale) > 1.0:
        print(f"FAIL: {args.image} is {image.width()} x {image.height()} px, not the die's shape")
        return 1

    # Each marker is a red square with a cross, at least SMALLEST pixels wide, inside a
    # white frame that keeps it apart from the red and cyan wiring under it
    for kind, (left, bottom, right, top) in found:
        side = max(SMALLEST, round((right - left) * scale) + 4, round((top - bottom) * scale) + 4)
        center_x = round(((left + right) / 2 - x_min) * scale)
        center_y = round((y_max - (top + bottom) / 2) * scale)
        corner_x = center_x - side // 2
        corner_y = center_y - side // 2
        draw_square(image, corner_x - 1, corner_y - 1, side + 2, WHITE)
        draw_square(image, corner_x, corner_y, side, RED)
        draw_square(image, corner_x + 1, corner_y + 1, side - 2, RED)
        for step in range(side):
            for x, y in ((corner_x + step, corner_y + step), (corner_x + step, corner_y + side - 1 - step)):
                if 0 <= x < image.width() and 0 <= y < image.height():
                    image.set_pixel(x, y, RED)

    image.write_png(args.out)
    kinds = {}
    for kind, _ in found:
        kinds[kind] = kinds.get(kind, 0) + 1
    listing = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    print(f"{args.out}: {len(found)} router markers drawn{' (' + listing + ')' if listing else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
