#!/usr/bin/env python3
"""Top-level bus table of Vervain-ITM, checked against the RTL and against a placed or routed DEF."""

import argparse
import glob
import math
import os
import re
import sys

TOP = "vervain_itm"
PARTITIONS = ("itm_slice", "itm_distributor")
RTL_FILES = (
    "rtl/common/itm_pkg.sv",
    "rtl/common/*.sv",
    "rtl/top/*.sv",
    "rtl/slice/itm_slice.sv",
    "rtl/distributor/itm_distributor.sv",
)

# Data ports of the station modules, by direction. Their clock and reset ports are
# left out, because a station's rst_n is another partition's reset bus.
STATIONS = {
    "register_station": {"in": ("valid_in", "data_in"), "out": ("valid_out", "data_out")},
    "reset_station": {"in": ("reset_in_n",), "out": ("reset_out_n",)},
}
STATION_DEPTH = "DEPTH"

EDGES = ("north", "south", "east", "west")
COLUMNS = ("Bus", "Bits", "From", "To", "Route", "Layers", "Stations", "Repeaters", "Feedthrough", "Signals")
SUMMARY_COLUMNS = ("Buses", "Count", "Bits each", "Bits")
LAYER_KINDS = ("top pins", "partition pins", "wires")
PLANNED_LATER = "from layout"

# Layers the top may never route a signal on, and the one layer it has over a partition
POWER_LAYERS = ("M8", "M9")
OVER_PARTITION_LAYER = "M7"

# Depth (um) inside a partition's edge that a wire may reach to land on its pin
PIN_ACCESS = 1.0

# Masters that the layout inserts as repeaters
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV|CLKBUF)")

KEYWORDS = ("logic", "wire", "reg", "bit", "int", "integer", "localparam", "parameter", "genvar", "typedef")


class Unreadable(Exception):
    """An input that the check needs is missing or not understood."""


# Text helpers

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing(text, start):
    """Index just past the bracket that closes the one at text[start]."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    stack = []
    for index in range(start, len(text)):
        char = text[index]
        if char in pairs:
            stack.append(pairs[char])
        elif char in pairs.values():
            if not stack or stack.pop() != char:
                raise Unreadable(f"unbalanced '{char}' near: {text[start:start + 60]!r}")
            if not stack:
                return index + 1
    raise Unreadable(f"unclosed bracket near: {text[start:start + 60]!r}")


def split_outside(text, separator):
    """Parts of text between separators that stand outside every bracket."""
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def clog2(value):
    return max(0, math.ceil(math.log2(value))) if value > 0 else 0


def evaluate(expression, params):
    """Integer value of a constant expression over known parameters."""
    def literal(match):
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            raise Unreadable(f"'{expression}' is not a constant")
        return str(int(digits, base))

    text = re.sub(r"(\d*)'[sS]?([bodhBODH])([0-9a-fA-FxXzZ_]+)", literal, expression.strip())
    text = text.replace("$clog2", "clog2")
    if not text or re.search(r"[^\w\s+\-*/%()]", text):
        raise Unreadable(f"'{expression}' is not a constant expression this reader takes")
    for name in set(re.findall(r"[A-Za-z_]\w*", text)) - {"clog2"}:
        if name not in params:
            raise Unreadable(f"'{expression}': {name} is not a known parameter")
    text = re.sub(r"(?<!/)/(?!/)", "//", text)
    try:
        return int(eval(text, {"__builtins__": {}}, {"clog2": clog2, **params}))
    except (SyntaxError, ArithmeticError, TypeError) as error:
        raise Unreadable(f"'{expression}' does not evaluate: {error}") from error


def dims_width(dims, params):
    width = 1
    for msb, lsb in re.findall(r"\[([^:\]]+):([^\]]+)\]", dims):
        width *= abs(evaluate(msb, params) - evaluate(lsb, params)) + 1
    return width


def dims_range(dims, params):
    """Bit indices of a port with at most one packed dimension, lowest first."""
    found = re.findall(r"\[([^:\]]+):([^\]]+)\]", dims)
    if not found:
        return [0]
    if len(found) > 1:
        return list(range(dims_width(dims, params)))
    msb, lsb = (evaluate(value, params) for value in found[0])
    return list(range(min(msb, lsb), max(msb, lsb) + 1))


# SystemVerilog reader: packages, module headers and the top's instances

def read_parameters(text, params):
    """Parameter declarations of a package body or a module, evaluated in order."""
    declared = {}
    for match in re.finditer(r"\b(?:localparam|parameter)\s+(?:int\s+unsigned\s+|int\s+|integer\s+)?"
                             r"(\w+)\s*=\s*([^;]+);", text):
        declared[match.group(1)] = evaluate(match.group(2), {**params, **declared})
    return declared


class Module:
    def __init__(self, name, params, ports, body, imports):
        self.name = name
        self.params = params
        self.ports = ports
        self.body = body
        self.imports = imports


def read_module_header(text, start, packages):
    name_match = re.compile(r"\bmodule\s+(\w+)").match(text, start)
    name = name_match.group(1)
    position = name_match.end()

    imports = []
    scope = {}
    import_match = re.compile(r"\s*import\s+([\w:*,\s]+);").match(text, position)
    if import_match:
        for package in re.findall(r"(\w+)::\*", import_match.group(1)):
            if package not in packages:
                raise Unreadable(f"module {name} imports unknown package {package}")
            imports.append(package)
            scope.update(packages[package])
        position = import_match.end()

    params = {}
    hash_match = re.compile(r"\s*#\s*\(").match(text, position)
    if hash_match:
        end = closing(text, hash_match.end() - 1)
        for item in split_outside(text[hash_match.end():end - 1], ","):
            match = re.match(r"(?:parameter\s+)?(?:int\s+|integer\s+)?(\w+)\s*=\s*(.+)$", item, re.S)
            if not match:
                raise Unreadable(f"module {name}: parameter '{item}' not understood")
            params[match.group(1)] = evaluate(match.group(2), {**scope, **params})
        position = end

    open_match = re.compile(r"\s*\(").match(text, position)
    if not open_match:
        raise Unreadable(f"module {name}: no port list")
    end = closing(text, open_match.end() - 1)
    ports = []
    direction = None
    dims = ""
    for item in split_outside(text[open_match.end():end - 1], ","):
        match = re.match(r"^(input|output|inout)?\s*(?:logic|wire|reg|bit)?\s*(?:signed\s*)?"
                         r"((?:\[[^\]]+\]\s*)*)(\w+)$", item, re.S)
        if not match:
            raise Unreadable(f"module {name}: port '{item}' not understood")
        if match.group(1):
            direction = match.group(1)
            dims = match.group(2).strip()
        if direction is None:
            raise Unreadable(f"module {name}: port {match.group(3)} has no direction")
        ports.append((match.group(3), direction, dims))
    semicolon = re.compile(r"\s*;").match(text, end)
    if not semicolon:
        raise Unreadable(f"module {name}: port list not closed by ';'")
    body_end = text.find("endmodule", semicolon.end())
    if body_end < 0:
        raise Unreadable(f"module {name}: no endmodule")
    return Module(name, {**scope, **params}, ports, text[semicolon.end():body_end], imports), body_end


def read_rtl(paths):
    """Packages and modules of the given files."""
    texts = []
    for path in paths:
        with open(path) as handle:
            texts.append((path, strip_comments(handle.read())))

    packages = {}
    for path, text in texts:
        for match in re.finditer(r"\bpackage\s+(\w+)\s*;(.*?)\bendpackage", text, re.S):
            packages[match.group(1)] = read_parameters(match.group(2), {})

    modules = {}
    for path, text in texts:
        for match in re.finditer(r"\bmodule\s+\w+", text):
            module, _ = read_module_header(text, match.start(), packages)
            modules[module.name] = module
    return modules


def port_params(module, overrides=None):
    return {**module.params, **(overrides or {})}


def remove_procedures(body):
    """Body with always and initial blocks cut out, since the top's buses are instance connections."""
    pieces = []
    position = 0
    for match in re.finditer(r"\b(always_ff|always_comb|always_latch|always|initial)\b", body):
        if match.start() < position:
            continue
        pieces.append(body[position:match.start()])
        index = match.end()
        event = re.compile(r"\s*@\s*(\()").match(body, index)
        if event:
            index = closing(body, event.start(1))
        begin = re.compile(r"\s*begin\b").match(body, index)
        if begin:
            index = matching_end(body, begin.end())
        else:
            index = body.index(";", index) + 1
        position = index
    pieces.append(body[position:])
    return " ".join(pieces)


def matching_end(text, start):
    """Index just past the 'end' that closes a 'begin' ending at start."""
    depth = 1
    for match in re.compile(r"\b(begin|end)\b").finditer(text, start):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return match.end()
    raise Unreadable("'begin' without its 'end'")


LOOP = re.compile(r"\bfor\s*\(\s*genvar\s+(\w+)\s*=\s*([^;]+);\s*(\w+)\s*(<=|<)\s*([^;]+);"
                  r"\s*(\w+)\s*(?:\+\+|\+=\s*1)\s*\)\s*begin\b(?:\s*:\s*(\w+))?")


def expand_loops(body, params, prefix=""):
    """(instance prefix, text) pieces of a body with its generate loops unrolled."""
    body = re.sub(r"\b(generate|endgenerate)\b", " ", body)
    pieces = []
    position = 0
    for match in LOOP.finditer(body):
        if match.start() < position:
            continue
        variable = match.group(1)
        if match.group(3) != variable or match.group(6) != variable:
            raise Unreadable(f"generate loop over {variable} not understood")
        pieces.append((prefix, body[position:match.start()]))
        end = matching_end(body, match.end())
        inner = body[match.end():end - 3]
        label = match.group(7) or "genblk"
        first = evaluate(match.group(2), params)
        last = evaluate(match.group(5), params) + (1 if match.group(4) == "<=" else 0)
        for value in range(first, last):
            text = re.sub(rf"\b{variable}\b", str(value), inner)
            pieces.extend(expand_loops(text, params, f"{prefix}{label}[{value}]."))
        position = end
    pieces.append((prefix, body[position:]))
    return pieces


class Instance:
    def __init__(self, name, module, overrides, connections):
        self.name = name
        self.module = module
        self.overrides = overrides
        self.connections = connections


class Top:
    """Ports, parameters and instances of the top module."""

    def __init__(self, modules, name=TOP):
        if name not in modules:
            raise Unreadable(f"module {name} not found in the RTL")
        self.module = modules[name]
        self.modules = modules
        self.params = {**self.module.params, **read_parameters(self.module.body, self.module.params)}
        self.ports = {}
        self.scalars = set()
        for port, direction, dims in self.module.ports:
            self.ports[port] = (direction, dims_range(dims, self.params))
            if not dims:
                self.scalars.add(port)
        self.instances = {}
        body = remove_procedures(self.module.body)
        for prefix, text in expand_loops(body, self.params):
            for statement in split_outside(text, ";"):
                self.read_statement(prefix, statement)

    def read_statement(self, prefix, statement):
        first = re.match(r"\w+", statement)
        if not first:
            raise Unreadable(f"{TOP}: statement not understood: {statement[:80]!r}")
        word = first.group(0)
        if word in KEYWORDS or word == "assign":
            return
        if word not in self.modules:
            raise Unreadable(f"{TOP}: statement not understood or module unknown: {statement[:80]!r}")

        position = first.end()
        overrides = {}
        hash_match = re.compile(r"\s*#\s*\(").match(statement, position)
        if hash_match:
            end = closing(statement, hash_match.end() - 1)
            overrides = self.named_list(statement[hash_match.end():end - 1], word)
            position = end
        match = re.compile(r"\s*(\w+)\s*\(").match(statement, position)
        if not match:
            raise Unreadable(f"{TOP}: instance of {word} not understood: {statement[:80]!r}")
        end = closing(statement, match.end() - 1)
        if statement[end:].strip():
            raise Unreadable(f"{TOP}: text after instance {match.group(1)}: {statement[end:][:40]!r}")
        connections = self.named_list(statement[match.end():end - 1], word)
        name = prefix + match.group(1)
        module = self.modules[word]
        values = {key: evaluate(value, self.params) for key, value in overrides.items()}
        for port in connections:
            if port not in {entry[0] for entry in module.ports}:
                raise Unreadable(f"{TOP}: {name} connects {port}, which {word} does not have")
        self.instances[name] = Instance(name, module, values, connections)

    @staticmethod
    def named_list(text, context):
        result = {}
        for item in split_outside(text, ","):
            match = re.match(r"^\.(\w+)\s*(?:\((.*)\))?$", item, re.S)
            if not match:
                raise Unreadable(f"{context}: connection '{item[:60]}' not understood (named connections only)")
            result[match.group(1)] = (match.group(2) if match.group(2) is not None else match.group(1)).strip()
        return result

    def nets(self, expression):
        """Nets of an expression in the top: (name, bit) for top ports, (name, element) for other nets."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{") and closing(expression, 0) == len(expression):
            keys = []
            for part in split_outside(expression[1:-1], ","):
                keys.extend(self.nets(part))
            return keys
        match = re.match(r"^(\w+)\s*(?:\[(.*)\])?$", expression, re.S)
        if match and match.group(1) not in self.params and not re.match(r"^\d", expression):
            name, select = match.group(1), match.group(2)
            if name in self.ports:
                bits = self.ports[name][1]
                if select is None:
                    return [(name, bit) for bit in bits]
                chosen = self.select_bits(select)
                for bit in chosen:
                    if bit not in bits:
                        raise Unreadable(f"{expression}: bit {bit} is outside port {name}")
                return [(name, bit) for bit in chosen]
            if select is None:
                return [(name, None)]
            if ":" in select:
                return [(name, tuple(self.select_bits(select)))]
            return [(name, evaluate(select, self.params))]
        try:
            evaluate(expression, self.params)
            return []
        except Unreadable:
            pass
        names = set(re.findall(r"\b[A-Za-z_]\w*\b", re.sub(r"\d+'[sS]?[bodhBODH][0-9a-fA-F_]+", "", expression)))
        return [(name, None) for name in sorted(names - set(self.params))]

    def select_bits(self, select):
        if "+:" in select:
            base, width = select.split("+:")
            base = evaluate(base, self.params)
            return list(range(base, base + evaluate(width, self.params)))
        if ":" in select:
            msb, lsb = (evaluate(value, self.params) for value in select.split(":"))
            return list(range(min(msb, lsb), max(msb, lsb) + 1))
        return [evaluate(select, self.params)]

    def partitions(self):
        return {name: instance for name, instance in self.instances.items() if instance.module.name in PARTITIONS}

    def port_width(self, instance, port):
        for name, _, dims in instance.module.ports:
            if name == port:
                return dims_width(dims, port_params(instance.module, instance.overrides))
        return None

    def port_bits(self, instance, port):
        for name, _, dims in instance.module.ports:
            if name == port:
                return dims_range(dims, port_params(instance.module, instance.overrides))
        return None


# The table

def read_list_tables(path):
    """Rows of every list-table in an reStructuredText file, each table as (title, header, rows)."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables = []
    index = 0
    while index < len(lines):
        match = re.match(r"^(\s*)\.\.\s+list-table::\s*(.*)$", lines[index])
        if not match:
            index += 1
            continue
        title = match.group(2).strip()
        base = len(match.group(1))
        index += 1
        header_rows = 0
        rows = []
        while index < len(lines):
            line = lines[index]
            if line.strip() and len(line) - len(line.lstrip()) <= base:
                break
            option = re.match(r"^\s*:header-rows:\s*(\d+)", line)
            if option:
                header_rows = int(option.group(1))
            elif re.match(r"^\s*\*\s+-\s", line) or re.match(r"^\s*\*\s+-$", line):
                rows.append([line.split("-", 1)[1].strip()])
            elif re.match(r"^\s*-\s", line) or re.match(r"^\s*-$", line):
                if not rows:
                    raise Unreadable(f"{path}:{index + 1}: cell outside a row")
                rows[-1].append(line.split("-", 1)[1].strip())
            elif line.strip() and not re.match(r"^\s*:\w[\w-]*:", line):
                if not rows:
                    raise Unreadable(f"{path}:{index + 1}: line not understood: {line.strip()!r}")
                rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
            index += 1
        if header_rows != 1 or not rows:
            raise Unreadable(f"{path}: list-table '{title}' needs exactly one header row")
        tables.append((title, rows[0], rows[1:]))
    return tables


def plain(cell):
    """Cell text without inline markup."""
    return re.sub(r"``([^`]*)``", r"\1", cell).strip()


def number(cell, context):
    text = plain(cell).replace(",", "")
    if not re.fullmatch(r"\d+", text):
        raise Unreadable(f"{context}: '{cell}' is not a number")
    return int(text)


class Group:
    """The ports of one bus at one end: the top's pins or one partition instance, on one edge."""

    def __init__(self, owner, edge, items):
        self.owner = owner
        self.edge = edge
        self.items = items


class Bus:
    def __init__(self, row, table):
        cells = dict(zip(COLUMNS, row))
        self.name = plain(cells["Bus"])
        self.table = table
        context = f"bus {self.name}"
        self.bits = number(cells["Bits"], context)
        self.source = plain(cells["From"])
        self.target = plain(cells["To"])
        self.route = plain(cells["Route"])
        self.layers = read_layers(plain(cells["Layers"]), context)
        stations = re.match(r"^(\d+)\b", plain(cells["Stations"]))
        if not stations:
            raise Unreadable(f"{context}: stations '{cells['Stations']}' do not start with a count")
        self.stations = int(stations.group(1))
        repeaters = plain(cells["Repeaters"])
        if repeaters == PLANNED_LATER:
            self.repeaters = None
        elif re.fullmatch(r"\d+", repeaters):
            self.repeaters = int(repeaters)
        else:
            raise Unreadable(f"{context}: repeaters '{repeaters}' must be a count or '{PLANNED_LATER}'")
        self.feedthrough = plain(cells["Feedthrough"])
        self.groups = read_groups(plain(cells["Signals"]), context)


def read_layers(text, context):
    layers = {}
    for item in split_outside(text, ";"):
        match = re.match(r"^(top pins?|partition pins?|wires)\s+(.+)$", item)
        if not match:
            raise Unreadable(f"{context}: layers '{item}' not understood")
        kind = match.group(1) if match.group(1).endswith("s") else match.group(1) + "s"
        names = set()
        for part in re.split(r"\s*,\s*", match.group(2).strip()):
            span = re.fullmatch(r"M(\d)\s*-\s*M(\d)", part)
            single = re.fullmatch(r"M(\d)", part)
            if span:
                names |= {f"M{level}" for level in range(int(span.group(1)), int(span.group(2)) + 1)}
            elif single:
                names.add(part)
            else:
                raise Unreadable(f"{context}: layer '{part}' not understood")
        layers[kind] = names
    return layers


def read_groups(text, context):
    groups = []
    for item in split_outside(text, ";"):
        match = re.match(r"^(pins|u_\w+)\s+(north|south|east|west):\s*(.+)$", item, re.S)
        if not match:
            raise Unreadable(f"{context}: signals '{item}' not understood")
        names = [name.strip() for name in split_outside(match.group(3), ",")]
        for name in names:
            if not re.fullmatch(r"\w+(\[\d+(:\d+)?\])?", name):
                raise Unreadable(f"{context}: signal '{name}' not understood")
        groups.append(Group(match.group(1), match.group(2), names))
    if not groups:
        raise Unreadable(f"{context}: no signals")
    return groups


def read_table(path):
    buses = []
    summary = None
    for title, header, rows in read_list_tables(path):
        header = tuple(plain(cell) for cell in header)
        if header == COLUMNS:
            for row in rows:
                if len(row) != len(COLUMNS):
                    raise Unreadable(f"{path}: table '{title}' has a row of {len(row)} cells: {row[:1]}")
                buses.append(Bus(row, title))
        elif header == SUMMARY_COLUMNS:
            summary = rows
        else:
            raise Unreadable(f"{path}: table '{title}' has columns {header}, expected {COLUMNS}")
    if not buses:
        raise Unreadable(f"{path}: no bus table found")
    names = [bus.name for bus in buses]
    for name in sorted({name for name in names if names.count(name) > 1}):
        raise Unreadable(f"{path}: bus {name} is listed twice")
    return buses, summary


# Results

class Report:
    def __init__(self):
        self.lines = []
        self.faults = 0

    def judge(self, check, faults, passed):
        if faults:
            self.faults += len(faults)
            for fault in faults:
                self.lines.append(f"FAIL  {check}: {fault}")
        else:
            self.lines.append(f"PASS  {check}: {passed}")

    def note(self, check, text):
        self.lines.append(f"NOTE  {check}: {text}")

    def not_run(self, check, reason):
        self.lines.append(f"NOT RUN  {check}: {reason}")

    def show(self):
        print("\n".join(self.lines))


def bit_names(keys, scalars=()):
    """Short text for a list of (name, bit) keys, runs of bits folded."""
    by_name = {}
    for name, bit in keys:
        by_name.setdefault(name, []).append(bit)
    parts = []
    for name, bits in by_name.items():
        if bits == [None] or name in scalars:
            parts.append(name)
            continue
        bits = sorted(bit for bit in bits if isinstance(bit, int))
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        parts.extend(f"{name}[{high}:{low}]" if high != low else f"{name}[{low}]" for low, high in runs)
    return ", ".join(parts)


# RTL check

def resolve_group(top, bus, group):
    """Width, nets and (owner, port, bit) terminals of one group, and its faults."""
    faults = []
    width = 0
    nets = []
    terminals = []
    if group.owner == "pins":
        for item in group.items:
            match = re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", item)
            name = match.group(1)
            if name not in top.ports:
                faults.append(f"{bus.name}: top port {name} is missing from the RTL")
                continue
            bits = top.ports[name][1]
            if match.group(2) is not None:
                high = int(match.group(2))
                low = int(match.group(3)) if match.group(3) is not None else high
                chosen = list(range(min(low, high), max(low, high) + 1))
                if not set(chosen) <= set(bits):
                    faults.append(f"{bus.name}: {item} is outside top port {name}")
                    continue
                bits = chosen
            width += len(bits)
            nets.extend((name, bit) for bit in bits)
            terminals.extend(("PIN", name, bit, len(top.ports[name][1]) > 1 or top.ports[name][1] != [0])
                             for bit in bits)
        return width, nets, terminals, faults

    instance = top.instances.get(group.owner)
    if instance is None or instance.module.name not in PARTITIONS:
        faults.append(f"{bus.name}: partition instance {group.owner} is missing from the RTL")
        return width, nets, terminals, faults
    for item in group.items:
        if "[" in item:
            faults.append(f"{bus.name}: {group.owner} {item}: name whole partition ports")
            continue
        bits = top.port_bits(instance, item)
        if bits is None:
            faults.append(f"{bus.name}: port {group.owner}.{item} is missing from the RTL")
            continue
        if item not in instance.connections:
            faults.append(f"{bus.name}: port {group.owner}.{item} is not connected in the RTL")
            continue
        width += top.port_width(instance, item)
        nets.extend(top.nets(instance.connections[item]))
        dims = [dims for name, _, dims in instance.module.ports if name == item][0]
        terminals.extend((group.owner, item, bit, bool(dims)) for bit in bits)
    return width, nets, terminals, faults


def station_depth(top, keys):
    """Station registers on the bus's nets, following chains of stations both ways."""
    stations = []
    for instance in top.instances.values():
        if instance.module.name not in STATIONS:
            continue
        ports = STATIONS[instance.module.name]
        inputs = {key for port in ports["in"] for key in top.nets(instance.connections.get(port, ""))}
        outputs = {key for port in ports["out"] for key in top.nets(instance.connections.get(port, ""))}
        depth = instance.overrides.get(STATION_DEPTH, instance.module.params.get(STATION_DEPTH))
        if depth is None:
            raise Unreadable(f"station {instance.name} has no {STATION_DEPTH} parameter")
        stations.append((instance.name, inputs, outputs, depth))

    found = {}
    upstream = set(keys)
    downstream = set(keys)
    while upstream or downstream:
        next_up = set()
        next_down = set()
        for name, inputs, outputs, depth in stations:
            if name in found:
                continue
            if outputs & upstream:
                found[name] = depth
                next_up |= inputs
            elif inputs & downstream:
                found[name] = depth
                next_down |= outputs
        upstream = next_up
        downstream = next_down
    return sum(found.values()), sorted(found)


def check_rtl(buses, summary, top, report):
    widths = {}
    covered_ports = {}
    covered_pins = {}
    faults = []
    for bus in buses:
        resolved = []
        for group in bus.groups:
            width, nets, _, group_faults = resolve_group(top, bus, group)
            faults.extend(group_faults)
            if group_faults:
                continue
            resolved.append((group, width, nets))
            if width != bus.bits:
                where = "top pins" if group.owner == "pins" else group.owner
                faults.append(f"{bus.name}: {bus.bits} bits in the table, {width} in the RTL at {where}")
            if group.owner == "pins":
                for key in nets:
                    covered_pins.setdefault(key, []).append(bus.name)
            else:
                for item in group.items:
                    covered_ports.setdefault((group.owner, item), []).append(bus.name)
        if resolved:
            widths[bus.name] = resolved[0][1]
        for group, _, nets in resolved[1:]:
            if nets != resolved[0][2]:
                faults.append(f"{bus.name}: {group.owner} {', '.join(group.items)} is not connected to "
                              f"{resolved[0][0].owner} {', '.join(resolved[0][0].items)} in the RTL")

        if resolved:
            keys = {key for _, _, nets in resolved for key in nets}
            depth, names = station_depth(top, keys)
            if depth != bus.stations:
                faults.append(f"{bus.name}: {bus.stations} stations in the table, {depth} in the RTL"
                              + (f" ({', '.join(names)})" if names else ""))
        if bus.feedthrough != "none":
            faults.append(f"{bus.name}: feedthrough '{bus.feedthrough}', but no partition has a feedthrough port")
    report.judge("buses against the RTL", faults,
                 f"{len(buses)} buses found in {TOP} with the table's widths, ends and stations")

    # every top-level connection in the table
    faults = []
    all_pins = [(name, bit) for name, (_, bits) in top.ports.items() for bit in bits]
    missing = [key for key in all_pins if key not in covered_pins]
    if missing:
        faults.append(f"top port bits not in the table: {bit_names(missing, top.scalars)}")
    for key, names in covered_pins.items():
        if len(names) > 1:
            faults.append(f"top port bit {bit_names([key], top.scalars)} is in several buses: {', '.join(names)}")
    for name, instance in sorted(top.partitions().items()):
        for port, _, _ in instance.module.ports:
            if (name, port) not in covered_ports:
                state = "connected" if port in instance.connections else "unconnected"
                faults.append(f"{name}.{port} ({state} in the RTL) is not in the table")
    for key, names in covered_ports.items():
        if len(names) > 1:
            faults.append(f"{key[0]}.{key[1]} is in several buses: {', '.join(names)}")
    ports = sum(len(instance.module.ports) for instance in top.partitions().values())
    report.judge("RTL connections in the table", faults,
                 f"{len(all_pins)} top port bits and {ports} ports of {len(top.partitions())} partitions")

    check_summary(summary, widths, report)


def check_summary(summary, widths, report):
    if summary is None:
        report.judge("between levels", ["the table has no summary of the buses between levels"], "")
        return
    faults = []
    total = 0
    stated_total = None
    lines = []
    for row in summary:
        if len(row) != len(SUMMARY_COLUMNS):
            raise Unreadable(f"summary row {row[:1]} has {len(row)} cells")
        cells = dict(zip(SUMMARY_COLUMNS, (plain(cell) for cell in row)))
        if cells["Buses"] == "Total":
            stated_total = number(cells["Bits"], "summary total")
            continue
        count = number(cells["Count"], f"summary {cells['Buses']}")
        each = number(cells["Bits each"], f"summary {cells['Buses']}")
        stated = number(cells["Bits"], f"summary {cells['Buses']}")
        patterns = [pattern.strip() for pattern in cells["Buses"].split(",")]
        for index in range(count):
            counted = 0
            for pattern in patterns:
                name = re.sub(r"<\w>", str(index), pattern)
                if name not in widths:
                    faults.append(f"summary names bus {name}, which has no RTL width")
                    continue
                counted += widths[name]
            if counted != each:
                faults.append(f"{', '.join(patterns)} with index {index}: {counted} bits in the RTL, "
                              f"{each} in the summary")
        if stated != count * each:
            faults.append(f"{cells['Buses']}: {count} x {each} is not {stated}")
        total += stated
        lines.append(f"{count} x {each}")
    if stated_total is None:
        faults.append("the summary has no Total row")
    elif stated_total != total:
        faults.append(f"total stated as {stated_total}, the rows add up to {total}")
    report.judge("between levels", faults, f"{' + '.join(lines)} = {total:,} bits, counted from the RTL")


# DEF reader

class Def:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
        self.scale = int(units.group(1)) if units else 1000
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise Unreadable(f"{path}: no rectangular DIEAREA")
        self.die = tuple(int(value) for value in die.groups())
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
            if not match:
                raise Unreadable(f"{path}: component '{entry[:60]}' not understood")
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
            self.components[match.group(1)] = {
                "master": match.group(2),
                "location": (int(place.group(1)), int(place.group(2))) if place else None,
                "orient": place.group(3) if place else None,
            }
        self.pins = {}
        for entry in self.section(text, "PINS"):
            name = re.match(r"-\s+(\S+)", entry).group(1)
            use = re.search(r"\+\s*USE\s+(\w+)", entry)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layers": set(re.findall(r"\+\s*LAYER\s+(\w+)", entry)),
                "location": (int(place.group(1)), int(place.group(2))) if place else None,
            }
        self.nets = {}
        self.net_of = {}
        self.routed = False
        for entry in self.section(text, "NETS"):
            self.read_net(entry)
        self.component_nets = {}
        for (owner, _), net in self.net_of.items():
            self.component_nets.setdefault(owner, []).append(net)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        if not match:
            return []
        return [entry.strip() for entry in re.split(r"(?m)^\s*(?=-\s)", match.group(1)) if entry.strip()]

    def read_net(self, entry):
        match = re.match(r"-\s+(\S+)(.*)$", entry, re.S)
        name, rest = match.group(1), match.group(2)
        head, _, routing = rest.partition("+")
        terms = [(owner, pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        segments = []
        for wire in re.split(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b", routing)[1:]:
            tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", wire)
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            skip = False
            for token in tokens[1:]:
                if token.startswith("+"):
                    break
                if skip:
                    skip = False
                    continue
                if token in ("RECT", "MASK"):
                    skip = True
                    continue
                if token.startswith("("):
                    values = token[1:-1].split()
                    if len(values) < 2:
                        continue
                    x = points[-1][0] if values[0] == "*" and points else int(values[0]) if values[0] != "*" else 0
                    y = points[-1][1] if values[1] == "*" and points else int(values[1]) if values[1] != "*" else 0
                    points.append((x, y))
            segments.append((layer, points))
        if segments:
            self.routed = True
        self.nets[name] = {"terms": terms, "segments": segments}
        for term in terms:
            self.net_of[term] = name

    def edge(self, location):
        x, y = location
        left, bottom, right, top = self.die
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        return min(distances, key=distances.get)

    def size(self):
        return self.die[2] - self.die[0], self.die[3] - self.die[1]


# Placed partitions turn their edges with them.
ORIENT_EDGES = {
    "N": {},
    "S": {"north": "south", "south": "north", "east": "west", "west": "east"},
    "FN": {"east": "west", "west": "east"},
    "FS": {"north": "south", "south": "north"},
}


def pin_name(port, bit, vector):
    return f"{port}[{bit}]" if vector else port


def find_def(build, level):
    for stage in ("final", "place"):
        path = os.path.join(build, level, f"{stage}.def")
        if os.path.exists(path):
            return path
    return None


# Layout check

def check_layout(buses, top, build, require, report, top_def_path=None, partition_defs=None):
    """Pins of each partition and of the top by edge and layer, and the top's wires, against the table."""
    terminals = {}
    for bus in buses:
        for group in bus.groups:
            _, _, group_terminals, faults = resolve_group(top, bus, group)
            if faults:
                raise Unreadable(f"{bus.name}: the table does not match the RTL, run the RTL check first")
            terminals[(bus.name, id(group))] = group_terminals

    top_def = None
    top_path = top_def_path or find_def(build, TOP)
    if top_path:
        top_def = Def(top_path)

    # partition pins
    partition_dies = {}
    ran_partitions = True
    for module in PARTITIONS:
        path = (partition_defs or {}).get(module) or find_def(build, module)
        if not path:
            report.not_run(f"{module} pins", f"no placed or routed DEF in {os.path.join(build, module)}")
            ran_partitions = False
            continue
        design = Def(path)
        partition_dies[module] = design.size()
        check_partition_pins(buses, top, design, module, top_def, terminals, report)

    if top_def is None:
        report.not_run(f"{TOP} pins and wires", f"no placed or routed DEF in {os.path.join(build, TOP)}")
        if require:
            report.judge("routed top", [f"required, and {os.path.join(build, TOP)} has no DEF"], "")
        return not require, False

    check_top_pins(buses, top_def, terminals, report)
    routed = check_top_wires(buses, top_def, terminals, partition_dies, report)
    if not routed:
        report.not_run(f"{TOP} wire layers and repeaters", f"{top_def.path} holds no routing")
    if require and not (ran_partitions and routed):
        report.judge("routed top", ["required, and the partition DEFs or the top's routing are missing"], "")
    return (ran_partitions and routed) or not require, routed


def check_partition_pins(buses, top, design, module, top_def, terminals, report):
    faults = []
    checked = 0
    rtl_pins = set()
    instance = next(instance for instance in top.instances.values() if instance.module.name == module)
    for port, _, dims in instance.module.ports:
        for bit in top.port_bits(instance, port):
            rtl_pins.add(pin_name(port, bit, bool(dims)))
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("SIGNAL", "CLOCK", "RESET", "SCAN") and name not in rtl_pins:
            faults.append(f"pin {name} is not a port in the RTL (feedthrough or unplanned port)")

    for bus in buses:
        for group in bus.groups:
            if group.owner == "pins" or top.instances[group.owner].module.name != module:
                continue
            edge = group.edge
            if top_def is not None and top_def.components.get(group.owner, {}).get("orient"):
                orient = top_def.components[group.owner]["orient"]
                if orient not in ORIENT_EDGES:
                    raise Unreadable(f"{top_def.path}: {group.owner} placed {orient}, a rotation")
                inverse = {value: key for key, value in ORIENT_EDGES[orient].items()}
                edge = inverse.get(edge, edge)
            allowed = bus.layers.get("partition pins")
            if allowed is None:
                faults.append(f"{bus.name}: the table gives no partition pin layers")
                continue
            for _, port, bit, vector in terminals[(bus.name, id(group))]:
                name = pin_name(port, bit, vector)
                pin = design.pins.get(name)
                checked += 1
                if pin is None or pin["location"] is None:
                    faults.append(f"{bus.name}: {group.owner} pin {name} is not placed in {design.path}")
                    continue
                if design.edge(pin["location"]) != edge:
                    faults.append(f"{bus.name}: {group.owner} pin {name} on the {design.edge(pin['location'])} "
                                  f"edge, the table says {group.edge}")
                if not pin["layers"] or not pin["layers"] <= allowed:
                    faults.append(f"{bus.name}: {group.owner} pin {name} on {','.join(sorted(pin['layers']))}, "
                                  f"the table says {','.join(sorted(allowed))}")
    report.judge(f"{module} pins", fold(faults),
                 f"{checked} pins of the table on their edges and layers in {design.path}, and no other signal pin")


def fold(faults, limit=40):
    """The first faults and a count of the rest, to keep a report readable."""
    if len(faults) <= limit:
        return faults
    return faults[:limit] + [f"and {len(faults) - limit} more"]


def check_top_pins(buses, design, terminals, report):
    faults = []
    checked = 0
    left, bottom, right, top_y = design.die
    height = top_y - bottom
    keepout_low = bottom + 0.4 * height
    keepout_high = bottom + 0.6 * height
    for bus in buses:
        for group in bus.groups:
            if group.owner == "pins":
                allowed = bus.layers.get("top pins")
                if allowed is None:
                    faults.append(f"{bus.name}: the table gives no top pin layers")
                    continue
                for _, port, bit, vector in terminals[(bus.name, id(group))]:
                    name = pin_name(port, bit, vector)
                    pin = design.pins.get(name)
                    checked += 1
                    if pin is None or pin["location"] is None:
                        faults.append(f"{bus.name}: top pin {name} is not placed in {design.path}")
                        continue
                    if design.edge(pin["location"]) != group.edge:
                        faults.append(f"{bus.name}: top pin {name} on the {design.edge(pin['location'])} edge, "
                                      f"the table says {group.edge}")
                    if not pin["layers"] or not pin["layers"] <= allowed:
                        faults.append(f"{bus.name}: top pin {name} on {','.join(sorted(pin['layers']))}, "
                                      f"the table says {','.join(sorted(allowed))}")
                    y = pin["location"][1]
                    if "above the keep-out" in bus.route and y < keepout_high:
                        faults.append(f"{bus.name}: top pin {name} is not above the keep-out")
                    if "below the keep-out" in bus.route and y > keepout_low:
                        faults.append(f"{bus.name}: top pin {name} is not below the keep-out")
            elif design.components.get(group.owner, {}).get("location") is None:
                faults.append(f"{bus.name}: partition {group.owner} is not placed in {design.path}")
    report.judge(f"{TOP} pins", fold(faults), f"{checked} top pins on their edges and layers in {design.path}")


def check_top_wires(buses, design, terminals, partition_dies, report):
    faults = []
    counts = []
    boxes = []
    for name, component in design.components.items():
        if component["master"] in partition_dies and component["location"]:
            width, height = partition_dies[component["master"]]
            x, y = component["location"]
            boxes.append((name, x, y, x + width, y + height))

    routed = design.routed
    for bus in buses:
        bus_nets = set()
        bus_repeaters = set()
        per_bit = []
        for group in bus.groups:
            terms = []
            for owner, port, bit, vector in terminals[(bus.name, id(group))]:
                terms.append(("PIN" if owner == "PIN" else owner, pin_name(port, bit, vector)))
            per_bit.append(terms)
        for index, term in enumerate(per_bit[0]):
            nets, repeaters = trace(design, [term])
            if not nets:
                faults.append(f"{bus.name}: {term[0]} {term[1]} has no net in {design.path}")
                continue
            bus_nets |= nets
            bus_repeaters |= repeaters
            reached = {t for net in nets for t in design.nets[net]["terms"]}
            for terms in per_bit[1:]:
                if index < len(terms) and terms[index] not in reached:
                    faults.append(f"{bus.name}: {term[0]} {term[1]} does not reach {terms[index][0]} "
                                  f"{terms[index][1]}")
        if routed:
            allowed = bus.layers.get("wires", set())
            for net in bus_nets:
                for layer, points in design.nets[net]["segments"]:
                    if layer not in allowed:
                        faults.append(f"{bus.name}: net {net} has wire on {layer}, the table says "
                                      f"{','.join(sorted(allowed))}")
                        break
                    if layer != OVER_PARTITION_LAYER and over_partition(points, boxes, PIN_ACCESS * design.scale):
                        faults.append(f"{bus.name}: net {net} runs over a partition on {layer}")
                        break
            if bus.repeaters is None:
                faults.append(f"{bus.name}: the table says '{PLANNED_LATER}', the routed DEF has "
                              f"{len(bus_repeaters)} repeaters")
            elif bus.repeaters != len(bus_repeaters):
                faults.append(f"{bus.name}: {bus.repeaters} repeaters in the table, {len(bus_repeaters)} "
                              f"in the routed DEF")
        counts.append(f"{bus.name} {len(bus_repeaters)}")
    for bus in buses:
        if any(layer in POWER_LAYERS for layer in bus.layers.get("wires", set())):
            faults.append(f"{bus.name}: the table routes a signal on {'/'.join(POWER_LAYERS)}, which carry power")
    report.judge(f"{TOP} nets", fold(faults),
                 "every bus connected end to end" + (", wires on the table's layers" if routed else ""))
    report.note("repeaters", ", ".join(counts))
    return routed


def trace(design, start_terms):
    """Nets and repeaters reached from the given terminals through repeaters only."""
    nets = set()
    repeaters = set()
    pending = [design.net_of[term] for term in start_terms if term in design.net_of]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for owner, _ in design.nets[net]["terms"]:
            component = design.components.get(owner)
            if component and REPEATER.match(component["master"]) and owner not in repeaters:
                repeaters.add(owner)
                pending.extend(design.component_nets.get(owner, []))
    return nets, repeaters


def over_partition(points, boxes, margin):
    """True when a wire runs inside a partition by more than the margin that its pin access takes."""
    for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
        for _, left, bottom, right, top in boxes:
            inside_x = min(max(x1, x2), right - margin) - max(min(x1, x2), left + margin)
            inside_y = min(max(y1, y2), top - margin) - max(min(y1, y2), bottom + margin)
            if inside_x >= 0 and inside_y >= 0 and (inside_x > 0 or inside_y > 0):
                return True
    return False


# Command line

def rtl_paths(root, patterns):
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(root, pattern)))
        if not found:
            raise Unreadable(f"no RTL file matches {pattern}")
        paths.extend(path for path in found if path not in paths)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=("rtl", "layout"))
    parser.add_argument("--table", default="doc/bus_table.rst")
    parser.add_argument("--root", default=".", help="checkout that holds the RTL")
    parser.add_argument("--rtl", nargs="+", default=list(RTL_FILES), help="RTL files or patterns under --root")
    parser.add_argument("--build", default="build")
    parser.add_argument("--level", default=TOP, choices=(TOP,))
    parser.add_argument("--def", dest="top_def", help="DEF of the top instead of the build folder's")
    parser.add_argument("--partition-def", action="append", default=[], metavar="MODULE=PATH")
    parser.add_argument("--require", action="store_true",
                        help="fail when the top's routed DEF is not there to check")
    args = parser.parse_args()

    report = Report()
    partial = ""
    try:
        buses, summary = read_table(args.table)
        top = Top(read_rtl(rtl_paths(args.root, args.rtl)))
        if args.check == "rtl":
            check_rtl(buses, summary, top, report)
            passed = report.faults == 0
        else:
            partition_defs = dict(item.split("=", 1) for item in args.partition_def)
            complete, routed = check_layout(buses, top, args.build, args.require, report, args.top_def,
                                             partition_defs)
            passed = report.faults == 0 and complete
            if passed and not routed:
                partial = " (the routed top not run)"
    except (Unreadable, OSError) as error:
        report.judge("input", [str(error)], "")
        passed = False

    report.show()
    verdict = "passed" + partial if passed else "FAILED"
    print(f"bus table {args.check} check {verdict}: {report.faults} faults")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
