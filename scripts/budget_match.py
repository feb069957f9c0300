#!/usr/bin/env python3
"""Port budgets of the levels against each other, pair by pair across the top's wires."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bus_table  # noqa: E402

LEVELS = ("itm_slice", "itm_distributor", "vervain_itm")
TOP = "vervain_itm"
CORNERS = {"setup": "SS", "hold": "FF"}
CLOCK_CORNERS = {"SS": "slow", "FF": "fast"}
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV|CLKBUF)")


class Unreadable(Exception):
    """An input that the check needs is missing or not understood."""


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from error


# Budgets: the port delays of each level's constraints as written for hand-off

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[0-9.]+)\s+(.*)$")


def read_sdc(path):
    """{port: {(direction, min or max): (clock, ps)}} and {clock: period}."""
    budgets = {}
    periods = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if line.startswith("create_clock"):
            match = re.match(r"^create_clock -name (\S+) -period ([0-9.]+)", line)
            if not match:
                raise Unreadable(f"{path}:{number}: clock not understood: {line!r}")
            periods[match.group(1)] = float(match.group(2))
            continue
        match = DELAY.match(line)
        if not match:
            if re.match(r"^set_(input|output)_delay\b", line):
                raise Unreadable(f"{path}:{number}: port delay not understood: {line!r}")
            continue
        direction, value, rest = match.groups()
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", rest)
        ports = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", rest)
        if not clock or not ports or re.search(r"-(rise|fall|clock_fall)\b", rest):
            raise Unreadable(f"{path}:{number}: port delay not understood: {line!r}")
        sides = [side for side in ("min", "max") if f"-{side}" in rest.split()] or ["min", "max"]
        for port in ports.group(1).split():
            for side in sides:
                budgets.setdefault(port, {})[(direction, side)] = (clock.group(1), float(value))
    if not budgets:
        raise Unreadable(f"{path}: no port delay")
    return budgets, periods


# Clock means: each level's own register mean, and each partition's clock pin at the top

def read_clock_report(path):
    """{corner: registers' mean} and {corner: {instance: clock pin arrival}}."""
    means = {}
    pins = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) >= 6 and fields[1] == "registers":
            means[fields[0]] = float(fields[4])
        elif len(fields) >= 4 and fields[1] == "macro" and fields[2].endswith("/clk") and "." not in fields[2]:
            pins.setdefault(fields[0], {})[fields[2][:-4]] = float(fields[3])
    if set(means) != set(CLOCK_CORNERS.values()):
        raise Unreadable(f"{path}: no registers' mean at both corners")
    return means, pins


# The top's share of each path, from the timer

def read_boundary(path):
    """{(end, edge): (source, source_ps, end_ps, cells)}."""
    found = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["end", "edge", "source", "source_ps", "end_ps", "cells"]:
        raise Unreadable(f"{path}: not a boundary table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in ("rise", "fall"):
            raise Unreadable(f"{path}:{number}: line not understood: {line!r}")
        end, edge, source, start, arrival, cells = fields
        if source == "-":
            found[(end, edge)] = None
            continue
        try:
            found[(end, edge)] = (source, float(start), float(arrival), [] if cells == "-" else cells.split(","))
        except ValueError as error:
            raise Unreadable(f"{path}:{number}: {error}") from error
    return found


# Pairs of terminals from the bus table

def terminal_name(owner, port, bit, vector):
    pin = bus_table.pin_name(port, bit, vector)
    return pin if owner == "PIN" else f"{owner}/{pin}"


def table_pairs(table, root):
    """(bus, a, b) for every bit that the table joins between two levels, by position in its groups."""
    buses, _ = bus_table.read_table(table)
    top = bus_table.Top(bus_table.read_rtl(bus_table.rtl_paths(root, bus_table.RTL_FILES)))
    pairs = []
    single = []
    for bus in buses:
        ends = []
        for group in bus.groups:
            _, _, terminals, faults = bus_table.resolve_group(top, bus, group)
            if faults:
                raise Unreadable(f"{bus.name}: the table does not match the RTL ({faults[0]})")
            ends.append([terminal_name(*terminal) for terminal in terminals])
        if len(ends) == 1:
            single.append((bus.name, ends[0]))
            continue
        for other in ends[1:]:
            if len(other) != len(ends[0]):
                raise Unreadable(f"{bus.name}: its ends have {len(ends[0])} and {len(other)} bits")
            pairs.extend((bus.name, a, b) for a, b in zip(ends[0], other))
    instances = {name: instance.module.name for name, instance in top.partitions().items()}
    return pairs, single, instances


def level_of(name, instances):
    if "/" not in name:
        return TOP, name
    instance, port = name.split("/", 1)
    if instance not in instances:
        raise Unreadable(f"{name}: {instance} is not a partition instance of the top")
    return instances[instance], port


# The rule for one pair

class Judge:
    def __init__(self, budgets, means, instances, boundary):
        self.budgets = budgets
        self.means = means
        self.instances = instances
        self.boundary = boundary

    def clock_mean(self, level_name, instance, corner):
        clock_corner = CLOCK_CORNERS[corner]
        own = self.means[level_name][0]
        if level_name == TOP:
            return own[clock_corner]
        top_pins = self.means[TOP][1].get(clock_corner, {})
        if instance not in top_pins:
            raise Unreadable(f"the top's clock report has no clock pin arrival of {instance} at {clock_corner}")
        return top_pins[instance] + own[clock_corner]

    def budget(self, mode, level_name, port, direction, side):
        return self.budgets[(mode, level_name)][0].get(port, {}).get((direction, side))

    def wire(self, source, end, corner):
        """The top's share from source to end at one corner, or a fault; None for no timed path."""
        values = []
        cells = []
        for edge in ("rise", "fall"):
            found = self.boundary[corner].get((end, edge))
            if found is None:
                continue
            start, start_ps, end_ps, passed = found
            if start != source:
                return None, f"the timer's path to {end} starts at {start}, not at {source}"
            values.append(end_ps - start_ps)
            cells = passed
        if not values:
            return None, None
        logic = [cell for cell in cells if not REPEATER.match(cell)]
        if logic:
            return None, f"the path from {source} to {end} passes logic ({', '.join(sorted(set(logic)))})"
        return (max(values) if corner == "SS" else min(values)), None

    def pair(self, mode, sender, receiver, check):
        """Margin of one pair for setup or hold, or a fault; None for no timed path."""
        corner = CORNERS[check]
        side = "max" if check == "setup" else "min"
        send_level, send_port = level_of(sender, self.instances)
        receive_level, receive_port = level_of(receiver, self.instances)
        out_direction = "input" if send_level == TOP else "output"
        in_direction = "output" if receive_level == TOP else "input"
        sent = self.budget(mode, send_level, send_port, out_direction, side)
        received = self.budget(mode, receive_level, receive_port, in_direction, side)
        if sent is None or received is None:
            missing = sender if sent is None else receiver
            return None, f"{missing} has no {side} port delay in the {mode} constraints"
        if sent[0] != received[0]:
            return None, f"{sender} is on {sent[0]} and {receiver} on {received[0]}"
        wire, fault = self.wire(sender, receiver, corner)
        if fault or wire is None:
            return None, fault
        sender_mean = self.clock_mean(send_level, sender.split("/")[0], corner)
        receiver_mean = self.clock_mean(receive_level, receiver.split("/")[0], corner)
        period = self.budgets[(mode, receive_level)][1].get(received[0])

        # Each side's budget is outside it. A partition output leaves by its mean plus the
        # period less its output delay; a top input port arrives at the top's mean plus its
        # input delay. A partition input must arrive by its mean plus its input delay; a top
        # output port by the top's mean plus the period less its output delay.
        if check == "setup":
            leaves = sender_mean + (sent[1] if send_level == TOP else period - sent[1])
            due = receiver_mean + (period - received[1] if receive_level == TOP else received[1])
            return due - leaves - wire, None
        leaves = sender_mean + (sent[1] if send_level == TOP else -sent[1])
        due = receiver_mean + (-received[1] if receive_level == TOP else received[1])
        return leaves + wire - due, None


class Report:
    def __init__(self):
        self.lines = []
        self.faults = 0

    def judge(self, check, faults, passed):
        if faults:
            self.faults += len(faults)
            self.lines.extend(f"FAIL  {check}: {fault}" for fault in fold(faults))
        else:
            self.lines.append(f"PASS  {check}: {passed}")

    def note(self, check, text):
        self.lines.append(f"NOTE  {check}: {text}")

    def show(self):
        print("\n".join(self.lines))


def fold(faults, limit=20):
    if len(faults) <= limit:
        return faults
    return faults[:limit] + [f"and {len(faults) - limit} more"]


def direction_of(judge, a, b):
    """(sender, receiver) of a pair, from the timer's paths."""
    for sender, receiver in ((a, b), (b, a)):
        for corner in CORNERS.values():
            for edge in ("rise", "fall"):
                found = judge.boundary[corner].get((receiver, edge))
                if found and found[0] == sender:
                    return sender, receiver
    return None


def bus_group(name):
    return re.sub(r"\d", "N", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default="doc/bus_table.rst")
    parser.add_argument("--root", default=".")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE:LEVEL=PATH",
                        help="a level's constraints of one mode, as written for hand-off")
    parser.add_argument("--clocks", action="append", required=True, metavar="LEVEL=PATH",
                        help="a level's clock report")
    parser.add_argument("--boundary", action="append", required=True, metavar="CORNER=PATH",
                        help="the top's share of each path between levels, at SS and at FF")
    args = parser.parse_args()

    report = Report()
    rows = []
    passed = False
    try:
        budgets = {}
        for item in args.sdc:
            match = re.fullmatch(r"(\w+):(\w+)=(.+)", item)
            if not match or match.group(2) not in LEVELS:
                raise Unreadable(f"--sdc {item!r} is not MODE:LEVEL=PATH")
            budgets[(match.group(1), match.group(2))] = read_sdc(match.group(3))
        modes = sorted({mode for mode, _ in budgets})
        for mode in modes:
            for level_name in LEVELS:
                if (mode, level_name) not in budgets:
                    raise Unreadable(f"no {mode} constraints of {level_name}")
        means = {}
        for item in args.clocks:
            level_name, path = item.split("=", 1)
            means[level_name] = read_clock_report(path)
        if set(means) != set(LEVELS):
            raise Unreadable(f"clock reports of {sorted(means)}, every level needs one")
        boundary = {}
        for item in args.boundary:
            corner, path = item.split("=", 1)
            boundary[corner] = read_boundary(path)
        if set(boundary) != set(CORNERS.values()):
            raise Unreadable("the top's boundary timing is needed at SS and FF")

        pairs, single, instances = table_pairs(args.table, args.root)
        judge = Judge(budgets, means, instances, boundary)

        report.note("not compared", f"{sum(len(ends) for _, ends in single)} partition pins of "
                    f"{len(single)} buses that end in the top's own logic (register bus, resets), which the "
                    "top's sign-off times on the partitions' views")

        for mode in modes:
            checks = ("setup", "hold") if mode == "func" else ("hold",)
            if mode != "func":
                report.note(f"{mode} setup", "not judged: the constraints keep the functional port delays at "
                            "this mode's period, so the two sides' budgets do not divide it")
            for check in checks:
                faults = []
                worst = {}
                missed = {}
                compared = 0
                idle = {}
                for bus, a, b in pairs:
                    found = direction_of(judge, a, b)
                    if found is None:
                        idle.setdefault(bus, []).append(f"{a}, {b}")
                        continue
                    sender, receiver = found
                    margin, fault = judge.pair(mode, sender, receiver, check)
                    if fault:
                        faults.append(f"{bus}: {fault}")
                        continue
                    if margin is None:
                        idle.setdefault(bus, []).append(f"{sender}, {receiver}")
                        continue
                    compared += 1
                    group = bus_group(bus)
                    if group not in worst or margin < worst[group][0]:
                        worst[group] = (margin, f"{sender} -> {receiver}")
                    if margin < 0:
                        missed.setdefault(bus, []).append(margin)
                for bus, margins in missed.items():
                    faults.append(f"{bus}: {len(margins)} pairs miss, the worst by {-min(margins):.1f} ps")
                if not compared:
                    faults.append("no pair compared")
                report.judge(f"{mode} {check}", faults,
                             f"{compared} pairs, every receiving side's budget covers the sending side's "
                             "and the top's share")
                for bus, names in sorted(idle.items()):
                    report.note(f"{mode} {check}", f"{bus}: {len(names)} pairs with no timed path "
                                f"(a clock, case analysis or an unread input), such as {names[0]}")
                for group, (margin, where) in sorted(worst.items()):
                    rows.append((mode, check, group, margin, where))
        passed = report.faults == 0
    except (Unreadable, bus_table.Unreadable) as error:
        report.judge("input", [str(error)], "")
        passed = False

    report.show()
    if rows:
        print(f"{'mode':6} {'check':6} {'buses':22} {'margin ps':>10}  worst pair")
        for mode, check, group, margin, where in rows:
            print(f"{mode:6} {check:6} {group:22} {margin:+10.1f}  {where}")
    print(f"port budgets between levels: {'passed' if passed else 'FAILED'}, {report.faults} faults")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
