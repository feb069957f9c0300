#!/usr/bin/env python3
"""Track and repeater budget of the distributor, from its placed DEF and global route."""

import argparse
import gzip
import math
import os
import re
import sys
from collections import defaultdict

FIFO_MASTER = "fakeram7_64x256"
SLICES = 4
PLANES = 8
ROUTE_LAYERS = ("M3", "M4", "M5", "M6")
VERTICAL = {"M2": False, "M3": True, "M4": False, "M5": True, "M6": False}

# Window along the wires on each side of a cut in which a shape blocks a track. One strap
# pitch catches the via stacks that the grid drops on every rail under each M5 strap.
WINDOW = 5.4

# Clock and setup margins at SS: 800 MHz, 35 ps setup uncertainty, 5% late derate on
# cells and wires, 10% on the SRAMs, which ship a single timing view.
PERIOD = 1250.0
UNCERTAINTY = 35.0
LATE = 1.05
SRAM_DERATE = 1.10

# Time inside the partition on its port paths: an ordinary port keeps 0.5 ns, the plane
# links 375 ps and the status inputs 420 ps, as the port constraints set them.
PORT_INSIDE = 500.0
LINK_INSIDE = 375.0
STATUS_INSIDE = 420.0


class BudgetError(Exception):
    pass


def fail(message):
    raise BudgetError(message)


def words_of(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as text:
        return text.read()


# Technology and macro LEF

def read_tech_lef(path):
    layers = {}
    for match in re.finditer(r"^LAYER (M\d)\s*\n(.*?)^END \1", words_of(path), re.S | re.M):
        name, body = match.groups()
        if name not in ROUTE_LAYERS:
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        pitch = re.search(r"^\s*PITCH ([\d.]+)(?: [\d.]+)? ;", body, re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        spacing = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
        if not (direction and pitch and width and spacing):
            fail(f"{path}: layer {name} lacks a direction, pitch, width or spacing")
        # wide-metal spacing: the last row of the parallel-run table, and the width it starts at
        table = re.findall(r"WIDTH ([\d.]+) ([\d.]+)", body.split("SPACINGTABLE")[1]) if "SPACINGTABLE" in body else []
        wide = (float(table[-1][0]), float(table[-1][1])) if len(table) > 1 else (math.inf, float(spacing.group(1)))
        layers[name] = {
            "vertical": direction.group(1) == "VERTICAL",
            "pitch": float(pitch.group(1)),
            "width": float(width.group(1)),
            "spacing": float(spacing.group(1)),
            "wide_from": wide[0],
            "wide_spacing": wide[1],
        }
    for name in ROUTE_LAYERS:
        if name not in layers:
            fail(f"{path}: no routing layer {name}")
    return layers


def read_macro_lef(path, master):
    text = words_of(path)
    macro = re.search(rf"^MACRO {master}\s*\n(.*?)^END {master}", text, re.S | re.M)
    if not macro:
        fail(f"{path}: no macro {master}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
        name, pin_body = pin.groups()
        if "USE POWER" in pin_body or "USE GROUND" in pin_body:
            continue
        shape = re.search(r"LAYER (\S+) ;\s*RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin_body)
        if not shape:
            fail(f"{path}: pin {name} has no rectangle")
        pins[name] = (shape.group(1), tuple(float(v) for v in shape.groups()[1:]))
    obstructions = re.findall(r"LAYER (M\d) ;\s*RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)",
                              body.split("OBS", 1)[1] if "OBS" in body else "")
    if not size or not pins or not obstructions:
        fail(f"{path}: {master} lacks a size, signal pins or obstructions")
    return {
        "width": float(size.group(1)),
        "height": float(size.group(2)),
        "pins": pins,
        "obstructions": [(layer, tuple(float(v) for v in rect)) for layer, *rect in obstructions],
    }


# Placed DEF

def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def statements(body):
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def(path):
    text = words_of(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path}: no units or die area")
    scale = float(units.group(1))
    design = {"scale": scale, "die": tuple(int(v) / scale for v in die.groups())}

    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault((layer, axis), (int(start) / scale, int(count), int(step) / scale))
    design["tracks"] = tracks

    declared, body = section(text, "COMPONENTS", path)
    components = {}
    for statement in statements(body):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            fail(f"{path}: unplaced or unparsed component: {statement[:80]}")
        name, master, x, y, orientation = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orientation)
    if len(components) != declared:
        fail(f"{path}: {len(components)} components read of {declared}")
    design["components"] = components

    declared, body = section(text, "PINS", path)
    pins = {}
    for statement in statements(body):
        name = statement.split()[1]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        if "+ SPECIAL" in statement:
            continue
        if not place or not layer or not direction:
            fail(f"{path}: unplaced or unparsed pin {name}")
        pins[name] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale, direction.group(1))
    design["pins"] = pins

    vias = {}
    _, via_body = section(text, "VIAS", path)
    for statement in statements(via_body):
        name = statement.split()[1]
        vias[name] = [(layer, tuple(int(v) / scale for v in rect))
                      for layer, *rect in re.findall(r"\+ RECT (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
    design["shapes"] = special_shapes(text, path, scale, vias)

    declared, body = section(text, "NETS", path)
    nets = {}
    for statement in statements(body):
        name = statement.split()[1].replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
    if len(nets) != declared:
        fail(f"{path}: {len(nets)} nets read of {declared}")
    design["nets"] = nets
    return design


def special_shapes(text, path, scale, vias):
    """Supply stripes and the via landings of the grid, as (layer, x0, y0, x1, y1)."""
    _, body = section(text, "SPECIALNETS", path)
    shapes = []
    wire = re.compile(r"(?:ROUTED|NEW) (M\d) ([1-9]\d*)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    via = re.compile(r"(?:ROUTED|NEW) (M\d) 0(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) (\S+)")
    for line in body.splitlines():
        match = wire.search(line)
        if match:
            layer, width, x0, y0, x1, y1 = match.groups()
            half = int(width) / scale / 2
            x0, y0 = int(x0) / scale, int(y0) / scale
            x1 = x0 if x1 == "*" else int(x1) / scale
            y1 = y0 if y1 == "*" else int(y1) / scale
            if y0 == y1:
                shapes.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            else:
                shapes.append((layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
            continue
        match = via.search(line)
        if match:
            _, x, y, name = match.groups()
            # vias of a generated rule sit inside the stripes they join, so only listed rectangles count
            for layer, (x0, y0, x1, y1) in vias.get(name, []):
                shapes.append((layer, int(x) / scale + x0, int(y) / scale + y0, int(x) / scale + x1, int(y) / scale + y1))
    if not shapes:
        fail(f"{path}: no supply stripes")
    return shapes


def macro_box(design, name, macro):
    master, x, y, orientation = design["components"][name]
    width, height = macro["width"], macro["height"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def transform(rect, origin, macro, orientation):
    """A macro-relative rectangle in die coordinates, for the orientations a column uses."""
    x0, y0, x1, y1 = rect
    ox, oy = origin
    width, height = macro["width"], macro["height"]
    if orientation == "N":
        return ox + x0, oy + y0, ox + x1, oy + y1
    if orientation == "FN":
        return ox + width - x1, oy + y0, ox + width - x0, oy + y1
    if orientation == "S":
        return ox + width - x1, oy + height - y1, ox + width - x0, oy + height - y0
    if orientation == "FS":
        return ox + x0, oy + height - y1, ox + x1, oy + height - y0
    fail(f"macro orientation {orientation} is not handled")


def fifos(design, macro):
    """The FIFO macros, plane 0 first, with their boxes and the die positions of their pins."""
    found = []
    for name, (master, x, y, orientation) in design["components"].items():
        if master != FIFO_MASTER:
            continue
        plane = re.search(r"g_plane\[(\d+)\]", name)
        if not plane:
            fail(f"FIFO macro {name} names no plane")
        pins = {pin: transform(rect, (x, y), macro, orientation) for pin, (_, rect) in macro["pins"].items()}
        found.append({"plane": int(plane.group(1)), "name": name, "box": macro_box(design, name, macro),
                      "orientation": orientation, "pins": pins})
    if sorted(f["plane"] for f in found) != list(range(PLANES)):
        fail(f"expected FIFO macros of planes 0 to {PLANES - 1}, found {len(found)}")
    return sorted(found, key=lambda f: f["plane"])


def obstructions(design, macro, columns):
    shapes = list(design["shapes"])
    for fifo in columns:
        x, y = design["components"][fifo["name"]][1:3]
        for layer, rect in macro["obstructions"]:
            shapes.append((layer, *transform(rect, (x, y), macro, fifo["orientation"])))
    return shapes


# Cuts and tracks

def free_tracks(design, layers, shapes, layer, cut):
    """Tracks of a layer that cross a cut, and how many of them no shape blocks.

    A cut is a line across the wires of its layers: for vertical layers a horizontal line
    at `at` from `low` to `high`, and the window runs `before` and `after` along the wires.
    """
    rule = layers[layer]
    axis = "X" if rule["vertical"] else "Y"
    if (layer, axis) not in design["tracks"]:
        fail(f"no {axis} tracks of {layer} in the DEF")
    start, count, step = design["tracks"][(layer, axis)]
    positions = [start + i * step for i in range(count) if cut["low"] <= start + i * step <= cut["high"]]
    along_low, along_high = cut["at"] - cut["before"], cut["at"] + cut["after"]
    near = []
    for shape_layer, x0, y0, x1, y1 in shapes:
        if shape_layer != layer:
            continue
        across = (x0, x1) if rule["vertical"] else (y0, y1)
        along = (y0, y1) if rule["vertical"] else (x0, x1)
        if along[1] <= along_low or along[0] >= along_high:
            continue
        if across[1] < cut["low"] - 1 or across[0] > cut["high"] + 1:
            continue
        width = min(x1 - x0, y1 - y0)
        spacing = rule["wide_spacing"] if width >= rule["wide_from"] else rule["spacing"]
        near.append((across[0] - spacing - rule["width"] / 2, across[1] + spacing + rule["width"] / 2))
    free = sum(not any(low < position < high for low, high in near) for position in positions)
    return len(positions), free


def read_guides(path):
    guides = defaultdict(list)
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and all(re.fullmatch(r"-?\d+", v) for v in words[:4]):
                guides[words[4]].append((net, *(int(v) for v in words[:4])))
            elif words not in (["("], [")"]):
                fail(f"{path}: unparsed guide line: {line.strip()}")
    if not guides:
        fail(f"{path}: no route guides")
    return guides


def gcell_size(guides):
    sizes = defaultdict(int)
    for rects in guides.values():
        for _, x0, y0, x1, y1 in rects[:20000]:
            sizes[x1 - x0] += 1
    return max(sizes, key=sizes.get)


def guide_crossings(guides, layer, cut, scale):
    """Global-route wires of a layer across a cut: one per net and gcell."""
    at = round(cut["at"] * scale)
    low, high = cut["low"] * scale, cut["high"] * scale
    count = 0
    for _, x0, y0, x1, y1 in guides.get(layer, []):
        if cut["line"] == "y" and y0 < at < y1 and x1 > low and x0 < high:
            count += 1
        elif cut["line"] == "x" and x0 < at < x1 and y1 > low and y0 < high:
            count += 1
    return count


# Bits that cross a cut

def terminals(design, columns):
    """Position of every instance and port terminal."""
    places = {}
    for name, (master, x, y, _) in design["components"].items():
        places[name] = (x, y)
    for fifo in columns:
        for pin, (x0, y0, x1, y1) in fifo["pins"].items():
            places[(fifo["name"], pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return places


def net_points(design, places, net):
    points = []
    for inst, pin in design["nets"][net]:
        if inst == "PIN":
            _, x, y, _ = design["pins"][pin]
            points.append((x, y))
        elif (inst, pin) in places:
            points.append(places[(inst, pin)])
        elif inst in places:
            points.append(places[inst])
    return points


PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|TAP|fakeram)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def connectivity(design):
    drivers = {}
    inputs = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if design["pins"].get(pin, ("", 0, 0, ""))[3] == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = (inst, pin)
            else:
                inputs[(inst, pin)] = net
    design["inputs"] = inputs
    return drivers


def fan_in(design, drivers, nets):
    """Nets of the logic cones behind the given nets, back to registers, SRAMs and ports."""
    inputs_of = defaultdict(list)
    for (inst, _), net in design["inputs"].items():
        inputs_of[inst].append(net)
    found = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        driver = drivers.get(net)
        if driver and driver[0] != "PIN" and not SEQUENTIAL.match(design["components"][driver[0]][0]):
            stack.extend(inputs_of[driver[0]])
    return found


def signal_kinds(design, drivers):
    """The kind of signal on every net, by the registers, pins and ports it serves."""
    components = design["components"]

    def data_inputs(pattern):
        return [net for (inst, pin), net in design["inputs"].items() if pin == "D" and re.match(pattern, inst)]

    fifo_nets = {net for net, connections in design["nets"].items()
                 if any(components.get(inst, ("",))[0] == FIFO_MASTER for inst, _ in connections)}
    order = [
        ("FIFO pins", fifo_nets),
        ("backlog", fan_in(design, drivers, data_inputs(r"u_backlog\.slice_backlog"))),
        ("slice buses", fan_in(design, drivers, [net for (inst, pin), net in design["inputs"].items()
                                                  if components[inst][0] == FIFO_MASTER and pin.startswith("wd_in")])),
        ("register bus", fan_in(design, drivers, data_inputs(r"u_regs\."))),
    ]
    ports = [
        ("slice buses", re.compile(r"^slice\d_(data|valid|first|pad)")),
        ("backlog", re.compile(r"^slice\d_backlog")),
        ("plane links", re.compile(r"^plane\d_(data|valid|first)")),
        ("plane status", re.compile(r"^plane\d_status")),
        ("frame control", re.compile(r"^slice\d_frame")),
        ("register bus", re.compile(r"^reg_")),
        ("scan, reset", re.compile(r"^(scan|test_mode|rst_n)")),
    ]
    kind = {}
    for net, connections in design["nets"].items():
        names = [pin for inst, pin in connections if inst == "PIN"]
        sinks = [pin for inst, pin in connections if (inst, pin) in design["inputs"]]
        driver = drivers.get(net, ("", ""))[0]
        label = next((label for label, pattern in ports if any(pattern.match(n) for n in names)), None)
        if label is None:
            label = next((label for label, nets in order if net in nets), None)
        if label is None and "slice_backlog" in driver:
            label = "backlog"
        if label is None and sinks and all(pin in ("SI", "SE") for pin in sinks):
            label = "scan, reset"
        kind[net] = label or "other control"
    return kind


def crossing_nets(design, places, kind, side, inside=None):
    """Nets with terminals on both sides of a cut, by the kind of signal they carry."""
    counts = defaultdict(int)
    for net, connections in design["nets"].items():
        if net in ("VDD", "VSS", "clk") or not connections:
            continue
        points = net_points(design, places, net)
        if len(points) < 2:
            continue
        sides = {side(point) for point in points}
        if sides != {False, True}:
            continue
        if inside and not any(inside(point) for point in points if not side(point)):
            continue
        counts[kind[net]] += 1
    return counts


# Liberty and wire RC

def liberty_cell(path, cell):
    text = words_of(path)
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"{path}: no cell {cell}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index]
    fail(f"{path}: cell {cell} is not closed")


def table(body, name):
    match = re.search(rf"{name} \(\w+\) \{{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);", body, re.S)
    if not match:
        fail(f"no table {name}")
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    return [float(v) for v in match.group(1).split(",")], [float(v) for v in match.group(2).split(",")], rows


def lookup(grid, slew, load):
    index_1, index_2, rows = grid

    def bracket(axis, value):
        i = max(0, min(len(axis) - 2, next((k for k in range(len(axis) - 1) if value <= axis[k + 1]), len(axis) - 2)))
        return i, (value - axis[i]) / (axis[i + 1] - axis[i])

    i, u = bracket(index_1, slew)
    j, v = bracket(index_2, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


class Driver:
    """A cell arc as delay and output slew, the mean of rise and fall (ps, fF)."""

    def __init__(self, path, cell, output, related):
        body = liberty_cell(path, cell)
        pin = body[body.index(f"pin ({output})"):]
        timing = pin[pin.index(f'related_pin : "{related}"'):]
        self.tables = [table(timing, name) for name in ("cell_rise", "rise_transition", "cell_fall", "fall_transition")]
        self.body = body

    def capacitance(self, pin):
        match = re.search(rf"pin \({pin}\) \{{.*?\bcapacitance : ([\d.]+);", self.body, re.S)
        if not match:
            fail(f"no capacitance of pin {pin}")
        return float(match.group(1))

    def arc(self, slew, load):
        rise, rise_slew, fall, fall_slew = (lookup(grid, slew, load) for grid in self.tables)
        return (rise + fall) / 2, (rise_slew + fall_slew) / 2


def read_rc(path):
    rc = {}
    for layer, resistance, capacitance in re.findall(
            r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", words_of(path)):
        rc[layer] = (float(resistance), float(capacitance))
    for layer in ROUTE_LAYERS:
        if layer not in rc:
            fail(f"{path}: no RC of {layer}")
    return rc


def stage(buffer, pin_cap, rc, length, slew, taps=0.0):
    """One repeater driving `length` um of wire into the next repeater: delay and far-end slew.

    The wire is an Elmore delay on the lumped load that the table sees; the slew at the
    far end adds the wire's ramp, ln 9 times its Elmore delay, in quadrature.
    """
    resistance, capacitance = rc
    load = capacitance * length + pin_cap + taps
    delay, out_slew = buffer.arc(slew, load)
    elmore = resistance * length * (capacitance * length / 2 + pin_cap + taps)
    return delay + elmore, math.hypot(out_slew, math.log(9) * elmore)


def chain(buffer, pin_cap, rc, length, segments, taps=0.0, slew=20.0):
    """Delay and last slew of `segments` equal repeated pieces of a route."""
    total = 0.0
    for _ in range(segments):
        delay, slew = stage(buffer, pin_cap, rc, length / segments, slew, taps / segments)
        total += delay
    return total, slew


def steady(buffer, pin_cap, rc, length):
    slew = 20.0
    for _ in range(50):
        delay, slew = stage(buffer, pin_cap, rc, length, slew)
    return delay, slew


def repeater_table(buffer, pin_cap, rc, max_slew):
    rows = {}
    for layer in ("M3", "M4", "M5", "M6"):
        best = None
        longest = 0
        for length in range(10, 801, 2):
            delay, slew = steady(buffer, pin_cap, rc[layer], length)
            if slew <= max_slew:
                longest = length
                per_100 = 100.0 * delay / length
                if best is None or per_100 < best[1]:
                    best = (length, per_100, delay, slew)
        rows[layer] = {"spacing": best[0], "per_100": best[1], "stage": best[2], "slew": best[3], "longest": longest}
    return rows


# Report

def table_text(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def share(used, tracks):
    return f"{100.0 * used / tracks:.0f}%" if tracks else "--"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the distributor")
    parser.add_argument("--guide", help="guide file of the global route of that placement")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--max-slew", type=float, default=320.0, help="slew limit at SS, ps")
    args = parser.parse_args()

    platform = args.platform
    layers = read_tech_lef(os.path.join(platform, "lef/asap7_tech_1x_201209.lef"))
    macro = read_macro_lef(os.path.join(platform, f"lef/{FIFO_MASTER}.lef"), FIFO_MASTER)
    design = read_def(args.def_path)
    columns = fifos(design, macro)
    shapes = obstructions(design, macro, columns)
    places = terminals(design, columns)
    drivers = connectivity(design)
    kind = signal_kinds(design, drivers)
    guides = read_guides(args.guide) if args.guide else None
    scale = design["scale"]

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    column_x0 = min(f["box"][0] for f in columns)
    column_x1 = max(f["box"][2] for f in columns)
    # the core's width, from the M6 straps that span it
    straps = [s for s in design["shapes"] if s[0] == "M6"]
    core_x0, core_x1 = min(s[1] for s in straps), max(s[3] for s in straps)
    gcell = gcell_size(guides) / scale if guides else None

    def snap(value):
        return round(value / gcell) * gcell if gcell else value

    # The FIFO pins face one way. A column flush with the core edge behind it is crossed by
    # the pins on that edge, and a column inside the core by the pins of both edges.
    faces_east = [f["pins"]["clk"][0] > (f["box"][0] + f["box"][2]) / 2 for f in columns]
    if len(set(faces_east)) != 1:
        fail("the FIFO macros do not all face the same way")
    faces_east = faces_east[0]
    back = "west" if faces_east else "east"
    flush = (column_x0 - core_x0 if back == "west" else core_x1 - column_x1) < 1.0
    crossing_edges = (back,) if flush else ("west", "east")

    print(f"DEF {args.def_path}")
    print(f"die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, core x = {core_x0:.3f} to {core_x1:.3f} um, "
          f"FIFO column x = {column_x0:.3f} to {column_x1:.3f} um, pins facing {'east' if faces_east else 'west'}")
    for fifo in columns:
        x0, y0, x1, y1 = fifo["box"]
        print(f"  plane {fifo['plane']} FIFO y = {y0:.3f} to {y1:.3f} um ({fifo['orientation']})")
    if guides:
        print(f"guides {args.guide}, gcell {gcell:.3f} um")
    print()

    # cuts: the bands of the pins that cross the FIFO column, across it, the die across at
    # mid-height, and each FIFO's pin face with its read and write bands
    cuts = []
    column_mid = snap((column_x0 + column_x1) / 2)
    across_column = {"line": "x", "at": column_mid, "before": column_mid - column_x0,
                     "after": column_x1 - column_mid, "layers": ("M4", "M6")}
    for edge in crossing_edges:
        bands = defaultdict(list)
        for port, (_, x, y, _) in design["pins"].items():
            if (x < column_x0 + 1.0) if edge == "west" else (x > column_x1 - 1.0):
                group = re.match(r"^(slice|plane)(\d+)_", port)
                bands[(group.group(1), int(group.group(2))) if group else ("control", 0)].append(y)
        if not bands:
            fail(f"no pins on the {edge} edge to cross the FIFO column")
        for (group, number), ys in sorted(bands.items(), key=lambda item: (item[0][0] == "control", item[0])):
            name = "control pins" if group == "control" else f"{group} {number} band"
            cuts.append(dict(across_column, name=name, low=min(ys), high=max(ys), near=edge))
    mid = {"name": "mid-height", "line": "y", "at": snap((die_y0 + die_y1) / 2), "low": core_x0, "high": core_x1,
           "before": WINDOW, "after": WINDOW, "layers": ("M3", "M5")}
    cuts.append(mid)
    for fifo in columns:
        x0, y0, x1, y1 = fifo["box"]
        east = fifo["pins"]["clk"][0] > (x0 + x1) / 2
        step = gcell / 2 if gcell else 0.4
        face = {"line": "x", "at": snap(x1 + step) if east else snap(x0 - step),
                "before": 0.0 if east else WINDOW, "after": WINDOW if east else 0.0,
                "layers": ("M4", "M6"), "near": "west" if east else "east", "fifo": fifo}
        cuts.append(dict(face, name=f"plane {fifo['plane']} face", low=y0, high=y1))
        for band, prefix in (("read band", "rd_out"), ("write band", "wd_in")):
            ys = [(b + t) / 2 for pin, (_, b, _, t) in fifo["pins"].items() if pin.startswith(prefix)]
            cuts.append(dict(face, name=f"  {band}", low=min(ys), high=max(ys)))

    # bits across each cut: nets with terminals on both sides of it, and at a face or
    # across the column only those with a terminal within the cut's span on the near
    # side (the macro's at a face, the pins' across the column)
    for cut in cuts:
        if cut["line"] == "y":
            side = lambda point, at=cut["at"]: point[1] > at
            cut["bits"] = crossing_nets(design, places, kind, side)
        else:
            far_east = cut["near"] == "west"
            side = lambda point, at=cut["at"], far_east=far_east: (point[0] > at) == far_east
            inside = lambda point, c=cut: c["low"] - 0.1 <= point[1] <= c["high"] + 0.1
            cut["bits"] = crossing_nets(design, places, kind, side, inside)

    header = ["Cut", "Span (um)", "Bits"] + [f"{layer} free/all" for layer in ROUTE_LAYERS] + ["Tracks", "Share"]
    if guides:
        header += ["GR used", "GR share"]
    rows = []
    for cut in cuts:
        bits = sum(cut["bits"].values())
        cells = []
        total = 0
        used = 0
        for layer in ROUTE_LAYERS:
            if layer not in cut["layers"]:
                cells.append("--")
                continue
            all_tracks, free = free_tracks(design, layers, shapes, layer, cut)
            cells.append(f"{free}/{all_tracks}")
            total += free
            if guides:
                used += guide_crossings(guides, layer, cut, scale)
        row = [cut["name"], f"{cut['low']:.1f}-{cut['high']:.1f}", bits or "--"] + cells
        row += [total, share(bits, total) if bits else "--"]
        if guides:
            row += [used, share(used, total)]
        rows.append(row)
    print(f"Bits and tracks at each cut (tracks free within {WINDOW} um of the cut along the wires)")
    print(table_text(header, rows))
    print()
    print("Bits by kind")
    names = sorted({k for cut in cuts for k in cut["bits"]})
    print(table_text(["Cut"] + names, [[cut["name"]] + [cut["bits"].get(k, 0) for k in names]
                                       for cut in cuts if cut["bits"]]))
    print()

    if guides:
        print("Mid-height by layer: free tracks and global-route wires over the column and beside it")
        rows = []
        column_part = dict(mid, low=column_x0, high=column_x1)
        for layer in ("M3", "M5"):
            whole = free_tracks(design, layers, shapes, layer, mid)[1], guide_crossings(guides, layer, mid, scale)
            over = free_tracks(design, layers, shapes, layer, column_part)[1], guide_crossings(guides, layer, column_part, scale)
            beside = whole[0] - over[0], whole[1] - over[1]
            for label, (free, used) in (("over the column", over), ("beside it", beside)):
                rows.append([layer, label, free, used, share(used, free)])
        print(table_text(["Layer", "Span", "Free tracks", "GR used", "GR share"], rows))
        print()

        print("Pin faces: horizontal tracks at the face and past the first strap, and global-route wires")
        rows = []
        for cut in cuts:
            if "fifo" not in cut:
                continue
            on_line = dict(cut, before=0.0, after=0.0)
            at_face = {layer: free_tracks(design, layers, shapes, layer, on_line)[1] for layer in ("M4", "M6")}
            past = {layer: free_tracks(design, layers, shapes, layer, cut)[1] for layer in ("M4", "M6")}
            used = sum(guide_crossings(guides, layer, cut, scale) for layer in ("M4", "M6"))
            bits = sum(cut["bits"].values())
            rows.append([cut["name"], bits, at_face["M4"], at_face["M6"], past["M4"], past["M6"],
                         share(bits, past["M4"] + past["M6"]), used, share(used, at_face["M4"] + at_face["M6"])])
        print(table_text(["Cut", "Bits", "M4 at face", "M6 at face", "M4 past strap", "M6 past strap", "Share past strap",
                          "GR used", "GR share at face"], rows))
        print()

        print("Global-route wires across each cut, by layer")
        rows = [[cut["name"]] + [guide_crossings(guides, layer, cut, scale) if VERTICAL[layer] == (cut["line"] == "y") else "--"
                                 for layer in VERTICAL] for cut in cuts]
        print(table_text(["Cut"] + list(VERTICAL), rows))
        print()

    # repeaters
    nldm = os.path.join(platform, "lib/NLDM")
    buffer = Driver(os.path.join(nldm, "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"), "BUFx4_ASAP7_75t_R", "Y", "A")
    pin_cap = buffer.capacitance("A")
    rc = read_rc(os.path.join(platform, "setRC.tcl"))
    repeaters = repeater_table(buffer, pin_cap, rc, args.max_slew)
    print(f"Repeated wire, BUFx4_ASAP7_75t_R at SS (input {pin_cap:.3f} fF), slew limit {args.max_slew:.0f} ps")
    rows = []
    for layer in ("M3", "M4", "M5", "M6"):
        r, c = rc[layer]
        row = repeaters[layer]
        rows.append([layer, f"{1000 * r:.1f}", f"{c:.3f}", row["spacing"], f"{row['stage']:.1f}", f"{row['per_100']:.1f}",
                     f"{row['slew']:.0f}", row["longest"]])
    print(table_text(["Layer", "R (ohm/um)", "C (fF/um)", "Spacing (um)", "Stage (ps)", "Per 100 um (ps)",
                      "Slew (ps)", "Longest (um)"], rows))
    print()

    routes(design, columns, buffer, pin_cap, rc, repeaters, platform)


def route_lengths(design, columns):
    """Per bit of each long route in this placement: the longest source-to-sink distance
    and the half perimeter of all its terminals, in um."""
    regs = {name: (x, y) for name, (master, x, y, _) in design["components"].items()}

    def find(pattern):
        found = {}
        for name, place in regs.items():
            match = re.match(pattern, name)
            if match:
                found[int(match.group(1))] = place
        return found

    data_q = find(r"u_crossbar\.data_q\[(\d+)\]")
    bitmap = {p: find(rf"g_plane\[{p}\]\.u_status\.bitmap\[(\d+)\]") for p in range(PLANES)}
    backlog = find(r"u_backlog\.slice_backlog\[(\d+)\]")
    stage = {p: find(rf"g_plane\[{p}\]\.u_link\.stage\[(\d+)\]") for p in range(PLANES)}
    link = {p: find(rf"g_plane\[{p}\]\.u_link\.link_data\[(\d+)\]") for p in range(PLANES)}
    if len(data_q) != SLICES * 256 or len(backlog) != SLICES * 128 or any(len(b) != 128 for b in bitmap.values()):
        fail(f"found {len(data_q)} crossbar input registers and {len(backlog)} backlog registers")
    if any(len(registers) != 128 for registers in link.values()):
        fail(f"found {sum(len(registers) for registers in link.values())} link registers, not {PLANES * 128}")

    def port(name):
        if name not in design["pins"]:
            fail(f"no port {name}")
        return design["pins"][name][1:3]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def span(points):
        xs, ys = zip(*points)
        return max(xs) - min(xs) + max(ys) - min(ys)

    routes = defaultdict(list)
    for index, place in data_q.items():
        pins = [(f["pins"][f"wd_in[{index % 256}]"][2], f["pins"][f"wd_in[{index % 256}]"][1]) for f in columns]
        routes["slice bus"].append((max(distance(place, pin) for pin in pins), span([place] + pins)))
        pin = port(f"slice{index // 256}_data[{index % 256}]")
        routes["slice port"].append((distance(pin, place), distance(pin, place)))
    for bit in range(128):
        sources = [bitmap[p][bit] for p in range(PLANES)]
        sinks = [backlog[s * 128 + bit] for s in range(SLICES)]
        routes["backlog"].append((max(distance(a, b) for a in sources for b in sinks), span(sources + sinks)))
    for fifo in columns:
        for bit, place in stage[fifo["plane"]].items():
            x0, y0, x1, y1 = fifo["pins"][f"rd_out[{bit}]"]
            routes["read data"].append((distance((x1, y0), place), distance((x1, y0), place)))

    # plane ports; the status decode fans each word out to every bitmap register of its plane
    for plane in range(PLANES):
        for bit, place in link[plane].items():
            pin = port(f"plane{plane}_data[{bit}]")
            routes["plane link"].append((distance(place, pin), distance(place, pin)))
        registers = list(bitmap[plane].values())
        for bit in range(32):
            pin = port(f"plane{plane}_status[{bit}]")
            routes["plane status"].append((max(distance(pin, register) for register in registers),
                                           span([pin] + registers)))
    return routes


def routes(design, columns, buffer, pin_cap, rc, repeaters, platform):
    nldm = os.path.join(platform, "lib/NLDM")
    flop = Driver(os.path.join(nldm, "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"), "SDFHx1_ASAP7_75t_R", "QN", "CLK")
    flop_setup = setup_time(os.path.join(nldm, "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"), "SDFHx1_ASAP7_75t_R", "D")
    sram = sram_arcs(os.path.join(nldm, f"{FIFO_MASTER}.lib"))
    # a register drives its first repeater beside it, with a 40 ps clock slew
    clock_to_out, _ = flop.arc(40.0, pin_cap + 1.0)
    lengths = route_lengths(design, columns)

    # each route: its key, layer, taps along it, what drives it, endpoint setup and cycle
    plans = [
        ("slice bus: input register to the farthest FIFO write pin", "slice bus", "M5", PLANES,
         "register", sram["setup"] * SRAM_DERATE, PERIOD),
        ("backlog: bitmap register to the farthest slice backlog register", "backlog", "M5", SLICES,
         "register", flop_setup, PERIOD),
        ("read data: FIFO pin to the link stage register", "read data", "M4", 1, "sram", flop_setup, PERIOD),
        ("slice port: pin to the crossbar input register", "slice port", "M6", 1, "port", flop_setup, PORT_INSIDE),
        ("plane link: link register to its pin", "plane link", "M6", 1, "register", 0.0, LINK_INSIDE),
        ("plane status: pin to the farthest bitmap register of its plane", "plane status", "M6", 1, "port",
         flop_setup, STATUS_INSIDE),
    ]
    rows = []
    for title, key, layer, taps, driver, setup, cycle in plans:
        bits = lengths[key]
        longest = max(path for path, _ in bits)
        spacing = repeaters[layer]["spacing"]
        segments = max(1, math.ceil(longest / spacing))
        if driver == "sram" and longest <= repeaters[layer]["longest"]:
            # the SRAM's read delay does not depend on its load, so it drives the wire itself
            r, c = rc[layer]
            source = sram["clock_to_out"] * SRAM_DERATE
            wire = r * longest * (c * longest / 2 + pin_cap) * LATE
            count = 0
            total = 0
        else:
            source = clock_to_out * LATE if driver == "register" else 0.0
            wire = chain(buffer, pin_cap, rc[layer], longest, segments, taps * pin_cap)[0] * LATE
            # a register's first repeater stands beside it; a port's first driver is outside
            extra = 0 if driver == "register" else -1
            count = segments + extra
            total = sum(max(1, math.ceil(wire_span / spacing)) + extra for _, wire_span in bits)
        left = cycle - UNCERTAINTY - setup - source - wire
        rows.append([title, len(bits), f"{longest:.0f}", f"{max(w for _, w in bits):.0f}", layer, count, total,
                     f"{source:.0f}", f"{wire:.0f}", f"{setup:.0f}", f"{cycle:.0f}", f"{left:.0f}"])
    print(f"Long routes of this placement at SS (late derate {LATE}, SRAMs {SRAM_DERATE}, {UNCERTAINTY:.0f} ps uncertainty; "
          f"register clock to output {clock_to_out:.0f} ps, SRAM {sram['clock_to_out']:.0f} ps)")
    print(table_text(["Route", "Bits", "Longest path (um)", "Widest bit (um)", "Layer", "BUFx4 on it", "BUFx4 in all",
                      "Source (ps)", "Wire (ps)", "Setup (ps)", "Budget (ps)", "Left for logic (ps)"], rows))


def setup_time(path, cell, pin):
    body = liberty_cell(path, cell)
    start = body.index(f"pin ({pin})")
    block = body[start:]
    setup = block[block.index("setup_rising"):]
    rise = table(setup, "rise_constraint")
    fall = table(setup, "fall_constraint")
    # data at 80 ps, clock at 40 ps
    return max(lookup(rise, 80.0, 40.0), lookup(fall, 80.0, 40.0))


def sram_arcs(path):
    text = words_of(path)
    scale = 1000.0 if 'time_unit : "1ns"' in text else 1.0
    out = re.search(r"bus\(rd_out\).*?cell_rise\(\w+\) \{.*?values \( \\\s*\"([\d.]+)", text, re.S)
    setup = re.search(r"bus\(wd_in\).*?setup_rising.*?values \( \\\s*\"([\d.]+)", text, re.S)
    if not out or not setup:
        fail(f"{path}: no read delay or write setup")
    return {"clock_to_out": float(out.group(1)) * scale, "setup": float(setup.group(1)) * scale}


if __name__ == "__main__":
    try:
        main()
    except (BudgetError, OSError) as error:
        print(f"distributor budget: {error}", file=sys.stderr)
        sys.exit(1)
