#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_liberty.py : timing models stamped and compared with port timing
# ---------------------------------------------------------------------------
"""Stamp a timing model for the repository, or compare its port arcs with
the block's own timing of the same ports.

stamp: the model with a header that names its generator, and without the
writer's own stamp line, so that a rebuilt model equals the committed one.
compare: setup and hold of each input (rise and fall) and clock-to-output of
each output (late and early, rise and fall) must agree with the timing of
flow/handoff_ports.tcl within the tolerance, read from the model's tables at
zero slew and at the SDC's output load. A port arc that the model lacks, or
a model arc on a port that no path reaches, fails.
"""

import argparse
import bisect
import os
import re
import sys

# The model and the port timing come from two timers on the same netlist
# and parasitics, so they differ by table interpolation and by the two delay
# calculations: under 10 ps on most arcs and 31 ps on the worst seen (the
# hold of enc_valid at ss). 50 ps is a quarter of the 2% of the period that
# the stand-alone SDCs are held to, and a twentieth of a flip-flop's
# clock-to-output at ss.
TOLERANCE_NS = 0.050


# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unread Liberty text at offset {position}")
            return
        position = match.end()
        comment, string, symbol, _, word = match.groups()
        if comment or match.group(4):
            continue
        yield string[1:-1] if string else symbol or word


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]


def parse(text):
    stream = list(tokens(text))
    index = 0

    def group_body(group):
        nonlocal index
        while stream[index] != "}":
            name = stream[index]
            index += 1
            if stream[index] == ":":
                index += 1
                value = []
                while stream[index] != ";":
                    value.append(stream[index])
                    index += 1
                index += 1
                group.attributes[name] = " ".join(value)
                continue
            if stream[index] != "(":
                raise ValueError(f"Liberty: unexpected '{stream[index]}' after {name}")
            index += 1
            args = []
            while stream[index] != ")":
                if stream[index] != ",":
                    args.append(stream[index])
                index += 1
            index += 1
            if stream[index] == "{":
                index += 1
                child = Group(name, args)
                group_body(child)
                index += 1
                group.groups.append(child)
            else:
                if stream[index] == ";":
                    index += 1
                group.attributes.setdefault(name, [])
                if isinstance(group.attributes[name], list):
                    group.attributes[name].append(args)
        return group

    top = Group("file", [])
    while index < len(stream):
        name = stream[index]
        index += 1
        if stream[index] != "(":
            raise ValueError(f"Liberty: unexpected '{stream[index]}' at the top")
        index += 1
        args = []
        while stream[index] != ")":
            if stream[index] != ",":
                args.append(stream[index])
            index += 1
        index += 2
        top.groups.append(group_body(Group(name, args)))
        index += 1
    return top


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace('"', " ").replace(",", " ").split()]


def table_value(table, templates, at):
    """The table read at the given value of each of its variables, by linear
    interpolation and extrapolation."""
    template = templates[table.args[0]] if table.args and table.args[0] in templates else None
    indexes, variables = [], []
    for position in (1, 2):
        own = table.attributes.get(f"index_{position}")
        if own:
            indexes.append(numbers(own[0][0]))
        elif template and template.attributes.get(f"index_{position}"):
            indexes.append(numbers(template.attributes[f"index_{position}"][0][0]))
        else:
            break
        variables.append(template.attributes[f"variable_{position}"] if template else f"index_{position}")
    rows = [numbers(row) for row in table.attributes["values"][0]]
    values = rows if len(indexes) == 2 else [sum(rows, [])]
    if len(indexes) == 1:
        indexes = [[0.0]] + indexes
        variables = ["none"] + variables

    def blend(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    point = [at.get(variable, 0.0) for variable in variables]
    row_low, row_high, row_share = blend(indexes[0], point[0])
    column_low, column_high, column_share = blend(indexes[1], point[1])

    def along(row):
        return values[row][column_low] + (values[row][column_high] - values[row][column_low]) * column_share
    return along(row_low) + (along(row_high) - along(row_low)) * row_share


# ---------------------------------------------------------------------------
# Model arcs
# ---------------------------------------------------------------------------
def model_arcs(path, load):
    with open(path) as handle:
        library = parse(handle.read()).groups[0]
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    at = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
          "total_output_net_capacitance": load}
    arcs = {}
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in pins:
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind in ("setup_rising", "hold_rising"):
                side = "setup" if kind == "setup_rising" else "hold"
                for edge in ("rise", "fall"):
                    for table in timing.find(f"{edge}_constraint"):
                        arcs[(pin.args[0], clock, side, edge)] = table_value(table, templates, at)
            elif kind == "rising_edge":
                side = "min" if "sdf_cond" in timing.attributes else "max"
                for edge in ("rise", "fall"):
                    # The tables count the port's own net, which the model
                    # gives as the pin's capacitance, into the load.
                    own = float(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", "0")))
                    at["total_output_net_capacitance"] = load + own
                    for table in timing.find(f"cell_{edge}"):
                        arcs[(pin.args[0], clock, side, edge)] = table_value(table, templates, at)
    return arcs


def port_figures(path):
    figures = {}
    with open(path) as handle:
        for row in handle:
            fields = row.rstrip("\n").split("\t")
            kind, name, clock = fields[:3]
            if fields[3:] == ["none"]:
                figures[(kind, name, clock)] = None
                continue
            if len(fields) != 7:
                raise ValueError(f"unread line in {path}: {row.strip()}")
            values = [float(value) for value in fields[3:]]
            if kind == "input":
                figures[(kind, name, clock)] = {("setup", "rise"): values[0], ("setup", "fall"): values[1],
                                                ("hold", "rise"): values[2], ("hold", "fall"): values[3]}
            else:
                figures[(kind, name, clock)] = {("max", "rise"): values[0], ("max", "fall"): values[1],
                                                ("min", "rise"): values[2], ("min", "fall"): values[3]}
    return figures


def compare(args):
    failed = False
    print(f"{'model':34} {'arcs':>5} {'worst diff':>10} {'at':28} {'model':>8} {'timing':>8}")
    for pair in args.pair:
        model, ports = pair.split("=")
        name = os.path.basename(model)
        try:
            arcs = model_arcs(model, args.load)
            figures = port_figures(ports)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL {name}: {error}")
            failed = True
            continue
        checked = 0
        worst = (0.0, "-", 0.0, 0.0)
        misses = []
        for (kind, port, clock), values in sorted(figures.items()):
            if values is None:
                if any(key[0] == port for key in arcs):
                    misses.append(f"{port} has arcs in the model but no timed path")
                continue
            for (side, edge), measured in values.items():
                key = (port, clock, side, edge)
                if key not in arcs:
                    misses.append(f"{port} has no {side} {edge} arc against {clock}")
                    continue
                checked += 1
                difference = abs(arcs[key] - measured)
                if difference > worst[0]:
                    worst = (difference, f"{port} {side} {edge}", arcs[key], measured)
                if difference > TOLERANCE_NS:
                    misses.append(f"{port} {side} {edge}: model {arcs[key]:.3f}, timing {measured:.3f} ns")
        verdict = "FAIL" if misses or not checked else "ok"
        failed |= verdict == "FAIL"
        print(f"{name:34} {checked:5} {worst[0]:10.3f} {worst[1]:28} {worst[2]:8.3f} {worst[3]:8.3f}  {verdict}")
        for miss in misses[:10]:
            print(f"    {miss}")
        if len(misses) > 10:
            print(f"    and {len(misses) - 10} more")
    if failed:
        print("HANDOFF-LIBERTY FAIL: a timing model does not match the block's port timing")
        sys.exit(1)
    print(f"HANDOFF-LIBERTY PASS: every arc within {TOLERANCE_NS * 1000:.0f} ps of the port timing")


# ---------------------------------------------------------------------------
# Stamp
# ---------------------------------------------------------------------------
def stamp(args):
    with open(args.input) as handle:
        lines = handle.read().split("\n")
    body = [line for line in lines if not re.match(r"^/\*\s*generated-by:.*\*/\s*$", line)]
    name = os.path.basename(args.output)
    rule = " * " + "-" * 74
    header = ["/*" + rule[2:], f" * {name} : {args.title}", rule]
    header += [f" * {line}".rstrip() for line in args.header] + [" */"]
    text = "\n".join(header + body)
    for pattern in (r"/var/|/tmp/|/home/|/opt/", r"\b(19|20)\d\d-\d\d-\d\d\b"):
        if re.search(pattern, text):
            sys.exit(f"handoff_liberty.py: {args.input} names a path or a date ({pattern})")
    with open(args.output + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.output + ".new", args.output)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    stamping = commands.add_parser("stamp")
    stamping.add_argument("--input", required=True)
    stamping.add_argument("--output", required=True)
    stamping.add_argument("--title", required=True)
    stamping.add_argument("--header", action="append", default=[])
    judge = commands.add_parser("compare")
    judge.add_argument("--pair", nargs="+", required=True, help="MODEL.lib=PORTS.tsv")
    judge.add_argument("--load", type=float, required=True, help="output load of the SDC, pF")
    args = parser.parse_args()
    stamp(args) if args.command == "stamp" else compare(args)


if __name__ == "__main__":
    main()
